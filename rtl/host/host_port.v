// Host register port with the QSPI slave, register file, IRQ and MDIO master,
// all in clk_host. Registers meant for other domains are plain clk_host
// registers, and the top level sends them across with handshakes whenever a
// change is flagged. The layout shadow stays unchanged while a commit is
// pending, so clk_lane can copy it without a synchronizer on every bit.
// Counter reads come from the snapshot RAMs of the counter banks.
module host_port (
    input  wire           clk,
    input  wire           rst,

    input  wire           qspi_sclk,
    input  wire           qspi_cs_n,
    input  wire [3:0]     qspi_io_in,
    output wire [3:0]     qspi_io_out,
    output wire           qspi_io_oe,
    output reg            host_irq,

    output wire           phy_mdc,
    output wire           phy_mdio_out,
    output wire           phy_mdio_oe,
    input  wire           phy_mdio_in,
    output wire           phy_reset,

    // status from other domains, synchronized here
    input  wire [1:0]     pll_lock,
    input  wire [1:0]     rx_clock_present,
    input  wire [3:0]     domain_reset,

    // soft resets: clk_sys, clk_lane, rx_a, rx_b
    output wire [3:0]     soft_reset,

    // clk_sys configuration
    output wire [47:0]    a_mac,
    output wire [31:0]    a_ip,
    output wire [15:0]    a_udp,
    output wire [15:0]    source_enable,
    output wire [16*8-1:0] source_stream,
    output reg            sys_config_changed,

    // clk_lane configuration
    output wire [31:0]    picture_period,
    output wire [31:0]    late_j,
    output wire [47:0]    b_mac,
    output wire [31:0]    b_ip,
    output wire [15:0]    b_udp,
    output wire [47:0]    b_dest_mac,
    output wire [31:0]    b_dest_ip,
    output wire [31:0]    b_dest_udp,
    output wire [15:0]    mosaic_stream,
    output reg            lane_config_changed,

    // layout shadow and commit
    output wire [2*32-1:0]  layout_mosaic_config,
    output wire [2*32-1:0]  layout_mosaic_output,
    output wire [16*32-1:0] layout_source_config,
    output wire [16*32-1:0] layout_source_tile,
    output reg              layout_pending,
    input  wire             layout_commit_ack,

    // source status, from a clk_lane handshake
    input  wire             source_status_valid,
    input  wire [16*3-1:0]  source_state,
    input  wire [16*16-1:0] source_last_picture,

    // counter banks
    output reg              snapshot_request,
    input  wire [1:0]       snapshot_done,
    output wire [6:0]       counter_index,
    input  wire [31:0]      sys_counter_data,
    input  wire [31:0]      lane_counter_data
);

    localparam [31:0] ID_VALUE      = 32'h4D4F5341;
    localparam [31:0] VERSION_VALUE = 32'h00010000;

    // register addresses
    localparam [15:0] ADDRESS_ID             = 16'h000;
    localparam [15:0] ADDRESS_VERSION        = 16'h001;
    localparam [15:0] ADDRESS_CONTROL        = 16'h002;
    localparam [15:0] ADDRESS_STATUS         = 16'h003;
    localparam [15:0] ADDRESS_IRQ_STATUS     = 16'h004;
    localparam [15:0] ADDRESS_IRQ_ENABLE     = 16'h005;
    localparam [15:0] ADDRESS_PICTURE_PERIOD = 16'h008;
    localparam [15:0] ADDRESS_LATE_J         = 16'h009;
    localparam [15:0] ADDRESS_MDIO_COMMAND   = 16'h020;
    localparam [15:0] ADDRESS_MDIO_DATA      = 16'h021;
    localparam [15:0] ADDRESS_LAYOUT_COMMIT  = 16'h07F;
    localparam [15:0] ADDRESS_SNAPSHOT       = 16'h200;

    // synchronizers
    wire [1:0] pll_lock_seen;
    wire [1:0] rx_clock_seen;
    wire [3:0] domain_reset_seen;
    wire       commit_ack_seen;

    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < 2; bit_number = bit_number + 1) begin : sync_pair
            cdc_sync_bit sync_lock (.clk(clk), .d(pll_lock[bit_number]), .q(pll_lock_seen[bit_number]));
            cdc_sync_bit sync_rx   (.clk(clk), .d(rx_clock_present[bit_number]), .q(rx_clock_seen[bit_number]));
        end
        for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin : sync_reset
            cdc_sync_bit sync_domain (.clk(clk), .d(domain_reset[bit_number]), .q(domain_reset_seen[bit_number]));
        end
    endgenerate

    cdc_sync_bit sync_ack (.clk(clk), .d(layout_commit_ack), .q(commit_ack_seen));

    // QSPI
    wire        write_valid;
    wire [15:0] write_address;
    wire [31:0] write_data;
    wire        fetch_valid;
    wire [15:0] fetch_address;
    reg  [31:0] read_word;
    wire        load_valid;

    qspi_slave qspi (
        .clk(clk), .rst(rst),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io_in), .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .write_valid(write_valid), .write_address(write_address), .write_data(write_data),
        .fetch_valid(fetch_valid), .fetch_address(fetch_address), .fetch_data(read_word),
        .load_valid(load_valid)
    );

    // registers
    reg         enable;
    reg         phy_reset_bit;
    reg  [3:0]  soft_reset_bits;
    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [31:0] picture_period_value;
    reg  [31:0] late_j_value;
    reg  [47:0] a_mac_value;
    reg  [31:0] a_ip_value;
    reg  [15:0] a_udp_value;
    reg  [47:0] b_mac_value;
    reg  [31:0] b_ip_value;
    reg  [15:0] b_udp_value;
    reg  [47:0] b_dest_mac_value;
    reg  [31:0] b_dest_ip_value;
    reg  [31:0] b_dest_udp_value;
    reg  [31:0] mdio_command;
    reg  [15:0] mdio_read_data;
    reg         mdio_valid;
    reg         refused;
    reg         snapshot_busy;

    // layout shadow, held while a commit is pending
    reg  [2*32-1:0]  mosaic_config_cdc_shadow;
    reg  [2*32-1:0]  mosaic_output_cdc_shadow;
    reg  [16*32-1:0] source_config_cdc_shadow;
    reg  [16*32-1:0] source_tile_cdc_shadow;

    // committed source map and mosaic ids
    reg  [15:0]      active_source_enable;
    reg  [16*8-1:0]  active_source_stream;
    reg  [15:0]      active_mosaic_stream;

    reg  [16*3-1:0]  state_value;
    reg  [16*16-1:0] last_picture_value;
    reg              commit_ack_last;

    wire write_layout = write_valid && (write_address[15:2] == 14'h010 ||
                                        write_address[15:5] == 11'h004);
    wire write_mdio   = write_valid && write_address == ADDRESS_MDIO_COMMAND;

    // MDIO master
    wire        mdio_busy;
    wire [15:0] mdio_result;
    wire        mdio_done;

    mdio_master mdio (
        .clk(clk), .rst(rst),
        .start(write_mdio && write_data[31] && !mdio_busy),
        .read(write_data[30]),
        .phy_address(write_data[29:25]),
        .register_address(write_data[24:20]),
        .write_data(write_data[15:0]),
        .busy(mdio_busy), .read_data(mdio_result), .read_done(mdio_done),
        .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe),
        .mdio_in(phy_mdio_in)
    );

    // Layout shadow, one register per word, written only while no commit is
    // pending. Reserved bits are kept at zero.
    wire write_shadow = write_layout && !layout_pending;

    wire [31:0] mosaic_config_word [0:1];
    wire [31:0] mosaic_output_word [0:1];
    wire [31:0] source_config_word [0:15];
    wire [31:0] source_tile_word   [0:15];

    genvar word;
    generate
        for (word = 0; word < 2; word = word + 1) begin : mosaic_shadow
            wire selected = write_shadow && write_address[15:2] == 14'h010 &&
                            write_address[1] == word;
            always @(posedge clk) begin
                if (rst) begin
                    mosaic_config_cdc_shadow[word*32 +: 32] <= 32'd0;
                    mosaic_output_cdc_shadow[word*32 +: 32] <= 32'd0;
                end else if (selected && !write_address[0]) begin
                    mosaic_config_cdc_shadow[word*32 +: 32] <=
                        {8'd0, write_data[23:8], 7'd0, write_data[0]};
                end else if (selected) begin
                    mosaic_output_cdc_shadow[word*32 +: 32] <=
                        {16'd0, write_data[15:8], 3'd0, write_data[4:0]};
                end
            end
            assign mosaic_config_word[word] = mosaic_config_cdc_shadow[word*32 +: 32];
            assign mosaic_output_word[word] = mosaic_output_cdc_shadow[word*32 +: 32];
        end

        for (word = 0; word < 16; word = word + 1) begin : source_shadow
            wire selected = write_shadow && write_address[15:5] == 11'h004 &&
                            write_address[4:1] == word;
            always @(posedge clk) begin
                if (rst) begin
                    source_config_cdc_shadow[word*32 +: 32] <= 32'd0;
                    source_tile_cdc_shadow[word*32 +: 32]   <= 32'd0;
                end else if (selected && !write_address[0]) begin
                    source_config_cdc_shadow[word*32 +: 32] <=
                        {16'd0, write_data[15:8], 6'd0, write_data[1:0]};
                end else if (selected) begin
                    source_tile_cdc_shadow[word*32 +: 32] <= write_data;
                end
            end
            assign source_config_word[word] = source_config_cdc_shadow[word*32 +: 32];
            assign source_tile_word[word]   = source_tile_cdc_shadow[word*32 +: 32];
        end
    endgenerate

    // Readback image of the plain read-write registers. Every accepted write
    // also lands here, so reads need no multiplexer across the register
    // flops. A word not written since reset reads its default.
    function image_backed(input [15:0] address);
        begin
            image_backed = address == ADDRESS_PICTURE_PERIOD || address == ADDRESS_LATE_J ||
                           address[15:2] == 14'h004 || address[15:3] == 13'h003 ||
                           address[15:2] == 14'h010 || address[15:5] == 11'h004;
        end
    endfunction

    function [5:0] image_index(input [15:0] address);
        begin
            image_index = {address[7], address[4:0]};
        end
    endfunction

    function [31:0] image_mask(input [15:0] address);
        begin
            if (address[15:2] == 14'h010)
                image_mask = address[0] ? 32'h0000_FF1F : 32'h00FF_FF01;
            else if (address[15:5] == 11'h004)
                image_mask = address[0] ? 32'hFFFF_FFFF : 32'h0000_FF03;
            else if (address == 16'h010 || address == 16'h013 || address == 16'h018 ||
                     address == 16'h01B || address == 16'h01C)
                image_mask = 32'h0000_FFFF;
            else
                image_mask = 32'hFFFF_FFFF;
        end
    endfunction

    // The image sits in a block RAM. Its valid bits sit in a 16 x 4 LUT RAM
    // that is cleared while rst is held (16 cycles from cdc_reset_sync), so
    // a word not written since reset reads its default.
    (* ram_style = "block", no_rw_check *) reg [31:0] image [0:63];
    (* ram_style = "distributed" *) reg [3:0] image_valid [0:15];

    wire        image_write = write_valid && image_backed(write_address) &&
                              !(write_layout && layout_pending);
    wire [5:0]  write_index = image_index(write_address);
    wire [5:0]  fetch_index = image_index(fetch_address);
    reg  [31:0] image_read;

    // The RAM output register is reset unless a written image word is
    // fetched, so the read path can OR it in.
    wire image_hit;

    always @(posedge clk) begin
        if (image_write)
            image[write_index] <= write_data & image_mask(write_address);
    end

    always @(posedge clk) begin
        if (!image_hit)
            image_read <= 32'd0;
        else
            image_read <= image[fetch_index];
    end

    reg  [3:0] clear_address;
    initial clear_address = 4'd0;

    // source status words
    wire [31:0] source_status_word [0:15];

    generate
        for (word = 0; word < 16; word = word + 1) begin : status_words
            assign source_status_word[word] = {last_picture_value[word*16 +: 16], 13'd0,
                                               state_value[word*3 +: 3]};
        end
    endgenerate

    // commit and snapshot completion
    reg  commit_ack_delayed;
    reg  lane_reset_last;
    wire commit_taken  = layout_pending && !domain_reset_seen[1] &&
                         commit_ack_delayed != commit_ack_last;
    wire snapshot_seen = snapshot_busy && &snapshot_done;
    reg  status_loaded;

    integer source;

    always @(posedge clk) begin
        sys_config_changed  <= 1'b0;
        lane_config_changed <= 1'b0;

        if (rst) begin
            enable               <= 1'b0;
            phy_reset_bit        <= 1'b0;
            soft_reset_bits      <= 4'd0;
            irq_status           <= 3'd0;
            irq_enable           <= 3'd0;
            picture_period_value <= 32'd3000000;
            late_j_value         <= 32'd450000;
            a_mac_value          <= 48'd0;
            a_ip_value           <= 32'd0;
            a_udp_value          <= 16'd5004;
            b_mac_value          <= 48'd0;
            b_ip_value           <= 32'd0;
            b_udp_value          <= 16'd0;
            b_dest_mac_value     <= 48'd0;
            b_dest_ip_value      <= 32'd0;
            b_dest_udp_value     <= 32'd0;
            mdio_command         <= 32'd0;
            mdio_read_data       <= 16'd0;
            mdio_valid           <= 1'b0;
            refused              <= 1'b0;
            layout_pending       <= 1'b0;
            commit_ack_delayed   <= 1'b0;
            lane_reset_last      <= 1'b1;
            commit_ack_last      <= 1'b0;
            snapshot_request     <= 1'b0;
            snapshot_busy        <= 1'b0;
            active_source_enable <= 16'd0;
            active_source_stream <= 0;
            active_mosaic_stream <= 16'd0;
            state_value          <= 0;
            last_picture_value   <= 0;
            sys_config_changed   <= 1'b1;
            lane_config_changed  <= 1'b1;
        end else begin
            // register writes
            if (write_valid) begin
                case (write_address)
                    ADDRESS_CONTROL: begin
                        enable          <= write_data[0];
                        phy_reset_bit   <= write_data[1];
                        soft_reset_bits <= write_data[11:8];
                        sys_config_changed <= 1'b1;
                    end
                    ADDRESS_IRQ_STATUS:
                        irq_status <= irq_status & ~write_data[2:0];
                    ADDRESS_IRQ_ENABLE:
                        irq_enable <= write_data[2:0];
                    ADDRESS_PICTURE_PERIOD: begin
                        picture_period_value <= write_data;
                        lane_config_changed  <= 1'b1;
                    end
                    ADDRESS_LATE_J: begin
                        late_j_value        <= write_data;
                        lane_config_changed <= 1'b1;
                    end
                    16'h010: begin a_mac_value[47:32] <= write_data[15:0]; sys_config_changed <= 1'b1; end
                    16'h011: begin a_mac_value[31:0]  <= write_data;       sys_config_changed <= 1'b1; end
                    16'h012: begin a_ip_value         <= write_data;       sys_config_changed <= 1'b1; end
                    16'h013: begin a_udp_value        <= write_data[15:0]; sys_config_changed <= 1'b1; end
                    16'h018: begin b_mac_value[47:32] <= write_data[15:0]; lane_config_changed <= 1'b1; end
                    16'h019: begin b_mac_value[31:0]  <= write_data;       lane_config_changed <= 1'b1; end
                    16'h01A: begin b_ip_value         <= write_data;       lane_config_changed <= 1'b1; end
                    16'h01B: begin b_udp_value        <= write_data[15:0]; lane_config_changed <= 1'b1; end
                    16'h01C: begin b_dest_mac_value[47:32] <= write_data[15:0]; lane_config_changed <= 1'b1; end
                    16'h01D: begin b_dest_mac_value[31:0]  <= write_data;       lane_config_changed <= 1'b1; end
                    16'h01E: begin b_dest_ip_value    <= write_data;       lane_config_changed <= 1'b1; end
                    16'h01F: begin b_dest_udp_value   <= write_data;       lane_config_changed <= 1'b1; end
                    ADDRESS_MDIO_COMMAND:
                        if (!mdio_busy) begin
                            mdio_command <= {1'b0, write_data[30:20], 4'd0, write_data[15:0]};
                            if (write_data[31])
                                mdio_valid <= 1'b0;
                        end
                    ADDRESS_LAYOUT_COMMIT:
                        if (write_data[0])
                            layout_pending <= 1'b1;
                    ADDRESS_SNAPSHOT:
                        if (write_data[0] && !snapshot_busy) begin
                            snapshot_request <= !snapshot_request;
                            snapshot_busy    <= 1'b1;
                        end
                    default: ;
                endcase
            end

            if (status_loaded)
                refused <= 1'b0;
            if (write_layout && layout_pending)
                refused <= 1'b1;

            // commit taken by clk_lane at a picture boundary
            // The acknowledge drops when clk_lane is reset. It goes through
            // one more stage than the reset flag so that the drop is never
            // taken for a commit.
            commit_ack_delayed <= commit_ack_seen;
            commit_ack_last    <= commit_ack_delayed;
            if (commit_taken) begin
                layout_pending      <= 1'b0;
                irq_status[1]       <= 1'b1;
                lane_config_changed <= 1'b1;
                sys_config_changed  <= 1'b1;
                for (source = 0; source < 16; source = source + 1) begin
                    active_source_enable[source] <= source_config_cdc_shadow[source*32];
                    active_source_stream[source*8 +: 8] <= source_config_cdc_shadow[source*32 + 8 +: 8];
                end
                active_mosaic_stream <= {mosaic_output_cdc_shadow[32 + 8 +: 8],
                                         mosaic_output_cdc_shadow[8 +: 8]};
            end

            // clk_lane loses its layout in reset, so the shadow is committed
            // again as it comes out
            lane_reset_last <= domain_reset_seen[1];
            if (lane_reset_last && !domain_reset_seen[1])
                layout_pending <= 1'b1;

            // a domain coming out of reset needs its configuration again
            if (domain_reset_seen[0])
                sys_config_changed <= 1'b1;
            if (domain_reset_seen[1])
                lane_config_changed <= 1'b1;

            // MDIO
            if (mdio_done) begin
                mdio_read_data <= mdio_result;
                mdio_valid     <= 1'b1;
            end

            // snapshots
            if (snapshot_seen) begin
                snapshot_busy <= 1'b0;
                irq_status[2] <= 1'b1;
            end

            // source status
            if (source_status_valid) begin
                state_value        <= source_state;
                last_picture_value <= source_last_picture;
                if (source_state != state_value)
                    irq_status[0] <= 1'b1;
            end
        end
    end

    // image valid bits
    always @(posedge clk)
        clear_address <= rst ? clear_address + 1'b1 : 4'd0;

    // writes and fetches come in different transactions, so they share the
    // valid RAM address
    wire [3:0] valid_address = rst ? clear_address :
                               image_write ? write_index[5:2] : fetch_index[5:2];
    wire [3:0] valid_word    = image_valid[valid_address];

    assign image_hit = image_backed(fetch_address) && valid_word[fetch_index[1:0]];

    always @(posedge clk) begin
        if (rst || image_write)
            image_valid[valid_address] <= rst ? 4'd0 : valid_word | (4'd1 << write_index[1:0]);
    end

    reg [31:0] image_default;

    always @(*) begin
        case (fetch_index)
            6'd8:    image_default = 32'd3000000;
            6'd9:    image_default = 32'd450000;
            6'd19:   image_default = 32'd5004;
            default: image_default = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            host_irq <= 1'b0;
        else
            host_irq <= |(irq_status & irq_enable);
    end

    // read path: registers sampled the cycle after the fetch, image words and
    // counters one cycle later out of their RAMs
    wire [31:0] status_value = {14'd0, refused, layout_pending,
                                4'd0, domain_reset_seen,
                                4'd0, rx_clock_seen, pll_lock_seen};

    reg  [31:0] register_value;
    reg  [31:0] fetched_value;
    reg         fetched_status;
    reg         fetch_stage;
    reg         loaded_status;

    always @(*) begin
        register_value = 32'd0;
        case (fetch_address)
            ADDRESS_ID:             register_value = ID_VALUE;
            ADDRESS_VERSION:        register_value = VERSION_VALUE;
            ADDRESS_CONTROL:        register_value = {20'd0, soft_reset_bits, 6'd0, phy_reset_bit, enable};
            ADDRESS_STATUS:         register_value = status_value;
            ADDRESS_IRQ_STATUS:     register_value = {29'd0, irq_status};
            ADDRESS_IRQ_ENABLE:     register_value = {29'd0, irq_enable};
            ADDRESS_MDIO_COMMAND:   register_value = {mdio_busy, mdio_command[30:0]};
            ADDRESS_MDIO_DATA:      register_value = {15'd0, mdio_valid, mdio_read_data};
            ADDRESS_LAYOUT_COMMIT:  register_value = {31'd0, layout_pending};
            ADDRESS_SNAPSHOT:       register_value = {31'd0, snapshot_busy};
            default: begin
                if (fetch_address[15:4] == 12'h010)
                    register_value = source_status_word[fetch_address[3:0]];
            end
        endcase
    end

    // Counters 0x210..0x28F are entries 0..127 of both banks, and a bank
    // reads zero at every entry it does not count. Any other fetch points
    // the banks at the reserved entry 15 (0x21F), so that the read path can
    // OR all sources together.
    wire       is_counter     = fetch_address >= 16'h210 && fetch_address <= 16'h28F;
    wire [7:0] counter_offset = fetch_address[7:0] - 8'h10;

    assign counter_index = is_counter ? counter_offset[6:0] : 7'd15;

    always @(posedge clk) begin
        if (rst) begin
            fetch_stage   <= 1'b0;
            status_loaded <= 1'b0;
            loaded_status <= 1'b0;
        end else begin
            fetch_stage <= fetch_valid;
            if (fetch_valid) begin
                if (image_hit)
                    fetched_value <= 32'd0;
                else if (image_backed(fetch_address))
                    fetched_value <= image_default;
                else
                    fetched_value <= register_value;
                fetched_status  <= fetch_address == ADDRESS_STATUS;
            end
            if (fetch_stage) begin
                read_word     <= sys_counter_data | lane_counter_data | fetched_value | image_read;
                loaded_status <= fetched_status;
            end
            // a STATUS word clears the refused flag once it goes out
            status_loaded <= load_valid && loaded_status;
        end
    end

    assign phy_reset  = phy_reset_bit;
    assign soft_reset = soft_reset_bits;

    assign a_mac          = a_mac_value;
    assign a_ip           = a_ip_value;
    assign a_udp          = a_udp_value;
    assign source_enable  = active_source_enable & {16{enable}};
    assign source_stream  = active_source_stream;
    assign b_mac          = b_mac_value;
    assign b_ip           = b_ip_value;
    assign b_udp          = b_udp_value;
    assign b_dest_mac     = b_dest_mac_value;
    assign b_dest_ip      = b_dest_ip_value;
    assign b_dest_udp     = b_dest_udp_value;
    assign mosaic_stream  = active_mosaic_stream;
    assign picture_period = picture_period_value;
    assign late_j         = late_j_value;

    assign layout_mosaic_config = mosaic_config_cdc_shadow;
    assign layout_mosaic_output = mosaic_output_cdc_shadow;
    assign layout_source_config = source_config_cdc_shadow;
    assign layout_source_tile   = source_tile_cdc_shadow;

endmodule
