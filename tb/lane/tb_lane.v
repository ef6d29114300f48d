// Six lanes chained through their row stores, with a behavioral SDRAM, the
// decode stub and fragment collectors. Each mosaic slice is rebuilt from its
// fragments and compared with the model. Two orders are asserted on every
// store access: an entry is read only after the row above wrote it (or, for
// a row with no top neighbor, after the row above has passed it), and an
// entry is overwritten only after the next row's encode half has read it.
`timescale 1ns/1ps
module tb_lane;
    parameter VECTOR_DIR = "build/rtl-encode/lane/";
    parameter MEM_DIR    = "rtl/gen/";
    parameter SEED       = 1;
    parameter TIMEOUT    = 2000000;
    // a lane-domain reset once this many slices are out (0: none)
    parameter RESET_AFTER = 0;
    // fewest lane cycles that rows must spend held by the finish rule
    parameter FINISH_WAIT = 0;
    // a read port abort once this many slices are out (0: none)
    parameter ABORT_AFTER = 0;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    integer seed;
    integer passed, failed;

    // Vectors
    reg [95:0]  rows   [0:4096];
    reg [7:0]   bytes  [0:4194303];
    reg [15:0]  widths [0:4096];
    reg [15:0]  error_count [0:1];
    reg [31:0]  sdram  [0:8388607];
    integer     row_total;

    initial begin
        $readmemh({VECTOR_DIR, "rows.hex"}, rows);
        $readmemh({VECTOR_DIR, "bytes.hex"}, bytes);
        $readmemh({VECTOR_DIR, "widths.hex"}, widths);
        $readmemh({VECTOR_DIR, "errors.hex"}, error_count);
        $readmemh({VECTOR_DIR, "sdram.hex"}, sdram);
        row_total = rows[0][31:0];
        if (row_total == 0) begin
            $display("FAIL: no vectors in %s", VECTOR_DIR);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
    end

    // bytes of the slice being collected, per lane and mosaic port
    reg [7:0]   collected [0:12*65536-1];

    // Lane ports
    wire [5:0]       job_valid, job_ready, job_last, job_cut;
    wire [6*32-1:0]  job_data;
    wire [5:0]       rd_cmd_valid;
    reg  [5:0]       rd_cmd_ready;
    wire [6*25-1:0]  rd_cmd_addr;
    wire [6*17-1:0]  rd_cmd_len;
    reg  [5:0]       rd_data_valid;
    wire [5:0]       rd_data_credit;
    reg  [6*32-1:0]  rd_data;
    reg              rd_abort = 1'b0;
    wire [6*9-1:0]   store_rd_addr;
    wire [6*144-1:0] store_rd_data;
    wire [6*32-1:0]  progress_row;
    wire [6*9-1:0]   progress_x;
    wire [5:0]       frag0_valid, frag0_last, frag1_valid, frag1_last;
    reg  [5:0]       frag0_ready, frag1_ready;
    wire [6*32-1:0]  frag0_data, frag1_data;
    wire [5:0]       row_done, seg_error_valid, ev_bin;
    wire [6*4-1:0]   seg_error_source;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : lanes
            localparam PREVIOUS = (k + 5) % 6;
            localparam NEXT     = (k + 1) % 6;
            localparam [7:0] DIGIT = "0" + k;

            lane #(.LANE(k), .MEM_DIR(MEM_DIR)) unit (
                .clk(clk), .rst(rst),
                .job_valid(job_valid[k]), .job_ready(job_ready[k]),
                .job_data(job_data[k*32 +: 32]), .job_last(job_last[k]), .job_cut(job_cut[k]),
                .rd_cmd_valid(rd_cmd_valid[k]), .rd_cmd_ready(rd_cmd_ready[k]),
                .rd_cmd_addr(rd_cmd_addr[k*25 +: 25]), .rd_cmd_len(rd_cmd_len[k*17 +: 17]),
                .rd_data_valid(rd_data_valid[k]), .rd_data_credit(rd_data_credit[k]),
                .rd_data(rd_data[k*32 +: 32]), .rd_abort(rd_abort),
                .store_rd_addr(store_rd_addr[k*9 +: 9]),
                .store_rd_data(store_rd_data[k*144 +: 144]),
                .store_peer_addr(store_rd_addr[NEXT*9 +: 9]),
                .store_peer_data(store_rd_data[NEXT*144 +: 144]),
                .progress_row(progress_row[k*32 +: 32]),
                .progress_x(progress_x[k*9 +: 9]),
                .prev_progress_row(progress_row[PREVIOUS*32 +: 32]),
                .prev_progress_x(progress_x[PREVIOUS*9 +: 9]),
                .frag0_valid(frag0_valid[k]), .frag0_ready(frag0_ready[k]),
                .frag0_data(frag0_data[k*32 +: 32]), .frag0_last(frag0_last[k]),
                .frag1_valid(frag1_valid[k]), .frag1_ready(frag1_ready[k]),
                .frag1_data(frag1_data[k*32 +: 32]), .frag1_last(frag1_last[k]),
                .row_done(row_done[k]), .seg_error_valid(seg_error_valid[k]),
                .seg_error_source(seg_error_source[k*4 +: 4]),
                .ev_bin(ev_bin[k])
            );

            // Job feeder
            reg  [33:0] jobs [0:65536];
            integer     job_count, job_sent;
            initial begin
                $readmemh({VECTOR_DIR, "jobs_", DIGIT, ".hex"}, jobs);
                job_count = jobs[0][31:0];
                job_sent  = 0;
            end
            assign job_valid[k] = !rst && job_sent < job_count;
            assign job_data[k*32 +: 32] = jobs[job_sent + 1][31:0];
            assign job_last[k] = jobs[job_sent + 1][32];
            assign job_cut[k] = jobs[job_sent + 1][33];
            always @(posedge clk)
                if (rst)
                    job_sent <= 0;
                else if (job_valid[k] && job_ready[k])
                    job_sent <= job_sent + 1;

            // SDRAM read port: one command at a time, random latency and
            // gaps, a word only against one of two credits, and everything
            // dropped in an abort
            integer words_left, word_address, latency, credits;
            reg     credit_back, abort_tail;
            always @(posedge clk) begin
                abort_tail <= rd_abort;
                if (rst || rd_abort) begin
                    rd_cmd_ready[k]  <= 1'b0;
                    rd_data_valid[k] <= 1'b0;
                    words_left       = 0;
                    credits          = 2;
                    credit_back     <= 1'b0;
                end else begin
                    credit_back <= rd_data_credit[k];
                    credits = credits + credit_back;
                    rd_data_valid[k] <= 1'b0;
                    rd_cmd_ready[k] <= words_left == 0 && !(rd_cmd_valid[k] && rd_cmd_ready[k]) && !abort_tail;
                    if (rd_cmd_valid[k] && rd_cmd_ready[k]) begin
                        words_left   = (rd_cmd_len[k*17 +: 17] + 3) / 4;
                        word_address = rd_cmd_addr[k*25 +: 25] >> 2;
                        latency      = 4 + ($random(seed) & 15);
                        rd_cmd_ready[k] <= 1'b0;
                    end else if (latency > 0) begin
                        latency = latency - 1;
                    end else if (words_left > 0 && credits > 0 && ($random(seed) & 3) != 0) begin
                        rd_data_valid[k]     <= 1'b1;
                        rd_data[k*32 +: 32]  <= sdram[word_address];
                        words_left   = words_left - 1;
                        word_address = word_address + 1;
                        credits      = credits - 1;
                    end
                    if (credits > 2) begin
                        $display("FAIL: lane %0d returned more than two credits", k);
                        failed = failed + 1;
                    end
                end
            end

            // Read commands in slice order. A slice may be read in several
            // commands that continue each other in its source's ring.
            reg  [41:0] reads [0:4096];
            reg  [24:0] read_expected;
            integer     read_total, read_index, read_bytes;
            initial begin
                $readmemh({VECTOR_DIR, "reads_", DIGIT, ".hex"}, reads);
                read_total = reads[0][31:0];
            end

            always @(posedge clk)
                if (rst) begin
                    read_index = 0;
                    read_bytes = 0;
                end else if (rd_cmd_valid[k] && rd_cmd_ready[k] && ABORT_AFTER == 0) begin
                    read_expected = {reads[read_index + 1][41:38], reads[read_index + 1][37:17] + read_bytes[20:0]};
                    if (read_index >= read_total || rd_cmd_addr[k*25 +: 25] != read_expected ||
                        read_bytes + rd_cmd_len[k*17 +: 17] > reads[read_index + 1][16:0]) begin
                        $display("FAIL: lane %0d read %07x length %0d, expected %07x in slice read %0d of %0d",
                                 k, rd_cmd_addr[k*25 +: 25], rd_cmd_len[k*17 +: 17], read_expected,
                                 read_index + 1, read_total);
                        failed = failed + 1;
                    end
                    read_bytes = read_bytes + rd_cmd_len[k*17 +: 17];
                    if (read_bytes >= reads[read_index + 1][16:0]) begin
                        read_index = read_index + 1;
                        read_bytes = 0;
                    end
                end

            // Segment reports: 12 cycles apart, and in order with the source
            // expected, between the previous job's last word and the row's
            // row_done. Row g is the lane's job g / 6.
            reg  [35:0] reports [0:4096];
            integer     report_total, report_index, since_report, lane_jobs, lane_rows;
            initial begin
                $readmemh({VECTOR_DIR, "reports_", DIGIT, ".hex"}, reports);
                report_total = reports[0][31:0];
            end

            always @(posedge clk)
                if (rst) begin
                    report_index = 0;
                    since_report = 12;
                    lane_jobs    = 0;
                    lane_rows    = 0;
                end else begin
                    since_report = since_report + 1;
                    if (seg_error_valid[k]) begin
                        if (since_report < 12) begin
                            $display("FAIL: lane %0d reports %0d cycles after its previous report", k,
                                     since_report);
                            failed = failed + 1;
                        end
                        since_report = 0;
                        if (ABORT_AFTER == 0) begin
                            if (report_index >= report_total ||
                                seg_error_source[k*4 +: 4] != reports[report_index + 1][3:0] ||
                                lane_jobs < reports[report_index + 1][35:4] / 6 ||
                                lane_rows > reports[report_index + 1][35:4] / 6) begin
                                $display("FAIL: lane %0d report of source %0d after %0d jobs and %0d rows done, expected row %0d source %0d",
                                         k, seg_error_source[k*4 +: 4], lane_jobs, lane_rows,
                                         reports[report_index + 1][35:4], reports[report_index + 1][3:0]);
                                failed = failed + 1;
                            end
                            report_index = report_index + 1;
                        end
                    end
                    lane_jobs = lane_jobs + (job_valid[k] && job_ready[k] && job_last[k]);
                    lane_rows = lane_rows + row_done[k];
                end

            // Fragment collectors, one slice at a time per port
            integer    word0_index, word1_index, length0, length1, payload0, payload1, offset0, offset1;
            reg [31:0] head0 [0:3];
            reg [31:0] head1 [0:3];
            integer    b;

            always @(posedge clk) begin
                frag0_ready[k] <= ($random(seed) & 3) != 0;
                frag1_ready[k] <= ($random(seed) & 3) != 0;
                if (rst) begin
                    word0_index = 0; word1_index = 0; offset0 = 0; offset1 = 0;
                end else begin
                    if (frag0_valid[k] && frag0_ready[k]) begin
                        if (word0_index < 4)
                            head0[word0_index] = frag0_data[k*32 +: 32];
                        else
                            for (b = 0; b < 4; b = b + 1)
                                collected[(2*k)*65536 + head0[2] + 4 * (word0_index - 4) + b] =
                                    frag0_data[k*32 + 24 - 8*b +: 8];
                        word0_index = word0_index + 1;
                        if (frag0_last[k]) begin
                            check_fragment(k, 0, head0[0], head0[1], head0[2], head0[3], word0_index, offset0);
                            offset0 = head0[3] != 0 ? 0 : head0[2] + head0[1][10:0];
                            if (head0[0][31])
                                check_slice(k, 0, head0[0], head0[1], head0[3], 0);
                            word0_index = 0;
                        end
                    end
                    if (frag1_valid[k] && frag1_ready[k]) begin
                        if (word1_index < 4)
                            head1[word1_index] = frag1_data[k*32 +: 32];
                        else
                            for (b = 0; b < 4; b = b + 1)
                                collected[(2*k+1)*65536 + head1[2] + 4 * (word1_index - 4) + b] =
                                    frag1_data[k*32 + 24 - 8*b +: 8];
                        word1_index = word1_index + 1;
                        if (frag1_last[k]) begin
                            check_fragment(k, 1, head1[0], head1[1], head1[2], head1[3], word1_index, offset1);
                            offset1 = head1[3] != 0 ? 0 : head1[2] + head1[1][10:0];
                            if (head1[0][31])
                                check_slice(k, 1, head1[0], head1[1], head1[3], 1);
                            word1_index = 0;
                        end
                    end
                end
            end
        end
    endgenerate

    // Pictures with a row cut by the abort. Their slices are counted but not
    // compared, because the model knows nothing of the abort.
    reg [65535:0] cut_picture;
    integer       cut_pictures;
    initial begin
        cut_picture = 0;
        cut_pictures = 0;
    end

    task note_cut;
        input integer lane_index;
        input row_cut;
        input [1:0] job_state;
        input [15:0] picture;
        begin
            if (row_cut && job_state >= 2'd2 && !cut_picture[picture]) begin
                cut_picture[picture] = 1'b1;
                cut_pictures = cut_pictures + 1;
                $display("abort: lane %0d cuts a row of picture %0d", lane_index, picture);
            end
        end
    endtask

    always @(posedge clk)
        if (!rst) begin
            note_cut(0, lanes[0].unit.row_cut, lanes[0].unit.job_state, lanes[0].unit.row_picture);
            note_cut(1, lanes[1].unit.row_cut, lanes[1].unit.job_state, lanes[1].unit.row_picture);
            note_cut(2, lanes[2].unit.row_cut, lanes[2].unit.job_state, lanes[2].unit.row_picture);
            note_cut(3, lanes[3].unit.row_cut, lanes[3].unit.job_state, lanes[3].unit.row_picture);
            note_cut(4, lanes[4].unit.row_cut, lanes[4].unit.job_state, lanes[4].unit.row_picture);
            note_cut(5, lanes[5].unit.row_cut, lanes[5].unit.job_state, lanes[5].unit.row_picture);
        end

    // Fragment and slice checks
    integer slices_seen, errors_seen, order_checks, loose_slices;

    task check_fragment;
        input integer lane_index, port;
        input [31:0] word0, word1, word2, word3;
        input integer words, expected_offset;
        integer payload;
        begin
            payload = word1[10:0];
            if (word0[30] != port || payload == 0 || payload > 1400 || words != 4 + (payload + 3) / 4 ||
                word2 != expected_offset || (!word0[31] && word3 != 0) || (!word0[31] && payload != 1400)) begin
                $display("FAIL: lane %0d port %0d fragment header %08x %08x %08x %08x with %0d words",
                         lane_index, port, word0, word1, word2, word3, words);
                failed = failed + 1;
            end
        end
    endtask

    task check_slice;
        input integer lane_index, port;
        input [31:0] word0, word1, word3;
        input integer which;
        integer r, i, found, bad;
        reg [7:0] got;
        begin
            found = -1;
            for (r = 1; r <= row_total; r = r + 1)
                if (rows[r][11:8] == port && rows[r][35:28] == word0[7:0] && rows[r][27:12] == word1[31:16])
                    found = r;
            if (found < 0) begin
                $display("FAIL: lane %0d slice for mosaic %0d row %0d picture %0d not expected",
                         lane_index, port, word0[7:0], word1[31:16]);
                failed = failed + 1;
            end else if (cut_picture[word1[31:16]]) begin
                loose_slices = loose_slices + 1;
                rows[found][7:0] = rows[found][7:0] + 8'd1;
                slices_seen = slices_seen + 1;
            end else begin
                bad = (word3 != rows[found][63:44]) || (word0[29:25] != rows[found][43:36]);
                for (i = 0; i < rows[found][63:44] && !bad; i = i + 1) begin
                    got = collected[(2*lane_index + which)*65536 + i];
                    if (got !== bytes[rows[found][95:64] + i]) begin
                        $display("FAIL: lane %0d mosaic %0d row %0d picture %0d byte %0d: %02x, expected %02x",
                                 lane_index, port, word0[7:0], word1[31:16], i, got, bytes[rows[found][95:64] + i]);
                        bad = 1;
                    end
                end
                if (bad) begin
                    if (word3 != rows[found][63:44])
                        $display("FAIL: lane %0d mosaic %0d row %0d picture %0d length %0d, expected %0d",
                                 lane_index, port, word0[7:0], word1[31:16], word3, rows[found][63:44]);
                    failed = failed + 1;
                end else begin
                    passed = passed + 1;
                end
                rows[found][7:0] = rows[found][7:0] + 8'd1;
                slices_seen = slices_seen + 1;
            end
        end
    endtask

    // Store order assertions
    reg [31:0] writer [0:6*512-1];
    reg [31:0] encode_reader [0:6*240-1];
    integer    lane, owner, address, reader_row, x;

    initial begin
        for (address = 0; address < 6*512; address = address + 1)
            writer[address] = 32'hFFFFFFF0;
        for (address = 0; address < 6*240; address = address + 1)
            encode_reader[address] = 32'hFFFFFFF0;
    end

    function row_passed;
        input integer owner_lane;
        input [31:0] row;
        input integer column;
        reg [31:0] lead;
        begin
            lead = progress_row[owner_lane*32 +: 32] - row;
            row_passed = (!lead[31] && lead != 0) ||
                         (progress_row[owner_lane*32 +: 32] == row && progress_x[owner_lane*9 +: 9] > column);
        end
    endfunction

    task check_read;
        input integer reader_lane;
        input [2:0] state;
        input [8:0] read_address;
        input [31:0] row;
        integer owner_lane, column;
        begin
            owner_lane = (reader_lane + 5) % 6;
            column = read_address >> 1;
            order_checks = order_checks + 1;
            if (widths[row + 1][8]) begin
                if (!row_passed(owner_lane, row - 1, column)) begin
                    $display("FAIL: lane %0d row %0d read column %0d before row %0d passed it",
                             reader_lane, row, column, row - 1);
                    failed = failed + 1;
                end
            end else if (writer[owner_lane*512 + read_address] != row - 1) begin
                $display("FAIL: lane %0d row %0d read store word %0d of lane %0d holding row %0d",
                         reader_lane, row, read_address, owner_lane, writer[owner_lane*512 + read_address]);
                failed = failed + 1;
            end
            if (read_address[0])
                encode_reader[owner_lane*240 + column] = row;
        end
    endtask

    // No port offers or takes a transfer while its lane is in reset. The
    // registered read port signals clear at the first edge of the reset.
    reg rst_before = 1'b1;
    always @(posedge clk) begin
        rst_before <= rst;
        if (rst && (job_ready != 6'd0 || frag0_valid != 6'd0 || frag1_valid != 6'd0 ||
                    (rst_before && (rd_cmd_valid != 6'd0 || rd_data_credit != 6'd0)))) begin
            $display("FAIL: a lane port is active in reset");
            failed = failed + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            // reads: the cycle in which the owner's RAM takes the address
            if (lanes[0].unit.top_state == 3'd1 || lanes[0].unit.top_state == 3'd2 || lanes[0].unit.top_state == 3'd3)
                check_read(0, lanes[0].unit.top_state, lanes[0].unit.store_rd_addr, lanes[0].unit.row_g);
            if (lanes[1].unit.top_state == 3'd1 || lanes[1].unit.top_state == 3'd2 || lanes[1].unit.top_state == 3'd3)
                check_read(1, lanes[1].unit.top_state, lanes[1].unit.store_rd_addr, lanes[1].unit.row_g);
            if (lanes[2].unit.top_state == 3'd1 || lanes[2].unit.top_state == 3'd2 || lanes[2].unit.top_state == 3'd3)
                check_read(2, lanes[2].unit.top_state, lanes[2].unit.store_rd_addr, lanes[2].unit.row_g);
            if (lanes[3].unit.top_state == 3'd1 || lanes[3].unit.top_state == 3'd2 || lanes[3].unit.top_state == 3'd3)
                check_read(3, lanes[3].unit.top_state, lanes[3].unit.store_rd_addr, lanes[3].unit.row_g);
            if (lanes[4].unit.top_state == 3'd1 || lanes[4].unit.top_state == 3'd2 || lanes[4].unit.top_state == 3'd3)
                check_read(4, lanes[4].unit.top_state, lanes[4].unit.store_rd_addr, lanes[4].unit.row_g);
            if (lanes[5].unit.top_state == 3'd1 || lanes[5].unit.top_state == 3'd2 || lanes[5].unit.top_state == 3'd3)
                check_read(5, lanes[5].unit.top_state, lanes[5].unit.store_rd_addr, lanes[5].unit.row_g);

            check_write(0, lanes[0].unit.store_write, lanes[0].unit.store_address, progress_row[0*32 +: 32]);
            check_write(1, lanes[1].unit.store_write, lanes[1].unit.store_address, progress_row[1*32 +: 32]);
            check_write(2, lanes[2].unit.store_write, lanes[2].unit.store_address, progress_row[2*32 +: 32]);
            check_write(3, lanes[3].unit.store_write, lanes[3].unit.store_address, progress_row[3*32 +: 32]);
            check_write(4, lanes[4].unit.store_write, lanes[4].unit.store_address, progress_row[4*32 +: 32]);
            check_write(5, lanes[5].unit.store_write, lanes[5].unit.store_address, progress_row[5*32 +: 32]);
        end
    end

    // An entry may be overwritten once the row after its writer has read it
    // in its encode half, when that row reaches the column at all.
    task check_write;
        input integer owner_lane;
        input enable;
        input [8:0] write_address;
        input [31:0] row;
        integer column;
        reg [31:0] old;
        begin
            if (enable) begin
                column = write_address >> 1;
                old = writer[owner_lane*512 + write_address];
                order_checks = order_checks + 1;
                if (!write_address[0] && old == row - 6 && row >= 5 && column < widths[row - 5 + 1][7:0] &&
                    encode_reader[owner_lane*240 + column] != row - 5) begin
                    $display("FAIL: lane %0d row %0d overwrote column %0d before row %0d read it",
                             owner_lane, row, column, row - 5);
                    failed = failed + 1;
                end
                writer[owner_lane*512 + write_address] = row;
            end
        end
    endtask

    // cycles in which an encode-half top request waits for the row above
    integer gate_waits;
    initial gate_waits = 0;
    always @(posedge clk)
        if (!rst)
            gate_waits = gate_waits
                + (lanes[0].unit.enc_top_pending && lanes[0].unit.top_state == 3'd0)
                + (lanes[1].unit.enc_top_pending && lanes[1].unit.top_state == 3'd0)
                + (lanes[2].unit.enc_top_pending && lanes[2].unit.top_state == 3'd0)
                + (lanes[3].unit.enc_top_pending && lanes[3].unit.top_state == 3'd0)
                + (lanes[4].unit.enc_top_pending && lanes[4].unit.top_state == 3'd0)
                + (lanes[5].unit.enc_top_pending && lanes[5].unit.top_state == 3'd0);

    // lane cycles held by the finish rule: every column written, row above
    // not finished
    integer finish_waits;
    initial finish_waits = 0;

    function row_held;
        input integer held_lane;
        integer above;
        reg [31:0] row;
        begin
            above = (held_lane + 5) % 6;
            row = progress_row[held_lane*32 +: 32];
            row_held = !progress_x[held_lane*9 + 8] && row < row_total &&
                       progress_x[held_lane*9 +: 9] == {1'b0, widths[row + 1][7:0]} &&
                       progress_row[above*32 +: 32] == row - 1 && !progress_x[above*9 + 8];
        end
    endfunction

    always @(posedge clk)
        if (!rst)
            finish_waits = finish_waits + row_held(0) + row_held(1) + row_held(2)
                         + row_held(3) + row_held(4) + row_held(5);

    always @(posedge clk)
        if (!rst)
            errors_seen = errors_seen + seg_error_valid[0] + seg_error_valid[1] + seg_error_valid[2]
                        + seg_error_valid[3] + seg_error_valid[4] + seg_error_valid[5];

    task show_states;
        begin
            $display("lane 0: job %0d walk %0d segment %0d top %0d encode %0d loader %0d qp_known %0d row %0d progress %0d/%0d",
                     lanes[0].unit.job_state, lanes[0].unit.walk_state, lanes[0].unit.walk_segment,
                     lanes[0].unit.top_state, lanes[0].unit.encode.gen_state, lanes[0].unit.encode.load_state,
                     lanes[0].unit.qp_known, lanes[0].unit.row_g, progress_row[31:0], progress_x[8:0]);
            $display("lane 1: job %0d walk %0d segment %0d top %0d encode %0d loader %0d qp_known %0d row %0d progress %0d/%0d",
                     lanes[1].unit.job_state, lanes[1].unit.walk_state, lanes[1].unit.walk_segment,
                     lanes[1].unit.top_state, lanes[1].unit.encode.gen_state, lanes[1].unit.encode.load_state,
                     lanes[1].unit.qp_known, lanes[1].unit.row_g, progress_row[63:32], progress_x[17:9]);
        end
    endtask

    // Run
    integer cycles, r, missing;
    initial begin
        seed = SEED;
        passed = 0; failed = 0; slices_seen = 0; errors_seen = 0; order_checks = 0; loose_slices = 0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        cycles = 0;
        if (RESET_AFTER != 0) begin
            while (slices_seen < RESET_AFTER && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            // Reset in mid-traffic, then run every job again from row 0.
            rst <= 1'b1;
            repeat (5) @(posedge clk);
            for (r = 1; r <= row_total; r = r + 1)
                rows[r][7:0] = 8'd0;
            for (address = 0; address < 6*512; address = address + 1)
                writer[address] = 32'hFFFFFFF0;
            for (address = 0; address < 6*240; address = address + 1)
                encode_reader[address] = 32'hFFFFFFF0;
            $display("reset after %0d slices, at cycle %0d", slices_seen, cycles);
            slices_seen = 0;
            errors_seen = 0;
            rst <= 1'b0;
            @(posedge clk);
            if (job_valid != 6'b111111 || job_ready != 6'b111111) begin
                $display("FAIL: first job words not taken in the first cycle after reset");
                failed = failed + 1;
            end
        end
        if (ABORT_AFTER != 0) begin
            while (slices_seen < ABORT_AFTER && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            // Abort every read port for 40 cycles while a lane waits for
            // words. The port model drops its commands and words, and the
            // lanes must finish their rows and go on.
            while (lanes[0].words_left + lanes[1].words_left + lanes[2].words_left + lanes[3].words_left +
                   lanes[4].words_left + lanes[5].words_left == 0 && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            rd_abort <= 1'b1;
            repeat (40) @(posedge clk);
            rd_abort <= 1'b0;
            cycles = cycles + 40;
            $display("abort after %0d slices, at cycle %0d", slices_seen, cycles);
        end
        while (slices_seen < row_total && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (200) @(posedge clk);
        if (slices_seen < row_total)
            show_states();
        missing = 0;
        for (r = 1; r <= row_total; r = r + 1)
            if (rows[r][7:0] != 8'd1) begin
                if (missing < 5)
                    $display("FAIL: slice %0d (mosaic %0d row %0d picture %0d) seen %0d times",
                             r - 1, rows[r][11:8], rows[r][35:28], rows[r][27:12], rows[r][7:0]);
                missing = missing + 1;
            end
        failed = failed + missing;
        missing = lanes[0].read_total - lanes[0].read_index + lanes[1].read_total - lanes[1].read_index
                + lanes[2].read_total - lanes[2].read_index + lanes[3].read_total - lanes[3].read_index
                + lanes[4].read_total - lanes[4].read_index + lanes[5].read_total - lanes[5].read_index;
        if (ABORT_AFTER == 0 && missing != 0) begin
            $display("FAIL: %0d slice reads not requested", missing);
            failed = failed + 1;
        end
        if (ABORT_AFTER != 0) begin
            // every cut row reports its failed segments
            if (cut_pictures == 0 || errors_seen == 0) begin
                $display("FAIL: the abort cut %0d rows and %0d segment errors were reported", cut_pictures,
                         errors_seen);
                failed = failed + 1;
            end else begin
                passed = passed + 1;
            end
        end else if (errors_seen != error_count[0]) begin
            $display("FAIL: %0d segment errors reported, expected %0d", errors_seen, error_count[0]);
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        if (order_checks == 0) begin
            $display("FAIL: no store accesses checked");
            failed = failed + 1;
        end
        if (finish_waits < FINISH_WAIT) begin
            $display("FAIL: %0d lane cycles holding written columns, expected at least %0d",
                     finish_waits, FINISH_WAIT);
            failed = failed + 1;
        end
        $display("lanes: %0d slices in %0d cycles, %0d store accesses checked, %0d lane cycles waiting at the gate",
                 slices_seen, cycles, order_checks, gate_waits);
        $display("lanes: %0d lane cycles holding written columns for the row above", finish_waits);
        if (ABORT_AFTER != 0)
            $display("lanes: %0d pictures with cut rows, %0d of their slices not compared, %0d segment errors",
                     cut_pictures, loose_slices, errors_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
