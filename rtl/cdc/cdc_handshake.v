// One-word transfer between clocks with a two-phase toggle handshake.
// The word is captured into a source register and held there until the
// destination has taken it, so the data bits never change while they cross.
module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             sclk,
    input  wire             srst,
    input  wire             svalid,
    output wire             sready,
    input  wire [WIDTH-1:0] sdata,

    input  wire             dclk,
    input  wire             drst,
    output reg              dvalid,
    output reg  [WIDTH-1:0] ddata
);

    reg              request;
    (* keep *) reg [WIDTH-1:0] cdc_hold;
    reg              taken;
    wire             acknowledge;
    wire             request_seen;
    wire             srst_at_d;
    wire             drst_at_s;

    // each side resets with the other
    cdc_sync_bit sync_srst (.clk(dclk), .d(srst), .q(srst_at_d));
    cdc_sync_bit sync_drst (.clk(sclk), .d(drst), .q(drst_at_s));

    wire s_reset = srst | drst_at_s;
    wire d_reset = drst | srst_at_d;

    // source side
    assign sready = !s_reset && (request == acknowledge);

    always @(posedge sclk) begin
        if (s_reset) begin
            request <= 1'b0;
        end else if (svalid && sready) begin
            cdc_hold    <= sdata;
            request <= !request;
        end
    end

    cdc_sync_bit sync_request (.clk(dclk), .d(request), .q(request_seen));
    cdc_sync_bit sync_ack     (.clk(sclk), .d(taken),   .q(acknowledge));

    // destination side
    always @(posedge dclk) begin
        dvalid <= 1'b0;
        if (d_reset) begin
            taken <= 1'b0;
        end else if (request_seen != taken) begin
            ddata  <= cdc_hold;
            dvalid <= 1'b1;
            taken  <= request_seen;
        end
    end

endmodule
