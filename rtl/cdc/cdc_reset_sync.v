// Reset synchronizer: asynchronous assert, synchronous release
module cdc_reset_sync #(
    parameter HOLD = 16
) (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    // The release is stretched to HOLD cycles so that every FIFO partner
    // domain sees the reset through its own two-flop synchronizer.
    (* keep *) reg  [HOLD-1:0] cdc_reset_chain;

    always @(posedge clk or posedge arst) begin
        if (arst)
            cdc_reset_chain <= {HOLD{1'b1}};
        else
            cdc_reset_chain <= {cdc_reset_chain[HOLD-2:0], 1'b0};
    end

    assign rst = cdc_reset_chain[HOLD-1];

endmodule
