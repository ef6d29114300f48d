// Cell models against the RTL: cells_probe and its synthesized netlist side by side
`timescale 1ns / 1ps

module tb_cells;

    localparam integer CYCLES = 20000;
    localparam integer WARMUP = 16;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         srst = 1'b1;
    reg         enable = 1'b0;
    reg         write = 1'b0;
    reg  [15:0] a = 16'd0;
    reg  [15:0] b = 16'd0;
    reg  [13:0] write_address = 14'd0;
    reg  [13:0] read_address = 14'd0;
    reg  [35:0] data = 36'd0;
    reg  [3:0]  byte_enable = 4'd0;
    wire [319:0] expected;
    wire [319:0] actual;
    tri1         reference_buffer;
    tri1         reference_tristate;
    tri1         netlist_buffer;
    tri1         netlist_tristate;

    always #5 clk = !clk;

    cells_probe reference (
        .clk(clk), .rst(rst), .srst(srst), .enable(enable), .write(write), .a(a), .b(b),
        .write_address(write_address), .read_address(read_address), .data(data),
        .byte_enable(byte_enable), .pad_buffer(reference_buffer),
        .pad_tristate(reference_tristate), .result(expected)
    );

    cells_probe_netlist netlist (
        .clk(clk), .rst(rst), .srst(srst), .enable(enable), .write(write), .a(a), .b(b),
        .write_address(write_address), .read_address(read_address), .data(data),
        .byte_enable(byte_enable), .pad_buffer(netlist_buffer),
        .pad_tristate(netlist_tristate), .result(actual)
    );

    // Addresses come mostly from a few hot words, so that reads meet writes
    // to the same word often, and now and then from anywhere.
    reg [13:0] hot [0:3];

    function [13:0] pick_address(input integer draw);
        begin
            pick_address = draw[4:3] == 2'd0 ? $random : hot[draw[1:0]];
        end
    endfunction

    integer cycle;
    integer passed = 0;
    integer failed = 0;

    initial begin
        hot[0] = $random;
        hot[1] = $random;
        hot[2] = hot[0] ^ 14'h1;
        hot[3] = hot[0] ^ 14'h10;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= WARMUP) begin
                if (actual === expected && netlist_tristate === reference_tristate
                    && netlist_buffer === reference_buffer) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("FAIL: cycle %0d: netlist %h, RTL %h, differing bits %h", cycle,
                                 actual, expected, actual ^ expected);
                end
            end

            rst           = cycle < 2 || $random % 500 == 0;
            srst          = cycle < 4 || $random % 50 == 0;
            enable        = cycle < 8 ? cycle[0] : $random;
            write         = $random;
            a             = $random;
            b             = $random;
            write_address = pick_address($random);
            read_address  = pick_address($random);
            data          = {$random, $random};
            byte_enable   = $random;
        end

        $display("tb_cells: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_cells failed");
        $finish;
    end

endmodule
