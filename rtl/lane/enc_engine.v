// Binary arithmetic encoder of the encode half. Commands (regular, bypass and
// terminate bins, raw header bits, coder start, context initialization) go
// through a five-stage pipeline: context read, state select with forwarding,
// rangeLPS read, range update, low update. The low stage turns each bin's
// renormalization into one event record, and the put stage expands
// outstanding bits and packs bytes, to which the CRC-32 is appended at the end
// of the slice.
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

module enc_engine #(
    parameter MEM_DIR       = `DEC_TABLE_DIR,
    parameter INIT_CONTEXTS = 276
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        cmd_valid,
    output reg         cmd_ready,
    input  wire [23:0] cmd_data,

    output wire        byte_valid,
    input  wire        byte_ready,
    output wire [7:0]  byte_data,
    output wire        byte_last,

    output wire        idle
);

    localparam OP_REGULAR   = 3'd0;
    localparam OP_BYPASS    = 3'd1;
    localparam OP_TERMINATE = 3'd2;
    localparam OP_RAW       = 3'd3;
    localparam OP_START     = 3'd4;
    localparam OP_INIT      = 3'd5;

    localparam EV_BINS  = 2'd0;
    localparam EV_RAW   = 2'd1;
    localparam EV_START = 2'd2;

    // Tables
    (* ram_style = "block" *)
    reg [7:0] range_lps_rom [0:255];
    reg [7:0] trans_lps_rom [0:63];
    reg [7:0] trans_mps_rom [0:63];
    (* no_rw_check *)
    reg [8:0] context_copy0 [0:2047];
    reg [8:0] context_copy1 [0:2047];

    initial begin
        $readmemh({MEM_DIR, "range_lps.mem"}, range_lps_rom);
        $readmemh({MEM_DIR, "trans_lps.mem"}, trans_lps_rom);
        $readmemh({MEM_DIR, "trans_mps.mem"}, trans_mps_rom);
        $readmemh({MEM_DIR, "context_init_m.mem"}, context_copy0);
        $readmemh({MEM_DIR, "context_init_n.mem"}, context_copy1);
    end

    wire [2:0]  cmd_op  = cmd_data[23:21];
    wire        issue   = cmd_valid && cmd_ready && cmd_op != OP_INIT;
    wire        start_init = cmd_valid && cmd_ready && cmd_op == OP_INIT;

    // Context initialization
    reg         init_busy;
    reg         init_reading;
    reg  [8:0]  init_index;
    reg  [1:0]  init_class;
    reg  [5:0]  init_qp;
    reg         init0_valid, init1_valid, init2_valid, init3_valid;
    reg  [8:0]  init0_index, init1_index, init2_index, init3_index;
    reg  [8:0]  init1_m, init1_n, init2_n, init3_n;
    reg  signed [13:0] init3_product;

    // Context RAM ports
    reg  [10:0] ram_read_address;
    reg  [8:0]  ram_copy0_out, ram_copy1_out;
    reg         ram_write;
    reg  [8:0]  ram_write_address;
    reg  [8:0]  ram_write_data;

    always @(posedge clk) begin
        if (ram_write)
            context_copy0[{2'b00, ram_write_address}] <= ram_write_data;
        ram_copy0_out <= context_copy0[ram_read_address];
        ram_copy1_out <= context_copy1[ram_read_address];
    end

    // Pipeline registers
    reg        b_valid, m_valid, t_valid, r_valid, l_valid;
    reg [2:0]  b_op, m_op, t_op, r_op;
    reg        b_bin, m_bin;
    reg [8:0]  b_ctx, m_ctx, t_ctx, l_ctx;
    reg [20:0] b_raw, m_raw, t_raw, r_raw;
    reg        b_regular, m_regular, t_regular, l_regular;
    reg        m_forward_t, m_forward_l, m_forward_p;
    reg [6:0]  b_state;
    reg [6:0]  t_next, l_next, p_next;

    // M and T stage results
    reg [31:0] t_lps_range;
    reg        t_lps;
    reg [31:0] r_lps_range;
    reg        r_lps;

    // R stage results
    reg [8:0]  coder_range;
    reg [2:0]  l_op;
    reg [8:0]  l_add;
    reg        l_lps;
    reg [2:0]  l_shift;
    reg [20:0] l_raw;

    reg [9:0]  coder_low;

    // Event FIFO
    reg [23:0] event_memory [0:15];
    reg [3:0]  event_write_pointer, event_read_pointer;
    reg [4:0]  event_count;
    reg        event_push;
    reg [23:0] event_data;
    wire       event_pop;

    // Issue is allowed while the event FIFO has room for everything in
    // flight: six stages and the push register. The count is compared a
    // cycle early, so the limit leaves one more place.
    always @(posedge clk) begin
        if (rst)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= !init_busy && !start_init && event_count <= 5'd8;
    end

    // Issue and B stage
    always @(*) begin
        if (!init_busy && cmd_op == OP_REGULAR)
            ram_read_address = {2'b00, cmd_data[9:1]};
        else
            ram_read_address = {init_class + 2'd1, init_index};
    end

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= issue;
        end
        b_op      <= cmd_op;
        b_bin     <= cmd_data[0];
        b_ctx     <= cmd_data[9:1];
        b_raw     <= cmd_data[20:0];
        b_regular <= issue && cmd_op == OP_REGULAR;
    end

    // M stage input, with forwarding flags set against the bins that will be
    // in T, L and P when this bin reaches M
    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= b_valid;
        end
        m_op        <= b_op;
        m_bin       <= b_bin;
        m_ctx       <= b_ctx;
        m_raw       <= b_raw;
        m_regular   <= b_regular;
        b_state     <= ram_copy0_out[6:0];
        m_forward_t <= b_regular && m_regular && b_ctx == m_ctx;
        m_forward_l <= b_regular && t_regular && b_ctx == t_ctx;
        m_forward_p <= b_regular && l_regular && b_ctx == l_ctx;
    end

    // M stage: state select, next state and the rangeLPS row address
    reg  [6:0] m_state;
    wire       m_mps = m_state[0];
    wire [5:0] m_index = m_state[6:1];
    wire       m_is_lps = m_bin != m_mps;

    always @(*) begin
        if (m_forward_t)
            m_state = t_next;
        else if (m_forward_l)
            m_state = l_next;
        else if (m_forward_p)
            m_state = p_next;
        else
            m_state = b_state;
    end

    // T stage: the block RAM reads the four rangeLPS of the state (synthesis
    // merges the four reads into one 32-bit port) while the new state is
    // written back. The range stage waits a cycle for it, because the RAM
    // output is too slow to feed the range update directly.
    always @(posedge clk) begin
        t_lps_range[7:0]   <= range_lps_rom[{m_index, 2'd0}];
        t_lps_range[15:8]  <= range_lps_rom[{m_index, 2'd1}];
        t_lps_range[23:16] <= range_lps_rom[{m_index, 2'd2}];
        t_lps_range[31:24] <= range_lps_rom[{m_index, 2'd3}];
    end

    always @(posedge clk) begin
        if (rst) begin
            t_valid <= 1'b0;
            r_valid <= 1'b0;
        end else begin
            t_valid <= m_valid;
            r_valid <= t_valid;
        end
        t_op        <= m_op;
        t_ctx       <= m_ctx;
        t_raw       <= m_raw;
        t_regular   <= m_regular;
        t_lps       <= (m_op == OP_REGULAR) ? m_is_lps : m_bin;
        t_next      <= m_is_lps ? {trans_lps_rom[m_index][5:0], m_mps ^ (m_index == 6'd0)}
                                : {trans_mps_rom[m_index][5:0], m_mps};
        r_op        <= t_op;
        r_raw       <= t_raw;
        r_lps       <= t_lps;
        r_lps_range <= (t_op == OP_TERMINATE) ? {4{8'd2}} : t_lps_range;
    end

    // R stage: range update and state write-back
    //
    // The range bits pick the quarter's rangeLPS first, and the MPS range and
    // both renormalizations are worked out once from it. The format caps
    // rangeTabLPS at 144 + 32q in quarter q, so an MPS range is at least 112
    // and needs at most two steps (a terminate bin at most one).
    wire [1:0] r_quarter = coder_range[7:6];
    wire [7:0] r_lps_selected = r_lps_range[8*r_quarter +: 8];
    wire [8:0] r_mps_range = coder_range - {1'b0, r_lps_selected};
    wire [2:0] r_mps_shift = r_mps_range[8] ? 3'd0 : r_mps_range[7] ? 3'd1 : 3'd2;
    wire [8:0] r_mps_normal = r_mps_range << r_mps_shift;
    reg  [2:0] r_lps_steps;

    always @(*) begin
        casez (r_lps_selected)
            8'b1???????: r_lps_steps = 3'd1;
            8'b01??????: r_lps_steps = 3'd2;
            8'b001?????: r_lps_steps = 3'd3;
            8'b0001????: r_lps_steps = 3'd4;
            8'b00001???: r_lps_steps = 3'd5;
            8'b000001??: r_lps_steps = 3'd6;
            default:     r_lps_steps = 3'd7;
        endcase
    end

    wire [8:0] r_lps_value = {1'b0, r_lps_selected} << r_lps_steps;

    always @(posedge clk) begin
        if (rst) begin
            coder_range <= 9'd510;
            l_valid     <= 1'b0;
        end else begin
            l_valid <= r_valid;
            if (r_valid) begin
                case (r_op)
                    OP_REGULAR, OP_TERMINATE:
                        coder_range <= r_lps ? r_lps_value : r_mps_normal;
                    OP_START:
                        coder_range <= 9'd510;
                    default: ;
                endcase
            end
        end
        l_op      <= r_op;
        l_ctx     <= t_ctx;
        l_raw     <= r_raw;
        l_regular <= t_regular;
        l_next    <= t_next;
        l_lps     <= r_lps;
        if (r_op == OP_BYPASS) begin
            l_add   <= coder_range;
            l_shift <= 3'd1;
        end else begin
            l_add   <= r_mps_range;
            l_shift <= r_lps ? r_lps_steps : r_mps_shift;
        end
    end

    // The write lands one cycle after the bin left M; the three younger bins
    // that read the RAM before that edge take the new state by forwarding.
    always @(*) begin
        if (init_busy && init3_valid) begin
            ram_write         = 1'b1;
            ram_write_address = init3_index;
        end else begin
            ram_write         = t_valid && t_regular;
            ram_write_address = t_ctx;
        end
    end

    // L stage: low update
    //
    // With X the low after the addition, scaled by two, a renormalization of
    // n steps looks at X[10] and the n bits below it, and the new low keeps
    // the AND of those bits as its top bit. Only this is in the loop; the
    // bits to write are worked out in the E stage.
    reg  [10:0] l_x;
    reg         l_carry_out;
    reg  [9:0]  l_low_next;
    integer     step;

    always @(*) begin
        if (l_op == OP_BYPASS)
            l_x = {coder_low, 1'b0} + (l_lps ? {2'b00, l_add} : 11'd0);
        else
            l_x = {coder_low + (l_lps ? {1'b0, l_add} : 10'd0), 1'b0};

        l_carry_out = l_x[10];
        for (step = 1; step <= 7; step = step + 1)
            if (step <= l_shift)
                l_carry_out = l_carry_out & l_x[10 - step];

        if (l_shift == 3'd0)
            l_low_next = l_x[10:1];
        else
            l_low_next = {l_carry_out, l_x[8:0] << (l_shift - 3'd1)};
    end

    reg         e_valid;
    reg  [2:0]  e_op;
    reg  [10:0] e_x;
    reg  [2:0]  e_shift;
    reg         e_flush;
    reg  [1:0]  e_low_top;
    reg  [20:0] e_raw;

    always @(posedge clk) begin
        if (rst) begin
            coder_low <= 10'd0;
            e_valid   <= 1'b0;
        end else begin
            e_valid <= l_valid && l_op <= OP_START;
            if (l_valid) begin
                case (l_op)
                    OP_REGULAR, OP_BYPASS, OP_TERMINATE: coder_low <= l_low_next;
                    OP_START:                            coder_low <= 10'd0;
                    default: ;
                endcase
            end
        end
        p_next    <= l_next;
        e_op      <= l_op;
        e_x       <= l_x;
        e_shift   <= l_shift;
        e_flush   <= l_op == OP_TERMINATE && l_lps;
        e_low_top <= l_low_next[9:8];
        e_raw     <= l_raw;
    end

    // E stage: renormalization events
    //
    // X[10] = 1 starts with a written 1, X[10] = 0 with outstanding bits, and
    // the bits up to the last zero among the n are written literally. The
    // steps after that zero stay outstanding.
    reg  [3:0]  e_last_zero;
    reg         e_emit;
    reg  [2:0]  e_literal_length;
    reg  [2:0]  e_trailing;

    always @(*) begin
        e_last_zero = 4'd0;
        for (step = 1; step <= 7; step = step + 1)
            if (step <= e_shift && !e_x[10 - step])
                e_last_zero = step[3:0];

        if (e_shift == 3'd0) begin
            e_emit           = 1'b0;
            e_literal_length = 3'd0;
            e_trailing       = 3'd0;
        end else if (e_last_zero != 4'd0) begin
            e_emit           = 1'b1;
            e_literal_length = e_last_zero[2:0] - 3'd1;
            e_trailing       = e_shift - e_last_zero[2:0];
        end else if (e_x[10]) begin
            e_emit           = 1'b1;
            e_literal_length = e_shift - 3'd1;
            e_trailing       = 3'd0;
        end else begin
            e_emit           = 1'b0;
            e_literal_length = 3'd0;
            e_trailing       = e_shift;
        end
    end

    // Event record: [23:22] kind. Bins: [21] emit, [20] first bit, [19:13]
    // literal, [12:10] literal length, [9:7] outstanding after, [2] flush,
    // [1] flush bit, [0] bit below it. Raw: [20:0] as the command.
    always @(posedge clk) begin
        if (rst)
            event_push <= 1'b0;
        else
            event_push <= e_valid;
        case (e_op)
            OP_RAW:   event_data <= {EV_RAW, 1'b0, e_raw};
            OP_START: event_data <= {EV_START, 22'd0};
            default:  event_data <= {EV_BINS, e_emit, e_x[10], e_x[9:3], e_literal_length, e_trailing,
                                     4'd0, e_flush, e_low_top};
        endcase
    end

    // Context initialization: read m and n, multiply by the clipped QP in
    // shift-add form over two stages, then clip and write the state.
    wire signed [8:0]  init_m_signed = init1_m;
    wire signed [13:0] init_m_wide   = {{5{init_m_signed[8]}}, init_m_signed};
    reg  signed [13:0] init_partial [0:2];
    reg  signed [13:0] init2_partial [0:2];
    reg  signed [14:0] init_pre_wide;
    reg         [6:0]  init_pre;
    integer            pair;
    integer            stage;

    always @(*) begin
        for (pair = 0; pair < 3; pair = pair + 1)
            init_partial[pair] = (init_qp[2*pair]     ? (init_m_wide <<< (2*pair))     : 14'sd0)
                               + (init_qp[2*pair + 1] ? (init_m_wide <<< (2*pair + 1)) : 14'sd0);
        init_pre_wide = {init3_product[13], init3_product >>> 4} + {{6{init3_n[8]}}, init3_n};
        if (init_pre_wide < 15'sd1)
            init_pre = 7'd1;
        else if (init_pre_wide > 15'sd126)
            init_pre = 7'd126;
        else
            init_pre = init_pre_wide[6:0];
        if (!init_busy)
            ram_write_data = {2'b00, t_next};
        else if (init_pre <= 7'd63)
            ram_write_data = {2'b00, 6'd63 - init_pre[5:0], 1'b0};
        else
            ram_write_data = {2'b00, init_pre[5:0], 1'b1};
    end

    always @(posedge clk) begin
        if (rst) begin
            init_busy    <= 1'b0;
            init_reading <= 1'b0;
            init_index   <= 9'd0;
            init0_valid  <= 1'b0;
            init1_valid  <= 1'b0;
            init2_valid  <= 1'b0;
            init3_valid  <= 1'b0;
        end else begin
            if (start_init) begin
                init_busy  <= 1'b1;
                init_class <= cmd_data[7:6];
                init_qp    <= (cmd_data[5:0] > 6'd51) ? 6'd51 : cmd_data[5:0];
                init_index <= 9'd0;
            end

            // wait for the write stage to drain before taking the write port
            if (init_busy && !init_reading && !b_valid && !m_valid && !t_valid &&
                !init0_valid && !init1_valid && !init2_valid && !init3_valid)
                init_reading <= 1'b1;
            if (init_reading) begin
                if (init_index == INIT_CONTEXTS - 1)
                    init_reading <= 1'b0;
                else
                    init_index <= init_index + 9'd1;
            end
            init0_valid <= init_reading;
            init1_valid <= init0_valid;
            init2_valid <= init1_valid;
            init3_valid <= init2_valid;
            if (init3_valid && !init2_valid && !init1_valid && !init0_valid)
                init_busy <= 1'b0;
        end
        init0_index   <= init_index;
        init1_index   <= init0_index;
        init1_m       <= ram_copy0_out;
        init1_n       <= ram_copy1_out;
        init2_index   <= init1_index;
        init2_n       <= init1_n;
        for (stage = 0; stage < 3; stage = stage + 1)
            init2_partial[stage] <= init_partial[stage];
        init3_index   <= init2_index;
        init3_n       <= init2_n;
        init3_product <= init2_partial[0] + init2_partial[1] + init2_partial[2];
    end

    // Event FIFO
    always @(posedge clk) begin
        if (event_push)
            event_memory[event_write_pointer] <= event_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            event_write_pointer <= 4'd0;
            event_read_pointer  <= 4'd0;
            event_count         <= 5'd0;
        end else begin
            if (event_push)
                event_write_pointer <= event_write_pointer + 4'd1;
            if (event_pop)
                event_read_pointer <= event_read_pointer + 4'd1;
            event_count <= event_count + {4'd0, event_push} - {4'd0, event_pop};
        end
    end

    // The head of the FIFO sits in a register, so the put stage starts from
    // a flop rather than from the LUT RAM.
    reg  [23:0] event_head;
    reg         event_ready;
    wire        event_take;

    always @(posedge clk) begin
        if (rst) begin
            event_ready <= 1'b0;
        end else if (event_pop) begin
            event_head  <= event_memory[event_read_pointer];
            event_ready <= 1'b1;
        end else if (event_take) begin
            event_ready <= 1'b0;
        end
    end

    // Put stage
    //
    // A record with a written bit produces that bit, the outstanding bits as
    // its complement and then its literal bits. The outstanding count is kept
    // as eight-bit groups plus a remainder, so a record goes out in one chunk
    // when there are no whole groups and the rest fits. Otherwise the bit and
    // the remainder go first, then one group a cycle, then the literal.
    localparam PUT_IDLE  = 3'd0;
    localparam PUT_RUN   = 3'd1;
    localparam PUT_RAW   = 3'd2;
    localparam PUT_ALIGN = 3'd3;
    localparam PUT_FLUSH = 3'd4;

    reg  [2:0]  put_state;
    reg  [16:0] outstanding_groups;
    reg  [2:0]  outstanding_rest;
    reg         outstanding_grouped;
    reg         first_bit;
    reg         run_bit;
    reg  [6:0]  run_literal;
    reg  [2:0]  run_literal_length;
    reg         run_flush;
    reg         run_final;
    reg  [1:0]  run_flush_bits;
    reg         align_fill;
    reg  [7:0]  raw_low;

    reg         chunk_valid;
    reg  [7:0]  chunk_bits;
    reg  [3:0]  chunk_length;
    reg         chunk_end;
    wire        packer_ready;
    reg  [3:0]  packer_count;

    wire [1:0]  head_kind     = event_head[23:22];
    wire        head_emit     = event_head[21];
    wire [2:0]  head_trailing = event_head[9:7];
    wire        head_flush    = event_head[2];
    wire        put_idle      = put_state == PUT_IDLE;
    wire        put_advance   = !chunk_valid || packer_ready;
    wire [3:0]  rest_sum      = {1'b0, outstanding_rest} + {1'b0, head_trailing};

    // the written bit with the outstanding remainder, and the literal after it
    reg         lead_bit;
    reg  [3:0]  lead_length;
    reg  [7:0]  lead_bits;
    reg  [4:0]  whole_length;
    reg  [7:0]  whole_bits;

    always @(*) begin
        lead_bit     = (put_state == PUT_FLUSH) ? run_flush_bits[1] : event_head[20];
        lead_length  = {3'd0, !first_bit} + {1'b0, outstanding_rest};
        lead_bits    = (first_bit ? {8{!lead_bit}} : {lead_bit, {7{!lead_bit}}}) & ~(8'hFF >> lead_length);
        whole_length = {1'b0, lead_length} + {2'd0, event_head[12:10]};
        whole_bits   = lead_bits | (({event_head[19:13], 1'b0} >> lead_length) & ~(8'hFF >> whole_length));
    end

    // A raw field of more than eight bits goes out as its high part, then
    // its low byte. Either first chunk is left aligned by the same shift,
    // because 16 - n and 8 - n agree in their low three bits. The packer
    // overwrites whatever a chunk carries past its length.
    wire        raw_long  = event_head[20:16] > 5'd8;
    wire [2:0]  raw_shift = 3'd0 - event_head[18:16];
    wire [7:0]  raw_first = (raw_long ? event_head[15:8] : event_head[7:0]) << raw_shift;

    assign event_take = event_ready && put_idle && put_advance;
    assign event_pop  = event_count != 5'd0 && (!event_ready || event_take);

    always @(posedge clk) begin
        if (rst) begin
            put_state           <= PUT_IDLE;
            outstanding_groups  <= 17'd0;
            outstanding_rest    <= 3'd0;
            outstanding_grouped <= 1'b0;
            first_bit           <= 1'b1;
            chunk_valid         <= 1'b0;
            chunk_end           <= 1'b0;
            run_final           <= 1'b0;
        end else begin
            if (chunk_valid && packer_ready)
                chunk_valid <= 1'b0;

            if (put_advance) begin
                chunk_end <= 1'b0;
                case (put_state)
                    PUT_IDLE: if (event_ready) begin
                        case (head_kind)
                            EV_BINS: begin
                                if (head_emit) begin
                                    chunk_valid         <= 1'b1;
                                    first_bit           <= 1'b0;
                                    outstanding_grouped <= 1'b0;
                                    outstanding_rest    <= head_trailing;
                                    if (!outstanding_grouped && !head_flush && whole_length <= 5'd8) begin
                                        chunk_bits   <= whole_bits;
                                        chunk_length <= whole_length[3:0];
                                    end else begin
                                        chunk_bits         <= lead_bits;
                                        chunk_length       <= lead_length;
                                        run_bit            <= event_head[20];
                                        run_literal        <= event_head[19:13];
                                        run_literal_length <= event_head[12:10];
                                        run_flush          <= head_flush;
                                        run_flush_bits     <= event_head[1:0];
                                        put_state          <= PUT_RUN;
                                    end
                                end else begin
                                    outstanding_rest <= rest_sum[2:0];
                                    if (rest_sum[3]) begin
                                        outstanding_groups  <= outstanding_groups + 17'd1;
                                        outstanding_grouped <= 1'b1;
                                    end
                                    if (head_flush) begin
                                        run_flush_bits <= event_head[1:0];
                                        put_state      <= PUT_FLUSH;
                                    end
                                end
                            end
                            EV_RAW: begin
                                chunk_valid <= 1'b1;
                                chunk_bits  <= raw_first;
                                if (raw_long) begin
                                    chunk_length <= event_head[19:16] - 4'd8;
                                    raw_low      <= event_head[7:0];
                                    put_state    <= PUT_RAW;
                                end else begin
                                    chunk_length <= event_head[19:16];
                                end
                            end
                            default: begin
                                align_fill <= 1'b1;
                                put_state  <= PUT_ALIGN;
                            end
                        endcase
                    end

                    PUT_RUN: begin
                        chunk_valid <= 1'b1;
                        if (outstanding_groups != 17'd0) begin
                            chunk_bits         <= {8{!run_bit}};
                            chunk_length       <= 4'd8;
                            outstanding_groups <= outstanding_groups - 17'd1;
                        end else begin
                            chunk_bits   <= {run_literal, 1'b0};
                            chunk_length <= {1'b0, run_literal_length};
                            if (run_final) begin
                                // the stop bit is out; fill the byte with zeros
                                align_fill <= 1'b0;
                                put_state  <= PUT_ALIGN;
                            end else if (run_flush) begin
                                put_state  <= PUT_FLUSH;
                            end else begin
                                put_state  <= PUT_IDLE;
                            end
                        end
                    end

                    // The flush writes the low's top bit as a put, then the
                    // bit below it and the stop bit.
                    PUT_FLUSH: begin
                        chunk_valid         <= 1'b1;
                        chunk_bits          <= lead_bits;
                        chunk_length        <= lead_length;
                        first_bit           <= 1'b0;
                        outstanding_grouped <= 1'b0;
                        outstanding_rest    <= 3'd0;
                        run_bit             <= run_flush_bits[1];
                        run_literal         <= {run_flush_bits[0], 6'b100000};
                        run_literal_length  <= 3'd2;
                        run_final           <= 1'b1;
                        put_state           <= PUT_RUN;
                    end

                    PUT_RAW: begin
                        chunk_valid  <= 1'b1;
                        chunk_bits   <= raw_low;
                        chunk_length <= 4'd8;
                        put_state    <= PUT_IDLE;
                    end

                    // The fill length comes from the packer count, so it waits
                    // until every earlier chunk has been taken.
                    PUT_ALIGN: if (!chunk_valid) begin
                        chunk_valid  <= 1'b1;
                        chunk_bits   <= align_fill ? 8'hFF : 8'h00;
                        chunk_length <= {1'b0, 3'd0 - packer_count[2:0]};
                        chunk_end    <= !align_fill;
                        run_final    <= 1'b0;
                        if (align_fill) begin
                            outstanding_groups  <= 17'd0;
                            outstanding_grouped <= 1'b0;
                            outstanding_rest    <= 3'd0;
                            first_bit           <= 1'b1;
                        end
                        put_state <= PUT_IDLE;
                    end

                    default: put_state <= PUT_IDLE;
                endcase
            end
        end
    end

    // Packer and byte FIFO
    reg  [14:0] packer_bits;
    reg  [8:0]  byte_memory [0:7];
    reg  [2:0]  byte_write_pointer, byte_read_pointer;
    reg  [3:0]  byte_count;
    reg         byte_space;
    wire        byte_push = packer_count >= 4'd8 && byte_space;
    reg         end_pending;
    wire        end_push = end_pending && packer_count == 4'd0 && byte_space && !byte_push;
    wire        byte_pop;

    assign packer_ready = !end_pending && (packer_count < 4'd8 || byte_push);

    always @(posedge clk) begin
        if (rst) begin
            packer_count <= 4'd0;
            end_pending  <= 1'b0;
        end else begin
            packer_count <= packer_count - (byte_push ? 4'd8 : 4'd0)
                          + ((chunk_valid && packer_ready) ? chunk_length : 4'd0);
            if (chunk_valid && packer_ready && chunk_end)
                end_pending <= 1'b1;
            else if (end_push)
                end_pending <= 1'b0;
        end
        if (chunk_valid && packer_ready)
            packer_bits <= ((byte_push ? {packer_bits[6:0], 8'd0} : packer_bits)
                            & ~(15'h7FFF >> (byte_push ? packer_count - 4'd8 : packer_count)))
                         | ({chunk_bits, 7'd0} >> (byte_push ? packer_count - 4'd8 : packer_count));
        else if (byte_push)
            packer_bits <= {packer_bits[6:0], 8'd0};
    end

    always @(posedge clk) begin
        if (byte_push)
            byte_memory[byte_write_pointer] <= {1'b0, packer_bits[14:7]};
        else if (end_push)
            byte_memory[byte_write_pointer] <= 9'h100;
    end

    always @(posedge clk) begin
        if (rst) begin
            byte_write_pointer <= 3'd0;
            byte_read_pointer  <= 3'd0;
            byte_count         <= 4'd0;
            byte_space         <= 1'b0;
        end else begin
            if (byte_push || end_push)
                byte_write_pointer <= byte_write_pointer + 3'd1;
            if (byte_pop)
                byte_read_pointer <= byte_read_pointer + 3'd1;
            byte_count <= byte_count + {3'd0, byte_push || end_push} - {3'd0, byte_pop};
            byte_space <= byte_count + {3'd0, byte_push || end_push} - {3'd0, byte_pop} <= 4'd6;
        end
    end

    // CRC-32 and output
    wire [8:0]  byte_head = byte_memory[byte_read_pointer];
    reg  [31:0] crc;
    reg  [2:0]  crc_index;
    reg  [31:0] crc_next;
    integer     crc_bit;

    always @(*) begin
        crc_next = crc ^ {24'd0, byte_head[7:0]};
        for (crc_bit = 0; crc_bit < 8; crc_bit = crc_bit + 1)
            crc_next = (crc_next >> 1) ^ (crc_next[0] ? 32'hEDB88320 : 32'd0);
    end

    wire        out_is_crc = byte_count != 4'd0 && byte_head[8];
    assign byte_valid = byte_count != 4'd0;
    assign byte_data  = out_is_crc ? ~crc[8*crc_index[1:0] +: 8] : byte_head[7:0];
    assign byte_last  = out_is_crc && crc_index == 3'd3;
    assign byte_pop   = byte_valid && byte_ready && (!out_is_crc || crc_index == 3'd3);

    always @(posedge clk) begin
        if (rst) begin
            crc       <= 32'hFFFFFFFF;
            crc_index <= 3'd0;
        end else if (byte_valid && byte_ready) begin
            if (!out_is_crc) begin
                crc <= crc_next;
            end else if (crc_index == 3'd3) begin
                crc       <= 32'hFFFFFFFF;
                crc_index <= 3'd0;
            end else begin
                crc_index <= crc_index + 3'd1;
            end
        end
    end

    assign idle = !init_busy && !b_valid && !m_valid && !t_valid && !r_valid && !l_valid && !e_valid && !event_push &&
                  event_count == 5'd0 && !event_ready && put_idle && !chunk_valid &&
                  packer_count == 4'd0 && !end_pending && byte_count == 4'd0;

endmodule
