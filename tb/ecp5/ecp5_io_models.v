// Simulation models of the ECP5 I/O register cells and the BB pad buffer.
// Register outputs reach the pad after the clock-to-out given with
// +io_tco=<ns> (default 0).
`timescale 1ns / 1ps

// The primitives keep their vendor names, so the file name cannot match them,
// and the clock-to-out is a run-time setting.
// verilator lint_off DECLFILENAME
// verilator lint_off ZERODLY

module ecp5_io_delay;
    real tco;
    initial begin
        if (!$value$plusargs("io_tco=%f", tco))
            tco = 0.0;
    end
endmodule

module OFS1P3IX (input wire D, input wire SP, input wire SCLK, input wire CD, output reg Q);
    ecp5_io_delay io ();
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD || SP)
            Q <= #(io.tco) (D && !CD);
endmodule

module OFS1P3JX (input wire D, input wire SP, input wire SCLK, input wire PD, output reg Q);
    ecp5_io_delay io ();
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD || SP)
            Q <= #(io.tco) (D || PD);
endmodule

module IFS1P3IX (input wire D, input wire SP, input wire SCLK, input wire CD, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

module BB (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
