// Motion-vector predictor of one partition over two cycles: the comparisons
// are registered first and the selection follows, while the inputs hold.
// References are 3-bit two's complement, -1 for intra or unavailable
// neighbors. C is already replaced by D where the format says so, and B and C
// already carry A's values where A is the only available neighbor.
module enc_mv_predict (
    input  wire               clk,

    input  wire [2:0]         kind,
    input  wire               partition,
    input  wire [1:0]         ref_index,

    input  wire signed [2:0]  a_ref,
    input  wire signed [13:0] a_mvx,
    input  wire signed [11:0] a_mvy,
    input  wire signed [2:0]  b_ref,
    input  wire signed [13:0] b_mvx,
    input  wire signed [11:0] b_mvy,
    input  wire signed [2:0]  c_ref,
    input  wire signed [13:0] c_mvx,
    input  wire signed [11:0] c_mvy,

    output reg  signed [13:0] pred_mvx,
    output reg  signed [11:0] pred_mvy
);

    localparam P16X8 = 3'd2;
    localparam P8X16 = 3'd3;

    wire signed [2:0] ref_wide = {1'b0, ref_index};

    // Stage 1
    reg  [1:0]         choice;
    reg                x_ab, x_bc, x_ac, y_ab, y_bc, y_ac;

    localparam CHOOSE_A      = 2'd0;
    localparam CHOOSE_B      = 2'd1;
    localparam CHOOSE_C      = 2'd2;
    localparam CHOOSE_MEDIAN = 2'd3;

    wire a_match = a_ref == ref_wide;
    wire b_match = b_ref == ref_wide;
    wire c_match = c_ref == ref_wide;

    always @(posedge clk) begin
        if (kind == P16X8 && !partition && b_ref == ref_wide)
            choice <= CHOOSE_B;
        else if ((kind == P16X8 && partition || kind == P8X16 && !partition) && a_ref == ref_wide)
            choice <= CHOOSE_A;
        else if (kind == P8X16 && partition && c_ref == ref_wide)
            choice <= CHOOSE_C;
        else if (a_match && !b_match && !c_match)
            choice <= CHOOSE_A;
        else if (!a_match && b_match && !c_match)
            choice <= CHOOSE_B;
        else if (!a_match && !b_match && c_match)
            choice <= CHOOSE_C;
        else
            choice <= CHOOSE_MEDIAN;

        x_ab <= a_mvx < b_mvx;
        x_bc <= b_mvx < c_mvx;
        x_ac <= a_mvx < c_mvx;
        y_ab <= a_mvy < b_mvy;
        y_bc <= b_mvy < c_mvy;
        y_ac <= a_mvy < c_mvy;
    end

    // Stage 2: median from the three ordered pairs
    function [1:0] middle;
        input ab, bc, ac;
        begin
            if (ab == bc)
                middle = 2'd1;          // a < b < c or c <= b <= a
            else if (ab == ac)
                middle = 2'd2;          // c between a and b
            else
                middle = 2'd0;
        end
    endfunction

    wire [1:0] x_middle = middle(x_ab, x_bc, x_ac);
    wire [1:0] y_middle = middle(y_ab, y_bc, y_ac);

    always @(*) begin
        case (choice)
            CHOOSE_A: begin pred_mvx = a_mvx; pred_mvy = a_mvy; end
            CHOOSE_B: begin pred_mvx = b_mvx; pred_mvy = b_mvy; end
            CHOOSE_C: begin pred_mvx = c_mvx; pred_mvy = c_mvy; end
            default: begin
                pred_mvx = (x_middle == 2'd1) ? b_mvx : (x_middle == 2'd2) ? c_mvx : a_mvx;
                pred_mvy = (y_middle == 2'd1) ? b_mvy : (y_middle == 2'd2) ? c_mvy : a_mvy;
            end
        endcase
    end

endmodule
