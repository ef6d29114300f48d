// Decode half of a lane: one source segment in, syntax buffer records out.
// The slice NAL is parsed, the contexts are initialized, and the macroblocks
// of the row are decoded in the source view, each one started with its left
// neighbor from the previous macroblock and its top neighbor from the
// neighbor-row store. A failed check ends the segment with seg_error, and
// so does in_abort, which says that the read port dropped the segment's words.

module lane_decode (
    input  wire         clk,
    input  wire         rst,

    // segment command
    input  wire         seg_valid,
    output wire         seg_ready,
    input  wire [7:0]   seg_x0,
    input  wire [7:0]   seg_width,
    input  wire         seg_tile_top,
    input  wire [16:0]  seg_nal_length,
    input  wire [31:0]  seg_param0,
    input  wire [31:0]  seg_param1,
    input  wire [23:0]  bin_limit,

    // slice NAL words from the SDRAM read port
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [31:0]  in_data,
    input  wire         in_abort,

    // top neighbor from the row store
    output reg          top_req,
    output reg  [7:0]   top_x,
    input  wire         top_valid,
    input  wire [143:0] top_entry,

    // syntax buffer records
    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [31:0]  rec_data,
    output wire         rec_last,

    // segment status
    output reg          seg_done,
    output reg          seg_error,
    output wire [7:0]   seg_mb_count,
    output reg          seg_qp_valid,
    output wire [5:0]   seg_qp,
    output wire         bin_strobe
);

    localparam STATE_WIDTH = 108;
    localparam [4:0] E_STOP_ERR = 5'd31;

    localparam [3:0] IDLE = 4'd0, HEADER = 4'd1, INIT = 4'd2, ARITH = 4'd3, ARITH_CHECK = 4'd4,
                     MB_WAIT = 4'd5, MB_START = 4'd6, RUN = 4'd7, TRAIL = 4'd8, DRAIN = 4'd9,
                     COMMIT = 4'd10, CRC = 4'd11, FLUSH = 4'd12, FAIL = 4'd13, FINISH = 4'd14;

    reg  [3:0]  phase;
    reg  [7:0]  x0;
    reg  [7:0]  width;
    reg         tile_top;
    reg  [31:0] param0;
    reg  [31:0] param1;
    reg  [23:0] limit;
    reg  [7:0]  mb_index;
    reg         header_started;
    reg         init_started;
    reg         offset_bad;
    reg         multi_ref;

    assign seg_ready = phase == IDLE && !rst;
    wire   seg_take = seg_valid && seg_ready;

    // bit window
    wire [11:0] bits;
    wire        bits_ready;
    wire        last_bit;
    wire [20:0] position;
    wire        fetch_done;
    wire        crc_ok;
    wire        drain_done;
    wire        drain_zero;

    wire        header_take;
    wire [3:0]  header_count;
    wire        engine_take;
    wire [3:0]  engine_take_a;
    wire [3:0]  engine_take_b;
    wire        engine_take_select;
    wire        use_engine = phase != HEADER;

    // the segment's words will not all come
    reg    cut;

    always @(posedge clk) begin
        if (rst)
            cut <= 1'b0;
        else if (seg_take)
            cut <= in_abort;
        else if (in_abort && !fetch_done)
            cut <= 1'b1;
    end

    // The position check is registered, so it lands one cycle after the bin
    // that consumed the bits. The value datapath never ends a macroblock in
    // the cycle it processes the bin, so the check still comes in time.
    reg  [20:0] payload_end;
    reg         overrun;
    always @(posedge clk)
        overrun <= position > payload_end;

    dec_fetch fetch (
        .clk(clk),
        .rst(rst),
        .start(seg_take),
        .nal_length(seg_nal_length),
        .fetch_done(fetch_done),
        .crc_ok(crc_ok),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .bits(bits),
        .bits_ready(bits_ready),
        .take_enable(use_engine ? engine_take : header_take),
        .take_a(use_engine ? engine_take_a : header_count),
        .take_b(use_engine ? engine_take_b : header_count),
        .take_select(use_engine ? engine_take_select : 1'b0),
        .last_bit(last_bit),
        .position(position),
        .drain(phase == DRAIN),
        .drain_done(drain_done),
        .drain_zero(drain_zero),
        .flush(phase == FAIL || phase == FINISH),
        .cut(cut)
    );

    // slice header
    wire        header_done;
    wire        header_fail;
    wire [5:0]  slice_qp;

    assign seg_qp = slice_qp;
    wire        p_slice;
    wire [2:0]  num_ref;

    dec_header header (
        .clk(clk),
        .rst(rst),
        .start(phase == HEADER && !header_started),
        .width(width),
        .param0(param0),
        .param1(param1),
        .bits(bits),
        .bits_ready(bits_ready && phase == HEADER && header_started),
        .byte_aligned(position[2:0] == 3'd0),
        .take_enable(header_take),
        .take_count(header_count),
        .done(header_done),
        .fail(header_fail),
        .slice_qp(slice_qp),
        .p_slice(p_slice),
        .num_ref(num_ref)
    );

    // engine and value datapath
    wire                init_busy;
    wire                stopped;
    wire [4:0]          stop_elem;
    wire                dp_valid;
    wire [STATE_WIDTH-1:0] dp_state;
    wire                dp_bin;

    wire [1:0]          inc_skip;
    wire [1:0]          inc_mb_type;
    wire [8:0]          ctx_chroma0;
    wire [8:0]          ctx_cbp0;
    wire [8:0]          ctx_cbp_chroma0;
    wire [8:0]          ctx_cbp_chroma1;
    wire [8:0]          ctx_qp_delta0;
    wire [8:0]          ctx_ref0;
    wire [8:0]          ctx_mvd0;
    wire [3:0]          mvd_class0;
    wire [3:0]          mvd_class2;
    wire [3:0]          cbp_cond;
    wire [3:0]          ref_neighbor;
    wire [23:0]         mvd_left;
    wire [23:0]         mvd_top;
    wire [53:0]         cbf_inc;

    wire                values_error;
    wire                mb_done;
    wire                slice_end;
    wire                space_low;
    wire                final_pending;

    wire init_start = phase == INIT && !init_started;
    wire arith_start = phase == ARITH && bits_ready;
    wire restart = phase == MB_START;

    wire [8:0]          restart_ctx = p_slice ? 9'd11 + {7'd0, inc_skip} : 9'd3 + {7'd0, inc_mb_type};

    wire hold = phase != RUN || space_low || values_error || overrun;

    dec_engine #(.STATE_WIDTH(STATE_WIDTH)) engine (
        .clk(clk),
        .rst(rst),
        .p_slice(p_slice),
        .multi_ref(multi_ref),
        .init_start(init_start),
        .init_qp(slice_qp),
        .init_busy(init_busy),
        .arith_start(arith_start),
        .restart(restart),
        .restart_ctx(restart_ctx),
        .hold(hold),
        .stopped(stopped),
        .stop_elem(stop_elem),
        .bits(bits),
        .bits_ready(bits_ready),
        .take_enable(engine_take),
        .take_a(engine_take_a),
        .take_b(engine_take_b),
        .take_select(engine_take_select),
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
        .mvd_left(mvd_left),
        .mvd_top(mvd_top),
        .cbf_inc(cbf_inc),
        .dp_valid(dp_valid),
        .dp_state(dp_state),
        .dp_bin(dp_bin),
        .bin_strobe(bin_strobe)
    );

    // top entries: the one for this macroblock and the one before it
    reg  [143:0] top_next;
    reg          top_next_valid;
    reg  [143:0] top_current;

    wire left_avail = mb_index != 8'd0;
    wire top_avail = !tile_top;
    wire corner_avail = left_avail && !tile_top;
    wire top_ready = !top_avail || top_next_valid;
    wire top_failed = top_avail && top_next[143];

    dec_values #(.STATE_WIDTH(STATE_WIDTH)) values (
        .clk(clk),
        .rst(rst),
        .seg_start(seg_take),
        .seg_x0(x0),
        .slice_qp(slice_qp),
        .num_ref(num_ref),
        .allowed_ref(param0[11:10]),
        .bin_limit(limit),
        .force_error(phase == FAIL || (phase == RUN && overrun)),
        .mb_start(phase == MB_WAIT && top_ready && !top_failed),
        .mb_index(mb_index),
        .mb_last(mb_index == width - 8'd1),
        .left_avail(left_avail),
        .top_avail(top_avail),
        .corner_avail(corner_avail),
        .top_entry(top_next),
        .corner_entry(top_current),
        .inc_skip(inc_skip),
        .inc_mb_type(inc_mb_type),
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
        .mvd_left(mvd_left),
        .mvd_top(mvd_top),
        .cbf_inc(cbf_inc),
        .dp_valid(dp_valid),
        .dp_state(dp_state),
        .dp_bin(dp_bin),
        .error(values_error),
        .mb_done(mb_done),
        .slice_end(slice_end),
        .commit_final(phase == COMMIT),
        .final_pending(final_pending),
        .mb_count(seg_mb_count),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_last(rec_last),
        .space_low(space_low)
    );

    // top requests run one macroblock ahead
    always @(posedge clk) begin
        if (rst) begin
            top_req <= 1'b0;
            top_next_valid <= 1'b0;
        end else if (seg_take) begin
            top_req <= !seg_tile_top;
            top_x <= seg_x0;
            top_next_valid <= 1'b0;
        end else begin
            if (top_req && top_valid) begin
                top_req <= 1'b0;
                top_next <= top_entry;
                top_next_valid <= 1'b1;
            end
            if (phase == MB_WAIT && top_ready && !top_failed && top_avail) begin
                top_current <= top_next;
                top_next_valid <= 1'b0;
                if (mb_index + 8'd1 != width) begin
                    top_req <= 1'b1;
                    top_x <= top_x + 8'd1;
                end
            end
            if (phase == FAIL || phase == FINISH)
                top_req <= 1'b0;
        end
    end

    // The constant comparisons are bit tests, so that no carry chain is built
    // for them.
    wire nal_too_short = seg_nal_length[16:3] == 14'd0 && seg_nal_length[2:0] < 3'd6;
    wire offset_high = &bits[11:4];

    // segment sequence
    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
            seg_done <= 1'b0;
            seg_error <= 1'b0;
            seg_qp_valid <= 1'b0;
            header_started <= 1'b0;
            init_started <= 1'b0;
        end else begin
            seg_done <= 1'b0;
            seg_qp_valid <= 1'b0;
            case (phase)
                IDLE: if (seg_take) begin
                    x0 <= seg_x0;
                    width <= seg_width;
                    tile_top <= seg_tile_top;
                    payload_end <= {1'b0, seg_nal_length - 17'd4, 3'b000};
                    param0 <= seg_param0;
                    param1 <= seg_param1;
                    limit <= bin_limit;
                    mb_index <= 8'd0;
                    header_started <= 1'b0;
                    phase <= (nal_too_short || seg_width == 8'd0) ? FAIL : HEADER;
                end

                HEADER: begin
                    header_started <= 1'b1;
                    init_started <= 1'b0;
                    if (header_started && (header_fail || overrun))
                        phase <= FAIL;
                    else if (header_started && header_done) begin
                        seg_qp_valid <= 1'b1;
                        phase <= INIT;
                    end
                end

                INIT: begin
                    init_started <= 1'b1;
                    multi_ref <= num_ref != 3'd1;
                    if (init_started && !init_busy)
                        phase <= ARITH;
                end

                ARITH: if (bits_ready) begin
                    offset_bad <= offset_high;
                    phase <= ARITH_CHECK;
                end

                ARITH_CHECK:
                    phase <= (overrun || offset_bad) ? FAIL : MB_WAIT;

                MB_WAIT: if (top_ready)
                    phase <= top_failed ? FINISH : MB_START;

                MB_START:
                    phase <= RUN;

                RUN: begin
                    if (values_error || overrun)
                        phase <= FAIL;
                    else if (mb_done) begin
                        mb_index <= mb_index + 8'd1;
                        phase <= MB_WAIT;
                    end else if (slice_end)
                        phase <= TRAIL;
                    else if (stopped && stop_elem == E_STOP_ERR)
                        phase <= FAIL;
                end

                TRAIL:
                    phase <= last_bit ? DRAIN : FAIL;

                DRAIN: if (drain_done)
                    phase <= drain_zero ? COMMIT : FAIL;

                COMMIT:
                    if (values_error)
                        phase <= FAIL;
                    else if (!final_pending)
                        phase <= CRC;

                CRC: if (fetch_done)
                    phase <= crc_ok ? FLUSH : FAIL;

                FLUSH: if (!rec_valid) begin
                    seg_done <= 1'b1;
                    seg_error <= 1'b0;
                    phase <= IDLE;
                end

                FAIL: if (fetch_done && !rec_valid) begin
                    seg_done <= 1'b1;
                    seg_error <= 1'b1;
                    phase <= IDLE;
                end

                FINISH: if (fetch_done && !rec_valid) begin
                    seg_done <= 1'b1;
                    seg_error <= 1'b0;
                    phase <= IDLE;
                end

                default: phase <= IDLE;
            endcase

            // Context init runs to its end first. The fetch closes its input
            // a cycle after the cut, so no macroblock is decoded from bits
            // beyond the last word that came.
            if (cut && phase != IDLE && phase != INIT && phase != MB_START && phase != FLUSH &&
                phase != FAIL && phase != FINISH)
                phase <= FAIL;
        end
    end

endmodule
