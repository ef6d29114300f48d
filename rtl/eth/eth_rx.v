// RGMII receive MAC. The receive clock domain captures the DDR pins, finds the
// SFD, checks the FCS and the length, and passes every byte with start and end
// marks through a small clock-crossing FIFO. In clk_sys the bytes go into a
// frame buffer that commits a frame only when its end mark says it was good
// and it fitted, so the parser sees whole good frames (FCS removed) or nothing.
// Each frame's length comes with every one of its bytes.
module eth_rx #(
    parameter BUFFER_LOG2 = 12,
    parameter FRAMES_LOG2 = 5
) (
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    input  wire       rx_rst,

    input  wire       clk_sys,
    input  wire       sys_rst,
    output wire       rx_valid,
    input  wire       rx_ready,
    output wire [7:0] rx_data,
    output wire       rx_last,
    output wire [10:0] rx_length,

    output reg        ev_frame,
    output reg        ev_fcs_error,
    output reg        ev_dropped
);

    localparam MIN_FRAME = 11'd64;
    localparam MAX_FRAME = 11'd1522;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam STATUS_GOOD = 2'd0;
    localparam STATUS_BAD  = 2'd1;
    localparam STATUS_LOST = 2'd2;

    // DDR capture
    // RXC reaches the IDDRX1F over the primary clock network about 1 ns after
    // the data, which would eat the hold side of the window that the PHY
    // centres. SCLK_CENTERED delays each data pin by the preset that balances
    // that path.
    wire [3:0] rxd_delayed;
    wire       ctl_delayed;
    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       ctl_rise;
    wire       ctl_fall;

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : rxd_ddr
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) rxd_delay (
                .A(rgmii_rxd[pin]), .Z(rxd_delayed[pin])
            );
            IDDRX1F rxd_capture (
                .D(rxd_delayed[pin]), .SCLK(rgmii_rxc), .RST(1'b0),
                .Q0(rxd_rise[pin]), .Q1(rxd_fall[pin])
            );
        end
    endgenerate

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) ctl_delay (
        .A(rgmii_rx_ctl), .Z(ctl_delayed)
    );
    IDDRX1F ctl_capture (
        .D(ctl_delayed), .SCLK(rgmii_rxc), .RST(1'b0),
        .Q0(ctl_rise), .Q1(ctl_fall)
    );

    reg [7:0] line_byte;
    reg       line_dv;
    reg       line_er;

    always @(posedge rgmii_rxc) begin
        line_byte <= {rxd_fall, rxd_rise};
        line_dv   <= ctl_rise;
        line_er   <= ctl_rise ^ ctl_fall;
    end

    // receive state machine
    localparam RX_WAIT_IDLE = 2'd0;
    localparam RX_IDLE      = 2'd1;
    localparam RX_PREAMBLE  = 2'd2;
    localparam RX_FRAME     = 2'd3;

    reg  [1:0]  rx_state;
    reg  [10:0] frame_length;
    reg  [31:0] frame_crc;
    reg         frame_error;
    reg         frame_lost;
    reg         frame_first;
    wire [31:0] frame_crc_next;

    eth_crc32 rx_crc (.crc_in(frame_crc), .data(line_byte), .crc_out(frame_crc_next));

    wire       cross_wready;
    reg        cross_wvalid;
    reg  [9:0] cross_wdata;

    wire length_good = frame_length >= MIN_FRAME && frame_length <= MAX_FRAME;
    wire [1:0] frame_status = frame_lost ? STATUS_LOST :
                              (frame_error || !length_good || frame_crc != CRC_RESIDUE) ? STATUS_BAD :
                              STATUS_GOOD;

    always @(*) begin
        cross_wvalid = 1'b0;
        cross_wdata  = {frame_first, 1'b0, line_byte};
        if (rx_state == RX_FRAME) begin
            if (line_dv) begin
                cross_wvalid = !frame_lost;
            end else begin
                cross_wvalid = 1'b1;
                cross_wdata  = {2'b01, 6'd0, frame_status};
            end
        end
    end

    always @(posedge rgmii_rxc) begin
        if (rx_rst) begin
            rx_state <= RX_WAIT_IDLE;
        end else begin
            case (rx_state)
                RX_WAIT_IDLE:
                    if (!line_dv)
                        rx_state <= RX_IDLE;
                RX_IDLE:
                    if (line_dv)
                        rx_state <= line_byte == 8'h55 ? RX_PREAMBLE :
                                    line_byte == 8'hD5 ? RX_FRAME : RX_WAIT_IDLE;
                RX_PREAMBLE:
                    if (!line_dv)
                        rx_state <= RX_IDLE;
                    else if (line_byte == 8'hD5)
                        rx_state <= RX_FRAME;
                    else if (line_byte != 8'h55)
                        rx_state <= RX_WAIT_IDLE;
                default:
                    if (!line_dv)
                        rx_state <= RX_IDLE;
            endcase
        end
    end

    always @(posedge rgmii_rxc) begin
        if (rx_state != RX_FRAME) begin
            frame_length <= 0;
            frame_crc    <= 32'hFFFFFFFF;
            frame_error  <= 1'b0;
            frame_lost   <= 1'b0;
            frame_first  <= 1'b1;
        end else if (line_dv) begin
            if (frame_length != 11'h7FF)
                frame_length <= frame_length + 1'b1;
            frame_crc   <= frame_crc_next;
            frame_error <= frame_error | line_er;
            frame_first <= 1'b0;
            if (cross_wvalid && !cross_wready)
                frame_lost <= 1'b1;
        end
    end

    // A lost end mark does no harm, because the clk_sys side drops an open
    // frame when the next start mark arrives.
    wire       cross_rvalid;
    wire [9:0] cross_rdata;

    cdc_async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) crossing (
        .wclk(rgmii_rxc), .wrst(rx_rst),
        .wvalid(cross_wvalid), .wready(cross_wready), .wdata(cross_wdata),
        .rclk(clk_sys), .rrst(sys_rst),
        .rvalid(cross_rvalid), .rready(1'b1), .rdata(cross_rdata), .rflush()
    );

    wire       mark_start = cross_rvalid && cross_rdata[9];
    wire       mark_end   = cross_rvalid && cross_rdata[8];
    wire [1:0] end_status = cross_rdata[1:0];

    // frame buffer writer
    localparam BUFFER_SIZE = 1 << BUFFER_LOG2;
    localparam FRAMES      = 1 << FRAMES_LOG2;

    reg  [7:0]             buffer [0:BUFFER_SIZE-1];
    reg  [BUFFER_LOG2:0]   write_pointer;
    reg  [BUFFER_LOG2:0]   commit_pointer;
    reg  [BUFFER_LOG2:0]   read_pointer;
    reg                    in_frame;
    reg                    overflow;
    wire [FRAMES_LOG2:0]   length_count;

    wire [BUFFER_LOG2:0] write_at     = mark_start ? commit_pointer : write_pointer;
    wire                 buffer_full  = write_at[BUFFER_LOG2] != read_pointer[BUFFER_LOG2] &&
                                        write_at[BUFFER_LOG2-1:0] == read_pointer[BUFFER_LOG2-1:0];
    wire                 write_byte   = cross_rvalid && !cross_rdata[8] && (in_frame || mark_start) &&
                                        !(overflow && !mark_start) && !buffer_full;
    wire [BUFFER_LOG2:0] write_next   = write_at + 1'b1;
    wire [BUFFER_LOG2:0] frame_end    = write_pointer - 4;
    wire [10:0]          frame_bytes  = frame_end[10:0] - commit_pointer[10:0];
    wire                 lengths_full = length_count == FRAMES;
    wire                 frame_good   = mark_end && in_frame && end_status == STATUS_GOOD &&
                                        !overflow && !lengths_full;

    always @(posedge clk_sys) begin
        if (write_byte)
            buffer[write_at[BUFFER_LOG2-1:0]] <= cross_rdata[7:0];
    end

    always @(posedge clk_sys) begin
        ev_frame     <= 1'b0;
        ev_fcs_error <= 1'b0;
        ev_dropped   <= 1'b0;
        if (sys_rst) begin
            write_pointer  <= 0;
            commit_pointer <= 0;
            in_frame       <= 1'b0;
            overflow       <= 1'b0;
        end else if (cross_rvalid) begin
            if (mark_start) begin
                in_frame      <= 1'b1;
                overflow      <= buffer_full;
                write_pointer <= buffer_full ? commit_pointer : write_next;
                ev_dropped    <= in_frame;
            end else if (mark_end) begin
                in_frame <= 1'b0;
                if (in_frame) begin
                    ev_frame     <= end_status == STATUS_GOOD;
                    ev_fcs_error <= end_status == STATUS_BAD;
                    ev_dropped   <= end_status == STATUS_LOST ||
                                    (end_status == STATUS_GOOD && (overflow || lengths_full));
                end
                if (frame_good)
                    commit_pointer <= frame_end;
            end else if (in_frame) begin
                if (buffer_full)
                    overflow <= 1'b1;
                if (write_byte)
                    write_pointer <= write_next;
            end
        end
    end

    // committed frame lengths
    wire        length_valid;
    wire [10:0] length_next;
    reg  [10:0] issue_left;
    reg  [10:0] issue_length;
    wire        take_length = length_valid && issue_left == 11'd0;

    eth_small_fifo #(.WIDTH(11), .DEPTH_LOG2(FRAMES_LOG2), .BLOCK_RAM(1)) frame_lengths (
        .clk(clk_sys), .rst(sys_rst),
        .wvalid(frame_good), .wdata(frame_bytes),
        .rvalid(length_valid), .rready(take_length), .rdata(length_next),
        .count(length_count)
    );

    // frame buffer reader
    reg         ram_valid;
    reg  [7:0]  ram_q;
    reg  [11:0] ram_tag;
    wire [2:0]  queue_count;
    wire        issue = issue_left != 11'd0 && queue_count + {2'b00, ram_valid} < 3'd4;

    always @(posedge clk_sys) begin
        if (issue) begin
            ram_q   <= buffer[read_pointer[BUFFER_LOG2-1:0]];
            ram_tag <= {issue_length, issue_left == 11'd1};
        end
    end

    always @(posedge clk_sys) begin
        if (sys_rst) begin
            read_pointer <= 0;
            issue_left   <= 11'd0;
            ram_valid    <= 1'b0;
        end else begin
            ram_valid <= issue;
            if (issue) begin
                read_pointer <= read_pointer + 1'b1;
                issue_left   <= issue_left - 1'b1;
            end else if (take_length) begin
                issue_left   <= length_next;
                issue_length <= length_next;
            end
        end
    end

    wire        queue_valid;
    wire [19:0] queue_word;
    wire        queue_take;

    eth_small_fifo #(.WIDTH(20), .DEPTH_LOG2(2)) out_queue (
        .clk(clk_sys), .rst(sys_rst),
        .wvalid(ram_valid), .wdata({ram_tag, ram_q}),
        .rvalid(queue_valid), .rready(queue_take), .rdata(queue_word),
        .count(queue_count)
    );

    // Output stage with a spare word, so that both the data and the ready
    // towards the queue leave registers. The parser can then be placed far
    // from the frame buffer without a long combinational path at clk_sys.
    reg         out_valid;
    reg  [19:0] out_word;
    reg         spare_valid;
    reg  [19:0] spare_word;
    wire        out_load = !out_valid || rx_ready;

    assign queue_take = !spare_valid;
    assign rx_valid = out_valid;
    assign {rx_length, rx_last, rx_data} = out_word;

    always @(posedge clk_sys) begin
        if (out_load)
            out_word <= spare_valid ? spare_word : queue_word;
        if (!spare_valid && !out_load)
            spare_word <= queue_word;
    end

    always @(posedge clk_sys) begin
        if (sys_rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (out_load)
                out_valid <= spare_valid || queue_valid;
            if (out_load)
                spare_valid <= 1'b0;
            else if (queue_valid && !spare_valid)
                spare_valid <= 1'b1;
        end
    end

endmodule
