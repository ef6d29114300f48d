// Level synchronizer
module cdc_sync_bit #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Bit 0 is the crossing flop; the crossing checks find it by name.
    (* keep *) reg [STAGES-1:0] cdc_meta;

    always @(posedge clk)
        cdc_meta <= {cdc_meta[STAGES-2:0], d};

    assign q = cdc_meta[STAGES-1];

endmodule
