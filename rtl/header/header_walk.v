// Segments of one mosaic row, left to right: each step scans the sixteen tiles for
// the nearest valid tile at or right of the cursor that crosses the row, and the
// space before it, or after the last tile, becomes a gap segment.
module header_walk (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        mosaic,
    input  wire [7:0]  row,
    input  wire [7:0]  width,

    input  wire [15:0] valid,
    input  wire [15:0] member,

    output reg  [3:0]  read_source,
    input  wire [31:0] read_tile,

    output reg         seg_valid,
    input  wire        seg_next,
    output reg         seg_tile,
    output reg  [7:0]  seg_x,
    output reg  [7:0]  seg_width,
    output reg  [3:0]  seg_source,
    output reg  [7:0]  seg_row,
    output reg  [7:0]  seg_tile_width,
    output reg  [7:0]  seg_tile_height,
    output reg         seg_last
);

    localparam S_IDLE = 2'd0;
    localparam S_SCAN = 2'd1;
    localparam S_HOLD = 2'd2;

    reg  [1:0]  state;
    reg  [4:0]  issued;
    reg  [7:0]  cursor;

    // scan pipeline, one tile a cycle from the asynchronous table
    reg         probe_valid;
    reg         probe_last;
    reg  [3:0]  probe_source;
    reg  [31:0] probe_tile;
    reg         probe_member;
    reg  [8:0]  probe_bottom;

    reg         found;
    reg  [7:0]  best_x;
    reg  [3:0]  best_source;
    reg  [31:8] best_tile;

    wire [7:0] probe_x      = probe_tile[7:0];
    wire [7:0] probe_y      = probe_tile[15:8];
    wire       probe_cross  = probe_member && probe_y <= row && {1'b0, row} < probe_bottom;
    wire       probe_nearer = !found || probe_x < best_x;

    wire [7:0] tile_end = cursor + best_tile[23:16];
    wire [7:0] gap_stop = found ? best_x : width;
    wire [7:0] seg_end  = seg_x + seg_width;

    always @(posedge clk) begin
        if (rst) begin
            state       <= S_IDLE;
            seg_valid   <= 1'b0;
            probe_valid <= 1'b0;
            issued      <= 5'd16;
        end else begin
            probe_valid  <= !issued[4];
            probe_last   <= issued == 5'd15;
            probe_source <= read_source;
            probe_tile   <= read_tile;
            probe_bottom <= {1'b0, read_tile[15:8]} + {1'b0, read_tile[31:24]};
            probe_member <= valid[read_source] && member[read_source] == mosaic;
            if (!issued[4]) begin
                issued      <= issued + 1'b1;
                read_source <= read_source + 1'b1;
            end

            case (state)
                S_IDLE:
                    if (start) begin
                        cursor <= 8'd0;
                        restart_scan;
                    end

                S_SCAN:
                    if (probe_valid) begin
                        if (probe_cross && probe_x >= cursor && probe_nearer) begin
                            found       <= 1'b1;
                            best_x      <= probe_x;
                            best_source <= probe_source;
                            best_tile   <= probe_tile[31:8];
                        end
                        if (probe_last)
                            state <= S_HOLD;
                    end

                // the segment once its scan is complete, then the wait for the engine
                default:
                    if (seg_valid) begin
                        if (seg_next) begin
                            seg_valid <= 1'b0;
                            cursor    <= seg_end;
                            if (seg_last)
                                state <= S_IDLE;
                            else
                                restart_scan;
                        end
                    end else begin
                        seg_valid <= 1'b1;
                        seg_x     <= cursor;
                        if (found && best_x == cursor) begin
                            seg_tile        <= 1'b1;
                            seg_width       <= best_tile[23:16];
                            seg_source      <= best_source;
                            seg_row         <= row - best_tile[15:8];
                            seg_tile_width  <= best_tile[23:16];
                            seg_tile_height <= best_tile[31:24];
                            seg_last        <= tile_end == width;
                        end else begin
                            seg_tile   <= 1'b0;
                            seg_width  <= gap_stop - cursor;
                            seg_source <= 4'd0;
                            seg_row    <= 8'd0;
                            seg_last   <= gap_stop == width;
                        end
                    end
            endcase
        end
    end

    task restart_scan;
        begin
            state       <= S_SCAN;
            issued      <= 5'd0;
            read_source <= 4'd0;
            found       <= 1'b0;
        end
    endtask

endmodule
