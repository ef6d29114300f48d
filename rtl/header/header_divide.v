// Restoring divider, one quotient bit per cycle
module header_divide (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [31:0] dividend,
    input  wire [9:0]  divisor,
    output reg         busy,
    output reg  [31:0] quotient
);

    reg [9:0]  remainder;
    reg [9:0]  divisor_q;
    reg [5:0]  count;

    wire [10:0] shifted    = {remainder, quotient[31]};
    wire [10:0] difference = shifted - {1'b0, divisor_q};
    wire        fits       = !difference[10];

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start && !busy) begin
            busy      <= 1'b1;
            quotient  <= dividend;
            divisor_q <= divisor;
            remainder <= 10'd0;
            count     <= 6'd0;
        end else if (busy) begin
            remainder <= fits ? difference[9:0] : shifted[9:0];
            quotient  <= {quotient[30:0], fits};
            count     <= count + 1'b1;
            if (count == 6'd31)
                busy <= 1'b0;
        end
    end

endmodule
