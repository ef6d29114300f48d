// Value datapath of the decode lane, one cycle behind the bins.
// It turns each decoded bin into syntax values, keeps the left and top
// neighbor data of the source view and writes the macroblock's syntax buffer
// record into a block RAM queue. The header word's slot is reserved at
// macroblock start and filled once the QP is known. Motion vectors are
// predicted one partition after another into slots reserved when the
// macroblock type is known, and a record's last word leaves only once the
// macroblock has ended and every slot is filled.

module dec_values #(
    parameter STATE_WIDTH = 108
) (
    input  wire                   clk,
    input  wire                   rst,

    // segment
    input  wire                   seg_start,
    input  wire [7:0]             seg_x0,
    input  wire [5:0]             slice_qp,
    input  wire [2:0]             num_ref,
    input  wire [1:0]             allowed_ref,
    input  wire [23:0]            bin_limit,
    input  wire                   force_error,

    // macroblock start
    input  wire                   mb_start,
    input  wire [7:0]             mb_index,
    input  wire                   mb_last,
    input  wire                   left_avail,
    input  wire                   top_avail,
    input  wire                   corner_avail,
    input  wire [143:0]           top_entry,
    input  wire [143:0]           corner_entry,

    // contexts and terms for the syntax state machine
    output reg  [1:0]             inc_skip,
    output reg  [1:0]             inc_mb_type,
    output reg  [8:0]             ctx_chroma0,
    output reg  [8:0]             ctx_cbp0,
    output reg  [8:0]             ctx_cbp_chroma0,
    output reg  [8:0]             ctx_cbp_chroma1,
    output reg  [8:0]             ctx_qp_delta0,
    output reg  [8:0]             ctx_ref0,
    output reg  [8:0]             ctx_mvd0,
    output reg  [3:0]             mvd_class0,
    output reg  [3:0]             mvd_class2,
    output reg  [3:0]             cbp_cond,
    output reg  [3:0]             ref_neighbor,
    output reg  [23:0]            mvd_left,
    output reg  [23:0]            mvd_top,
    output wire [53:0]            cbf_inc,

    // decoded bins
    input  wire                   dp_valid,
    input  wire [STATE_WIDTH-1:0] dp_state,
    input  wire                   dp_bin,

    // status
    output wire                   error,
    output reg                    mb_done,
    output reg                    slice_end,
    input  wire                   commit_final,
    output reg                    final_pending,
    output reg  [7:0]             mb_count,

    // records
    output wire                   rec_valid,
    input  wire                   rec_ready,
    output wire [31:0]            rec_data,
    output wire                   rec_last,
    output wire                   space_low
);

    // state layout, as dec_step packs it
    localparam F_ELEM = 0, F_K = 5, F_SK = 11, F_SPH = 15, F_MBK = 16, F_PART = 19, F_COMP = 21,
               F_BLK = 22, F_CAT = 26, F_CBPL = 29, F_CBPC = 33, F_POS = 35, F_NSIG = 39;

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

    // fields of the bin's state
    wire [4:0] elem = dp_state[F_ELEM +: 5];
    wire [5:0] k    = dp_state[F_K +: 6];
    wire [3:0] sk   = dp_state[F_SK +: 4];
    wire       sph  = dp_state[F_SPH];
    wire [2:0] mbk  = dp_state[F_MBK +: 3];
    wire [1:0] part = dp_state[F_PART +: 2];
    wire       comp = dp_state[F_COMP];
    wire [3:0] blk  = dp_state[F_BLK +: 4];
    wire [2:0] cat  = dp_state[F_CAT +: 3];
    wire [3:0] cbpl = dp_state[F_CBPL +: 4];
    wire [1:0] cbpc = dp_state[F_CBPC +: 2];
    wire [3:0] pos  = dp_state[F_POS +: 4];
    wire [4:0] nsig = dp_state[F_NSIG +: 5];
    wire       b    = dp_bin;

    // A failing bin still writes and updates. Its error is registered, and
    // nothing is committed in the cycle after, because a macroblock ends at
    // least one cycle after its last bin and words leave one behind the newest.
    wire       bin_ok = dp_valid && !error;

    // A vector out of range sets a flag of its own, which keeps the sum off
    // the longer enable path of the other errors.
    reg        syntax_error;
    reg        vector_error;
    assign     error = syntax_error || vector_error;

    function [3:0] raster;
        input [3:0] block;
        raster = {block[3], block[1], block[2], block[0]};
    endfunction

    function [1:0] mvd_class;
        input [5:0] value_a;
        input [5:0] value_b;
        reg   [6:0] sum;
        begin
            sum = {1'b0, value_a} + {1'b0, value_b};
            if (sum[6:2] == 5'd0 && sum[1:0] != 2'd3)
                mvd_class = 2'd0;
            else if (!sum[6] && (!sum[5] || sum[4:0] == 5'd0))
                mvd_class = 2'd1;
            else
                mvd_class = 2'd2;
        end
    endfunction

    // current macroblock
    reg  [2:0]   kind;
    reg  [5:0]   qp;
    reg          qp_delta_nonzero;
    reg  [1:0]   chroma_mode;
    reg  [1:0]   i16_mode;
    reg  [31:0]  mode_words;
    reg  [2:0]   rem;
    reg  [7:0]   part_ref;
    reg  [11:0]  amvd_0;
    reg  [11:0]  amvd_1;
    reg  [11:0]  amvd_2;
    reg  [16:0]  magnitude;
    reg  [5:0]   amvd_x;
    reg  [17:0]  mvd_x;
    (* ram_style = "block" *) reg  [35:0]  part_mvd [0:3];
    reg  [2:0]   mvd_count;
    reg  [15:0]  cbf_raster;
    reg          cbf_dc;
    reg  [1:0]   cbf_cdc;
    reg  [7:0]   cbf_cac;
    reg  [3:0]   sig_positions [0:15];
    reg  [4:0]   sig_count;
    reg  [3:0]   cbpl_held;
    reg  [1:0]   cbpc_held;
    reg  [7:0]   x;
    reg          last_mb;
    reg  [23:0]  bin_total;
    reg          over_limit;

    // left neighbor, from the previous macroblock of the segment
    reg  [2:0]   left_kind;
    reg  [3:0]   left_cbpl;
    reg  [1:0]   left_cbpc;
    reg  [1:0]   left_chroma;
    reg  [3:0]   left_cbf_luma;
    reg          left_cbf_dc;
    reg  [1:0]   left_cbf_cdc;
    reg  [3:0]   left_cbf_cac;
    reg  [2:0]   left_top_ref;
    reg  [2:0]   left_bottom_ref;
    reg  [25:0]  left_top_mv;
    reg  [25:0]  left_bottom_mv;
    reg  [23:0]  left_amvd;

    reg          have_left;
    reg          have_top;

    // neighbor terms at macroblock start
    wire        left_coded = left_avail && left_kind != MB_SKIP;
    wire        left_intra = left_kind == MB_I4X4 || left_kind == MB_I16X16;
    wire        top_coded = top_avail && top_entry[3:0] != 4'd0;
    wire        top_ref_left = top_avail && !top_entry[4] && top_entry[46:45] != 2'd0;
    wire        top_ref_right = top_avail && !top_entry[4] && top_entry[48:47] != 2'd0;
    wire        left_ref_top = left_avail && !left_top_ref[2] && left_top_ref != 3'd0;
    wire        left_ref_bottom = left_avail && !left_bottom_ref[2] && left_bottom_ref != 3'd0;
    wire [23:0] left_mvd = left_avail ? left_amvd : 24'd0;
    wire [23:0] top_mvd = (top_avail && !top_entry[4] && top_entry[3:0] != 4'd0)
                          ? top_entry[124:101] : 24'd0;

    reg  [3:0]  nb_left_luma;
    reg         nb_left_dc;
    reg  [1:0]  nb_left_cdc;
    reg  [3:0]  nb_left_cac;
    reg  [3:0]  nb_top_luma;
    reg         nb_top_dc;
    reg  [1:0]  nb_top_cdc;
    reg  [3:0]  nb_top_cac;

    always @(posedge clk) begin
        if (mb_start) begin
            inc_skip <= {1'b0, left_coded} + {1'b0, top_coded};
            inc_mb_type <= {1'b0, left_avail && left_kind != MB_I4X4}
                         + {1'b0, top_avail && top_entry[3:0] != {1'b0, MB_I4X4}};
            ctx_chroma0 <= 9'd64 + {8'd0, left_avail && left_intra && left_chroma != 2'd0}
                         + {8'd0, top_avail && top_entry[4] && top_entry[27:26] != 2'd0};
            ctx_cbp_chroma0 <= 9'd77 + {7'd0, top_coded && top_entry[33:32] != 2'd0,
                                        left_coded && left_cbpc != 2'd0};
            ctx_cbp_chroma1 <= 9'd81 + {7'd0, top_coded && top_entry[33:32] == 2'd2,
                                        left_coded && left_cbpc == 2'd2};
            ctx_qp_delta0 <= 9'd60 + {8'd0, qp_delta_nonzero};
            ctx_cbp0 <= 9'd73 + {7'd0, top_avail && !top_entry[30], left_avail && !left_cbpl[1]};
            cbp_cond <= {top_avail && !top_entry[31], top_avail && !top_entry[30],
                         left_avail && !left_cbpl[3], left_avail && !left_cbpl[1]};
            ref_neighbor <= {top_ref_right, top_ref_left, left_ref_bottom, left_ref_top};
            ctx_ref0 <= 9'd54 + {7'd0, top_ref_left, left_ref_top};
            mvd_left <= left_mvd;
            mvd_top <= top_mvd;
            ctx_mvd0 <= 9'd40 + {7'd0, mvd_class(left_mvd[5:0], top_mvd[5:0])};
            mvd_class0 <= {mvd_class(left_mvd[11:6], top_mvd[11:6]), mvd_class(left_mvd[5:0], top_mvd[5:0])};
            nb_left_luma <= left_cbf_luma;
            nb_left_dc <= left_kind == MB_I16X16 && left_cbf_dc;
            nb_left_cdc <= left_cbf_cdc;
            nb_left_cac <= left_cbf_cac;
            nb_top_luma <= top_entry[37:34];
            nb_top_dc <= top_entry[3:0] == {1'b0, MB_I16X16} && top_entry[38];
            nb_top_cdc <= top_entry[40:39];
            nb_top_cac <= top_entry[44:41];
        end
    end

    // coded_block_flag terms of every block of the macroblock: luma DC, luma
    // 0..15, chroma DC Cb and Cr, chroma AC 0..7, condTermA in the low bit. An
    // unavailable neighbor counts as 1 in an intra macroblock. They lag the
    // bins by two cycles, which is safe because a coded block is followed by at
    // least four bins before the next coded_block_flag.
    wire        missing = kind == MB_I4X4 || kind == MB_I16X16;
    wire [53:0] cbf_terms;

    assign cbf_terms[1:0] = {have_top ? nb_top_dc : missing, have_left ? nb_left_dc : missing};
    assign cbf_terms[35:34] = {have_top ? nb_top_cdc[0] : missing, have_left ? nb_left_cdc[0] : missing};
    assign cbf_terms[37:36] = {have_top ? nb_top_cdc[1] : missing, have_left ? nb_left_cdc[1] : missing};

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : luma_term
            localparam [3:0] R = {g[3], g[1], g[2], g[0]};
            wire term_a = (R[1:0] != 2'd0) ? cbf_raster[R - 1] : have_left ? nb_left_luma[R[3:2]] : missing;
            wire term_b = (R[3:2] != 2'd0) ? cbf_raster[R - 4] : have_top ? nb_top_luma[R[1:0]] : missing;
            assign cbf_terms[2 + 2*g +: 2] = {term_b, term_a};
        end
        for (g = 0; g < 8; g = g + 1) begin : chroma_term
            wire term_a = g[0] ? cbf_cac[g - 1] : have_left ? nb_left_cac[{g[2], g[1]}] : missing;
            wire term_b = g[1] ? cbf_cac[g - 2] : have_top ? nb_top_cac[{g[2], g[0]}] : missing;
            assign cbf_terms[38 + 2*g +: 2] = {term_b, term_a};
        end
    endgenerate

    assign cbf_inc = cbf_terms;

    // intra 4x4 modes
    wire [3:0] predicted_mode;

    wire [3:0] mode_now;
    wire       mode_write;

    intra_mode_predict mode_predictor (
        .clk(clk),
        .start(mb_start),
        .left_i4x4(left_kind == MB_I4X4),
        .top_modes(top_entry[25:10]),
        .write(mode_write),
        .mode(mode_now),
        .block(blk),
        .left_avail(have_left),
        .top_avail(have_top),
        .predicted(predicted_mode)
    );

    wire [3:0] rem_full = {1'b0, b, rem[1:0]};
    assign     mode_now = (elem == E_PREV) ? predicted_mode
                        : (rem_full < predicted_mode) ? rem_full : rem_full + 4'd1;
    wire       mode_final = (elem == E_PREV && b) || (elem == E_REM && k == 6'd2);
    assign     mode_write = !rst && !seg_start && bin_ok && mode_final;

    // Magnitude of an mvd or a level. The two never overlap, so they share
    // one register and one adder. A prefix bin counts up from k, and a suffix
    // bin adds b << sk, or b << (sk - 1) past the first suffix part. The sign
    // bin of either uses the same adder to negate the magnitude.
    wire        mvd_prefix = elem == E_MVD;
    wire        level_prefix = elem == E_LVL;
    wire        sign_bin = elem == E_LVL_SIGN || elem == E_MVD_SIGN;
    wire [16:0] magnitude_base = (mvd_prefix || level_prefix) ? {11'd0, k}
                               : magnitude ^ {17{sign_bin && b}};
    wire        step_bit = level_prefix || b;
    wire [3:0]  step_shift = level_prefix ? {3'd0, b && k == 6'd13}
                           : (mvd_prefix || sign_bin) ? 4'd0 : sph ? sk - 4'd1 : sk;
    wire [16:0] magnitude_step = magnitude_base + ({16'd0, step_bit} << step_shift);
    wire        mvd_final = (elem == E_MVD && k == 6'd0 && !b) || elem == E_MVD_SIGN;
    // a sign bin comes only after a nonzero magnitude
    wire [17:0] mvd_value = (elem == E_MVD) ? 18'd0 : {elem == E_MVD_SIGN && b, magnitude_step};
    wire [5:0]  amvd_held = (magnitude[16:6] != 11'd0) ? 6'd63 : magnitude[5:0];
    wire [5:0]  amvd_now = (elem == E_MVD) ? 6'd0 : amvd_held;
    wire [1:0]  class2_x = mvd_class(mvd_left[17:12], amvd_now);
    wire [1:0]  class2_y = mvd_class(mvd_left[23:18], amvd_now);

    // Significant positions of the block go on a stack as the map is
    // decoded, in rising order, so the levels that follow in falling order
    // pop them.
    wire [3:0]  last_pos = (cat == 3'd3) ? 4'd3 : (cat == 3'd1 || cat == 3'd4) ? 4'd14 : 4'd15;
    wire        sig_found = elem == E_SIG && b;
    wire        sig_last = (elem == E_SIG || elem == E_LAST) && !b && pos + 4'd1 == last_pos;
    wire [3:0]  top_position = sig_positions[sig_count[3:0] - 4'd1];

    always @(posedge clk)
        if (!rst && !seg_start && bin_ok && (sig_found || sig_last))
            sig_positions[sig_count[3:0]] <= sig_found ? pos : last_pos;

    // QP, with k mapped to +1, -1, +2, -2 and so on, modulo 52
    wire [5:0]  mapped = k;
    wire [7:0]  qp_delta = mapped[0] ? {3'd0, mapped[5:1]} : ~{3'd0, mapped[5:1]};
    wire [7:0]  qp_sum = {2'b00, qp} + 8'd53 + qp_delta;
    wire [7:0]  qp_wrapped = qp_sum - ((qp_sum >= 8'd104) ? 8'd104 : (qp_sum >= 8'd52) ? 8'd52 : 8'd0);
    wire [5:0]  qp_new = qp_wrapped[5:0];

    // errors of this bin
    reg bin_error;
    always @* begin
        bin_error = 1'b0;
        if (dp_valid) begin
            case (elem)
                E_I16_TERM: bin_error = b;
                E_REF: bin_error = (b && (k + 6'd1 >= {3'd0, num_ref}))
                                || (!b && k > {4'd0, allowed_ref});
                E_MVD_SUF: bin_error = magnitude_step[16] || (magnitude_step[15] && magnitude_step[14:0] != 15'd0);
                E_QPD: bin_error = b && k == 6'd52;
                E_LVL_SUF: bin_error = magnitude_step[15];
                E_EOS: bin_error = (b != last_mb) || over_limit;
                default: ;
            endcase
        end
    end

    // output queue
    (* ram_style = "block", no_rw_check *) reg  [31:0] queue [0:31];
    reg         queue_last [0:31];
    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg  [5:0]  commit_pointer;
    reg  [5:0]  header_slot;
    reg  [5:0]  vector_slot;
    reg         header_done;
    reg         end_pending;
    reg         mode_pending;

    assign rec_valid = read_pointer != commit_pointer;

    assign rec_last = queue_last[read_pointer[4:0]];
    // registered, so the threshold leaves room for the words of the cycle after
    wire [5:0] queue_used = write_pointer - read_pointer;
    reg        queue_full;
    assign space_low = queue_full;
    always @(posedge clk)
        queue_full <= queue_used[5] || (queue_used[4] && (queue_used[3] || (queue_used[2] && queue_used[1])));

    wire [31:0] header_word = {2'b00, 1'b0, last_mb, x, i16_mode, chroma_mode, cbpc, cbpl,
                               qp_new, 1'b0, mbk};
    wire [31:0] skip_word = {2'b00, 1'b0, last_mb, x, 20'd0};

    // words of the value datapath, at most one a cycle, in record order
    reg        word_write;
    reg        word_in_slot;
    reg [5:0]  word_address;
    reg [31:0] word_data;
    reg [4:0]  block_count;

    always @* begin
        word_write = 1'b0;
        word_in_slot = 1'b0;
        word_address = write_pointer;
        word_data = 32'd0;
        block_count = 5'd0;
        if (mode_pending && !error) begin
            word_write = 1'b1;
            word_data = mode_words;
        end else if (bin_ok) begin
            case (elem)
                E_SKIP: if (b) begin
                    word_write = 1'b1;
                    word_in_slot = 1'b1;
                    word_address = header_slot;
                    word_data = skip_word;
                end
                E_QPD: if (!b) begin
                    word_write = 1'b1;
                    word_in_slot = 1'b1;
                    word_address = header_slot;
                    word_data = header_word;
                end
                E_CBF: if (!b) begin
                    word_write = 1'b1;
                    word_data = {18'd0, 5'd0, 1'b0, 1'b0, blk, cat};
                end
                E_SIG, E_LAST: begin
                    if (elem == E_LAST && b) begin
                        word_write = 1'b1;
                        block_count = nsig;
                    end else if (!(elem == E_SIG && b) && pos + 4'd1 == last_pos) begin
                        word_write = 1'b1;
                        block_count = nsig + 5'd1;
                    end
                    word_data = {18'd0, block_count, 1'b1, 1'b0, blk, cat};
                end
                E_LVL_SIGN: begin
                    word_write = 1'b1;
                    word_data = {magnitude_step[15:0], 12'd0, top_position};
                end
                default: ;
            endcase
        end
    end

    // The block RAM is read at the address the read pointer moves to. A
    // header word becomes visible at the edge that writes it, so when that
    // edge also reads its slot the word is taken from a register instead.
    wire [4:0] read_next = read_pointer[4:0] + {4'd0, rec_valid && rec_ready};
    reg [31:0] queue_word;
    reg [31:0] header_copy;
    reg        header_bypass;
    always @(posedge clk) begin
        queue_word <= queue[read_next];
        header_copy <= word_data;
        header_bypass <= word_write && word_in_slot && header_slot[4:0] == read_next;
    end
    assign rec_data = header_bypass ? header_copy : queue_word;

    // motion vectors, one partition after another
    localparam [2:0] MV_IDLE = 3'd0, MV_WAIT = 3'd1, MV_PREDICT = 3'd2, MV_STORE = 3'd3,
                     MV_AMVD = 3'd4;

    reg  [2:0]  mv_phase;
    reg  [1:0]  mv_part;
    wire [1:0]  mv_last = (kind == MB_P16X16) ? 2'd0 : (kind == MB_P8X8) ? 2'd3 : 2'd1;
    wire        mv_busy = mv_phase != MV_IDLE;
    wire [13:0] mvp_x;
    wire [11:0] mvp_y;

    // Neighbors A, B and C of the partition in flight sit in three registers
    // that move on as each vector is stored. B and C may trade places, because
    // the median and the single-match rule treat them alike and the direction
    // rules of 16x8 and 8x16 look only at A and B.
    localparam [29:0] NONE = {1'b0, 3'b111, 26'd0};

    reg  [29:0] neighbor_a;
    reg  [29:0] neighbor_b;
    reg  [29:0] neighbor_c;
    reg  [29:0] top_right_block;

    // absMvdComp of the bottom row and the right column, from the newest
    // partitions, {y, x} per 8x8 block
    wire [23:0] amvd_bottom = {amvd_0, (kind == MB_P16X16 || kind == MB_P16X8) ? amvd_0 : amvd_1};
    wire [23:0] amvd_right = {amvd_0, (kind == MB_P16X8) ? amvd_1 : (kind == MB_P8X8) ? amvd_2 : amvd_0};

    mv_predict mv_predictor (
        .clk(clk),
        .shape(kind),
        .part(mv_part),
        .ref_idx(part_ref[2*mv_part +: 2]),
        .a(neighbor_a),
        .b(neighbor_b),
        .c(neighbor_c),
        .mvp_x(mvp_x),
        .mvp_y(mvp_y)
    );

    // mvd of each partition until its vector is summed, read from block RAM
    // at the edge before the vector is stored
    wire        mvd_store = !rst && !seg_start && bin_ok && mvd_final && comp;
    reg  [35:0] mvd_pair;
    always @(posedge clk) begin
        if (mvd_store)
            part_mvd[part] <= {mvd_value, mvd_x};
        mvd_pair <= part_mvd[mv_part];
    end

    wire [17:0] mv_x_sum = {{4{mvp_x[13]}}, mvp_x} + mvd_pair[17:0];
    wire [17:0] mv_y_sum = {{6{mvp_y[11]}}, mvp_y} + mvd_pair[35:18];
    // in range when the bits above the field are copies of its sign
    wire        mv_bad = (mv_x_sum[17:13] != 5'd0 && mv_x_sum[17:13] != 5'h1f)
                      || (mv_y_sum[17:11] != 7'd0 && mv_y_sum[17:11] != 7'h7f);
    wire [25:0] mv_now = {mv_y_sum[11:0], mv_x_sum[13:0]};
    wire [2:0]  mv_ref = {1'b0, part_ref[2*mv_part +: 2]};
    wire        slot_free = !word_write;
    wire        mv_write = (mv_phase == MV_STORE || mv_phase == MV_AMVD) && slot_free;

    wire       record_end = end_pending && !mv_busy && !error && !force_error;
    wire       final_end = final_pending && commit_final && !mv_busy && !error;

    // Neighbor loads are written with the clearing cases first, so that they
    // map onto the flip-flops' own synchronous set and reset.
    wire        vector_store = mv_phase == MV_STORE && mv_write;
    wire        split_store = vector_store && ((kind == MB_P16X8 && mv_part == 2'd0)
                                               || (kind == MB_P8X8 && mv_part == 2'd1));
    wire        right_load = bin_ok && elem == E_MBT_P2 && (k[0] ? !b : b);
    wire        top_usable = top_avail && !top_entry[4];

    // The right column goes to the left registers as its vectors are stored,
    // after this macroblock's last read of the left ones.
    wire        no_vectors = kind == MB_SKIP || missing;
    wire        top_store = vector_store && mv_part == {1'b0, kind == MB_P8X16 || kind == MB_P8X8};
    wire        bottom_store = vector_store && mv_part == mv_last;

    always @(posedge clk) begin
        if (record_end && no_vectors)
            left_amvd <= 24'd0;
        else if (record_end)
            left_amvd <= amvd_right;

        if (record_end && no_vectors) begin
            left_top_ref <= {3{missing}};
            left_top_mv <= 26'd0;
        end else if (top_store) begin
            left_top_ref <= mv_ref;
            left_top_mv <= mv_now;
        end

        if (record_end && no_vectors) begin
            left_bottom_ref <= {3{missing}};
            left_bottom_mv <= 26'd0;
        end else if (bottom_store) begin
            left_bottom_ref <= mv_ref;
            left_bottom_mv <= mv_now;
        end
    end

    always @(posedge clk) begin
        if ((mb_start && !left_avail) || (split_store && !have_left))
            neighbor_a <= NONE;
        else if (mb_start)
            neighbor_a <= {1'b1, left_top_ref, left_top_mv};
        else if (split_store)
            neighbor_a <= {1'b1, left_bottom_ref, left_bottom_mv};
        else if (vector_store)
            neighbor_a <= {1'b1, mv_ref, mv_now};

        if (mb_start)
            neighbor_b[29] <= top_avail;
        else if (split_store)
            neighbor_b[29] <= neighbor_a[29];
        if (mb_start && !top_usable)
            neighbor_b[28:0] <= NONE[28:0];
        else if (mb_start)
            neighbor_b[28:0] <= {1'b0, top_entry[46:45], top_entry[74:49]};
        else if (split_store)
            neighbor_b[28:0] <= neighbor_a[28:0];

        // the corner is the previous macroblock's top right block
        if (mb_start && !corner_avail)
            neighbor_c <= NONE;
        else if (mb_start || right_load)
            neighbor_c <= top_right_block;
        else if (split_store)
            neighbor_c <= {1'b1, mv_ref, mv_now};

        if (mb_start)
            top_right_block[29] <= top_avail;
        if (mb_start && !top_usable)
            top_right_block[28:0] <= NONE[28:0];
        else if (mb_start)
            top_right_block[28:0] <= {1'b0, top_entry[48:47], top_entry[100:75]};
    end

    // The last flags sit in a RAM of their own with one write port. A record
    // end never meets a word write, because the engine is stopped from the
    // end_of_slice_flag bin until the next macroblock starts.
    wire       last_write = !rst && !seg_start && (record_end || final_end || word_write || mv_write);
    wire [4:0] last_address = (record_end || final_end) ? write_pointer[4:0] - 5'd1
                            : word_write ? word_address[4:0] : vector_slot[4:0];

    always @(posedge clk)
        if (last_write)
            queue_last[last_address] <= record_end || final_end;

    // state
    always @(posedge clk) begin
        if (rst || seg_start) begin
            syntax_error <= 1'b0;
            vector_error <= 1'b0;
            mb_done <= 1'b0;
            slice_end <= 1'b0;
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            commit_pointer <= 6'd0;
            header_done <= 1'b0;
            end_pending <= 1'b0;
            final_pending <= 1'b0;
            mode_pending <= 1'b0;
            mv_phase <= MV_IDLE;
            mb_count <= 8'd0;
            qp_delta_nonzero <= 1'b0;
            bin_total <= 24'd0;
            over_limit <= 1'b0;
            left_kind <= MB_SKIP;
        end else begin
            mb_done <= 1'b0;
            slice_end <= 1'b0;
            mode_pending <= 1'b0;

            if (rec_valid && rec_ready)
                read_pointer <= read_pointer + 6'd1;

            if (word_write) begin
                queue[word_address[4:0]] <= word_data;
                if (word_in_slot)
                    header_done <= 1'b1;
                else
                    write_pointer <= write_pointer + 6'd1;
            end else if (mv_write) begin
                queue[vector_slot[4:0]] <= (mv_phase == MV_AMVD) ? {8'd0, amvd_bottom}
                                                                 : {4'd0, mv_now, mv_ref[1:0]};
                vector_slot <= vector_slot + 6'd1;
            end

            // words up to the newest but one leave once the header and vectors are in
            if ((header_done || (word_write && word_in_slot)) && !mv_busy && !end_pending
                    && !final_pending && !error && !force_error)
                commit_pointer <= (word_write && !word_in_slot) ? write_pointer : write_pointer - 6'd1;

            // The limit holds for the whole segment, so passing it is seen
            // as the count reaching it.
            if (dp_valid) begin
                bin_total <= bin_total + 24'd1;
                if (bin_total == bin_limit)
                    over_limit <= 1'b1;
            end

            if (bin_error || force_error)
                syntax_error <= 1'b1;
            if (mv_phase == MV_STORE && mv_write && mv_bad)
                vector_error <= 1'b1;

            // macroblock start
            if (mb_start) begin
                if (mb_index == 8'd0)
                    qp <= slice_qp;
                header_slot <= write_pointer;
                write_pointer <= write_pointer + 6'd1;
                header_done <= 1'b0;
                x <= seg_x0 + mb_index;
                last_mb <= mb_last;
                have_left <= left_avail;
                have_top <= top_avail;
                kind <= MB_SKIP;
                chroma_mode <= 2'd0;
                i16_mode <= 2'd0;
                part_ref <= 8'd0;
                mvd_class2 <= 4'd0;
                mvd_count <= 3'd0;
                cbf_raster <= 16'd0;
                cbf_dc <= 1'b0;
                cbf_cdc <= 2'd0;
                cbf_cac <= 8'd0;
            end

            // motion vectors
            case (mv_phase)
                MV_WAIT:
                    if ({1'b0, mv_part} < mvd_count)
                        mv_phase <= MV_PREDICT;
                MV_PREDICT:
                    mv_phase <= MV_STORE;
                MV_STORE: if (mv_write) begin
                    mv_part <= mv_part + 2'd1;
                    mv_phase <= (mv_part == mv_last) ? MV_AMVD : MV_WAIT;
                end
                MV_AMVD: if (mv_write)
                    mv_phase <= MV_IDLE;
                default: ;
            endcase

            // macroblock end, once its vectors are in and no error came up
            if (record_end) begin
                end_pending <= 1'b0;
                header_done <= 1'b0;
                mb_done <= 1'b1;
                mb_count <= mb_count + 8'd1;
                commit_pointer <= write_pointer;
                left_kind <= kind;
                left_cbpl <= (kind == MB_SKIP) ? 4'd0 : cbpl_held;
                left_cbpc <= (kind == MB_SKIP) ? 2'd0 : cbpc_held;
                left_chroma <= chroma_mode;
                left_cbf_luma <= {cbf_raster[15], cbf_raster[11], cbf_raster[7], cbf_raster[3]};
                left_cbf_dc <= cbf_dc;
                left_cbf_cdc <= cbf_cdc;
                left_cbf_cac <= {cbf_cac[7], cbf_cac[5], cbf_cac[3], cbf_cac[1]};
            end

            if (final_end) begin
                final_pending <= 1'b0;
                header_done <= 1'b0;
                commit_pointer <= write_pointer;
                mb_count <= mb_count + 8'd1;
            end

            // values of the bin
            if (bin_ok) begin
                case (elem)
                    E_SKIP: if (b) begin
                        kind <= MB_SKIP;
                        qp_delta_nonzero <= 1'b0;
                    end
                    E_MBT_I, E_MBT_PSUF:
                        kind <= b ? MB_I16X16 : MB_I4X4;
                    E_MBT_P2: begin
                        kind <= k[0] ? (b ? MB_P16X8 : MB_P8X16) : (b ? MB_P8X8 : MB_P16X16);
                        vector_slot <= write_pointer;
                        write_pointer <= write_pointer + (k[0] ? 6'd3 : b ? 6'd5 : 6'd2);
                        mv_part <= 2'd0;
                        mv_phase <= MV_WAIT;
                    end
                    E_I16_MODE1:
                        i16_mode[1] <= b;
                    E_I16_MODE0:
                        i16_mode[0] <= b;
                    E_PREV, E_REM: begin
                        if (elem == E_REM)
                            rem[k[1:0]] <= b;
                        if (mode_final) begin
                            mode_words <= {mode_now, mode_words[31:4]};
                            mode_pending <= blk[2:0] == 3'd7;
                        end
                    end
                    E_CHROMA:
                        chroma_mode <= k[1:0] + {1'b0, b};
                    E_REF:
                        part_ref[2*part +: 2] <= k[1:0] + {1'b0, b};
                    E_MVD, E_MVD_SUF, E_MVD_SIGN: begin
                        if (elem != E_MVD_SIGN)
                            magnitude <= magnitude_step;
                        if (mvd_final) begin
                            if (!comp) begin
                                mvd_x <= mvd_value;
                                amvd_x <= amvd_now;
                                // Partition 2 of a P8x8 reads these classes at
                                // least three bins after partition 0 ends.
                                if (part == 2'd0)
                                    mvd_class2[1:0] <= class2_x;
                            end else begin
                                if (part == 2'd0)
                                    mvd_class2[3:2] <= class2_y;
                                {amvd_2, amvd_1, amvd_0} <= {amvd_1, amvd_0, amvd_now, amvd_x};
                                mvd_count <= mvd_count + 3'd1;
                            end
                        end
                    end
                    E_QPD: if (!b) begin
                        qp <= qp_new;
                        qp_delta_nonzero <= mapped != 6'd0;
                    end
                    E_CBF: if (b) begin
                        sig_count <= 5'd0;
                        case (cat)
                            3'd0: cbf_dc <= 1'b1;
                            3'd3: cbf_cdc[blk[0]] <= 1'b1;
                            3'd4: cbf_cac[blk[2:0]] <= 1'b1;
                            default: cbf_raster[raster(blk)] <= 1'b1;
                        endcase
                    end
                    E_SIG, E_LAST:
                        if (sig_found || sig_last)
                            sig_count <= sig_count + 5'd1;
                    E_LVL, E_LVL_SUF:
                        magnitude <= magnitude_step;
                    E_LVL_SIGN:
                        sig_count <= sig_count - 5'd1;
                    E_EOS: begin
                        cbpl_held <= cbpl;
                        cbpc_held <= cbpc;
                        if (b) begin
                            final_pending <= 1'b1;
                            slice_end <= 1'b1;
                        end else
                            end_pending <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

endmodule
