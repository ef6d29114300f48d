// Neighbor-row store: 240 entries of two 144-bit words, written by its own
// lane and read by the next. Four 512 x 36 block RAMs.
module row_store (
    input  wire         clk,

    input  wire         write_enable,
    input  wire [8:0]   write_address,
    input  wire [143:0] write_data,

    input  wire [8:0]   read_address,
    output reg  [143:0] read_data
);

    // The wavefront rule keeps reads and writes of one word apart.
    (* no_rw_check *)
    reg [143:0] memory [0:511];
    integer     index;

    // Kind 15 marks an entry that was never written.
    initial begin
        for (index = 0; index < 512; index = index + 1)
            memory[index] = {140'd0, 4'hF};
    end

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule
