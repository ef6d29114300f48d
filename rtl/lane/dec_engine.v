// Arithmetic decoding loop of the decode lane, one bin per cycle.
// We keep one syntax state, the state of bin n. While bin n is decided, the
// context states of both candidates for bin n+1 come out of the two RAM copies,
// the state is stepped for both values of bin n, and the contexts of bin n+2
// are chosen for all four values of bins n and n+1 from the registered state
// alone. Bin n then selects one step result and the two RAM addresses. A
// context used again at once is forwarded from its update, and one written at
// the read edge from the write register.

module dec_engine #(
    parameter STATE_WIDTH = 108
) (
    input  wire                clk,
    input  wire                rst,

    // slice setup
    input  wire                p_slice,
    input  wire                multi_ref,
    input  wire                init_start,
    input  wire [5:0]          init_qp,
    output wire                init_busy,
    input  wire                arith_start,

    // macroblock start and flow
    input  wire                restart,
    input  wire [8:0]          restart_ctx,
    input  wire                hold,
    output wire                stopped,
    output wire [4:0]          stop_elem,

    // bit window
    input  wire [11:0]         bits,
    input  wire                bits_ready,
    output wire                take_enable,
    output wire [3:0]          take_a,
    output wire [3:0]          take_b,
    output wire                take_select,

    // contexts and terms fixed at macroblock start
    input  wire [8:0]          ctx_chroma0,
    input  wire [8:0]          ctx_cbp0,
    input  wire [8:0]          ctx_cbp_chroma0,
    input  wire [8:0]          ctx_cbp_chroma1,
    input  wire [8:0]          ctx_qp_delta0,
    input  wire [8:0]          ctx_ref0,
    input  wire [8:0]          ctx_mvd0,
    input  wire [3:0]          mvd_class0,
    input  wire [3:0]          mvd_class2,
    input  wire [3:0]          cbp_cond,
    input  wire [3:0]          ref_neighbor,
    input  wire [23:0]         mvd_left,
    input  wire [23:0]         mvd_top,
    input  wire [53:0]         cbf_inc,

    // decoded bins to the value datapath
    output reg                 dp_valid,
    output reg [STATE_WIDTH-1:0]  dp_state,
    output reg                 dp_bin,
    output wire                bin_strobe
);

    // the loop state, with prepared fields above the ones that the value
    // datapath reads
    localparam STEP_WIDTH = 107;

    localparam [1:0] K_REGULAR = 2'd0, K_BYPASS = 2'd1, K_TERMINATE = 2'd2, K_STOP = 2'd3;

    // A terminate bin reads context 0, which no syntax element of the format
    // uses, and every restart writes it with state 63 and MPS 0, whose
    // rangeLPS row is 2 in every quarter.
    localparam [8:0] TERMINATE_CTX = 9'd0;
    localparam [6:0] TERMINATE_VALUE = 7'b1111110;

    // arithmetic state
    reg  [8:0]  range;
    reg  [8:0]  offset;

    // context of the bin being decided
    reg  [1:0]  sel_kind;
    reg  [8:0]  sel_ctx;
    reg  [6:0]  sel_value;
    reg  [31:0] sel_rlps;
    reg         virtual_bin;

    // syntax state of the bin being decided, and the contexts that can follow
    // it. A macroblock restarts from the all-zero state, whose step enters the
    // first element, with the virtual bin taken as 0.
    reg  [STEP_WIDTH-1:0]  current;
    reg  [1:0]  next0_kind;
    reg  [1:0]  next1_kind;
    reg  [8:0]  next0_ctx;
    reg  [8:0]  next1_ctx;

    // forwarding
    reg  [6:0]  written_value;

    // context RAM
    wire [8:0]  ram_data0;
    wire [8:0]  ram_data1;
    reg         ram_read;
    reg  [10:0] ram_address0;
    reg  [10:0] ram_address1;
    reg         ram_write;
    reg  [10:0] ram_write_address;
    reg  [8:0]  ram_write_data;

    dec_ctx_ram contexts (
        .clk(clk),
        .read_enable(ram_read),
        .read_address0(ram_address0),
        .read_address1(ram_address1),
        .read_data0(ram_data0),
        .read_data1(ram_data1),
        .write_enable(ram_write),
        .write_address(ram_write_address),
        .write_data(ram_write_data)
    );

    // initialization pipeline
    reg        init_issue;
    reg  [8:0] init_count;
    reg        init_read;
    reg  [8:0] init_read_ctx;
    reg        init_sum;
    reg  [8:0] init_sum_ctx;
    reg [13:0] init_part0;
    reg [13:0] init_part1;
    reg [13:0] init_part2;
    reg  [8:0] init_n;
    reg  [5:0] qp;

    assign init_busy = init_issue || init_read || init_sum;

    wire signed [13:0] m_value = {{5{ram_data0[8]}}, ram_data0};
    wire signed [13:0] init_product = $signed(init_part0) + $signed(init_part1) + $signed(init_part2);
    wire signed [13:0] init_pre_full = (init_product >>> 4) + $signed({{5{init_n[8]}}, init_n});
    // clip to 1..126 from the bits, so that no comparator chain is built
    wire               init_low = init_pre_full[13] || init_pre_full == 14'sd0;
    wire               init_high = !init_pre_full[13] && (init_pre_full[12:7] != 6'd0 || &init_pre_full[6:0]);
    wire        [6:0]  init_pre = init_low ? 7'd1 : init_high ? 7'd126 : init_pre_full[6:0];
    wire        [6:0]  init_value = (init_pre <= 7'd63) ? {6'd63 - init_pre[5:0], 1'b0}
                                                        : {init_pre[5:0], 1'b1};

    // bin decision for all four quarters, chosen by quarter last. The LPS
    // test offset >= range - rLPS is taken as offset + rLPS - range >= 0
    // through a carry-save stage and a single carry chain, and the same sum is
    // the offset after an LPS.
    wire [1:0]  quarter = range[7:6];
    reg         sel_bypass;
    wire        bypass = sel_bypass;
    wire [9:0]  bypass_value = {offset, bits[11]};
    wire [3:0]  lps_quarter;
    wire [3:0]  bin_quarter;
    wire [35:0] difference_quarter;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarters
            wire [10:0] term_offset = {2'b00, offset};
            wire [10:0] term_lps = {3'b000, sel_rlps[8*q +: 8]};
            wire [10:0] term_range = ~{2'b00, range};
            wire [10:0] save_sum = term_offset ^ term_lps ^ term_range;
            wire [10:0] save_carry = {(term_offset[9:0] & term_lps[9:0]) | (term_offset[9:0] & term_range[9:0])
                                      | (term_lps[9:0] & term_range[9:0]), 1'b1};
            wire [10:0] difference_q = save_sum + save_carry;
            assign difference_quarter[9*q +: 9] = difference_q[8:0];
            assign lps_quarter[q] = !difference_q[10];
            assign bin_quarter[q] = !difference_q[10] ^ sel_value[0];
        end
    endgenerate

    wire [10:0] bypass_difference = {1'b0, bypass_value} - {2'b00, range};
    // The decided bin drives several hundred registers, so its last selection
    // is made in separate copies, one for each group of loads.
    wire        lps;
    wire        lps_update;
    wire        bin;
    wire        branch_sel;
    wire        branch_state;
    wire        branch_address;

    dec_bin_select select_arith (
        .lps_quarter(lps_quarter), .bin_quarter(bin_quarter), .quarter(quarter), .bypass(bypass),
        .bypass_lps(!bypass_difference[10]), .virtual_bin(virtual_bin), .lps(lps), .bin(bin), .branch());
    dec_bin_select select_update (
        .lps_quarter(lps_quarter), .bin_quarter(bin_quarter), .quarter(quarter), .bypass(bypass),
        .bypass_lps(!bypass_difference[10]), .virtual_bin(virtual_bin), .lps(lps_update), .bin(), .branch());
    dec_bin_select select_sel (
        .lps_quarter(lps_quarter), .bin_quarter(bin_quarter), .quarter(quarter), .bypass(bypass),
        .bypass_lps(!bypass_difference[10]), .virtual_bin(virtual_bin), .lps(), .bin(), .branch(branch_sel));
    dec_bin_select select_state (
        .lps_quarter(lps_quarter), .bin_quarter(bin_quarter), .quarter(quarter), .bypass(bypass),
        .bypass_lps(!bypass_difference[10]), .virtual_bin(virtual_bin), .lps(), .bin(), .branch(branch_state));
    dec_bin_select select_address (
        .lps_quarter(lps_quarter), .bin_quarter(bin_quarter), .quarter(quarter), .bypass(bypass),
        .bypass_lps(!bypass_difference[10]), .virtual_bin(virtual_bin), .lps(), .bin(), .branch(branch_address));
    wire [7:0]  rlps = sel_rlps[{quarter, 3'b000} +: 8];

    // Only the decision needs all four quarters. The rest of the update is
    // done once on the chosen quarter, because the quarter is known from the
    // start of the cycle and selecting before the shifts is no deeper than
    // selecting after them. The LPS shift is found from rangeLPS rather than
    // carried beside it, and a terminate bin leaves its offset unshifted.
    function [2:0] shift_of;
        input [7:0] value;
        casez (value)
            8'b1???????: shift_of = 3'd1;
            8'b01??????: shift_of = 3'd2;
            8'b001?????: shift_of = 3'd3;
            8'b0001????: shift_of = 3'd4;
            8'b00001???: shift_of = 3'd5;
            8'b000001??: shift_of = 3'd6;
            default:     shift_of = 3'd7;
        endcase
    endfunction

    wire [2:0]  lps_shift = (sel_kind == K_TERMINATE) ? 3'd0 : shift_of(rlps);
    wire [8:0]  range_lps = {1'b0, rlps} << lps_shift;
    reg  [8:0]  difference;
    always @* begin
        case (quarter)
            2'd0: difference = difference_quarter[8:0];
            2'd1: difference = difference_quarter[17:9];
            2'd2: difference = difference_quarter[26:18];
            default: difference = difference_quarter[35:27];
        endcase
    end
    wire [14:0] lps_window = {difference, bits[11:6]} << lps_shift;
    wire [8:0]  lps_offset = lps_window[14:6];

    // An MPS shifts by two at most, because range is at least 256 + 64 times
    // its quarter and the rangeLPS table never exceeds 144, 176, 208 and 240
    // in the quarters, so rMPS stays at 112 or above. The narrow shift keeps
    // the bit window's MPS path short.
    function [1:0] mps_shift_of;
        input [8:0] value;
        mps_shift_of = value[8] ? 2'd0 : value[7] ? 2'd1 : 2'd2;
    endfunction

    wire [8:0]  rmps = range - {1'b0, rlps};
    wire [2:0]  mps_shift = {1'b0, mps_shift_of(rmps)};
    wire [8:0]  range_mps = rmps << mps_shift;
    wire [14:0] mps_window = {offset, bits[11:6]} << mps_shift;
    wire [8:0]  mps_offset = mps_window[14:6];

    // The candidates pass a kept boundary, so the LPS decision selects last.
    wire [8:0]  range_next_lps = bypass ? range : range_lps;
    wire [8:0]  range_next_mps = bypass ? range : range_mps;
    wire [8:0]  lps_offset_any = bypass ? bypass_difference[8:0] : lps_offset;
    wire [8:0]  mps_offset_any = bypass ? bypass_value[8:0] : mps_offset;
    wire [8:0]  range_lps_kept;
    wire [8:0]  range_mps_kept;
    wire [8:0]  lps_offset_kept;
    wire [8:0]  mps_offset_kept;
    dec_boundary #(.WIDTH(36)) arithmetic_boundary (
        .d({range_next_lps, range_next_mps, lps_offset_any, mps_offset_any}),
        .q({range_lps_kept, range_mps_kept, lps_offset_kept, mps_offset_kept})
    );
    wire [8:0]  range_next = lps ? range_lps_kept : range_mps_kept;
    wire [8:0]  offset_next = lps ? lps_offset_kept : mps_offset_kept;

    wire        running = virtual_bin || sel_kind != K_STOP;
    wire        advance = running && !hold && bits_ready && !init_busy;
    wire        real_bin = advance && !virtual_bin;

    assign stopped = !virtual_bin && sel_kind == K_STOP;
    assign stop_elem = current[4:0];
    assign bin_strobe = real_bin;

    assign take_enable = real_bin || arith_start;
    assign take_a = arith_start ? 4'd9 : bypass ? 4'd1 : {1'b0, mps_shift};
    assign take_b = arith_start ? 4'd9 : bypass ? 4'd1 : {1'b0, lps_shift};
    assign take_select = arith_start ? 1'b0 : lps;

    // updates of the current context
    wire [6:0]  after_mps;
    wire [6:0]  after_lps;
    wire [31:0] mps_rlps;
    wire [31:0] lps_rlps;

    dec_update_table update_table (
        .value(sel_value),
        .after_mps(after_mps),
        .after_lps(after_lps),
        .mps_rlps(mps_rlps),
        .lps_rlps(lps_rlps)
    );

    wire [6:0]  update_value = lps_update ? after_lps : after_mps;
    wire [31:0] update_rlps = lps_update ? lps_rlps : mps_rlps;

    // Forwarding is decided in the cycle of use, from registered contexts: the
    // candidate against the bin now decided, and against the context written
    // at the edge that started this cycle.
    reg        written_valid;
    reg  [8:0] written_ctx;
    wire       forward_update0 = !virtual_bin && sel_kind == K_REGULAR && next0_kind == K_REGULAR
                                 && next0_ctx == sel_ctx;
    wire       forward_update1 = !virtual_bin && sel_kind == K_REGULAR && next1_kind == K_REGULAR
                                 && next1_ctx == sel_ctx;
    wire       forward_write0 = written_valid && next0_ctx == written_ctx;
    wire       forward_write1 = written_valid && next1_ctx == written_ctx;

    // The value written at the read edge replaces the RAM output ahead of the
    // table, because that choice is known from registers early in the cycle.
    // The update of the current context is known late, so it brings its own
    // rows and takes the single late multiplexer after the table.
    wire [6:0]  ram_value0 = forward_write0 ? written_value : ram_data0[6:0];
    wire [6:0]  ram_value1 = forward_write1 ? written_value : ram_data1[6:0];
    wire [31:0] ram_rlps0;
    wire [31:0] ram_rlps1;

    dec_lps_table table_ram0 (
        .state(ram_value0[6:1]),
        .range_lps(ram_rlps0)
    );
    dec_lps_table table_ram1 (
        .state(ram_value1[6:1]),
        .range_lps(ram_rlps1)
    );

    wire [38:0] from_ram0 = {ram_rlps0, ram_value0};
    wire [38:0] from_ram1 = {ram_rlps1, ram_value1};
    wire [38:0] update_set = {update_rlps, update_value};
    wire [38:0] candidate0 = forward_update0 ? update_set : from_ram0;
    wire [38:0] candidate1 = forward_update1 ? update_set : from_ram1;

    // both steps of the current state, and the contexts of the bin after next
    wire [STEP_WIDTH-1:0]  step_state [0:1];
    wire [STEP_WIDTH-1:0]  after_state [0:1];
    wire [7:0]             choice_kind;
    wire [35:0]            choice_ctx;
    wire [1:0]             ahead_kind [0:3];
    wire [8:0]             ahead_ctx [0:3];

    wire [1:0]             next_flag_inc;
    wire [1:0]             after_flag_inc;
    wire [1:0]             after2_flag_inc;
    wire [1:0]             dc_flag_inc;
    wire [1:0]             ac_flag_inc;
    wire [7:0]             luma_flag_inc;
    wire [1:0]             chroma_flag_inc;

    dec_flag_terms #(.STATE_WIDTH(STEP_WIDTH)) flag_terms (
        .state(current),
        .cbf_inc(cbf_inc),
        .next_flag_inc(next_flag_inc),
        .after_flag_inc(after_flag_inc),
        .after2_flag_inc(after2_flag_inc),
        .dc_flag_inc(dc_flag_inc),
        .ac_flag_inc(ac_flag_inc),
        .luma_flag_inc(luma_flag_inc),
        .chroma_flag_inc(chroma_flag_inc)
    );

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : steps
            dec_step #(.STATE_WIDTH(STEP_WIDTH)) step (
                .state(current),
                .bin(i[0]),
                .p_slice(p_slice),
                .multi_ref(multi_ref),
                .mvd_class0(mvd_class0),
                .mvd_left(mvd_left),
                .mvd_top(mvd_top),
                .next_flag_inc(next_flag_inc),
                .after_flag_inc(after_flag_inc),
                .after2_flag_inc(after2_flag_inc),
                .dc_flag_inc(dc_flag_inc),
                .ac_flag_inc(ac_flag_inc),
                .luma_flag_inc(luma_flag_inc),
                .chroma_flag_inc(chroma_flag_inc),
                .next_state(step_state[i])
            );

            dec_boundary #(.WIDTH(STEP_WIDTH)) boundary (
                .d(step_state[i]),
                .q(after_state[i])
            );
        end
    endgenerate

    dec_contexts #(.STATE_WIDTH(STEP_WIDTH)) choices (
        .state(current),
        .p_slice(p_slice),
        .multi_ref(multi_ref),
        .ctx_chroma0(ctx_chroma0),
        .ctx_cbp0(ctx_cbp0),
        .ctx_cbp_chroma0(ctx_cbp_chroma0),
        .ctx_cbp_chroma1(ctx_cbp_chroma1),
        .ctx_qp_delta0(ctx_qp_delta0),
        .ctx_ref0(ctx_ref0),
        .ctx_mvd0(ctx_mvd0),
        .mvd_class0(mvd_class0),
        .mvd_class2(mvd_class2),
        .cbp_cond(cbp_cond),
        .ref_neighbor(ref_neighbor),
        .next_kind(choice_kind),
        .next_ctx(choice_ctx)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : ahead
            assign ahead_kind[i] = choice_kind[2*i +: 2];
            assign ahead_ctx[i] = choice_ctx[9*i +: 9];
        end
    endgenerate

    wire sel_regular = sel_kind == K_REGULAR && !virtual_bin;

    // loop registers
    always @(posedge clk) begin
        if (rst) begin
            sel_kind <= K_STOP;
            sel_bypass <= 1'b0;
            virtual_bin <= 1'b0;
            dp_valid <= 1'b0;
            next0_kind <= K_STOP;
            next1_kind <= K_STOP;
            written_valid <= 1'b0;
        end else if (restart) begin
            sel_kind <= K_STOP;
            sel_bypass <= 1'b0;
            virtual_bin <= 1'b1;
            dp_valid <= 1'b0;
            current <= {STEP_WIDTH{1'b0}};
            next0_kind <= K_REGULAR;
            next0_ctx <= restart_ctx;
            next1_kind <= K_STOP;
            written_valid <= 1'b0;
        end else begin
            dp_valid <= real_bin;
            if (advance) begin
                virtual_bin <= 1'b0;
                // the value datapath reads the fields below the prepared ones
                dp_state <= {{(STATE_WIDTH - 71){1'b0}}, current[70:0]};
                dp_bin <= bin;

                sel_kind <= branch_sel ? next1_kind : next0_kind;
                sel_bypass <= branch_sel ? next1_kind == K_BYPASS : next0_kind == K_BYPASS;
                sel_ctx <= branch_sel ? next1_ctx : next0_ctx;
                {sel_rlps, sel_value} <= branch_sel ? candidate1 : candidate0;

                current <= branch_state ? after_state[1] : after_state[0];
                next0_kind <= branch_address ? ahead_kind[2] : ahead_kind[0];
                next1_kind <= branch_address ? ahead_kind[3] : ahead_kind[1];
                next0_ctx <= ram_address0[8:0];
                next1_ctx <= ram_address1[8:0];

                written_valid <= sel_regular;
                written_ctx <= sel_ctx;

                if (sel_regular) begin
                    written_value <= update_value;
                end
            end
        end
    end

    // arithmetic registers
    always @(posedge clk) begin
        if (arith_start) begin
            range <= 9'd510;
            offset <= bits[11:3];
        end else if (real_bin) begin
            range <= range_next;
            offset <= offset_next;
        end
    end

    // context RAM ports
    // The read enable holds the RAM outputs through a stall, so the address
    // follows the bin whenever no other read is due. Initialization and
    // restart addresses are merged into both candidates, so the bin selects
    // last.
    wire [10:0] init_address = {p_slice ? 2'd2 : 2'd1, init_count};
    wire [10:0] fixed_address = init_issue ? init_address : {2'd0, restart_ctx};
    wire        address_fixed = init_issue || restart;
    wire [10:0] address0_low = address_fixed ? fixed_address : {2'd0, ahead_ctx[0]};
    wire [10:0] address0_high = address_fixed ? fixed_address : {2'd0, ahead_ctx[2]};
    wire [10:0] address1_low = init_issue ? init_address : {2'd0, ahead_ctx[1]};
    wire [10:0] address1_high = init_issue ? init_address : {2'd0, ahead_ctx[3]};

    wire [21:0] address_pair;

    dec_late_select #(.WIDTH(22)) address_select (
        .select(branch_address),
        .low({address1_low, address0_low}),
        .high({address1_high, address0_high}),
        .q(address_pair)
    );

    always @* begin
        ram_read = init_issue || restart || advance;
        {ram_address1, ram_address0} = address_pair;

        ram_write = 1'b0;
        ram_write_address = {2'd0, sel_ctx};
        ram_write_data = {2'b00, update_value};
        if (init_sum) begin
            ram_write = 1'b1;
            ram_write_address = {2'd0, init_sum_ctx};
            ram_write_data = {2'b00, init_value};
        end else if (restart) begin
            ram_write = 1'b1;
            ram_write_address = {2'd0, TERMINATE_CTX};
            ram_write_data = {2'b00, TERMINATE_VALUE};
        end else if (advance && sel_regular)
            ram_write = 1'b1;
    end


    // initialization: read m and n, multiply by shifts and adds, clip, write
    always @(posedge clk) begin
        if (rst) begin
            init_issue <= 1'b0;
            init_read <= 1'b0;
            init_sum <= 1'b0;
        end else begin
            if (init_start) begin
                init_issue <= 1'b1;
                init_count <= 9'd0;
                qp <= init_qp;
            end else if (init_issue) begin
                init_count <= init_count + 9'd1;
                if (init_count == 9'd275)
                    init_issue <= 1'b0;
            end

            init_read <= init_issue;
            init_read_ctx <= init_count;
            init_sum <= init_read;
            init_sum_ctx <= init_read_ctx;
            init_part0 <= (qp[0] ? m_value : 14'sd0) + (qp[1] ? m_value <<< 1 : 14'sd0);
            init_part1 <= (qp[2] ? m_value <<< 2 : 14'sd0) + (qp[3] ? m_value <<< 3 : 14'sd0);
            init_part2 <= (qp[4] ? m_value <<< 4 : 14'sd0) + (qp[5] ? m_value <<< 5 : 14'sd0);
            init_n <= ram_data1;
        end
    end

endmodule

// Kept boundary that synthesis does not look through
(* keep_hierarchy *)
module dec_boundary #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    assign q = d;

endmodule

// Selection by the decided bin that synthesis keeps last
(* keep_hierarchy *)
module dec_late_select #(
    parameter WIDTH = 1
) (
    input  wire             select,
    input  wire [WIDTH-1:0] low,
    input  wire [WIDTH-1:0] high,
    output wire [WIDTH-1:0] q
);

    assign q = select ? high : low;

endmodule

// Last selection of the decided bin, one copy per group of loads
(* keep_hierarchy *)
module dec_bin_select (
    input  wire [3:0] lps_quarter,
    input  wire [3:0] bin_quarter,
    input  wire [1:0] quarter,
    input  wire       bypass,
    input  wire       bypass_lps,
    input  wire       virtual_bin,
    output wire       lps,
    output wire       bin,
    output wire       branch
);

    assign lps = bypass ? bypass_lps : lps_quarter[quarter];
    assign bin = bypass ? bypass_lps : bin_quarter[quarter];
    assign branch = !virtual_bin && bin;

endmodule
