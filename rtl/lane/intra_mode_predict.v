// Predicted intra 4x4 mode of one block: the smaller of the left and top
// modes, or DC (2) when either neighbor is missing. Blocks of macroblocks
// that are not I4x4 carry mode 2.

module intra_mode_predict (
    input  wire [3:0]  block,
    input  wire        left_avail,
    input  wire [15:0] left_modes,
    input  wire        top_avail,
    input  wire [15:0] top_modes,
    input  wire [63:0] current_modes,
    output wire [3:0]  predicted
);

    // luma4x4BlkIdx to raster position
    wire [3:0] raster = {block[3], block[1], block[2], block[0]};
    wire [1:0] column = raster[1:0];
    wire [1:0] row = raster[3:2];

    wire       have_a = (column != 2'd0) || left_avail;
    wire       have_b = (row != 2'd0) || top_avail;
    wire [3:0] mode_a = (column != 2'd0) ? current_modes[4*(raster - 4'd1) +: 4] : left_modes[4*row +: 4];
    wire [3:0] mode_b = (row != 2'd0) ? current_modes[4*(raster - 4'd4) +: 4] : top_modes[4*column +: 4];

    assign predicted = (!have_a || !have_b) ? 4'd2 : (mode_a < mode_b) ? mode_a : mode_b;

endmodule
