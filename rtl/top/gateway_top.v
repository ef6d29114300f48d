// Gateway top level: clocks, resets, register crossings and the units.
// Two PLLs make clk_sys (with its 90-degree and SDRAM phases) and clk_lane
// from the 50 MHz oscillator, which also clocks the host port. Every domain
// has its own reset synchronizer, and everything that passes between domains
// goes through the cdc library: FIFOs for data, handshakes for register
// bundles, two-flop synchronizers for levels and toggles.
module gateway_top (
    input  wire        clk_50,
    input  wire        board_reset_n,

    input  wire        rgmii_a_rxc,
    input  wire        rgmii_a_rx_ctl,
    input  wire [3:0]  rgmii_a_rxd,
    output wire        rgmii_a_txc,
    output wire        rgmii_a_tx_ctl,
    output wire [3:0]  rgmii_a_txd,

    input  wire        rgmii_b_rxc,
    input  wire        rgmii_b_rx_ctl,
    input  wire [3:0]  rgmii_b_rxd,
    output wire        rgmii_b_txc,
    output wire        rgmii_b_tx_ctl,
    output wire [3:0]  rgmii_b_txd,

    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [15:0] sdram_dq,
    output wire [1:0]  sdram_dqm,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_irq_n
);

    // clocks
    wire clk_host = clk_50;
    wire clk_sys;
    wire clk_sys_90;
    wire clk_sdram;
    wire clk_lane;
    wire pll_sys_lock;
    wire pll_lane_lock;

    // ecppll -i 50 -o 125 --clkout1 125 --phase1 90 --clkout2 125 --phase2 180
    // The SDRAM clock lags clk_sys by 180 degrees (4.0 ns), the phase that
    // the SDRAM interface budget asks for.
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),  .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(5),  .CLKOS_CPHASE(3),  .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(4)
    ) pll_sys (
        .CLKI(clk_50), .CLKFB(clk_sys), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_sys), .CLKOS(clk_sys_90), .CLKOS2(clk_sdram), .CLKOS3(),
        .LOCK(pll_sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ecppll -i 50 -o 90
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5), .CLKFB_DIV(9), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
    ) pll_lane (
        .CLKI(clk_50), .CLKFB(clk_lane), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_lane), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_lane_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // resets
    wire        board_reset = !board_reset_n;
    wire [3:0]  soft_reset;
    wire        rx_a_present;
    wire        rx_b_present;
    wire        rst_host;
    wire        rst_sys;
    wire        rst_lane;
    wire [1:0]  rst_host_copy;
    wire [6:0]  rst_sys_copy;
    wire [10:0] rst_lane_copy;
    wire        rst_lane_keep;
    wire        rst_rx_a;
    wire        rst_rx_b;

    // Each large unit gets its own copy of its domain's reset; the small
    // ones share copy 0.
    cdc_reset_sync #(.COPIES(2)) reset_host (.clk(clk_host), .arst(board_reset), .rst(rst_host_copy));

    cdc_reset_sync #(.COPIES(7)) reset_sys (
        .clk(clk_sys), .arst(board_reset || !pll_sys_lock || soft_reset[0]), .rst(rst_sys_copy)
    );

    cdc_reset_sync #(.COPIES(11)) reset_lane (
        .clk(clk_lane), .arst(board_reset || !pll_lane_lock || soft_reset[1]), .rst(rst_lane_copy)
    );

    // The header unit keeps its last picture number across CONTROL bit 9, so it
    // needs a lane reset without that bit.
    cdc_reset_sync reset_lane_keep (
        .clk(clk_lane), .arst(board_reset || !pll_lane_lock), .rst(rst_lane_keep)
    );

    assign rst_host = rst_host_copy[0];
    assign rst_sys  = rst_sys_copy[0];
    assign rst_lane = rst_lane_copy[0];

    // A receive domain is held in reset while its clock is missing. The
    // presence flag is a clk_sys register, so a clk_sys reset resets the
    // receive domains too.
    cdc_reset_sync reset_rx_a (
        .clk(rgmii_a_rxc), .arst(board_reset || !rx_a_present || soft_reset[2]), .rst(rst_rx_a)
    );

    cdc_reset_sync reset_rx_b (
        .clk(rgmii_b_rxc), .arst(board_reset || !rx_b_present || soft_reset[3]), .rst(rst_rx_b)
    );

    clock_presence presence_a (.probe_clk(rgmii_a_rxc), .clk(clk_sys), .rst(rst_sys), .present(rx_a_present));
    clock_presence presence_b (.probe_clk(rgmii_b_rxc), .clk(clk_sys), .rst(rst_sys), .present(rx_b_present));

    // host port
    wire [3:0]      qspi_out;
    wire            qspi_oe;
    wire            host_irq;
    wire            mdio_out;
    wire            mdio_oe;
    wire            phy_reset;

    wire [47:0]     a_mac;
    wire [31:0]     a_ip;
    wire [15:0]     a_udp;
    wire [15:0]     source_enable;
    wire [16*8-1:0] source_stream;
    wire            sys_config_changed;
    wire [31:0]     picture_period;
    wire [31:0]     late_j;
    wire [47:0]     b_mac;
    wire [31:0]     b_ip;
    wire [15:0]     b_udp;
    wire [47:0]     b_dest_mac;
    wire [31:0]     b_dest_ip;
    wire [31:0]     b_dest_udp;
    wire [15:0]     mosaic_stream;
    wire            lane_config_changed;

    wire [2*32-1:0]  layout_mosaic_config;
    wire [2*32-1:0]  layout_mosaic_output;
    wire [16*32-1:0] layout_source_config;
    wire [16*32-1:0] layout_source_tile;
    wire             layout_pending;
    wire             layout_commit_req;
    wire             layout_commit_ack;

    wire             status_valid;
    wire [303:0]     status_word;

    wire             snapshot_request;
    wire [1:0]       snapshot_done;
    wire [6:0]       counter_index;
    wire [31:0]      sys_counter_data;
    wire [31:0]      lane_counter_data;

    host_port host (
        .clk(clk_host), .rst(rst_host_copy[1]),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_out), .qspi_io_oe(qspi_oe), .host_irq(host_irq),
        .phy_mdc(phy_mdc), .phy_mdio_out(mdio_out), .phy_mdio_oe(mdio_oe),
        .phy_mdio_in(phy_mdio), .phy_reset(phy_reset),
        .pll_lock({pll_lane_lock, pll_sys_lock}),
        .rx_clock_present({rx_b_present, rx_a_present}),
        .domain_reset({rst_rx_b, rst_rx_a, rst_lane, rst_sys}),
        .soft_reset(soft_reset),
        .a_mac(a_mac), .a_ip(a_ip), .a_udp(a_udp),
        .source_enable(source_enable), .source_stream(source_stream),
        .sys_config_changed(sys_config_changed),
        .picture_period(picture_period), .late_j(late_j),
        .b_mac(b_mac), .b_ip(b_ip), .b_udp(b_udp),
        .b_dest_mac(b_dest_mac), .b_dest_ip(b_dest_ip), .b_dest_udp(b_dest_udp),
        .mosaic_stream(mosaic_stream), .lane_config_changed(lane_config_changed),
        .layout_mosaic_config(layout_mosaic_config), .layout_mosaic_output(layout_mosaic_output),
        .layout_source_config(layout_source_config), .layout_source_tile(layout_source_tile),
        .layout_pending(layout_pending), .layout_commit_ack(layout_commit_ack),
        .source_status_valid(status_valid),
        .source_state(status_word[47:0]), .source_last_picture(status_word[303:48]),
        .snapshot_request(snapshot_request), .snapshot_done(snapshot_done),
        .counter_index(counter_index),
        .sys_counter_data(sys_counter_data), .lane_counter_data(lane_counter_data)
    );

    assign qspi_io     = qspi_oe ? qspi_out : 4'bzzzz;
    assign phy_mdio    = mdio_oe ? mdio_out : 1'bz;
    assign host_irq_n  = host_irq ? 1'b0 : 1'bz;
    assign phy_reset_n = !phy_reset;

    // register bundles into clk_sys and clk_lane
    wire [47:0]      cfg_mac;
    wire [31:0]      cfg_ip;
    wire [15:0]      cfg_udp;
    wire [15:0]      cfg_source_enable;
    wire [16*8-1:0]  cfg_source_stream;

    config_push #(.WIDTH(48 + 32 + 16 + 16 + 16*8)) sys_config (
        .sclk(clk_host), .srst(rst_host), .changed(sys_config_changed),
        .sdata({source_stream, source_enable, a_udp, a_ip, a_mac}),
        .dclk(clk_sys), .drst(rst_sys),
        .ddata({cfg_source_stream, cfg_source_enable, cfg_udp, cfg_ip, cfg_mac})
    );

    wire [31:0] cfg_picture_period;
    wire [31:0] cfg_late_j;
    wire [47:0] cfg_b_mac;
    wire [31:0] cfg_b_ip;
    wire [15:0] cfg_b_udp;
    wire [47:0] cfg_b_dest_mac;
    wire [31:0] cfg_b_dest_ip;
    wire [31:0] cfg_b_dest_udp;
    wire [15:0] cfg_mosaic_stream;

    config_push #(.WIDTH(32 + 32 + 48 + 32 + 16 + 48 + 32 + 32 + 16)) lane_config (
        .sclk(clk_host), .srst(rst_host), .changed(lane_config_changed),
        .sdata({mosaic_stream, b_dest_udp, b_dest_ip, b_dest_mac, b_udp, b_ip, b_mac,
                late_j, picture_period}),
        .dclk(clk_lane), .drst(rst_lane),
        .ddata({cfg_mosaic_stream, cfg_b_dest_udp, cfg_b_dest_ip, cfg_b_dest_mac,
                cfg_b_udp, cfg_b_ip, cfg_b_mac, cfg_late_j, cfg_picture_period})
    );

    // Layout shadow in register order: mosaic m at words 2m and 2m+1, source
    // s at 4+2s and 5+2s. The host holds it while the commit is pending, so
    // only the request crosses through a synchronizer.
    wire [1151:0] layout_shadow;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : shadow_mosaic
            assign layout_shadow[(2*index)*32 +: 32]     = layout_mosaic_config[index*32 +: 32];
            assign layout_shadow[(2*index + 1)*32 +: 32] = layout_mosaic_output[index*32 +: 32];
        end
        for (index = 0; index < 16; index = index + 1) begin : shadow_source
            assign layout_shadow[(4 + 2*index)*32 +: 32] = layout_source_config[index*32 +: 32];
            assign layout_shadow[(5 + 2*index)*32 +: 32] = layout_source_tile[index*32 +: 32];
        end
    endgenerate

    cdc_sync_bit sync_commit (.clk(clk_lane), .d(layout_pending), .q(layout_commit_req));

    // source status back to the host, refreshed continuously
    wire [16*3-1:0]  source_state;
    wire [16*16-1:0] source_last_picture;
    wire             status_ready;

    cdc_handshake #(.WIDTH(304)) status_crossing (
        .sclk(clk_lane), .srst(rst_lane), .svalid(1'b1), .sready(status_ready),
        .sdata({source_last_picture, source_state}),
        .dclk(clk_host), .drst(rst_host), .dvalid(status_valid), .ddata(status_word)
    );

    // row limits from the header unit's parameter sets, refreshed continuously
    wire [16*20-1:0] lane_row_bit_limit;
    wire [16*20-1:0] cfg_row_bit_limit;
    wire             limit_ready;
    wire             limit_valid;

    cdc_handshake #(.WIDTH(16*20)) limit_crossing (
        .sclk(clk_lane), .srst(rst_lane), .svalid(1'b1), .sready(limit_ready),
        .sdata(lane_row_bit_limit),
        .dclk(clk_sys), .drst(rst_sys), .dvalid(limit_valid), .ddata(cfg_row_bit_limit)
    );

    // port A receive
    wire        rx_valid;
    wire        rx_ready;
    wire [7:0]  rx_data;
    wire        rx_last;
    wire [10:0] rx_length;
    wire        ev_rx_frame;
    wire        ev_rx_fcs_error;
    wire        ev_rx_dropped;

    eth_rx rx_a (
        .rgmii_rxc(rgmii_a_rxc), .rgmii_rx_ctl(rgmii_a_rx_ctl), .rgmii_rxd(rgmii_a_rxd),
        .rx_rst(rst_rx_a),
        .clk_sys(clk_sys), .sys_rst(rst_sys_copy[6]),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last),
        .rx_length(rx_length),
        .ev_frame(ev_rx_frame), .ev_fcs_error(ev_rx_fcs_error), .ev_dropped(ev_rx_dropped)
    );

    // port B receive: frames are drained and ignored
    eth_rx rx_b (
        .rgmii_rxc(rgmii_b_rxc), .rgmii_rx_ctl(rgmii_b_rx_ctl), .rgmii_rxd(rgmii_b_rxd),
        .rx_rst(rst_rx_b),
        .clk_sys(clk_sys), .sys_rst(rst_sys_copy[6]),
        .rx_valid(), .rx_ready(1'b1), .rx_data(), .rx_last(), .rx_length(),
        .ev_frame(), .ev_fcs_error(), .ev_dropped()
    );

    // stream parser
    wire        ring_wr_valid;
    wire        ring_wr_ready;
    wire [24:0] ring_wr_addr;
    wire [31:0] ring_wr_data;
    wire        desc_valid;
    wire        desc_ready;
    wire [74:0] desc_data;
    wire        hdr_valid;
    wire        hdr_ready;
    wire [7:0]  hdr_data;
    wire        hdr_last;
    wire        release_valid;
    wire [24:0] release_word;
    wire [15:0] ev_seq_gap;
    wire [15:0] ev_crc_error;
    wire [15:0] ev_oversize;
    wire [15:0] ev_ring_overflow;
    wire        ev_filtered;

    stream_parser parser (
        .clk(clk_sys), .rst(rst_sys_copy[1]),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last),
        .rx_length(rx_length),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .cfg_udp(cfg_udp),
        .cfg_source_enable(cfg_source_enable), .cfg_source_stream(cfg_source_stream),
        .cfg_row_bit_limit(cfg_row_bit_limit),
        .ring_wr_valid(ring_wr_valid), .ring_wr_ready(ring_wr_ready),
        .ring_wr_addr(ring_wr_addr), .ring_wr_data(ring_wr_data),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data), .hdr_last(hdr_last),
        .release_valid(release_valid), .release_source(release_word[24:21]),
        .release_addr(release_word[20:0]),
        .ev_seq_gap(ev_seq_gap), .ev_crc_error(ev_crc_error), .ev_oversize(ev_oversize),
        .ev_ring_overflow(ev_ring_overflow), .ev_filtered(ev_filtered)
    );

    // descriptors and header bytes to clk_lane, ring release back
    wire        lane_desc_valid;
    wire        lane_desc_ready;
    wire [74:0] lane_desc_data;
    wire        lane_hdr_valid;
    wire        lane_hdr_ready;
    wire [7:0]  lane_hdr_data;
    wire        lane_hdr_last;
    wire        lane_release_valid;
    wire        lane_release_ready;
    wire [3:0]  lane_release_source;
    wire [20:0] lane_release_addr;
    wire        desc_flush;
    wire        hdr_flush;

    cdc_async_fifo #(.WIDTH(75), .DEPTH_LOG2(4)) desc_fifo (
        .wclk(clk_sys), .wrst(rst_sys), .wvalid(desc_valid), .wready(desc_ready), .wdata(desc_data),
        .rclk(clk_lane), .rrst(rst_lane), .rvalid(lane_desc_valid), .rready(lane_desc_ready),
        .rdata(lane_desc_data), .rflush(desc_flush)
    );

    cdc_async_fifo #(.WIDTH(9), .DEPTH_LOG2(6)) hdr_fifo (
        .wclk(clk_sys), .wrst(rst_sys), .wvalid(hdr_valid), .wready(hdr_ready),
        .wdata({hdr_last, hdr_data}),
        .rclk(clk_lane), .rrst(rst_lane), .rvalid(lane_hdr_valid), .rready(lane_hdr_ready),
        .rdata({lane_hdr_last, lane_hdr_data}), .rflush(hdr_flush)
    );

    cdc_async_fifo #(.WIDTH(25), .DEPTH_LOG2(4)) release_fifo (
        .wclk(clk_lane), .wrst(rst_lane), .wvalid(lane_release_valid), .wready(lane_release_ready),
        .wdata({lane_release_source, lane_release_addr}),
        .rclk(clk_sys), .rrst(rst_sys), .rvalid(release_valid), .rready(1'b1),
        .rdata(release_word), .rflush()
    );

    // SDRAM
    wire [5:0]      rd_cmd_valid;
    wire [5:0]      rd_cmd_ready;
    wire [6*25-1:0] rd_cmd_addr;
    wire [6*17-1:0] rd_cmd_len;
    wire [5:0]      rd_data_valid;
    wire [5:0]      rd_data_credit;
    wire [6*32-1:0] rd_data;
    wire            rd_abort;

    sdram_ctrl sdram (
        .clk_sys(clk_sys), .rst_sys(rst_sys_copy[2]), .clk_sdram(clk_sdram),
        .clk_lane(clk_lane), .rst_lane(rst_lane_copy[8]),
        .ring_wr_valid(ring_wr_valid), .ring_wr_ready(ring_wr_ready),
        .ring_wr_addr(ring_wr_addr), .ring_wr_data(ring_wr_data),
        .rd_cmd_valid(rd_cmd_valid), .rd_cmd_ready(rd_cmd_ready),
        .rd_cmd_addr(rd_cmd_addr), .rd_cmd_len(rd_cmd_len),
        .rd_data_valid(rd_data_valid), .rd_data_credit(rd_data_credit), .rd_data(rd_data),
        .rd_abort(rd_abort),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
    );

    // header unit
    wire [5:0]      job_valid;
    wire [5:0]      job_ready;
    wire [6*32-1:0] job_data;
    wire [5:0]      job_last;
    wire [5:0]      job_cut;
    wire [5:0]      row_done;
    wire [5:0]      seg_error_valid;
    wire [6*4-1:0]  seg_error_source;
    wire [1:0]      header_frag_valid;
    wire [1:0]      header_frag_ready;
    wire [2*32-1:0] header_frag_data;
    wire [1:0]      header_frag_last;
    wire [15:0]     ev_late;
    wire [15:0]     ev_decode_error;
    wire [15:0]     ev_picture;
    wire [1:0]      idr_request;

    header_unit header (
        .clk(clk_lane), .rst(rst_lane_copy[1]), .rst_keep(rst_lane_keep),
        .desc_valid(lane_desc_valid), .desc_ready(lane_desc_ready), .desc_data(lane_desc_data),
        .hdr_valid(lane_hdr_valid), .hdr_ready(lane_hdr_ready), .hdr_data(lane_hdr_data),
        .hdr_last(lane_hdr_last), .parser_flush(desc_flush || hdr_flush),
        .idr_request(idr_request),
        .release_valid(lane_release_valid), .release_ready(lane_release_ready),
        .release_source(lane_release_source), .release_addr(lane_release_addr),
        .cfg_row_bit_limit(lane_row_bit_limit),
        .layout_commit_req(layout_commit_req), .layout_commit_ack(layout_commit_ack),
        .layout_shadow(layout_shadow),
        .cfg_picture_period(cfg_picture_period), .cfg_late_j(cfg_late_j),
        .job_valid(job_valid), .job_ready(job_ready), .job_data(job_data), .job_last(job_last),
        .job_cut(job_cut),
        .row_done(row_done), .seg_error_valid(seg_error_valid), .seg_error_source(seg_error_source),
        .mfrag_valid(header_frag_valid), .mfrag_ready(header_frag_ready),
        .mfrag_data(header_frag_data), .mfrag_last(header_frag_last),
        .source_state(source_state), .source_last_picture(source_last_picture),
        .ev_late(ev_late), .ev_decode_error(ev_decode_error), .ev_picture(ev_picture)
    );

    // A mosaic picture is counted when its picture header (NAL type 9) goes
    // to the assembler in a fragment marked last.
    reg  [1:0] header_word_first;
    reg  [1:0] ev_mosaic_picture;

    generate
        for (index = 0; index < 2; index = index + 1) begin : picture_count
            wire take = header_frag_valid[index] && header_frag_ready[index];
            wire [31:0] word = header_frag_data[index*32 +: 32];

            always @(posedge clk_lane) begin
                if (rst_lane) begin
                    header_word_first[index] <= 1'b1;
                    ev_mosaic_picture[index] <= 1'b0;
                end else begin
                    ev_mosaic_picture[index] <= take && header_word_first[index] &&
                                                word[31] && word[29:25] == 5'd9;
                    if (take)
                        header_word_first[index] <= header_frag_last[index];
                end
            end
        end
    endgenerate

    // lanes and their row-store ring: lane k reads the store of lane k-1
    wire [6*9-1:0]   store_rd_addr;
    wire [6*144-1:0] store_rd_data;
    wire [6*32-1:0]  progress_row;
    wire [6*9-1:0]   progress_x;
    wire [6*7-1:0]   lane_frag_valid;
    wire [6*7-1:0]   lane_frag_ready;
    wire [5:0]       frag0_valid, frag0_ready, frag0_last;
    wire [5:0]       frag1_valid, frag1_ready, frag1_last;
    wire [6*32-1:0]  frag0_data, frag1_data;
    wire [5:0]       ev_bin;

    generate
        for (index = 0; index < 6; index = index + 1) begin : lanes
            localparam PREVIOUS = (index + 5) % 6;
            localparam NEXT     = (index + 1) % 6;

            lane unit (
                .clk(clk_lane), .rst(rst_lane_copy[2 + index]),
                .job_valid(job_valid[index]), .job_ready(job_ready[index]),
                .job_data(job_data[index*32 +: 32]), .job_last(job_last[index]),
                .job_cut(job_cut[index]),
                .rd_cmd_valid(rd_cmd_valid[index]), .rd_cmd_ready(rd_cmd_ready[index]),
                .rd_cmd_addr(rd_cmd_addr[index*25 +: 25]), .rd_cmd_len(rd_cmd_len[index*17 +: 17]),
                .rd_data_valid(rd_data_valid[index]), .rd_data_credit(rd_data_credit[index]),
                .rd_data(rd_data[index*32 +: 32]), .rd_abort(rd_abort),
                .store_rd_addr(store_rd_addr[index*9 +: 9]),
                .store_rd_data(store_rd_data[index*144 +: 144]),
                .store_peer_addr(store_rd_addr[NEXT*9 +: 9]),
                .store_peer_data(store_rd_data[NEXT*144 +: 144]),
                .progress_row(progress_row[index*32 +: 32]),
                .progress_x(progress_x[index*9 +: 9]),
                .prev_progress_row(progress_row[PREVIOUS*32 +: 32]),
                .prev_progress_x(progress_x[PREVIOUS*9 +: 9]),
                .frag0_valid(frag0_valid[index]), .frag0_ready(frag0_ready[index]),
                .frag0_data(frag0_data[index*32 +: 32]), .frag0_last(frag0_last[index]),
                .frag1_valid(frag1_valid[index]), .frag1_ready(frag1_ready[index]),
                .frag1_data(frag1_data[index*32 +: 32]), .frag1_last(frag1_last[index]),
                .row_done(row_done[index]), .seg_error_valid(seg_error_valid[index]),
                .seg_error_source(seg_error_source[index*4 +: 4]),
                .ev_bin(ev_bin[index])
            );
        end
    endgenerate

    // mosaic assemblers: inputs 0..5 are the lanes, 6 the header unit
    wire [1:0]  tx_valid;
    wire [1:0]  tx_ready;
    wire [15:0] tx_data;
    wire [1:0]  tx_last;

    mosaic_assembler assembler_0 (
        .clk_lane(clk_lane), .lane_rst(rst_lane_copy[9]),
        .frag_valid({header_frag_valid[0], frag0_valid}),
        .frag_ready({header_frag_ready[0], frag0_ready}),
        .frag_data({header_frag_data[0 +: 32], frag0_data}),
        .frag_last({header_frag_last[0], frag0_last}), .idr_request(idr_request[0]),
        .cfg_src_mac(cfg_b_mac), .cfg_src_ip(cfg_b_ip), .cfg_src_udp(cfg_b_udp),
        .cfg_dest_mac(cfg_b_dest_mac), .cfg_dest_ip(cfg_b_dest_ip),
        .cfg_dest_udp(cfg_b_dest_udp[15:0]), .cfg_stream(cfg_mosaic_stream[7:0]),
        .clk_sys(clk_sys), .sys_rst(rst_sys_copy[3]),
        .tx_valid(tx_valid[0]), .tx_ready(tx_ready[0]), .tx_data(tx_data[7:0]), .tx_last(tx_last[0])
    );

    mosaic_assembler assembler_1 (
        .clk_lane(clk_lane), .lane_rst(rst_lane_copy[10]),
        .frag_valid({header_frag_valid[1], frag1_valid}),
        .frag_ready({header_frag_ready[1], frag1_ready}),
        .frag_data({header_frag_data[32 +: 32], frag1_data}),
        .frag_last({header_frag_last[1], frag1_last}), .idr_request(idr_request[1]),
        .cfg_src_mac(cfg_b_mac), .cfg_src_ip(cfg_b_ip), .cfg_src_udp(cfg_b_udp),
        .cfg_dest_mac(cfg_b_dest_mac), .cfg_dest_ip(cfg_b_dest_ip),
        .cfg_dest_udp(cfg_b_dest_udp[31:16]), .cfg_stream(cfg_mosaic_stream[15:8]),
        .clk_sys(clk_sys), .sys_rst(rst_sys_copy[4]),
        .tx_valid(tx_valid[1]), .tx_ready(tx_ready[1]), .tx_data(tx_data[15:8]), .tx_last(tx_last[1])
    );

    // port B transmit
    wire ev_tx_frame;

    eth_tx tx_b (
        .clk(clk_sys), .clk_90(clk_sys_90), .rst(rst_sys_copy[5]),
        .frame_valid(tx_valid), .frame_ready(tx_ready), .frame_data(tx_data), .frame_last(tx_last),
        .rgmii_txc(rgmii_b_txc), .rgmii_tx_ctl(rgmii_b_tx_ctl), .rgmii_txd(rgmii_b_txd),
        .ev_frame(ev_tx_frame)
    );

    // port A transmits idle: clock running, TX_CTL and data low
    ODDRX1F tx_a_clock (.SCLK(clk_sys_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_a_txc));
    assign rgmii_a_tx_ctl = 1'b0;
    assign rgmii_a_txd    = 4'd0;

    // counters, entry n at register 0x210 + n

    // A lane is busy from the first word of a row job until its row_done.
    // Jobs are counted, so a lane that takes its next job before the
    // current row is done stays busy.
    reg  [5:0]   job_first;
    reg  [6*2-1:0] jobs_open;
    reg  [2:0]   bins_added;
    reg  [2:0]   busy_added;
    wire [5:0]   lane_busy;

    generate
        for (index = 0; index < 6; index = index + 1) begin : busy
            wire started = job_valid[index] && job_ready[index] && job_first[index];

            always @(posedge clk_lane) begin
                if (rst_lane) begin
                    job_first[index]          <= 1'b1;
                    jobs_open[index*2 +: 2]   <= 2'd0;
                end else begin
                    if (job_valid[index] && job_ready[index])
                        job_first[index] <= job_last[index];
                    if (started && !row_done[index])
                        jobs_open[index*2 +: 2] <= jobs_open[index*2 +: 2] + 1'b1;
                    else if (!started && row_done[index] && jobs_open[index*2 +: 2] != 2'd0)
                        jobs_open[index*2 +: 2] <= jobs_open[index*2 +: 2] - 1'b1;
                end
            end

            assign lane_busy[index] = jobs_open[index*2 +: 2] != 2'd0;
        end
    endgenerate

    always @(posedge clk_lane) begin
        if (rst_lane) begin
            bins_added <= 3'd0;
            busy_added <= 3'd0;
        end else begin
            bins_added <= ones(ev_bin);
            busy_added <= ones(lane_busy);
        end
    end

    function [2:0] ones(input [5:0] bits);
        integer position;
        begin
            ones = 3'd0;
            for (position = 0; position < 6; position = position + 1)
                ones = ones + {2'd0, bits[position]};
        end
    endfunction

    wire [127:0] sys_events = {
        16'd0,                      // 0x280 decode errors (clk_lane)
        16'd0,                      // 0x270 pictures (clk_lane)
        ev_ring_overflow,           // 0x260
        16'd0,                      // 0x250 late pictures (clk_lane)
        ev_oversize,                // 0x240
        ev_crc_error,               // 0x230
        ev_seq_gap,                 // 0x220
        7'd0, 4'd0,
        ev_tx_frame, ev_filtered, ev_rx_dropped, ev_rx_fcs_error, ev_rx_frame
    };

    wire [127:0] lane_events = {
        ev_decode_error,            // 0x280
        ev_picture,                 // 0x270
        16'd0,
        ev_late,                    // 0x250
        48'd0,
        7'd0, 2'd0,
        ev_mosaic_picture,          // 0x215, 0x216
        5'd0
    };

    counter_bank #(.SOURCE_GROUPS(8'h2E), .SINGLES(16'h001F), .ACC(2), .SINGLE_ACC(7)) sys_counters (
        .clk(clk_sys), .rst(rst_sys), .event_pulse(sys_events),
        .wide_add_0(3'd0), .wide_add_1(3'd0),
        .host_clk(clk_host), .snapshot_request(snapshot_request),
        .snapshot_done(snapshot_done[0]), .host_index(counter_index),
        .host_data(sys_counter_data)
    );

    counter_bank #(.SOURCE_GROUPS(8'hD0), .SINGLES(16'h0060), .WIDE_0(7), .WIDE_1(8),
                   .ACC(7), .SINGLE_ACC(7)) lane_counters (
        .clk(clk_lane), .rst(rst_lane), .event_pulse(lane_events),
        .wide_add_0(bins_added), .wide_add_1(busy_added),
        .host_clk(clk_host), .snapshot_request(snapshot_request),
        .snapshot_done(snapshot_done[1]), .host_index(counter_index),
        .host_data(lane_counter_data)
    );

endmodule
