// Slice NAL header and slice header parser of the decode lane.
// Fixed fields are taken eight bits at a time and Exp-Golomb codes one bit a
// cycle. Every field is checked against the limits of the format and against
// the picture that the row job names.

module dec_header (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [7:0]  width,
    input  wire [31:0] param0,
    input  wire [31:0] param1,

    input  wire [11:0] bits,
    input  wire        bits_ready,
    input  wire        byte_aligned,
    output wire        take_enable,
    output wire [3:0]  take_count,

    output reg         done,
    output reg         fail,
    output reg  [5:0]  slice_qp,
    output reg         p_slice,
    output reg  [2:0]  num_ref
);

    localparam [3:0] IDLE = 4'd0, NAL = 4'd1, FIRST_MB = 4'd2, SLICE_TYPE = 4'd3,
                     PPS_ID = 4'd4, PICTURE_HIGH = 4'd5, PICTURE_LOW = 4'd6,
                     OVERRIDE = 4'd7, ACTIVE = 4'd8, QP_DELTA = 4'd9, ALIGN = 4'd10,
                     CHECK = 4'd11;

    wire [5:0]  init_qp = param0[5:0];
    wire [1:0]  default_refs_minus1 = param0[7:6];
    wire [1:0]  max_refs_minus1 = param0[9:8];
    wire        intra_picture = param0[12];
    wire [4:0]  pps_id = param0[17:13];
    wire [7:0]  row = param0[25:18];
    wire [15:0] picture_number = param1[15:0];

    reg  [3:0]  phase;

    // Exp-Golomb reader
    reg         info;
    reg  [4:0]  zeros;
    reg  [4:0]  remaining;
    reg  [16:0] code;

    wire        fixed_field = phase == NAL || phase == PICTURE_HIGH || phase == PICTURE_LOW;
    wire        golomb = phase == FIRST_MB || phase == SLICE_TYPE || phase == PPS_ID
                      || phase == ACTIVE || phase == QP_DELTA;
    wire        active = bits_ready && !done && !fail && phase != IDLE && phase != CHECK
                      && !(phase == ALIGN && byte_aligned);

    assign take_enable = active;
    assign take_count = fixed_field ? 4'd8 : 4'd1;

    wire        next_bit = bits[11];
    wire [16:0] code_next = {code[15:0], next_bit};
    wire        golomb_end = golomb && info && remaining == 5'd1 || golomb && !info && next_bit && zeros == 5'd0;
    wire [16:0] value = (info ? code_next : 17'd1) - 17'd1;

    // first_mb_in_slice must be row * width
    reg  [15:0] row_start;
    reg  [7:0]  multiplier;
    reg  [15:0] multiplicand;

    // signed QP delta from the code number
    wire [16:0] half = (value + 17'd1) >> 1;
    wire signed [8:0] qp_delta = value[0] ? $signed({1'b0, half[7:0]}) : -$signed({1'b0, half[7:0]});
    wire signed [8:0] qp_total = $signed({3'b000, init_qp}) + qp_delta;

    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
            done <= 1'b0;
            fail <= 1'b0;
        end else if (start) begin
            phase <= NAL;
            done <= 1'b0;
            fail <= 1'b0;
            info <= 1'b0;
            zeros <= 5'd0;
            code <= 17'd0;
            row_start <= 16'd0;
            multiplier <= row;
            multiplicand <= {8'd0, width};
            num_ref <= {1'b0, default_refs_minus1} + 3'd1;
        end else begin
            // row * width, shift and add
            if (multiplier != 8'd0) begin
                if (multiplier[0])
                    row_start <= row_start + multiplicand;
                multiplier <= multiplier >> 1;
                multiplicand <= multiplicand << 1;
            end

            if (active && golomb) begin
                if (!info) begin
                    if (next_bit) begin
                        info <= 1'b1;
                        remaining <= zeros;
                        code <= 17'd1;
                    end else if (zeros == 5'd16)
                        fail <= 1'b1;
                    else
                        zeros <= zeros + 5'd1;
                end else begin
                    code <= code_next;
                    remaining <= remaining - 5'd1;
                end
                if (golomb_end) begin
                    info <= 1'b0;
                    zeros <= 5'd0;
                end
            end

            if (active) begin
                case (phase)
                    NAL: begin
                        if (!(bits[11:4] == 8'h61 || bits[11:4] == 8'h65))
                            fail <= 1'b1;
                        phase <= FIRST_MB;
                    end
                    FIRST_MB: if (golomb_end) begin
                        if (value > 17'd65025 || value[15:0] != row_start)
                            fail <= 1'b1;
                        phase <= SLICE_TYPE;
                    end
                    SLICE_TYPE: if (golomb_end) begin
                        if (!(value == 17'd0 || value == 17'd2) || (intra_picture && value != 17'd2))
                            fail <= 1'b1;
                        p_slice <= value == 17'd0;
                        if (value == 17'd2)
                            num_ref <= 3'd1;
                        phase <= PPS_ID;
                    end
                    PPS_ID: if (golomb_end) begin
                        if (value != {12'd0, pps_id})
                            fail <= 1'b1;
                        phase <= PICTURE_HIGH;
                    end
                    PICTURE_HIGH: begin
                        if (bits[11:4] != picture_number[15:8])
                            fail <= 1'b1;
                        phase <= PICTURE_LOW;
                    end
                    PICTURE_LOW: begin
                        if (bits[11:4] != picture_number[7:0])
                            fail <= 1'b1;
                        phase <= p_slice ? OVERRIDE : QP_DELTA;
                    end
                    OVERRIDE:
                        phase <= next_bit ? ACTIVE : QP_DELTA;
                    ACTIVE: if (golomb_end) begin
                        if (value > 17'd3)
                            fail <= 1'b1;
                        num_ref <= value[2:0] + 3'd1;
                        phase <= QP_DELTA;
                    end
                    QP_DELTA: if (golomb_end) begin
                        if (value > 17'd102 || qp_total < 9'sd0 || qp_total > 9'sd51)
                            fail <= 1'b1;
                        slice_qp <= qp_total[5:0];
                        phase <= ALIGN;
                    end
                    ALIGN: begin
                        if (!next_bit)
                            fail <= 1'b1;
                    end
                    default: ;
                endcase
            end

            if (phase == ALIGN && byte_aligned && !fail)
                phase <= CHECK;

            if (phase == CHECK) begin
                if (num_ref > {1'b0, max_refs_minus1} + 3'd1)
                    fail <= 1'b1;
                else
                    done <= 1'b1;
                phase <= IDLE;
            end
        end
    end

endmodule
