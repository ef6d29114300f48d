// Engine testbench: command streams from engine_vectors.py, random stalls on
// both sides, output compared byte for byte with the model.
`timescale 1ns/1ps
module tb_enc_engine;
    parameter VECTOR_DIR = "build/rtl-encode/engine/";
    parameter MEM_DIR    = "rtl/gen/";
    parameter SEED       = 1;
    parameter STALLS     = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg  [23:0] commands [0:262143];
    reg  [8:0]  expected [0:262143];
    integer     command_total, expected_total;

    reg         cmd_valid;
    wire        cmd_ready;
    reg  [23:0] cmd_data;
    wire        byte_valid;
    reg         byte_ready;
    wire [7:0]  byte_data;
    wire        byte_last;
    wire        idle;

    enc_engine #(.MEM_DIR(MEM_DIR)) dut (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
        .byte_last(byte_last), .idle(idle)
    );

    integer seed;
    integer sent, received, passed, failed, errors, slice_errors;
    integer cycles;

    // The first line of each file holds its entry count.
    reg [23:0] command_file [0:262144];
    reg [19:0] expected_file [0:262144];
    integer    index;

    initial begin
        command_file[0]  = 24'd0;
        expected_file[0] = 20'd0;
        $readmemh({VECTOR_DIR, "engine_commands.hex"}, command_file);
        $readmemh({VECTOR_DIR, "engine_expected.hex"}, expected_file);
        command_total  = command_file[0];
        expected_total = expected_file[0];
        for (index = 0; index < command_total; index = index + 1)
            commands[index] = command_file[index + 1];
        for (index = 0; index < expected_total; index = index + 1)
            expected[index] = expected_file[index + 1][8:0];
        if (command_total == 0 || expected_total == 0) begin
            $display("FAIL: no vectors in %s", VECTOR_DIR);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
    end

    // command side
    always @(posedge clk) begin
        if (rst) begin
            cmd_valid <= 1'b0;
            sent      <= 0;
        end else begin
            if (cmd_valid && cmd_ready)
                sent <= sent + 1;
            if (!cmd_valid || cmd_ready) begin
                if ((cmd_valid && cmd_ready ? sent + 1 : sent) < command_total && (!STALLS || ($random(seed) & 7) != 0)) begin
                    cmd_valid <= 1'b1;
                    cmd_data  <= commands[cmd_valid && cmd_ready ? sent + 1 : sent];
                end else begin
                    cmd_valid <= 1'b0;
                end
            end
        end
    end

    // byte side
    always @(posedge clk) begin
        byte_ready <= !STALLS || ($random(seed) & 3) != 0;
        if (!rst && byte_valid && byte_ready) begin
            if (received >= expected_total || {byte_last, byte_data} !== expected[received]) begin
                if (errors < 10)
                    $display("mismatch at byte %0d: got %b %02x, expected %03x", received, byte_last,
                             byte_data, received < expected_total ? expected[received] : 9'h000);
                errors = errors + 1;
                slice_errors = slice_errors + 1;
            end
            if (byte_last) begin
                if (slice_errors == 0)
                    passed = passed + 1;
                else
                    failed = failed + 1;
                slice_errors = 0;
            end
            received = received + 1;
        end
    end

    // The range stage relies on rangeTabLPS[s][q] <= 144 + 32q for s < 63.
    reg [7:0] range_lps [0:255];
    integer   state_index;
    integer   bound_errors;
    initial begin
        bound_errors = 0;
        $readmemh({MEM_DIR, "range_lps.mem"}, range_lps);
        for (state_index = 0; state_index < 252; state_index = state_index + 1)
            if (range_lps[state_index] === 8'hxx || range_lps[state_index] > 144 + 32 * (state_index % 4))
                bound_errors = bound_errors + 1;
    end

    initial begin
        seed = SEED;
        passed = 0; failed = 0; errors = 0; slice_errors = 0; received = 0;
        byte_ready = 1'b0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        cycles = 0;
        while (received < expected_total && cycles < 4000000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (50) @(posedge clk);
        if (received != expected_total) begin
            $display("FAIL: %0d of %0d bytes after %0d cycles", received, expected_total, cycles);
            failed = failed + 1;
        end
        if (bound_errors != 0) begin
            $display("FAIL: %0d rangeTabLPS entries above 144 + 32q", bound_errors);
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        if (!idle) begin
            $display("FAIL: engine not idle at the end");
            failed = failed + 1;
        end
        $display("engine: %0d commands in %0d cycles", command_total, cycles);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
