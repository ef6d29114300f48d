// Behavioral EHXPLLL for simulation, locking after LOCK_CYCLES reference cycles
`timescale 1ns / 1ps

// The primitive keeps its vendor name, and its output delays come from a
// measured period, so neither name nor delays can satisfy the linter.
// verilator lint_off DECLFILENAME
// verilator lint_off ZERODLY

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_CYCLES      = 64
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    real    reference_period;
    real    last_edge;
    real    vco_period;
    integer reference_edges;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
        reference_edges = 0;
        last_edge = 0.0;
        reference_period = 0.0;
    end

    // measure the reference, then count to lock
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            reference_edges <= 0;
            LOCK            <= 1'b0;
        end else begin
            if (reference_edges > 0)
                reference_period <= $realtime - last_edge;
            last_edge <= $realtime;
            if (reference_edges == 3)
                vco_period <= reference_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            if (reference_edges == LOCK_CYCLES)
                LOCK <= 1'b1;
            if (reference_edges <= LOCK_CYCLES)
                reference_edges <= reference_edges + 1;
        end
    end

    // phase of each output after CLKOP, in VCO periods
    function real offset(input integer cphase, input integer fphase);
        begin
            offset = (cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0;
            while (offset < 0.0)
                offset = offset + CLKOP_DIV;
        end
    endfunction

    initial begin
        wait (reference_edges > 3);
        forever begin
            CLKOP = 1'b1;
            #(vco_period * CLKOP_DIV / 2.0);
            CLKOP = 1'b0;
            #(vco_period * CLKOP_DIV / 2.0);
        end
    end

    initial begin
        wait (reference_edges > 3);
        if (CLKOS_ENABLE == "ENABLED") begin
            #(vco_period * offset(CLKOS_CPHASE, CLKOS_FPHASE));
            forever begin
                CLKOS = 1'b1;
                #(vco_period * CLKOS_DIV / 2.0);
                CLKOS = 1'b0;
                #(vco_period * CLKOS_DIV / 2.0);
            end
        end
    end

    initial begin
        wait (reference_edges > 3);
        if (CLKOS2_ENABLE == "ENABLED") begin
            #(vco_period * offset(CLKOS2_CPHASE, CLKOS2_FPHASE));
            forever begin
                CLKOS2 = 1'b1;
                #(vco_period * CLKOS2_DIV / 2.0);
                CLKOS2 = 1'b0;
                #(vco_period * CLKOS2_DIV / 2.0);
            end
        end
    end

    initial begin
        wait (reference_edges > 3);
        if (CLKOS3_ENABLE == "ENABLED") begin
            #(vco_period * offset(CLKOS3_CPHASE, CLKOS3_FPHASE));
            forever begin
                CLKOS3 = 1'b1;
                #(vco_period * CLKOS3_DIV / 2.0);
                CLKOS3 = 1'b0;
                #(vco_period * CLKOS3_DIV / 2.0);
            end
        end
    end

endmodule
