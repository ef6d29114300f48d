// Active layout of both mosaics, taken from the host's shadow registers at a commit.
// A take copies the shadow into the active tile table and the previous active table
// into the old one, then checks every tile against its mosaic and every other tile,
// and finally compares each mosaic's list of valid tiles with the old list. The
// walker and the NAL generator share the active table's asynchronous read port.
module header_layout (
    input  wire          clk,
    input  wire          rst,
    input  wire [1151:0] shadow,

    input  wire          take,
    output wire          busy,

    output reg  [1:0]    mosaic_enable,
    output reg  [15:0]   mosaic_width,
    output reg  [15:0]   mosaic_height,
    output reg  [9:0]    mosaic_crop,
    output reg  [1:0]    size_changed,
    output reg  [1:0]    tiles_changed,

    output reg  [15:0]   enabled,
    output reg  [15:0]   member,
    output reg  [15:0]   valid,
    output reg  [15:0]   moved,

    input  wire [3:0]    read_source,
    output wire [31:0]   read_tile
);

    localparam S_IDLE  = 3'd0;
    localparam S_COPY  = 3'd1;
    localparam S_CHECK = 3'd2;
    localparam S_VALID = 3'd3;
    localparam S_LIST  = 3'd4;
    localparam S_DONE  = 3'd5;
    localparam S_MASK  = 3'd6;

    reg  [2:0]  state;
    reg  [3:0]  outer;
    reg  [3:0]  inner;
    reg         stage_valid;
    reg         stage_last;
    reg         stage_first_inner;
    reg         stage_last_inner;
    reg         overlap_any;
    reg         list_mosaic;
    reg  [4:0]  old_index;
    reg  [4:0]  new_index;
    reg  [15:0] differs;
    reg  [15:0] valid_old;
    reg  [15:0] member_old;
    reg  [15:0] overlap;
    reg  [15:0] in_bounds;

    // shadow words: mosaic m at 2m and 2m+1, source s at 4+2s and 5+2s
    // the copy selects the shadow tile with a one-hot and-or, which maps to about
    // half the LUTs of an indexed 16-to-1 multiplexer
    reg  [15:0] outer_hot;
    reg  [31:0] shadow_tile;
    wire        tile_differs;

    wire [15:0] shadow_enabled;
    wire [15:0] shadow_member;
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : config_bits
            assign shadow_enabled[k] = shadow[(4 + 2*k)*32];
            assign shadow_member[k]  = shadow[(4 + 2*k)*32 + 1];
        end
    endgenerate

    integer t;
    always @* begin
        shadow_tile = 32'd0;
        for (t = 0; t < 16; t = t + 1)
            shadow_tile = shadow_tile | (shadow[(5 + 2*t)*32 +: 32] & {32{outer_hot[t]}});
    end

    // tile tables
    reg  [31:0] tile_active [0:15];
    reg  [31:0] tile_old    [0:15];

    reg         a_load;
    wire [3:0]  active_address = (state == S_IDLE || state == S_DONE) ? read_source :
                                 (state == S_LIST) ? new_index[3:0] :
                                 (state == S_CHECK && !a_load) ? inner : outer;
    wire [31:0] active_tile    = tile_active[active_address];
    wire [31:0] old_tile       = tile_old[old_index[3:0]];
    assign read_tile = active_tile;

    // the copy runs one cycle behind its reads
    reg         copy_valid;
    reg  [3:0]  copy_source;
    reg  [31:0] copy_new;
    reg  [31:0] copy_old;

    always @(posedge clk) begin
        copy_valid  <= state == S_COPY;
        copy_source <= outer;
        copy_new    <= shadow_tile;
        copy_old    <= active_tile;
        if (copy_valid) begin
            tile_old[copy_source]    <= copy_old;
            tile_active[copy_source] <= copy_new;
        end
    end

    assign busy = state != S_IDLE || take;
    assign tile_differs = copy_old != copy_new;

    // pair check pipeline
    reg  [31:0] tile_a;
    reg  [31:0] tile_b;
    reg         b_member;
    reg         b_same;
    reg         self_pair;
    reg  [8:0]  a_right;
    reg  [8:0]  a_bottom;
    reg  [8:0]  b_right;
    reg  [8:0]  b_bottom;
    reg  [7:0]  a_mosaic_width;
    reg  [7:0]  a_mosaic_height;
    wire        b_sized  = tile_b[23:16] != 8'd0 && tile_b[31:24] != 8'd0;
    wire        pair_overlap = b_member && b_same && !self_pair && b_sized &&
                               {1'b0, tile_a[7:0]} < b_right && {1'b0, tile_b[7:0]} < a_right &&
                               {1'b0, tile_a[15:8]} < b_bottom && {1'b0, tile_b[15:8]} < a_bottom;
    wire        overlap_now  = pair_overlap || (overlap_any && !stage_first_inner);
    wire        a_in_bounds = tile_a[23:16] != 8'd0 && tile_a[31:24] != 8'd0 &&
                           a_right <= {1'b0, a_mosaic_width} && a_bottom <= {1'b0, a_mosaic_height};

    // list walk: the valid tiles of the mosaic not yet passed, lowest source in bit 0
    reg  [15:0] old_rest;
    reg  [15:0] new_rest;
    wire        old_end = old_rest == 16'd0;
    wire        new_end = new_rest == 16'd0;
    wire        old_hit = old_rest[0];
    wire        new_hit = new_rest[0];
    reg         list_settled;
    reg         list_same;

    // The list walk reads the new tile through a port of its own, so that the
    // NAL generator's read address stays off the comparison.
    wire [31:0] list_tile = tile_active[new_index[3:0]];

    always @(posedge clk)
        list_same <= old_tile == list_tile;

    always @(posedge clk) begin
        if (rst) begin
            state         <= S_IDLE;
            mosaic_enable <= 2'b00;
            enabled       <= 16'd0;
            member        <= 16'd0;
            valid         <= 16'd0;
            moved         <= 16'd0;
            valid_old     <= 16'd0;
            member_old    <= 16'd0;
            size_changed  <= 2'b00;
            tiles_changed <= 2'b00;
        end else begin
            case (state)
                S_IDLE:
                    if (take) begin
                        valid_old     <= valid;
                        member_old    <= member;
                        enabled       <= shadow_enabled;
                        member        <= shadow_member;
                        mosaic_enable <= {shadow[64], shadow[0]};
                        mosaic_width  <= {shadow[79:72], shadow[15:8]};
                        mosaic_height <= {shadow[87:80], shadow[23:16]};
                        mosaic_crop   <= {shadow[100:96], shadow[36:32]};
                        size_changed[0] <= shadow[23:8] != {mosaic_height[7:0], mosaic_width[7:0]} ||
                                           shadow[0] != mosaic_enable[0];
                        size_changed[1] <= shadow[87:72] != {mosaic_height[15:8], mosaic_width[15:8]} ||
                                           shadow[64] != mosaic_enable[1];
                        outer         <= 4'd0;
                        outer_hot     <= 16'd1;
                        state         <= S_COPY;
                    end

                S_COPY: begin
                    outer_hot <= {outer_hot[14:0], 1'b0};
                    outer <= outer + 1'b1;
                    if (outer == 4'd15) begin
                        outer       <= 4'd0;
                        inner       <= 4'd0;
                        a_load      <= 1'b1;
                        stage_valid <= 1'b0;
                        state       <= S_CHECK;
                    end
                end

                // Every ordered pair of the new table: tile a is read once for its sixteen
                // partners, so one read port serves both. The per-source flags are shifted
                // in, source 0 first, to avoid a decoder.
                S_CHECK: begin
                    stage_valid       <= !a_load;
                    stage_last        <= outer == 4'd15 && inner == 4'd15;
                    stage_first_inner <= inner == 4'd0;
                    stage_last_inner  <= inner == 4'd15;
                    if (a_load) begin
                        tile_a          <= active_tile;
                        a_right         <= {1'b0, active_tile[7:0]}  + {1'b0, active_tile[23:16]};
                        a_bottom        <= {1'b0, active_tile[15:8]} + {1'b0, active_tile[31:24]};
                        a_mosaic_width  <= member[outer] ? mosaic_width[15:8]  : mosaic_width[7:0];
                        a_mosaic_height <= member[outer] ? mosaic_height[15:8] : mosaic_height[7:0];
                        a_load          <= 1'b0;
                    end else begin
                        tile_b    <= active_tile;
                        b_right   <= {1'b0, active_tile[7:0]}  + {1'b0, active_tile[23:16]};
                        b_bottom  <= {1'b0, active_tile[15:8]} + {1'b0, active_tile[31:24]};
                        b_member  <= enabled[inner];
                        b_same    <= member[inner] == member[outer];
                        self_pair <= inner == outer;
                        inner     <= inner + 1'b1;
                        if (inner == 4'd15) begin
                            outer  <= outer + 1'b1;
                            a_load <= 1'b1;
                        end
                    end

                    if (stage_valid) begin
                        overlap_any <= overlap_now;
                        if (stage_last_inner)
                            overlap <= {overlap_now, overlap[15:1]};
                        if (self_pair)
                            in_bounds <= {a_in_bounds, in_bounds[15:1]};
                        if (stage_last)
                            state <= S_VALID;
                    end
                end

                S_VALID: begin
                    valid <= enabled & in_bounds & ~overlap &
                             ((member & {16{mosaic_enable[1]}}) | (~member & {16{mosaic_enable[0]}}));
                    list_mosaic   <= 1'b0;
                    tiles_changed <= 2'b00;
                    state         <= S_MASK;
                end

                S_MASK: begin
                    old_rest  <= valid_old & (list_mosaic ? member_old : ~member_old);
                    new_rest  <= valid & (list_mosaic ? member : ~member);
                    old_index    <= 5'd0;
                    new_index    <= 5'd0;
                    list_settled <= 1'b0;
                    state        <= S_LIST;
                end

                // each mosaic's valid tiles in source order, old list against new
                S_LIST: begin
                    if (!old_end && !old_hit) begin
                        old_rest  <= {1'b0, old_rest[15:1]};
                        old_index <= old_index + 1'b1;
                    end else if (!new_end && !new_hit) begin
                        new_rest  <= {1'b0, new_rest[15:1]};
                        new_index <= new_index + 1'b1;
                    end else if (!list_settled) begin
                        // the tile comparison is registered, so each pair takes two cycles
                        list_settled <= 1'b1;
                    end else begin
                        list_settled <= 1'b0;
                        if (old_end != new_end || (!old_end && !list_same))
                            tiles_changed[list_mosaic] <= 1'b1;
                        if (old_end || new_end) begin
                            list_mosaic <= 1'b1;
                            state       <= list_mosaic ? S_DONE : S_MASK;
                        end else begin
                            old_rest  <= {1'b0, old_rest[15:1]};
                            new_rest  <= {1'b0, new_rest[15:1]};
                            old_index <= old_index + 1'b1;
                            new_index <= new_index + 1'b1;
                        end
                    end
                end

                default: begin
                    moved <= valid & (~valid_old | differs | (member ^ member_old));
                    state <= S_IDLE;
                end
            endcase

            if (copy_valid)
                differs <= {tile_differs, differs[15:1]};
        end
    end

endmodule
