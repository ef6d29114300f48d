// Syntax position of the decode lane, stepped by one bin, with the context of the next bin.
// The engine runs four copies two bins ahead, so a copy carries only the
// position (element, counters, cbp bits, sig and last contexts) and takes
// every other context from the slots that dec_commit filled one bin earlier.

module dec_step #(
    parameter POSITION_WIDTH = 67,
    parameter PREPARED_WIDTH = 54,
    parameter BIN = 0
) (
    input  wire [POSITION_WIDTH-1:0] state,

    input  wire                      p_slice,
    input  wire                      multi_ref,

    // terms fixed at macroblock start
    input  wire [3:0]                mvd_class2,
    input  wire [3:0]                cbp_cond,
    input  wire [3:0]                ref_neighbor,

    // from dec_commit
    input  wire [PREPARED_WIDTH-1:0] prepared,

    output reg  [POSITION_WIDTH-1:0] next_state,
    output reg  [1:0]                next_kind,
    output reg  [8:0]                next_ctx
);

    // position layout (bits 43:0 as the value datapath reads dp_state)
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               P_REFGT0 = 44, P_CTXA = 48, P_CTXB = 57, P_MAP_END = 66;

    // prepared layout
    localparam R_BLOCK = 0, R_AFTER = 8, R_SLOT_X0 = 16, R_SLOT_X1 = 25, R_SLOT_Y = 34, R_SLOT_Z = 43,
               R_CLASS = 52;

    localparam [4:0] E_STOP_MB = 5'd0, E_SKIP = 5'd1, E_MBT_I = 5'd2, E_MBT_P0 = 5'd3,
                     E_MBT_P1 = 5'd4, E_MBT_P2 = 5'd5, E_MBT_PSUF = 5'd6, E_I16_TERM = 5'd7,
                     E_I16_LUMA = 5'd8, E_I16_CHR = 5'd9, E_I16_CHR2 = 5'd10, E_I16_MODE1 = 5'd11,
                     E_I16_MODE0 = 5'd12, E_PREV = 5'd13, E_REM = 5'd14, E_CHROMA = 5'd15,
                     E_REF = 5'd16, E_MVD = 5'd17, E_MVD_SUF = 5'd18, E_MVD_SIGN = 5'd19,
                     E_CBP_L = 5'd20, E_CBP_C = 5'd21, E_QPD = 5'd22, E_CBF = 5'd23,
                     E_SIG = 5'd24, E_LAST = 5'd25, E_LVL = 5'd26, E_LVL_SUF = 5'd27,
                     E_LVL_SIGN = 5'd28, E_EOS = 5'd29, E_STOP_SLICE = 5'd30, E_STOP_ERR = 5'd31;
    localparam [1:0] K_REGULAR = 2'd0, K_BYPASS = 2'd1, K_TERMINATE = 2'd2, K_STOP = 2'd3;
    localparam [2:0] MB_SKIP = 3'd0, MB_P16X16 = 3'd1, MB_P16X8 = 3'd2, MB_P8X16 = 3'd3,
                     MB_P8X8 = 3'd4, MB_I4X4 = 3'd5, MB_I16X16 = 3'd6;

    // residual context offsets by category
    function [8:0] sig_base;
        input [2:0] c;
        case (c)
            3'd0: sig_base = 9'd105;
            3'd1: sig_base = 9'd120;
            3'd2: sig_base = 9'd134;
            3'd3: sig_base = 9'd149;
            default: sig_base = 9'd152;
        endcase
    endfunction

    // current fields
    wire [4:0] elem   = state[F_ELEM +: 5];
    wire [5:0] k      = state[F_K +: 6];
    wire [3:0] sk     = state[F_SK +: 4];
    wire       sph    = state[F_SPH];
    wire [2:0] mbk    = state[F_MBK +: 3];
    wire [1:0] part   = state[F_PART +: 2];
    wire       comp   = state[F_COMP];
    wire [3:0] blk    = state[F_BLK +: 4];
    wire [2:0] cat    = state[F_CAT +: 3];
    wire [3:0] cbpl   = state[F_CBPL +: 4];
    wire [1:0] cbpc   = state[F_CBPC +: 2];
    wire [3:0] pos    = state[F_POS +: 4];
    wire [4:0] nsig   = state[F_NSIG +: 5];
    wire [3:0] refgt0 = state[P_REFGT0 +: 4];
    wire [8:0] ctx_a  = state[P_CTXA +: 9];
    wire [8:0] ctx_b  = state[P_CTXB +: 9];
    wire       map_end = state[P_MAP_END];

    wire       bin = BIN != 0;

    // prepared values
    wire [7:0] block       = prepared[R_BLOCK +: 8];
    wire [7:0] after_block = prepared[R_AFTER +: 8];
    wire [8:0] slot_x      = bin ? prepared[R_SLOT_X1 +: 9] : prepared[R_SLOT_X0 +: 9];
    wire [8:0] slot_y      = prepared[R_SLOT_Y +: 9];
    wire [8:0] slot_z      = prepared[R_SLOT_Z +: 9];
    wire [1:0] mvd_held    = prepared[R_CLASS +: 2];

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    // The flag map_end marks the position before the last one of the block,
    // and is set when pos reaches it.
    wire       map_end_next = (cat == 3'd3) ? pos == 4'd1 : (cat == 3'd1 || cat == 3'd4) ? pos == 4'd12 : pos == 4'd13;

    // The first block of a macroblock is prepared as if chroma cbp were
    // nonzero, because the last chroma cbp bin may come just before mb_qp_delta.
    wire [7:0] block_fixed = {block[7] && !(block[2:0] == 3'd3 && cbpc == 2'd0), block[6:0]};

    // mvd context of the next mvd element
    wire       mvd_comp = !comp;
    wire [1:0] mvd_part = comp ? part + 2'd1 : part;
    wire       mvd_last = comp && part == last_part;
    wire [1:0] mvd_next_class = (mvd_part == 2'd2) ? (mvd_comp ? mvd_class2[3:2] : mvd_class2[1:0]) : mvd_held;

    // ref_idx context of the next partition
    reg        ref_a;
    reg        ref_b;
    always @* begin
        ref_a = ref_neighbor[0];
        ref_b = ref_neighbor[2];
        case ({mbk, part + 2'd1})
            {MB_P16X8, 2'd1}: begin
                ref_a = ref_neighbor[1];
                ref_b = refgt0[0];
            end
            {MB_P8X16, 2'd1}, {MB_P8X8, 2'd1}: begin
                ref_a = refgt0[0];
                ref_b = ref_neighbor[3];
            end
            {MB_P8X8, 2'd2}: begin
                ref_a = ref_neighbor[1];
                ref_b = refgt0[0];
            end
            {MB_P8X8, 2'd3}: begin
                ref_a = refgt0[2];
                ref_b = refgt0[1];
            end
            default: ;
        endcase
    end

    // coded_block_pattern luma context of 8x8 block k+1, with bit k just decoded
    wire [3:0] cbpl_now = bin ? (cbpl | (4'd1 << k[1:0])) : (cbpl & ~(4'd1 << k[1:0]));
    reg        cond_a;
    reg        cond_b;
    always @* begin
        case (k[1:0])
            2'd0: begin
                cond_a = !cbpl_now[0];
                cond_b = cbp_cond[3];
            end
            2'd1: begin
                cond_a = cbp_cond[1];
                cond_b = !cbpl_now[0];
            end
            default: begin
                cond_a = !cbpl_now[2];
                cond_b = !cbpl_now[1];
            end
        endcase
    end

    // next fields
    reg [4:0] n_elem;
    reg [5:0] n_k;
    reg [3:0] n_sk;
    reg       n_sph;
    reg [2:0] n_mbk;
    reg [1:0] n_part;
    reg       n_comp;
    reg [3:0] n_blk;
    reg [2:0] n_cat;
    reg [3:0] n_cbpl;
    reg [1:0] n_cbpc;
    reg [3:0] n_pos;
    reg [4:0] n_nsig;
    reg [3:0] n_refgt0;
    reg [8:0] n_ctx_a;
    reg [8:0] n_ctx_b;
    reg       n_map_end;

    // block entered at the end of mb_qp_delta or of a block
    wire [7:0] enter = (elem == E_CBF) ? after_block : block_fixed;

    task enter_block;
        input [7:0] entered;
        begin
            if (entered[7]) begin
                n_elem = E_CBF;
                n_cat = entered[2:0];
                n_blk = entered[6:3];
            end else
                n_elem = E_EOS;
        end
    endtask

    task start_levels;
        input [4:0] count;
        begin
            n_elem = E_LVL;
            n_k = 6'd0;
            n_nsig = count;
        end
    endtask

    task mvd_done;
        begin
            n_k = 6'd0;
            n_elem = E_MVD;
            n_comp = !comp;
            if (comp) begin
                if (part == last_part)
                    n_elem = E_CBP_L;
                else
                    n_part = part + 2'd1;
            end
        end
    endtask

    // transition
    always @* begin
        n_elem = elem;
        n_k = k;
        n_sk = sk;
        n_sph = sph;
        n_mbk = mbk;
        n_part = part;
        n_comp = comp;
        n_blk = blk;
        n_cat = cat;
        n_cbpl = cbpl;
        n_cbpc = cbpc;
        n_pos = pos;
        n_nsig = nsig;
        n_refgt0 = refgt0;
        n_ctx_a = ctx_a;
        n_ctx_b = ctx_b;
        n_map_end = map_end;

        case (elem)
            E_SKIP: begin
                if (bin) begin
                    n_mbk = MB_SKIP;
                    n_elem = E_EOS;
                end else
                    n_elem = E_MBT_P0;
            end

            E_MBT_I, E_MBT_PSUF: begin
                if (bin) begin
                    n_mbk = MB_I16X16;
                    n_elem = E_I16_TERM;
                end else begin
                    n_mbk = MB_I4X4;
                    n_elem = E_PREV;
                    n_blk = 4'd0;
                end
            end

            E_MBT_P0:
                n_elem = bin ? E_MBT_PSUF : E_MBT_P1;

            E_MBT_P1: begin
                n_elem = E_MBT_P2;
                n_k = {5'd0, bin};
            end

            E_MBT_P2: begin
                n_mbk = k[0] ? (bin ? MB_P16X8 : MB_P8X16) : (bin ? MB_P8X8 : MB_P16X16);
                n_part = 2'd0;
                n_comp = 1'b0;
                n_k = 6'd0;
                n_elem = multi_ref ? E_REF : E_MVD;
            end

            E_I16_TERM:
                n_elem = bin ? E_STOP_ERR : E_I16_LUMA;

            E_I16_LUMA: begin
                n_cbpl = {4{bin}};
                n_elem = E_I16_CHR;
            end

            E_I16_CHR: begin
                if (bin)
                    n_elem = E_I16_CHR2;
                else begin
                    n_cbpc = 2'd0;
                    n_elem = E_I16_MODE1;
                end
            end

            E_I16_CHR2: begin
                n_cbpc = bin ? 2'd2 : 2'd1;
                n_elem = E_I16_MODE1;
            end

            E_I16_MODE1:
                n_elem = E_I16_MODE0;

            E_I16_MODE0: begin
                n_elem = E_CHROMA;
                n_k = 6'd0;
            end

            E_PREV, E_REM: begin
                if (elem == E_PREV && !bin) begin
                    n_elem = E_REM;
                    n_k = 6'd0;
                end else if (elem == E_REM && k != 6'd2)
                    n_k = k + 6'd1;
                else if (blk == 4'd15) begin
                    n_elem = E_CHROMA;
                    n_k = 6'd0;
                end else begin
                    n_elem = E_PREV;
                    n_blk = blk + 4'd1;
                end
            end

            E_CHROMA: begin
                if (bin && k != 6'd2)
                    n_k = k + 6'd1;
                else begin
                    n_k = 6'd0;
                    n_elem = (mbk == MB_I16X16) ? E_QPD : E_CBP_L;
                end
            end

            E_REF: begin
                if (bin) begin
                    n_k = k + 6'd1;
                    if (k == 6'd0)
                        n_refgt0[part] = 1'b1;
                end else begin
                    n_k = 6'd0;
                    if (part == last_part) begin
                        n_elem = E_MVD;
                        n_part = 2'd0;
                        n_comp = 1'b0;
                    end else
                        n_part = part + 2'd1;
                end
            end

            E_MVD: begin
                if (!bin) begin
                    if (k == 6'd0)
                        mvd_done;
                    else
                        n_elem = E_MVD_SIGN;
                end else if (k == 6'd8) begin
                    n_elem = E_MVD_SUF;
                    n_sph = 1'b0;
                    n_sk = 4'd3;
                end else
                    n_k = k + 6'd1;
            end

            E_MVD_SUF: begin
                if (!sph) begin
                    if (bin)
                        n_sk = sk + 4'd1;
                    else
                        n_sph = 1'b1;
                end else begin
                    n_sk = sk - 4'd1;
                    if (sk == 4'd1)
                        n_elem = E_MVD_SIGN;
                end
            end

            E_MVD_SIGN:
                mvd_done;

            E_CBP_L: begin
                n_cbpl = cbpl_now;
                if (k[1:0] == 2'd3) begin
                    n_elem = E_CBP_C;
                    n_k = 6'd0;
                end else
                    n_k = k + 6'd1;
            end

            E_CBP_C: begin
                if (k == 6'd0 && bin)
                    n_k = 6'd1;
                else begin
                    n_cbpc = (k == 6'd0) ? 2'd0 : (bin ? 2'd2 : 2'd1);
                    n_elem = E_QPD;
                    n_k = 6'd0;
                end
            end

            E_QPD: begin
                if (bin) begin
                    n_k = k + 6'd1;
                    if (k == 6'd52)
                        n_elem = E_STOP_ERR;
                end else
                    enter_block(enter);
            end

            E_CBF: begin
                if (bin) begin
                    n_elem = E_SIG;
                    n_pos = 4'd0;
                    n_map_end = 1'b0;
                    n_nsig = 5'd0;
                    n_ctx_a = sig_base(cat) + 9'd1;
                    n_ctx_b = sig_base(cat) + 9'd61;
                end else
                    enter_block(enter);
            end

            E_SIG, E_LAST: begin
                if (elem == E_SIG && bin) begin
                    n_elem = E_LAST;
                    n_nsig = nsig + 5'd1;
                end else if (elem == E_LAST && bin)
                    start_levels(nsig);
                else if (map_end)
                    start_levels(nsig + 5'd1);
                else begin
                    n_elem = E_SIG;
                    n_pos = pos + 4'd1;
                    n_map_end = map_end_next;
                    n_ctx_a = ctx_a + 9'd1;
                    n_ctx_b = ctx_b + 9'd1;
                end
            end

            E_LVL: begin
                if (!bin)
                    n_elem = E_LVL_SIGN;
                else if (k == 6'd13) begin
                    n_elem = E_LVL_SUF;
                    n_sph = 1'b0;
                    n_sk = 4'd0;
                end else
                    n_k = k + 6'd1;
            end

            E_LVL_SUF: begin
                if (!sph) begin
                    if (bin)
                        n_sk = sk + 4'd1;
                    else if (sk == 4'd0)
                        n_elem = E_LVL_SIGN;
                    else
                        n_sph = 1'b1;
                end else begin
                    n_sk = sk - 4'd1;
                    if (sk == 4'd1)
                        n_elem = E_LVL_SIGN;
                end
            end

            E_LVL_SIGN: begin
                if (nsig == 5'd1)
                    enter_block(enter);
                else begin
                    n_nsig = nsig - 5'd1;
                    n_elem = E_LVL;
                    n_k = 6'd0;
                end
            end

            E_EOS:
                n_elem = bin ? E_STOP_SLICE : E_STOP_MB;

            default: ;
        endcase

        next_state = {n_map_end, n_ctx_b, n_ctx_a, n_refgt0, n_nsig, n_pos, n_cbpc, n_cbpl, n_cat, n_blk, n_comp,
                      n_part, n_mbk, n_sph, n_sk, n_k, n_elem};
    end

    // Context of the next bin. The element picks a constant or one of a few
    // sources. Contexts fixed at macroblock start, those of the coming blocks
    // and the level contexts arrive in three slots that dec_commit filled for
    // the element in progress, so a copy selects among nine sources, not nineteen.
    localparam [3:0] S_CONSTANT = 4'd0, S_X = 4'd1, S_Y = 4'd2, S_Z = 4'd3, S_REF = 4'd4,
                     S_MVD = 4'd5, S_CBPL = 4'd6, S_CTXA = 4'd7, S_CTXB = 4'd8;

    reg  [3:0] source;
    reg  [8:0] constant;

    always @* begin
        next_kind = K_REGULAR;
        source = S_CONSTANT;
        constant = 9'd0;
        case (elem)
            E_SKIP:
                if (bin) begin
                    next_kind = K_TERMINATE;
                    constant = 9'd276;
                end else
                    constant = 9'd14;
            E_MBT_I, E_MBT_PSUF:
                if (bin) begin
                    next_kind = K_TERMINATE;
                    constant = 9'd276;
                end else
                    constant = 9'd68;
            E_MBT_P0:      constant = bin ? 9'd17 : 9'd15;
            E_MBT_P1:      constant = bin ? 9'd17 : 9'd16;
            E_MBT_P2:      source = S_X;
            E_I16_TERM:
                if (bin)
                    next_kind = K_STOP;
                else
                    constant = p_slice ? 9'd18 : 9'd6;
            E_I16_LUMA:    constant = p_slice ? 9'd19 : 9'd7;
            E_I16_CHR:     constant = p_slice ? (bin ? 9'd19 : 9'd20) : (bin ? 9'd8 : 9'd9);
            E_I16_CHR2:    constant = p_slice ? 9'd20 : 9'd9;
            E_I16_MODE1:   constant = p_slice ? 9'd20 : 9'd10;
            E_I16_MODE0:   source = S_X;
            E_PREV:
                if (bin && blk == 4'd15)
                    source = S_X;
                else
                    constant = bin ? 9'd68 : 9'd69;
            E_REM:
                if (k == 6'd2 && blk == 4'd15)
                    source = S_X;
                else
                    constant = (k != 6'd2) ? 9'd69 : 9'd68;
            E_CHROMA:
                if (bin && k != 6'd2)
                    constant = 9'd67;
                else
                    source = S_X;
            E_REF:
                if (bin)
                    constant = (k == 6'd0) ? 9'd58 : 9'd59;
                else
                    source = (part == last_part) ? S_X : S_REF;
            E_MVD:
                if (bin) begin
                    if (k == 6'd8)
                        next_kind = K_BYPASS;
                    else
                        constant = comp ? ((k >= 6'd3) ? 9'd53 : (k == 6'd2) ? 9'd52 : (k == 6'd1) ? 9'd51 : 9'd50)
                                        : ((k >= 6'd3) ? 9'd46 : (k == 6'd2) ? 9'd45 : (k == 6'd1) ? 9'd44 : 9'd43);
                end else if (k == 6'd0)
                    source = mvd_last ? S_X : S_MVD;
                else
                    next_kind = K_BYPASS;
            E_MVD_SUF:     next_kind = K_BYPASS;
            E_MVD_SIGN:    source = mvd_last ? S_X : S_MVD;
            E_CBP_L:       source = (k[1:0] == 2'd3) ? S_X : S_CBPL;
            E_CBP_C:       source = S_X;
            E_QPD, E_CBF, E_LVL_SIGN:
                if (elem == E_QPD && bin)
                    constant = (k == 6'd0) ? 9'd62 : 9'd63;
                else if (elem == E_CBF && bin)
                    source = S_Z;
                else if (elem == E_LVL_SIGN && nsig != 5'd1)
                    source = S_Z;
                else begin
                    // The context of a terminate bin is never used, so the
                    // source does not wait for the validity of the block.
                    source = (elem == E_CBF) ? S_X : S_Y;
                    if (!enter[7])
                        next_kind = K_TERMINATE;
                end
            E_SIG:         source = bin ? S_CTXB : map_end ? S_Y : S_CTXA;
            E_LAST:        source = (bin || map_end) ? S_Y : S_CTXA;
            E_LVL:
                if (bin && k != 6'd13)
                    source = S_X;
                else
                    next_kind = K_BYPASS;
            E_LVL_SUF:     next_kind = K_BYPASS;
            default:       next_kind = K_STOP;
        endcase
    end

    // small offsets as tables, so that no carry chain sits in the path
    reg  [8:0] mvd_ctx;
    reg  [8:0] ref_ctx;
    reg  [8:0] cbpl_ctx;
    always @* begin
        case ({mvd_comp, mvd_next_class})
            3'b000:  mvd_ctx = 9'd40;
            3'b001:  mvd_ctx = 9'd41;
            3'b100:  mvd_ctx = 9'd47;
            3'b101:  mvd_ctx = 9'd48;
            3'b110:  mvd_ctx = 9'd49;
            default: mvd_ctx = 9'd42;
        endcase
        case ({ref_b, ref_a})
            2'b00:   ref_ctx = 9'd54;
            2'b01:   ref_ctx = 9'd55;
            2'b10:   ref_ctx = 9'd56;
            default: ref_ctx = 9'd57;
        endcase
        case ({cond_b, cond_a})
            2'b00:   cbpl_ctx = 9'd73;
            2'b01:   cbpl_ctx = 9'd74;
            2'b10:   cbpl_ctx = 9'd75;
            default: cbpl_ctx = 9'd76;
        endcase
    end

    always @* begin
        case (source)
            S_X:     next_ctx = slot_x;
            S_Y:     next_ctx = slot_y;
            S_Z:     next_ctx = slot_z;
            S_REF:   next_ctx = ref_ctx;
            S_MVD:   next_ctx = mvd_ctx;
            S_CBPL:  next_ctx = cbpl_ctx;
            S_CTXA:  next_ctx = ctx_a;
            S_CTXB:  next_ctx = ctx_b;
            default: next_ctx = constant;
        endcase
    end

endmodule

// Committed syntax state of the decode lane, updated once per decided bin. The
// engine keeps one copy for each value of the last bin and selects it with the
// registered bin, so nothing here waits for the bin being decided. The
// prepared outputs are the contexts and blocks that the four dec_step copies
// need and that depend on more than the position.
module dec_commit #(
    parameter POSITION_WIDTH = 67,
    parameter REST_WIDTH = 53,
    parameter PREPARED_WIDTH = 54,
    parameter BIN = 0
) (
    input  wire [REST_WIDTH-1:0]     rest,
    input  wire [POSITION_WIDTH-1:0] state,
    input  wire [POSITION_WIDTH-1:0] state_after,
    input  wire                      clear,

    input  wire                      multi_ref,
    input  wire [8:0]                ctx_chroma0,
    input  wire [8:0]                ctx_cbp0,
    input  wire [8:0]                ctx_cbp_chroma0,
    input  wire [8:0]                ctx_cbp_chroma1,
    input  wire [8:0]                ctx_qp_delta0,
    input  wire [8:0]                ctx_ref0,
    input  wire [8:0]                ctx_mvd0,
    input  wire [3:0]                mvd_class0,
    input  wire [23:0]               mvd_left,
    input  wire [23:0]               mvd_top,
    input  wire [53:0]               cbf_inc,
    input  wire [8:0]                next_ctx,
    input  wire [8:0]                after_ctx,
    input  wire [8:0]                after2_ctx,

    output reg  [REST_WIDTH-1:0]     rest_next,
    output wire [PREPARED_WIDTH-1:0] prepared
);

    // position layout (bits 43:0 as the value datapath reads dp_state)
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39;

    // committed layout
    localparam C_EQ1 = 0, C_GT1 = 2, C_AMC = 5, C_P1X = 11, C_P1Y = 17, C_HELD = 23, C_NEXT = 29,
               C_AFTER = 37, C_AFTER2 = 45;

    localparam [4:0] E_STOP_MB = 5'd0, E_SKIP = 5'd1, E_MBT_I = 5'd2, E_MBT_P0 = 5'd3,
                     E_MBT_P1 = 5'd4, E_MBT_P2 = 5'd5, E_MBT_PSUF = 5'd6, E_I16_TERM = 5'd7,
                     E_I16_LUMA = 5'd8, E_I16_CHR = 5'd9, E_I16_CHR2 = 5'd10, E_I16_MODE1 = 5'd11,
                     E_I16_MODE0 = 5'd12, E_PREV = 5'd13, E_REM = 5'd14, E_CHROMA = 5'd15,
                     E_REF = 5'd16, E_MVD = 5'd17, E_MVD_SUF = 5'd18, E_MVD_SIGN = 5'd19,
                     E_CBP_L = 5'd20, E_CBP_C = 5'd21, E_QPD = 5'd22, E_CBF = 5'd23,
                     E_SIG = 5'd24, E_LAST = 5'd25, E_LVL = 5'd26, E_LVL_SUF = 5'd27,
                     E_LVL_SIGN = 5'd28, E_EOS = 5'd29, E_STOP_SLICE = 5'd30, E_STOP_ERR = 5'd31;
    localparam [1:0] K_REGULAR = 2'd0, K_BYPASS = 2'd1, K_TERMINATE = 2'd2, K_STOP = 2'd3;
    localparam [2:0] MB_SKIP = 3'd0, MB_P16X16 = 3'd1, MB_P16X8 = 3'd2, MB_P8X16 = 3'd3,
                     MB_P8X8 = 3'd4, MB_I4X4 = 3'd5, MB_I16X16 = 3'd6;

    // residual context offsets by category
    function [8:0] abs_base;
        input [2:0] c;
        case (c)
            3'd0: abs_base = 9'd227;
            3'd1: abs_base = 9'd237;
            3'd2: abs_base = 9'd247;
            3'd3: abs_base = 9'd257;
            default: abs_base = 9'd266;
        endcase
    endfunction

    function [8:0] sig_base;
        input [2:0] c;
        case (c)
            3'd0: sig_base = 9'd105;
            3'd1: sig_base = 9'd120;
            3'd2: sig_base = 9'd134;
            3'd3: sig_base = 9'd149;
            default: sig_base = 9'd152;
        endcase
    endfunction

    function [3:0] last_position;
        input [2:0] c;
        last_position = (c == 3'd3) ? 4'd3 : (c == 3'd1 || c == 3'd4) ? 4'd14 : 4'd15;
    endfunction

    // coded_block_flag context of the first or the second block of a macroblock
    function [8:0] start_ctx;
        input [2:0]  kind;
        input [3:0]  luma;
        input        second;
        input [53:0] terms;
        reg   [1:0]  pair;
        reg   [2:0]  c;
        begin
            if (kind == MB_I16X16) begin
                c = second ? ((luma != 4'd0) ? 3'd1 : 3'd3) : 3'd0;
                pair = second ? ((luma != 4'd0) ? terms[3:2] : terms[35:34]) : terms[1:0];
            end else begin
                c = (luma != 4'd0) ? 3'd2 : 3'd3;
                if (luma[0])
                    pair = second ? terms[5:4] : terms[3:2];
                else if (luma[1])
                    pair = second ? terms[13:12] : terms[11:10];
                else if (luma[2])
                    pair = second ? terms[21:20] : terms[19:18];
                else if (luma[3])
                    pair = second ? terms[29:28] : terms[27:26];
                else
                    pair = second ? terms[37:36] : terms[35:34];
            end
            start_ctx = 9'd85 + {4'd0, c, 2'b00} + {7'd0, pair};
        end
    endfunction

    function [1:0] mvd_class;
        input [5:0] a;
        input [5:0] b;
        reg   [6:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            mvd_class = (sum < 7'd3) ? 2'd0 : (sum <= 7'd32) ? 2'd1 : 2'd2;
        end
    endfunction

    // class of the element after the one that a finished value starts
    function [1:0] class_after;
        input [5:0] value;
        input       next_comp;
        input [1:0] next_part;
        input [2:0] kind;
        input [5:0] p1_x;
        input [5:0] p1_y;
        input [23:0] left;
        input [23:0] top_nb;
        reg   [5:0] other;
        begin
            if (next_part == 2'd1)
                other = (kind == MB_P16X8) ? (next_comp ? left[23:18] : left[17:12])
                                           : (next_comp ? top_nb[23:18] : top_nb[17:12]);
            else
                other = next_comp ? p1_y : p1_x;
            class_after = mvd_class(value, other);
        end
    endfunction

    function [5:0] add_saturated;
        input [5:0] value;
        input [3:0] weight_log2;
        input       enable;
        reg   [6:0] sum;
        begin
            if (!enable)
                add_saturated = value;
            else if (weight_log2 >= 4'd6)
                add_saturated = 6'd63;
            else begin
                sum = {1'b0, value} + (7'd1 << weight_log2);
                add_saturated = sum[6] ? 6'd63 : sum[5:0];
            end
        end
    endfunction

    // the block after block (c, b), and the first block of the macroblock
    function [7:0] follow;
        input [2:0] c;
        input [3:0] b;
        input [3:0] luma;
        input [1:0] chroma;
        reg         to_chroma;
        begin
            to_chroma = 1'b0;
            follow = {1'b1, b + 4'd1, c};
            case (c)
                3'd0: begin
                    follow = {1'b1, 4'd0, 3'd1};
                    to_chroma = luma == 4'd0;
                end
                3'd1:
                    to_chroma = b == 4'd15;
                3'd2: begin
                    if (b[1:0] == 2'd3) begin
                        if (b[3:2] == 2'd0 && luma[1])
                            follow = {1'b1, 4'd4, 3'd2};
                        else if (b[3:2] <= 2'd1 && luma[2])
                            follow = {1'b1, 4'd8, 3'd2};
                        else if (b[3:2] <= 2'd2 && luma[3])
                            follow = {1'b1, 4'd12, 3'd2};
                        else
                            to_chroma = 1'b1;
                    end
                end
                3'd3:
                    if (b[0])
                        follow = {chroma == 2'd2, 4'd0, 3'd4};
                default:
                    follow[7] = b[2:0] != 3'd7;
            endcase
            if (to_chroma)
                follow = {chroma != 2'd0, 4'd0, 3'd3};
        end
    endfunction

    function [7:0] first;
        input [2:0] kind;
        input [3:0] luma;
        input [1:0] chroma;
        begin
            if (kind == MB_I16X16)
                first = {1'b1, 4'd0, 3'd0};
            else if (luma[0])
                first = {1'b1, 4'd0, 3'd2};
            else if (luma[1])
                first = {1'b1, 4'd4, 3'd2};
            else if (luma[2])
                first = {1'b1, 4'd8, 3'd2};
            else if (luma[3])
                first = {1'b1, 4'd12, 3'd2};
            else
                first = {chroma != 2'd0, 4'd0, 3'd3};
        end
    endfunction

    wire       bin = BIN != 0;

    // position before the bin
    wire [4:0] elem   = state[F_ELEM +: 5];
    wire [5:0] k      = state[F_K +: 6];
    wire [3:0] sk     = state[F_SK +: 4];
    wire       sph    = state[F_SPH];
    wire [2:0] mbk    = state[F_MBK +: 3];
    wire [1:0] part   = state[F_PART +: 2];
    wire       comp   = state[F_COMP];
    wire [2:0] cat    = state[F_CAT +: 3];
    wire [3:0] cbpl   = state[F_CBPL +: 4];
    wire [1:0] cbpc   = state[F_CBPC +: 2];
    wire [3:0] pos    = state[F_POS +: 4];
    wire [4:0] nsig   = state[F_NSIG +: 5];

    // committed fields
    wire [1:0] eq1    = rest[C_EQ1 +: 2];
    wire [2:0] gt1    = rest[C_GT1 +: 3];
    wire [5:0] amc    = rest[C_AMC +: 6];
    wire [5:0] p1x    = rest[C_P1X +: 6];
    wire [5:0] p1y    = rest[C_P1Y +: 6];
    wire [5:0] held   = rest[C_HELD +: 6];
    wire [7:0] nxt    = rest[C_NEXT +: 8];
    wire [7:0] after  = rest[C_AFTER +: 8];
    wire [7:0] after2 = rest[C_AFTER2 +: 8];

    wire [1:0] cbpc_end  = (k == 6'd0) ? 2'd0 : (bin ? 2'd2 : 2'd1);
    wire [7:0] first_now = first(mbk, cbpl, cbpc_end);

    reg [1:0] n_eq1;
    reg [2:0] n_gt1;
    reg [5:0] n_amc;
    reg [5:0] n_p1x;
    reg [5:0] n_p1y;
    reg [5:0] n_held;
    reg [7:0] n_next;
    reg [7:0] n_after;
    reg [7:0] n_after2;

    task mvd_done;
        input [5:0] value;
        input       y;
        input [1:0] partition;
        begin
            if (partition == 2'd1) begin
                if (y)
                    n_p1y = value;
                else
                    n_p1x = value;
            end
            n_held = value;
        end
    endtask

    task level_done;
        input greater;
        begin
            n_eq1 = (!greater && eq1 != 2'd3) ? eq1 + 2'd1 : eq1;
            n_gt1 = (greater && gt1 != 3'd4) ? gt1 + 3'd1 : gt1;
        end
    endtask

    // entering a block shifts the queue of coming blocks
    task enter_block;
        input [7:0] last;
        input [3:0] luma;
        input [1:0] chroma;
        begin
            n_next = after;
            n_after = last;
            n_after2 = follow(last[2:0], last[6:3], luma, chroma);
        end
    endtask

    // update
    always @* begin
        n_eq1 = eq1;
        n_gt1 = gt1;
        n_amc = amc;
        n_p1x = p1x;
        n_p1y = p1y;
        n_held = held;
        n_next = nxt;
        n_after = after;
        n_after2 = after2;

        case (elem)
            E_CHROMA:
                if (!(bin && k != 6'd2) && mbk == MB_I16X16) begin
                    n_next = {1'b1, 4'd0, 3'd0};
                    n_after = (cbpl != 4'd0) ? {1'b1, 4'd0, 3'd1} : {cbpc != 2'd0, 4'd0, 3'd3};
                    n_after2 = (cbpl != 4'd0) ? {1'b1, 4'd1, 3'd1} : {1'b1, 4'd1, 3'd3};
                end

            E_MVD: begin
                if (!bin) begin
                    if (k == 6'd0)
                        mvd_done(6'd0, comp, part);
                    else
                        n_amc = k;
                end else if (k == 6'd8)
                    n_amc = 6'd9;
            end

            E_MVD_SUF: begin
                if (!sph) begin
                    if (bin)
                        n_amc = add_saturated(amc, sk, 1'b1);
                end else
                    n_amc = add_saturated(amc, sk - 4'd1, bin);
            end

            E_MVD_SIGN:
                mvd_done(amc, comp, part);

            // The blocks after the first one are the next 4x4 blocks of its
            // 8x8, or chroma DC Cr and then chroma AC.
            E_CBP_C:
                if (!(k == 6'd0 && bin)) begin
                    n_next = first_now;
                    n_after = {1'b1, first_now[6:5], 2'b01, first_now[2:0]};
                    n_after2 = (first_now[2:0] == 3'd3) ? {cbpc_end == 2'd2, 4'd0, 3'd4}
                                                        : {1'b1, first_now[6:5], 2'b10, 3'd2};
                end

            E_QPD, E_CBF:
                if (!bin)
                    enter_block(after2, cbpl, cbpc);

            E_SIG, E_LAST:
                if (bin ? elem == E_LAST : pos + 4'd1 == last_position(cat)) begin
                    n_eq1 = 2'd0;
                    n_gt1 = 3'd0;
                end

            E_LVL:
                if (!bin)
                    level_done(k != 6'd0);

            E_LVL_SUF: begin
                if (!sph) begin
                    if (!bin && sk == 4'd0)
                        level_done(1'b1);
                end else if (sk == 4'd1)
                    level_done(1'b1);
            end

            E_LVL_SIGN:
                if (nsig == 5'd1)
                    enter_block(after2, cbpl, cbpc);

            default: ;
        endcase

        rest_next = {n_after2, n_after, n_next, n_held, n_p1y, n_p1x, n_amc, n_gt1, n_eq1};
        if (clear)
            rest_next = {REST_WIDTH{1'b0}};
    end

    // Prepared values for the bin after the next one. They are formed from
    // the committed state before this bin and the positions before and after
    // it, not from the update above, which would put two steps in series.
    wire [4:0] a_elem = state_after[F_ELEM +: 5];
    wire [5:0] a_k    = state_after[F_K +: 6];
    wire [2:0] a_mbk  = state_after[F_MBK +: 3];
    wire [1:0] a_part = state_after[F_PART +: 2];
    wire       a_comp = state_after[F_COMP];
    wire [3:0] a_blk  = state_after[F_BLK +: 4];
    wire [2:0] a_cat  = state_after[F_CAT +: 3];
    wire [3:0] a_cbpl = state_after[F_CBPL +: 4];
    wire [1:0] a_cbpc = state_after[F_CBPC +: 2];
    wire [4:0] a_nsig = state_after[F_NSIG +: 5];

    wire       in_map = elem == E_SIG || elem == E_LAST;
    wire       a_in_map = a_elem == E_SIG || a_elem == E_LAST;

    // Coming blocks. The first block is taken as if chroma cbp were nonzero,
    // and the copy clears it when chroma cbp turns out zero.
    wire       at_start = a_elem == E_CBP_C || a_elem == E_CHROMA || a_elem == E_QPD;
    wire       entering = a_elem == E_QPD || a_elem == E_CBF || (a_elem == E_LVL_SIGN && a_nsig == 5'd1);
    wire [7:0] first_block = first(a_mbk, a_cbpl, 2'd1);
    wire [7:0] second_block = (a_mbk == MB_I16X16)
                            ? ((a_cbpl != 4'd0) ? {1'b1, 4'd0, 3'd1} : {a_cbpc != 2'd0, 4'd0, 3'd3})
                            : {1'b1, first_block[6:5], 2'b01, first_block[2:0]};
    wire [7:0] block = at_start ? first_block : nxt;
    wire [7:0] entered = (a_elem == E_QPD) ? first_block : (a_elem == E_CBF) ? after : nxt;
    wire [7:0] after_block = (a_elem == E_QPD) ? second_block : (a_elem == E_CBF) ? after2 : after;

    // Class of the mvd element after next. When an mvd element ends here,
    // the one that starts may end at once and needs the class that this
    // value gives. Otherwise it comes from the last finished element. A
    // value that ends in sign was complete with the bin before.
    wire       ending = (a_elem == E_MVD && a_k == 6'd0) || a_elem == E_MVD_SIGN;
    wire [5:0] suffix_value = (amc == 6'd63) ? amc : amc + {5'd0, bin};
    wire [5:0] sign_value = (elem == E_MVD) ? k : suffix_value;
    wire [5:0] class_value = !ending ? held : (a_elem == E_MVD_SIGN) ? sign_value : 6'd0;
    wire       class_comp = ending ? a_comp : !a_comp;
    wire [1:0] class_part = (ending || a_comp) ? a_part + 2'd1 : a_part;
    wire       class_first = a_elem == E_MBT_P2 || a_elem == E_REF || (!ending && a_part == 2'd0 && !a_comp);
    wire [1:0] mvd_held = class_first ? mvd_class0[3:2]
                        : class_after(class_value, class_comp, class_part, a_mbk, p1x, p1y, mvd_left, mvd_top);

    // Level contexts. The counts restart at the end of the significance map,
    // and a level may have ended with this bin.
    wire       greater_now = elem == E_LVL_SUF || k != 6'd0;
    wire [2:0] gt1_counted = (greater_now && gt1 != 3'd4) ? gt1 + 3'd1 : gt1;
    wire [2:0] gt1_more = (a_in_map || in_map) ? 3'd0 : (a_elem == E_LVL_SIGN) ? gt1_counted : gt1;
    wire [8:0] level_more = abs_base(a_cat) + 9'd5
                          + ((a_cat == 3'd3 && gt1_more >= 3'd3) ? 9'd3 : {6'd0, gt1_more});
    wire [1:0] eq1_level = in_map ? 2'd0 : eq1;
    wire [2:0] gt1_level = in_map ? 3'd0 : gt1;
    wire       greater = a_elem == E_LVL_SUF || a_k != 6'd0;
    wire [1:0] eq1_done = (!greater && eq1_level != 2'd3) ? eq1_level + 2'd1 : eq1_level;
    wire [2:0] gt1_done = (greater && gt1_level != 3'd4) ? gt1_level + 3'd1 : gt1_level;
    wire [8:0] level_first = abs_base(a_cat) + ((gt1_done != 3'd0) ? 9'd0 : {7'd0, eq1_done} + 9'd1);

    // Contexts fixed at macroblock start, for the element in progress and the
    // one after it. Only the last luma cbp bin leads to an element whose two
    // bin values need different ones.
    localparam [2:0] X_CBP0 = 3'd0, X_MVD_START = 3'd1, X_MVD0 = 3'd2, X_CHROMA0 = 3'd3,
                     X_QP_DELTA0 = 3'd4, X_CBP_CHROMA0 = 3'd5, X_CBP_CHROMA1 = 3'd6;

    reg  [2:0] exit_source0;
    reg  [2:0] exit_source1;
    always @* begin
        exit_source0 = X_CBP0;
        exit_source1 = X_CBP0;
        case (a_elem)
            E_MBT_P1: begin
                exit_source0 = X_MVD_START;
                exit_source1 = X_MVD_START;
            end
            E_MBT_P2, E_REF: begin
                exit_source0 = X_MVD0;
                exit_source1 = X_MVD0;
            end
            E_I16_MODE1: begin
                exit_source0 = X_CHROMA0;
                exit_source1 = X_CHROMA0;
            end
            E_I16_MODE0, E_CHROMA:
                if (a_mbk == MB_I16X16) begin
                    exit_source0 = X_QP_DELTA0;
                    exit_source1 = X_QP_DELTA0;
                end
            E_PREV, E_REM:
                if (a_blk != 4'd15 || (a_elem == E_REM && a_k != 6'd2)) begin
                    exit_source0 = X_CHROMA0;
                    exit_source1 = X_CHROMA0;
                end
            E_CBP_L:
                if (a_k[1:0] == 2'd3) begin
                    exit_source0 = X_QP_DELTA0;
                    exit_source1 = X_CBP_CHROMA1;
                end else begin
                    exit_source0 = X_CBP_CHROMA0;
                    exit_source1 = X_CBP_CHROMA0;
                end
            E_CBP_C: begin
                exit_source0 = X_QP_DELTA0;
                exit_source1 = X_QP_DELTA0;
            end
            default: ;
        endcase
    end

    wire [8:0] mvd_start_ctx = multi_ref ? ctx_ref0 : ctx_mvd0;

    function [8:0] exit_ctx;
        input [2:0] source;
        input [8:0] cbp0;
        input [8:0] mvd_start;
        input [8:0] mvd0;
        input [8:0] chroma0;
        input [8:0] qp_delta0;
        input [8:0] cbp_chroma0;
        input [8:0] cbp_chroma1;
        case (source)
            X_MVD_START:   exit_ctx = mvd_start;
            X_MVD0:        exit_ctx = mvd0;
            X_CHROMA0:     exit_ctx = chroma0;
            X_QP_DELTA0:   exit_ctx = qp_delta0;
            X_CBP_CHROMA0: exit_ctx = cbp_chroma0;
            X_CBP_CHROMA1: exit_ctx = cbp_chroma1;
            default:       exit_ctx = cbp0;
        endcase
    endfunction

    wire [8:0] exit0 = exit_ctx(exit_source0, ctx_cbp0, mvd_start_ctx, ctx_mvd0, ctx_chroma0, ctx_qp_delta0,
                                ctx_cbp_chroma0, ctx_cbp_chroma1);
    wire [8:0] exit1 = exit_ctx(exit_source1, ctx_cbp0, mvd_start_ctx, ctx_mvd0, ctx_chroma0, ctx_qp_delta0,
                                ctx_cbp_chroma0, ctx_cbp_chroma1);

    // slots, each shared by sources that never meet in one pair of positions
    wire       in_levels = a_in_map || a_elem == E_LVL || a_elem == E_LVL_SIGN;
    wire [8:0] first_ctx = start_ctx(a_mbk, a_cbpl, 1'b0, cbf_inc);
    wire [8:0] second_ctx = start_ctx(a_mbk, a_cbpl, 1'b1, cbf_inc);
    wire [8:0] after_block_ctx = (a_elem == E_QPD) ? second_ctx : (a_elem == E_CBF) ? after2_ctx : after_ctx;

    wire [8:0] slot_x0 = entering ? after_block_ctx : exit0;
    wire [8:0] slot_x1 = in_levels ? level_more : exit1;
    wire [8:0] slot_y = a_in_map ? abs_base(a_cat) + 9'd1 : at_start ? first_ctx : next_ctx;
    wire [8:0] slot_z = entering ? sig_base(entered[2:0]) : level_first;

    assign prepared = {mvd_held, slot_z, slot_y, slot_x1, slot_x0, after_block, block};

endmodule

// coded_block_flag context of a queued block, from the shared term table
module dec_block_ctx (
    input  wire [7:0]  block,
    input  wire [53:0] terms,
    output wire [8:0]  ctx
);

    wire [2:0] c = block[2:0];
    wire [3:0] b = block[6:3];
    reg  [1:0] pair;

    always @* begin
        case (c)
            3'd0:    pair = terms[1:0];
            3'd3:    pair = b[0] ? terms[37:36] : terms[35:34];
            3'd4:    pair = terms[38 + 2*b[2:0] +: 2];
            default: pair = terms[2 + 2*b +: 2];
        endcase
    end

    assign ctx = 9'd85 + {4'd0, c, 2'b00} + {7'd0, pair};

endmodule
