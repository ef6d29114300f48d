// Small design that synthesizes to every ECP5 cell mode the gateway netlist uses
`timescale 1ns / 1ps

module cells_probe (
    input  wire         clk,
    input  wire         rst,
    input  wire         srst,
    input  wire         enable,
    input  wire         write,
    input  wire [15:0]  a,
    input  wire [15:0]  b,
    input  wire [13:0]  write_address,
    input  wire [13:0]  read_address,
    input  wire [35:0]  data,
    input  wire [3:0]   byte_enable,
    inout  wire         pad_buffer,
    inout  wire         pad_tristate,
    output wire [319:0] result
);

    // pads
    wire pad_in;

    BB pad (.I(data[0]), .T(!write), .O(pad_in), .B(pad_buffer));

    assign pad_tristate = enable ? a[0] : 1'bz;

    // carry chains
    reg [15:0] sum;
    reg [15:0] difference;
    reg        less;
    reg [11:0] count;

    always @(posedge clk) begin
        sum        <= a + b;
        difference <= a - b;
        less       <= a < b;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            count <= 12'd0;
        else if (enable)
            count <= count - {8'd0, b[3:0]};

    // flip-flop modes
    reg [7:0] async_clear;
    reg [7:0] async_set;
    reg [7:0] sync_clear;
    reg [7:0] sync_set;
    reg [7:0] held;
    reg [7:0] held_low;
    reg [7:0] held_low_clear;
    reg [7:0] powered_up = 8'hA5;

    always @(posedge clk or posedge rst)
        if (rst)
            async_clear <= 8'h00;
        else if (enable)
            async_clear <= a[7:0];

    always @(posedge clk or posedge rst)
        if (rst)
            async_set <= 8'hFF;
        else
            async_set <= a[15:8] ^ b[7:0];

    always @(posedge clk)
        if (srst)
            sync_clear <= 8'h00;
        else if (enable)
            sync_clear <= b[15:8];

    always @(posedge clk)
        if (srst)
            sync_set <= 8'hFF;
        else
            sync_set <= a[7:0] & b[7:0];

    always @(posedge clk) begin
        if (enable)
            held <= b[7:0];
        if (!enable)
            held_low <= a[15:8];
        if (write)
            powered_up <= powered_up + 8'd1;
    end

    always @(posedge clk)
        if (srst)
            held_low_clear <= 8'h00;
        else if (!enable)
            held_low_clear <= a[7:0] ^ b[15:8];

    // wide multiplexers
    reg [63:0] pattern;
    reg [1:0]  picked;

    always @(posedge clk) begin
        if (srst)
            pattern <= 64'h0123_4567_89AB_CDEF;
        else if (write)
            pattern <= {pattern[62:0], pattern[63] ^ a[0]};
        picked <= {pattern[b[5:0]], pattern[a[13:8]]};
    end

    // six-input functions, each a LUT4 tree through PFUMX and L6MUX21
    wire [63:0] table6_a = 64'h9E37_79B9_7F4A_7C15;
    wire [63:0] table6_b = 64'hC2B2_AE3D_27D4_EB4F;
    reg  [1:0]  looked_up;

    always @(posedge clk)
        looked_up <= {table6_a[a[5:0]], table6_b[b[11:6]]};

    // distributed RAM, asynchronous read
    reg [3:0] nibbles [0:15];
    reg [7:0] octets [0:31];
    integer   i;

    initial begin
        for (i = 0; i < 16; i = i + 1)
            nibbles[i] = i[3:0] ^ 4'h9;
        for (i = 0; i < 32; i = i + 1)
            octets[i] = 8'h3C + i[7:0] * 8'd7;
    end

    always @(posedge clk) begin
        if (write)
            nibbles[write_address[3:0]] <= data[3:0];
        if (write)
            octets[write_address[4:0]] <= data[11:4];
    end

    wire [3:0] nibble_out = nibbles[read_address[3:0]];
    wire [7:0] octet_out = octets[read_address[4:0]];

    // block RAM in x1, x4, x9, x18 and x36
    reg        ram1 [0:16383];
    reg [3:0]  ram4 [0:4095];
    reg [8:0]  ram9 [0:2047];
    reg [17:0] ram18 [0:1023];
    reg [35:0] ram36 [0:511];
    reg [35:0] plain36 [0:511];
    reg [26:0] part36 [0:511];
    reg [38:0] wide39 [0:511];
    reg [8:0]  rom9 [0:2047];
    reg [17:0] rom18 [0:1023];
    reg [35:0] rom36 [0:511];
    reg [17:0] dual18 [0:1023];

    initial begin
        for (i = 0; i < 16384; i = i + 1)
            ram1[i] = ^(i * 13 + 1);
        for (i = 0; i < 4096; i = i + 1)
            ram4[i] = i * 7 + 3;
        for (i = 0; i < 2048; i = i + 1)
            ram9[i] = i * 37 + 5;
        for (i = 0; i < 1024; i = i + 1)
            ram18[i] = i * 1021 + 7;
        for (i = 0; i < 512; i = i + 1)
            ram36[i] = {i[8:0], 9'h155 ^ i[8:0], 9'h0AA + i[8:0], 9'h1FF - i[8:0]};
        for (i = 0; i < 512; i = i + 1)
            plain36[i] = {i[8:0] * 9'd3, i[8:0] ^ 9'h0F0, 18'h2AAAA - i[17:0]};
        for (i = 0; i < 512; i = i + 1)
            part36[i] = {i[8:0] ^ 9'h0C3, i[8:0] + 9'd19, 9'h17F - i[8:0]};
        for (i = 0; i < 512; i = i + 1)
            wide39[i] = {i[2:0], i[8:0] * 9'd7, i[8:0] ^ 9'h1A5, 18'h15555 + i[17:0]};
        for (i = 0; i < 2048; i = i + 1)
            rom9[i] = i * 91 + 17;
        for (i = 0; i < 1024; i = i + 1)
            rom18[i] = i * 3001 + 11;
        for (i = 0; i < 512; i = i + 1)
            rom36[i] = {i[8:0] + 9'd77, i[8:0] * 9'd5, i[8:0] ^ 9'h1C3, 9'h0F1 - i[8:0]};
        for (i = 0; i < 1024; i = i + 1)
            dual18[i] = i * 2053 + 29;
    end

    reg        out1;
    reg [3:0]  out4;
    reg [8:0]  out9;
    reg [17:0] out18;
    reg [35:0] out36;
    reg [35:0] plain_out;
    reg [26:0] part_out;
    reg [38:0] wide_out;
    reg [8:0]  rom9_out;
    reg [17:0] rom18_out;
    reg [35:0] rom36_out;
    reg [17:0] dual_a_out;
    reg [17:0] dual_b_out;

    always @(posedge clk) begin
        if (write)
            ram1[write_address] <= data[0];
        out1 <= ram1[read_address];

        if (write)
            ram4[write_address[11:0]] <= data[3:0];
        out4 <= ram4[read_address[11:0]];

        if (write)
            ram9[write_address[10:0]] <= data[8:0];
        if (enable)
            out9 <= ram9[read_address[10:0]];

        if (write && byte_enable[0])
            ram18[write_address[9:0]][8:0] <= data[8:0];
        if (write && byte_enable[1])
            ram18[write_address[9:0]][17:9] <= data[17:9];
        out18 <= ram18[read_address[9:0]];

        if (write && byte_enable[0])
            ram36[write_address[8:0]][8:0] <= data[8:0];
        if (write && byte_enable[1])
            ram36[write_address[8:0]][17:9] <= data[17:9];
        if (write && byte_enable[2])
            ram36[write_address[8:0]][26:18] <= data[26:18];
        if (write && byte_enable[3])
            ram36[write_address[8:0]][35:27] <= data[35:27];
        if (srst)
            out36 <= 36'd0;
        else
            out36 <= ram36[read_address[8:0]];

        if (write)
            plain36[write_address[8:0]] <= data;
        plain_out <= plain36[read_address[8:0]];

        // three byte lanes written, the fourth left constant
        if (write && byte_enable[0])
            part36[write_address[8:0]][8:0] <= data[8:0];
        if (write && byte_enable[1])
            part36[write_address[8:0]][17:9] <= data[17:9];
        if (write && byte_enable[2])
            part36[write_address[8:0]][26:18] <= data[26:18];
        part_out <= part36[read_address[8:0]];

        // one lane of the second block used, three left constant
        if (write)
            wide39[write_address[8:0]] <= {data[2:0], data};
        wide_out <= wide39[read_address[8:0]];

        rom9_out  <= rom9[a[10:0]];
        rom18_out <= rom18[b[9:0]];
        rom36_out <= rom36[a[15:7]];

        // a table read on both ports
        dual_a_out <= dual18[a[9:0]];
        dual_b_out <= dual18[b[15:6]];
    end

    assign result = {9'd0, dual_a_out, sum, difference, less, count, async_clear, async_set, sync_clear, sync_set,
                     held, held_low, held_low_clear, powered_up, picked ^ looked_up ^ wide_out[38:37],
                     wide_out[36], nibble_out, octet_out,
                     out1, out4, out9, out18, out36, plain_out ^ {9'd0, part_out} ^ wide_out[35:0], rom9_out, rom18_out ^ dual_b_out, rom36_out,
                     pad_in, 1'd0};

endmodule
