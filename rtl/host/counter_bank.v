// Event counters of one clock domain, with snapshots for the host.
// The 32-bit counts live in a block RAM. Each event first goes into a small
// per-counter accumulator, and a scanner visits one counter per cycle and adds
// its accumulator to the RAM. A snapshot freezes every accumulator at one
// cycle, the next 128 visits write count plus frozen value into the idle half
// of a dual-clock snapshot RAM, and then the halves swap. The host always
// reads the complete half.
module counter_bank #(
    // index of a counter with a multi-bit increment, 128 for none
    parameter WIDE_0 = 128,
    parameter WIDE_1 = 128
) (
    input  wire           clk,
    input  wire           rst,
    input  wire [127:0]   event_pulse,
    input  wire [2:0]     wide_add_0,
    input  wire [2:0]     wide_add_1,

    input  wire           host_clk,
    input  wire           snapshot_request,
    output wire           snapshot_done,
    input  wire [6:0]     host_index,
    output reg  [31:0]    host_data
);

    // An event input may pulse at most three times between two visits of its
    // counter (129 cycles), which holds for once-per-frame events. The wide
    // inputs add up to 7 a cycle into 10-bit accumulators.
    localparam ACC = 2;
    localparam WIDE_ACC = 10;
    localparam [7:0] WIDE_INDEX_0 = WIDE_0;
    localparam [7:0] WIDE_INDEX_1 = WIDE_1;

    (* ram_style = "block" *) reg [31:0] count_ram [0:127];
    (* ram_style = "block" *) reg [31:0] snapshot_ram [0:255];

    // The active half doubles as the acknowledge to the host.
    wire request_seen;
    reg  active_half;

    cdc_sync_bit sync_request (.clk(clk), .d(snapshot_request), .q(request_seen));

    // The first pass after reset counts from zero instead of the RAM, while
    // the snapshot RAM is cleared, so events count from the first cycle.
    localparam CLEAR = 2'd0;
    localparam SCAN  = 2'd1;
    localparam SWEEP = 2'd2;
    localparam DRAIN = 2'd3;

    reg  [1:0] state;
    reg  [7:0] step;
    reg  [6:0] scan_index;

    wire clearing = state == CLEAR;
    wire sweeping = state == SWEEP;
    wire freeze   = state == SCAN && request_seen != active_half;

    // accumulators
    reg  [128*ACC-1:0] accumulated;
    reg  [128*ACC-1:0] frozen;
    reg  [WIDE_ACC-1:0] wide_accumulated_0, wide_accumulated_1;
    reg  [WIDE_ACC-1:0] wide_frozen_0, wide_frozen_1;

    wire visit = !freeze;

    wire [ACC-1:0] accumulated_word [0:127];
    wire [ACC-1:0] frozen_word [0:127];

    genvar counter;
    generate
        for (counter = 0; counter < 128; counter = counter + 1) begin : slot
            wire taken = visit && scan_index == counter;
            assign accumulated_word[counter] = accumulated[counter*ACC +: ACC];
            assign frozen_word[counter]      = frozen[counter*ACC +: ACC];
            always @(posedge clk) begin
                if (rst) begin
                    accumulated[counter*ACC +: ACC] <= 0;
                    frozen[counter*ACC +: ACC]      <= 0;
                end else if (freeze) begin
                    accumulated[counter*ACC +: ACC] <= {{(ACC-1){1'b0}}, event_pulse[counter]};
                    frozen[counter*ACC +: ACC]      <= accumulated[counter*ACC +: ACC];
                end else begin
                    accumulated[counter*ACC +: ACC] <= (taken ? {ACC{1'b0}}
                        : accumulated[counter*ACC +: ACC]) + {{(ACC-1){1'b0}}, event_pulse[counter]};
                    if (taken && sweeping)
                        frozen[counter*ACC +: ACC] <= 0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            wide_accumulated_0 <= 0;
            wide_accumulated_1 <= 0;
            wide_frozen_0      <= 0;
            wide_frozen_1      <= 0;
        end else if (freeze) begin
            wide_accumulated_0 <= {{(WIDE_ACC-3){1'b0}}, wide_add_0};
            wide_accumulated_1 <= {{(WIDE_ACC-3){1'b0}}, wide_add_1};
            wide_frozen_0      <= wide_accumulated_0;
            wide_frozen_1      <= wide_accumulated_1;
        end else begin
            wide_accumulated_0 <= ((visit && {1'b0, scan_index} == WIDE_INDEX_0) ? 0 : wide_accumulated_0) + {{(WIDE_ACC-3){1'b0}}, wide_add_0};
            wide_accumulated_1 <= ((visit && {1'b0, scan_index} == WIDE_INDEX_1) ? 0 : wide_accumulated_1) + {{(WIDE_ACC-3){1'b0}}, wide_add_1};
            if (visit && sweeping && {1'b0, scan_index} == WIDE_INDEX_0)
                wide_frozen_0 <= 0;
            if (visit && sweeping && {1'b0, scan_index} == WIDE_INDEX_1)
                wide_frozen_1 <= 0;
        end
    end

    // visit pipeline: take, RAM read, add and write back
    reg  [WIDE_ACC-1:0] take_added, take_frozen;
    reg  [WIDE_ACC-1:0] hold_added, hold_frozen;
    reg  [6:0]          take_index, hold_index;
    reg                 take_valid, hold_valid;
    reg                 take_sweep, hold_sweep;
    reg                 take_fresh;
    reg  [31:0]         read_count, hold_count;

    always @(posedge clk) begin
        if (rst) begin
            take_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            take_valid <= visit;
            hold_valid <= take_valid;
        end

        take_index <= scan_index;
        take_sweep <= sweeping;
        take_fresh <= clearing && !step[7];
        if ({1'b0, scan_index} == WIDE_INDEX_0) begin
            take_added  <= wide_accumulated_0;
            take_frozen <= wide_frozen_0;
        end else if ({1'b0, scan_index} == WIDE_INDEX_1) begin
            take_added  <= wide_accumulated_1;
            take_frozen <= wide_frozen_1;
        end else begin
            take_added  <= {{(WIDE_ACC-ACC){1'b0}}, accumulated_word[scan_index]};
            take_frozen <= {{(WIDE_ACC-ACC){1'b0}}, frozen_word[scan_index]};
        end

        read_count  <= count_ram[scan_index];

        hold_index  <= take_index;
        hold_sweep  <= take_sweep;
        hold_added  <= take_added;
        hold_frozen <= take_frozen;
        hold_count  <= take_fresh ? 32'd0 : read_count;
    end

    wire [31:0] snapshot_value = hold_count + {{(32-WIDE_ACC){1'b0}}, hold_frozen};
    wire [31:0] new_count      = snapshot_value + {{(32-WIDE_ACC){1'b0}}, hold_added};

    always @(posedge clk) begin
        if (hold_valid)
            count_ram[hold_index] <= new_count;
    end

    always @(posedge clk) begin
        if (clearing)
            snapshot_ram[step] <= 32'd0;
        else if (hold_valid && hold_sweep)
            snapshot_ram[{!active_half, hold_index}] <= snapshot_value;
    end

    // scanner and sweep control
    always @(posedge clk) begin
        if (rst) begin
            state       <= CLEAR;
            step        <= 8'd0;
            scan_index  <= 7'd0;
            active_half <= 1'b0;
        end else begin
            if (visit)
                scan_index <= scan_index + 1'b1;
            step <= step + 1'b1;

            case (state)
                CLEAR:
                    if (step == 8'd255)
                        state <= SCAN;
                SCAN:
                    if (freeze) begin
                        state <= SWEEP;
                        step  <= 8'd0;
                    end
                SWEEP:
                    if (step == 8'd127) begin
                        state <= DRAIN;
                        step  <= 8'd0;
                    end
                DRAIN:
                    // flip once the last snapshot word has been written
                    if (step == 8'd3) begin
                        state       <= SCAN;
                        active_half <= !active_half;
                    end
            endcase
        end
    end

    // host side
    wire half_seen;
    wire rst_seen;

    cdc_sync_bit sync_half  (.clk(host_clk), .d(active_half), .q(half_seen));
    cdc_sync_bit sync_reset (.clk(host_clk), .d(rst),         .q(rst_seen));

    assign snapshot_done = (half_seen == snapshot_request) || rst_seen;

    always @(posedge host_clk)
        host_data <= snapshot_ram[{half_seen, host_index}];

endmodule
