// Encode half of a lane. It writes the mosaic row's slice header, then turns
// each syntax buffer record into bins with every value and context taken from
// mosaic-view neighbors: the previous macroblock of the row (A), the top entry
// from the neighbor-row store (B) and the top entry of the previous macroblock
// (D). A loader reads the record words ahead and buffers each residual block's
// levels, because the sig map needs them in the reverse of their stored order.
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

module lane_encode #(
    parameter MEM_DIR = `DEC_TABLE_DIR
) (
    input  wire         clk,
    input  wire         rst,

    // row start
    input  wire         row_valid,
    output wire         row_ready,
    input  wire [7:0]   row_y,
    input  wire [7:0]   row_width,
    input  wire         row_intra,
    input  wire         row_idr,
    input  wire         row_first,
    input  wire [15:0]  row_picture,
    input  wire [5:0]   row_qp,

    // syntax buffer records
    input  wire         rec_valid,
    output reg          rec_ready,
    input  wire [31:0]  rec_data,

    // top entries, one request at a time; an answer holds until the next
    // request
    output reg          top_request,
    output reg  [7:0]   top_x,
    input  wire         top_valid,
    input  wire [149:0] top_entry,

    // entries for the row below, word 1 bits 5:0 in 149:144
    output reg          entry_valid,
    output reg  [7:0]   entry_x,
    output reg  [149:0] entry_data,

    // slice bytes
    output wire         byte_valid,
    input  wire         byte_ready,
    output wire [7:0]   byte_data,
    output wire         byte_last,

    output wire         idle
);

    // Neighbor-row store entry fields; word 1 bits 5:0 sit at 149:144
    localparam E_KIND_LSB     = 0;
    localparam E_INTRA        = 4;
    localparam E_MODES_LSB    = 10;
    localparam E_CHROMA_LSB   = 26;
    localparam E_CBPL_LSB     = 28;
    localparam E_CBPC_LSB     = 32;
    localparam E_CBF_LSB      = 34;
    localparam E_DC           = 38;
    localparam E_CDC_LSB      = 39;
    localparam E_CAC_LSB      = 41;
    localparam E_REF_LSB      = 45;
    localparam E_MVX0_LSB     = 49;
    localparam E_MVY0_LSB     = 63;
    localparam E_MVX1_LSB     = 75;
    localparam E_MVY1_LSB     = 89;
    localparam E_SRC_AMVD_LSB = 101;
    localparam E_AMX0_LSB     = 125;
    localparam E_AMY0_LSB     = 131;
    localparam E_AMX1_LSB     = 137;
    localparam E_AMY1_LSB     = 144;

    // Record kinds
    localparam K_SKIP   = 3'd0;
    localparam K_P16X16 = 3'd1;
    localparam K_P16X8  = 3'd2;
    localparam K_P8X16  = 3'd3;
    localparam K_P8X8   = 3'd4;
    localparam K_I4X4   = 3'd5;
    localparam K_I16X16 = 3'd6;

    // Engine commands
    localparam OP_REGULAR   = 3'd0;
    localparam OP_BYPASS    = 3'd1;
    localparam OP_TERMINATE = 3'd2;
    localparam OP_RAW       = 3'd3;
    localparam OP_START     = 3'd4;
    localparam OP_INIT      = 3'd5;

    function [23:0] raw;
        input [4:0]  length;
        input [15:0] value;
        raw = {OP_RAW, length, value};
    endfunction

    function [4:0] bit_length;
        input [15:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    function [5:0] clamp63;
        input [14:0] value;
        clamp63 = (value > 15'd63) ? 6'd63 : value[5:0];
    endfunction

    function [1:0] mvd_class;
        input [5:0] a;
        input [5:0] b;
        reg   [6:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            mvd_class = (sum < 7'd3) ? 2'd0 : (sum <= 7'd32) ? 2'd1 : 2'd2;
        end
    endfunction

    // Issue stage: op and payload in flops, the context index in the RAM
    reg         issue_valid;
    reg  [2:0]  issue_op;
    reg  [20:0] issue_payload;
    reg  [8:0]  issue_context;

    // Engine
    reg         cmd_valid;
    wire        cmd_ready;
    reg  [23:0] cmd_data;
    wire        engine_idle;
    wire        advance = !cmd_valid || cmd_ready;

    enc_engine #(.MEM_DIR(MEM_DIR)) engine (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
        .byte_last(byte_last), .idle(engine_idle)
    );

    // Row state
    reg         slice_p;
    reg         slice_idr;
    reg         first_row;
    reg  [7:0]  width;
    reg  [15:0] picture;
    reg  [5:0]  slice_qp;
    reg  [7:0]  mb_x;
    reg  [7:0]  multiply_count;

    // Macroblock header from word 0
    reg         mb_loaded;
    reg  [2:0]  mb_kind;
    reg  [5:0]  mb_qp;
    reg  [3:0]  mb_cbp_luma;
    reg  [1:0]  mb_cbp_chroma;
    reg  [1:0]  mb_chroma_mode;
    reg  [1:0]  mb_i16_mode;
    reg         mb_filler;
    reg  [63:0] mb_modes;
    reg  [27:0] mb_quad [0:3];
    reg  [23:0] mb_source_amvd;
    reg         extra_loaded;
    wire        mb_inter = mb_kind != K_SKIP && mb_kind < K_I4X4;
    wire        mb_intra = mb_kind >= K_I4X4;

    integer     i, q;

    // Residual blocks, two slots
    reg  [1:0]  slot_full;
    reg  [5:0]  slot_category;
    reg  [9:0]  slot_block;
    reg  [1:0]  slot_coded;
    reg  [9:0]  slot_count;
    reg  [31:0] slot_mask;
    reg  [7:0]  slot_last;
    reg  [15:0] level_memory [0:31];

    // Loader
    localparam L_WORD0 = 3'd0;
    localparam L_EXTRA = 3'd1;
    localparam L_BLOCK = 3'd2;
    localparam L_COEF  = 3'd3;
    localparam L_DONE  = 3'd4;

    reg  [2:0]  load_state;
    reg  [2:0]  load_extra_left;
    reg  [2:0]  load_extra_index;
    reg  [4:0]  load_blocks_left;
    reg         load_slot;
    reg  [4:0]  load_coef_index;
    reg  [4:0]  load_coef_count;
    reg         row_active;
    wire        mb_finished;

    wire [2:0]  word_kind   = (rec_data[29] && (!slice_p || rec_data[2:0] != K_SKIP)) ? K_I16X16 : rec_data[2:0];
    wire        word_filler = rec_data[29];
    wire [2:0]  partitions_of_kind = (word_kind == K_P16X16) ? 3'd1 : (word_kind == K_P8X8) ? 3'd4 : 3'd2;
    wire [2:0]  luma_blocks = {2'b00, rec_data[10]} + rec_data[11] + rec_data[12] + rec_data[13];
    wire [4:0]  chroma_blocks = (rec_data[15:14] == 2'd2) ? 5'd10 : (rec_data[15:14] == 2'd1) ? 5'd2 : 5'd0;
    wire [15:0] level_value = rec_data[31:16];
    // |level| - 1 is ~level for a negative level
    wire [15:0] level_magnitude_minus1 = level_value[15] ? ~level_value : level_value - 16'd1;

    always @(*) begin
        case (load_state)
            L_WORD0: rec_ready = row_active && !mb_loaded;
            L_EXTRA: rec_ready = 1'b1;
            L_BLOCK: rec_ready = !slot_full[load_slot] && !mb_filler;
            L_COEF:  rec_ready = 1'b1;
            default: rec_ready = 1'b0;
        endcase
    end

    wire take = rec_valid && rec_ready;

    always @(posedge clk) begin
        if (take && load_state == L_COEF)
            level_memory[{load_slot, load_coef_index[3:0]}] <= {level_value[15], level_magnitude_minus1[14:0]};
    end

    // The generator frees slots and finishes macroblocks
    reg         free_slot;
    reg         free_slot_index;

    always @(posedge clk) begin
        if (rst) begin
            load_state   <= L_WORD0;
            mb_loaded    <= 1'b0;
            extra_loaded <= 1'b0;
            slot_full    <= 2'b00;
            load_slot    <= 1'b0;
        end else begin
            if (free_slot)
                slot_full[free_slot_index] <= 1'b0;

            case (load_state)
                L_WORD0: if (take) begin
                    mb_loaded      <= 1'b1;
                    mb_kind        <= word_kind;
                    mb_qp          <= rec_data[9:4];
                    mb_filler      <= word_filler;
                    load_slot      <= 1'b0;
                    mb_source_amvd <= 24'd0;
                    if (word_filler) begin
                        mb_cbp_luma    <= 4'd0;
                        mb_cbp_chroma  <= 2'd0;
                        mb_chroma_mode <= 2'd0;
                        mb_i16_mode    <= 2'd2;
                    end else begin
                        mb_cbp_luma    <= rec_data[13:10];
                        mb_cbp_chroma  <= rec_data[15:14];
                        mb_chroma_mode <= rec_data[17:16];
                        mb_i16_mode    <= rec_data[19:18];
                    end
                    load_extra_index <= 3'd0;
                    if (word_filler) begin
                        extra_loaded     <= 1'b1;
                        load_blocks_left <= (word_kind == K_I16X16) ? 5'd1 : 5'd0;
                        load_state       <= (word_kind == K_I16X16) ? L_BLOCK : L_DONE;
                    end else begin
                        case (word_kind)
                            K_SKIP: begin
                                extra_loaded     <= 1'b1;
                                load_blocks_left <= 5'd0;
                                load_state       <= L_DONE;
                            end
                            K_I16X16: begin
                                extra_loaded     <= 1'b1;
                                load_blocks_left <= 5'd1 + (rec_data[13:10] != 4'd0 ? 5'd16 : 5'd0) + chroma_blocks;
                                load_state       <= L_BLOCK;
                            end
                            K_I4X4: begin
                                extra_loaded     <= 1'b0;
                                load_extra_left  <= 3'd2;
                                load_blocks_left <= {luma_blocks, 2'b00} + chroma_blocks;
                                load_state       <= L_EXTRA;
                            end
                            default: begin
                                extra_loaded     <= 1'b0;
                                load_extra_left  <= partitions_of_kind + 3'd1;
                                load_blocks_left <= {luma_blocks, 2'b00} + chroma_blocks;
                                load_state       <= L_EXTRA;
                            end
                        endcase
                    end
                end

                L_EXTRA: if (take) begin
                    if (mb_kind == K_I4X4) begin
                        if (load_extra_index[0])
                            mb_modes[63:32] <= rec_data;
                        else
                            mb_modes[31:0] <= rec_data;
                    end else if (load_extra_left == 3'd1) begin
                        mb_source_amvd <= rec_data[23:0];
                    end else begin
                        // each partition word goes to every quadrant it covers
                        for (i = 0; i < 4; i = i + 1)
                            if (mb_kind == K_P16X16 ||
                                mb_kind == K_P16X8 && i[1] == load_extra_index[0] ||
                                mb_kind == K_P8X16 && i[0] == load_extra_index[0] ||
                                mb_kind == K_P8X8 && i[1:0] == load_extra_index[1:0])
                                mb_quad[i] <= rec_data[27:0];
                    end
                    load_extra_index <= load_extra_index + 3'd1;
                    load_extra_left  <= load_extra_left - 3'd1;
                    if (load_extra_left == 3'd1) begin
                        extra_loaded <= 1'b1;
                        load_state   <= (load_blocks_left == 5'd0) ? L_DONE : L_BLOCK;
                    end
                end

                // A filler I16x16 codes one luma DC block with no levels, which
                // the loader makes up instead of reading.
                L_BLOCK: if (mb_filler ? !slot_full[load_slot] : take) begin
                    slot_category[3*load_slot +: 3] <= mb_filler ? 3'd0 : rec_data[2:0];
                    slot_block[5*load_slot +: 5]    <= mb_filler ? 5'd0 : rec_data[7:3];
                    slot_coded[load_slot]           <= mb_filler ? 1'b0 : rec_data[8];
                    slot_count[5*load_slot +: 5]    <= mb_filler ? 5'd0 : rec_data[13:9];
                    slot_mask[16*load_slot +: 16]   <= 16'd0;
                    load_coef_index          <= 5'd0;
                    load_coef_count          <= rec_data[13:9];
                    if (mb_filler || rec_data[13:9] == 5'd0) begin
                        slot_full[load_slot] <= 1'b1;
                        load_slot            <= !load_slot;
                        load_blocks_left     <= load_blocks_left - 5'd1;
                        if (load_blocks_left == 5'd1)
                            load_state <= L_DONE;
                    end else begin
                        load_state <= L_COEF;
                    end
                end

                L_COEF: if (take) begin
                    slot_mask[{load_slot, rec_data[3:0]}] <= 1'b1;
                    if (load_coef_index == 5'd0)
                        slot_last[4*load_slot +: 4] <= rec_data[3:0];
                    load_coef_index <= load_coef_index + 5'd1;
                    if (load_coef_index + 5'd1 == load_coef_count) begin
                        slot_full[load_slot] <= 1'b1;
                        load_slot            <= !load_slot;
                        load_blocks_left     <= load_blocks_left - 5'd1;
                        load_state           <= (load_blocks_left == 5'd1) ? L_DONE : L_BLOCK;
                    end
                end

                default: if (mb_finished) begin
                    mb_loaded  <= 1'b0;
                    load_state <= L_WORD0;
                end
            endcase
        end
    end

    // Neighbors
    reg         left_avail;
    reg         top_avail;
    reg [149:0] left;
    reg [149:0] top;
    reg         top_next_valid;
    reg         corner_avail;
    reg         corner_intra;
    reg [1:0]   corner_ref;
    reg [13:0]  corner_mvx;
    reg [11:0]  corner_mvy;
    reg [5:0]   qp_pred;
    reg         prev_delta_nonzero;

    wire [2:0]  left_kind = left[E_KIND_LSB +: 3];
    wire [2:0]  top_kind  = top[E_KIND_LSB +: 3];
    wire        left_intra = left_kind >= K_I4X4;
    wire        top_intra  = top_kind >= K_I4X4;
    wire        left_coded_inter = left_avail && left_kind != K_SKIP && !left_intra;
    wire        top_coded_inter  = top_avail && top_kind != K_SKIP && !top_intra;

    // Current macroblock state built while coding
    reg  [15:0] cur_cbf;
    reg  [7:0]  cur_chroma_ac;
    reg  [1:0]  cur_chroma_dc;
    reg         cur_dc;
    reg  [5:0]  cur_amvd_x [0:3];
    reg  [5:0]  cur_amvd_y [0:3];
    reg  [3:0]  cbp_bits;

    // Quadrant views of the partitions
    reg  [1:0]  quad_partition [0:3];

    integer     quad;

    always @(*) begin
        for (quad = 0; quad < 4; quad = quad + 1) begin
            case (mb_kind)
                K_P16X8:  quad_partition[quad] = {1'b0, quad[1]};
                K_P8X16:  quad_partition[quad] = {1'b0, quad[0]};
                K_P8X8:   quad_partition[quad] = quad[1:0];
                default:  quad_partition[quad] = 2'd0;
            endcase
        end
    end

    wire [27:0] quad_word0 = mb_quad[0];
    wire [27:0] quad_word1 = mb_quad[1];
    wire [27:0] quad_word2 = mb_quad[2];
    wire [27:0] quad_word3 = mb_quad[3];


    // Generator
    localparam G_IDLE   = 5'd0;
    localparam G_HEAD   = 5'd1;
    localparam G_WAIT   = 5'd2;
    localparam G_SKIP   = 5'd3;
    localparam G_TYPE   = 5'd4;
    localparam G_PRED4  = 5'd5;
    localparam G_CHROMA = 5'd6;
    localparam G_REF    = 5'd7;
    localparam G_MVP    = 5'd8;
    localparam G_MVD0   = 5'd9;
    localparam G_MVD    = 5'd10;
    localparam G_CBP    = 5'd11;
    localparam G_QPD    = 5'd12;
    localparam G_BLOCK  = 5'd13;
    localparam G_SIG    = 5'd14;
    localparam G_LEVEL  = 5'd15;
    localparam G_SUFFIX = 5'd16;
    localparam G_SIGN   = 5'd17;
    localparam G_EOS    = 5'd18;
    localparam G_DONE   = 5'd19;
    localparam G_MVP1   = 5'd20;
    localparam G_MVP2   = 5'd21;
    localparam G_CBF    = 5'd22;
    localparam G_PRED0  = 5'd23;

    reg  [4:0]  gen_state;
    reg  [3:0]  step;
    reg  [1:0]  part;
    reg         component;
    reg  [5:0]  count;
    reg  [5:0]  qp_mapped;
    reg         gen_slot;
    reg  [4:0]  level_index;
    reg  [2:0]  equal_one;
    reg  [2:0]  above_one;
    reg  [3:0]  sig_position;
    reg         sig_last_pending;
    reg         level_sign;

    // EGk suffix
    reg  [15:0] suffix_value;
    reg  [4:0]  suffix_ones;
    reg  [4:0]  suffix_bits;
    reg         suffix_in_bits;

    // mvd of the current partition
    reg  [14:0] mvd_abs_x, mvd_abs_y;
    reg         mvd_neg_x, mvd_neg_y;
    reg  [1:0]  mvd_inc;
    wire [14:0] mvd_abs = component ? mvd_abs_y : mvd_abs_x;
    wire        mvd_neg = component ? mvd_neg_y : mvd_neg_x;

    // Header fields, registered: the header words go out at least a cycle
    // after the multiply ends
    reg  [15:0] first_code;
    reg  [4:0]  first_length;

    always @(posedge clk)
        first_length <= bit_length(first_code);

    assign row_ready = gen_state == G_IDLE && !rst;
    assign idle = gen_state == G_IDLE && !issue_valid && !cmd_valid && engine_idle;

    // Neighbor look-ups for the current step
    // intra 4x4 prediction, worked out for the block after the current one.
    // The left and above modes come from this macroblock's own modes, or
    // from the neighbor entries along its left and top edges.
    reg  [3:0] block_ahead;
    reg        mode_hit;
    reg  [2:0] mode_remainder;
    wire [1:0] block_x4 = {block_ahead[2], block_ahead[0]};
    wire [1:0] block_y4 = {block_ahead[3], block_ahead[1]};
    wire [1:0] left_x4  = block_x4 - 2'd1;
    wire [1:0] above_y4 = block_y4 - 2'd1;
    wire [3:0] left_block  = {block_y4[1], left_x4[1], block_y4[0], left_x4[0]};
    wire [3:0] above_block = {above_y4[1], block_x4[1], above_y4[0], block_x4[0]};
    wire [3:0] mode_left  = (block_x4 != 2'd0) ? mb_modes[4*left_block +: 4]
                                               : left[E_MODES_LSB + 4*block_y4 +: 4];
    wire [3:0] mode_above = (block_y4 != 2'd0) ? mb_modes[4*above_block +: 4]
                                               : top[E_MODES_LSB + 4*block_x4 +: 4];
    wire       mode_pred_dc = block_x4 == 2'd0 && !left_avail || block_y4 == 2'd0 && !top_avail;
    wire [3:0] mode_current = mb_modes[4*block_ahead +: 4];

    // The current mode is compared with both neighbors and with 2 at once,
    // and the predictor then picks one result, to keep the path from the
    // block number short.
    wire       pick_left  = mode_left < mode_above;
    wire       hit_now    = mode_pred_dc ? mode_current == 4'd2
                          : pick_left ? mode_current == mode_left : mode_current == mode_above;
    wire       below_now  = mode_pred_dc ? mode_current < 4'd2
                          : pick_left ? mode_current < mode_left : mode_current < mode_above;
    wire [3:0] mode_rem = below_now ? mode_current : mode_current - 4'd1;

    // Partition geometry: top-left quadrant of `part`
    reg  [1:0] part_quadrant;
    reg  [2:0] part_count;
    always @(*) begin
        case (mb_kind)
            K_P16X8: begin part_quadrant = part[0] ? 2'd2 : 2'd0; part_count = 3'd2; end
            K_P8X16: begin part_quadrant = part[0] ? 2'd1 : 2'd0; part_count = 3'd2; end
            K_P8X8:  begin part_quadrant = part;                  part_count = 3'd4; end
            default: begin part_quadrant = 2'd0;                  part_count = 3'd1; end
        endcase
    end
    wire [1:0]  part_ref = mb_quad[part_quadrant][1:0];

    // ref_idx and mvd contexts from the blocks left of and above the partition
    wire [1:0] ref_left_inside  = part_quadrant[1] ? quad_word2[1:0] : quad_word0[1:0];
    wire [1:0] ref_above_inside = part_quadrant[0] ? quad_word1[1:0] : quad_word0[1:0];
    wire       ref_cond_left  = part_quadrant[0] ? ref_left_inside != 2'd0
                                                 : left_coded_inter && left[E_REF_LSB + 2*part_quadrant[1] +: 2] != 2'd0;
    wire       ref_cond_above = part_quadrant[1] ? ref_above_inside != 2'd0
                                                 : top_coded_inter && top[E_REF_LSB + 2*part_quadrant[0] +: 2] != 2'd0;
    wire [1:0] ref_inc = {ref_cond_above, ref_cond_left};

    wire [5:0] amvd_left_x  = part_quadrant[0] ? cur_amvd_x[part_quadrant - 2'd1]
                                               : (left_avail ? left[E_AMX0_LSB + 12*part_quadrant[1] +: 6] : 6'd0);
    wire [5:0] amvd_left_y  = part_quadrant[0] ? cur_amvd_y[part_quadrant - 2'd1]
                                               : (left_avail ? left[(part_quadrant[1] ? E_AMY1_LSB : E_AMY0_LSB) +: 6] : 6'd0);
    wire [5:0] amvd_above_x = part_quadrant[1] ? cur_amvd_x[part_quadrant - 2'd2]
                                               : (top_avail ? top[E_AMX0_LSB + 12*part_quadrant[0] +: 6] : 6'd0);
    wire [5:0] amvd_above_y = part_quadrant[1] ? cur_amvd_y[part_quadrant - 2'd2]
                                               : (top_avail ? top[(part_quadrant[0] ? E_AMY1_LSB : E_AMY0_LSB) +: 6] : 6'd0);

    // Motion-vector prediction neighbors, one a cycle (A, B, then C) through a
    // shared select, and after them the partition's own word. Sources: 0 left
    // upper, 1 left lower, 2 top left, 3 top right, 4 corner, 5..8 partition
    // words 0..3 of this macroblock. C is already D where the top-right block
    // is never available.
    localparam N_LEFT_UPPER = 3'd0;
    localparam N_LEFT_LOWER = 3'd1;
    localparam N_TOP_LEFT   = 3'd2;
    localparam N_TOP_RIGHT  = 3'd3;
    localparam N_CORNER     = 3'd4;
    localparam N_QUAD0      = 3'd5;
    localparam N_QUAD1      = 3'd6;
    localparam N_QUAD2      = 3'd7;
    localparam N_OWN        = 4'd5;

    reg  [1:0] neighbor_pick;
    reg  [8:0] neighbor_plan;
    always @(*) begin
        case ({mb_kind, part})
            {K_P16X8, 2'd1}: neighbor_plan = {N_LEFT_LOWER, N_QUAD0,     N_LEFT_UPPER};
            {K_P8X16, 2'd0}: neighbor_plan = {N_LEFT_UPPER, N_TOP_LEFT,  N_TOP_RIGHT};
            {K_P8X16, 2'd1}: neighbor_plan = {N_QUAD0,      N_TOP_RIGHT, N_TOP_LEFT};
            {K_P8X8,  2'd0}: neighbor_plan = {N_LEFT_UPPER, N_TOP_LEFT,  N_TOP_RIGHT};
            {K_P8X8,  2'd1}: neighbor_plan = {N_QUAD0,      N_TOP_RIGHT, N_TOP_LEFT};
            {K_P8X8,  2'd2}: neighbor_plan = {N_LEFT_LOWER, N_QUAD0,     N_QUAD1};
            {K_P8X8,  2'd3}: neighbor_plan = {N_QUAD2,      N_QUAD1,     N_QUAD0};
            default:         neighbor_plan = {N_LEFT_UPPER, N_TOP_LEFT,  N_CORNER};
        endcase
    end

    // With A the only available neighbor, B and C are read from A's source
    // too, as the median rule copies A into them.
    function source_avail;
        input [2:0] source;
        input [2:0] flags;
        case (source)
            N_LEFT_UPPER, N_LEFT_LOWER: source_avail = flags[0];
            N_TOP_LEFT, N_TOP_RIGHT:    source_avail = flags[1];
            N_CORNER:                   source_avail = flags[2];
            default:                    source_avail = 1'b1;
        endcase
    endfunction

    // The source is registered a cycle ahead, so the select lines of the wide
    // multiplexer come straight from flops.
    wire [2:0] avail_flags = {corner_avail, top_avail, left_avail};
    wire       copy_a = source_avail(neighbor_plan[8:6], avail_flags) &&
                        !source_avail(neighbor_plan[5:3], avail_flags) &&
                        !source_avail(neighbor_plan[2:0], avail_flags);
    reg  [3:0] neighbor_source;

    always @(posedge clk) begin
        if (neighbor_pick == 2'd3)
            neighbor_source <= N_OWN + {2'b00, part_quadrant};
        else if (copy_a && neighbor_pick != 2'd0)
            neighbor_source <= {1'b0, neighbor_plan[8:6]};
        else
            neighbor_source <= {1'b0, neighbor_plan[3*(2'd2 - neighbor_pick) +: 3]};
    end

    // selected neighbor: {available, ref (3 bits, -1 for intra or none), mvx, mvy}
    reg         neighbor_avail;
    reg         neighbor_intra;
    reg  [27:0] neighbor_fields;
    wire [29:0] neighbor = !neighbor_avail ? {1'b0, 3'b111, 26'd0}
                         : neighbor_intra  ? {1'b1, 3'b111, 26'd0}
                         : {1'b1, 1'b0, neighbor_fields};

    always @(*) begin
        neighbor_avail  = 1'b1;
        neighbor_intra  = 1'b0;
        case (neighbor_source)
            4'd0, 4'd1: begin
                neighbor_avail  = left_avail;
                neighbor_intra  = left_intra;
                neighbor_fields = {left[E_REF_LSB + 2*neighbor_source[0] +: 2],
                                   left[(neighbor_source[0] ? E_MVX1_LSB : E_MVX0_LSB) +: 14],
                                   left[(neighbor_source[0] ? E_MVY1_LSB : E_MVY0_LSB) +: 12]};
            end
            4'd2, 4'd3: begin
                neighbor_avail  = top_avail;
                neighbor_intra  = top_intra;
                neighbor_fields = {top[E_REF_LSB + 2*neighbor_source[0] +: 2],
                                   top[(neighbor_source[0] ? E_MVX1_LSB : E_MVX0_LSB) +: 14],
                                   top[(neighbor_source[0] ? E_MVY1_LSB : E_MVY0_LSB) +: 12]};
            end
            4'd4: begin
                neighbor_avail  = corner_avail;
                neighbor_intra  = corner_intra;
                neighbor_fields = {corner_ref, corner_mvx, corner_mvy};
            end
            4'd5:    neighbor_fields = {quad_word0[1:0], quad_word0[15:2], quad_word0[27:16]};
            4'd6:    neighbor_fields = {quad_word1[1:0], quad_word1[15:2], quad_word1[27:16]};
            4'd7:    neighbor_fields = {quad_word2[1:0], quad_word2[15:2], quad_word2[27:16]};
            default: neighbor_fields = {quad_word3[1:0], quad_word3[15:2], quad_word3[27:16]};
        endcase
    end

    // The predictor sees registered neighbors and takes two more cycles.
    reg  [29:0] predict_a, predict_b, predict_c;
    reg  [5:0]  predict_left_x, predict_left_y, predict_above_x, predict_above_y;
    reg  [1:0]  predict_ref;
    reg  [27:0] predict_word;
    wire signed [13:0] pred_mvx;
    wire signed [11:0] pred_mvy;

    enc_mv_predict predictor (
        .clk(clk),
        .kind(mb_kind), .partition(part[0]), .ref_index(predict_ref),
        .a_ref(predict_a[28:26]), .a_mvx(predict_a[25:12]), .a_mvy(predict_a[11:0]),
        .b_ref(predict_b[28:26]), .b_mvx(predict_b[25:12]), .b_mvy(predict_b[11:0]),
        .c_ref(predict_c[28:26]), .c_mvx(predict_c[25:12]), .c_mvy(predict_c[11:0]),
        .pred_mvx(pred_mvx), .pred_mvy(pred_mvy)
    );

    // one class adder: x in G_MVD0, y when the sign of x goes out
    wire [5:0]  class_left  = (gen_state == G_MVD0) ? predict_left_x : predict_left_y;
    wire [5:0]  class_above = (gen_state == G_MVD0) ? predict_above_x : predict_above_y;
    wire [1:0]  mvd_class_now = mvd_class(class_left, class_above);

    reg  signed [14:0] mvd_x;
    reg  signed [12:0] mvd_y;
    wire [14:0] mvd_x_abs = mvd_x[14] ? -mvd_x : mvd_x;
    wire [12:0] mvd_y_abs = mvd_y[12] ? -mvd_y : mvd_y;

    // coded_block_pattern contexts
    wire [1:0] cbp_b8 = step[1:0];
    wire cbp_cond_left  = cbp_b8[0] ? !cbp_bits[cbp_b8 - 2'd1]
                                    : left_avail && !left[E_CBPL_LSB + {30'd0, cbp_b8} + 1];
    wire cbp_cond_above = cbp_b8[1] ? !cbp_bits[cbp_b8 - 2'd2]
                                    : top_avail && !top[E_CBPL_LSB + {30'd0, cbp_b8} + 2];
    wire [1:0] left_cbpc = left[E_CBPC_LSB +: 2];
    wire [1:0] top_cbpc  = top[E_CBPC_LSB +: 2];
    wire [1:0] cbp_chroma_inc0 = {top_avail && top_cbpc != 2'd0, left_avail && left_cbpc != 2'd0};
    wire [1:0] cbp_chroma_inc1 = {top_avail && top_cbpc == 2'd2, left_avail && left_cbpc == 2'd2};

    // fields of the block being coded, latched from its slot
    reg  [2:0]  block_category;
    reg  [4:0]  block_number;
    reg  [4:0]  block_count;
    reg  [3:0]  block_last;
    reg  [15:0] block_mask;
    reg         block_coded;
    wire [3:0]  cbf_raster = {block_number[3], block_number[1], block_number[2], block_number[0]};

    // coded_block_flag context, worked out from the slot one cycle before the
    // bin; the flags of the earlier blocks are in by then
    wire [2:0]  next_category = slot_category[3*gen_slot +: 3];
    wire [4:0]  next_number   = slot_block[5*gen_slot +: 5];
    wire [3:0]  next_raster   = {next_number[3], next_number[1], next_number[2], next_number[0]};
    wire [15:0] cbf_of_left   = {cur_cbf[14:0], 1'b0};
    wire [15:0] cbf_of_above  = {cur_cbf[11:0], 4'd0};
    wire [7:0]  cac_of_left   = {cur_chroma_ac[6:0], 1'b0};
    wire [7:0]  cac_of_above  = {cur_chroma_ac[5:0], 2'b00};
    wire        missing_value = mb_intra;
    reg         cbf_left, cbf_above;
    reg  [1:0]  cbf_increment;

    always @(*) begin
        case (next_category)
            3'd0: begin
                cbf_left  = left_avail ? (left_kind == K_I16X16 && left[E_DC]) : missing_value;
                cbf_above = top_avail  ? (top_kind == K_I16X16 && top[E_DC])   : missing_value;
            end
            3'd3: begin
                cbf_left  = left_avail ? left[E_CDC_LSB + next_number[0]] : missing_value;
                cbf_above = top_avail  ? top[E_CDC_LSB + next_number[0]]  : missing_value;
            end
            3'd4: begin
                cbf_left  = next_number[0] ? cac_of_left[next_number[2:0]]
                          : left_avail ? left[E_CAC_LSB + 2*next_number[2] + next_number[1]] : missing_value;
                cbf_above = next_number[1] ? cac_of_above[next_number[2:0]]
                          : top_avail ? top[E_CAC_LSB + 2*next_number[2] + next_number[0]] : missing_value;
            end
            default: begin
                cbf_left  = (next_raster[1:0] != 2'd0) ? cbf_of_left[next_raster]
                          : left_avail ? left[E_CBF_LSB + {30'd0, next_raster[3:2]}] : missing_value;
                cbf_above = (next_raster[3:2] != 2'd0) ? cbf_of_above[next_raster]
                          : top_avail ? top[E_CBF_LSB + {30'd0, next_raster[1:0]}] : missing_value;
            end
        endcase
    end

    // sig map and levels
    wire [3:0]  max_position = (block_category == 3'd3) ? 4'd3
                             : (block_category == 3'd1 || block_category == 3'd4) ? 4'd14 : 4'd15;
    wire [3:0]  sig_inc = (block_category == 3'd3 && sig_position > 4'd2) ? 4'd2 : sig_position;
    wire        sig_bit = block_mask[sig_position];
    wire        sig_is_last = sig_position == block_last;

    // The level being coded and the next one are read ahead into registers.
    reg  [15:0] level_word;
    reg  [15:0] level_following;
    wire [4:0]  level_next_index = level_index + 5'd1;
    wire [14:0] level_minus1 = level_word[14:0];

    // One read port: a block's first level is read in G_CBF, the one after
    // the level being coded in every other state.
    wire [4:0]  level_address = (gen_state == G_CBF) ? {gen_slot, 4'd0} : {gen_slot, level_next_index[3:0]};
    wire [15:0] level_read = level_memory[level_address];

    always @(posedge clk)
        level_following <= level_read;
    wire [2:0]  first_inc = (above_one != 3'd0) ? 3'd0 : (equal_one >= 3'd3) ? 3'd4 : equal_one + 3'd1;
    wire [2:0]  above_cap = (block_category == 3'd3) ? 3'd3 : 3'd4;
    wire [3:0]  rest_inc = 4'd5 + ((above_one > above_cap) ? {1'b0, above_cap} : {1'b0, above_one});

    // The suffixes start 14 and 9 bins after their values settle, so their
    // set-up is registered. Level and mvd share it, because a level's prefix
    // runs only in G_LEVEL and an mvd's only in G_MVD.
    wire        escape_level = gen_state == G_LEVEL;
    wire [15:0] escape_source = {1'b0, escape_level ? level_minus1 : mvd_abs} - (escape_level ? 16'd13 : 16'd1);
    reg  [15:0] escape_value;
    reg  [4:0]  escape_length;

    always @(posedge clk) begin
        escape_value  <= escape_source;
        escape_length <= bit_length(escape_source);
    end

    // mb_type bins: {terminate, bin, last}
    reg  [2:0]  type_bin;
    wire [1:0]  mb_type_inc = {1'b0, left_avail && left_kind != K_I4X4} + {1'b0, top_avail && top_kind != K_I4X4};
    wire        type_inter = slice_p && mb_inter;
    wire        type_two_parts = mb_kind == K_P16X8 || mb_kind == K_P8X16;

    always @(*) begin
        type_bin = 3'd0;
        if (type_inter) begin
            case (step)
                4'd0:    type_bin = 3'b000;
                4'd1:    type_bin = {1'b0, type_two_parts, 1'b0};
                default: type_bin = {1'b0, mb_kind == K_P16X8 || mb_kind == K_P8X8, 1'b1};
            endcase
        end else begin
            // intra: a prefix in P slices, then the I-slice bins
            case (slice_p ? step : step + 4'd1)
                4'd0:    type_bin = 3'b010;
                4'd1:    type_bin = {1'b0, mb_kind == K_I16X16, mb_kind == K_I4X4};
                4'd2:    type_bin = 3'b100;
                4'd3:    type_bin = {1'b0, mb_cbp_luma != 4'd0, 1'b0};
                4'd4:    type_bin = {1'b0, mb_cbp_chroma != 2'd0, 1'b0};
                4'd5:    type_bin = {1'b0, (mb_cbp_chroma != 2'd0) ? mb_cbp_chroma == 2'd2 : mb_i16_mode[1], 1'b0};
                4'd6:    type_bin = (mb_cbp_chroma != 2'd0) ? {1'b0, mb_i16_mode[1], 1'b0} : {1'b0, mb_i16_mode[0], 1'b1};
                default: type_bin = {1'b0, mb_i16_mode[0], 1'b1};
            endcase
        end
    end

    // intra_chroma_pred_mode context
    wire [1:0] chroma_inc = {1'b0, left_avail && left_intra && left[E_CHROMA_LSB +: 2] != 2'd0}
                          + {1'b0, top_avail && top_intra && top[E_CHROMA_LSB +: 2] != 2'd0};

    // skip flag context
    wire [1:0] skip_inc = {1'b0, left_avail && left_kind != K_SKIP} + {1'b0, top_avail && top_kind != K_SKIP};

    // mb_qp_delta, wrapped into [-26, 25]
    wire signed [6:0] qp_difference = {1'b0, mb_qp} - {1'b0, qp_pred};
    wire signed [6:0] qp_wrapped = (qp_difference > 7'sd25) ? qp_difference - 7'sd52
                                 : (qp_difference < -7'sd26) ? qp_difference + 7'sd52 : qp_difference;
    wire [5:0] qp_mapped_now = mb_filler ? 6'd0
                             : (qp_wrapped > 0) ? {qp_wrapped[4:0], 1'b0} - 6'd1 : -{qp_wrapped[4:0], 1'b0};

    // QP and QPpred settle at the start of a macroblock, at least two cycles
    // before mb_qp_delta, so the mapped value is simply registered.
    always @(posedge clk)
        qp_mapped <= qp_mapped_now;

    // Bottom and right views of the current macroblock
    wire [15:0] view_modes_bottom = (mb_kind == K_I4X4) ? {mb_modes[63:60], mb_modes[59:56], mb_modes[47:44], mb_modes[43:40]}
                                                        : 16'h2222;
    wire [15:0] view_modes_right  = (mb_kind == K_I4X4) ? {mb_modes[63:60], mb_modes[55:52], mb_modes[31:28], mb_modes[23:20]}
                                                        : 16'h2222;

    reg  [149:0] bottom_view, right_view;

    always @(*) begin
        bottom_view = 150'd0;
        bottom_view[E_KIND_LSB +: 4]   = {1'b0, mb_kind};
        bottom_view[E_INTRA]           = mb_intra;
        bottom_view[E_CHROMA_LSB +: 2] = mb_intra ? mb_chroma_mode : 2'd0;
        bottom_view[E_CBPL_LSB +: 4]   = (mb_kind == K_SKIP) ? 4'd0 : mb_cbp_luma;
        bottom_view[E_CBPC_LSB +: 2]   = (mb_kind == K_SKIP) ? 2'd0 : mb_cbp_chroma;
        bottom_view[E_DC]              = cur_dc;
        bottom_view[E_CDC_LSB +: 2]    = cur_chroma_dc;
        if (mb_intra)
            bottom_view[E_REF_LSB +: 4] = 4'b1111;
        right_view = bottom_view;

        bottom_view[E_MODES_LSB +: 16] = view_modes_bottom;
        bottom_view[E_CBF_LSB +: 4]    = cur_cbf[15:12];
        bottom_view[E_CAC_LSB +: 4]    = {cur_chroma_ac[7], cur_chroma_ac[6], cur_chroma_ac[3], cur_chroma_ac[2]};
        bottom_view[E_SRC_AMVD_LSB +: 24] = mb_source_amvd;
        right_view[E_MODES_LSB +: 16]  = view_modes_right;
        right_view[E_CBF_LSB +: 4]     = {cur_cbf[15], cur_cbf[11], cur_cbf[7], cur_cbf[3]};
        right_view[E_CAC_LSB +: 4]     = {cur_chroma_ac[7], cur_chroma_ac[5], cur_chroma_ac[3], cur_chroma_ac[1]};

        if (mb_inter) begin
            bottom_view[E_REF_LSB +: 4]   = {quad_word3[1:0], quad_word2[1:0]};
            bottom_view[E_MVX0_LSB +: 14] = quad_word2[15:2];
            bottom_view[E_MVY0_LSB +: 12] = quad_word2[27:16];
            bottom_view[E_MVX1_LSB +: 14] = quad_word3[15:2];
            bottom_view[E_MVY1_LSB +: 12] = quad_word3[27:16];
            bottom_view[E_AMX0_LSB +: 6]  = cur_amvd_x[2];
            bottom_view[E_AMY0_LSB +: 6]  = cur_amvd_y[2];
            bottom_view[E_AMX1_LSB +: 6]  = cur_amvd_x[3];
            bottom_view[E_AMY1_LSB +: 6]  = cur_amvd_y[3];
            right_view[E_REF_LSB +: 4]    = {quad_word3[1:0], quad_word1[1:0]};
            right_view[E_MVX0_LSB +: 14]  = quad_word1[15:2];
            right_view[E_MVY0_LSB +: 12]  = quad_word1[27:16];
            right_view[E_MVX1_LSB +: 14]  = quad_word3[15:2];
            right_view[E_MVY1_LSB +: 12]  = quad_word3[27:16];
            right_view[E_AMX0_LSB +: 6]   = cur_amvd_x[1];
            right_view[E_AMY0_LSB +: 6]   = cur_amvd_y[1];
            right_view[E_AMX1_LSB +: 6]   = cur_amvd_x[3];
            right_view[E_AMY1_LSB +: 6]   = cur_amvd_y[3];
        end
    end

    // The loader clears mb_loaded on the same edge, so the generator never
    // starts the next macroblock from the old word 0.
    assign mb_finished = advance && gen_state == G_DONE;

    // next block's flag and remainder
    wire mode_next = advance && (gen_state == G_PRED0 && extra_loaded ||
                                 gen_state == G_PRED4 && (step == 4'd3 || (step == 4'd0 && mode_hit)));

    always @(posedge clk) begin
        // the remainder goes out from its least significant bit
        if (advance && gen_state == G_PRED4 && step != 4'd0)
            mode_remainder <= mode_remainder >> 1;
        if (mode_next) begin
            mode_hit       <= hit_now;
            mode_remainder <= mode_rem[2:0];
        end
    end

    // Context table
    //
    // Every regular bin names its context by a kind, a group (block category,
    // mvd component or mb_type variant) and a small increment, and a block
    // RAM turns the three into the context index. The RAM output is the
    // issue stage, one cycle ahead of the command register, so that no RAM
    // output reaches the engine's context RAM address directly.
    localparam C_SKIP   = 4'd0;
    localparam C_TYPE   = 4'd1;
    localparam C_PRED   = 4'd2;
    localparam C_CHROMA = 4'd3;
    localparam C_REF    = 4'd4;
    localparam C_MVD    = 4'd5;
    localparam C_CBP    = 4'd6;
    localparam C_QPD    = 4'd7;
    localparam C_CBF    = 4'd8;
    localparam C_SIG    = 4'd9;
    localparam C_LAST   = 4'd10;
    localparam C_LEVEL  = 4'd11;
    localparam C_QP     = 4'd12;

    // mb_type: group is {P slice, inter, two partitions or chroma coded}, and
    // the increment the bin number, or 8 plus the neighbor count for the
    // first bin of an I slice
    function [8:0] type_context;
        input [2:0] group;
        input [3:0] increment;
        reg   [3:0] bin;
        begin
            bin = group[2] ? increment : increment + 4'd1;
            if (group[2] && group[1])
                type_context = (increment == 4'd0) ? 9'd14 : (increment == 4'd1) ? 9'd15 : group[0] ? 9'd17 : 9'd16;
            else if (increment[3])
                type_context = 9'd3 + {7'd0, increment[1:0]};
            else
                case (bin)
                    4'd0:    type_context = 9'd14;
                    4'd1:    type_context = 9'd17;
                    4'd2:    type_context = 9'd276;
                    4'd3:    type_context = group[2] ? 9'd18 : 9'd6;
                    4'd4:    type_context = group[2] ? 9'd19 : 9'd7;
                    4'd5:    type_context = group[0] ? (group[2] ? 9'd19 : 9'd8) : (group[2] ? 9'd20 : 9'd9);
                    4'd6:    type_context = group[0] ? (group[2] ? 9'd20 : 9'd9) : (group[2] ? 9'd20 : 9'd10);
                    default: type_context = group[2] ? 9'd20 : 9'd10;
                endcase
        end
    endfunction

    function [8:0] residual_base;
        input [3:0] kind;
        input [2:0] category;
        case ({kind, category})
            {C_SIG, 3'd0}:   residual_base = 9'd105;
            {C_SIG, 3'd1}:   residual_base = 9'd120;
            {C_SIG, 3'd2}:   residual_base = 9'd134;
            {C_SIG, 3'd3}:   residual_base = 9'd149;
            {C_SIG, 3'd4}:   residual_base = 9'd152;
            {C_LAST, 3'd0}:  residual_base = 9'd166;
            {C_LAST, 3'd1}:  residual_base = 9'd181;
            {C_LAST, 3'd2}:  residual_base = 9'd195;
            {C_LAST, 3'd3}:  residual_base = 9'd210;
            {C_LAST, 3'd4}:  residual_base = 9'd213;
            {C_LEVEL, 3'd0}: residual_base = 9'd227;
            {C_LEVEL, 3'd1}: residual_base = 9'd237;
            {C_LEVEL, 3'd2}: residual_base = 9'd247;
            {C_LEVEL, 3'd3}: residual_base = 9'd257;
            {C_LEVEL, 3'd4}: residual_base = 9'd266;
            default:         residual_base = 9'd0;
        endcase
    endfunction

    // slice_qp_delta as {bit length, codeNum + 1} of its se(v) code, for the
    // slice QP held in the group and the low three increment bits
    function [8:0] qp_code;
        input [5:0] qp;
        reg   [6:0] code;
        reg   [4:0] length;
        begin
            code    = (qp > 6'd26) ? {qp - 6'd26, 1'b0} : {6'd26 - qp, 1'b0} + 7'd1;
            length  = bit_length({9'd0, code});
            qp_code = {length[2:0], code[5:0]};
        end
    endfunction

    function [8:0] context_of;
        input [10:0] address;
        reg   [2:0]  group;
        reg   [3:0]  kind;
        reg   [8:0]  increment;
        begin
            group     = address[10:8];
            kind      = address[7:4];
            increment = {5'd0, address[3:0]};
            case (kind)
                C_SKIP:   context_of = 9'd11 + increment;
                C_TYPE:   context_of = type_context(group, address[3:0]);
                C_PRED:   context_of = 9'd68 + increment;
                C_CHROMA: context_of = 9'd64 + increment;
                C_REF:    context_of = 9'd54 + increment;
                C_MVD:    context_of = (group[0] ? 9'd47 : 9'd40) + increment;
                C_CBP:    context_of = 9'd73 + increment;
                C_QPD:    context_of = 9'd60 + increment;
                C_CBF:    context_of = 9'd85 + {4'd0, group, 2'b00} + increment;
                C_QP:     context_of = qp_code({group, address[2:0]});
                default:  context_of = residual_base(kind, group) + increment;
            endcase
        end
    endfunction

    (* ram_style = "block" *)
    reg  [8:0]  context_table [0:2047];
    integer     entry;

    initial begin
        for (entry = 0; entry < 2048; entry = entry + 1)
            context_table[entry] = context_of(entry[10:0]);
    end

    // Bin of the current step
    reg  [2:0]  bin_op;
    reg         bin_value;
    reg  [2:0]  context_group;
    reg  [3:0]  context_kind;
    reg  [3:0]  context_increment;

    always @(*) begin
        bin_op            = OP_REGULAR;
        bin_value         = 1'b0;
        context_group     = 3'd0;
        context_kind      = C_SKIP;
        context_increment = 4'd0;
        case (gen_state)
            // the header reads its slice_qp_delta code
            G_HEAD: begin
                context_kind      = C_QP;
                context_group     = slice_qp[5:3];
                context_increment = {1'b0, slice_qp[2:0]};
            end

            G_SKIP: begin
                context_increment = {2'b00, skip_inc};
                bin_value         = mb_kind == K_SKIP;
            end

            G_TYPE: begin
                bin_op            = type_bin[2] ? OP_TERMINATE : OP_REGULAR;
                bin_value         = type_bin[1];
                context_kind      = C_TYPE;
                context_group     = {slice_p, type_inter, type_inter ? type_two_parts : mb_cbp_chroma != 2'd0};
                context_increment = (!slice_p && step == 4'd0) ? {2'b10, mb_type_inc}
                                  : (step > 4'd7) ? 4'd7 : step;
            end

            G_PRED4: begin
                context_kind      = C_PRED;
                context_increment = {3'd0, step != 4'd0};
                bin_value         = (step == 4'd0) ? mode_hit : mode_remainder[0];
            end

            G_CHROMA: begin
                context_kind      = C_CHROMA;
                context_increment = (step == 4'd0) ? {2'b00, chroma_inc} : 4'd3;
                bin_value         = {2'b00, mb_chroma_mode} > step;
            end

            G_REF: begin
                context_kind      = C_REF;
                context_increment = (step == 4'd0) ? {2'b00, ref_inc} : (step == 4'd1) ? 4'd4 : 4'd5;
                bin_value         = {2'b00, part_ref} > step;
            end

            G_MVD: begin
                context_kind      = C_MVD;
                context_group     = {2'b00, component};
                context_increment = (count == 6'd0) ? {2'b00, mvd_inc} : (count >= 6'd4) ? 4'd6 : count[3:0] + 4'd2;
                bin_value         = {9'd0, count} < mvd_abs;
            end

            G_SUFFIX: begin
                bin_op    = OP_BYPASS;
                bin_value = suffix_in_bits ? suffix_value[suffix_bits[3:0] - 4'd1] : suffix_ones != 5'd0;
            end

            G_SIGN: begin
                bin_op    = OP_BYPASS;
                bin_value = level_sign ? level_word[15] : mvd_neg;
            end

            G_CBP: begin
                context_kind = C_CBP;
                if (step < 4'd4) begin
                    context_increment = {2'b00, cbp_cond_above, cbp_cond_left};
                    bin_value         = mb_cbp_luma[cbp_b8];
                end else if (step == 4'd4) begin
                    context_increment = {2'b01, cbp_chroma_inc0};
                    bin_value         = mb_cbp_chroma != 2'd0;
                end else begin
                    context_increment = {2'b10, cbp_chroma_inc1};
                    bin_value         = mb_cbp_chroma == 2'd2;
                end
            end

            G_QPD: begin
                context_kind      = C_QPD;
                context_increment = (count == 6'd0) ? {3'd0, prev_delta_nonzero} : (count == 6'd1) ? 4'd2 : 4'd3;
                bin_value         = count < qp_mapped;
            end

            G_CBF: begin
                context_kind      = C_CBF;
                context_group     = block_category;
                context_increment = {2'b00, cbf_increment};
                bin_value         = block_coded;
            end

            G_SIG: begin
                context_kind      = sig_last_pending ? C_LAST : C_SIG;
                context_group     = block_category;
                context_increment = sig_inc;
                bin_value         = sig_last_pending ? sig_is_last : sig_bit;
            end

            G_LEVEL: begin
                context_kind      = C_LEVEL;
                context_group     = block_category;
                context_increment = (count == 6'd0) ? {1'b0, first_inc} : rest_inc;
                bin_value         = {9'd0, count} < level_minus1;
            end

            G_EOS: begin
                bin_op    = OP_TERMINATE;
                bin_value = mb_x + 8'd1 == width;
            end

            default: ;
        endcase
    end

    // issue stage context index
    always @(posedge clk)
        if (advance)
            issue_context <= context_table[{context_group, context_kind, context_increment}];

    // Generator state machine
    always @(posedge clk) begin
        if (rst) begin
            gen_state      <= G_IDLE;
            issue_valid    <= 1'b0;
            cmd_valid      <= 1'b0;
            row_active     <= 1'b0;
            top_request    <= 1'b0;
            top_next_valid <= 1'b0;
            entry_valid    <= 1'b0;
            free_slot      <= 1'b0;
        end else begin
            top_request <= 1'b0;
            entry_valid <= 1'b0;
            free_slot   <= 1'b0;

            if (top_valid)
                top_next_valid <= 1'b1;

            // first_mb_in_slice + 1 = y * width + 1, one addition a cycle. At
            // most 255 cycles, so it ends while the engine still initializes
            // its contexts.
            if (multiply_count != 8'd0) begin
                first_code     <= first_code + {8'd0, width};
                multiply_count <= multiply_count - 8'd1;
            end

            // the command register takes the issue stage and its context
            if (advance) begin
                cmd_valid <= issue_valid;
                cmd_data  <= {issue_op, issue_payload[20:10],
                              (issue_op <= OP_TERMINATE) ? issue_context : issue_payload[9:1],
                              issue_payload[0]};
            end

            if (advance) begin
                issue_valid   <= 1'b0;
                issue_op      <= bin_op;
                issue_payload <= {20'd0, bin_value};
                case (gen_state)
                    G_IDLE: if (row_valid) begin
                        slice_p            <= !row_intra;
                        slice_idr          <= row_idr;
                        first_row          <= row_first;
                        width              <= row_width;
                        picture            <= row_picture;
                        slice_qp           <= row_qp;
                        qp_pred            <= row_qp;
                        prev_delta_nonzero <= 1'b0;
                        first_code         <= 16'd1;
                        multiply_count     <= row_y;
                        mb_x               <= 8'd0;
                        left_avail         <= 1'b0;
                        row_active         <= 1'b1;
                        top_request        <= 1'b1;
                        top_x              <= 8'd0;
                        top_next_valid     <= 1'b0;
                        issue_valid        <= 1'b1;
                        issue_op           <= OP_INIT;
                        issue_payload      <= {13'd0, row_intra ? 2'd0 : 2'd1, row_qp};
                        step               <= 4'd0;
                        gen_state          <= G_HEAD;
                    end

                    G_HEAD: if (multiply_count == 8'd0) begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        case (step)
                            4'd0: {issue_op, issue_payload} <= raw(5'd8, {8'd0, 3'b011, slice_idr ? 5'd5 : 5'd1});
                            4'd1: {issue_op, issue_payload} <= raw(first_length - 5'd1, 16'd0);
                            4'd2: {issue_op, issue_payload} <= raw(first_length, first_code);
                            // slice_type and pic_parameter_set_id 0
                            4'd3: {issue_op, issue_payload} <= slice_p ? raw(5'd2, 16'b11) : raw(5'd4, 16'b0111);
                            4'd4: {issue_op, issue_payload} <= raw(5'd16, picture);
                            4'd5: {issue_op, issue_payload} <= raw(slice_p ? 5'd1 : 5'd0, 16'd0);
                            4'd6: {issue_op, issue_payload} <= raw({1'b0, issue_context[8:6], 1'b0} - 5'd1, {10'd0, issue_context[5:0]});
                            default: begin
                                issue_op      <= OP_START;
                                issue_payload <= 21'd0;
                                gen_state <= G_WAIT;
                            end
                        endcase
                    end

                    G_WAIT: if (mb_loaded && top_next_valid) begin
                        top            <= top_entry;
                        top_next_valid <= 1'b0;
                        top_avail      <= !first_row;
                        corner_avail   <= mb_x != 8'd0 && !first_row;
                        corner_intra   <= top[E_KIND_LSB +: 3] >= K_I4X4;
                        corner_ref     <= top[E_REF_LSB + 2 +: 2];
                        corner_mvx     <= top[E_MVX1_LSB +: 14];
                        corner_mvy     <= top[E_MVY1_LSB +: 12];
                        if (mb_x + 8'd1 != width) begin
                            top_request <= 1'b1;
                            top_x       <= mb_x + 8'd1;
                        end
                        cur_cbf       <= 16'd0;
                        cur_chroma_ac <= 8'd0;
                        cur_chroma_dc <= 2'd0;
                        cur_dc        <= 1'b0;
                        cbp_bits      <= 4'd0;
                        for (q = 0; q < 4; q = q + 1) begin
                            cur_amvd_x[q] <= 6'd0;
                            cur_amvd_y[q] <= 6'd0;
                        end
                        gen_slot      <= 1'b0;
                        step          <= 4'd0;
                        block_ahead   <= 4'd0;
                        part          <= 2'd0;
                        neighbor_pick <= 2'd0;
                        gen_state     <= slice_p ? G_SKIP : G_TYPE;
                    end

                    G_SKIP: begin
                        issue_valid <= 1'b1;
                        gen_state   <= (mb_kind == K_SKIP) ? G_EOS : G_TYPE;
                    end

                    G_TYPE: begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        if (type_bin[0]) begin
                            step      <= 4'd0;
                            gen_state <= (mb_kind == K_I4X4) ? G_PRED0 : (mb_kind == K_I16X16) ? G_CHROMA : G_REF;
                        end
                    end

                    G_PRED0: if (extra_loaded) begin
                        block_ahead <= 4'd1;
                        gen_state   <= G_PRED4;
                    end

                    // prev_intra4x4_pred_mode_flag, then the remainder from
                    // its least significant bit up
                    G_PRED4: begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        if (step == 4'd3 || (step == 4'd0 && mode_hit)) begin
                            step        <= 4'd0;
                            block_ahead <= block_ahead + 4'd1;
                            if (block_ahead == 4'd0)
                                gen_state <= G_CHROMA;
                        end
                    end

                    G_CHROMA: begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        if ({2'b00, mb_chroma_mode} == step || step == 4'd2) begin
                            step      <= 4'd0;
                            count     <= 6'd0;
                            gen_state <= (mb_kind == K_I16X16) ? G_QPD : G_CBP;
                        end
                    end

                    // ref_idx in unary, all partitions before any mvd
                    G_REF: if (extra_loaded) begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        if ({2'b00, part_ref} == step) begin
                            step <= 4'd0;
                            part <= part + 2'd1;
                            if ({1'b0, part} + 3'd1 == part_count) begin
                                part      <= 2'd0;
                                gen_state <= G_MVP;
                            end
                        end
                    end

                    // one set-up cycle, then A, B and C
                    G_MVP: begin
                        case (neighbor_pick)
                            2'd1:    predict_a <= neighbor;
                            2'd2:    predict_b <= neighbor;
                            2'd3:    predict_c <= neighbor;
                            default: ;
                        endcase
                        neighbor_pick   <= neighbor_pick + 2'd1;
                        predict_ref     <= part_ref;
                        predict_left_x  <= amvd_left_x;
                        predict_left_y  <= amvd_left_y;
                        predict_above_x <= amvd_above_x;
                        predict_above_y <= amvd_above_y;
                        if (neighbor_pick == 2'd3) begin
                            neighbor_pick <= 2'd0;
                            gen_state     <= G_MVP1;
                        end
                    end

                    G_MVP1: begin
                        predict_word <= {neighbor_fields[11:0], neighbor_fields[25:12], neighbor_fields[27:26]};
                        gen_state    <= G_MVP2;
                    end

                    G_MVP2: begin
                        mvd_x     <= {predict_word[15], predict_word[15:2]} - {pred_mvx[13], pred_mvx};
                        mvd_y     <= {predict_word[27], predict_word[27:16]} - {pred_mvy[11], pred_mvy};
                        gen_state <= G_MVD0;
                    end

                    G_MVD0: begin
                        mvd_abs_x <= mvd_x_abs;
                        mvd_abs_y <= {2'b00, mvd_y_abs};
                        mvd_neg_x <= mvd_x[14];
                        mvd_neg_y <= mvd_y[12];
                        mvd_inc    <= mvd_class_now;
                        for (q = 0; q < 4; q = q + 1) begin
                            if (quad_partition[q] == part) begin
                                cur_amvd_x[q] <= clamp63(mvd_x_abs);
                                cur_amvd_y[q] <= clamp63({2'b00, mvd_y_abs});
                            end
                        end
                        component  <= 1'b0;
                        level_sign <= 1'b0;
                        step       <= 4'd0;
                        count      <= 6'd0;
                        gen_state  <= G_MVD;
                    end

                    // UEG3 prefix: TU of min(abs, 9) with contexts by bin
                    G_MVD: begin
                        issue_valid <= 1'b1;
                        count       <= count + 6'd1;
                        if ({9'd0, count} == mvd_abs) begin
                            gen_state <= G_SIGN;
                        end else if (count == 6'd8) begin
                            // EG3 of abs - 9, with w = abs - 1
                            suffix_value   <= escape_value;
                            suffix_ones    <= escape_length - 5'd4;
                            suffix_bits    <= escape_length - 5'd1;
                            suffix_in_bits <= 1'b0;
                            gen_state      <= G_SUFFIX;
                        end
                    end

                    G_SUFFIX: begin
                        issue_valid <= 1'b1;
                        if (!suffix_in_bits) begin
                            if (suffix_ones != 5'd0)
                                suffix_ones <= suffix_ones - 5'd1;
                            else begin
                                suffix_in_bits <= 1'b1;
                                if (suffix_bits == 5'd0)
                                    gen_state <= G_SIGN;
                            end
                        end else begin
                            suffix_bits <= suffix_bits - 5'd1;
                            if (suffix_bits == 5'd1)
                                gen_state <= G_SIGN;
                        end
                    end

                    // sign of an mvd or a level; the mvd sign is skipped for zero
                    G_SIGN: begin
                        if (!level_sign) begin
                            if (mvd_abs != 15'd0)
                                issue_valid <= 1'b1;
                            count <= 6'd0;
                            if (!component) begin
                                component <= 1'b1;
                                mvd_inc   <= mvd_class_now;
                                gen_state <= G_MVD;
                            end else begin
                                part <= part + 2'd1;
                                if ({1'b0, part} + 3'd1 == part_count) begin
                                    step      <= 4'd0;
                                    gen_state <= G_CBP;
                                end else begin
                                    gen_state <= G_MVP;
                                end
                            end
                        end else begin
                            issue_valid <= 1'b1;
                            count       <= 6'd0;
                            if (level_minus1 == 15'd0)
                                equal_one <= (equal_one == 3'd7) ? 3'd7 : equal_one + 3'd1;
                            else
                                above_one <= (above_one == 3'd7) ? 3'd7 : above_one + 3'd1;
                            level_index <= level_index + 5'd1;
                            level_word  <= level_following;
                            if (level_index + 5'd1 == block_count) begin
                                free_slot       <= 1'b1;
                                free_slot_index <= gen_slot;
                                gen_slot        <= !gen_slot;
                                gen_state       <= G_BLOCK;
                            end else begin
                                gen_state <= G_LEVEL;
                            end
                        end
                    end

                    G_CBP: begin
                        issue_valid <= 1'b1;
                        step        <= step + 4'd1;
                        if (step < 4'd4)
                            cbp_bits[cbp_b8] <= mb_cbp_luma[cbp_b8];
                        else if (step == 4'd5 || mb_cbp_chroma == 2'd0)
                            gen_state <= G_QPD;
                        count <= 6'd0;
                    end

                    G_QPD: begin
                        issue_valid <= 1'b1;
                        count       <= count + 6'd1;
                        if (count == qp_mapped) begin
                            gen_state <= G_BLOCK;
                        end
                    end

                    G_BLOCK: begin
                        if (load_state == L_DONE && !slot_full[gen_slot]) begin
                            gen_state <= G_EOS;
                        end else if (slot_full[gen_slot]) begin
                            block_category <= slot_category[3*gen_slot +: 3];
                            block_number   <= slot_block[5*gen_slot +: 5];
                            block_count    <= slot_count[5*gen_slot +: 5];
                            block_last     <= slot_last[4*gen_slot +: 4];
                            block_mask     <= slot_mask[16*gen_slot +: 16];
                            block_coded    <= slot_coded[gen_slot];
                            cbf_increment  <= {cbf_above, cbf_left};
                            gen_state      <= G_CBF;
                        end
                    end

                    G_CBF: begin
                        issue_valid <= 1'b1;
                        case (block_category)
                            3'd0: cur_dc <= block_coded;
                            3'd3: cur_chroma_dc[block_number[0]] <= block_coded;
                            3'd4: cur_chroma_ac[block_number[2:0]] <= block_coded;
                            default: cur_cbf[cbf_raster] <= block_coded;
                        endcase
                        sig_position     <= 4'd0;
                        sig_last_pending <= 1'b0;
                        level_sign       <= 1'b1;
                        level_index      <= 5'd0;
                        level_word       <= level_read;
                        equal_one        <= 3'd0;
                        above_one        <= 3'd0;
                        count            <= 6'd0;
                        if (block_coded && block_count != 5'd0) begin
                            gen_state <= G_SIG;
                        end else begin
                            free_slot       <= 1'b1;
                            free_slot_index <= gen_slot;
                            gen_slot        <= !gen_slot;
                            gen_state       <= G_BLOCK;
                        end
                    end

                    // significant_coeff_flag up to the last position, each 1
                    // followed by its last_significant_coeff_flag; the final
                    // position of a full block is implied
                    G_SIG: begin
                        if (sig_last_pending) begin
                            issue_valid      <= 1'b1;
                            sig_last_pending <= 1'b0;
                            sig_position     <= sig_position + 4'd1;
                            if (sig_is_last)
                                gen_state <= G_LEVEL;
                        end else if (sig_position == max_position) begin
                            gen_state <= G_LEVEL;
                        end else begin
                            issue_valid <= 1'b1;
                            if (sig_bit)
                                sig_last_pending <= 1'b1;
                            else
                                sig_position <= sig_position + 4'd1;
                        end
                    end

                    // coeff_abs_level_minus1 prefix, then EG0 suffix and sign
                    G_LEVEL: begin
                        issue_valid <= 1'b1;
                        count       <= count + 6'd1;
                        if ({9'd0, count} == level_minus1) begin
                            gen_state <= G_SIGN;
                        end else if (count == 6'd13) begin
                            suffix_value   <= escape_value;
                            suffix_ones    <= escape_length - 5'd1;
                            suffix_bits    <= escape_length - 5'd1;
                            suffix_in_bits <= 1'b0;
                            gen_state      <= G_SUFFIX;
                        end
                    end

                    G_EOS: begin
                        issue_valid <= 1'b1;
                        gen_state   <= G_DONE;
                    end

                    G_DONE: begin
                        entry_valid <= 1'b1;
                        entry_x     <= mb_x;
                        entry_data  <= bottom_view;
                        left        <= right_view;
                        left_avail  <= 1'b1;
                        if (mb_kind == K_SKIP) begin
                            prev_delta_nonzero <= 1'b0;
                        end else begin
                            prev_delta_nonzero <= qp_mapped != 6'd0;
                            if (!mb_filler)
                                qp_pred <= mb_qp;
                        end
                        mb_x        <= mb_x + 8'd1;
                        if (mb_x + 8'd1 == width) begin
                            row_active <= 1'b0;
                            gen_state  <= G_IDLE;
                        end else begin
                            gen_state <= G_WAIT;
                        end
                    end

                    default: gen_state <= G_IDLE;
                endcase
            end
        end
    end

endmodule
