// Encode half against the model: rows of records in, slice bytes and store
// entries compared with encode_vectors.py. The testbench plays the lane top:
// it feeds records with gaps, serves top entries from the entries the encoder
// wrote for the row above, and stalls the byte output at random.
`timescale 1ns/1ps
module tb_lane_encode;
    parameter VECTOR_DIR = "build/rtl-encode/encode/";
    parameter MEM_DIR    = "rtl/gen/";
    parameter SEED       = 1;
    parameter STALLS     = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    // The first line of each file holds its entry count.
    reg [63:0]  rows     [0:4096];
    reg [31:0]  words    [0:1048576];
    reg [31:0]  slices   [0:1048576];
    reg [151:0] expected [0:65536];
    integer     row_total, word_total, byte_total, entry_total;

    initial begin
        $readmemh({VECTOR_DIR, "rows.hex"}, rows);
        $readmemh({VECTOR_DIR, "records.hex"}, words);
        $readmemh({VECTOR_DIR, "slices.hex"}, slices);
        $readmemh({VECTOR_DIR, "entries.hex"}, expected);
        row_total   = rows[0];
        word_total  = words[0];
        byte_total  = slices[0];
        entry_total = expected[0];
        if (row_total == 0 || word_total == 0 || byte_total == 0 || entry_total == 0) begin
            $display("FAIL: vectors missing in %s", VECTOR_DIR);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
    end

    reg          row_valid;
    wire         row_ready;
    reg  [63:0]  row_word;
    reg          rec_valid;
    wire         rec_ready;
    reg  [31:0]  rec_data;
    wire         top_request;
    wire [7:0]   top_x;
    reg          top_valid;
    reg  [149:0] top_entry;
    wire         entry_valid;
    wire [7:0]   entry_x;
    wire [149:0] entry_data;
    wire         byte_valid;
    reg          byte_ready;
    wire [7:0]   byte_data;
    wire         byte_last;
    wire         idle;

    lane_encode #(.MEM_DIR(MEM_DIR)) dut (
        .clk(clk), .rst(rst),
        .row_valid(row_valid), .row_ready(row_ready),
        .row_y(row_word[7:0]), .row_width(row_word[15:8]), .row_intra(row_word[16]),
        .row_idr(row_word[17]), .row_first(row_word[18]), .row_picture(row_word[34:19]),
        .row_qp(row_word[40:35]),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .top_request(top_request), .top_x(top_x), .top_valid(top_valid), .top_entry(top_entry),
        .entry_valid(entry_valid), .entry_x(entry_x), .entry_data(entry_data),
        .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data), .byte_last(byte_last),
        .idle(idle)
    );

    integer seed;
    integer row_sent, word_sent, byte_seen, entry_seen;
    integer slices_passed, slices_failed, entries_passed, entries_failed, slice_errors;
    integer cycles;
    integer bin_count;

    always @(posedge clk)
        if (rst)
            bin_count = 0;
        else if (dut.cmd_valid && dut.cmd_ready && dut.cmd_data[23:21] <= 3'd2)
            bin_count = bin_count + 1;

    // rows
    always @(posedge clk) begin
        if (rst) begin
            row_valid <= 1'b0;
            row_sent  <= 0;
        end else begin
            if (row_valid && row_ready) begin
                row_valid <= 1'b0;
                row_sent  <= row_sent + 1;
            end else if (!row_valid && row_sent < row_total) begin
                row_valid <= 1'b1;
                row_word  <= rows[row_sent + 1];
            end
        end
    end

    // records
    always @(posedge clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
            word_sent <= 0;
        end else begin
            if (rec_valid && rec_ready)
                word_sent <= word_sent + 1;
            if (!rec_valid || rec_ready) begin
                if ((rec_valid && rec_ready ? word_sent + 1 : word_sent) < word_total &&
                    (!STALLS || ($random(seed) & 7) != 0)) begin
                    rec_valid <= 1'b1;
                    rec_data  <= words[(rec_valid && rec_ready ? word_sent + 1 : word_sent) + 1];
                end else begin
                    rec_valid <= 1'b0;
                end
            end
        end
    end

    // top entries: the encoder's own entries of the row above
    reg  [149:0] store [0:255];
    reg          pending;
    reg  [7:0]   pending_x;
    integer      delay;
    integer      fill;

    initial begin
        for (fill = 0; fill < 256; fill = fill + 1)
            store[fill] = {5{30'h2AAAAAAA}};
    end

    always @(posedge clk) begin
        top_valid <= 1'b0;
        if (rst) begin
            pending <= 1'b0;
        end else begin
            if (top_request) begin
                if (pending) begin
                    $display("FAIL: second top request before the first was served");
                    entries_failed = entries_failed + 1;
                end
                pending   <= 1'b1;
                pending_x <= top_x;
                delay     <= STALLS ? ($random(seed) & 7) : 0;
            end else if (pending) begin
                if (delay == 0) begin
                    top_valid <= 1'b1;
                    top_entry <= store[pending_x];
                    pending   <= 1'b0;
                end else begin
                    delay <= delay - 1;
                end
            end
            if (entry_valid)
                store[entry_x] <= entry_data;
        end
    end

    // entries
    always @(posedge clk) begin
        if (!rst && entry_valid) begin
            if (entry_seen >= entry_total || entry_data !== expected[entry_seen + 1][149:0]) begin
                if (entries_failed < 10)
                    $display("entry %0d (x %0d) differs: got %038x expected %038x xor %038x", entry_seen, entry_x,
                             entry_data, expected[entry_seen + 1][149:0], entry_data ^ expected[entry_seen + 1][149:0]);
                entries_failed = entries_failed + 1;
            end else begin
                entries_passed = entries_passed + 1;
            end
            entry_seen = entry_seen + 1;
        end
    end

    // slice bytes
    always @(posedge clk) begin
        byte_ready <= !STALLS || ($random(seed) & 3) != 0;
        if (!rst && byte_valid && byte_ready) begin
            if (byte_seen >= byte_total || {byte_last, byte_data} !== slices[byte_seen + 1][8:0]) begin
                if (slice_errors < 3 && slices_failed < 5)
                    $display("byte %0d differs: got %b %02x, expected %03x", byte_seen, byte_last, byte_data,
                             slices[byte_seen + 1]);
                slice_errors = slice_errors + 1;
            end
            if (byte_last || (byte_seen < byte_total && slices[byte_seen + 1][8])) begin
                if (slice_errors == 0)
                    slices_passed = slices_passed + 1;
                else
                    slices_failed = slices_failed + 1;
                slice_errors = 0;
            end
            byte_seen = byte_seen + 1;
        end
    end

    // Bin trace in the format of encode_vectors.py --trace; the two can be
    // compared line by line (mvd lines may sit two bins apart).
`ifdef TRACE
    always @(posedge clk)
        if (dut.cmd_valid && dut.cmd_ready)
            case (dut.cmd_data[23:21])
                3'd0: $display("R %0d %0d", dut.cmd_data[9:1], dut.cmd_data[0]);
                3'd1: $display("B %0d", dut.cmd_data[0]);
                3'd2: $display("T %0d", dut.cmd_data[0]);
                default: ;
            endcase
    always @(posedge clk)
        if (dut.advance && dut.gen_state == dut.G_MVD && dut.count == 0)
            $display("M %0d", dut.mvd_neg ? -$signed({1'b0, dut.mvd_abs}) : $signed({1'b0, dut.mvd_abs}));
