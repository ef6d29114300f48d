// Simulation model of the ECP5 ODDRX1F

// The primitive keeps its vendor name, so the file name cannot match it.
// verilator lint_off DECLFILENAME
module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    // D0 and D1 are taken on the rising edge. D0 is driven while SCLK is
    // high and D1 while it is low.
    reg first;
    reg second;

    always @(posedge SCLK) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
