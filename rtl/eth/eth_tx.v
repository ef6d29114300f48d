// RGMII transmit MAC for two frame sources. Between frames it picks the next
// source in round robin, sends the preamble and SFD, streams the frame a byte
// per cycle, pads it to 60 bytes, appends the FCS and keeps a 12-byte gap.
// The sources must deliver a started frame without gaps. A missing byte is
// sent as a transmit error, so the receiver drops the frame.
module eth_tx (
    input  wire        clk,
    input  wire        clk_90,
    input  wire        rst,

    input  wire [1:0]  frame_valid,
    output wire [1:0]  frame_ready,
    input  wire [15:0] frame_data,
    input  wire [1:0]  frame_last,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    output reg         ev_frame
);

    localparam T_IDLE     = 3'd0;
    localparam T_PREAMBLE = 3'd1;
    localparam T_SFD      = 3'd2;
    localparam T_DATA     = 3'd3;
    localparam T_PAD      = 3'd4;
    localparam T_FCS      = 3'd5;

    localparam [3:0] GAP_BYTES = 4'd12;

    reg  [2:0]  tx_state;
    reg         source;
    reg  [3:0]  counter;
    reg  [5:0]  frame_bytes;
    reg  [31:0] crc;
    reg  [7:0]  out_byte;
    reg         out_enable;
    reg         out_error;

    wire        in_valid = frame_valid[source];
    wire [7:0]  in_data  = frame_data[source*8 +: 8];
    wire        in_last  = frame_last[source];

    assign frame_ready = tx_state == T_DATA && !rst ? (2'b01 << source) : 2'b00;

    reg  [7:0]  crc_byte;
    wire [31:0] crc_next;

    eth_crc32 tx_crc (.crc_in(crc), .data(crc_byte), .crc_out(crc_next));

    always @(*)
        crc_byte = tx_state == T_DATA ? in_data : 8'h00;

    // DDR outputs, low nibble and TX_EN first
    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : txd_ddr
            ODDRX1F txd_drive (
                .D0(out_byte[pin]), .D1(out_byte[pin+4]), .SCLK(clk), .RST(1'b0), .Q(rgmii_txd[pin])
            );
        end
    endgenerate

    ODDRX1F ctl_drive (
        .D0(out_enable), .D1(out_enable ^ out_error), .SCLK(clk), .RST(1'b0), .Q(rgmii_tx_ctl)
    );

    // The clock leaves through the same cell type as the data, a quarter
    // period later, so the PHY sees it centered in each data half.
    ODDRX1F txc_drive (
        .D0(1'b1), .D1(1'b0), .SCLK(clk_90), .RST(1'b0), .Q(rgmii_txc)
    );

    wire padded = frame_bytes >= 6'd59;

    always @(posedge clk) begin
        ev_frame <= 1'b0;
        if (rst) begin
            tx_state   <= T_IDLE;
            source     <= 1'b1;
            counter    <= GAP_BYTES;
            out_byte   <= 8'h00;
            out_enable <= 1'b0;
            out_error  <= 1'b0;
        end else begin
            out_byte   <= 8'h00;
            out_enable <= 1'b0;
            out_error  <= 1'b0;

            case (tx_state)
                T_IDLE:
                    if (counter != 4'd0) begin
                        counter <= counter - 1'b1;
                    end else if (frame_valid != 2'b00) begin
                        source     <= frame_valid[!source] ? !source : source;
                        counter    <= 4'd6;
                        out_byte   <= 8'h55;
                        out_enable <= 1'b1;
                        tx_state   <= T_PREAMBLE;
                    end

                T_PREAMBLE: begin
                    out_byte   <= 8'h55;
                    out_enable <= 1'b1;
                    counter    <= counter - 1'b1;
                    if (counter == 4'd1)
                        tx_state <= T_SFD;
                end

                T_SFD: begin
                    out_byte    <= 8'hD5;
                    out_enable  <= 1'b1;
                    frame_bytes <= 6'd0;
                    crc         <= 32'hFFFFFFFF;
                    tx_state    <= T_DATA;
                end

                T_DATA: begin
                    out_enable <= 1'b1;
                    if (in_valid) begin
                        out_byte <= in_data;
                        crc      <= crc_next;
                        if (!padded)
                            frame_bytes <= frame_bytes + 1'b1;
                        if (in_last) begin
                            counter  <= 4'd0;
                            tx_state <= padded ? T_FCS : T_PAD;
                        end
                    end else begin
                        out_error <= 1'b1;
                    end
                end

                T_PAD: begin
                    out_enable  <= 1'b1;
                    crc         <= crc_next;
                    frame_bytes <= frame_bytes + 1'b1;
                    if (padded)
                        tx_state <= T_FCS;
                end

                // the FCS goes out low byte first, picked by the byte count
                default: begin
                    out_byte   <= ~crc[counter[1:0]*8 +: 8];
                    out_enable <= 1'b1;
                    counter    <= counter + 1'b1;
                    if (counter == 4'd3) begin
                        counter  <= GAP_BYTES;
                        ev_frame <= 1'b1;
                        tx_state <= T_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
