// Four-state check of the gateway's outputs after board reset
`timescale 1ns / 1ps

module tb_reset_x;

    integer passed = 0;
    integer failed = 0;
    integer unknown = 0;

    reg clk_50        = 1'b0;
    reg rx_a_clock    = 1'b0;
    reg rx_b_clock    = 1'b0;
    reg board_reset_n = 1'b0;

    always #10.0 clk_50 = !clk_50;

    initial begin
        #0.7;
        forever #4.0 rx_a_clock = !rx_a_clock;
    end

    initial begin
        #2.9;
        forever #4.001 rx_b_clock = !rx_b_clock;
    end

    // host and board
    wire       sclk, cs_n, host_oe;
    wire [3:0] host_out;
    tri1 [3:0] qspi_io;
    tri1       host_irq_n;
    tri1       phy_mdio;
    tri1 [15:0] sdram_dq;

    assign qspi_io = host_oe ? host_out : 4'bzzzz;

    qspi_bfm host (.sclk(sclk), .cs_n(cs_n), .io_out(host_out), .io_oe(host_oe), .io_in(qspi_io));

    wire        rgmii_a_txc, rgmii_a_tx_ctl, rgmii_b_txc, rgmii_b_tx_ctl;
    wire [3:0]  rgmii_a_txd, rgmii_b_txd;
    wire        phy_mdc, phy_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;

    gateway_top dut (
        .clk_50(clk_50), .board_reset_n(board_reset_n),
        .rgmii_a_rxc(rx_a_clock), .rgmii_a_rx_ctl(1'b0), .rgmii_a_rxd(4'd0),
        .rgmii_a_txc(rgmii_a_txc), .rgmii_a_tx_ctl(rgmii_a_tx_ctl), .rgmii_a_txd(rgmii_a_txd),
        .rgmii_b_rxc(rx_b_clock), .rgmii_b_rx_ctl(1'b0), .rgmii_b_rxd(4'd0),
        .rgmii_b_txc(rgmii_b_txc), .rgmii_b_tx_ctl(rgmii_b_tx_ctl), .rgmii_b_txd(rgmii_b_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
        .qspi_sclk(sclk), .qspi_cs_n(cs_n), .qspi_io(qspi_io), .host_irq_n(host_irq_n)
    );

    // Control pins must be 0 or 1. host_irq_n is open-drain and may float,
    // so it is seen through its pull-up. Data pins count only while their
    // qualifier marks them valid: port B data with TX_CTL, SDRAM address,
    // bank and mask with a command selected.
    wire [15:0] control = {rgmii_a_txc, rgmii_a_tx_ctl, rgmii_a_txd, rgmii_b_txc, rgmii_b_tx_ctl,
                           phy_mdc, phy_reset_n, sdram_clk, sdram_cke, sdram_cs_n,
                           sdram_ras_n, sdram_cas_n};
    wire        command = sdram_cs_n === 1'b0 &&
                          {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;
    wire        known   = ^{control, sdram_we_n, host_irq_n} !== 1'bx &&
                          (rgmii_b_tx_ctl !== 1'b1 || ^rgmii_b_txd !== 1'bx) &&
                          (!command || ^{sdram_ba, sdram_a, sdram_dqm} !== 1'bx);

    reg watching = 1'b0;

    task sample(input [8*16-1:0] clock_name);
        begin
            if (watching && !known) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("FAIL: unknown output at %0.3f us on %0s: %b %b %b %b %b %b %b",
                             $realtime / 1000.0,
                             clock_name, control, sdram_we_n, host_irq_n, rgmii_b_txd, sdram_ba,
                             sdram_a, sdram_dqm);
            end
        end
    endtask

    always @(posedge clk_50)          sample("clk_50");
    always @(posedge dut.clk_sys)     sample("clk_sys");
    always @(negedge dut.clk_sys)     sample("clk_sys fall");
    always @(posedge dut.clk_lane)    sample("clk_lane");

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s at %0.3f us", name, $realtime / 1000.0);
            end
        end
    endtask

    reg [31:0] value;

    // Every sample counts from the release of the board reset on, while
    // the PLLs lock and the other domains leave reset.
    initial begin
        #500 board_reset_n = 1'b1;
        wait (dut.rst_host === 1'b0);
        watching = 1'b1;
        wait (dut.rst_sys === 1'b0 && dut.rst_lane === 1'b0 && dut.rst_rx_a === 1'b0
              && dut.rst_rx_b === 1'b0);
        $display("tb_reset_x: every domain out of reset at %0.3f us", $realtime / 1000.0);

        host.read_word(16'h000, value);
        check(value === 32'h4D4F5341, "ID reads back");
        host.read_word(16'h003, value);
        check(value[11:8] === 4'd0 && value[3:0] === 4'hF,
              "STATUS: locked, receive clocks present, no domain in reset");

        // past the SDRAM power-up wait, so that its first commands are seen
        #120000;

        check(unknown == 0, "no unknown control output after reset");
        $display("tb_reset_x: %0d samples with an unknown output", unknown);
        $display("tb_reset_x: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_reset_x failed");
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL: time-out");
        $display("tb_reset_x: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_reset_x time-out");
    end

endmodule
