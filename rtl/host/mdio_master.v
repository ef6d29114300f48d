// Clause 22 MDIO master, MDC at clk_host / 20
module mdio_master (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,
    output reg         read_done,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    localparam HALF_PERIOD = 10;
    localparam FRAME_BITS  = 64;

    wire mdio_sync;
    cdc_sync_bit sync_mdio (.clk(clk), .d(mdio_in), .q(mdio_sync));

    reg  [4:0]  tick;
    reg  [6:0]  bit_index;
    reg  [63:0] frame;
    reg         reading;

    // preamble, start, opcode, addresses, turnaround, data
    wire [63:0] new_frame = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01,
                             phy_address, register_address,
                             read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};

    always @(posedge clk) begin
        read_done <= 1'b0;

        if (rst) begin
            busy      <= 1'b0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
            read_data <= 16'd0;
            tick      <= 5'd0;
            bit_index <= 7'd0;
            reading   <= 1'b0;
        end else if (!busy) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                frame     <= new_frame;
                reading   <= read;
                tick      <= 5'd0;
                bit_index <= 7'd0;
            end
        end else begin
            tick <= (tick == 2 * HALF_PERIOD - 1) ? 5'd0 : tick + 1'b1;

            // falling edge: present the next bit
            if (tick == 5'd0) begin
                mdc      <= 1'b0;
                mdio_out <= frame[63];
                mdio_oe  <= !(reading && bit_index >= 7'd46);
                frame    <= {frame[62:0], 1'b1};
            end

            // rising edge: the PHY drove this bit after the previous rising
            // edge, so the synchronized copy from two cycles ago is stable
            if (tick == HALF_PERIOD) begin
                mdc <= 1'b1;
                if (reading && bit_index >= 7'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            if (tick == 2 * HALF_PERIOD - 1) begin
                bit_index <= bit_index + 1'b1;
                if (bit_index == FRAME_BITS - 1) begin
                    busy      <= 1'b0;
                    mdc       <= 1'b0;
                    mdio_oe   <= 1'b0;
                    read_done <= reading;
                end
            end
        end
    end

endmodule
