// Clocks and resets of the whole gateway, seen through the host port
`timescale 1ns / 1ps

module gateway_clocks_tb;

    reg clk_50 = 1'b0;
    reg rx_a_clock = 1'b0;
    reg rx_b_clock = 1'b0;
    reg rx_b_running = 1'b1;
    reg board_reset_n = 1'b0;

    always #10.0 clk_50 = !clk_50;
    always #4.0  rx_a_clock = !rx_a_clock;
    always #4.03 rx_b_clock = rx_b_running ? !rx_b_clock : rx_b_clock;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s at %0t", name, $time);
            end
        end
    endtask

    // host side pins
    wire       sclk, cs_n, bfm_oe;
    wire [3:0] bfm_out;
    tri1 [3:0] qspi_io;
    tri1       host_irq_n;
    tri1       phy_mdio;
    assign qspi_io = bfm_oe ? bfm_out : 4'bzzzz;

    qspi_bfm host (.sclk(sclk), .cs_n(cs_n), .io_out(bfm_out), .io_oe(bfm_oe), .io_in(qspi_io));

    wire        rgmii_a_txc, rgmii_a_tx_ctl, rgmii_b_txc, rgmii_b_tx_ctl;
    wire [3:0]  rgmii_a_txd, rgmii_b_txd;
    wire        phy_mdc, phy_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    tri1 [15:0] sdram_dq;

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

    reg [31:0] value;
    integer    polls;

    task status_is(input [31:0] expected, input [31:0] mask, input [8*64-1:0] name);
        begin
            host.read_word(16'h003, value);
            if ((value & mask) === (expected & mask)) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s: STATUS %h, expected %h under mask %h at %0t",
                         name, value, expected, mask, $time);
            end
        end
    endtask

    // control outputs known after reset
    task outputs_known(input [8*64-1:0] name);
        begin
            check(^{rgmii_a_txc, rgmii_a_tx_ctl, rgmii_a_txd, rgmii_b_tx_ctl, rgmii_b_txd,
                    phy_mdc, phy_reset_n, sdram_cke, sdram_cs_n, sdram_ras_n,
                    sdram_cas_n, sdram_we_n, host_irq_n} !== 1'bx, name);
        end
    endtask

    localparam [31:0] STATUS_MASK = 32'h0003_0F0F;

    initial begin
        #1000 board_reset_n = 1'b1;
        #8000;
        outputs_known("control outputs known after reset");
        host.read_word(16'h000, value);
        check(value === 32'h4D4F5341, "ID through the top level");
        status_is(32'h0000_000F, STATUS_MASK, "locked, clocks present, no domain in reset");

        // a receive clock stops, then returns
        rx_b_running = 1'b0;
        #2000;
        status_is(32'h0000_0807, STATUS_MASK, "rx_b absent holds rx_b in reset");
        rx_b_running = 1'b1;
        #3000;
        status_is(32'h0000_000F, STATUS_MASK, "rx_b back");

        // clk_sys soft reset takes both receive domains with it
        host.write_word(16'h002, 32'h0000_0100);
        #2000;
        status_is(32'h0000_0D03, STATUS_MASK, "clk_sys reset holds the receive domains");
        host.write_word(16'h002, 32'h0000_0000);
        #4000;
        status_is(32'h0000_000F, STATUS_MASK, "clk_sys reset released");

        // clk_lane soft reset alone, then the layout is committed again
        host.write_word(16'h002, 32'h0000_0200);
        #2000;
        status_is(32'h0000_020F, STATUS_MASK, "clk_lane reset alone");
        host.write_word(16'h002, 32'h0000_0000);
        polls = 0;
        value = 32'h0001_0000;
        while (value[16] && polls < 50) begin
            #2000;
            host.read_word(16'h003, value);
            polls = polls + 1;
        end
        check(!value[16], "layout commit after a clk_lane reset completes");

        // a snapshot is answered by both counter banks
        host.write_word(16'h200, 32'h1);
        polls = 0;
        value = 1;
        while (value[0] && polls < 50) begin
            host.read_word(16'h200, value);
            polls = polls + 1;
        end
        check(!value[0], "snapshot completes through the top level");
        outputs_known("control outputs known at the end");

        $display("clocks: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "gateway clocks testbench failed");
        $finish;
    end

    initial begin
        #2_000_000;
        $display("clocks: %0d passed, %0d failed (time-out)", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
