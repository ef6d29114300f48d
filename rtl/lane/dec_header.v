// Slice NAL header and slice header parser of the decode lane.
// Fixed fields are taken eight bits at a time and Exp-Golomb codes one bit a
// cycle. Every field is checked against the limits of the format and against
// the picture that the row job names. The checks compare the code number plus
// one, which is the Exp-Golomb code read as a binary number, so no field needs
// a subtraction.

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

    wire        fixed_field = phase == NAL || phase == PICTURE_HIGH || phase == PICTURE_LOW;
    wire        golomb = phase == FIRST_MB || phase == SLICE_TYPE || phase == PPS_ID
                      || phase == ACTIVE || phase == QP_DELTA;
    wire        active = bits_ready && !done && !fail && phase != IDLE && phase != CHECK
                      && !(phase == ALIGN && byte_aligned);

    assign take_enable = active;
    assign take_count = fixed_field ? 4'd8 : 4'd1;

    wire        next_bit = bits[11];
    wire [7:0]  next_byte = bits[11:4];

    // Exp-Golomb reader. The count goes up over the leading zeros and back
    // down over the info bits, and the code shifts in every bit, so it holds
    // 1 followed by the info bits when the last one arrives.
    reg         info;
    reg  [4:0]  count;
    reg  [16:0] code;
    wire [16:0] code_next = {code[15:0], next_bit};
    wire        golomb_end = golomb && (info ? count == 5'd1 : next_bit && count == 5'd0);

    // first_mb_in_slice + 1 must be row * width + 1, shift and add from 1
    reg  [15:0] row_start_plus1;
    reg  [7:0]  multiplier;
    reg  [15:0] multiplicand;

    // SliceQP, the delta has magnitude code / 2 and is negative for odd codes
    wire        qp_down = code_next[0];
    wire [7:0]  qp_total = {2'b00, init_qp} + ({8{qp_down}} ^ {2'b00, code_next[6:1]}) + {7'd0, qp_down};
    wire        code_small = code_next[16:7] == 10'd0;
    wire [5:0]  pps_code = {1'b0, pps_id} + 6'd1;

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
            count <= 5'd0;
            code <= 17'd0;
            row_start_plus1 <= 16'd1;
            multiplier <= row;
            multiplicand <= {8'd0, width};
            num_ref <= {1'b0, default_refs_minus1} + 3'd1;
        end else begin
            // row * width
            if (multiplier != 8'd0) begin
                if (multiplier[0])
                    row_start_plus1 <= row_start_plus1 + multiplicand;
                multiplier <= multiplier >> 1;
                multiplicand <= multiplicand << 1;
            end

            if (active && golomb) begin
                code <= golomb_end ? 17'd0 : code_next;
                if (golomb_end) begin
                    info <= 1'b0;
                    count <= 5'd0;
                end else if (!info && next_bit)
                    info <= 1'b1;
                else if (!info && count == 5'd16)
                    fail <= 1'b1;
                else
                    count <= info ? count - 5'd1 : count + 5'd1;
            end

            if (active) begin
                case (phase)
                    NAL: begin
                        if (!(next_byte == 8'h61 || next_byte == 8'h65))
                            fail <= 1'b1;
                        phase <= FIRST_MB;
                    end
                    FIRST_MB: if (golomb_end) begin
                        if (code_next != {1'b0, row_start_plus1})
                            fail <= 1'b1;
                        phase <= SLICE_TYPE;
                    end
                    SLICE_TYPE: if (golomb_end) begin
                        if (!(code_next == 17'd1 || code_next == 17'd3) || (intra_picture && code_next != 17'd3))
                            fail <= 1'b1;
                        p_slice <= code_next == 17'd1;
                        if (code_next == 17'd3)
                            num_ref <= 3'd1;
                        phase <= PPS_ID;
                    end
                    PPS_ID: if (golomb_end) begin
                        if (!code_small || code_next[6:0] != {1'b0, pps_code})
                            fail <= 1'b1;
                        phase <= PICTURE_HIGH;
                    end
                    PICTURE_HIGH: begin
                        if (next_byte != picture_number[15:8])
                            fail <= 1'b1;
                        phase <= PICTURE_LOW;
                    end
                    PICTURE_LOW: begin
                        if (next_byte != picture_number[7:0])
                            fail <= 1'b1;
                        phase <= p_slice ? OVERRIDE : QP_DELTA;
                    end
                    OVERRIDE:
                        phase <= next_bit ? ACTIVE : QP_DELTA;
                    ACTIVE: if (golomb_end) begin
                        if (!code_small || code_next[6:0] > 7'd4)
                            fail <= 1'b1;
                        num_ref <= code_next[2:0];
                        phase <= QP_DELTA;
                    end
                    QP_DELTA: if (golomb_end) begin
                        if (!code_small || code_next[6:0] > 7'd103 || qp_total > 8'd51)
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
