// QSPI host model, mode 0, for the register port
`timescale 1ns / 1ps

module qspi_bfm (
    output reg        sclk,
    output reg        cs_n,
    output reg  [3:0] io_out,
    output reg        io_oe,
    input  wire [3:0] io_in
);

    // half the SCLK period in ns, 40 for the fastest rate (12.5 MHz)
    real half_period;
    // gap with CS# high between transactions
    real gap;

    reg [31:0] burst [0:63];

    initial begin
        half_period = 40.0;
        gap         = 100.0;
        sclk        = 1'b0;
        cs_n        = 1'b1;
        io_out      = 4'h0;
        io_oe       = 1'b0;
    end

    task set_rate_mhz(input real mhz);
        begin
            half_period = 500.0 / mhz;
        end
    endtask

    // host drives while SCLK is low, the gateway samples on the rise
    task clock_out(input [3:0] nibble);
        begin
            io_out = nibble;
            io_oe  = 1'b1;
            #(half_period);
            sclk = 1'b1;
            #(half_period);
            sclk = 1'b0;
        end
    endtask

    // host samples on the rise
    task clock_in(output [3:0] nibble);
        begin
            #(half_period);
            sclk   = 1'b1;
            nibble = io_in;
            #(half_period);
            sclk = 1'b0;
        end
    endtask

    task start(input [7:0] command, input [15:0] address);
        integer i;
        begin
            #(gap);
            cs_n = 1'b0;
            #(half_period);
            clock_out(command[7:4]);
            clock_out(command[3:0]);
            for (i = 3; i >= 0; i = i - 1)
                clock_out(address[i*4 +: 4]);
        end
    endtask

    task finish;
        begin
            io_oe = 1'b0;
            #(half_period);
            cs_n = 1'b1;
        end
    endtask

    task send_word(input [31:0] data, input integer nibbles);
        integer i;
        begin
            for (i = 7; i >= 8 - nibbles; i = i - 1)
                clock_out(data[i*4 +: 4]);
        end
    endtask

    task receive_word(output [31:0] data);
        integer i;
        reg [3:0] nibble;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                clock_in(nibble);
                data[i*4 +: 4] = nibble;
            end
        end
    endtask

    task write_burst(input [15:0] address, input integer count);
        integer word;
        begin
            start(8'h02, address);
            for (word = 0; word < count; word = word + 1)
                send_word(burst[word], 8);
            finish;
        end
    endtask

    task read_burst(input [15:0] address, input integer count);
        integer word, i;
        reg [3:0] nibble;
        begin
            start(8'h0B, address);
            io_oe = 1'b0;
            for (i = 0; i < 4; i = i + 1)
                clock_in(nibble);
            for (word = 0; word < count; word = word + 1)
                receive_word(burst[word]);
            finish;
        end
    endtask

    task write_word(input [15:0] address, input [31:0] data);
        begin
            burst[0] = data;
            write_burst(address, 1);
        end
    endtask

    task read_word(input [15:0] address, output [31:0] data);
        begin
            read_burst(address, 1);
            data = burst[0];
        end
    endtask

    // a write whose word is cut short after the given number of nibbles
    task write_cut(input [15:0] address, input [31:0] data, input integer nibbles);
        begin
            start(8'h02, address);
            send_word(data, nibbles);
            finish;
        end
    endtask

    // any command byte, followed by one data word
    task raw_command(input [7:0] command, input [15:0] address, input [31:0] data);
        begin
            start(command, address);
            send_word(data, 8);
            finish;
        end
    endtask

endmodule
