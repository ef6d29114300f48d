// Motion-vector predictor of one partition (8x8 or larger) from its neighbors.
// The caller supplies the neighbors of its own view: the left macroblock's
// right-column 8x8 blocks, the top macroblock's bottom-row 8x8 blocks, the
// top-left macroblock's bottom-right 8x8 block and the 8x8 blocks of the
// current macroblock that are already decoded. The top-right macroblock is
// never used. References are signed, -1 for an intra block. The predictor
// appears two cycles after its inputs: the neighbors A, B and C are chosen
// and compared in the first cycle, and the median is taken in the second.

module mv_predict (
    input  wire        clk,
    input  wire [2:0]  shape,
    input  wire [1:0]  part,
    input  wire [1:0]  ref_idx,

    input  wire        left_avail,
    input  wire [2:0]  left_top_ref,
    input  wire [25:0] left_top_mv,
    input  wire [2:0]  left_bottom_ref,
    input  wire [25:0] left_bottom_mv,

    input  wire        top_avail,
    input  wire [2:0]  top_left_ref,
    input  wire [25:0] top_left_mv,
    input  wire [2:0]  top_right_ref,
    input  wire [25:0] top_right_mv,

    input  wire        corner_avail,
    input  wire [2:0]  corner_ref,
    input  wire [25:0] corner_mv,

    input  wire [2:0]  quad0_ref,
    input  wire [25:0] quad0_mv,
    input  wire [2:0]  quad1_ref,
    input  wire [25:0] quad1_mv,
    input  wire [2:0]  quad2_ref,
    input  wire [25:0] quad2_mv,

    output reg  [13:0] mvp_x,
    output reg  [11:0] mvp_y
);

    localparam [2:0] P16X8 = 3'd2, P8X16 = 3'd3, P8X8 = 3'd4;


    // sources
    localparam [2:0] LEFT_TOP = 3'd0, LEFT_BOTTOM = 3'd1, TOP_LEFT = 3'd2, TOP_RIGHT = 3'd3,
                     CORNER = 3'd4, QUAD0 = 3'd5, QUAD1 = 3'd6, QUAD2 = 3'd7;

    function [29:0] source;
        input [2:0] which;
        input       la;
        input [2:0] ltr;
        input [25:0] ltm;
        input [2:0] lbr;
        input [25:0] lbm;
        input       ta;
        input [2:0] tlr;
        input [25:0] tlm;
        input [2:0] trr;
        input [25:0] trm;
        input       ca;
        input [2:0] cr;
        input [25:0] cm;
        input [2:0] q0r;
        input [25:0] q0m;
        input [2:0] q1r;
        input [25:0] q1m;
        input [2:0] q2r;
        input [25:0] q2m;
        begin
            case (which)
                LEFT_TOP:    source = la ? {1'b1, ltr, ltm} : {1'b0, 3'b111, 26'd0};
                LEFT_BOTTOM: source = la ? {1'b1, lbr, lbm} : {1'b0, 3'b111, 26'd0};
                TOP_LEFT:    source = ta ? {1'b1, tlr, tlm} : {1'b0, 3'b111, 26'd0};
                TOP_RIGHT:   source = ta ? {1'b1, trr, trm} : {1'b0, 3'b111, 26'd0};
                CORNER:      source = ca ? {1'b1, cr, cm} : {1'b0, 3'b111, 26'd0};
                QUAD0:       source = {1'b1, q0r, q0m};
                QUAD1:       source = {1'b1, q1r, q1m};
                default:     source = {1'b1, q2r, q2m};
            endcase
        end
    endfunction

    function signed [13:0] median;
        input signed [13:0] a;
        input signed [13:0] b;
        input signed [13:0] c;
        reg signed [13:0] low;
        reg signed [13:0] high;
        begin
            low = (a < b) ? a : b;
            high = (a < b) ? b : a;
            median = (c < low) ? low : (c > high) ? high : c;
        end
    endfunction

    reg [2:0] which_a;
    reg [2:0] which_b;
    reg [2:0] which_c;

    always @* begin
        which_a = LEFT_TOP;
        which_b = TOP_LEFT;
        which_c = CORNER;
        case ({shape, part})
            {P16X8, 2'd1}: begin
                which_a = LEFT_BOTTOM;
                which_b = QUAD0;
                which_c = LEFT_TOP;
            end
            {P8X16, 2'd0}, {P8X8, 2'd0}:
                which_c = TOP_RIGHT;
            {P8X16, 2'd1}, {P8X8, 2'd1}: begin
                which_a = QUAD0;
                which_b = TOP_RIGHT;
                which_c = TOP_LEFT;
            end
            {P8X8, 2'd2}: begin
                which_a = LEFT_BOTTOM;
                which_b = QUAD0;
                which_c = QUAD1;
            end
            {P8X8, 2'd3}: begin
                which_a = QUAD2;
                which_b = QUAD1;
                which_c = QUAD0;
            end
            default: ;
        endcase
    end

    wire [29:0] a = source(which_a, left_avail, left_top_ref, left_top_mv, left_bottom_ref,
                           left_bottom_mv, top_avail, top_left_ref, top_left_mv, top_right_ref,
                           top_right_mv, corner_avail, corner_ref, corner_mv, quad0_ref, quad0_mv,
                           quad1_ref, quad1_mv, quad2_ref, quad2_mv);
    wire [29:0] b = source(which_b, left_avail, left_top_ref, left_top_mv, left_bottom_ref,
                           left_bottom_mv, top_avail, top_left_ref, top_left_mv, top_right_ref,
                           top_right_mv, corner_avail, corner_ref, corner_mv, quad0_ref, quad0_mv,
                           quad1_ref, quad1_mv, quad2_ref, quad2_mv);
    wire [29:0] c = source(which_c, left_avail, left_top_ref, left_top_mv, left_bottom_ref,
                           left_bottom_mv, top_avail, top_left_ref, top_left_mv, top_right_ref,
                           top_right_mv, corner_avail, corner_ref, corner_mv, quad0_ref, quad0_mv,
                           quad1_ref, quad1_mv, quad2_ref, quad2_mv);

    wire [2:0] own_ref = {1'b0, ref_idx};

    // B and C fall back to A when neither is there
    wire        only_a = !b[29] && !c[29] && a[29];
    wire [28:0] b_used = only_a ? a[28:0] : b[28:0];
    wire [28:0] c_used = only_a ? a[28:0] : c[28:0];

    // first stage: chosen neighbors and which one the partition takes
    reg  [25:0] mv_a;
    reg  [25:0] mv_b;
    reg  [25:0] mv_c;
    reg  [1:0]  choice;
    always @(posedge clk) begin
        mv_a <= a[25:0];
        mv_b <= b_used[25:0];
        mv_c <= c_used[25:0];
        if (shape == P16X8 && part == 2'd0 && b[28:26] == own_ref) begin
            mv_b <= b[25:0];
            choice <= 2'd2;
        end else if (shape == P16X8 && part == 2'd1 && a[28:26] == own_ref)
            choice <= 2'd1;
        else if (shape == P8X16 && part == 2'd0 && a[28:26] == own_ref)
            choice <= 2'd1;
        else if (shape == P8X16 && part == 2'd1 && c[28:26] == own_ref) begin
            mv_c <= c[25:0];
            choice <= 2'd3;
        end else begin
            case ({a[28:26] == own_ref, b_used[28:26] == own_ref, c_used[28:26] == own_ref})
                3'b100:  choice <= 2'd1;
                3'b010:  choice <= 2'd2;
                3'b001:  choice <= 2'd3;
                default: choice <= 2'd0;
            endcase
        end
    end

    wire [13:0] median_wide = median({{2{mv_a[25]}}, mv_a[25:14]}, {{2{mv_b[25]}}, mv_b[25:14]},
                                     {{2{mv_c[25]}}, mv_c[25:14]});
    wire [11:0] median_y = median_wide[11:0];

    // second stage: one neighbor or the median of the three
    always @(posedge clk) begin
        case (choice)
            2'd1: {mvp_y, mvp_x} <= mv_a;
            2'd2: {mvp_y, mvp_x} <= mv_b;
            2'd3: {mvp_y, mvp_x} <= mv_c;
            default: begin
                mvp_x <= median(mv_a[13:0], mv_b[13:0], mv_c[13:0]);
                mvp_y <= median_y;
            end
        endcase
    end

endmodule
