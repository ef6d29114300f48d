// One step of the decode lane's syntax state machine, with the context of the next bin.
// The engine runs four copies two bins ahead, so the context that leaves this
// module must be a shallow choice among values that are ready early. The state
// carries the block that follows the current one, and the engine looks up the
// residual contexts and that block's coded_block_flag context once for each
// candidate state, so the two copies on a state share them. Contexts that
// depend on neighbors come in precomputed from macroblock start.

module dec_step #(
    parameter STATE_WIDTH = 81
) (
    input  wire [STATE_WIDTH-1:0] state,
    input  wire                   bin,

    input  wire                   p_slice,
    input  wire                   multi_ref,

    // contexts and terms fixed at macroblock start
    input  wire [8:0]             ctx_chroma0,
    input  wire [8:0]             ctx_cbp0,
    input  wire [8:0]             ctx_cbp_chroma0,
    input  wire [8:0]             ctx_cbp_chroma1,
    input  wire [8:0]             ctx_qp_delta0,
    input  wire [8:0]             ctx_ref0,
    input  wire [8:0]             ctx_mvd0,
    input  wire [3:0]             mvd_class0,
    input  wire [3:0]             mvd_class2,
    input  wire [3:0]             cbp_cond,
    input  wire [3:0]             ref_neighbor,
    input  wire [23:0]            mvd_left,
    input  wire [23:0]            mvd_top,

    // residual contexts and the coded_block_flag context of the next block,
    // formed from this state by the engine
    input  wire [53:0]            residual_ctx,
    input  wire [8:0]             block_ctx,

    output reg  [STATE_WIDTH-1:0] next_state,
    output reg  [1:0]             next_kind,
    output reg  [8:0]             next_ctx
);

    // state layout
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               F_EQ1 = 44, F_GT1 = 46, F_REFGT0 = 49, F_AMX = 53, F_AMY = 59, F_AMC = 65,
               F_NCAT = 71, F_NBLK = 74, F_NVALID = 78, F_MVC = 79;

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

    // a context base plus a small increment, written as a choice of constants
    // so that no carry chain sits in the context path
    function [8:0] offset_ctx;
        input [8:0] base;
        input [1:0] increment;
        case (increment)
            2'd0:    offset_ctx = base;
            2'd1:    offset_ctx = base + 9'd1;
            2'd2:    offset_ctx = base + 9'd2;
            default: offset_ctx = base + 9'd3;
        endcase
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
    wire [1:0] eq1    = state[F_EQ1 +: 2];
    wire [2:0] gt1    = state[F_GT1 +: 3];
    wire [3:0] refgt0 = state[F_REFGT0 +: 4];
    wire [5:0] p1x    = state[F_AMX +: 6];
    wire [5:0] p1y    = state[F_AMY +: 6];
    wire [1:0] mvc    = state[F_MVC +: 2];
    wire [5:0] amc    = state[F_AMC +: 6];
    wire [2:0] ncat   = state[F_NCAT +: 3];
    wire [3:0] nblk   = state[F_NBLK +: 4];
    wire       nvalid = state[F_NVALID];

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire       map_end   = pos == ((cat == 3'd3) ? 4'd2 : (cat == 3'd1 || cat == 3'd4) ? 4'd13 : 4'd14);

    wire [8:0] sig_next_ctx    = residual_ctx[8:0];
    wire [8:0] last_ctx        = residual_ctx[17:9];
    wire [8:0] level_first_ctx = residual_ctx[26:18];
    wire [8:0] level_later_ctx = residual_ctx[35:27];
    wire [8:0] level_start_ctx = residual_ctx[44:36];
    wire [8:0] sig_first_ctx   = residual_ctx[53:45];

    // mvd context of the next mvd element. Its class was formed when the
    // current element began, except for partition 2 of a P8x8, whose class
    // comes from partition 0 in the value datapath.
    wire       mvd_comp = !comp;
    wire [1:0] mvd_part = comp ? part + 2'd1 : part;
    wire       mvd_last = comp && part == last_part;
    wire [1:0] mvd_next_class = (mvd_part == 2'd2) ? (mvd_comp ? mvd_class2[3:2] : mvd_class2[1:0]) : mvc;
    wire [8:0] mvd_next_ctx = mvd_last ? ctx_cbp0
                            : mvd_comp ? offset_ctx(9'd47, mvd_next_class) : offset_ctx(9'd40, mvd_next_class);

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
    wire [8:0] ref_next_ctx = (part == last_part) ? ctx_mvd0 : offset_ctx(9'd54, {ref_b, ref_a});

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
    reg [1:0] n_eq1;
    reg [2:0] n_gt1;
    reg [3:0] n_refgt0;
    reg [5:0] n_p1x;
    reg [5:0] n_p1y;
    reg [1:0] n_mvc;
    reg [5:0] n_amc;
    reg [7:0] n_next;

    reg [1:0] eq1_after;
    reg [2:0] gt1_after;

    task enter_block;
        begin
            if (nvalid) begin
                n_elem = E_CBF;
                n_cat = ncat;
                n_blk = nblk;
                n_next = follow(ncat, nblk, cbpl, cbpc);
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
            n_eq1 = 2'd0;
            n_gt1 = 3'd0;
        end
    endtask

    // level done: counts and the contexts of the next level
    task level_done;
        input greater;
        begin
            eq1_after = (!greater && eq1 != 2'd3) ? eq1 + 2'd1 : eq1;
            gt1_after = (greater && gt1 != 3'd4) ? gt1 + 3'd1 : gt1;
            n_eq1 = eq1_after;
            n_gt1 = gt1_after;
            n_elem = E_LVL_SIGN;
        end
    endtask

    task mvd_done;
        input [5:0] value;
        begin
            n_k = 6'd0;
            n_elem = E_MVD;
            if (!comp) begin
                if (part == 2'd1)
                    n_p1x = value;
                n_comp = 1'b1;
                n_mvc = class_after(value, 1'b0, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top);
            end else begin
                if (part == 2'd1)
                    n_p1y = value;
                n_comp = 1'b0;
                n_mvc = class_after(value, 1'b1, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top);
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
        n_eq1 = eq1;
        n_gt1 = gt1;
        n_refgt0 = refgt0;
        n_p1x = p1x;
        n_p1y = p1y;
        n_mvc = mvc;
        n_amc = amc;
        n_next = {nvalid, nblk, ncat};
        eq1_after = eq1;
        gt1_after = gt1;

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
                n_mvc = mvd_class0[3:2];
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
                    if (mbk == MB_I16X16) begin
                        n_elem = E_QPD;
                        n_next = first(mbk, cbpl, cbpc);
                    end else
                        n_elem = E_CBP_L;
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
                        n_mvc = mvd_class0[3:2];
                    end else
                        n_part = part + 2'd1;
                end
            end

            E_MVD: begin
                if (!bin) begin
                    if (k == 6'd0)
                        mvd_done(6'd0);
                    else begin
                        n_elem = E_MVD_SIGN;
                        n_amc = k;
                    end
                end else if (k == 6'd8) begin
                    n_elem = E_MVD_SUF;
                    n_sph = 1'b0;
                    n_sk = 4'd3;
                    n_amc = 6'd9;
                end else
                    n_k = k + 6'd1;
            end

            E_MVD_SUF: begin
                if (!sph) begin
                    if (bin) begin
                        n_amc = add_saturated(amc, sk, 1'b1);
                        n_sk = sk + 4'd1;
                    end else
                        n_sph = 1'b1;
                end else begin
                    n_amc = add_saturated(amc, sk - 4'd1, bin);
                    n_sk = sk - 4'd1;
                    if (sk == 4'd1)
                        n_elem = E_MVD_SIGN;
                end
            end

            E_MVD_SIGN:
                mvd_done(amc);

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
                    n_next = first(mbk, cbpl, n_cbpc);
                    end
            end

            E_QPD: begin
                if (bin) begin
                    n_k = k + 6'd1;
                    if (k == 6'd52)
                        n_elem = E_STOP_ERR;
                end else
                    enter_block;
            end

            E_CBF: begin
                if (bin) begin
                    n_elem = E_SIG;
                    n_pos = 4'd0;
                    n_nsig = 5'd0;
                end else
                    enter_block;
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
                end
            end

            E_LVL: begin
                if (!bin)
                    level_done(k != 6'd0);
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
                        level_done(1'b1);
                    else
                        n_sph = 1'b1;
                end else begin
                    n_sk = sk - 4'd1;
                    if (sk == 4'd1)
                        level_done(1'b1);
                end
            end

            E_LVL_SIGN: begin
                if (nsig == 5'd1)
                    enter_block;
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

        next_state = {n_mvc, n_next[7], n_next[6:3], n_next[2:0], n_amc, n_p1y, n_p1x,
                      n_refgt0, n_gt1, n_eq1, n_nsig, n_pos, n_cbpc, n_cbpl, n_cat, n_blk, n_comp,
                      n_part, n_mbk, n_sph, n_sk, n_k, n_elem};
    end

    // context of the next bin, from registered values of this state
    always @* begin
        next_kind = K_REGULAR;
        next_ctx = 9'd0;
        case (elem)
            E_SKIP:
                if (bin)
                    next_kind = K_TERMINATE;
                else
                    next_ctx = 9'd14;
            E_MBT_I, E_MBT_PSUF:
                if (bin)
                    next_kind = K_TERMINATE;
                else
                    next_ctx = 9'd68;
            E_MBT_P0:      next_ctx = bin ? 9'd17 : 9'd15;
            E_MBT_P1:      next_ctx = bin ? 9'd17 : 9'd16;
            E_MBT_P2:      next_ctx = multi_ref ? ctx_ref0 : ctx_mvd0;
            E_I16_TERM:
                if (bin)
                    next_kind = K_STOP;
                else
                    next_ctx = p_slice ? 9'd18 : 9'd6;
            E_I16_LUMA:    next_ctx = p_slice ? 9'd19 : 9'd7;
            E_I16_CHR:     next_ctx = p_slice ? (bin ? 9'd19 : 9'd20) : (bin ? 9'd8 : 9'd9);
            E_I16_CHR2:    next_ctx = p_slice ? 9'd20 : 9'd9;
            E_I16_MODE1:   next_ctx = p_slice ? 9'd20 : 9'd10;
            E_I16_MODE0:   next_ctx = ctx_chroma0;
            E_PREV:        next_ctx = !bin ? 9'd69 : (blk == 4'd15) ? ctx_chroma0 : 9'd68;
            E_REM:         next_ctx = (k != 6'd2) ? 9'd69 : (blk == 4'd15) ? ctx_chroma0 : 9'd68;
            E_CHROMA:      next_ctx = (bin && k != 6'd2) ? 9'd67
                                    : (mbk == MB_I16X16) ? ctx_qp_delta0 : ctx_cbp0;
            E_REF:         next_ctx = bin ? ((k == 6'd0) ? 9'd58 : 9'd59) : ref_next_ctx;
            E_MVD:
                if (bin) begin
                    if (k == 6'd8)
                        next_kind = K_BYPASS;
                    else
                        next_ctx = comp ? offset_ctx(9'd50, (k >= 6'd3) ? 2'd3 : k[1:0])
                                        : offset_ctx(9'd43, (k >= 6'd3) ? 2'd3 : k[1:0]);
                end else if (k == 6'd0)
                    next_ctx = mvd_next_ctx;
                else
                    next_kind = K_BYPASS;
            E_MVD_SUF:     next_kind = K_BYPASS;
            E_MVD_SIGN:    next_ctx = mvd_next_ctx;
            E_CBP_L:       next_ctx = (k[1:0] == 2'd3) ? ctx_cbp_chroma0 : offset_ctx(9'd73, {cond_b, cond_a});
            E_CBP_C:       next_ctx = (k == 6'd0 && bin) ? ctx_cbp_chroma1 : ctx_qp_delta0;
            E_QPD:
                if (bin)
                    next_ctx = (k == 6'd0) ? 9'd62 : 9'd63;
                else if (nvalid)
                    next_ctx = block_ctx;
                else
                    next_kind = K_TERMINATE;
            E_CBF:
                if (bin)
                    next_ctx = sig_first_ctx;
                else if (nvalid)
                    next_ctx = block_ctx;
                else
                    next_kind = K_TERMINATE;
            E_SIG:         next_ctx = bin ? last_ctx : map_end ? level_start_ctx : sig_next_ctx;
            E_LAST:        next_ctx = (bin || map_end) ? level_start_ctx : sig_next_ctx;
            E_LVL:
                if (bin && k != 6'd13)
                    next_ctx = level_later_ctx;
                else
                    next_kind = K_BYPASS;
            E_LVL_SUF:     next_kind = K_BYPASS;
            E_LVL_SIGN:
                if (nsig != 5'd1)
                    next_ctx = level_first_ctx;
                else if (nvalid)
                    next_ctx = block_ctx;
                else
                    next_kind = K_TERMINATE;
            default:       next_kind = K_STOP;
        endcase
        if (next_kind == K_TERMINATE)
            next_ctx = 9'd276;
    end

endmodule

// Residual contexts of one syntax state: the next sig and last contexts of a
// significance map and the level contexts, looked up from category, position
// and level counts. The engine has one for each candidate state, and the
// module is kept apart so that each output maps as one shallow lookup.
(* keep_hierarchy *)
module dec_residual_ctx (
    input  wire [2:0]  cat,
    input  wire [3:0]  pos,
    input  wire [1:0]  eq1,
    input  wire [2:0]  gt1,
    output wire [53:0] contexts
);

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

    wire [8:0] sig_table [0:127];
    wire [8:0] last_table [0:127];
    wire [8:0] first_level_table [0:63];
    wire [8:0] later_level_table [0:63];
    genvar t;
    generate
        for (t = 0; t < 128; t = t + 1) begin : map_entries
            localparam integer INDEX = t;
            assign sig_table[t] = sig_base(INDEX[6:4]) + {5'd0, INDEX[3:0]} + 9'd1;
            assign last_table[t] = sig_base(INDEX[6:4]) + {5'd0, INDEX[3:0]} + 9'd61;
        end
        for (t = 0; t < 64; t = t + 1) begin : level_entries
            localparam integer INDEX = t;
            localparam integer FIRST = (t % 8 >= 4) ? 0 : t % 4 + 1;
            localparam integer LATER = (t / 8 == 3 && t % 8 >= 3) ? 8 : t % 8 + 5;
            assign first_level_table[t] = abs_base(INDEX[5:3]) + {6'd0, FIRST[2:0]};
            assign later_level_table[t] = abs_base(INDEX[5:3]) + {5'd0, LATER[3:0]};
        end
    endgenerate

    assign contexts = {sig_base(cat), first_level_table[{cat, 3'd0}],
                       later_level_table[{cat, gt1}], first_level_table[{cat, gt1 != 3'd0, eq1}],
                       last_table[{cat, pos}], sig_table[{cat, pos}]};

endmodule
