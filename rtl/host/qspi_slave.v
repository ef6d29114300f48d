// QSPI register slave, mode 0, four data lines.
// The pins are oversampled by clk_host through two-flop synchronizers, so the
// slave needs no SCLK clock domain. A transaction is a command byte, a 16-bit
// word address and 32-bit data words. Reads are fetched one word ahead, so
// each nibble can be driven as soon as the host has sampled the one before.
module qspi_slave (
    input  wire        clk,
    input  wire        rst,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    output reg         write_valid,
    output wire [15:0] write_address,
    output reg  [31:0] write_data,

    output reg         fetch_valid,
    output wire [15:0] fetch_address,
    input  wire [31:0] fetch_data,
    output reg         load_valid
);

    localparam COMMAND_WRITE = 8'h02;
    localparam COMMAND_READ  = 8'h0B;

    localparam PHASE_COMMAND = 3'd0;
    localparam PHASE_ADDRESS = 3'd1;
    localparam PHASE_WAIT    = 3'd2;
    localparam PHASE_DATA    = 3'd3;
    localparam PHASE_IGNORE  = 3'd4;

    // pin synchronizers
    wire       sclk_sync;
    wire       cs_n_sync;
    wire [3:0] io_sync;

    cdc_sync_bit sync_sclk (.clk(clk), .d(qspi_sclk), .q(sclk_sync));
    cdc_sync_bit sync_cs_n (.clk(clk), .d(qspi_cs_n), .q(cs_n_sync));

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : sync_io
            cdc_sync_bit sync_line (.clk(clk), .d(qspi_io_in[line]), .q(io_sync[line]));
        end
    endgenerate

    reg sclk_last;
    always @(posedge clk) begin
        if (rst)
            sclk_last <= 1'b0;
        else
            sclk_last <= sclk_sync;
    end

    wire rise = sclk_sync && !sclk_last && !cs_n_sync;

    // transaction state
    reg  [2:0]  phase;
    reg  [2:0]  nibble;
    reg         reading;
    reg  [31:0] shift_in;
    reg  [31:0] shift_out;
    reg         drive;

    // one word address serves both directions, since a transaction either
    // writes or reads
    reg  [15:0] address;

    assign write_address = address;
    assign fetch_address = address;

    wire [31:0] shifted = {shift_in[27:0], io_sync};

    always @(posedge clk) begin
        write_valid <= 1'b0;
        fetch_valid <= 1'b0;
        load_valid  <= 1'b0;

        if (rst || cs_n_sync) begin
            phase   <= PHASE_COMMAND;
            nibble  <= 3'd0;
            reading <= 1'b0;
            drive   <= 1'b0;
        end else if (rise) begin
            shift_in <= shifted;
            nibble   <= nibble + 1'b1;

            case (phase)
                PHASE_COMMAND:
                    if (nibble == 3'd1) begin
                        nibble <= 3'd0;
                        if (shifted[7:0] == COMMAND_WRITE) begin
                            phase <= PHASE_ADDRESS;
                        end else if (shifted[7:0] == COMMAND_READ) begin
                            phase   <= PHASE_ADDRESS;
                            reading <= 1'b1;
                        end else begin
                            phase <= PHASE_IGNORE;
                        end
                    end

                PHASE_ADDRESS:
                    if (nibble == 3'd3) begin
                        nibble      <= 3'd0;
                        address     <= shifted[15:0];
                        fetch_valid <= reading;
                        phase       <= reading ? PHASE_WAIT : PHASE_DATA;
                    end

                PHASE_WAIT:
                    if (nibble == 3'd3) begin
                        nibble <= 3'd0;
                        phase  <= PHASE_DATA;
                    end

                PHASE_DATA:
                    if (nibble == 3'd7) begin
                        nibble <= 3'd0;
                        if (!reading) begin
                            write_valid   <= 1'b1;
                            write_data    <= shifted;
                        end
                    end

                default: ;
            endcase
        end

        if (write_valid)
            address <= address + 1'b1;

        // read data: the word is loaded on the last wait clock and after each
        // eighth data nibble, and the next word is fetched as it is loaded
        if (!rst && !cs_n_sync && rise && reading) begin
            if ((phase == PHASE_WAIT && nibble == 3'd3) ||
                (phase == PHASE_DATA && nibble == 3'd7)) begin
                shift_out     <= fetch_data;
                drive         <= 1'b1;
                load_valid    <= 1'b1;
                fetch_valid   <= 1'b1;
                address       <= address + 1'b1;
            end else if (phase == PHASE_DATA) begin
                shift_out <= {shift_out[27:0], 4'b0000};
            end
        end
    end

    // CS# high releases the lines at once, without the synchronizer delay.
    assign qspi_io_oe  = drive && !qspi_cs_n;
    assign qspi_io_out = shift_out[31:28];

endmodule
