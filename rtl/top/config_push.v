// Sends a register bundle to another domain after each change
module config_push #(
    parameter WIDTH = 32
) (
    input  wire             sclk,
    input  wire             srst,
    input  wire             changed,
    input  wire [WIDTH-1:0] sdata,

    input  wire             dclk,
    input  wire             drst,
    output wire [WIDTH-1:0] ddata
);

    // A change during a transfer leaves the flag set, so the newest values
    // always follow.
    reg  dirty;
    wire ready;
    wire delivered;

    always @(posedge sclk) begin
        if (srst)
            dirty <= 1'b1;
        else
            dirty <= changed || (dirty && !ready);
    end

    cdc_handshake #(.WIDTH(WIDTH)) crossing (
        .sclk(sclk), .srst(srst), .svalid(dirty), .sready(ready), .sdata(sdata),
        .dclk(dclk), .drst(drst), .dvalid(delivered), .ddata(ddata)
    );

endmodule
