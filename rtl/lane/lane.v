// One rewrite lane. It takes a row job, walks its segments (source slices are
// fetched from SDRAM and decoded, gaps and failed parts become filler records),
// and passes the records through the syntax buffer to the encode half, which
// codes the mosaic row's slice. Top entries come from the previous lane's
// store under the wavefront rule, and each coded macroblock's entry goes to
// this lane's own store for the next lane.
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

module lane #(
    parameter LANE      = 0,
    parameter MEM_DIR   = `DEC_TABLE_DIR
) (
    input  wire         clk,
    input  wire         rst,

    // row jobs
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [31:0]  job_data,
    input  wire         job_last,
    input  wire         job_cut,

    // SDRAM read port
    output wire         rd_cmd_valid,
    input  wire         rd_cmd_ready,
    output reg  [24:0]  rd_cmd_addr,
    output reg  [16:0]  rd_cmd_len,
    input  wire         rd_data_valid,
    output reg          rd_data_credit,
    input  wire [31:0]  rd_data,
    input  wire         rd_abort,

    // the previous lane's store, and this lane's store for the next lane
    output reg  [8:0]   store_rd_addr,
    input  wire [143:0] store_rd_data,
    input  wire [8:0]   store_peer_addr,
    output wire [143:0] store_peer_data,

    output reg  [31:0]  progress_row,
    output reg  [8:0]   progress_x,
    input  wire [31:0]  prev_progress_row,
    input  wire [8:0]   prev_progress_x,

    // fragments to the mosaic assemblers
    output wire         frag0_valid,
    input  wire         frag0_ready,
    output wire [31:0]  frag0_data,
    output wire         frag0_last,
    output wire         frag1_valid,
    input  wire         frag1_ready,
    output wire [31:0]  frag1_data,
    output wire         frag1_last,

    output reg          row_done,
    output reg          seg_error_valid,
    output reg  [3:0]   seg_error_source,
    output wire         ev_bin
);

    // store entry fields that the lane fills in
    localparam E_TILE_TOP   = 5;
    localparam E_SOURCE_LSB = 6;
    localparam E_FAILED     = 143;

    localparam FILLER_QP = 6'd26;

    wire         frag_slice_sent;
    wire [143:0] top_word0;

    // Job words
    localparam J_IDLE    = 2'd0;
    localparam J_HEADER  = 2'd1;
    localparam J_SEGMENT = 2'd2;
    localparam J_RUN     = 2'd3;

    reg  [1:0]  job_state;
    reg  [31:0] row_g;
    reg  [7:0]  row_y;
    reg         row_mosaic;
    reg         row_intra;
    reg         row_idr;
    reg         row_first;
    reg  [15:0] row_picture;
    reg  [5:0]  segment_total;
    reg  [5:0]  load_segment;
    reg  [1:0]  load_word;
    reg  [7:0]  row_width;
    reg         row_finished;

    // Segment table in block RAM, four words a segment (segment word low and
    // high, parameter words 0 and 1), for up to 33 segments (16 tiles and 17
    // gaps). The entry side keeps small copies (source, tile top, first and
    // end column, failing column) of the marked segments only, those that are
    // decoded or have a source or tile top to store, at most 16 a row. Every
    // other segment stores the same entries as a gap.
    (* no_rw_check *)
    reg  [31:0] segment_table  [0:255];
    reg  [20:0] segment_side   [0:15];
    reg  [7:0]  segment_failed [0:15];
    reg  [4:0]  load_marked;
    reg  [4:0]  marked_total;

    assign job_ready = !rst && (job_state != J_RUN);
    wire   job_take = job_valid && job_ready;
    wire   load_mark = job_take && job_state == J_SEGMENT && load_word == 2'd0 &&
                       (job_data[17:16] == 2'd0 || job_data[21:18] != 4'd0 || job_data[22]);

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && load_mark && load_marked == 5'd16)
            $fatal(1, "%m: a row job with more than 16 tile segments");
`endif

    // A source segment issued before a clk_sys reset keeps a cut flag in bit 13 of
    // its second word, which is zero otherwise.
    wire   load_cut = job_cut && load_word == 2'd1;

    always @(posedge clk) begin
        if (job_take && job_state == J_SEGMENT)
            segment_table[{load_segment, load_word}] <= {job_data[31:14], job_data[13] | load_cut,
                                                        job_data[12:0]};
        if (load_mark)
            segment_side[load_marked[3:0]] <= {job_data[21:18], job_data[22], job_data[7:0],
                                               job_data[7:0] + job_data[15:8]};
    end

    // Walker
    localparam W_IDLE   = 3'd0;
    localparam W_START  = 3'd1;
    localparam W_DECODE = 3'd2;
    localparam W_FILL   = 3'd3;
    localparam W_NEXT   = 3'd4;
    localparam W_WAIT   = 3'd5;
    localparam W_LOAD   = 3'd6;

    reg  [2:0]  walk_state;
    reg  [5:0]  walk_segment;
    reg  [4:0]  walk_marked;
    reg  [7:0]  fill_x;
    reg  [7:0]  fill_end;
    reg         fill_intra;
    reg         failed_write;
    reg  [7:0]  failed_x;

    reg  [2:0]  table_step;
    reg  [31:0] table_word;
    reg  [31:0] walk_param0;
    reg  [31:0] walk_param1;
    reg  [63:0] walk_word;
    wire [7:0]  walk_x0     = walk_word[7:0];
    wire [7:0]  walk_width  = walk_word[15:8];
    wire [1:0]  walk_kind   = walk_word[17:16];
    wire [3:0]  walk_source = walk_word[21:18];
    wire        walk_tile_top = walk_word[22];
    wire        walk_no_reference = walk_word[23];
    wire [20:0] walk_address = walk_word[44:24];
    wire        walk_cut     = walk_word[45];
    wire [16:0] walk_length = walk_word[63:47];

    always @(posedge clk)
        table_word <= segment_table[{walk_segment, table_step[1:0]}];

    // One write port: the job sets "no failure", the walker a failing column.
    always @(posedge clk) begin
        if (load_mark)
            segment_failed[load_marked[3:0]] <= 8'hFF;
        else if (failed_write)
            segment_failed[walk_marked[3:0]] <= failed_x;
    end

    // Decode half
    reg          seg_valid;
    wire         seg_ready;
    wire         dec_in_valid;
    wire         dec_in_ready;
    wire         dec_top_req;
    wire [7:0]   dec_top_x;
    reg          dec_top_valid;
    wire         dec_rec_valid;
    wire         dec_rec_ready;
    wire [31:0]  dec_rec_data;
    wire         dec_rec_last;
    wire         seg_done;
    wire         seg_error;
    wire [7:0]   seg_mb_count;
    wire         seg_qp_valid;
    wire [5:0]   seg_qp;
    wire         bin_strobe;

    // SDRAM read port input. The port sends a word only against a credit,
    // and the two words here match the two credits it starts with.
    reg  [31:0] read_head;
    reg  [31:0] read_next;
    reg  [1:0]  read_count;
    reg         read_abort;
    wire        read_take = dec_in_valid && dec_in_ready;
    wire [1:0]  read_left = read_count - {1'b0, read_take};

    always @(posedge clk) begin
        if (read_take)
            read_head <= read_next;
        if (rd_data_valid) begin
            if (read_left == 2'd0)
                read_head <= rd_data;
            else
                read_next <= rd_data;
        end
    end

    always @(posedge clk) begin
        read_abort <= rd_abort;
        if (rst || read_abort) begin
            read_count     <= 2'd0;
            rd_data_credit <= 1'b0;
        end else begin
            read_count     <= read_left + {1'b0, rd_data_valid};
            rd_data_credit <= read_take;
        end
    end

    assign dec_in_valid = read_count != 2'd0;

    lane_decode decode (
        .clk(clk), .rst(rst),
        .seg_valid(seg_valid), .seg_ready(seg_ready),
        .seg_x0(walk_x0), .seg_width(walk_width), .seg_tile_top(walk_tile_top),
        .seg_nal_length(walk_length), .seg_param0(walk_param0),
        .seg_param1(walk_param1), .bin_limit({6'd0, walk_param0[27:26], walk_param1[31:16]}),
        .in_valid(dec_in_valid), .in_ready(dec_in_ready), .in_data(read_head), .in_abort(read_abort),
        .top_req(dec_top_req), .top_x(dec_top_x), .top_valid(dec_top_valid), .top_entry(top_word0),
        .rec_valid(dec_rec_valid), .rec_ready(dec_rec_ready), .rec_data(dec_rec_data), .rec_last(dec_rec_last),
        .seg_done(seg_done), .seg_error(seg_error), .seg_mb_count(seg_mb_count),
        .seg_qp_valid(seg_qp_valid), .seg_qp(seg_qp), .bin_strobe(bin_strobe)
    );

    assign ev_bin = bin_strobe;

    // Syntax buffer: decoded records, or filler words from the walker
    wire        buffer_ready;
    wire        filling = walk_state == W_FILL;
    wire        buffer_write = filling ? 1'b1 : dec_rec_valid;
    wire [31:0] filler_word = {2'b00, 1'b1, fill_x + 8'd1 == fill_end, fill_x, 16'd0,
                               fill_intra ? 4'd6 : 4'd0};
    wire [31:0] buffer_data = filling ? filler_word : dec_rec_data;
    assign dec_rec_ready = buffer_ready && !filling;

    wire        enc_rec_valid;
    wire        enc_rec_ready;
    wire [31:0] enc_rec_data;

    // A segment's unfinished record is dropped when the segment ends.
    lane_syntax_buffer buffer (
        .clk(clk), .rst(rst),
        .write_valid(buffer_write), .write_ready(buffer_ready), .write_data(buffer_data),
        .write_last(filling || dec_rec_last), .write_drop(seg_done),
        .read_valid(enc_rec_valid), .read_ready(enc_rec_ready), .read_data(enc_rec_data)
    );

    // Slice QP of the row: the first segment's when its slice header passes
    // the decode half's checks, else 26
    reg         qp_known;
    reg  [5:0]  qp_value;
    reg         first_segment;

    // Walker and SDRAM commands
    reg          command_valid;
    reg          segment_ended;
    reg          ended_error;

    // The header unit takes one report per lane every 12 cycles, and the
    // segments that a read abort cuts can end closer together than that.
    reg  [3:0]   report_gap;
    wire         report_wait = ended_error && report_gap != 4'd0;

    always @(posedge clk) begin
        if (rst)
            report_gap <= 4'd0;
        else if (seg_error_valid)
            report_gap <= 4'd11;
        else if (report_gap != 4'd0)
            report_gap <= report_gap - 4'd1;
    end
    reg  [7:0]   ended_count;
    reg          row_cut;
    assign rd_cmd_valid = command_valid;

    reg  [16:0] second_length;
    reg         second_pending;
    // A NAL unit shorter than 128 KB can only cross the 2 MB ring end from
    // the last 128 KB of the ring, so a 17-bit sum tells whether it wraps.
    wire [17:0] ring_end = {1'b0, walk_address[16:0]} + {1'b0, walk_length};
    wire        ring_wraps = &walk_address[20:17] && ring_end[17] && ring_end[16:0] != 17'd0;

    always @(posedge clk) begin
        if (rst) begin
            walk_state      <= W_IDLE;
            seg_valid       <= 1'b0;
            command_valid   <= 1'b0;
            second_pending  <= 1'b0;
            failed_write    <= 1'b0;
            seg_error_valid <= 1'b0;
            qp_known        <= 1'b0;
            first_segment   <= 1'b0;
            segment_ended   <= 1'b0;
            row_cut         <= 1'b0;
        end else begin
            failed_write    <= 1'b0;
            seg_error_valid <= 1'b0;

            if (seg_valid && seg_ready)
                seg_valid <= 1'b0;
            if (command_valid && rd_cmd_ready) begin
                if (second_pending) begin
                    rd_cmd_addr    <= {rd_cmd_addr[24:21], 21'd0};
                    rd_cmd_len     <= second_length;
                    second_pending <= 1'b0;
                end else begin
                    command_valid <= 1'b0;
                end
            end

            // A clk_sys reset drops the read commands, so every segment of
            // a row held during the abort is cut, and a command still on
            // offer is withdrawn.
            if (read_abort) begin
                command_valid  <= 1'b0;
                second_pending <= 1'b0;
            end
            if (job_take && job_state == J_IDLE)
                row_cut <= read_abort;
            else if (read_abort && job_state != J_IDLE)
                row_cut <= 1'b1;
            if (job_take && job_last)
                qp_known <= 1'b0;

            case (walk_state)
                W_IDLE: if (job_state == J_RUN && !row_finished) begin
                    walk_segment <= 6'd0;
                    walk_marked  <= 5'd0;
                    table_step   <= 3'd0;
                    walk_state   <= W_LOAD;
                end

                // the table answers a cycle after the address
                W_LOAD: begin
                    table_step <= table_step + 3'd1;
                    case (table_step)
                        3'd1: walk_word[31:0]  <= table_word;
                        3'd2: walk_word[63:32] <= table_word;
                        3'd3: walk_param0      <= table_word;
                        3'd4: begin
                            walk_param1 <= table_word;
                            walk_state  <= W_START;
                        end
                        default: ;
                    endcase
                end

                W_START: begin
                    fill_x     <= walk_x0;
                    fill_end   <= walk_x0 + walk_width;
                    fill_intra <= walk_kind == 2'd2 || walk_no_reference || row_intra;
                    if (walk_kind == 2'd0 && (row_cut || read_abort || walk_cut)) begin
                        // a cut segment ends as a failed one with no macroblock
                        first_segment <= walk_segment == 6'd0;
                        segment_ended <= 1'b1;
                        ended_error   <= 1'b1;
                        ended_count   <= 8'd0;
                        walk_state    <= W_DECODE;
                    end else if (walk_kind == 2'd0) begin
                        seg_valid     <= 1'b1;
                        command_valid <= 1'b1;
                        rd_cmd_addr   <= {walk_source, walk_address};
                        first_segment <= walk_segment == 6'd0;
                        // a NAL unit that runs past the ring end is read in two parts
                        if (ring_wraps) begin
                            rd_cmd_len     <= 17'd0 - {walk_address[16:0]};
                            second_length  <= ring_end[16:0];
                            second_pending <= 1'b1;
                        end else begin
                            rd_cmd_len <= walk_length;
                        end
                        walk_state <= W_DECODE;
                    end else begin
                        if (walk_segment == 6'd0) begin
                            qp_known <= 1'b1;
                            qp_value <= FILLER_QP;
                        end
                        walk_state <= W_FILL;
                    end
                end

                // The rest of a failed or cut-short segment is filler, and
                // its entries carry the failed flag.
                W_DECODE: begin
                    if (first_segment && !qp_known && seg_qp_valid) begin
                        qp_known <= 1'b1;
                        qp_value <= seg_qp;
                    end
                    if (seg_done) begin
                        segment_ended <= 1'b1;
                        ended_error   <= seg_error;
                        ended_count   <= seg_mb_count;
                    end
                    if (segment_ended && !report_wait) begin
                        segment_ended <= 1'b0;
                        if (first_segment && !qp_known) begin
                            qp_known <= 1'b1;
                            qp_value <= FILLER_QP;
                        end
                        first_segment <= 1'b0;
                        fill_x        <= walk_x0 + ended_count;
                        if (ended_count != walk_width) begin
                            failed_write <= 1'b1;
                            failed_x     <= walk_x0 + ended_count;
                            fill_intra   <= walk_no_reference || row_intra;
                        end
                        if (ended_error) begin
                            seg_error_valid  <= 1'b1;
                            seg_error_source <= walk_source;
                        end
                        walk_state <= (ended_count != walk_width) ? W_FILL : W_NEXT;
                    end
                end

                W_FILL: if (buffer_ready) begin
                    fill_x <= fill_x + 8'd1;
                    if (fill_x + 8'd1 == fill_end)
                        walk_state <= W_NEXT;
                end

                W_NEXT: begin
                    walk_segment <= walk_segment + 6'd1;
                    if (walk_kind == 2'd0 || walk_source != 4'd0 || walk_tile_top)
                        walk_marked <= walk_marked + 5'd1;
                    table_step   <= 3'd0;
                    walk_state   <= (walk_segment == segment_total) ? W_WAIT : W_LOAD;
                end

                default: if (row_finished) walk_state <= W_IDLE;
            endcase
        end
    end

    // Encode half
    reg          enc_row_valid;
    wire         enc_row_ready;
    wire         enc_top_request;
    wire [7:0]   enc_top_x;
    reg          enc_top_valid;
    wire         entry_valid;
    wire [7:0]   entry_x;
    wire [149:0] entry_data;
    wire         enc_byte_valid;
    wire         enc_byte_ready;
    wire [7:0]   enc_byte_data;
    wire         enc_byte_last;
    wire         enc_idle;
    // The decode half takes its word 0 straight from the store output in
    // the cycle after T_DATA0, when the address has not yet moved. The
    // encode half keeps reading its answer until it asks for the next one,
    // so its words are held here.
    reg  [143:0] top_hold;
    reg  [5:0]   top_word1;

    lane_encode #(.MEM_DIR(MEM_DIR)) encode (
        .clk(clk), .rst(rst),
        .row_valid(enc_row_valid), .row_ready(enc_row_ready),
        .row_y(row_y), .row_width(row_width), .row_intra(row_intra), .row_idr(row_idr),
        .row_first(row_first), .row_picture(row_picture), .row_qp(qp_value),
        .rec_valid(enc_rec_valid), .rec_ready(enc_rec_ready), .rec_data(enc_rec_data),
        .top_request(enc_top_request), .top_x(enc_top_x), .top_valid(enc_top_valid),
        .top_entry({top_word1, top_hold}),
        .entry_valid(entry_valid), .entry_x(entry_x), .entry_data(entry_data),
        .byte_valid(enc_byte_valid), .byte_ready(enc_byte_ready), .byte_data(enc_byte_data),
        .byte_last(enc_byte_last), .idle(enc_idle)
    );

    // Job intake and row sequence
    reg          encode_started;
    reg          fragment_start;

    always @(posedge clk) begin
        if (rst) begin
            job_state      <= J_IDLE;
            enc_row_valid  <= 1'b0;
            encode_started <= 1'b0;
            row_finished   <= 1'b0;
            fragment_start <= 1'b0;
        end else begin
            fragment_start <= 1'b0;
            case (job_state)
                J_IDLE: if (job_take) begin
                    row_g      <= job_data;
                    load_word  <= 2'd0;
                    job_state  <= J_HEADER;
                end

                J_HEADER: if (job_take) begin
                    row_y         <= job_data[7:0];
                    row_mosaic    <= job_data[8];
                    row_intra     <= job_data[9];
                    row_idr       <= job_data[10];
                    row_first     <= job_data[11];
                    row_picture   <= job_data[27:12];
                    load_segment  <= 6'd0;
                    load_marked   <= 5'd0;
                    load_word     <= 2'd0;
                    job_state     <= J_SEGMENT;
                end

                J_SEGMENT: if (job_take) begin
                    load_word <= load_word + 2'd1;
                    if (load_word == 2'd0)
                        row_width <= job_data[7:0] + job_data[15:8];
                    if (load_word == 2'd3)
                        load_segment <= load_segment + 6'd1;
                    if (load_mark)
                        load_marked <= load_marked + 5'd1;
                    // the job's last word closes its last segment
                    if (job_last) begin
                        segment_total  <= load_segment;
                        marked_total   <= load_marked;
                        encode_started <= 1'b0;
                        row_finished   <= 1'b0;
                        fragment_start <= 1'b1;
                        job_state      <= J_RUN;
                    end
                end

                default: begin
                    if (!encode_started && qp_known && enc_row_ready) begin
                        enc_row_valid  <= 1'b1;
                        encode_started <= 1'b1;
                    end
                    if (enc_row_valid && enc_row_ready)
                        enc_row_valid <= 1'b0;
                    // the row is done when every macroblock is coded and every
                    // byte has left the encode half
                    if (encode_started && !enc_row_valid && enc_idle && walk_state == W_WAIT && !row_finished)
                        row_finished <= 1'b1;
                    if (row_finished && walk_state == W_IDLE && progress_x[8])
                        job_state <= J_IDLE;
                end
            endcase
        end
    end

    // Top entries from the previous lane's store, under the wavefront rule:
    // row g may read column x once row g-1 has finished it, and a finished
    // row (or any later row) counts as past every column.
    reg  [31:0]  gate_row;
    reg  [8:0]   gate_x;
    // gate_row - row_g is -1 while the previous lane is on row g-1, and from 0
    // up once it has moved past it.
    wire [31:0]  row_lead = gate_row - row_g;
    wire         lead_ones = &row_lead[30:0];
    wire         gate_same = row_lead[31] && lead_ones;
    wire         gate_later = !row_lead[31] && !lead_ones;

    function gate_open;
        input [7:0] x;
        gate_open = gate_later || (gate_same && gate_x > {1'b0, x});
    endfunction

    // A row counts as finished only when its own columns are written and
    // row g-1 has finished too. Otherwise a narrow row would let a later
    // lane overwrite entries that a wider row above still has to read.
    wire         previous_finished = gate_later || (gate_same && gate_x[8]);

    localparam T_IDLE    = 3'd0;
    localparam T_DECODE  = 3'd1;
    localparam T_ENCODE0 = 3'd2;
    localparam T_ENCODE1 = 3'd3;
    localparam T_DATA0   = 3'd4;
    localparam T_DATA1   = 3'd5;

    reg  [2:0]   top_state;
    reg  [7:0]   dec_top_column;
    reg          enc_top_pending;
    reg  [7:0]   enc_top_column;
    assign top_word0 = store_rd_data;

    always @(posedge clk) begin
        gate_row <= prev_progress_row;
        gate_x   <= prev_progress_x;
    end

    // The address register leaves at one edge and the owner's RAM registers
    // the word at the next, so the data is read two cycles after the address
    // is set.
    always @(posedge clk) begin
        if (rst) begin
            top_state       <= T_IDLE;
            enc_top_pending <= 1'b0;
            dec_top_valid   <= 1'b0;
            enc_top_valid   <= 1'b0;
            store_rd_addr   <= 9'd0;
        end else begin
            dec_top_valid <= 1'b0;
            enc_top_valid <= 1'b0;
            if (enc_top_request) begin
                enc_top_pending <= 1'b1;
                enc_top_column  <= enc_top_x;
            end

            case (top_state)
                T_IDLE: begin
                    if (dec_top_req && !dec_top_valid && job_state == J_RUN && gate_open(dec_top_x)) begin
                        store_rd_addr  <= {dec_top_x, 1'b0};
                        dec_top_column <= dec_top_x;
                        top_state      <= T_DECODE;
                    end else if (enc_top_pending && job_state == J_RUN && gate_open(enc_top_column)) begin
                        store_rd_addr <= {enc_top_column, 1'b0};
                        top_state     <= T_ENCODE0;
                    end
                end
                T_DECODE: top_state <= T_DATA0;
                // a request that the decode half dropped meanwhile is not answered
                T_DATA0: begin
                    dec_top_valid <= dec_top_req && dec_top_x == dec_top_column;
                    top_state     <= T_IDLE;
                end
                T_ENCODE0: begin
                    store_rd_addr <= {enc_top_column, 1'b1};
                    top_state     <= T_ENCODE1;
                end
                T_ENCODE1: begin
                    top_hold  <= store_rd_data;
                    top_state <= T_DATA1;
                end
                default: begin
                    top_word1       <= store_rd_data[5:0];
                    enc_top_valid   <= 1'b1;
                    enc_top_pending <= 1'b0;
                    top_state       <= T_IDLE;
                end
            endcase
        end
    end

    // Entries into this lane's store, with the fields the lane knows
    reg  [4:0]   entry_marked;
    reg          entry_second;
    reg  [143:0] entry_word1;
    reg  [7:0]   entry_column;
    reg          store_write;
    reg  [8:0]   store_address;
    reg  [143:0] store_data;
    reg          progress_pending;
    reg          columns_done;

    // Entries come in column order, so the segment moves on after its last
    // column and one read port serves each copy.
    wire [20:0]  entry_side = segment_side[entry_marked[3:0]];
    wire [7:0]   entry_failed_x = segment_failed[entry_marked[3:0]];
    wire         entry_marked_in = entry_marked != marked_total && entry_x >= entry_side[15:8];

    row_store store (
        .clk(clk),
        .write_enable(store_write), .write_address(store_address), .write_data(store_data),
        .read_address(store_peer_addr), .read_data(store_peer_data)
    );

    always @(posedge clk) begin
        if (rst) begin
            store_write      <= 1'b0;
            entry_second     <= 1'b0;
            progress_pending <= 1'b0;
            progress_row     <= 32'hFFFFFFFF;
            columns_done     <= 1'b0;
            progress_x       <= 9'd256;
            row_done         <= 1'b0;
        end else begin
            store_write <= 1'b0;
            row_done    <= 1'b0;
            if (fragment_start) begin
                progress_row  <= row_g;
                progress_x    <= 9'd0;
                entry_marked  <= 5'd0;
                columns_done  <= 1'b0;
            end

            if (entry_valid) begin
                store_write   <= 1'b1;
                store_address <= {entry_x, 1'b0};
                store_data    <= entry_data[143:0];
                store_data[E_SOURCE_LSB +: 4] <= entry_marked_in ? entry_side[20:17] : 4'd0;
                store_data[E_TILE_TOP]        <= entry_marked_in && entry_side[16];
                store_data[E_FAILED]          <= entry_marked_in && entry_x >= entry_failed_x;
                entry_word1   <= {138'd0, entry_data[149:144]};
                entry_column  <= entry_x;
                entry_second  <= 1'b1;
                if (entry_marked_in && entry_x + 8'd1 >= entry_side[7:0])
                    entry_marked <= entry_marked + 5'd1;
            end else if (entry_second) begin
                store_write      <= 1'b1;
                store_address    <= {entry_column, 1'b1};
                store_data       <= entry_word1;
                entry_second     <= 1'b0;
                progress_pending <= 1'b1;
            end

            // progress follows the write of both words
            if (progress_pending) begin
                progress_pending <= 1'b0;
                progress_x       <= {1'b0, entry_column} + 9'd1;
                if (entry_column + 8'd1 == row_width)
                    columns_done <= 1'b1;
            end
            if (columns_done && !progress_x[8] && previous_finished)
                progress_x <= 9'd256;
            if (frag_slice_sent)
                row_done <= 1'b1;
        end
    end

    // Fragments
    lane_fragment fragment (
        .clk(clk), .rst(rst),
        .row_start(fragment_start), .row_mosaic(row_mosaic), .row_nal_type(row_idr ? 5'd5 : 5'd1),
        .row_y(row_y), .row_picture(row_picture),
        .byte_valid(enc_byte_valid), .byte_ready(enc_byte_ready), .byte_data(enc_byte_data),
        .byte_last(enc_byte_last),
        .frag0_valid(frag0_valid), .frag0_ready(frag0_ready), .frag0_data(frag0_data), .frag0_last(frag0_last),
        .frag1_valid(frag1_valid), .frag1_ready(frag1_ready), .frag1_data(frag1_data), .frag1_last(frag1_last),
        .slice_sent(frag_slice_sent)
    );

endmodule
