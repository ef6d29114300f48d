// SDRAM pad cells: forwarded clock, registered outputs and registered DQ capture
module sdram_phy (
    input  wire        clk_sys,
    input  wire        clk_sdram,
    input  wire        rst,

    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    input  wire [15:0] dq_out,
    input  wire        dq_oe,
    output wire [15:0] dq_in,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [15:0] sdram_dq,
    output wire [1:0]  sdram_dqm
);

    // Every register below must sit in the IOLOGIC of its pad. The read
    // capture window and the command setup and hold are only met with the
    // pad's own clock-to-out and setup figures, so a register that lands in
    // the fabric breaks the interface budget without any timing report
    // showing it. The three registers of one DQ pad share the pad's LSR, so
    // all of them take the same reset.

    // forwarded clock, rising edge at the clk_sdram rising edge
    ODDRX1F clock_out (
        .SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk)
    );

    // control outputs, inactive in reset
    OFS1P3IX cke_reg   (.SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(cke),   .Q(sdram_cke));
    OFS1P3JX cs_reg    (.SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(cs_n),  .Q(sdram_cs_n));
    OFS1P3JX ras_reg   (.SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(ras_n), .Q(sdram_ras_n));
    OFS1P3JX cas_reg   (.SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(cas_n), .Q(sdram_cas_n));
    OFS1P3JX we_reg    (.SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(we_n),  .Q(sdram_we_n));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : bank_pad
            OFS1P3IX ba_reg (
                .SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(ba[bit_index]), .Q(sdram_ba[bit_index])
            );
            OFS1P3JX dqm_reg (
                .SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(dqm[bit_index]), .Q(sdram_dqm[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : address_pad
            OFS1P3IX a_reg (
                .SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(a[bit_index]), .Q(sdram_a[bit_index])
            );
        end

        // data pads: output, tristate (high is off) and input registers
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : data_pad
            wire pad_out;
            wire pad_off;
            wire pad_in;

            OFS1P3IX out_reg (
                .SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(dq_out[bit_index]), .Q(pad_out)
            );
            OFS1P3JX off_reg (
                .SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(!dq_oe), .Q(pad_off)
            );
            BB pad (.I(pad_out), .T(pad_off), .O(pad_in), .B(sdram_dq[bit_index]));
            IFS1P3IX in_reg (
                .SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(pad_in), .Q(dq_in[bit_index])
            );
        end
    endgenerate

endmodule
