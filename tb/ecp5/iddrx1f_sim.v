// Simulation model of the ECP5 IDDRX1F

// The primitive keeps its vendor name, so the file name cannot match it.
// verilator lint_off DECLFILENAME
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // Q0 is the bit taken on a rising edge and Q1 the bit taken on the
    // falling edge after it. Both appear together on the next rising edge.
    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK) rise_sample <= D;
    always @(negedge SCLK) fall_sample <= D;

    always @(posedge SCLK) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

endmodule
