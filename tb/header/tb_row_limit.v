// Row bit limit of every source height: one SPS per height, then the limit the parser gets;
// the slice bin limit of every height in the table that fills the parameter words
`timescale 1ns / 1ps

module tb_row_limit;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg          rst = 1'b1;
    integer      passed = 0;
    integer      failed = 0;

    reg          desc_valid = 1'b0;
    reg  [74:0]  desc_data = 75'd0;
    wire         desc_ready;
    reg          hdr_valid = 1'b0;
    reg  [7:0]   hdr_data = 8'd0;
    reg          hdr_last = 1'b0;
    wire         hdr_ready;
    wire         release_valid;
    wire [3:0]   release_source;
    wire [20:0]  release_addr;
    wire [319:0] cfg_row_bit_limit;
    wire         layout_commit_ack;
    wire [5:0]   job_valid;
    wire [191:0] job_data;
    wire [5:0]   job_last;
    wire [1:0]   mfrag_valid;
    wire [63:0]  mfrag_data;
    wire [1:0]   mfrag_last;
    wire [47:0]  source_state;
    wire [255:0] source_last_picture;
    wire [15:0]  ev_late;
    wire [15:0]  ev_decode_error;

    header_unit dut (
        .clk(clk), .rst(rst), .rst_keep(rst),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data), .hdr_last(hdr_last),
        .parser_flush(1'b0), .idr_request(2'b00),
        .release_valid(release_valid), .release_ready(1'b1),
        .release_source(release_source), .release_addr(release_addr),
        .cfg_row_bit_limit(cfg_row_bit_limit),
        .layout_commit_req(1'b0), .layout_commit_ack(layout_commit_ack),
        .layout_shadow(1152'd0),
        .cfg_picture_period(32'd3000000), .cfg_late_j(32'd450000),
        .job_valid(job_valid), .job_ready(6'b111111), .job_data(job_data), .job_last(job_last),
        .job_cut(),
        .row_done(6'd0), .seg_error_valid(6'd0), .seg_error_source(24'd0),
        .mfrag_valid(mfrag_valid), .mfrag_ready(2'b11), .mfrag_data(mfrag_data),
        .mfrag_last(mfrag_last),
        .source_state(source_state), .source_last_picture(source_last_picture),
        .ev_late(ev_late), .ev_decode_error(ev_decode_error)
    );

    reg  [8*96-1:0] file_name;
    integer      file;
    integer      status;
    integer      source;
    integer      height;
    integer      expected;
    integer      share;
    integer      slice_bins;
    integer      count;
    reg  [1023:0] bytes;
    integer      n;
    integer      wait_cycles;
    integer      heights = 0;
    integer      share_differs = 0;
    integer      wide_bins = 0;
    reg  [19:0]  limit;
    reg  [17:0]  bin_limit;

    initial begin
        if (!$value$plusargs("limits=%s", file_name)) begin
            $display("FAIL: no +limits=FILE given");
            $fatal(1, "no limits");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s", file_name);
            $fatal(1, "no limits");
        end

        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        repeat (40) @(posedge clk);
        #1;

        status = $fscanf(file, "%d %d %d %d %d %d %h", source, height, expected, share, slice_bins, count, bytes);
        while (status == 7) begin
            heights = heights + 1;
            if (expected != share)
                share_differs = share_differs + 1;
            if (slice_bins > 65535)
                wide_bins = wide_bins + 1;

            // The bin limit reaches a job only for a source picture, so every height is
            // read from the table here. The job words of the heights that the model's
            // cases use are compared by tb_header_unit.
            bin_limit = dut.limit_table[256 + height];
            if (bin_limit == slice_bins[17:0]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: height %0d gives a bin limit of %0d, floor(1.4 R(h)) is %0d", height,
                         bin_limit, slice_bins);
            end

            // SPS descriptor: header NAL unit, type 7, picture 0, row 0, length in bytes.
            // Inputs change 1 ns after a rising edge and ready is sampled at the falling
            // edge, so both simulators see the same transfers.
            desc_data  = {count[16:0], 23'd0, 8'd0, 16'd0, 5'd7, 1'b1, 1'b0, source[3:0]};
            desc_valid = 1'b1;
            @(negedge clk);
            while (!desc_ready)
                @(negedge clk);
            @(posedge clk);
            #1 desc_valid = 1'b0;

            for (n = 0; n < count; n = n + 1) begin
                hdr_data  = bytes[(count - 1 - n)*8 +: 8];
                hdr_last  = n == count - 1;
                hdr_valid = 1'b1;
                @(negedge clk);
                while (!hdr_ready)
                    @(negedge clk);
                @(posedge clk);
                #1;
            end
            hdr_valid = 1'b0;

            // parse, then the table read
            wait_cycles = 0;
            limit = cfg_row_bit_limit[source*20 +: 20];
            while (limit != expected[19:0] && wait_cycles < 600) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
                limit = cfg_row_bit_limit[source*20 +: 20];
            end
            // a settled limit must stay
            repeat (200) @(posedge clk);
            limit = cfg_row_bit_limit[source*20 +: 20];
            if (limit == expected[19:0]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: height %0d on source %0d gives %0d bits, R(h) is %0d", height, source,
                         limit, expected);
            end
            status = $fscanf(file, "%d %d %d %d %d %d %h", source, height, expected, share, slice_bins, count, bytes);
        end
        $fclose(file);

        // every height from 1 to 255, the cap binding somewhere and a bin limit above 16 bits
        if (heights != 255 || share_differs == 0 || wide_bins == 0) begin
            failed = failed + 1;
            $display("FAIL: %0d heights read, %0d where the chain cap binds, %0d bin limits above 16 bits",
                     heights, share_differs, wide_bins);
        end
        $display("row limit: %0d heights, chain cap binds for %0d, bin limit above 16 bits for %0d",
                 heights, share_differs, wide_bins);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
