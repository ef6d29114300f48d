// Mosaic SPS, PPS and picture header, each sent as one lane fragment.
// The field list is walked twice: the first pass adds up the field lengths so that
// the fragment header can carry the byte count, the second shifts the fields out a
// bit at a time into 32-bit payload words. Each field is fetched into registers in
// two steps (value, then Exp-Golomb code and length) before it is used.
module header_nal (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        mosaic,
    input  wire [1:0]  which,
    input  wire [15:0] picture,
    input  wire        idr,
    input  wire [31:0] capture,
    input  wire [31:0] ticks,
    input  wire [7:0]  width,
    input  wire [7:0]  height,
    input  wire [4:0]  crop,
    input  wire [15:0] tiles,
    output reg  [3:0]  tile_source,
    input  wire [31:0] tile_in,
    output wire        busy,

    output wire [1:0]  frag_valid,
    input  wire [1:0]  frag_ready,
    output reg  [31:0] frag_data,
    output reg         frag_last
);

    localparam WHICH_SPS = 2'd0;
    localparam WHICH_PPS = 2'd1;

    localparam S_IDLE  = 3'd0;
    localparam S_FETCH = 3'd1;
    localparam S_CODE  = 3'd2;
    localparam S_USE   = 3'd3;
    localparam S_HEAD  = 3'd4;
    localparam S_PAD   = 3'd5;
    localparam S_READ  = 3'd6;

    reg  [2:0]  state;
    reg         emit_pass;
    reg         out_mosaic;
    reg  [1:0]  kind;
    reg  [3:0]  field;
    reg         full_tile;
    reg  [15:0] tiles_left;
    reg  [4:0]  tile_count;
    reg  [10:0] total_bits;
    reg  [1:0]  head_word;
    reg  [31:0] accumulator;
    reg  [31:0] tile;
    reg  [5:0]  filled;
    reg         out_valid;

    wire [4:0]  nal_type = (kind == WHICH_SPS) ? 5'd7 : (kind == WHICH_PPS) ? 5'd8 : 5'd9;
    wire [10:0] bytes    = (total_bits + 11'd7) >> 3;

    integer i;
    reg [4:0] tile_sum;
    always @* begin
        tile_sum = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            tile_sum = tile_sum + {4'd0, tiles[i]};
    end

    // field value: fixed fields with their length, or the code v + 1 of ue(v)
    reg         fixed;
    reg  [31:0] fixed_value;
    reg  [5:0]  fixed_length;
    reg  [8:0]  ue_code;
    reg         last_field;
    reg         tile_field;
    wire        this_tile  = tiles[tile_source];
    wire        more_tiles = (tiles_left & ~(16'd1 << tile_source)) != 16'd0;
    always @* begin
        fixed        = 1'b0;
        fixed_value  = 32'd0;
        fixed_length = 6'd8;
        ue_code      = 9'd1;
        last_field   = 1'b0;
        tile_field   = 1'b0;
        if (field == 4'd0) begin
            fixed       = 1'b1;
            fixed_value = {24'd0, 3'b011, nal_type};
        end else begin
            case (kind)
                WHICH_SPS:
                    case (field)
                        4'd1: begin fixed = 1'b1; fixed_value = 32'd77; end
                        4'd3: ue_code = {1'b0, width};
                        4'd4: ue_code = {1'b0, height};
                        4'd5: ue_code = {4'd0, crop} + 9'd1;
                        4'd6: ue_code = 9'd5;
                        4'd7: begin
                            fixed        = 1'b1;
                            fixed_value  = ticks;
                            fixed_length = 6'd32;
                            last_field   = 1'b1;
                        end
                        default: ;
                    endcase
                WHICH_PPS:
                    case (field)
                        4'd4: ue_code = 9'd4;
                        4'd5: ue_code = full_tile ? 9'd1 : {4'd0, tile_count};
                        4'd6: begin
                            tile_field = 1'b1;
                            ue_code    = full_tile ? 9'd1 : {1'b0, tile[7:0]} + 9'd1;
                        end
                        4'd7: ue_code = full_tile ? 9'd1 : {1'b0, tile[15:8]} + 9'd1;
                        4'd8: ue_code = {1'b0, full_tile ? width : tile[23:16]};
                        4'd9: begin
                            ue_code    = {1'b0, full_tile ? height : tile[31:24]};
                            last_field = full_tile || !more_tiles;
                        end
                        default: ;
                    endcase
                default:
                    case (field)
                        4'd1: begin fixed = 1'b1; fixed_value = {16'd0, picture}; fixed_length = 6'd16; end
                        4'd3: begin fixed = 1'b1; fixed_value = {30'd0, idr, 1'b0}; fixed_length = 6'd2; end
                        4'd4: begin fixed = 1'b1; fixed_value = {31'd0, idr}; fixed_length = 6'd1; end
                        4'd5: begin
                            fixed        = 1'b1;
                            fixed_value  = capture;
                            fixed_length = 6'd32;
                            last_field   = 1'b1;
                        end
                        default: ;
                    endcase
            endcase
        end
    end

    // fetched field
    reg         f_fixed;
    reg  [31:0] f_fixed_value;
    reg  [5:0]  f_fixed_length;
    reg  [9:0]  f_code;
    reg         f_last;
    reg         f_skip;
    reg  [31:0] f_value;
    reg  [5:0]  f_length;
    reg  [4:0]  bit_left;

    // ue(v): the code v + 1 written in 2 * floor(log2(v + 1)) + 1 bits
    reg  [3:0]  code_top;
    always @* begin
        code_top = 4'd0;
        for (i = 0; i < 10; i = i + 1)
            if (f_code[i])
                code_top = i[3:0];
    end

    wire        out_ready  = frag_ready[out_mosaic];
    wire        out_free   = !out_valid || out_ready;
    assign frag_valid = {out_valid && out_mosaic, out_valid && !out_mosaic};
    assign busy       = state != S_IDLE || out_valid;

    task next_field;
        begin
            state <= S_READ;
            if (f_skip) begin
                tile_source <= tile_source + 1'b1;
            end else if (field == 4'd9) begin
                field       <= 4'd6;
                tiles_left  <= tiles_left & ~(16'd1 << tile_source);
                tile_source <= tile_source + 1'b1;
            end else begin
                field <= field + 1'b1;
            end
        end
    endtask

    task restart_fields;
        begin
            field       <= 4'd0;
            tile_source <= 4'd0;
            tiles_left  <= tiles;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            state     <= S_IDLE;
            out_valid <= 1'b0;
            frag_last <= 1'b0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            case (state)
                S_IDLE:
                    if (start) begin
                        out_mosaic <= mosaic;
                        kind       <= which;
                        tile_count <= tile_sum;
                        full_tile  <= tiles == 16'd0;
                        total_bits <= 11'd1;
                        emit_pass  <= 1'b0;
                        restart_fields;
                        state      <= S_READ;
                    end

                // the tile table is read a cycle ahead of the field
                S_READ: begin
                    tile  <= tile_in;
                    state <= S_FETCH;
                end

                S_FETCH: begin
                    f_fixed        <= fixed;
                    f_fixed_value  <= fixed_value;
                    f_fixed_length <= fixed_length;
                    f_code         <= {1'b0, ue_code};
                    f_last         <= last_field;
                    f_skip         <= tile_field && !full_tile && !this_tile;
                    state          <= S_CODE;
                end

                S_CODE: begin
                    f_value  <= f_fixed ? f_fixed_value : {22'd0, f_code};
                    f_length <= f_fixed ? f_fixed_length : {1'b0, code_top, 1'b0} + 6'd1;
                    bit_left <= f_fixed ? f_fixed_length[4:0] - 5'd1 : {code_top, 1'b0};
                    state    <= S_USE;
                end

                S_USE:
                    if (f_skip) begin
                        next_field;
                    end else if (!emit_pass) begin
                        total_bits <= total_bits + {5'd0, f_length};
                        if (f_last) begin
                            head_word <= 2'd0;
                            state     <= S_HEAD;
                        end else begin
                            next_field;
                        end
                    end else if (filled != 6'd32) begin
                        accumulator <= {accumulator[30:0], f_value[bit_left]};
                        filled      <= filled + 1'b1;
                        bit_left    <= bit_left - 5'd1;
                        if (bit_left == 5'd0) begin
                            if (f_last) begin
                                bit_left <= 5'd0;
                                state    <= S_PAD;
                            end else begin
                                next_field;
                            end
                        end
                    end else if (out_free) begin
                        out_valid <= 1'b1;
                        frag_data <= accumulator;
                        frag_last <= 1'b0;
                        filled    <= 6'd0;
                    end

                S_HEAD:
                    if (out_free) begin
                        out_valid <= 1'b1;
                        frag_last <= 1'b0;
                        head_word <= head_word + 1'b1;
                        case (head_word)
                            2'd0: frag_data <= {1'b1, out_mosaic, nal_type, 25'd0};
                            2'd1: frag_data <= {picture, 5'd0, bytes};
                            2'd2: frag_data <= 32'd0;
                            default: begin
                                frag_data <= {21'd0, bytes};
                                filled    <= 6'd0;
                                emit_pass <= 1'b1;
                                bit_left  <= 5'd0;
                                restart_fields;
                                state     <= S_READ;
                            end
                        endcase
                    end

                // stop bit, then zero bits up to the word boundary; bit_left marks the stop bit
                default:
                    if (filled != 6'd32) begin
                        accumulator <= {accumulator[30:0], bit_left == 5'd0};
                        bit_left    <= 5'd1;
                        filled      <= filled + 1'b1;
                    end else if (out_free) begin
                        out_valid <= 1'b1;
                        frag_data <= accumulator;
                        filled    <= 6'd0;
                        // the word that holds the stop bit closes the fragment
                        frag_last <= bit_left != 5'd0;
                        if (bit_left != 5'd0)
                            state <= S_IDLE;
                    end
            endcase
        end
    end

endmodule
