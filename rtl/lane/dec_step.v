// Syntax state machine of the decode lane. dec_step forms the state after one
// bin, and dec_context the context of the bin after next straight from the
// registered state. The state carries, above the fields that the value
// datapath reads, values prepared a bin early (the mvd classes that a finished
// value leads to, the blocks after next, and the coded_block_flag increments
// of the next two blocks). The context choice then only selects, among them
// and the residual and flag contexts that dec_state_ctx looks up once.

module dec_step #(
    parameter STATE_WIDTH = 107
) (
    input  wire [STATE_WIDTH-1:0] state,
    input  wire                   bin,

    input  wire                   p_slice,
    input  wire                   multi_ref,

    // terms fixed at macroblock start
    input  wire [3:0]             mvd_class0,
    input  wire [23:0]            mvd_left,
    input  wire [23:0]            mvd_top,

    // coded_block_flag increments of the named blocks and of the first
    // blocks, with the terms of this cycle
    input  wire [1:0]             next_flag_inc,
    input  wire [1:0]             after_flag_inc,
    input  wire [1:0]             after2_flag_inc,
    input  wire [1:0]             dc_flag_inc,
    input  wire [1:0]             ac_flag_inc,
    input  wire [7:0]             luma_flag_inc,
    input  wire [1:0]             chroma_flag_inc,

    output reg  [STATE_WIDTH-1:0] next_state
);

    // state layout
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               F_EQ1 = 44, F_GT1 = 46, F_REFGT0 = 49, F_AMX = 53, F_AMY = 59, F_AMC = 65,
               F_NCAT = 71, F_NBLK = 74, F_NVALID = 78, F_MVC = 79, F_BCTX = 81, F_AFTER = 83,
               F_SIGNC = 91, F_ZEROC = 93, F_NEXTC = 95, F_AFTERC = 97, F_AFTER2 = 99;

    localparam [4:0] E_STOP_MB = 5'd0, E_SKIP = 5'd1, E_MBT_I = 5'd2, E_MBT_P0 = 5'd3,
                     E_MBT_P1 = 5'd4, E_MBT_P2 = 5'd5, E_MBT_PSUF = 5'd6, E_I16_TERM = 5'd7,
                     E_I16_LUMA = 5'd8, E_I16_CHR = 5'd9, E_I16_CHR2 = 5'd10, E_I16_MODE1 = 5'd11,
                     E_I16_MODE0 = 5'd12, E_PREV = 5'd13, E_REM = 5'd14, E_CHROMA = 5'd15,
                     E_REF = 5'd16, E_MVD = 5'd17, E_MVD_SUF = 5'd18, E_MVD_SIGN = 5'd19,
                     E_CBP_L = 5'd20, E_CBP_C = 5'd21, E_QPD = 5'd22, E_CBF = 5'd23,
                     E_SIG = 5'd24, E_LAST = 5'd25, E_LVL = 5'd26, E_LVL_SUF = 5'd27,
                     E_LVL_SIGN = 5'd28, E_EOS = 5'd29, E_STOP_SLICE = 5'd30, E_STOP_ERR = 5'd31;
    localparam [2:0] MB_SKIP = 3'd0, MB_P16X16 = 3'd1, MB_P16X8 = 3'd2, MB_P8X16 = 3'd3,
                     MB_P8X8 = 3'd4, MB_I4X4 = 3'd5, MB_I16X16 = 3'd6;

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

    // class of a zero value, which needs no adder
    function [1:0] zero_class;
        input [5:0] b;
        begin
            if (b[5:2] == 4'd0 && b[1:0] != 2'd3)
                zero_class = 2'd0;
            else if (!b[5] || b[4:0] == 5'd0)
                zero_class = 2'd1;
            else
                zero_class = 2'd2;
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
    wire [1:0] bctx   = state[F_BCTX +: 2];
    wire [5:0] amc    = state[F_AMC +: 6];
    wire [2:0] ncat   = state[F_NCAT +: 3];
    wire [3:0] nblk   = state[F_NBLK +: 4];
    wire       nvalid = state[F_NVALID];
    wire [7:0] after  = state[F_AFTER +: 8];
    wire [1:0] sign_class = state[F_SIGNC +: 2];
    wire [1:0] zclass = state[F_ZEROC +: 2];
    wire [1:0] next_block_inc = state[F_NEXTC +: 2];
    wire [1:0] after_block_inc = state[F_AFTERC +: 2];
    wire [7:0] after2 = state[F_AFTER2 +: 8];

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire       map_end   = pos == ((cat == 3'd3) ? 4'd2 : (cat == 3'd1 || cat == 3'd4) ? 4'd13 : 4'd14);

    // magnitude that the class of the element after a finished one adds to it
    function [5:0] class_other;
        input       next_comp;
        input [1:0] next_part;
        input [2:0] kind;
        input [5:0] p1_x;
        input [5:0] p1_y;
        input [23:0] left;
        input [23:0] top_nb;
        begin
            if (next_part == 2'd1)
                class_other = (kind == MB_P16X8) ? (next_comp ? left[23:18] : left[17:12])
                                                 : (next_comp ? top_nb[23:18] : top_nb[17:12]);
            else
                class_other = next_comp ? p1_y : p1_x;
        end
    endfunction

    wire [5:0] other_now = class_other(comp, part + 2'd1, mbk, p1x, p1y, mvd_left, mvd_top);

    // coded_block_pattern luma with bit k just decoded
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
    reg [1:0] n_bctx;
    reg [5:0] n_amc;
    reg [7:0] n_next;
    reg [7:0] n_after;
    reg [1:0] n_sign_class;

    reg [7:0] n_after2;
    reg [1:0] n_next_flag;
    reg [1:0] n_after_flag;

    reg [1:0] eq1_after;
    reg [2:0] gt1_after;
    reg [7:0] chroma_follow;
    reg       entering;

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
            n_bctx = next_block_inc;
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
        n_next = {nvalid, nblk, ncat};
        n_after = after;
        n_after2 = after2;
        n_next_flag = next_flag_inc;
        n_after_flag = after_flag_inc;
        n_sign_class = sign_class;
        eq1_after = eq1;
        gt1_after = gt1;
        chroma_follow = 8'd0;
        entering = 1'b0;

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
                        n_after2 = {1'b1, 4'd1, (cbpl != 4'd0) ? 3'd1 : 3'd3};
                        n_after_flag = (cbpl != 4'd0) ? ac_flag_inc : chroma_flag_inc;
                        n_bctx = next_block_inc;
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
                        mvd_done(6'd0, zclass);
                    else begin
                        n_elem = E_MVD_SIGN;
                        n_amc = k;
                        n_sign_class = mvd_class(k, other_now);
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
                        n_sign_class = mvd_class(n_amc, other_now);
                    end
                end
            end

            E_MVD_SIGN:
                mvd_done(amc, sign_class);

            // The first two blocks are named with the last luma bit as if
            // chroma were coded. The chroma bins change only their valid bits,
            // and the flag context of a first block depends on the neighbor
            // macroblocks alone.
            E_CBP_L: begin
                n_cbpl = cbpl_now;
                if (k[1:0] == 2'd3) begin
                    n_elem = E_CBP_C;
                    n_k = 6'd0;
                    n_next = first(mbk, cbpl_now, 2'd1);
                    n_after = follow(n_next[2:0], n_next[6:3], cbpl_now, 2'd1);
                    if (mbk == MB_I16X16)
                        n_next_flag = dc_flag_inc;
                    else if (cbpl_now[0])
                        n_next_flag = luma_flag_inc[1:0];
                    else if (cbpl_now[1])
                        n_next_flag = luma_flag_inc[3:2];
                    else if (cbpl_now[2])
                        n_next_flag = luma_flag_inc[5:4];
                    else if (cbpl_now[3])
                        n_next_flag = luma_flag_inc[7:6];
                    else
                        n_next_flag = chroma_flag_inc;
                end else
                    n_k = k + 6'd1;
            end

            E_CBP_C: begin
                if (k == 6'd0 && bin)
                    n_k = 6'd1;
                else begin
                    n_cbpc = (k == 6'd0) ? 2'd0 : (bin ? 2'd2 : 2'd1);
                    chroma_follow = follow(ncat, nblk, cbpl, n_cbpc);
                    n_elem = E_QPD;
                    n_k = 6'd0;
                    n_next[7] = mbk == MB_I16X16 || cbpl != 4'd0 || k != 6'd0;
                    n_after = {chroma_follow[7], after[6:0]};
                    n_after2 = follow(after[2:0], after[6:3], cbpl, n_cbpc);
                    n_bctx = next_block_inc;
                end
            end

            E_QPD: begin
                if (bin) begin
                    n_k = k + 6'd1;
                    if (k == 6'd52)
                        n_elem = E_STOP_ERR;
                end else
                    entering = 1'b1;
            end

            E_CBF: begin
                if (bin) begin
                    n_elem = E_SIG;
                    n_pos = 4'd0;
                    n_nsig = 5'd0;
                end else
                    entering = 1'b1;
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
                    entering = 1'b1;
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

        // next block, or the end of the macroblock
        if (entering) begin
            if (nvalid) begin
                n_elem = E_CBF;
                n_cat = ncat;
                n_blk = nblk;
                n_next = after;
                n_after = after2;
                n_after2 = follow(after2[2:0], after2[6:3], cbpl, cbpc);
                n_next_flag = after_flag_inc;
                n_after_flag = after2_flag_inc;
                n_bctx = after_block_inc;
            end else
                n_elem = E_EOS;
        end

        // The flag increments of the next two blocks are formed with the
        // terms of this cycle, which the step of the next bin would have seen.
        // The one of the block after the next is left stale when the last luma
        // bit names the blocks, because the chroma bins come before any use.
        next_state = {n_after2, n_after_flag, n_next_flag,
                      zero_class(class_other(n_comp, n_part + 2'd1, n_mbk, n_p1x, n_p1y, mvd_left, mvd_top)),
                      n_sign_class, n_after, n_bctx, n_mvc, n_next[7], n_next[6:3], n_next[2:0],
                      n_amc, n_p1y, n_p1x,
                      n_refgt0, n_gt1, n_eq1, n_nsig, n_pos, n_cbpc, n_cbpl, n_cat, n_blk, n_comp,
                      n_part, n_mbk, n_sph, n_sk, n_k, n_elem};
    end

endmodule

// Context of the bin after next, for one value of the bin being decided
// (FIRST_BIN) and one of the bin after it (SECOND_BIN). It reads the
// registered state, its prepared fields and the macroblock terms only.
module dec_context #(
    parameter STATE_WIDTH = 107,
    parameter FIRST_BIN = 0,
    parameter SECOND_BIN = 0
) (
    input  wire [STATE_WIDTH-1:0] state,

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

    // flag and residual contexts of the registered state
    input  wire [8:0]             block_ctx,
    input  wire [8:0]             next_block_ctx,
    input  wire [8:0]             after_block_ctx,
    input  wire [8:0]             sig_next_ctx,
    input  wire [8:0]             sig_after_ctx,
    input  wire [8:0]             last_next_ctx,
    input  wire [8:0]             greater_ctx,

    output reg  [1:0]             next_kind,
    output reg  [8:0]             next_ctx
);

    // state layout
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39,
               F_EQ1 = 44, F_GT1 = 46, F_REFGT0 = 49, F_AMX = 53, F_AMY = 59, F_AMC = 65,
               F_NCAT = 71, F_NBLK = 74, F_NVALID = 78, F_MVC = 79, F_BCTX = 81, F_AFTER = 83,
               F_SIGNC = 91, F_ZEROC = 93, F_NEXTC = 95, F_AFTERC = 97, F_AFTER2 = 99;

    localparam [4:0] E_STOP_MB = 5'd0, E_SKIP = 5'd1, E_MBT_I = 5'd2, E_MBT_P0 = 5'd3,
                     E_MBT_P1 = 5'd4, E_MBT_P2 = 5'd5, E_MBT_PSUF = 5'd6, E_I16_TERM = 5'd7,
                     E_I16_LUMA = 5'd8, E_I16_CHR = 5'd9, E_I16_CHR2 = 5'd10, E_I16_MODE1 = 5'd11,
                     E_I16_MODE0 = 5'd12, E_PREV = 5'd13, E_REM = 5'd14, E_CHROMA = 5'd15,
                     E_REF = 5'd16, E_MVD = 5'd17, E_MVD_SUF = 5'd18, E_MVD_SIGN = 5'd19,
                     E_CBP_L = 5'd20, E_CBP_C = 5'd21, E_QPD = 5'd22, E_CBF = 5'd23,
                     E_SIG = 5'd24, E_LAST = 5'd25, E_LVL = 5'd26, E_LVL_SUF = 5'd27,
                     E_LVL_SIGN = 5'd28, E_EOS = 5'd29, E_STOP_SLICE = 5'd30, E_STOP_ERR = 5'd31;
    localparam [1:0] K_REGULAR = 2'd0, K_BYPASS = 2'd1, K_TERMINATE = 2'd2, K_STOP = 2'd3;
    localparam [8:0] TERMINATE_CTX = 9'd0;
    localparam [2:0] MB_SKIP = 3'd0, MB_P16X16 = 3'd1, MB_P16X8 = 3'd2, MB_P8X16 = 3'd3,
                     MB_P8X8 = 3'd4, MB_I4X4 = 3'd5, MB_I16X16 = 3'd6;

    // context offsets as constants, so that no carry chain follows a register
    function [8:0] sig_first;
        input [2:0] c;
        case (c)
            3'd0: sig_first = 9'd106;
            3'd1: sig_first = 9'd121;
            3'd2: sig_first = 9'd135;
            3'd3: sig_first = 9'd150;
            default: sig_first = 9'd153;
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

    function [8:0] last_first;
        input [2:0] c;
        case (c)
            3'd0: last_first = 9'd166;
            3'd1: last_first = 9'd181;
            3'd2: last_first = 9'd195;
            3'd3: last_first = 9'd210;
            default: last_first = 9'd213;
        endcase
    endfunction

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

    function [8:0] abs_greater;
        input [2:0] c;
        case (c)
            3'd0: abs_greater = 9'd232;
            3'd1: abs_greater = 9'd242;
            3'd2: abs_greater = 9'd252;
            3'd3: abs_greater = 9'd262;
            default: abs_greater = 9'd271;
        endcase
    endfunction

    // first bin of the next level, after a level greater than one or not
    function [8:0] level_first;
        input [2:0] c;
        input       greater;
        input [1:0] equal_count;
        input [2:0] greater_count;
        reg   [1:0] step;
        begin
            if (greater || greater_count != 3'd0)
                step = 2'd0;
            else if (equal_count == 2'd0)
                step = 2'd1;
            else if (equal_count == 2'd1)
                step = 2'd2;
            else
                step = 2'd3;
            case ({c, step})
                {3'd0, 2'd0}: level_first = 9'd227;
                {3'd0, 2'd1}: level_first = 9'd229;
                {3'd0, 2'd2}: level_first = 9'd230;
                {3'd0, 2'd3}: level_first = 9'd231;
                {3'd1, 2'd0}: level_first = 9'd237;
                {3'd1, 2'd1}: level_first = 9'd239;
                {3'd1, 2'd2}: level_first = 9'd240;
                {3'd1, 2'd3}: level_first = 9'd241;
                {3'd2, 2'd0}: level_first = 9'd247;
                {3'd2, 2'd1}: level_first = 9'd249;
                {3'd2, 2'd2}: level_first = 9'd250;
                {3'd2, 2'd3}: level_first = 9'd251;
                {3'd3, 2'd0}: level_first = 9'd257;
                {3'd3, 2'd1}: level_first = 9'd259;
                {3'd3, 2'd2}: level_first = 9'd260;
                {3'd3, 2'd3}: level_first = 9'd261;
                {3'd4, 2'd0}: level_first = 9'd266;
                {3'd4, 2'd1}: level_first = 9'd268;
                {3'd4, 2'd2}: level_first = 9'd269;
                default: level_first = 9'd270;
            endcase
        end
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

    // prefix bin that follows a bin of one at count
    function [8:0] mvd_prefix;
        input       y;
        input [5:0] count;
        begin
            case (count)
                6'd0: mvd_prefix = y ? 9'd51 : 9'd44;
                6'd1: mvd_prefix = y ? 9'd52 : 9'd45;
                default: mvd_prefix = y ? 9'd53 : 9'd46;
            endcase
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
    wire [3:0] pos    = state[F_POS +: 4];
    wire [4:0] nsig   = state[F_NSIG +: 5];
    wire [1:0] eq1    = state[F_EQ1 +: 2];
    wire [2:0] gt1    = state[F_GT1 +: 3];
    wire [3:0] refgt0 = state[F_REFGT0 +: 4];
    wire [1:0] mvc    = state[F_MVC +: 2];
    wire [2:0] ncat   = state[F_NCAT +: 3];
    wire       nvalid = state[F_NVALID];
    wire [7:0] after  = state[F_AFTER +: 8];
    wire [1:0] sign_class = state[F_SIGNC +: 2];
    wire [1:0] zclass = state[F_ZEROC +: 2];

    localparam x = FIRST_BIN != 0;
    localparam y = SECOND_BIN != 0;

    wire [1:0] last_part = (mbk == MB_P16X16) ? 2'd0 : (mbk == MB_P8X8) ? 2'd3 : 2'd1;
    wire       map_end = pos == ((cat == 3'd3) ? 4'd2 : (cat == 3'd1 || cat == 3'd4) ? 4'd13 : 4'd14);
    wire       map_end_next = pos == ((cat == 3'd3) ? 4'd1 : (cat == 3'd1 || cat == 3'd4) ? 4'd12 : 4'd13);

    // ref_idx context of the partition after `at`
    function [8:0] ref_next;
        input [1:0] at;
        input [2:0] kind;
        input [3:0] greater;
        input [1:0] final_part;
        input [3:0] neighbor;
        input [8:0] mvd_first;
        reg         ref_a;
        reg         ref_b;
        begin
            ref_a = neighbor[0];
            ref_b = neighbor[2];
            case ({kind, at + 2'd1})
                {MB_P16X8, 2'd1}: begin
                    ref_a = neighbor[1];
                    ref_b = greater[0];
                end
                {MB_P8X16, 2'd1}, {MB_P8X8, 2'd1}: begin
                    ref_a = greater[0];
                    ref_b = neighbor[3];
                end
                {MB_P8X8, 2'd2}: begin
                    ref_a = neighbor[1];
                    ref_b = greater[0];
                end
                {MB_P8X8, 2'd3}: begin
                    ref_a = greater[2];
                    ref_b = greater[1];
                end
                default: ;
            endcase
            ref_next = (at == final_part) ? mvd_first : 9'd54 + {7'd0, ref_b, ref_a};
        end
    endfunction

    // first bin of the mvd element after this one
    wire       mvd_part_two = comp ? part == 2'd1 : part == 2'd2;
    wire [1:0] mvd_class_next = mvd_part_two ? (comp ? mvd_class2[1:0] : mvd_class2[3:2]) : mvc;
    wire [8:0] mvd_next = (comp && part == last_part) ? ctx_cbp0 : mvd_base(!comp, mvd_class_next);

    // first bin of the mvd element after the one that a value now finishes
    wire [1:0] mvd_done_class2 = comp ? mvd_class2[3:2] : mvd_class2[1:0];

    wire [2:0] p8_kind = k[0] ? (x ? MB_P16X8 : MB_P8X16) : (x ? MB_P8X8 : MB_P16X16);

    reg        stop;
    reg        terminate;
    reg        bypass;
    reg  [8:0] ctx;
    reg  [1:0] value_class;

    always @* begin
        stop = 1'b0;
        terminate = 1'b0;
        bypass = 1'b0;
        ctx = TERMINATE_CTX;
        value_class = (elem == E_MVD_SIGN) ? sign_class : zclass;

        case (elem)
            // restart, with the first bin taken as 0
            E_STOP_MB:
                if (y)
                    terminate = 1'b1;
                else
                    ctx = p_slice ? 9'd14 : 9'd68;

            E_SKIP:
                if (x)
                    stop = 1'b1;
                else
                    ctx = y ? 9'd17 : 9'd15;

            E_MBT_I, E_MBT_PSUF:
                if (!x)
                    ctx = y ? 9'd68 : 9'd69;
                else if (y)
                    stop = 1'b1;
                else
                    ctx = p_slice ? 9'd18 : 9'd6;

            E_MBT_P0:
                if (!x)
                    ctx = y ? 9'd17 : 9'd16;
                else if (y)
                    terminate = 1'b1;
                else
                    ctx = 9'd68;

            E_MBT_P1:
                ctx = multi_ref ? ctx_ref0 : ctx_mvd0;

            E_MBT_P2:
                if (y)
                    ctx = multi_ref ? 9'd58 : 9'd43;
                else if (multi_ref)
                    ctx = ref_next(2'd0, p8_kind, refgt0, (p8_kind == MB_P16X16) ? 2'd0 : (p8_kind == MB_P8X8) ? 2'd3 : 2'd1,
                                   ref_neighbor, ctx_mvd0);
                else
                    ctx = mvd_base(1'b1, mvd_class0[3:2]);

            E_I16_TERM:
                if (x)
                    stop = 1'b1;
                else
                    ctx = p_slice ? 9'd19 : 9'd7;

            E_I16_LUMA:
                ctx = p_slice ? (y ? 9'd19 : 9'd20) : (y ? 9'd8 : 9'd9);

            E_I16_CHR:
                ctx = p_slice ? 9'd20 : x ? 9'd9 : 9'd10;

            E_I16_CHR2:
                ctx = p_slice ? 9'd20 : 9'd10;

            E_I16_MODE1:
                ctx = ctx_chroma0;

            E_I16_MODE0:
                ctx = y ? 9'd67 : ctx_qp_delta0;

            E_PREV, E_REM:
                if (elem == E_PREV && !x)
                    ctx = 9'd69;
                else if (elem == E_REM && k != 6'd2)
                    ctx = (k != 6'd1) ? 9'd69 : (blk == 4'd15) ? ctx_chroma0 : 9'd68;
                else if (blk == 4'd15)
                    ctx = y ? 9'd67 : (mbk == MB_I16X16) ? ctx_qp_delta0 : ctx_cbp0;
                else
                    ctx = !y ? 9'd69 : (blk == 4'd14) ? ctx_chroma0 : 9'd68;

            E_CHROMA:
                if (x && k != 6'd2)
                    ctx = (y && k != 6'd1) ? 9'd67 : (mbk == MB_I16X16) ? ctx_qp_delta0 : ctx_cbp0;
                else if (mbk == MB_I16X16)
                    ctx = y ? 9'd62 : next_block_ctx;
                else
                    ctx = 9'd73 + {7'd0, cbp_cond[3], !y};

            E_REF:
                if (x)
                    ctx = y ? 9'd59 : ref_next(part, mbk, refgt0 | (4'd1 << part), last_part, ref_neighbor, ctx_mvd0);
                else if (part == last_part)
                    ctx = y ? 9'd43 : mvd_base(1'b1, mvd_class0[3:2]);
                else
                    ctx = y ? 9'd58 : ref_next(part + 2'd1, mbk, refgt0, last_part, ref_neighbor, ctx_mvd0);

            E_MVD:
                if (x) begin
                    if (k == 6'd8 || !y || k == 6'd7)
                        bypass = 1'b1;
                    else
                        ctx = mvd_prefix(comp, k);
                end else if (k != 6'd0)
                    ctx = mvd_next;
                else if (comp && part == last_part)
                    ctx = 9'd73 + {7'd0, cbp_cond[3], !y};
                else if (y)
                    ctx = comp ? 9'd43 : 9'd50;
                else if (!comp && part == last_part)
                    ctx = ctx_cbp0;
                else
                    ctx = mvd_base(comp, (part == 2'd1) ? mvd_done_class2 : value_class);

            E_MVD_SUF:
                if (sph && sk == 4'd1)
                    ctx = mvd_next;
                else
                    bypass = 1'b1;

            E_MVD_SIGN:
                if (comp && part == last_part)
                    ctx = 9'd73 + {7'd0, cbp_cond[3], !y};
                else if (y)
                    ctx = comp ? 9'd43 : 9'd50;
                else if (!comp && part == last_part)
                    ctx = ctx_cbp0;
                else
                    ctx = mvd_base(comp, (part == 2'd1) ? mvd_done_class2 : value_class);

            E_CBP_L:
                case (k[1:0])
                    2'd0: ctx = 9'd73 + {7'd0, !x, cbp_cond[1]};
                    2'd1: ctx = 9'd73 + {7'd0, !x, !y};
                    2'd2: ctx = ctx_cbp_chroma0;
                    default: ctx = y ? ctx_cbp_chroma1 : ctx_qp_delta0;
                endcase

            E_CBP_C:
                if (k == 6'd0 && x)
                    ctx = ctx_qp_delta0;
                else if (y)
                    ctx = 9'd62;
                else if (mbk == MB_I16X16 || cbpl != 4'd0 || k != 6'd0)
                    ctx = next_block_ctx;
                else
                    terminate = 1'b1;

            E_QPD, E_CBF, E_LVL_SIGN:
                if (elem == E_QPD && x) begin
                    if (k == 6'd52)
                        stop = 1'b1;
                    else if (y)
                        ctx = 9'd63;
                    else if (nvalid)
                        ctx = block_ctx;
                    else
                        terminate = 1'b1;
                end else if (elem == E_CBF && x)
                    ctx = y ? last_first(cat) : sig_first(cat);
                else if (elem == E_LVL_SIGN && nsig != 5'd1) begin
                    if (y)
                        ctx = greater_ctx;
                    else
                        bypass = 1'b1;
                end else if (!nvalid)
                    stop = 1'b1;
                else if (y)
                    ctx = sig_base(ncat);
                else if (after[7])
                    ctx = after_block_ctx;
                else
                    terminate = 1'b1;

            E_SIG, E_LAST:
                if (elem == E_SIG && x)
                    ctx = (y || map_end) ? abs_first(cat) : sig_next_ctx;
                else if (x || map_end) begin
                    if (y)
                        ctx = abs_greater(cat);
                    else
                        bypass = 1'b1;
                end else if (y)
                    ctx = last_next_ctx;
                else
                    ctx = map_end_next ? abs_first(cat) : sig_after_ctx;

            E_LVL, E_LVL_SUF:
                if (elem == E_LVL ? !x : sph ? sk == 4'd1 : !x && sk == 4'd0) begin
                    if (nsig != 5'd1)
                        ctx = level_first(cat, elem == E_LVL_SUF || k != 6'd0, eq1, gt1);
                    else if (nvalid)
                        ctx = next_block_ctx;
                    else
                        terminate = 1'b1;
                end else if (elem == E_LVL_SUF || k == 6'd13 || !y || k == 6'd12)
                    bypass = 1'b1;
                else
                    ctx = greater_ctx;

            default:
                stop = 1'b1;
        endcase

        // A terminate bin reads its own context, which the engine keeps at
        // state 63. The context of a bypass or stop is never used.
        next_kind = stop ? K_STOP : terminate ? K_TERMINATE : bypass ? K_BYPASS : K_REGULAR;
        next_ctx = ctx;
    end

endmodule

// coded_block_flag increments that the steps choose from, formed once from
// the registered state and the term table of the value datapath
module dec_flag_terms #(
    parameter STATE_WIDTH = 107
) (
    input  wire [STATE_WIDTH-1:0] state,
    input  wire [53:0]            cbf_inc,

    output wire [1:0]             next_flag_inc,
    output wire [1:0]             after_flag_inc,
    output wire [1:0]             after2_flag_inc,
    output wire [1:0]             dc_flag_inc,
    output wire [1:0]             ac_flag_inc,
    output wire [7:0]             luma_flag_inc,
    output wire [1:0]             chroma_flag_inc
);

    localparam F_NCAT = 71, F_NBLK = 74, F_AFTER = 83, F_AFTER2 = 99;

    function [1:0] cbf_pair;
        input [2:0]  c;
        input [3:0]  b;
        input [53:0] terms;
        case (c)
            3'd0:    cbf_pair = terms[1:0];
            3'd3:    cbf_pair = b[0] ? terms[37:36] : terms[35:34];
            3'd4:    cbf_pair = terms[38 + 2*b[2:0] +: 2];
            default: cbf_pair = terms[2 + 2*b +: 2];
        endcase
    endfunction

    wire [7:0] after  = state[F_AFTER +: 8];
    wire [7:0] after2 = state[F_AFTER2 +: 8];

    assign next_flag_inc = cbf_pair(state[F_NCAT +: 3], state[F_NBLK +: 4], cbf_inc);
    assign after_flag_inc = cbf_pair(after[2:0], after[6:3], cbf_inc);
    assign after2_flag_inc = cbf_pair(after2[2:0], after2[6:3], cbf_inc);

    // first blocks of a macroblock
    assign dc_flag_inc = cbf_inc[1:0];
    assign ac_flag_inc = cbf_inc[3:2];
    assign luma_flag_inc = {cbf_inc[27:26], cbf_inc[19:18], cbf_inc[11:10], cbf_inc[3:2]};
    assign chroma_flag_inc = cbf_inc[35:34];

endmodule

// The four context choices
module dec_contexts #(
    parameter STATE_WIDTH = 107
) (
    input  wire [STATE_WIDTH-1:0] state,

    input  wire                   p_slice,
    input  wire                   multi_ref,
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

    output wire [7:0]             next_kind,
    output wire [35:0]            next_ctx
);

    localparam F_CAT = 26, F_POS = 35, F_GT1 = 46, F_NCAT = 71, F_BCTX = 81, F_AFTER = 83,
               F_NEXTC = 95, F_AFTERC = 97;

    wire [8:0] block_ctx;
    wire [8:0] next_block_ctx;
    wire [8:0] after_block_ctx;
    wire [8:0] sig_next_ctx;
    wire [8:0] sig_after_ctx;
    wire [8:0] last_next_ctx;
    wire [8:0] greater_ctx;

    // The state keeps the flag increments alone, because each block's
    // category is already in it.
    dec_state_ctx lookup (
        .cat(state[F_CAT +: 3]),
        .pos(state[F_POS +: 4]),
        .gt1(state[F_GT1 +: 3]),
        .next_cat(state[F_NCAT +: 3]),
        .after_cat(state[F_AFTER +: 3]),
        .block_inc(state[F_BCTX +: 2]),
        .next_block_inc(state[F_NEXTC +: 2]),
        .after_block_inc(state[F_AFTERC +: 2]),
        .block_ctx(block_ctx),
        .next_block_ctx(next_block_ctx),
        .after_block_ctx(after_block_ctx),
        .sig_next_ctx(sig_next_ctx),
        .sig_after_ctx(sig_after_ctx),
        .last_next_ctx(last_next_ctx),
        .greater_ctx(greater_ctx)
    );

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : choice
            dec_context #(.STATE_WIDTH(STATE_WIDTH), .FIRST_BIN(i / 2), .SECOND_BIN(i % 2)) selection (
                .state(state),
                .p_slice(p_slice),
                .multi_ref(multi_ref),
                .ctx_chroma0(ctx_chroma0),
                .ctx_cbp0(ctx_cbp0),
                .ctx_cbp_chroma0(ctx_cbp_chroma0),
                .ctx_cbp_chroma1(ctx_cbp_chroma1),
                .ctx_qp_delta0(ctx_qp_delta0),
                .ctx_ref0(ctx_ref0),
                .ctx_mvd0(ctx_mvd0),
                .mvd_class0(mvd_class0),
                .mvd_class2(mvd_class2),
                .cbp_cond(cbp_cond),
                .ref_neighbor(ref_neighbor),
                .block_ctx(block_ctx),
                .next_block_ctx(next_block_ctx),
                .after_block_ctx(after_block_ctx),
                .sig_next_ctx(sig_next_ctx),
                .sig_after_ctx(sig_after_ctx),
                .last_next_ctx(last_next_ctx),
                .greater_ctx(greater_ctx),
                .next_kind(next_kind[2*i +: 2]),
                .next_ctx(next_ctx[9*i +: 9])
            );
        end
    endgenerate

endmodule

// Contexts looked up once from the registered state for the four choices:
// the coded_block_flag contexts of the named blocks, significance one and two
// positions on, last one position on, and the context of a level bin after
// the first. The module is kept apart, so each output maps as one shallow
// lookup. Left in the engine, a case lookup of register bits becomes a ROM
// whose address registers synthesis pulls in front of it, and the lookup then
// sits behind the step.
(* keep_hierarchy *)
module dec_state_ctx (
    input  wire [2:0] cat,
    input  wire [3:0] pos,
    input  wire [2:0] gt1,
    input  wire [2:0] next_cat,
    input  wire [2:0] after_cat,
    input  wire [1:0] block_inc,
    input  wire [1:0] next_block_inc,
    input  wire [1:0] after_block_inc,
    output wire [8:0] block_ctx,
    output wire [8:0] next_block_ctx,
    output wire [8:0] after_block_ctx,
    output wire [8:0] sig_next_ctx,
    output wire [8:0] sig_after_ctx,
    output wire [8:0] last_next_ctx,
    output wire [8:0] greater_ctx
);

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

    wire [8:0] flag_table [0:31];
    wire [8:0] sig_next_table [0:127];
    wire [8:0] sig_after_table [0:127];
    wire [8:0] last_next_table [0:127];
    wire [8:0] greater_table [0:63];

    genvar t;
    generate
        for (t = 0; t < 32; t = t + 1) begin : flag_entries
            assign flag_table[t] = 9'd85 + t;
        end

        for (t = 0; t < 128; t = t + 1) begin : map_entries
            localparam integer INDEX = t;
            assign sig_next_table[t] = sig_base(INDEX[6:4]) + {5'd0, INDEX[3:0]} + 9'd1;
            assign sig_after_table[t] = sig_base(INDEX[6:4]) + {5'd0, INDEX[3:0]} + 9'd2;
            assign last_next_table[t] = sig_base(INDEX[6:4]) + {5'd0, INDEX[3:0]} + 9'd62;
        end

        // chroma DC stops one short, at 5 + 3
        for (t = 0; t < 64; t = t + 1) begin : level_entries
            localparam integer INDEX = t;
            localparam integer GREATER = (t / 8 == 3 && t % 8 >= 3) ? 8 : (t % 8 >= 4) ? 9 : t % 8 + 5;
            assign greater_table[t] = abs_base(INDEX[5:3]) + GREATER[8:0];
        end
    endgenerate

    assign block_ctx = flag_table[{next_cat, block_inc}];
    assign next_block_ctx = flag_table[{next_cat, next_block_inc}];
    assign after_block_ctx = flag_table[{after_cat, after_block_inc}];
    assign sig_next_ctx = sig_next_table[{cat, pos}];
    assign sig_after_ctx = sig_after_table[{cat, pos}];
    assign last_next_ctx = last_next_table[{cat, pos}];
    assign greater_ctx = greater_table[{cat, gt1}];

endmodule
