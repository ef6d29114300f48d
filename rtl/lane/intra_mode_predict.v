// Predicted intra 4x4 mode of one block, the smaller of its left and top
// neighbors' modes, or DC (2) when either is missing. Modes are kept by
// block position in two LUT RAM copies, one read at the left neighbor and
// one at the top neighbor.

module intra_mode_predict (
    input  wire        clk,

    // macroblock start
    input  wire        start,
    input  wire        left_i4x4,
    input  wire [15:0] top_modes,

    // decoded modes
    input  wire        write,
    input  wire [3:0]  mode,

    input  wire [3:0]  block,
    input  wire        left_avail,
    input  wire        top_avail,
    output wire [3:0]  predicted
);

    reg  [3:0]  left_copy [0:15];
    reg  [3:0]  top_copy [0:15];
    reg  [15:0] top_row;
    reg         left_valid;

    // luma4x4BlkIdx to raster position
    wire [1:0] column = {block[2], block[0]};
    wire [1:0] row = {block[3], block[1]};
    wire [3:0] position = {row, column};

    always @(posedge clk) begin
        if (start) begin
            top_row <= top_modes;
            left_valid <= left_i4x4;
        end
        if (write) begin
            left_copy[position] <= mode;
            top_copy[position] <= mode;
        end
    end

    // Column 0 reads column 3 of its row, which z-scan order has not yet
    // written in this macroblock, so it still holds the left macroblock's
    // mode. Blocks of a left macroblock that is not I4x4 count as mode 2, and
    // row 0 takes the top macroblock's bottom row.
    wire [3:0] left_stored = left_copy[{row, column - 2'd1}];
    wire [3:0] mode_a = (column == 2'd0 && !left_valid) ? 4'd2 : left_stored;
    wire [3:0] mode_b = (row == 2'd0) ? top_row[4*column +: 4] : top_copy[{row - 2'd1, column}];

    wire       have_a = column != 2'd0 || left_avail;
    wire       have_b = row != 2'd0 || top_avail;

    assign predicted = (!have_a || !have_b) ? 4'd2 : (mode_a < mode_b) ? mode_a : mode_b;

endmodule
