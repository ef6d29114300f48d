// Slice header and parameter-set unit: source pictures in, row jobs and mosaic headers out.
// One sequential engine owns every per-source table. It takes descriptors and parsed
// header NAL units, sweeps each picture's deadline, and issues the row jobs of each
// mosaic picture in running row order, deciding a tile's use at its top row and
// letting a row wait until its source slices are in SDRAM.
module header_unit (
    input  wire              clk,
    input  wire              rst,
    input  wire              rst_keep,

    input  wire              desc_valid,
    output wire              desc_ready,
    input  wire [74:0]       desc_data,

    input  wire              hdr_valid,
    output wire              hdr_ready,
    input  wire [7:0]        hdr_data,
    input  wire              hdr_last,
    input  wire              parser_flush,

    output reg               release_valid,
    input  wire              release_ready,
    output reg  [3:0]        release_source,
    output reg  [20:0]       release_addr,

    output reg  [16*20-1:0]  cfg_row_bit_limit,

    input  wire [1:0]        idr_request,

    input  wire              layout_commit_req,
    output reg               layout_commit_ack,
    input  wire [1151:0]     layout_shadow,

    input  wire [31:0]       cfg_picture_period,
    input  wire [31:0]       cfg_late_j,

    output wire [5:0]        job_valid,
    input  wire [5:0]        job_ready,
    output wire [6*32-1:0]   job_data,
    output wire [5:0]        job_last,
    output wire [5:0]        job_cut,

    input  wire [5:0]        row_done,
    input  wire [5:0]        seg_error_valid,
    input  wire [6*4-1:0]    seg_error_source,

    output wire [1:0]        mfrag_valid,
    input  wire [1:0]        mfrag_ready,
    output wire [2*32-1:0]   mfrag_data,
    output wire [1:0]        mfrag_last,

    output reg  [16*3-1:0]   source_state,
    output reg  [16*16-1:0]  source_last_picture,
    output reg  [15:0]       ev_late,
    output reg  [15:0]       ev_decode_error,
    output reg  [15:0]       ev_picture
);

    // source states as SOURCE_STATUS
    localparam DISABLED = 3'd0;
    localparam WAITING  = 3'd1;
    localparam LIVE     = 3'd2;
    localparam LATE     = 3'd3;
    localparam CORRUPT  = 3'd4;
    localparam MISMATCH = 3'd5;

    localparam [31:0] PICTURE_BITS = 32'd533333;

    // ------------------------------------------------------------------
    // Submodules

    reg         parse_start;
    reg  [4:0]  parse_type;
    wire        parse_done;
    wire        parse_ok;
    wire [7:0]  parse_width_minus1;
    wire [7:0]  parse_height_minus1;
    wire [31:0] parse_word;
    wire [15:0] parse_number;
    wire [1:0]  parse_kind;
    wire [5:0]  parse_qp;
    wire [1:0]  parse_references_minus1;
    wire [4:0]  parse_pps_id;
    wire [1:0]  parse_max_refs_minus1;

    // A clk_sys reset empties the descriptor and header FIFOs. A header NAL unit
    // whose descriptor was taken before the reset has lost the rest of its bytes,
    // so it fails, and the next byte belongs to the first descriptor taken after.
    // The reset also loses the rings, so every record held then keeps no rows,
    // and the job queue cuts the source segments it holds (lost_pending).
    reg         flush;
    reg         flush_seen;
    reg         flush_before;
    reg         lost_pending;
    reg         jobs_cut;
    wire        header_cut = flush || flush_seen;

    header_parse parse (
        .clk(clk), .rst(rst), .abort(header_cut),
        .start(parse_start), .nal_type(parse_type),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data), .hdr_last(hdr_last),
        .done(parse_done), .ok(parse_ok),
        .width_minus1(parse_width_minus1), .height_minus1(parse_height_minus1),
        .word(parse_word), .number(parse_number), .kind(parse_kind),
        .init_qp(parse_qp), .references_minus1(parse_references_minus1),
        .pps_id(parse_pps_id), .max_refs_minus1(parse_max_refs_minus1)
    );

    reg         divide_start;
    reg  [31:0] divide_dividend;
    reg  [9:0]  divide_divisor;
    wire        divide_busy;
    wire [31:0] divide_quotient;

    header_divide divide (
        .clk(clk), .rst(rst), .start(divide_start), .dividend(divide_dividend),
        .divisor(divide_divisor), .busy(divide_busy), .quotient(divide_quotient)
    );

    reg         timer_start;
    reg  [15:0] timer_picture;
    reg         timer_eligible;
    wire        timer_running;
    wire [15:0] timer_current;
    wire [15:0] timer_oldest;
    wire        timer_started;
    wire        deadline_valid;
    reg         deadline_done;
    reg  [15:0] issue_picture;
    wire [3:0]  timer_join;

    header_timer timer (
        .clk(clk), .rst(rst), .rst_keep(rst_keep),
        .period(cfg_picture_period), .late_j(cfg_late_j),
        .start(timer_start), .start_picture(timer_picture), .start_eligible(timer_eligible),
        .running(timer_running), .current(timer_current), .oldest(timer_oldest),
        .picture_started(timer_started),
        .deadline_valid(deadline_valid), .deadline_done(deadline_done),
        .join_passed(timer_join)
    );

    reg         layout_take;
    wire        layout_busy;
    wire [1:0]  mosaic_enable;
    wire [15:0] mosaic_width;
    wire [15:0] mosaic_height;
    wire [9:0]  mosaic_crop;
    wire [1:0]  size_changed;
    wire [1:0]  tiles_changed;
    wire [15:0] source_enabled;
    wire [15:0] member;
    wire [15:0] valid;
    wire [15:0] moved;
    wire [3:0]  walk_read;
    wire [3:0]  nal_read;
    wire [31:0] tile_read;
    wire        nal_busy;
    reg         nal_reads;

    // the NAL generator reads tiles only a cycle after it turns busy
    always @(posedge clk)
        nal_reads <= nal_busy;

    header_layout layout (
        .clk(clk), .rst(rst), .shadow(layout_shadow),
        .take(layout_take), .busy(layout_busy),
        .mosaic_enable(mosaic_enable), .mosaic_width(mosaic_width),
        .mosaic_height(mosaic_height), .mosaic_crop(mosaic_crop),
        .size_changed(size_changed), .tiles_changed(tiles_changed),
        .enabled(source_enabled), .member(member), .valid(valid), .moved(moved),
        .read_source(nal_reads ? nal_read : walk_read), .read_tile(tile_read)
    );

    reg         walk_start;
    reg         walk_mosaic;
    reg  [7:0]  walk_row;
    wire        seg_valid;
    reg         seg_next;
    wire        seg_tile;
    wire [7:0]  seg_x;
    wire [7:0]  seg_width;
    wire [3:0]  seg_source;
    wire [7:0]  seg_row;
    wire [7:0]  seg_tile_width;
    wire [7:0]  seg_tile_height;
    wire        seg_last;

    wire [7:0]  walk_width = walk_mosaic ? mosaic_width[15:8] : mosaic_width[7:0];

    header_walk walk (
        .clk(clk), .rst(rst),
        .start(walk_start), .mosaic(walk_mosaic), .row(walk_row), .width(walk_width),
        .valid(valid), .member(member),
        .read_source(walk_read), .read_tile(tile_read),
        .seg_valid(seg_valid), .seg_next(seg_next), .seg_tile(seg_tile),
        .seg_x(seg_x), .seg_width(seg_width), .seg_source(seg_source), .seg_row(seg_row),
        .seg_tile_width(seg_tile_width), .seg_tile_height(seg_tile_height), .seg_last(seg_last)
    );

    reg         nal_start;
    reg         nal_mosaic;
    reg  [1:0]  nal_which;
    reg  [31:0] nal_capture;
    reg  [31:0] ticks;
    wire [31:0] nal_data;
    wire        nal_last;
    reg  [1:0]  idr_now;

    header_nal nal (
        .clk(clk), .rst(rst),
        .start(nal_start), .mosaic(nal_mosaic), .which(nal_which), .picture(issue_picture),
        .idr(idr_now[nal_mosaic]), .capture(nal_capture), .ticks(ticks),
        .width(nal_mosaic ? mosaic_width[15:8] : mosaic_width[7:0]),
        .height(nal_mosaic ? mosaic_height[15:8] : mosaic_height[7:0]),
        .crop(nal_mosaic ? mosaic_crop[9:5] : mosaic_crop[4:0]),
        .tiles(valid & (nal_mosaic ? member : ~member)),
        .tile_source(nal_read), .tile_in(tile_read), .busy(nal_busy),
        .frag_valid(mfrag_valid), .frag_ready(mfrag_ready), .frag_data(nal_data), .frag_last(nal_last)
    );

    assign mfrag_data = {nal_data, nal_data};
    assign mfrag_last = {nal_last, nal_last};

    reg         job_write;
    reg  [8:0]  job_address;
    reg  [35:0] job_word;
    reg  [9:0]  job_published;
    reg  [9:0]  job_next;
    wire [9:0]  job_read_pointer;

    header_jobs jobs (
        .clk(clk), .rst(rst),
        .write(job_write), .write_address(job_address), .write_data(job_word),
        .published(job_published), .read_pointer(job_read_pointer),
        .cut(jobs_cut), .cut_end(job_next),
        .job_valid(job_valid), .job_ready(job_ready), .job_data(job_data), .job_last(job_last),
        .job_cut(job_cut)
    );


    // ------------------------------------------------------------------
    // Per-source table, one LUT RAM word per source, worked on in registers

    reg         w_seen;
    reg  [15:0] w_picture;
    reg         w_open;
    reg  [18:0] w_addr;
    reg         w_addr_ok;
    reg  [7:0]  w_write_row;
    reg         w_late_ok;
    reg  [15:0] w_late_picture;
    reg  [2:0]  w_head;
    reg  [2:0]  w_tail;
    reg  [7:0]  w_free_row;
    reg         w_use;
    reg         w_fill;
    reg         w_issued;
    reg  [18:0] w_issue_addr;
    reg  [1:0]  w_record;
    reg         w_entry_ok;
    reg  [15:0] w_entry_picture;
    reg         w_barrier_ok;
    reg  [15:0] w_barrier;
    reg         w_a_ok;
    reg  [9:0]  w_a_row;
    reg  [18:0] w_a_start;
    reg         w_b_ok;
    reg  [9:0]  w_b_row;
    reg  [18:0] w_b_start;
    reg         w_sent_ok;
    reg  [18:0] w_sent;
    reg         w_sps_ok;
    reg  [7:0]  w_width;
    reg  [7:0]  w_height;
    reg  [5:0]  w_qp;
    reg  [1:0]  w_references;
    reg  [4:0]  w_pps_id;
    reg  [1:0]  w_max_refs;
    // per record slot, the picture header came after start(N) + J
    reg  [3:0]  w_slow_header;

    localparam WORD_BITS = 251;
    wire [WORD_BITS-1:0] word_out = {
        w_seen, w_picture, w_open, w_addr, w_addr_ok, w_write_row, w_late_ok, w_late_picture,
        w_head, w_tail, w_free_row,
        w_use, w_fill, w_issued, w_issue_addr, w_record, w_entry_ok, w_entry_picture,
        w_barrier_ok, w_barrier,
        w_a_ok, w_a_row, w_a_start, w_b_ok, w_b_row, w_b_start, w_sent_ok, w_sent,
        w_sps_ok, w_width, w_height, w_qp, w_references, w_pps_id, w_max_refs, w_slow_header};

    reg  [WORD_BITS-1:0] source_table [0:15];
    reg  [3:0]           cs;
    reg  [3:0]           store_cs;
    reg                  store;
    wire [WORD_BITS-1:0] word_in = source_table[cs];

    // a store is written one cycle after it is asked for, at the source of that cycle
    always @(posedge clk) begin
        store_cs <= cs;
        if (store)
            source_table[store_cs] <= word_out;
    end

    // ------------------------------------------------------------------
    // Picture records, four per source, and the row lengths they point at

    reg  [5:0]  record_read_address;
    reg  [71:0] record_d;
    reg         record_write;
    reg  [5:0]  record_write_address;

    reg  [15:0] r_picture;
    reg         r_header;
    reg         r_intra;
    reg  [7:0]  r_base;
    reg  [18:0] r_start;
    reg  [7:0]  r_good;
    reg         r_failed;
    reg         r_late;
    reg         r_complete;
    reg         r_before_issue;
    reg         r_at_issue;
    reg         r_before_oldest;
    reg         r_at_oldest;
    reg  [7:0]  r_next_free;
    reg         r_row_here;
    // size of the SPS in force when the picture header came, zero without an SPS
    reg  [7:0]  r_width;
    reg  [7:0]  r_height;
    wire [71:0] record_out = {r_width, r_height, r_picture, r_header, r_intra, r_base, r_start,
                              r_good, r_failed, r_late, r_complete};

    // Each record is two 36-bit words of one block RAM, written and read on consecutive
    // cycles. A record split across two block RAMs of the same address gives the static
    // placer two cells with the same connections, which it fails to pull apart. The
    // engine never writes records in consecutive cycles, so the second word has its slot.
    reg  [35:0] record_words [0:127];
    reg         record_second;
    reg  [5:0]  record_write_slot;
    reg  [35:0] record_high;
    reg         record_read_go;
    reg  [35:0] record_word;
    reg  [35:0] record_low;

    always @(posedge clk) begin
        record_second <= record_write;
        if (record_write) begin
            record_write_slot <= record_write_address;
            record_high       <= record_out[71:36];
        end
        if (record_write)
            record_words[{record_write_address, 1'b0}] <= record_out[35:0];
        else if (record_second)
            record_words[{record_write_slot, 1'b1}] <= record_high;

        // low word in the cycle after the request, high word in the next
        record_word <= record_words[{record_read_address, !record_read_go}];
        record_low  <= record_word;
        record_d    <= {record_word, record_low};
    end

    // Row lengths of 16 sources x 256 rows, held as five 4K-deep slices of the 17-bit length.
    // Each slice is one block RAM, so the read needs no bank multiplexer, and no two block
    // RAMs share their connections (the static placer fails to pull such pairs apart).
    reg  [11:0] row_read_address;
    reg  [16:0] row_d;
    reg         row_write;
    reg  [11:0] row_write_address;
    reg  [16:0] row_write_length;
    reg  [3:0]  row_bits_0  [0:4095];
    reg  [3:0]  row_bits_4  [0:4095];
    reg  [3:0]  row_bits_8  [0:4095];
    reg  [3:0]  row_bits_12 [0:4095];
    reg         row_bit_16  [0:4095];
    reg  [16:0] row_q;

    always @(posedge clk) begin
        if (row_write) begin
            row_bits_0[row_write_address]  <= row_write_length[3:0];
            row_bits_4[row_write_address]  <= row_write_length[7:4];
            row_bits_8[row_write_address]  <= row_write_length[11:8];
            row_bits_12[row_write_address] <= row_write_length[15:12];
            row_bit_16[row_write_address]  <= row_write_length[16];
        end
        row_q <= {row_bit_16[row_read_address], row_bits_12[row_read_address],
                  row_bits_8[row_read_address], row_bits_4[row_read_address],
                  row_bits_0[row_read_address]};
        row_d <= row_q;
    end

    // ------------------------------------------------------------------
    // Lane reports: decode errors drain one a cycle, finished rows retire in order

    reg  [5:0]  report_full;
    reg  [23:0] report_source;
    reg  [2:0]  report_turn;
    reg         report_apply;
    reg  [3:0]  report_which;
    reg  [17:0] lane_done;
    reg  [9:0]  retired;
    reg  [2:0]  retire_lane;

    wire [2:0]  lane_count [0:5];
    wire [3:0]  report_sources [0:5];
    genvar n;
    generate
        for (n = 0; n < 6; n = n + 1) begin : lane_counts
            assign lane_count[n]     = lane_done[n*3 +: 3];
            assign report_sources[n] = report_source[n*4 +: 4];
        end
    endgenerate
    wire [2:0]  retire_count = lane_count[retire_lane];
    wire        retire_step  = retire_count != 3'd0;

    // The engine's own counter pulses come from these states, and the counter bank
    // takes pulses of one source a cycle, so the drain skips a turn there.
    wire        engine_counts;
    wire        report_take  = report_full[report_turn] && !engine_counts;
    // a report still on its way to the state table
    wire        report_waiting = report_full != 6'd0 || report_apply;

    integer lane;
    always @(posedge clk) begin
        if (rst) begin
            report_full   <= 6'd0;
            report_turn   <= 3'd0;
            report_apply  <= 1'b0;
            ev_decode_error <= 16'd0;
            lane_done     <= 18'd0;
            retired       <= 10'd0;
            retire_lane   <= 3'd0;
        end else begin
            for (lane = 0; lane < 6; lane = lane + 1) begin
                if (seg_error_valid[lane]) begin
                    report_full[lane]          <= 1'b1;
                    report_source[lane*4 +: 4] <= seg_error_source[lane*4 +: 4];
                end else if (report_take && {29'd0, report_turn} == lane) begin
                    report_full[lane] <= 1'b0;
                end
                lane_done[lane*3 +: 3] <= lane_done[lane*3 +: 3] + {2'd0, row_done[lane]} -
                                          {2'd0, retire_step && {29'd0, retire_lane} == lane};
            end

            // every lane gets a turn in six free cycles, well within the spacing of its reports
            if (!engine_counts)
                report_turn <= (report_turn == 3'd5) ? 3'd0 : report_turn + 3'd1;
            report_apply    <= report_take;
            report_which    <= report_sources[report_turn];
            ev_decode_error <= report_take ? 16'd1 << report_sources[report_turn] : 16'd0;

            if (retire_step) begin
                retired     <= retired + 10'd1;
                retire_lane <= (retire_lane == 3'd5) ? 3'd0 : retire_lane + 3'd1;
            end
        end
    end

`ifndef SYNTHESIS
    // a lane report that finds its lane's entry still full would be lost
    always @(posedge clk)
        for (lane = 0; lane < 6; lane = lane + 1)
            if (!rst && seg_error_valid[lane] && report_full[lane] &&
                    !(report_take && {29'd0, report_turn} == lane))
                $fatal(1, "%m: lane %0d reported a failed segment before its last report drained", lane);
`endif

    // rows in flight are far fewer than 512, so ten bits of g tell them apart
    function row_retired;
        input [9:0] row;
        row_retired = $signed(retired - row) > 0;
    endfunction

    // ------------------------------------------------------------------
    // Layout commits, sampled at each picture start and applied by the issuer

    reg         commit_taken;
    reg         commit_ok;
    reg         commit_forced;
    reg  [15:0] commit_picture;
    reg         first_seen;
    reg  [15:0] enabled_at [0:3];
    reg  [15:0] enabled_latest;
    reg         apply_commit;

    wire [15:0] shadow_enabled;
    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : shadow_bits
            assign shadow_enabled[j] = layout_shadow[(4 + 2*j)*32];
        end
    endgenerate

    reg         layout_loaded;

    // before the timer runs there is no picture boundary to wait for
    wire early_commit = !timer_running && layout_commit_req && !commit_taken && !commit_ok;
    wire commit_now   = timer_started && ((!first_seen && !layout_loaded) ||
                                          (layout_commit_req && !commit_taken && !commit_ok));

    always @(posedge clk) begin
        if (rst) begin
            commit_ok      <= 1'b0;
            commit_forced  <= 1'b0;
            first_seen     <= 1'b0;
            enabled_latest <= 16'd0;
        end else begin
            if (apply_commit) begin
                commit_ok     <= 1'b0;
                commit_forced <= 1'b0;
                if (!timer_running)
                    enabled_latest <= source_enabled;
            end
            if (timer_started) begin
                first_seen <= 1'b1;
                if (commit_now) begin
                    commit_ok      <= 1'b1;
                    commit_forced  <= !first_seen;
                    commit_picture <= timer_current;
                    enabled_latest <= shadow_enabled;
                    enabled_at[timer_current[1:0]] <= shadow_enabled;
                end else begin
                    enabled_at[timer_current[1:0]] <= enabled_latest;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Engine

    localparam E_INIT       = 6'd0;
    localparam E_IDLE       = 6'd1;
    localparam E_DESC_LOAD  = 6'd2;
    localparam E_DESC_NEW   = 6'd3;
    localparam E_WAIT       = 6'd4;
    localparam E_DESC_KIND  = 6'd5;
    localparam E_SLICE      = 6'd6;
    localparam E_SLICE_SET  = 6'd7;
    localparam E_PARSE      = 6'd8;
    localparam E_PARSED     = 6'd9;
    localparam E_SPS_LIMIT  = 6'd10;
    localparam E_FINISH     = 6'd11;
    localparam E_SWEEP_LOAD = 6'd12;
    localparam E_SWEEP_END  = 6'd13;
    localparam E_SWEEP_TEST = 6'd15;
    localparam E_SWEEP_NEXT = 6'd16;
    localparam E_REL_LOAD   = 6'd17;
    localparam E_REL_READ   = 6'd18;
    localparam E_REL_SEND   = 6'd20;
    localparam E_PIC_START  = 6'd21;
    localparam E_PIC_COMMIT = 6'd22;
    localparam E_PIC_TICKS  = 6'd23;
    localparam E_PIC_TIME   = 6'd24;
    localparam E_PIC_ADD    = 6'd25;
    localparam E_PIC_NAL    = 6'd26;
    localparam E_ROW_BEGIN  = 6'd27;
    localparam E_SEG        = 6'd28;
    localparam E_SRC_LOAD   = 6'd29;
    localparam E_SRC_SETTLE = 6'd30;
    localparam E_SRC_NONE   = 6'd31;
    localparam E_SRC_TEST   = 6'd33;
    localparam E_SRC_DECIDE = 6'd34;
    localparam E_SRC_ROW    = 6'd35;
    localparam E_SRC_RTEST  = 6'd36;
    localparam E_SRC_LWAIT  = 6'd37;
    localparam E_SRC_ISSUE  = 6'd38;
    localparam E_EMIT       = 6'd39;
    localparam E_ROW_END    = 6'd40;
    localparam E_SCAN       = 6'd41;
    localparam E_REL_TEST   = 6'd42;
    localparam E_DESC_CMP   = 6'd45;
    localparam E_REL_KEEP   = 6'd46;
    localparam E_SRC_FLAGS  = 6'd47;
    localparam E_SRC_LEN    = 6'd48;
    localparam E_PIC_LOOK   = 6'd49;
    localparam E_PIC_HIT    = 6'd50;
    localparam E_OLD_TEST   = 6'd52;
    localparam E_LOST_LOAD  = 6'd14;
    localparam E_LOST_TEST  = 6'd19;
    localparam E_LOST_NEXT  = 6'd32;

    reg  [5:0]  state;
    assign engine_counts = state == E_SWEEP_TEST || state == E_SWEEP_END || state == E_SLICE_SET;
    reg  [5:0]  after_read;
    reg  [5:0]  scan_test;
    reg  [5:0]  scan_end;
    reg  [2:0]  read_wait;
    reg  [1:0]  turn;

    // descriptor fields
    reg         d_corrupt;
    reg         d_header;
    reg  [4:0]  d_type;
    reg  [15:0] d_picture;
    reg  [7:0]  d_row;
    reg  [18:0] d_addr;
    reg  [16:0] d_length;
    reg         d_drop;
    reg         d_new;
    reg         d_same;
    reg         d_eligible;
    reg  [15:0] d_before;
    reg         d_row_ok;
    reg         d_addr_ok;
    reg         d_room;
    reg         d_last_row;
    reg         d_behind;
    reg         d_accept;
    reg         d_fail;
    reg         d_swept;
    reg         d_started;
    reg         d_join_flag;
    reg         d_join;

    // issuer
    reg  [5:0]  issue_resume;
    reg         issue_init;
    reg         issue_mosaic;
    reg  [7:0]  issue_row;
    reg  [31:0] g;
    reg  [2:0]  g_lane;
    reg  [9:0]  row_base;
    reg  [1:0]  idr_pending;
    reg  [1:0]  idr_asked;
    reg  [1:0]  idr_asked_before;
    reg         changed_now;
    reg  [1:0]  nal_step;
    reg  [1:0]  seg_kind;
    reg         seg_no_reference;
    reg         src_entered;
    reg         src_settled;
    reg         src_size_ok;
    reg         src_header_size_ok;
    reg         src_header_sps;
    reg         src_slow_header;
    reg  [1:0]  src_reference;
    reg  [15:0] length_words;
    reg         row_final;
    reg  [15:0] capture_want;
    reg  [1:0]  capture_slot;
    reg         capture_hit;
    reg  [18:0] seg_addr;
    reg  [16:0] seg_length;
    reg  [1:0]  seg_reference;
    reg  [1:0]  emit_word;
    reg  [2:0]  find_slot;
    reg         ticks_ok;
    reg         early;

    // capture times of the picture headers, by picture number
    reg  [3:0]   capture_ok;
    reg  [15:0]  capture_picture [0:3];
    reg  [31:0]  capture_time [0:3];
    reg          capture_last_ok;
    reg  [15:0]  capture_last_picture;
    reg  [31:0]  capture_last_time;
    reg  [1:0]   capture_back;
    reg  [15:0]  capture_steps;
    reg  [31:0]  capture_value;

    // sweep, release and the divider
    reg         found_any;
    reg         sweep_enabled;
    reg         release_found;
    reg  [18:0] keep;
    reg         keep_hold;
    reg  [3:0]  release_next;

    // Row bit limit R(h) = min(floor(533333 / h), floor(95000 / ceil(h / 6))) and slice
    // bin limit floor(1.4 R(h)) of every source height, as one block RAM table filled at
    // elaboration: R(h) at h, the bin limit at 256 + h. R(h) goes to the stream parser
    // when an SPS is parsed, the bin limit into the parameter words of a source segment.
    function [17:0] row_limit;
        input integer height;
        integer share;
        integer chain;
        integer least;
        begin
            share     = 533333 / height;
            chain     = 95000 / ((height + 5) / 6);
            least     = (chain < share) ? chain : share;
            row_limit = least[17:0];
        end
    endfunction

    function [17:0] bin_limit;
        input integer height;
        integer row_bits;
        integer slice_bins;
        begin
            row_bits   = {14'd0, row_limit(height)};
            slice_bins = (14 * row_bits) / 10;
            bin_limit  = slice_bins[17:0];
        end
    endfunction

    reg  [17:0] limit_table [0:511];
    reg  [7:0]  limit_height;
    reg  [3:0]  limit_source;
    reg         limit_start;
    reg         limit_ready;
    reg  [17:0] limit_read;
    // bin limit of the picture record's SPS height, ready a cycle after r_height
    reg  [17:0] bins_read;

    integer h;
    initial begin
        limit_table[0]   = 18'd0;
        limit_table[256] = 18'd0;
        for (h = 1; h < 256; h = h + 1) begin
            limit_table[h]       = row_limit(h);
            limit_table[256 + h] = bin_limit(h);
        end
    end

    always @(posedge clk) begin
        limit_read  <= limit_table[{1'b0, limit_height}];
        limit_ready <= limit_start;
        bins_read   <= limit_table[{1'b1, r_height}];
    end

    wire [2:0]  w_count       = w_tail - w_head;
    wire [1:0]  newest_slot   = w_tail[1:0] - 2'd1;
    wire [2:0]  states [0:15];
    generate
        for (n = 0; n < 16; n = n + 1) begin : states_of
            assign states[n] = source_state[n*3 +: 3];
        end
    endgenerate
    // the current source decoded and its state, a cycle after cs changes
    reg  [15:0] cs_hot;
    reg  [2:0]  state_of_cs;
    always @(posedge clk) begin
        cs_hot      <= 16'd1 << cs;
        state_of_cs <= states[cs];
    end
    wire [15:0] oldest_enabled = enabled_at[timer_oldest[1:0]];
    wire        issue_mosaic_on = mosaic_enable[issue_mosaic];
    wire [7:0]  issue_height  = issue_mosaic ? mosaic_height[15:8] : mosaic_height[7:0];
    wire        picture_idr   = idr_now[issue_mosaic];
    wire        moved_now     = changed_now && moved[cs];
    // picture comparisons a cycle or two behind their inputs
    reg         swept_issue;
    reg         timer_reached;
    reg         issue_join_flag;
    reg         join_issue;
    always @(posedge clk) begin
        swept_issue     <= $signed(issue_picture - timer_oldest) < 0;
        timer_reached   <= timer_running && issue_init && $signed(timer_current - issue_picture) >= 0;
        issue_join_flag <= timer_join[issue_picture[1:0]];
        join_issue      <= swept_issue || (timer_reached && issue_join_flag);

        d_swept     <= timer_running && $signed(d_picture - timer_oldest) < 0;
        d_started   <= $signed(timer_current - d_picture) >= 0;
        d_join_flag <= timer_join[d_picture[1:0]];
        d_join      <= timer_running && (d_swept || (d_started && d_join_flag));

        idr_asked        <= idr_request;
        idr_asked_before <= idr_asked;
    end

    // A live source is awaited until its picture turns late, any other only until
    // start(N) + J, so a source that has stopped holds the rows for J at most.
    wire        give_up       = (state_of_cs == LIVE) ? swept_issue : join_issue;
    wire        issue_work    = (issue_resume != E_PIC_START) || timer_reached;
    // room for a whole row job, a cycle late; the margin covers the word written meanwhile
    reg         job_room;
    always @(posedge clk)
        job_room <= job_next - job_read_pointer < 10'd376;
    wire [18:0] d_end         = d_addr + {4'd0, d_length[16:2]} + {18'd0, d_length[1:0] != 2'd0};
    wire [18:0] end_step      = d_end - w_addr;
    wire [15:0] barrier_age   = issue_picture - w_barrier - 16'd1;
    wire [1:0]  max_reference = (!w_barrier_ok || barrier_age[15:2] != 14'd0) ? 2'd3 : barrier_age[1:0];
    wire [9:0]  last_issued   = w_b_ok ? w_b_row : w_a_row;
    wire [18:0] issue_from    = w_issued ? w_issue_addr : r_start;
    wire [1:0]  filler_kind   = (picture_idr || w_fill) ? 2'd2 : 2'd1;
    wire        gap_intra     = picture_idr || (changed_now && tiles_changed[issue_mosaic]);
    wire        take_commit   = commit_ok && (commit_forced || $signed(commit_picture - issue_picture) <= 0);

    wire        take_descriptor = state == E_IDLE &&
                                  !(deadline_valid && !deadline_done) &&
                                  !(early_commit && issue_resume == E_PIC_START) &&
                                  desc_valid && turn == 2'd0 && !flush && !lost_pending;
    assign desc_ready = !rst && take_descriptor;

    always @(posedge clk) begin
        if (rst) begin
            flush        <= 1'b0;
            flush_seen   <= 1'b0;
            flush_before <= 1'b0;
        end else begin
            flush        <= parser_flush;
            flush_before <= flush;
            if (flush)
                flush_seen <= 1'b1;
            else if (take_descriptor)
                flush_seen <= 1'b0;
        end
    end

    // Source states change in the cycle after the engine asks. A change is read back
    // through state_of_cs two cycles later at the earliest, so the delay is not seen.
    reg         state_write;
    reg  [15:0] state_write_hot;
    reg  [2:0]  state_value;
    reg         states_commit;

    integer s;
    always @(posedge clk) begin
        if (rst) begin
            source_state <= {16{DISABLED}};
        end else begin
            for (s = 0; s < 16; s = s + 1) begin
                // a failed segment of a live source; the engine's own change wins
                if (report_apply && {28'd0, report_which} == s && states[s] == LIVE)
                    source_state[s*3 +: 3] <= CORRUPT;
                if (state_write && state_write_hot[s])
                    source_state[s*3 +: 3] <= state_value;
                if (states_commit) begin
                    if (!source_enabled[s])
                        source_state[s*3 +: 3] <= DISABLED;
                    else if (!valid[s])
                        source_state[s*3 +: 3] <= MISMATCH;
                    else if (moved[s] && (states[s] == DISABLED || states[s] == MISMATCH))
                        source_state[s*3 +: 3] <= WAITING;
                end
            end
        end
    end

    // ring address that the lanes and the issuer still need: the oldest issued row that a
    // lane may still read, else the first row of the first record the issuer has not passed
    reg  [18:0] release_keep;
    reg         release_hold;
    always @* begin
        release_hold = 1'b0;
        release_keep = w_a_start;
        if (!w_a_ok) begin
            if (!release_found) begin
                release_keep = w_addr;
                release_hold = !w_addr_ok;
            end else if (r_at_issue && w_entry_ok && w_entry_picture == issue_picture && w_issued) begin
                release_keep = w_issue_addr;
            end else if (r_good != 8'd0) begin
                release_keep = r_start;
            end else begin
                release_keep = w_addr;
                release_hold = !w_addr_ok || w_head + find_slot + 3'd1 != w_tail;
            end
        end
    end

    // state of the current source; cs must have been stable for a cycle
    task set_state;
        input [2:0] value;
        begin
            state_write     <= 1'b1;
            state_write_hot <= cs_hot;
            state_value     <= value;
        end
    endtask

    task load_source;
        begin
            {w_seen, w_picture, w_open, w_addr, w_addr_ok, w_write_row, w_late_ok, w_late_picture,
             w_head, w_tail, w_free_row,
             w_use, w_fill, w_issued, w_issue_addr, w_record, w_entry_ok, w_entry_picture,
             w_barrier_ok, w_barrier,
             w_a_ok, w_a_row, w_a_start, w_b_ok, w_b_row, w_b_start, w_sent_ok, w_sent,
             w_sps_ok, w_width, w_height, w_qp, w_references, w_pps_id, w_max_refs,
             w_slow_header} <= word_in;
        end
    endtask

    // a loaded record comes with its picture number compared to the issuer's and the timer's
    wire [15:0] record_picture = record_d[55:40];

    task load_record;
        begin
            {r_width, r_height, r_picture, r_header, r_intra, r_base, r_start, r_good, r_failed,
             r_late, r_complete} <= record_d;
            r_before_issue  <= $signed(record_picture - issue_picture) < 0;
            r_at_issue      <= record_picture == issue_picture;
            r_before_oldest <= $signed(record_picture - timer_oldest) < 0;
            r_at_oldest     <= record_picture == timer_oldest;
            r_next_free     <= record_d[37:30] + record_d[10:3];
            r_row_here      <= seg_row < record_d[10:3];
        end
    endtask

    task read_record;
        input [1:0] slot;
        input [5:0] next;
        begin
            record_read_address <= {cs, slot};
            record_read_go      <= 1'b1;
            read_wait           <= 3'd3;
            after_read          <= next;
        end
    endtask

    task scan;
        input [5:0] test;
        input [5:0] done;
        begin
            find_slot <= 3'd0;
            scan_test <= test;
            scan_end  <= done;
            state     <= E_SCAN;
        end
    endtask

    // the oldest record leaves the table
    task pop_record;
        begin
            w_head     <= w_head + 3'd1;
            w_free_row <= r_next_free;
            if (w_head + 3'd1 == w_tail)
                w_open <= 1'b0;
        end
    endtask

    task write_job;
        input [31:0] value;
        input        last;
        begin
            job_write   <= 1'b1;
            job_address <= job_next[8:0];
            job_word    <= {g_lane, last, value};
            job_next    <= job_next + 10'd1;
        end
    endtask

    // outcome of a tile's entry into the picture
    task entry;
        input use_it;
        begin
            w_use           <= use_it;
            w_fill          <= picture_idr || moved_now;
            w_entry_ok      <= 1'b1;
            w_entry_picture <= issue_picture;
            w_issued        <= 1'b0;
            state           <= E_SRC_ROW;
        end
    endtask

    // a live source leaves by the reason given, a mismatched one has no reference
    task not_usable;
        input [2:0] live_to;
        begin
            entry(1'b0);
            if (state_of_cs == LIVE)
                set_state(live_to);
            else if (state_of_cs == MISMATCH)
                set_state(WAITING);
        end
    endtask

    // without a picture header in time the source's last SPS decides
    task no_header;
        input [2:0] live_to;
        begin
            if (!src_size_ok) begin
                if (w_sps_ok || state_of_cs == MISMATCH)
                    set_state(MISMATCH);
                entry(1'b0);
            end else begin
                not_usable(live_to);
            end
        end
    endtask

    // leave the issuer here and come back after other work
    task issue_yield;
        input [5:0] resume;
        begin
            issue_resume <= resume;
            state        <= E_IDLE;
        end
    endtask

    integer k;
    always @(posedge clk) begin
        store           <= 1'b0;
        record_write    <= 1'b0;
        record_read_go  <= 1'b0;
        row_write       <= 1'b0;
        parse_start     <= 1'b0;
        divide_start    <= 1'b0;
        timer_start     <= 1'b0;
        deadline_done   <= 1'b0;
        layout_take     <= 1'b0;
        walk_start      <= 1'b0;
        seg_next        <= 1'b0;
        nal_start       <= 1'b0;
        job_write       <= 1'b0;
        apply_commit    <= 1'b0;
        state_write     <= 1'b0;
        states_commit   <= 1'b0;
        limit_start     <= 1'b0;
        ev_late         <= 16'd0;
        ev_picture      <= 16'd0;
        jobs_cut        <= 1'b0;

        if (release_valid && release_ready)
            release_valid <= 1'b0;

        if (!layout_commit_req)
            commit_taken <= 1'b0;

        // row bit limit of the source whose SPS was parsed last
        if (limit_ready)
            for (k = 0; k < 16; k = k + 1)
                if ({28'd0, limit_source} == k)
                    cfg_row_bit_limit[k*20 +: 20] <= {2'd0, limit_read};

        if (read_wait != 3'd0)
            read_wait <= read_wait - 3'd1;

        if (timer_started && !issue_init) begin
            issue_init    <= 1'b1;
            issue_picture <= timer_current;
        end

        if (rst) begin
            state               <= E_INIT;
            cs                  <= 4'd0;
            release_valid       <= 1'b0;
            layout_commit_ack   <= 1'b0;
            commit_taken        <= 1'b0;
            source_last_picture <= 256'd0;
            cfg_row_bit_limit   <= {16{PICTURE_BITS[19:0]}};
            issue_init          <= 1'b0;
            issue_resume        <= E_PIC_START;
            idr_pending         <= 2'b11;
            idr_now             <= 2'b00;
            changed_now         <= 1'b0;
            job_next            <= 10'd0;
            job_published       <= 10'd0;
            g                   <= 32'd0;
            g_lane              <= 3'd0;
            turn                <= 2'd0;
            release_next        <= 4'd0;
            capture_ok          <= 4'd0;
            capture_last_ok     <= 1'b0;
            ticks_ok            <= 1'b0;
            read_wait           <= 3'd0;
            early               <= 1'b0;
            layout_loaded       <= 1'b0;
            lost_pending        <= 1'b0;
            {w_seen, w_picture, w_open, w_addr, w_addr_ok, w_write_row, w_late_ok, w_late_picture,
             w_head, w_tail, w_free_row,
             w_use, w_fill, w_issued, w_issue_addr, w_record, w_entry_ok, w_entry_picture,
             w_barrier_ok, w_barrier,
             w_a_ok, w_a_row, w_a_start, w_b_ok, w_b_row, w_b_start, w_sent_ok, w_sent,
             w_sps_ok, w_width, w_height, w_qp, w_references, w_pps_id, w_max_refs,
             w_slow_header} <= {WORD_BITS{1'b0}};
        end else begin
            case (state)
                // clear the source table
                E_INIT: begin
                    store <= 1'b1;
                    cs    <= cs + 4'd1;
                    if (cs == 4'd15)
                        state <= E_IDLE;
                end

                // records lost in a clk_sys reset, deadlines, then descriptors, issuer
                // and release in turn
                E_IDLE:
                    if (lost_pending) begin
                        cs       <= 4'd0;
                        jobs_cut <= 1'b1;
                        state    <= E_LOST_LOAD;
                    end else if (deadline_valid && !deadline_done) begin
                        cs    <= 4'd0;
                        state <= E_SWEEP_LOAD;
                    end else if (early_commit && issue_resume == E_PIC_START) begin
                        layout_take  <= 1'b1;
                        early        <= 1'b1;
                        state        <= E_PIC_COMMIT;
                    end else if (take_descriptor) begin
                        d_corrupt <= desc_data[4];
                        d_header  <= desc_data[5];
                        d_type    <= desc_data[10:6];
                        d_picture <= desc_data[26:11];
                        d_row     <= desc_data[34:27];
                        d_addr    <= desc_data[55:37];
                        d_length  <= desc_data[74:58];
                        cs        <= desc_data[3:0];
                        turn      <= 2'd1;
                        state     <= E_DESC_LOAD;
                    end else if (issue_work && turn != 2'd2) begin
                        turn  <= 2'd2;
                        state <= issue_resume;
                    end else begin
                        turn         <= 2'd0;
                        cs           <= release_next;
                        release_next <= release_next + 4'd1;
                        state        <= E_REL_LOAD;
                    end

                // ---------------------------------------------------------
                // Descriptors

                E_DESC_LOAD: begin
                    load_source;
                    d_before <= d_picture - 16'd1;
                    state    <= E_DESC_CMP;
                end

                E_DESC_CMP: begin
                    d_drop     <= w_seen && $signed(d_picture - w_picture) < 0;
                    d_new      <= !w_seen || $signed(d_picture - w_picture) > 0;
                    d_same     <= w_seen && d_picture == w_picture;
                    d_eligible <= !(w_late_ok && w_late_picture == d_before);
                    state      <= E_DESC_NEW;
                end

                E_DESC_NEW: begin
                    state          <= E_DESC_KIND;
                    // any fragment of the source's newest picture may start that picture
                    timer_start    <= d_new || d_same;
                    timer_picture  <= d_picture;
                    timer_eligible <= d_eligible;
                    if (d_drop && d_corrupt && !d_header) begin
                        // news of a fault in an earlier picture of the source
                        scan(E_OLD_TEST, E_SLICE);
                    end else if (d_new) begin
                        w_seen         <= 1'b1;
                        w_picture      <= d_picture;
                        if (w_count == 3'd4) begin
                            w_open <= 1'b0;
                        end else begin
                            // A picture whose deadline has passed was swept without this
                            // record and counted late then, so the record opens late.
                            w_open     <= 1'b1;
                            w_tail     <= w_tail + 3'd1;
                            r_picture  <= d_picture;
                            r_header   <= 1'b0;
                            r_intra    <= 1'b0;
                            r_base     <= w_write_row;
                            r_start    <= 19'd0;
                            r_good     <= 8'd0;
                            r_failed   <= d_swept;
                            r_late     <= d_swept;
                            r_complete <= 1'b0;
                            r_width    <= 8'd0;
                            r_height   <= 8'd0;
                            for (k = 0; k < 4; k = k + 1)
                                if ({30'd0, w_tail[1:0]} == k)
                                    w_slow_header[k] <= 1'b0;
                        end
                    end else if (w_open && d_same) begin
                        read_record(w_tail[1:0] - 2'd1, E_DESC_KIND);
                        state <= E_WAIT;
                    end
                end

                E_WAIT:
                    if (read_wait == 3'd0) begin
                        load_record;
                        state <= after_read;
                    end

                // the source's records from the oldest, one test state per use
                E_SCAN:
                    if (w_head + find_slot == w_tail) begin
                        state <= scan_end;
                    end else begin
                        read_record(w_head[1:0] + find_slot[1:0], scan_test);
                        state <= E_WAIT;
                    end

                E_OLD_TEST: begin
                    find_slot <= find_slot + 3'd1;
                    state     <= E_SCAN;
                    if (r_picture == d_picture && !r_complete && !r_failed) begin
                        r_failed             <= 1'b1;
                        record_write         <= 1'b1;
                        record_write_address <= {cs, w_head[1:0] + find_slot[1:0]};
                    end
                end

                E_DESC_KIND:
                    if (!d_header) begin
                        state <= E_SLICE;
                    end else if (d_length == 17'd0 || header_cut) begin
                        // no bytes (refused at its first fragment), or cut by a clk_sys reset
                        d_fail <= 1'b1;
                        state  <= E_PARSED;
                    end else begin
                        parse_start <= 1'b1;
                        parse_type  <= d_type;
                        state       <= E_PARSE;
                    end

                E_SLICE: begin
                    d_accept   <= !d_drop && w_open && !r_failed && !r_complete && r_header && w_sps_ok &&
                                  !d_corrupt && d_length != 17'd0 && (d_type == 5'd1 || d_type == 5'd5);
                    d_row_ok   <= d_row == r_good && d_row < w_height;
                    d_addr_ok  <= d_row == 8'd0 || (w_addr_ok && d_addr == w_addr);
                    d_room     <= (w_write_row - w_free_row) != 8'd255;
                    d_last_row <= r_good + 8'd1 == w_height;
                    d_behind   <= d_corrupt && d_length != 17'd0 && w_addr_ok && end_step[18];
                    state      <= E_SLICE_SET;
                end

                // A corrupt descriptor of an abandoned slice can arrive after the next
                // slice's descriptor, and it must not pull the write position (and the
                // release) back. Fault descriptors and slices still move it, also back to
                // the ring start after a clk_sys reset.
                E_SLICE_SET: begin
                    if (!d_behind) begin
                        w_addr    <= d_end;
                        w_addr_ok <= 1'b1;
                    end
                    if (d_accept && d_row_ok && d_addr_ok && d_room) begin
                        row_write         <= 1'b1;
                        row_write_address <= {cs, w_write_row};
                        row_write_length  <= d_length;
                        w_write_row       <= w_write_row + 8'd1;
                        r_good            <= r_good + 8'd1;
                        if (d_row == 8'd0)
                            r_start <= d_addr;
                        if (d_last_row) begin
                            r_complete <= 1'b1;
                            ev_picture <= cs_hot;
                            for (k = 0; k < 16; k = k + 1)
                                if ({28'd0, cs} == k)
                                    source_last_picture[k*16 +: 16] <= d_picture;
                        end
                    end else if (!d_drop && w_open && !r_complete) begin
                        r_failed <= 1'b1;
                    end
                    state <= E_FINISH;
                end

                E_PARSE:
                    if (parse_done) begin
                        d_fail <= !parse_ok || d_corrupt;
                        state  <= E_PARSED;
                    end

                E_PARSED: begin
                    state <= E_FINISH;
                    if (!d_drop) begin
                        if (d_fail || !(d_type == 5'd7 || d_type == 5'd8 || d_type == 5'd9)) begin
                            if (w_open && !r_complete)
                                r_failed <= 1'b1;
                        end else if (d_type == 5'd7) begin
                            w_sps_ok <= 1'b1;
                            w_width  <= parse_width_minus1 + 8'd1;
                            w_height   <= parse_height_minus1 + 8'd1;
                            w_max_refs <= parse_max_refs_minus1;
                            state      <= E_SPS_LIMIT;
                        end else if (d_type == 5'd8) begin
                            w_qp         <= parse_qp;
                            w_references <= parse_references_minus1;
                            w_pps_id     <= parse_pps_id;
                        end else begin
                            if (w_open) begin
                                if (r_header || r_good != 8'd0 || parse_number != d_picture) begin
                                    if (!r_complete)
                                        r_failed <= 1'b1;
                                end else if (!r_failed) begin
                                    r_header <= 1'b1;
                                    r_intra  <= parse_kind != 2'd0;
                                    r_width  <= w_sps_ok ? w_width : 8'd0;
                                    r_height <= w_sps_ok ? w_height : 8'd0;
                                    for (k = 0; k < 4; k = k + 1)
                                        if ({30'd0, newest_slot} == k)
                                            w_slow_header[k] <= d_join;
                                end
                            end
                            // capture time of the first header of each picture
                            if (!capture_ok[d_picture[1:0]] ||
                                    capture_picture[d_picture[1:0]] != d_picture) begin
                                capture_ok[d_picture[1:0]]               <= 1'b1;
                                capture_picture[d_picture[1:0]] <= d_picture;
                                capture_time[d_picture[1:0]]    <= parse_word;
                            end
                        end
                    end
                end

                // R(h) for the stream parser, two cycles from the table
                E_SPS_LIMIT: begin
                    limit_start  <= 1'b1;
                    limit_height <= w_height;
                    limit_source <= cs;
                    state        <= E_FINISH;
                end

                E_FINISH: begin
                    if (w_open && !d_drop) begin
                        record_write         <= 1'b1;
                        record_write_address <= {cs, w_tail[1:0] - 2'd1};
                    end
                    store <= 1'b1;
                    state <= E_IDLE;
                end

                // ---------------------------------------------------------
                // Deadline of the oldest picture: late marks, counts and pops

                E_SWEEP_LOAD: begin
                    load_source;
                    found_any     <= 1'b0;
                    sweep_enabled <= oldest_enabled[cs];
                    scan(E_SWEEP_TEST, E_SWEEP_END);
                end

                E_SWEEP_TEST: begin
                    state <= E_SCAN;
                    if (r_at_oldest) begin
                        found_any <= 1'b1;
                        if (sweep_enabled && !r_complete && !r_failed) begin
                            r_failed             <= 1'b1;
                            r_late               <= 1'b1;
                            record_write         <= 1'b1;
                            record_write_address <= {cs, w_head[1:0] + find_slot[1:0]};
                            ev_late              <= cs_hot;
                            w_late_ok            <= 1'b1;
                            w_late_picture       <= timer_oldest;
                        end
                    end
                    if (!r_before_oldest && !r_at_oldest)
                        find_slot <= w_tail - w_head;
                    else if (find_slot == 3'd0 && r_before_issue)
                        pop_record;
                    else
                        find_slot <= find_slot + 3'd1;
                end

                // a source that never started the picture is late for it too
                E_SWEEP_END: begin
                    if (!found_any && sweep_enabled) begin
                        ev_late        <= cs_hot;
                        w_late_ok      <= 1'b1;
                        w_late_picture <= timer_oldest;
                    end
                    state <= E_SWEEP_NEXT;
                end

                E_SWEEP_NEXT: begin
                    store <= 1'b1;
                    if (cs == 4'd15) begin
                        deadline_done <= 1'b1;
                        state         <= E_IDLE;
                    end else begin
                        cs    <= cs + 4'd1;
                        state <= E_SWEEP_LOAD;
                    end
                end

                // ---------------------------------------------------------
                // Records held at a clk_sys reset fail with no rows, as a picture
                // whose first slice failed, and are not late. The row lengths stay
                // taken until the record leaves.

                E_LOST_LOAD: begin
                    load_source;
                    scan(E_LOST_TEST, E_LOST_NEXT);
                end

                E_LOST_TEST: begin
                    r_failed             <= 1'b1;
                    r_complete           <= 1'b0;
                    r_base               <= r_next_free;
                    r_good               <= 8'd0;
                    record_write         <= 1'b1;
                    record_write_address <= {cs, w_head[1:0] + find_slot[1:0]};
                    find_slot            <= find_slot + 3'd1;
                    state                <= E_SCAN;
                end

                E_LOST_NEXT:
                    if (cs == 4'd15) begin
                        lost_pending <= 1'b0;
                        state        <= E_IDLE;
                    end else begin
                        cs    <= cs + 4'd1;
                        state <= E_LOST_LOAD;
                    end

                // ---------------------------------------------------------
                // Ring release

                E_REL_LOAD: begin
                    load_source;
                    state <= E_REL_READ;
                end

                E_REL_READ: begin
                    if (w_a_ok && row_retired(w_a_row)) begin
                        w_a_ok    <= w_b_ok;
                        w_a_row   <= w_b_row;
                        w_a_start <= w_b_start;
                        w_b_ok    <= 1'b0;
                    end
                    release_found <= 1'b0;
                    scan(E_REL_TEST, E_REL_KEEP);
                end

                // the first record that the issuer has not passed
                E_REL_TEST:
                    if (r_before_issue) begin
                        find_slot <= find_slot + 3'd1;
                        state     <= E_SCAN;
                    end else begin
                        release_found <= 1'b1;
                        state         <= E_REL_KEEP;
                    end

                E_REL_KEEP: begin
                    keep      <= release_keep;
                    keep_hold <= release_hold;
                    state     <= E_REL_SEND;
                end

                // After a clk_sys reset the parser's ring starts again at 0, and the release
                // must follow it back, so any change of keep is sent.
                E_REL_SEND: begin
                    store <= 1'b1;
                    state <= E_IDLE;
                    if (!release_valid && !keep_hold && (!w_sent_ok || keep != w_sent)) begin
                        release_valid  <= 1'b1;
                        release_source <= cs;
                        release_addr   <= {keep, 2'b00};
                        w_sent_ok      <= 1'b1;
                        w_sent         <= keep;
                    end
                end

                // ---------------------------------------------------------
                // Picture start: layout, IDR decisions, capture time, headers

                E_PIC_START: begin
                    ticks_ok     <= 1'b0;
                    capture_back <= 2'd0;
                    if (!timer_reached) begin
                        issue_yield(E_PIC_START);
                    end else if (take_commit) begin
                        layout_take <= 1'b1;
                        early       <= 1'b0;
                        state       <= E_PIC_COMMIT;
                    end else begin
                        changed_now <= 1'b0;
                        state       <= E_PIC_TICKS;
                    end
                end

                E_PIC_COMMIT:
                    if (!layout_busy && !layout_take) begin
                        apply_commit  <= 1'b1;
                        changed_now   <= !early;
                        early         <= 1'b0;
                        layout_loaded <= 1'b1;
                        idr_pending  <= idr_pending | size_changed;
                        if (layout_commit_req && !commit_taken) begin
                            layout_commit_ack <= !layout_commit_ack;
                            commit_taken      <= 1'b1;
                        end
                        states_commit <= 1'b1;
                        state <= early ? E_IDLE : E_PIC_TICKS;
                    end

                // picture_period_ticks = PICTURE_PERIOD / 1000
                E_PIC_TICKS:
                    if (!ticks_ok) begin
                        if (!divide_busy && !divide_start) begin
                            divide_start    <= 1'b1;
                            divide_dividend <= cfg_picture_period;
                            divide_divisor  <= 10'd1000;
                            ticks_ok        <= 1'b1;
                        end
                    end else if (!divide_busy && !divide_start) begin
                        ticks <= divide_quotient;
                        for (k = 0; k < 2; k = k + 1) begin
                            if (!mosaic_enable[k]) begin
                                idr_pending[k] <= 1'b1;
                                idr_now[k]     <= 1'b0;
                            end else begin
                                idr_now[k]     <= idr_pending[k] || idr_asked[k] ||
                                                  (changed_now && size_changed[k]);
                                idr_pending[k] <= 1'b0;
                            end
                        end
                        state <= E_PIC_LOOK;
                    end

                // the picture's capture time, or the latest earlier one plus whole periods
                E_PIC_LOOK: begin
                    capture_want <= issue_picture - {14'd0, capture_back};
                    capture_slot <= issue_picture[1:0] - capture_back;
                    state        <= E_PIC_HIT;
                end

                E_PIC_HIT: begin
                    capture_hit <= capture_ok[capture_slot] && capture_picture[capture_slot] == capture_want;
                    state       <= E_PIC_TIME;
                end

                E_PIC_TIME:
                    if (capture_hit) begin
                        capture_value <= capture_time[capture_slot];
                        capture_steps <= {14'd0, capture_back};
                        state         <= E_PIC_ADD;
                    end else if (capture_back == 2'd0 && !swept_issue) begin
                        // until a source's picture header arrives or the picture's deadline passes
                        issue_yield(E_PIC_LOOK);
                    end else if (capture_back != 2'd3) begin
                        capture_back <= capture_back + 2'd1;
                        state        <= E_PIC_LOOK;
                    end else begin
                        capture_value <= capture_last_ok ? capture_last_time : 32'd0;
                        capture_steps <= (capture_last_ok && $signed(issue_picture - capture_last_picture) > 0) ?
                                         issue_picture - capture_last_picture : 16'd0;
                        state         <= E_PIC_ADD;
                    end

                E_PIC_ADD:
                    if (capture_steps != 16'd0) begin
                        capture_value <= capture_value + ticks;
                        capture_steps <= capture_steps - 16'd1;
                    end else begin
                        // Headers of later pictures can already be in, so the last value
                        // sent is the one to count on from.
                        capture_last_ok      <= 1'b1;
                        capture_last_picture <= issue_picture;
                        capture_last_time    <= capture_value;
                        nal_capture <= capture_value;
                        nal_mosaic  <= 1'b0;
                        nal_step    <= 2'd0;
                        state       <= E_PIC_NAL;
                    end

                // SPS at an IDR, PPS at an IDR or a changed tile list, then the picture header
                E_PIC_NAL:
                    if (!nal_busy && !nal_start) begin
                        if (!mosaic_enable[nal_mosaic] || nal_step == 2'd3) begin
                            nal_step <= 2'd0;
                            if (nal_mosaic) begin
                                issue_mosaic <= !mosaic_enable[0];
                                issue_row    <= 8'd0;
                                state        <= (mosaic_enable != 2'b00) ? E_ROW_BEGIN : E_ROW_END;
                            end else begin
                                nal_mosaic <= 1'b1;
                            end
                        end else begin
                            nal_step <= nal_step + 2'd1;
                            if (nal_step == 2'd0 && idr_now[nal_mosaic]) begin
                                nal_start <= 1'b1;
                                nal_which <= 2'd0;
                            end else if (nal_step == 2'd1 &&
                                         (idr_now[nal_mosaic] || (changed_now && tiles_changed[nal_mosaic]))) begin
                                nal_start <= 1'b1;
                                nal_which <= 2'd1;
                            end else if (nal_step == 2'd2) begin
                                nal_start <= 1'b1;
                                nal_which <= 2'd2;
                            end
                        end
                    end else begin
                        // descriptors go on while a NAL unit is written, so that a picture
                        // header's time of arrival is not held up by the mosaic's own
                        issue_yield(E_PIC_NAL);
                    end

                // ---------------------------------------------------------
                // Rows

                E_ROW_BEGIN:
                    if (job_room) begin
                        row_base       <= job_next;
                        write_job(g, 1'b0);
                        job_next       <= job_next + 10'd2;
                        row_final      <= issue_row + 8'd1 == issue_height;
                        walk_start     <= 1'b1;
                        walk_mosaic    <= issue_mosaic;
                        walk_row       <= issue_row;
                        issue_yield(E_SEG);
                    end else begin
                        issue_yield(E_ROW_BEGIN);
                    end

                E_SEG:
                    if (!seg_valid) begin
                        issue_yield(E_SEG);
                    end else if (!seg_tile) begin
                        // a gap loses its reference whenever the tile list changes
                        seg_kind         <= gap_intra ? 2'd2 : 2'd1;
                        seg_no_reference <= gap_intra;
                        emit_word <= 2'd0;
                        state     <= E_EMIT;
                    end else begin
                        cs    <= seg_source;
                        state <= E_SRC_LOAD;
                    end

                // ---------------------------------------------------------
                // A tile segment: the tile's entry at its top row, then the row itself

                E_SRC_LOAD: begin
                    load_source;
                    state <= E_SRC_FLAGS;
                end

                E_SRC_FLAGS: begin
                    src_entered   <= w_entry_ok && w_entry_picture == issue_picture;
                    src_settled   <= !(w_a_ok || w_b_ok) || row_retired(last_issued);
                    src_size_ok   <= w_sps_ok && w_width == seg_tile_width && w_height == seg_tile_height;
                    src_reference <= max_reference;
                    state         <= E_SRC_SETTLE;
                end

                E_SRC_SETTLE:
                    if (src_entered) begin
                        state <= E_SRC_ROW;
                    end else if (seg_row != 8'd0) begin
                        // the tile's top row was not decided in this picture
                        w_use  <= 1'b0;
                        w_fill <= picture_idr || moved_now;
                        state  <= E_SRC_ROW;
                    end else if (!src_settled || report_waiting) begin
                        // lane errors in the tile's previous picture must be in first
                        issue_yield(E_SEG);
                    end else begin
                        scan(E_SRC_TEST, E_SRC_NONE);
                    end

                // no record of this picture yet
                E_SRC_NONE:
                    if (give_up) begin
                        no_header(LATE);
                    end else begin
                        store <= 1'b1;
                        issue_yield(E_SEG);
                    end

                E_SRC_TEST:
                    if (r_before_issue) begin
                        if (find_slot == 3'd0 && r_before_oldest)
                            pop_record;
                        else
                            find_slot <= find_slot + 3'd1;
                        state <= E_SCAN;
                    end else if (r_at_issue) begin
                        src_header_size_ok <= r_width == seg_tile_width && r_height == seg_tile_height;
                        src_header_sps     <= r_width != 8'd0;
                        src_slow_header    <= w_slow_header[w_head[1:0] + find_slot[1:0]];
                        state              <= E_SRC_DECIDE;
                    end else begin
                        find_slot <= w_tail - w_head;
                        state     <= E_SCAN;
                    end

                E_SRC_DECIDE:
                    if (!r_header && !r_failed && !give_up) begin
                        store <= 1'b1;
                        issue_yield(E_SEG);
                    end else if (!r_header || (state_of_cs != LIVE && src_slow_header)) begin
                        no_header(!r_failed ? WAITING : r_late ? LATE : CORRUPT);
                    end else if (!src_header_size_ok) begin
                        // the SPS in force at the picture header decides the size
                        if (src_header_sps || state_of_cs == MISMATCH)
                            set_state(MISMATCH);
                        entry(1'b0);
                    end else if (r_intra || (state_of_cs == LIVE && !picture_idr && !moved_now)) begin
                        entry(1'b1);
                        w_record <= w_head[1:0] + find_slot[1:0];
                        set_state(LIVE);
                        if (r_intra) begin
                            w_barrier_ok <= 1'b1;
                            w_barrier    <= issue_picture;
                        end
                    end else begin
                        not_usable(!r_failed ? WAITING : r_late ? LATE : CORRUPT);
                    end

                E_SRC_ROW:
                    if (!w_use) begin
                        seg_no_reference <= picture_idr || w_fill;
                        seg_kind  <= filler_kind;
                        store     <= 1'b1;
                        emit_word <= 2'd0;
                        state     <= E_EMIT;
                    end else begin
                        read_record(w_record, E_SRC_RTEST);
                        state <= E_WAIT;
                    end

                E_SRC_RTEST:
                    if (r_row_here) begin
                        row_read_address <= {cs, r_base + seg_row};
                        read_wait        <= 3'd2;
                        state            <= E_SRC_LWAIT;
                    end else if (r_failed) begin
                        set_state(r_late ? LATE : CORRUPT);
                        w_use     <= 1'b0;
                        seg_no_reference <= picture_idr || w_fill;
                        seg_kind  <= filler_kind;
                        store     <= 1'b1;
                        emit_word <= 2'd0;
                        state     <= E_EMIT;
                    end else begin
                        store <= 1'b1;
                        issue_yield(E_SEG);
                    end

                E_SRC_LWAIT:
                    if (read_wait == 3'd0)
                        state <= E_SRC_LEN;

                E_SRC_LEN: begin
                    length_words <= row_d[16:2] + {14'd0, row_d[1:0] != 2'd0};
                    state        <= E_SRC_ISSUE;
                end

                E_SRC_ISSUE: begin
                    seg_kind      <= 2'd0;
                    seg_no_reference <= picture_idr || w_fill;
                    seg_addr      <= issue_from;
                    seg_length    <= row_d;
                    seg_reference <= r_intra ? 2'd0 : src_reference;
                    w_issued      <= 1'b1;
                    w_issue_addr  <= issue_from + {3'd0, length_words};
                    // the oldest issued rows of the source and the newest
                    if (!w_a_ok) begin
                        w_a_ok    <= 1'b1;
                        w_a_row   <= g[9:0];
                        w_a_start <= issue_from;
                    end else if (!w_b_ok) begin
                        w_b_ok    <= 1'b1;
                        w_b_row   <= g[9:0];
                        w_b_start <= issue_from;
                    end else begin
                        w_b_row <= g[9:0];
                    end
                    store     <= 1'b1;
                    emit_word <= 2'd0;
                    state     <= E_EMIT;
                end

                // segment word (two halves) and its two parameter words
                E_EMIT: begin
                    emit_word <= emit_word + 2'd1;
                    case (emit_word)
                        2'd0: write_job({seg_kind == 2'd0 ? seg_addr[5:0] : 6'd0, 2'b00, seg_no_reference,
                                         seg_tile && seg_row == 8'd0, seg_tile ? seg_source : 4'd0, seg_kind,
                                         seg_width, seg_x}, 1'b0);
                        2'd1: write_job(seg_kind == 2'd0 ? {seg_length, 2'b00, seg_addr[18:6]} : 32'd0,
                                        1'b0);
                        2'd2: write_job(seg_kind == 2'd0 ? {4'd0, bins_read[17:16], seg_row, w_pps_id, r_intra,
                                                            seg_reference, w_max_refs, w_references, w_qp}
                                                         : 32'd0, 1'b0);
                        default: begin
                            write_job(seg_kind == 2'd0 ? {bins_read[15:0], r_picture} : 32'd0, seg_last);
                            seg_next <= 1'b1;
                            if (seg_last)
                                state <= E_ROW_END;
                            else
                                issue_yield(E_SEG);
                        end
                    endcase
                end

                E_ROW_END: begin
                    if (issue_mosaic_on) begin
                        job_write     <= 1'b1;
                        job_address   <= row_base[8:0] + 9'd1;
                        job_word      <= {g_lane, 1'b0, 4'd0, issue_picture,
                                          issue_row == 8'd0, picture_idr, picture_idr,
                                          issue_mosaic, issue_row};
                        job_published <= job_next;
                        g             <= g + 32'd1;
                        g_lane        <= (g_lane == 3'd5) ? 3'd0 : g_lane + 3'd1;
                    end
                    if (issue_mosaic_on && !row_final) begin
                        issue_row <= issue_row + 8'd1;
                        state     <= E_ROW_BEGIN;
                    end else if (issue_mosaic_on && !issue_mosaic && mosaic_enable[1]) begin
                        issue_mosaic <= 1'b1;
                        issue_row    <= 8'd0;
                        state        <= E_ROW_BEGIN;
                    end else begin
                        issue_picture <= issue_picture + 16'd1;
                        issue_yield(E_PIC_START);
                    end
                end

                default: state <= E_IDLE;
            endcase

            // an assembler's request for an IDR wins over the clear at a picture start
            for (k = 0; k < 2; k = k + 1)
                if (idr_asked[k] && !idr_asked_before[k])
                    idr_pending[k] <= 1'b1;

            if (flush && !flush_before)
                lost_pending <= 1'b1;
        end
    end

endmodule
