// Receive clock presence, seen from clk_sys through a toggle synchronizer
module clock_presence #(
    parameter TIMEOUT = 15,
    parameter ARM     = 15
) (
    input  wire probe_clk,
    input  wire clk,
    input  wire rst,
    output reg  present
);

    // The divider runs without a reset because the probe clock has no
    // domain reset of its own before it is known to be present.
    reg [2:0] divider;
    initial divider = 3'd0;

    always @(posedge probe_clk)
        divider <= divider + 1'b1;

    // divider[2] changes every four probe cycles, every 32 ns at 125 MHz
    wire toggle_seen;
    reg  toggle_last;
    cdc_sync_bit sync_toggle (.clk(clk), .d(divider[2]), .q(toggle_seen));

    reg [3:0] idle;
    reg [3:0] edges;

    always @(posedge clk) begin
        if (rst) begin
            toggle_last <= 1'b0;
            idle        <= 4'd0;
            edges       <= 4'd0;
            present     <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last) begin
                idle <= 4'd0;
                if (edges == ARM)
                    present <= 1'b1;
                else
                    edges <= edges + 1'b1;
            end else if (idle == TIMEOUT) begin
                present <= 1'b0;
                edges   <= 4'd0;
            end else begin
                idle <= idle + 1'b1;
            end
        end
    end

endmodule
