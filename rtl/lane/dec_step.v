// Syntax state machine of the decode lane. dec_step forms the state after one
// bin, and dec_context the context of the bin that follows that state. The
// engine steps its state for both values of a bin and chooses contexts behind
// both results in the same cycle, so the state carries what those choices need:
// the next sig and last contexts of a significance map, the first and later
// bin contexts of a level, the next block with its flag context, and the block
// after it. Contexts that depend on neighbors come in precomputed from
// macroblock start or from the value datapath.

module dec_step #(
    parameter STATE_WIDTH = 118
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

    // current macroblock, from the value datapath
    input  wire [53:0]            cbf_inc,

    output reg  [STATE_WIDTH-1:0] next_state

);

    // state layout
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               F_EQ1 = 44, F_GT1 = 46, F_REFGT0 = 49, F_AMX = 53, F_AMY = 59, F_AMC = 65,
               F_CTXA = 71, F_CTXB = 80, F_NCAT = 89, F_NBLK = 92, F_NVALID = 96, F_MVC = 97,
               F_BCTX = 99, F_AFTER = 108, F_SIGNC = 116;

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

    // coded_block_flag context of a block from the shared term table
    function [8:0] cbf_ctx;
        input [2:0]  c;
        input [3:0]  b;
        input [53:0] terms;
        reg   [1:0]  pair;
        begin
            case (c)
                3'd0:    pair = terms[1:0];
                3'd3:    pair = b[0] ? terms[37:36] : terms[35:34];
                3'd4:    pair = terms[38 + 2*b[2:0] +: 2];
                default: pair = terms[2 + 2*b +: 2];
            endcase
            cbf_ctx = 9'd85 + {4'd0, c, 2'b00} + {7'd0, pair};
        end
    endfunction

    function [1:0] mvd_class;
        input [5:0] a;
        input [5:0] b;
        reg   [6:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            if (sum[6:2] == 5'd0 && sum[1:0] != 2'd3)
                mvd_class = 2'd0;
            else if (!sum[6] && (!sum[5] || sum[4:0] == 5'd0))
                mvd_class = 2'd1;
            else
                mvd_class = 2'd2;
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
    wire [8:0] bctx   = state[F_BCTX +: 9];
    wire [5:0] amc    = state[F_AMC +: 6];
    wire [8:0] ctx_a  = state[F_CTXA +: 9];
    wire [8:0] ctx_b  = state[F_CTXB +: 9];
    wire [2:0] ncat   = state[F_NCAT +: 3];
    wire [3:0] nblk   = state[F_NBLK +: 4];
    wire       nvalid = state[F_NVALID];
    wire [7:0] after  = state[F_AFTER +: 8];
    wire [1:0] sign_class = state[F_SIGNC +: 2];

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire [3:0] last_pos  = (cat == 3'd3) ? 4'd3 : (cat == 3'd1 || cat == 3'd4) ? 4'd14 : 4'd15;
    wire       map_end   = pos == ((cat == 3'd3) ? 4'd2 : (cat == 3'd1 || cat == 3'd4) ? 4'd13 : 4'd14);

    // coded_block_flag context of the next block, formed in the transition
    // that named the block and formed again as each level is decoded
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

    // coded_block_pattern luma context of 8x8 block k+1, with bit k just decoded
    wire [3:0] cbpl_now = bin ? (cbpl | (4'd1 << k[1:0])) : (cbpl & ~(4'd1 << k[1:0]));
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
    reg [8:0] n_bctx;
    reg [5:0] n_amc;
    reg [8:0] n_ctx_a;
    reg [8:0] n_ctx_b;
    reg [7:0] n_next;
    reg [7:0] n_after;
    reg [1:0] n_sign_class;

    reg [1:0] eq1_after;
    reg [2:0] gt1_after;

    task enter_block;
        begin
            if (nvalid) begin
                n_elem = E_CBF;
                n_cat = ncat;
                n_blk = nblk;
                n_next = after;
                n_after = follow(after[2:0], after[6:3], cbpl, cbpc);
                n_bctx = cbf_ctx(after[2:0], after[6:3], cbf_inc);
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
            n_ctx_b = abs_base(cat) + 9'd5;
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
            n_bctx = cbf_ctx(ncat, nblk, cbf_inc);
            n_ctx_a = abs_base(cat) + ((gt1_after != 3'd0) ? 9'd0 : {7'd0, eq1_after} + 9'd1);
            n_ctx_b = abs_base(cat) + 9'd5
                    + ((cat == 3'd3 && gt1_after >= 3'd3) ? 9'd3 : {6'd0, gt1_after});
        end
    endtask

    task mvd_done;
        input [5:0] value;
        input [1:0] value_class;
        begin
            n_k = 6'd0;
            n_elem = E_MVD;
            if (!comp) begin
                if (part == 2'd1)
                    n_p1x = value;
                n_comp = 1'b1;
                n_mvc = value_class;
            end else begin
                if (part == 2'd1)
                    n_p1y = value;
                n_comp = 1'b0;
                n_mvc = value_class;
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
        n_bctx = bctx;
        n_amc = amc;
        n_ctx_a = ctx_a;
        n_ctx_b = ctx_b;
        n_next = {nvalid, nblk, ncat};
        n_after = after;
        n_sign_class = sign_class;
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
                        n_after = follow(3'd0, 4'd0, cbpl, cbpc);
                        n_bctx = cbf_ctx(3'd0, 4'd0, cbf_inc);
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
                        mvd_done(6'd0, class_after(6'd0, comp, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top));
                    else begin
                        n_elem = E_MVD_SIGN;
                        n_amc = k;
                        n_sign_class = class_after(k, comp, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top);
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
                    if (sk == 4'd1) begin
                        n_elem = E_MVD_SIGN;
                        n_sign_class = class_after(n_amc, comp, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top);
                    end
                end
            end

            // the class that follows the sign was formed with the last bin of the value
            E_MVD_SIGN:
                mvd_done(amc, sign_class);

            // The first block and its flag context are formed with the last luma
            // bit, assuming coded chroma. Only its valid bit can change with
            // the chroma bins, and the context of a first block depends on the
            // neighbor macroblocks alone.
            E_CBP_L: begin
                n_cbpl = cbpl_now;
                if (k[1:0] == 2'd3) begin
                    n_elem = E_CBP_C;
                    n_k = 6'd0;
                    n_next = first(mbk, cbpl_now, 2'd1);
                    n_bctx = cbf_ctx(n_next[2:0], n_next[6:3], cbf_inc);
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
                    n_after = follow(n_next[2:0], n_next[6:3], cbpl, n_cbpc);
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
                    n_ctx_a = sig_base(cat) + 9'd1;
                    n_ctx_b = sig_base(cat) + 9'd61;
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
                    n_ctx_a = ctx_a + 9'd1;
                    n_ctx_b = ctx_b + 9'd1;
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

            // the engine restarts a macroblock from an all-zero state
            E_STOP_MB:
                n_elem = p_slice ? E_SKIP : E_MBT_I;

            default: ;
        endcase

        next_state = {n_sign_class, n_after, n_bctx, n_mvc, n_next[7], n_next[6:3], n_next[2:0], n_ctx_b, n_ctx_a, n_amc, n_p1y, n_p1x,
                      n_refgt0, n_gt1, n_eq1, n_nsig, n_pos, n_cbpc, n_cbpl, n_cat, n_blk, n_comp,
                      n_part, n_mbk, n_sph, n_sk, n_k, n_elem};
    end

endmodule

// Context of the bin two bins ahead: the step of a state with one bin, then
// the bin after it. The element that the step enters is decoded from the
// registered state, not from the step result, so that only the data of the
// step result lies on the path to the RAM address.
module dec_context #(
    parameter STATE_WIDTH = 118
) (
    input  wire [STATE_WIDTH-1:0] parent,
    input  wire                   parent_bin,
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

    // current macroblock, from the value datapath
    input  wire [53:0]            cbf_inc,
    output reg  [1:0]             next_kind,
    output reg  [8:0]             next_ctx
);

    // state layout
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               F_EQ1 = 44, F_GT1 = 46, F_REFGT0 = 49, F_AMX = 53, F_AMY = 59, F_AMC = 65,
               F_CTXA = 71, F_CTXB = 80, F_NCAT = 89, F_NBLK = 92, F_NVALID = 96, F_MVC = 97,
               F_BCTX = 99, F_AFTER = 108, F_SIGNC = 116;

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


    // context offsets as constants, so that no carry chain follows the step
    function [8:0] abs_first;
        input [2:0] c;
        case (c)
            3'd0: abs_first = 9'd228;
            3'd1: abs_first = 9'd238;
            3'd2: abs_first = 9'd248;
            3'd3: abs_first = 9'd258;
            default: abs_first = 9'd267;
        endcase
    endfunction

    function [8:0] mvd_base;
        input       y;
        input [1:0] c;
        case ({y, c})
            3'b000: mvd_base = 9'd40;
            3'b001: mvd_base = 9'd41;
            3'b010: mvd_base = 9'd42;
            3'b100: mvd_base = 9'd47;
            3'b101: mvd_base = 9'd48;
            3'b110: mvd_base = 9'd49;
            default: mvd_base = 9'd0;
        endcase
    endfunction

    function [8:0] mvd_prefix;
        input       y;
        input [5:0] count;
        begin
            case (count)
                6'd0: mvd_prefix = y ? 9'd50 : 9'd43;
                6'd1: mvd_prefix = y ? 9'd51 : 9'd44;
                6'd2: mvd_prefix = y ? 9'd52 : 9'd45;
                default: mvd_prefix = y ? 9'd53 : 9'd46;
            endcase
        end
    endfunction

    function [8:0] ref_ctx;
        input [1:0] c;
        case (c)
            2'd0: ref_ctx = 9'd54;
            2'd1: ref_ctx = 9'd55;
            2'd2: ref_ctx = 9'd56;
            default: ref_ctx = 9'd57;
        endcase
    endfunction

    function [8:0] cbp_luma_ctx;
        input [1:0] c;
        case (c)
            2'd0: cbp_luma_ctx = 9'd73;
            2'd1: cbp_luma_ctx = 9'd74;
            2'd2: cbp_luma_ctx = 9'd75;
            default: cbp_luma_ctx = 9'd76;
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
    wire [1:0] eq1    = state[F_EQ1 +: 2];
    wire [2:0] gt1    = state[F_GT1 +: 3];
    wire [3:0] refgt0 = state[F_REFGT0 +: 4];
    wire [5:0] p1x    = state[F_AMX +: 6];
    wire [5:0] p1y    = state[F_AMY +: 6];
    wire [1:0] mvc    = state[F_MVC +: 2];
    wire [8:0] bctx   = state[F_BCTX +: 9];
    wire [5:0] amc    = state[F_AMC +: 6];
    wire [8:0] ctx_a  = state[F_CTXA +: 9];
    wire [8:0] ctx_b  = state[F_CTXB +: 9];
    wire [2:0] ncat   = state[F_NCAT +: 3];
    wire [3:0] nblk   = state[F_NBLK +: 4];
    wire       nvalid = state[F_NVALID];

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire [3:0] last_pos  = (cat == 3'd3) ? 4'd3 : (cat == 3'd1 || cat == 3'd4) ? 4'd14 : 4'd15;
    wire       map_end   = pos == ((cat == 3'd3) ? 4'd2 : (cat == 3'd1 || cat == 3'd4) ? 4'd13 : 4'd14);

    // coded_block_flag context of the next block, formed in the transition
    // that named the block and formed again as each level is decoded
    wire [8:0] block_ctx = bctx;

    // mvd context of the next mvd element. Its class was formed when the
    // current element began, except for partition 2 of a P8x8, whose class
    // comes from partition 0 in the value datapath.
    wire       mvd_comp = !comp;
    wire [1:0] mvd_part = comp ? part + 2'd1 : part;
    wire       mvd_last = comp && part == last_part;
    wire [1:0] mvd_next_class = (mvd_part == 2'd2) ? (mvd_comp ? mvd_class2[3:2] : mvd_class2[1:0]) : mvc;
    wire [8:0] mvd_next_ctx = mvd_last ? ctx_cbp0 : mvd_base(mvd_comp, mvd_next_class);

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
    wire [8:0] ref_next_ctx = (part == last_part) ? ctx_mvd0 : ref_ctx({ref_b, ref_a});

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
    // context of the next bin, from registered values of this state
    // element entered by the step, as the step decides it
    wire [4:0] p_elem = parent[F_ELEM +: 5];
    wire [5:0] p_k    = parent[F_K +: 6];
    wire [3:0] p_sk   = parent[F_SK +: 4];
    wire       p_sph  = parent[F_SPH];
    wire [2:0] p_mbk  = parent[F_MBK +: 3];
    wire [1:0] p_part = parent[F_PART +: 2];
    wire       p_comp = parent[F_COMP];
    wire [3:0] p_blk  = parent[F_BLK +: 4];
    wire [2:0] p_cat  = parent[F_CAT +: 3];
    wire [3:0] p_pos  = parent[F_POS +: 4];
    wire [4:0] p_nsig = parent[F_NSIG +: 5];
    wire       p_next = parent[F_NVALID];

    wire [1:0] p_last_part = (p_mbk == MB_P16X16) ? 2'd0 : (p_mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire       p_map_end = p_pos == ((p_cat == 3'd3) ? 4'd2 : (p_cat == 3'd1 || p_cat == 3'd4) ? 4'd13 : 4'd14);
    wire [4:0] p_mvd_done = (p_comp && p_part == p_last_part) ? E_CBP_L : E_MVD;
    wire [4:0] p_enter = p_next ? E_CBF : E_EOS;

    // Block and count tests of the step result for the prefix elements, taken
    // from the registered state to keep the step's adders off the path.
    wire       child_last_block = ((p_elem == E_PREV && !parent_bin) || (p_elem == E_REM && p_k != 6'd2))
                                  ? p_blk == 4'd15 : (p_elem == E_PREV || p_elem == E_REM) && p_blk == 4'd14;
    wire       child_count_two = (p_elem == E_REM || p_elem == E_CHROMA) && p_k == 6'd1;

    // context after each element, for the step result
    wire [10:0] context_of [0:31];

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : after_element
            reg [1:0] result_kind;
            reg [8:0] result_ctx;

            always @* begin
                result_kind = K_REGULAR;
                result_ctx = 9'd0;
                case (e[4:0])
                    E_SKIP:
                        if (bin)
                            result_kind = K_TERMINATE;
                        else
                            result_ctx = 9'd14;
                    E_MBT_I, E_MBT_PSUF:
                        if (bin)
                            result_kind = K_TERMINATE;
                        else
                            result_ctx = 9'd68;
                    E_MBT_P0:      result_ctx = bin ? 9'd17 : 9'd15;
                    E_MBT_P1:      result_ctx = bin ? 9'd17 : 9'd16;
                    E_MBT_P2:      result_ctx = multi_ref ? ctx_ref0 : ctx_mvd0;
                    E_I16_TERM:
                        if (bin)
                            result_kind = K_STOP;
                        else
                            result_ctx = p_slice ? 9'd18 : 9'd6;
                    E_I16_LUMA:    result_ctx = p_slice ? 9'd19 : 9'd7;
                    E_I16_CHR:     result_ctx = p_slice ? (bin ? 9'd19 : 9'd20) : (bin ? 9'd8 : 9'd9);
                    E_I16_CHR2:    result_ctx = p_slice ? 9'd20 : 9'd9;
                    E_I16_MODE1:   result_ctx = p_slice ? 9'd20 : 9'd10;
                    E_I16_MODE0:   result_ctx = ctx_chroma0;
                    E_PREV:        result_ctx = !bin ? 9'd69 : child_last_block ? ctx_chroma0 : 9'd68;
                    E_REM:         result_ctx = !child_count_two ? 9'd69 : child_last_block ? ctx_chroma0 : 9'd68;
                    E_CHROMA:      result_ctx = (bin && !child_count_two) ? 9'd67
                                            : (mbk == MB_I16X16) ? ctx_qp_delta0 : ctx_cbp0;
                    E_REF:         result_ctx = bin ? ((k == 6'd0) ? 9'd58 : 9'd59) : ref_next_ctx;
                    E_MVD:
                        if (bin) begin
                            if (k == 6'd8)
                                result_kind = K_BYPASS;
                            else
                                result_ctx = mvd_prefix(comp, k);
                        end else if (k == 6'd0)
                            result_ctx = mvd_next_ctx;
                        else
                            result_kind = K_BYPASS;
                    E_MVD_SUF:     result_kind = K_BYPASS;
                    E_MVD_SIGN:    result_ctx = mvd_next_ctx;
                    E_CBP_L:       result_ctx = (k[1:0] == 2'd3) ? ctx_cbp_chroma0 : cbp_luma_ctx({cond_b, cond_a});
                    E_CBP_C:       result_ctx = (k == 6'd0 && bin) ? ctx_cbp_chroma1 : ctx_qp_delta0;
                    E_QPD:
                        if (bin)
                            result_ctx = (k == 6'd0) ? 9'd62 : 9'd63;
                        else if (nvalid)
                            result_ctx = block_ctx;
                        else
                            result_kind = K_TERMINATE;
                    E_CBF:
                        if (bin)
                            result_ctx = sig_base(cat);
                        else if (nvalid)
                            result_ctx = block_ctx;
                        else
                            result_kind = K_TERMINATE;
                    E_SIG:         result_ctx = bin ? ctx_b : map_end ? abs_first(cat) : ctx_a;
                    E_LAST:        result_ctx = (bin || map_end) ? abs_first(cat) : ctx_a;
                    E_LVL:
                        if (bin && k != 6'd13)
                            result_ctx = ctx_b;
                        else
                            result_kind = K_BYPASS;
                    E_LVL_SUF:     result_kind = K_BYPASS;
                    E_LVL_SIGN:
                        if (nsig != 5'd1)
                            result_ctx = ctx_a;
                        else if (nvalid)
                            result_ctx = block_ctx;
                        else
                            result_kind = K_TERMINATE;
                    default:       result_kind = K_STOP;
                endcase
                if (result_kind == K_TERMINATE)
                    result_ctx = 9'd276;
            end

            assign context_of[e] = {result_kind, result_ctx};
        end
    endgenerate

    always @* begin
        case (p_elem)
            E_STOP_MB:   {next_kind, next_ctx} = p_slice ? context_of[E_SKIP] : context_of[E_MBT_I];
            E_SKIP:      {next_kind, next_ctx} = parent_bin ? context_of[E_EOS] : context_of[E_MBT_P0];
            E_MBT_I, E_MBT_PSUF:
                         {next_kind, next_ctx} = parent_bin ? context_of[E_I16_TERM] : context_of[E_PREV];
            E_MBT_P0:    {next_kind, next_ctx} = parent_bin ? context_of[E_MBT_PSUF] : context_of[E_MBT_P1];
            E_MBT_P1:    {next_kind, next_ctx} = context_of[E_MBT_P2];
            E_MBT_P2:    {next_kind, next_ctx} = multi_ref ? context_of[E_REF] : context_of[E_MVD];
            E_I16_TERM:  {next_kind, next_ctx} = parent_bin ? context_of[E_STOP_ERR] : context_of[E_I16_LUMA];
            E_I16_LUMA:  {next_kind, next_ctx} = context_of[E_I16_CHR];
            E_I16_CHR:   {next_kind, next_ctx} = parent_bin ? context_of[E_I16_CHR2] : context_of[E_I16_MODE1];
            E_I16_CHR2:  {next_kind, next_ctx} = context_of[E_I16_MODE1];
            E_I16_MODE1: {next_kind, next_ctx} = context_of[E_I16_MODE0];
            E_I16_MODE0: {next_kind, next_ctx} = context_of[E_CHROMA];
            E_PREV:
                if (!parent_bin)
                    {next_kind, next_ctx} = context_of[E_REM];
                else
                    {next_kind, next_ctx} = (p_blk == 4'd15) ? context_of[E_CHROMA] : context_of[E_PREV];
            E_REM:
                if (p_k != 6'd2)
                    {next_kind, next_ctx} = context_of[E_REM];
                else
                    {next_kind, next_ctx} = (p_blk == 4'd15) ? context_of[E_CHROMA] : context_of[E_PREV];
            E_CHROMA:
                if (parent_bin && p_k != 6'd2)
                    {next_kind, next_ctx} = context_of[E_CHROMA];
                else
                    {next_kind, next_ctx} = (p_mbk == MB_I16X16) ? context_of[E_QPD] : context_of[E_CBP_L];
            E_REF:
                if (!parent_bin && p_part == p_last_part)
                    {next_kind, next_ctx} = context_of[E_MVD];
                else
                    {next_kind, next_ctx} = context_of[E_REF];
            E_MVD:
                if (!parent_bin)
                    {next_kind, next_ctx} = (p_k == 6'd0) ? context_of[p_mvd_done] : context_of[E_MVD_SIGN];
                else
                    {next_kind, next_ctx} = (p_k == 6'd8) ? context_of[E_MVD_SUF] : context_of[E_MVD];
            E_MVD_SUF:
                {next_kind, next_ctx} = (p_sph && p_sk == 4'd1) ? context_of[E_MVD_SIGN] : context_of[E_MVD_SUF];
            E_MVD_SIGN:  {next_kind, next_ctx} = context_of[p_mvd_done];
            E_CBP_L:     {next_kind, next_ctx} = (p_k[1:0] == 2'd3) ? context_of[E_CBP_C] : context_of[E_CBP_L];
            E_CBP_C:
                {next_kind, next_ctx} = (p_k == 6'd0 && parent_bin) ? context_of[E_CBP_C] : context_of[E_QPD];
            E_QPD:
                if (parent_bin)
                    {next_kind, next_ctx} = (p_k == 6'd52) ? context_of[E_STOP_ERR] : context_of[E_QPD];
                else
                    {next_kind, next_ctx} = context_of[p_enter];
            E_CBF:       {next_kind, next_ctx} = parent_bin ? context_of[E_SIG] : context_of[p_enter];
            E_SIG, E_LAST:
                if (parent_bin)
                    {next_kind, next_ctx} = (p_elem == E_SIG) ? context_of[E_LAST] : context_of[E_LVL];
                else
                    {next_kind, next_ctx} = p_map_end ? context_of[E_LVL] : context_of[E_SIG];
            E_LVL:
                if (!parent_bin)
                    {next_kind, next_ctx} = context_of[E_LVL_SIGN];
                else
                    {next_kind, next_ctx} = (p_k == 6'd13) ? context_of[E_LVL_SUF] : context_of[E_LVL];
            E_LVL_SUF:
                if (p_sph ? p_sk == 4'd1 : !parent_bin && p_sk == 4'd0)
                    {next_kind, next_ctx} = context_of[E_LVL_SIGN];
                else
                    {next_kind, next_ctx} = context_of[E_LVL_SUF];
            E_LVL_SIGN:
                {next_kind, next_ctx} = (p_nsig == 5'd1) ? context_of[p_enter] : context_of[E_LVL];
            E_EOS:       {next_kind, next_ctx} = parent_bin ? context_of[E_STOP_SLICE] : context_of[E_STOP_MB];
            default:     {next_kind, next_ctx} = context_of[p_elem];
        endcase
    end

endmodule
