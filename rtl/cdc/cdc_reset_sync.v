// Reset synchronizer: asynchronous assert, synchronous release, one copy per unit
module cdc_reset_sync #(
    parameter HOLD   = 16,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              arst,
    output wire [COPIES-1:0] rst
);

    // The release is stretched to HOLD cycles so that every FIFO partner
    // domain sees the reset through its own two-flop synchronizer.
    (* keep *) reg  [HOLD-3:0] cdc_reset_chain;

    always @(posedge clk or posedge arst) begin
        if (arst)
            cdc_reset_chain <= {(HOLD-2){1'b1}};
        else
            cdc_reset_chain <= {cdc_reset_chain[HOLD-4:0], 1'b0};
    end

    // The last two stages are repeated for each unit, so that no reset net
    // has to span the device and the placer can put each copy between the
    // chain and its loads. The always blocks are kept, because synthesis
    // would otherwise merge the identical copies again.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
            reg [1:0] cdc_reset_chain_copy;

            (* keep *)
            always @(posedge clk or posedge arst) begin
                if (arst)
                    cdc_reset_chain_copy <= 2'b11;
                else
                    cdc_reset_chain_copy <= {cdc_reset_chain_copy[0], cdc_reset_chain[HOLD-3]};
            end

            assign rst[copy] = cdc_reset_chain_copy[1];
        end
    endgenerate

endmodule
