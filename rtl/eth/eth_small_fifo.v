// Short register FIFO with a fill count
module eth_small_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 2
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  wvalid,
    input  wire [WIDTH-1:0]      wdata,
    output wire                  rvalid,
    input  wire                  rready,
    output wire [WIDTH-1:0]      rdata,
    output reg  [DEPTH_LOG2:0]   count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      entry [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_index;
    reg [DEPTH_LOG2-1:0] read_index;

    // Writers check the count before pushing, so a push into a full queue is
    // dropped here only as a guard.
    wire push = wvalid && count != DEPTH;
    wire pop  = rvalid && rready;

    assign rvalid = count != 0;
    assign rdata  = entry[read_index];

    always @(posedge clk) begin
        if (push)
            entry[write_index] <= wdata;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_index <= 0;
            read_index  <= 0;
            count       <= 0;
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (pop)
                read_index <= read_index + 1'b1;
            count <= count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
        end
    end

endmodule
