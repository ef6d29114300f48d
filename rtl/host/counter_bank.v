// Event counters of one clock domain, with snapshots for the host.
// The 32-bit counts live in a block RAM and events go first into small
// accumulators. A scanner visits every counter once a pass and adds its
// accumulator to the RAM. Accumulators switch to a fresh set at each pass
// end, so a pass folds exactly the events up to that swap. A snapshot is a
// pass that also writes its sums into the idle half of the snapshot RAM,
// after which the halves flip and the host reads the new one.
module counter_bank #(
    // groups of 16 inputs with per-source events, whose pulses in any one
    // cycle must all belong to one source
    parameter [7:0]  SOURCE_GROUPS = 8'hFE,
    // group 0 inputs with single pulses
    parameter [15:0] SINGLES = 16'hFFFF,
    // group 0 counters with a 3-bit increment, 128 for none
    parameter WIDE_0 = 128,
    parameter WIDE_1 = 128,
    // Accumulator bits of the per-source and the single counters. A pass
    // takes 16 cycles per scanned group plus 2, and no accumulator may take
    // more than 2**bits - 1 events in one pass.
    parameter ACC        = 2,
    parameter SINGLE_ACC = 7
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

    function integer ones(input [7:0] bits);
        integer position;
        begin
            ones = 0;
            for (position = 0; position < 8; position = position + 1)
                ones = ones + bits[position];
        end
    endfunction

    function integer highest(input [7:0] bits);
        integer position;
        begin
            highest = 0;
            for (position = 0; position < 8; position = position + 1)
                if (bits[position])
                    highest = position;
        end
    endfunction

    // 7 a cycle for at most 130 cycles
    localparam WIDE_ACC = 10;

    localparam [7:0]  GROUPS     = SOURCE_GROUPS & 8'hFE;
    localparam        KINDS      = ones(GROUPS);
    localparam        WORD       = (KINDS > 0 ? KINDS : 1) * ACC;
    localparam        LAST       = highest(GROUPS);
    localparam [2:0]  LAST_GROUP = LAST[2:0];
    localparam        TAIL       = 2;

    localparam [7:0]  WIDE_INDEX_0 = WIDE_0[7:0];
    localparam [7:0]  WIDE_INDEX_1 = WIDE_1[7:0];
    localparam [15:0] WIDE_MASK    = (WIDE_0 < 16 ? 16'd1 << WIDE_0 : 16'd0) |
                                     (WIDE_1 < 16 ? 16'd1 << WIDE_1 : 16'd0);
    localparam [15:0] SINGLE_MASK  = SINGLES & ~WIDE_MASK;

    // inputs or counters in use, with group 0 given
    function [127:0] in_use(input [15:0] group_zero);
        integer position;
        begin
            in_use = {112'd0, group_zero};
            for (position = 1; position < 8; position = position + 1)
                if (GROUPS[position])
                    in_use[position*16 +: 16] = 16'hFFFF;
        end
    endfunction

    localparam [127:0] COUNTED = in_use(SINGLE_MASK | WIDE_MASK);

    // field of each source group in an accumulator word
    function integer field(input integer group);
        begin
            field = ones(GROUPS & ((8'd1 << group) - 8'd1));
        end
    endfunction

    // scanner: group 0, then each source group, then the tail
    reg        epoch;
    reg [2:0]  scan_group;
    reg [3:0]  scan_source;
    reg        scan_tail;
    reg        clearing;
    reg        sweeping;
    reg        active_half;
    reg [3:0]  clear_address;

    // The address only walks while rst is held, so its start value is free,
    // but a simulation needs one.
    initial clear_address = 4'd0;

    wire request_seen;
    cdc_sync_bit sync_request (.clk(clk), .d(snapshot_request), .q(request_seen));

    wire       pass_end    = scan_tail && scan_source == TAIL - 1;
    wire       scan_visit  = !scan_tail;
    wire       clear_word  = scan_visit && scan_group == LAST_GROUP;
    wire       freeze      = pass_end && !clearing && !sweeping && request_seen != active_half;
    wire [3:0] scan_address = rst ? clear_address : scan_source;

    reg  [2:0] next_group;
    integer    candidate;

    always @(*) begin
        next_group = 3'd0;
        for (candidate = 7; candidate > 0; candidate = candidate - 1)
            if (GROUPS[candidate] && candidate > {29'd0, scan_group})
                next_group = candidate[2:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            epoch         <= 1'b0;
            scan_group    <= 3'd0;
            scan_source   <= 4'd0;
            scan_tail     <= 1'b0;
            clearing      <= 1'b1;
            sweeping      <= 1'b0;
            active_half   <= 1'b0;
            clear_address <= clear_address + 1'b1;
        end else begin
            scan_source <= scan_source + 1'b1;
            if (!scan_tail && scan_source == 4'd15) begin
                scan_source <= 4'd0;
                if (scan_group == LAST_GROUP)
                    scan_tail <= 1'b1;
                else
                    scan_group <= next_group;
            end

            if (pass_end) begin
                epoch       <= !epoch;
                scan_group  <= 3'd0;
                scan_source <= 4'd0;
                scan_tail   <= 1'b0;
                clearing    <= 1'b0;
                sweeping    <= freeze;
                if (sweeping)
                    active_half <= !active_half;
            end
        end
    end

    // event stage
    reg  [3:0]       event_source;
    reg  [KINDS:0]   event_kinds;

    wire [15:0]      source_hit;
    wire [KINDS:0]   kind_hit;
    reg  [3:0]       source_number;
    integer          bit_number;

    genvar group, source;
    generate
        for (source = 0; source < 16; source = source + 1) begin : hit
            wire [7:0] column;
            for (group = 0; group < 8; group = group + 1) begin : column_bit
                assign column[group] = GROUPS[group] && event_pulse[group*16 + source];
            end
            assign source_hit[source] = |column;
        end

        assign kind_hit[KINDS] = 1'b0;
        for (group = 1; group < 8; group = group + 1) begin : kind
            if (GROUPS[group]) begin : live
                assign kind_hit[field(group)] = |event_pulse[group*16 +: 16];
            end
        end
    endgenerate

    always @(*) begin
        source_number = 4'd0;
        for (bit_number = 0; bit_number < 16; bit_number = bit_number + 1)
            if (source_hit[bit_number])
                source_number = source_number | bit_number[3:0];
    end

    always @(posedge clk) begin
        event_source <= source_number;
        if (rst)
            event_kinds <= 0;
        else
            event_kinds <= kind_hit;
    end

    // Per-source accumulators, one LUT RAM word per source and set. The set
    // of the current epoch takes events, the other one is read by the
    // scanner and cleared at the last group of each source. Both sets are
    // cleared while rst is held. That takes 16 cycles, which cdc_reset_sync
    // guarantees for every domain reset.
    (* ram_style = "distributed" *) reg [WORD-1:0] source_set_0 [0:15];
    (* ram_style = "distributed" *) reg [WORD-1:0] source_set_1 [0:15];

    wire            counting_0  = !rst && !epoch;
    wire            counting_1  = !rst &&  epoch;
    wire [3:0]      address_0   = counting_0 ? event_source : scan_address;
    wire [3:0]      address_1   = counting_1 ? event_source : scan_address;
    wire [WORD-1:0] stored_0    = source_set_0[address_0];
    wire [WORD-1:0] stored_1    = source_set_1[address_1];
    wire            write_0     = counting_0 || rst || clear_word;
    wire            write_1     = counting_1 || rst || clear_word;
    wire [WORD-1:0] scanned     = epoch ? stored_0 : stored_1;

    reg  [WORD-1:0] update_0, update_1;
    integer         kind_number;

    always @(*) begin
        for (kind_number = 0; kind_number < WORD / ACC; kind_number = kind_number + 1) begin
            update_0[kind_number*ACC +: ACC] = counting_0 ?
                stored_0[kind_number*ACC +: ACC] + event_kinds[kind_number] : {ACC{1'b0}};
            update_1[kind_number*ACC +: ACC] = counting_1 ?
                stored_1[kind_number*ACC +: ACC] + event_kinds[kind_number] : {ACC{1'b0}};
        end
    end

    always @(posedge clk) begin
        if (write_0)
            source_set_0[address_0] <= update_0;
        if (write_1)
            source_set_1[address_1] <= update_1;
    end

    // Single and wide counters run in flops and need no second set. At the
    // swap the sum with the last staged event is captured and the counter
    // restarts from zero.
    reg  [15:0]              single_pulse;
    reg  [2:0]               wide_pulse_0, wide_pulse_1;
    wire [16*SINGLE_ACC-1:0] single_running, single_captured;

    always @(posedge clk) begin
        if (rst) begin
            single_pulse <= 16'd0;
            wide_pulse_0 <= 3'd0;
            wide_pulse_1 <= 3'd0;
        end else begin
            single_pulse <= event_pulse[15:0] & SINGLE_MASK;
            wide_pulse_0 <= WIDE_0 < 16 ? wide_add_0 : 3'd0;
            wide_pulse_1 <= WIDE_1 < 16 ? wide_add_1 : 3'd0;
        end
    end

    generate
        for (source = 0; source < 16; source = source + 1) begin : single
            if (SINGLE_MASK[source]) begin : live
                reg  [SINGLE_ACC-1:0] running, captured;
                wire [SINGLE_ACC-1:0] sum = running + single_pulse[source];

                always @(posedge clk) begin
                    if (rst || pass_end)
                        running <= {SINGLE_ACC{1'b0}};
                    else
                        running <= sum;
                    if (rst)
                        captured <= {SINGLE_ACC{1'b0}};
                    else if (pass_end)
                        captured <= sum;
                end

                assign single_running[source*SINGLE_ACC +: SINGLE_ACC]  = running;
                assign single_captured[source*SINGLE_ACC +: SINGLE_ACC] = captured;
            end else begin : idle
                assign single_running[source*SINGLE_ACC +: SINGLE_ACC]  = {SINGLE_ACC{1'b0}};
                assign single_captured[source*SINGLE_ACC +: SINGLE_ACC] = {SINGLE_ACC{1'b0}};
            end
        end
    endgenerate

    reg  [WIDE_ACC-1:0] wide_running_0, wide_running_1, wide_captured_0, wide_captured_1;
    wire [WIDE_ACC-1:0] wide_sum_0 = wide_running_0 + {{(WIDE_ACC-3){1'b0}}, wide_pulse_0};
    wire [WIDE_ACC-1:0] wide_sum_1 = wide_running_1 + {{(WIDE_ACC-3){1'b0}}, wide_pulse_1};

    always @(posedge clk) begin
        if (rst || pass_end) begin
            wide_running_0 <= 0;
            wide_running_1 <= 0;
        end else begin
            wide_running_0 <= wide_sum_0;
            wide_running_1 <= wide_sum_1;
        end
        if (rst) begin
            wide_captured_0 <= 0;
            wide_captured_1 <= 0;
        end else if (pass_end) begin
            wide_captured_0 <= wide_sum_0;
            wide_captured_1 <= wide_sum_1;
        end
    end

    // value of the visited counter from the idle set
    wire [ACC-1:0]      group_field [0:7];
    reg  [WIDE_ACC-1:0] visit_value;

    generate
        for (group = 0; group < 8; group = group + 1) begin : field_select
            if (GROUPS[group]) begin : live
                assign group_field[group] = scanned[field(group)*ACC +: ACC];
            end else begin : idle
                assign group_field[group] = {ACC{1'b0}};
            end
        end
    endgenerate

    always @(*) begin
        if (scan_group == 3'd0) begin
            if ({4'd0, scan_source} == WIDE_INDEX_0)
                visit_value = wide_captured_0;
            else if ({4'd0, scan_source} == WIDE_INDEX_1)
                visit_value = wide_captured_1;
            else
                visit_value = {{(WIDE_ACC-SINGLE_ACC){1'b0}}, single_captured[scan_source*SINGLE_ACC +: SINGLE_ACC]};
        end else begin
            visit_value = {{(WIDE_ACC-ACC){1'b0}}, group_field[scan_group]};
        end
    end

    // Visit pipeline: RAM read, registered count, add and write back. A
    // counter is written three cycles after its read and read again a pass
    // later, so the RAMs need no read-during-write logic.
    (* ram_style = "block", no_rw_check *) reg [31:0] count_ram [0:127];
    (* ram_style = "block", no_rw_check *) reg [31:0] snapshot_ram [0:255];

    reg                 take_valid, hold_valid;
    reg  [6:0]          take_index, hold_index;
    reg  [WIDE_ACC-1:0] take_value, hold_value;
    reg  [31:0]         read_count, hold_count;

    // The first pass after a reset starts every count from zero through the
    // RAM output register reset. Its accumulators are empty already.
    always @(posedge clk) begin
        if (clearing)
            read_count <= 32'd0;
        else
            read_count <= count_ram[{scan_group, scan_source}];
    end

    always @(posedge clk) begin
        take_index <= {scan_group, scan_source};
        take_value <= visit_value;
        hold_index <= take_index;
        hold_value <= take_value;
        hold_count <= read_count;

        if (rst) begin
            take_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            take_valid <= scan_visit;
            hold_valid <= take_valid;
        end
    end

    wire [31:0] new_count = hold_count + {{(32-WIDE_ACC){1'b0}}, hold_value};

    always @(posedge clk) begin
        if (hold_valid)
            count_ram[hold_index] <= new_count;
    end

    // A sweep fills the idle half. The clearing pass zeroes the active one,
    // and the idle half is filled completely before it is shown.
    always @(posedge clk) begin
        if (hold_valid && (sweeping || clearing))
            snapshot_ram[{sweeping ^ active_half, hold_index}] <= new_count;
    end

    // host side
    wire half_seen;
    wire rst_seen;

    cdc_sync_bit sync_half  (.clk(host_clk), .d(active_half), .q(half_seen));
    cdc_sync_bit sync_reset (.clk(host_clk), .d(rst),         .q(rst_seen));

    // The active half doubles as the acknowledge. The host asks for the
    // next snapshot only after it has seen the flip, so the half it reads
    // is never written.
    assign snapshot_done = (half_seen == snapshot_request) || rst_seen;

    // Entries that this bank does not count read zero, so that the host can
    // OR the banks together. The zero comes from the RAM output register
    // reset, whatever the RAM holds there.
    always @(posedge host_clk) begin
        if (!COUNTED[host_index])
            host_data <= 32'd0;
        else
            host_data <= snapshot_ram[{half_seen, host_index}];
    end

`ifndef SYNTHESIS
    // Input rules. A broken rule would lose events, so the simulation stops.
    localparam [127:0] LIVE = in_use(SINGLE_MASK);

    integer reset_cycles;
    initial reset_cycles = 0;
    integer sources_seen;
    integer check_number;

    // verilator lint_off BLKSEQ
    always @(posedge clk) begin
        if (!rst && reset_cycles != 0 && reset_cycles < 16)
            $fatal(1, "%m: reset held for %0d cycles only", reset_cycles);
        reset_cycles = rst ? reset_cycles + 1 : 0;

        sources_seen = 0;
        for (check_number = 0; check_number < 16; check_number = check_number + 1)
            sources_seen = sources_seen + source_hit[check_number];
        if (!rst && sources_seen > 1)
            $fatal(1, "%m: pulses of %0d sources in one cycle", sources_seen);
        if (!rst && (event_pulse & ~LIVE) != 128'd0)
            $fatal(1, "%m: pulse on an input that is not counted");

        for (check_number = 0; check_number < KINDS; check_number = check_number + 1)
            if (!rst && event_kinds[check_number] &&
                ((epoch ? stored_1 : stored_0) >> (check_number * ACC)) % (1 << ACC) == (1 << ACC) - 1)
                $fatal(1, "%m: accumulator of source %0d, field %0d overflows", event_source, check_number);
        for (check_number = 0; check_number < 16; check_number = check_number + 1)
            if (!rst && single_pulse[check_number] &&
                (single_running >> (check_number * SINGLE_ACC)) % (1 << SINGLE_ACC) == (1 << SINGLE_ACC) - 1)
                $fatal(1, "%m: accumulator of counter %0d overflows", check_number);
        if (!rst && {22'd0, wide_running_0} + {29'd0, wide_pulse_0} >= (1 << WIDE_ACC))
            $fatal(1, "%m: wide accumulator 0 overflows");
        if (!rst && {22'd0, wide_running_1} + {29'd0, wide_pulse_1} >= (1 << WIDE_ACC))
            $fatal(1, "%m: wide accumulator 1 overflows");
    end
`endif

endmodule
