// Predicted intra 4x4 mode of one block, the smaller of its left and top
// neighbors' modes, or DC (2) when either is missing. The caller keeps the
// last mode decoded in each block row and each block column, which in z-scan
// order are the left and top neighbors of the next block.

module intra_mode_predict (
    input  wire [3:0]  block,
    input  wire        left_avail,
    input  wire        top_avail,
    input  wire [15:0] row_modes,
    input  wire [15:0] column_modes,
    output wire [3:0]  predicted
);

    // luma4x4BlkIdx to raster position
    wire [1:0] column = {block[2], block[0]};
    wire [1:0] row = {block[3], block[1]};

    wire       have_a = column != 2'd0 || left_avail;
    wire       have_b = row != 2'd0 || top_avail;
    wire [3:0] mode_a = row_modes[4*row +: 4];
    wire [3:0] mode_b = column_modes[4*column +: 4];

    assign predicted = (!have_a || !have_b) ? 4'd2 : (mode_a < mode_b) ? mode_a : mode_b;

endmodule
