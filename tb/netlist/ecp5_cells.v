// Behavioral models of the ECP5 logic cells in the synthesized netlist
`timescale 1ns / 1ps

// Every model accepts only the parameter values that synthesis of the
// gateway produces and stops the simulation on any other, because a model
// that guessed at an unused mode could pass a wrong netlist.
// verilator lint_off DECLFILENAME

module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

module PFUMX (
    input  wire ALUT,
    input  wire BLUT,
    input  wire C0,
    output wire Z
);

    assign Z = C0 ? ALUT : BLUT;

endmodule

module L6MUX21 (
    input  wire D0,
    input  wire D1,
    input  wire SD,
    output wire Z
);

    assign Z = SD ? D1 : D0;

endmodule

// Two bits of carry chain. Each half is a LUT4 that gives the propagate term
// and the sum before the carry, and the generate term is the LUT2 held in
// INIT[3:0] on A and B. The carry passes where the LUT4 is 1.
module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    input  wire CIN,
    output wire S0,
    output wire S1,
    output wire COUT
);

    initial begin
        if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
            $fatal(1, "CCU2C %m: INJECT1_0/INJECT1_1 other than NO are not modelled");
    end

    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate0  = INIT0[{B0, A0}];
    wire generate1  = INIT1[{B1, A1}];
    wire carry1     = propagate0 ? CIN : generate0;

    assign S0   = propagate0 ^ CIN;
    assign S1   = propagate1 ^ carry1;
    assign COUT = propagate1 ? carry1 : generate1;

endmodule

// Slice flip-flop. LSR is a synchronous reset or set ahead of CE in
// LSR_OVER_CE mode and an asynchronous one in ASYNC mode. The register
// powers up at its REGSET value, as the device does after configuration.
module TRELLIS_FF #(
    parameter GSR      = "ENABLED",
    parameter CEMUX    = "1",
    parameter CLKMUX   = "CLK",
    parameter LSRMUX   = "LSR",
    parameter SRMODE   = "LSR_OVER_CE",
    parameter REGSET   = "RESET",
    parameter REGMODE  = "FF"
) (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    input  wire M,
    output reg  Q
);

    localparam SET_VALUE = REGSET == "SET";

    initial begin
        if (GSR != "ENABLED" && GSR != "DISABLED")
            $fatal(1, "TRELLIS_FF %m: GSR=%0s is not modelled", GSR);
        if (CEMUX != "1" && CEMUX != "CE" && CEMUX != "INV")
            $fatal(1, "TRELLIS_FF %m: CEMUX=%0s is not modelled", CEMUX);
        if (CLKMUX != "CLK")
            $fatal(1, "TRELLIS_FF %m: CLKMUX=%0s is not modelled", CLKMUX);
        if (LSRMUX != "LSR")
            $fatal(1, "TRELLIS_FF %m: LSRMUX=%0s is not modelled", LSRMUX);
        if (SRMODE != "LSR_OVER_CE" && SRMODE != "ASYNC")
            $fatal(1, "TRELLIS_FF %m: SRMODE=%0s is not modelled", SRMODE);
        if (REGSET != "RESET" && REGSET != "SET")
            $fatal(1, "TRELLIS_FF %m: REGSET=%0s is not modelled", REGSET);
        if (REGMODE != "FF")
            $fatal(1, "TRELLIS_FF %m: REGMODE=%0s is not modelled", REGMODE);
        Q = SET_VALUE;
    end

    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "INV" ? !CE : CE;

    generate
        if (SRMODE == "ASYNC") begin : async_mode
            always @(posedge CLK or posedge LSR)
                if (LSR)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end else begin : sync_mode
            always @(posedge CLK)
                if (LSR)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule

// 16x4 distributed RAM with a synchronous write and an asynchronous read.
// Word i starts as INITVAL[4*i+3:4*i].
module TRELLIS_DPR16X4 #(
    parameter        WCKMUX  = "WCK",
    parameter        WREMUX  = "WRE",
    parameter [63:0] INITVAL = 64'h0
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    reg [3:0] words [0:15];
    integer   i;

    initial begin
        if (WCKMUX != "WCK" || WREMUX != "WRE")
            $fatal(1, "TRELLIS_DPR16X4 %m: WCKMUX=%0s WREMUX=%0s are not modelled", WCKMUX,
                   WREMUX);
        for (i = 0; i < 16; i = i + 1)
            words[i] = INITVAL[4*i +: 4];
    end

    always @(posedge WCK)
        if (WRE)
            words[WAD] <= DI;

    assign DO = words[RAD];

endmodule

// Tristate buffer that synthesis leaves for the host and MDIO pins
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule

module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    initial begin
        if (DIR != "BIDIR")
            $fatal(1, "TRELLIS_IO %m: DIR=%0s is not modelled", DIR);
    end

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

// 16 kbit true dual-port block RAM. The array is kept as 1024 words of 18
// bits, and every width addresses it in the layout that INITVAL uses: word w
// sits in bits 20*w+17..20*w of the INITVAL_00..3F chain, and the x1 and x4
// modes skip bit 8 of each word, which only x9 and wider can reach. In x36
// mode port A writes and port B reads, the low half on DIA and DOA, the high
// half on DIB and DOB, and ADA3..ADA0 enable its four 9-bit bytes.
module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter         REGMODE_A           = "NOREG",
    parameter         REGMODE_B           = "NOREG",
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         CSDECODE_A          = "0b000",
    parameter         CSDECODE_B          = "0b000",
    parameter         WRITEMODE_A         = "NORMAL",
    parameter         WRITEMODE_B         = "NORMAL",
    parameter         CLKAMUX             = "CLKA",
    parameter         CLKBMUX             = "CLKB",
    parameter         GSR                 = "ENABLED",
    parameter         INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9,
    input  wire ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9,
    input  wire ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    localparam WIDE = DATA_WIDTH_A == 36;

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // bus views of the pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

    reg  [17:0] out_a;
    reg  [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    reg [17:0] words [0:1023];
    integer    i;

    function supported_width(input integer width);
        begin
            supported_width = width == 1 || width == 4 || width == 9 || width == 18;
        end
    endfunction

    initial begin
        if (WIDE ? DATA_WIDTH_B != 36
                 : !supported_width(DATA_WIDTH_A) || !supported_width(DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: DATA_WIDTH_A=%0d DATA_WIDTH_B=%0d is not modelled",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: only REGMODE NOREG is modelled");
        if (RESETMODE != ASYNC_RESET_RELEASE
            || (RESETMODE != "SYNC" && RESETMODE != "ASYNC"))
            $fatal(1, "DP16KD %m: RESETMODE=%0s ASYNC_RESET_RELEASE=%0s is not modelled",
                   RESETMODE, ASYNC_RESET_RELEASE);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD %m: only CSDECODE 0b000 is modelled");
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "READBEFOREWRITE")
            || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: WRITEMODE %0s/%0s is not modelled", WRITEMODE_A,
                   WRITEMODE_B);
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD %m: inverted clocks are not modelled");
        if (GSR != "ENABLED" && GSR != "DISABLED")
            $fatal(1, "DP16KD %m: GSR=%0s is not modelled", GSR);
        if (INIT_DATA != "STATIC")
            $fatal(1, "DP16KD %m: INIT_DATA=%0s is not modelled", INIT_DATA);
        for (i = 0; i < 1024; i = i + 1)
            words[i] = INIT_ALL[20*i +: 18];
        out_a = 18'd0;
        out_b = 18'd0;
    end

    // Position of data bit j of a narrow word in its 18-bit word
    function integer narrow_bit(input integer j);
        begin
            narrow_bit = j < 8 ? j : j + 1;
        end
    endfunction

    function [17:0] read_word(input integer width, input [13:0] address, input [17:0] word);
        integer j;
        begin
            read_word = 18'd0;
            case (width)
                18: read_word = word;
                9:  read_word[8:0] = address[3] ? word[17:9] : word[8:0];
                4:  for (j = 0; j < 4; j = j + 1)
                        read_word[j] = word[narrow_bit(4 * address[3:2] + j)];
                default: read_word[0] = word[narrow_bit(address[3:0])];
            endcase
        end
    endfunction

    function [17:0] write_word(input integer width, input [13:0] address, input [17:0] data,
                               input [17:0] word);
        integer j;
        begin
            write_word = word;
            case (width)
                18: begin
                    if (address[0])
                        write_word[8:0] = data[8:0];
                    if (address[1])
                        write_word[17:9] = data[17:9];
                end
                9:  if (address[3])
                        write_word[17:9] = data[8:0];
                    else
                        write_word[8:0] = data[8:0];
                4:  for (j = 0; j < 4; j = j + 1)
                        write_word[narrow_bit(4 * address[3:2] + j)] = data[j];
                default: write_word[narrow_bit(address[3:0])] = data[0];
            endcase
        end
    endfunction

    // An asynchronous output reset is only ever tied off in the netlist
    always @(posedge RSTA or posedge RSTB)
        if (RESETMODE == "ASYNC")
            $fatal(1, "DP16KD %m: asynchronous output reset is not modelled");

    // Writes are non-blocking, so a read of the other port at the same edge
    // returns the old word whatever order the two ports run in.
    generate
        if (WIDE) begin : wide
            always @(posedge CLKA)
                if (CEA && WEA && select_a) begin
                    if (ADA0)
                        words[{address_a[13:5], 1'b0}][8:0] <= data_in_a[8:0];
                    if (ADA1)
                        words[{address_a[13:5], 1'b0}][17:9] <= data_in_a[17:9];
                    if (ADA2)
                        words[{address_a[13:5], 1'b1}][8:0] <= data_in_b[8:0];
                    if (ADA3)
                        words[{address_a[13:5], 1'b1}][17:9] <= data_in_b[17:9];
                end

            always @(posedge CLKB)
                if (RSTB && RESETMODE == "SYNC") begin
                    out_a <= 18'd0;
                    out_b <= 18'd0;
                end else if (CEB && select_b) begin
                    if (WEB)
                        $fatal(1, "DP16KD %m: a write on port B in x36 mode is not modelled");
                    out_a <= words[{address_b[13:5], 1'b0}];
                    out_b <= words[{address_b[13:5], 1'b1}];
                end
        end else begin : narrow
            always @(posedge CLKA)
                if (RSTA && RESETMODE == "SYNC")
                    out_a <= 18'd0;
                else if (CEA && select_a) begin
                    if (WEA) begin
                        words[address_a[13:4]] <= write_word(DATA_WIDTH_A, address_a, data_in_a,
                                                             words[address_a[13:4]]);
                        if (WRITEMODE_A == "READBEFOREWRITE")
                            out_a <= read_word(DATA_WIDTH_A, address_a, words[address_a[13:4]]);
                    end else begin
                        out_a <= read_word(DATA_WIDTH_A, address_a, words[address_a[13:4]]);
                    end
                end

            always @(posedge CLKB)
                if (RSTB && RESETMODE == "SYNC")
                    out_b <= 18'd0;
                else if (CEB && select_b) begin
                    if (WEB) begin
                        words[address_b[13:4]] <= write_word(DATA_WIDTH_B, address_b, data_in_b,
                                                             words[address_b[13:4]]);
                        if (WRITEMODE_B == "READBEFOREWRITE")
                            out_b <= read_word(DATA_WIDTH_B, address_b, words[address_b[13:4]]);
                    end else begin
                        out_b <= read_word(DATA_WIDTH_B, address_b, words[address_b[13:4]]);
                    end
                end
        end
    endgenerate

endmodule
