// CRC-32 (IEEE 802.3, reflected) advanced by one byte
module eth_crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    integer bit_index;

    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
    end

endmodule
