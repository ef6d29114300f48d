// Motion-vector predictor of one partition from its neighbors A, B and C.
// The caller picks the neighbors and holds them steady from the cycle before
// the request until the vector is stored. The first cycle registers the
// reference matches and the order of the components, and the second picks
// the neighbor each component takes and registers it.

module mv_predict (
    input  wire        clk,
    input  wire [2:0]  shape,
    input  wire [1:0]  part,
    input  wire [1:0]  ref_idx,

    // {available, reference (-1 intra or missing), mvy, mvx}. B and C may
    // come in either order, because the median and the single-match rule
    // treat them alike. The 16x8 and 8x16 direction rules look only at A and
    // B, so the right 8x16 partition gets its C neighbor on b.
    input  wire [29:0] a,
    input  wire [29:0] b,
    input  wire [29:0] c,

    output reg  [13:0] mvp_x,
    output reg  [11:0] mvp_y
);

    localparam [2:0] P16X8 = 3'd2, P8X16 = 3'd3;
    localparam [1:0] TAKE_A = 2'd0, TAKE_B = 2'd1, TAKE_C = 2'd2;

    wire [2:0] own_ref = {1'b0, ref_idx};

    // first stage: reference matches and component order
    reg        match_a;
    reg        match_b;
    reg        match_c;
    reg        only_a;
    reg        x_ab;
    reg        x_bc;
    reg        x_ac;
    reg        y_ab;
    reg        y_bc;
    reg        y_ac;
    always @(posedge clk) begin
        match_a <= a[28:26] == own_ref;
        match_b <= b[28:26] == own_ref;
        match_c <= c[28:26] == own_ref;
        // B and C stand in for A when neither is there, and a median of
        // three copies of A is A
        only_a <= !b[29] && !c[29] && a[29];
        x_ab <= $signed(a[13:0]) < $signed(b[13:0]);
        x_bc <= $signed(b[13:0]) < $signed(c[13:0]);
        x_ac <= $signed(a[13:0]) < $signed(c[13:0]);
        y_ab <= $signed(a[25:14]) < $signed(b[25:14]);
        y_bc <= $signed(b[25:14]) < $signed(c[25:14]);
        y_ac <= $signed(a[25:14]) < $signed(c[25:14]);
    end

    // median as a choice: B when it lies between A and C, else A or C
    wire [1:0] median_x = (x_ab == x_bc) ? TAKE_B : (x_ab == x_ac) ? TAKE_C : TAKE_A;
    wire [1:0] median_y = (y_ab == y_bc) ? TAKE_B : (y_ab == y_ac) ? TAKE_C : TAKE_A;

    // 16x8 and 8x16 partitions first try their own direction
    wire       direct_a = ((shape == P16X8 && part == 2'd1) || (shape == P8X16 && part == 2'd0)) && match_a;
    wire       direct_b = ((shape == P16X8 && part == 2'd0) || (shape == P8X16 && part == 2'd1)) && match_b;

    reg  [1:0] choice;
    reg        use_median;
    always @* begin
        use_median = 1'b0;
        choice = TAKE_A;
        if (direct_b)
            choice = TAKE_B;
        else if (!direct_a && !only_a) begin
            case ({match_a, match_b, match_c})
                3'b100:  choice = TAKE_A;
                3'b010:  choice = TAKE_B;
                3'b001:  choice = TAKE_C;
                default: use_median = 1'b1;
            endcase
        end
    end

    // second stage: the neighbor each component takes
    wire [1:0] take_x = use_median ? median_x : choice;
    wire [1:0] take_y = use_median ? median_y : choice;
    always @(posedge clk) begin
        mvp_x <= (take_x == TAKE_B) ? b[13:0] : (take_x == TAKE_C) ? c[13:0] : a[13:0];
        mvp_y <= (take_y == TAKE_B) ? b[25:14] : (take_y == TAKE_C) ? c[25:14] : a[25:14];
    end

endmodule