`endif

    initial begin
        seed = SEED;
        slices_passed = 0; slices_failed = 0; entries_passed = 0; entries_failed = 0;
        slice_errors = 0; byte_seen = 0; entry_seen = 0;
        byte_ready = 1'b0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        cycles = 0;
        while ((byte_seen < byte_total || !idle) && cycles < 20000000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (20) @(posedge clk);
        if (byte_seen != byte_total) begin
            $display("FAIL: %0d of %0d bytes after %0d cycles", byte_seen, byte_total, cycles);
            slices_failed = slices_failed + 1;
        end
        if (entry_seen != entry_total) begin
            $display("FAIL: %0d of %0d entries", entry_seen, entry_total);
            entries_failed = entries_failed + 1;
        end
        if (word_sent != word_total) begin
            $display("FAIL: %0d of %0d record words taken", word_sent, word_total);
            slices_failed = slices_failed + 1;
        end
        $display("encode: %0d rows, %0d record words, %0d bins, %0d cycles", row_total, word_total, bin_count, cycles);
        $display("slices %0d passed, %0d failed; entries %0d passed, %0d failed",
                 slices_passed, slices_failed, entries_passed, entries_failed);
        $display("%0d passed, %0d failed", slices_passed + entries_passed, slices_failed + entries_failed);
        if (slices_failed + entries_failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
