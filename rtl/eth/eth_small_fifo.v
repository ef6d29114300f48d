// Short FIFO with a fill count, in distributed RAM or in block RAM
module eth_small_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 2,
    parameter BLOCK_RAM  = 0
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

    // Writers check the count before pushing, so a push into a full queue is
    // dropped here only as a guard.
    wire push = wvalid && count != DEPTH;
    wire pop  = rvalid && rready;

    always @(posedge clk) begin
        if (rst)
            count <= 0;
        else
            count <= count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
    end

    generate
        if (BLOCK_RAM) begin : block
            // The block RAM read register holds the head word, so a word
            // shows one cycle later than in distributed RAM. The count
            // includes the head word. The RAM has room for twice the depth,
            // so its pointers never wrap onto each other, and a read never
            // meets the write of the same cycle.
            (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] entry [0:2*DEPTH-1];
            reg  [DEPTH_LOG2:0] write_index;
            reg  [DEPTH_LOG2:0] read_index;
            reg  [WIDTH-1:0]    head_word;
            reg                 head_valid;
            wire                load = write_index != read_index && (!head_valid || rready);

            assign rvalid = head_valid;
            assign rdata  = head_word;

            always @(posedge clk) begin
                if (push)
                    entry[write_index] <= wdata;
                if (load)
                    head_word <= entry[read_index];
            end

            always @(posedge clk) begin
                if (rst) begin
                    write_index <= 0;
                    read_index  <= 0;
                    head_valid  <= 1'b0;
                end else begin
                    if (push)
                        write_index <= write_index + 1'b1;
                    if (load)
                        read_index <= read_index + 1'b1;
                    if (load)
                        head_valid <= 1'b1;
                    else if (rready)
                        head_valid <= 1'b0;
                end
            end
        end else begin : distributed
            reg [WIDTH-1:0]      entry [0:DEPTH-1];
            reg [DEPTH_LOG2-1:0] write_index;
            reg [DEPTH_LOG2-1:0] read_index;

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
                end else begin
                    if (push)
                        write_index <= write_index + 1'b1;
                    if (pop)
                        read_index <= read_index + 1'b1;
                end
            end
        end
    endgenerate

endmodule
