// Context RAM of the decode lane: two 2K x 9 copies with the same writes.
// Copy 0 holds the m and copy 1 the n initialization values above address 511.
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

module dec_ctx_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [10:0] read_address0,
    input  wire [10:0] read_address1,
    output reg  [8:0]  read_data0,
    output reg  [8:0]  read_data1,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [8:0]  write_data
);

    // A read of the address written at the same edge is never used, because
    // the engine forwards that value itself.
    (* no_rw_check *) reg [8:0] copy0 [0:2047];
    (* no_rw_check *) reg [8:0] copy1 [0:2047];

    initial begin
        $readmemh({`DEC_TABLE_DIR, "context_init_m.mem"}, copy0);
        $readmemh({`DEC_TABLE_DIR, "context_init_n.mem"}, copy1);
    end

    always @(posedge clk) begin
        if (read_enable)
            read_data0 <= copy0[read_address0];
        if (write_enable)
            copy0[write_address] <= write_data;
    end

    always @(posedge clk) begin
        if (read_enable)
            read_data1 <= copy1[read_address1];
        if (write_enable)
            copy1[write_address] <= write_data;
    end

endmodule
