// Slice NAL input of the decode lane: CRC-32 check, prefetch FIFO and bit window.
// Words are taken as the SDRAM port delivers them, checked one byte per cycle
// and queued. The window shows the next 9 bits at the read position, which
// the consumer advances by one of two amounts chosen late in the cycle.

module dec_fetch (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [16:0] nal_length,
    output wire        fetch_done,
    output reg         crc_ok,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,

    output wire [11:0] bits,
    output wire        bits_ready,
    input  wire        take_enable,
    input  wire [3:0]  take_a,
    input  wire [3:0]  take_b,
    input  wire        take_select,
    output reg         last_bit,
    output wire [20:0] position,

    input  wire        drain,
    output wire        drain_done,
    output reg         drain_zero,
    input  wire        flush
);

    // word count
    reg  [16:0] length;
    reg  [15:0] words_in;
    wire [15:0] words_total = length[16:2] + (length[1:0] != 2'b00);
    wire        input_open = words_in != words_total;

    // CRC unit, one byte per cycle
    reg  [31:0] crc_word;
    reg  [1:0]  crc_byte;
    reg         crc_busy;
    reg  [16:0] byte_index;
    reg  [31:0] crc;
    reg  [31:0] crc_stored;

    wire [7:0]  byte_now = crc_word[31 - 8*crc_byte -: 8];
    wire [16:0] payload_bytes = length - 17'd4;

    function [31:0] crc_step;
        input [31:0] value;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = value ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
            crc_step = c;
        end
    endfunction

    // FIFO
    reg  [31:0] fifo [0:15];
    reg  [4:0]  fifo_write;
    reg  [4:0]  fifo_read;
    wire [4:0]  fifo_count = fifo_write - fifo_read;
    wire        fifo_empty = fifo_count == 5'd0;
    wire        fifo_full = fifo_count[4];
    wire [31:0] fifo_head = fifo[fifo_read[3:0]];

    assign in_ready = input_open && (!crc_busy || crc_byte == 2'd3) && !fifo_full && !start;
    wire   accept = in_valid && in_ready;
    assign fetch_done = !input_open && !crc_busy && !start;

    always @(posedge clk) begin
        if (accept)
            fifo[fifo_write[3:0]] <= in_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            length <= 17'd0;
            words_in <= 16'd0;
            crc_busy <= 1'b0;
            crc_ok <= 1'b0;
            fifo_write <= 5'd0;
        end else if (start) begin
            length <= nal_length;
            words_in <= 16'd0;
            crc_busy <= 1'b0;
            byte_index <= 17'd0;
            crc <= 32'hFFFFFFFF;
            crc_stored <= 32'd0;
            crc_ok <= 1'b0;
            fifo_write <= 5'd0;
        end else begin
            if (accept) begin
                words_in <= words_in + 16'd1;
                fifo_write <= fifo_write + 5'd1;
                crc_word <= in_data;
                crc_byte <= 2'd0;
                crc_busy <= 1'b1;
            end else if (crc_busy) begin
                crc_byte <= crc_byte + 2'd1;
                if (crc_byte == 2'd3)
                    crc_busy <= 1'b0;
            end

            if (crc_busy) begin
                byte_index <= byte_index + 17'd1;
                if (byte_index < payload_bytes)
                    crc <= crc_step(crc, byte_now);
                else if (byte_index < length)
                    crc_stored <= {byte_now, crc_stored[31:8]};
            end

            if (!input_open && !crc_busy)
                crc_ok <= (~crc == crc_stored);
        end
    end

    // Bit window over three words. The read pointer may run past the first
    // word, and the words move up one cycle later on a registered decision, so
    // the late amount taken only selects the new pointer and the next 9 bits.
    // Those bits are a register refreshed every cycle.
    reg  [31:0] word0;
    reg  [31:0] word1;
    reg  [31:0] word2;
    reg  [1:0]  word_count;
    reg  [5:0]  bit_pointer;
    reg  [15:0] word_index;
    reg  [8:0]  window;
    reg         window_ready;

    wire        feed_valid = !fifo_empty || !input_open;
    wire [31:0] feed_word = fifo_empty ? 32'd0 : fifo_head;

    assign bits = {window, 3'b000};
    assign bits_ready = window_ready;
    assign position = {word_index, 5'd0} + {15'd0, bit_pointer};

    // words move up once the first one is used
    wire        shift = bit_pointer[5] && word_count >= 2'd2;
    wire [5:0]  pointer_base = shift ? bit_pointer - 6'd32 : bit_pointer;
    wire [1:0]  count_base = shift ? word_count - 2'd1 : word_count;
    wire        fill = !flush && count_base != 2'd3 && feed_valid;
    wire        pop = !fifo_empty && (fill || flush);

    // 18 bits from the read position, and how many bits lie ahead of it
    wire [63:0] pair = bit_pointer[5] ? {word1, word2} : {word0, word1};
    wire [17:0] view;
    genvar v;
    generate
        for (v = 0; v < 18; v = v + 1) begin : view_bit
            assign view[17 - v] = pair[63 - v - bit_pointer[4:0]];
        end
    endgenerate
    wire [7:0]  ahead = {word_count, 5'd0} - {2'b00, bit_pointer};

    // Everything that depends on the amount taken is formed for each amount
    // 0..9 from registers, and the late amount only selects.
    wire [5:0]  pointer_after [0:9];
    wire [8:0]  window_after [0:9];
    wire [9:0]  ready_after;
    wire [9:0]  last_after;
    genvar n;
    generate
        for (n = 0; n <= 9; n = n + 1) begin : after
            assign pointer_after[n] = pointer_base + n;
            assign ready_after[n] = ahead >= 8'd9 + n;
            assign window_after[n] = view[17 - n -: 9];
            if (n == 0) begin : none
                assign last_after[n] = last_bit;
            end else begin : some
                assign last_after[n] = window[9 - n];
            end
        end
    endgenerate

    wire [5:0]  pointer_a = pointer_after[take_a];
    wire [5:0]  pointer_b = pointer_after[take_b];
    wire [8:0]  window_a = window_after[take_a];
    wire [8:0]  window_b = window_after[take_b];
    wire        ready_a = ready_after[take_a];
    wire        ready_b = ready_after[take_b];
    wire        last_a = last_after[take_a];
    wire        last_b = last_after[take_b];
    wire        ready_hold = ready_after[0];


    // drain: zero bits up to the end of the payload, whole words when aligned.
    // It acts every other cycle on a registered count of the bits left, which
    // keeps the end-of-payload arithmetic off the pointer path.
    wire [20:0] payload_end = {1'b0, payload_bytes, 3'b000};
    wire [20:0] remaining_now = payload_end - position;
    reg         rest_zero;
    reg         rest_word;
    reg         rest_last_word;
    reg         rest_last_bits;
    reg  [3:0]  drain_amount;
    reg         drain_settled;
    reg         drain_finished;
    wire        drain_act = drain && !drain_finished && drain_settled;
    wire        drain_word = drain_act && bit_pointer == 6'd0 && word_count != 2'd0 && rest_word;
    wire        drain_bits = drain_act && !drain_word && window_ready && !rest_zero;
    wire [8:0]  drain_mask = 9'h1FF << (4'd9 - drain_amount);
    assign drain_done = drain_finished;

    wire        use_drain = drain_bits;

    // register updates for each of the two amounts, so the late select is last
    wire [16:0] update_idle = use_drain ? {pointer_after[drain_amount], window_after[drain_amount],
                                           ready_after[drain_amount], last_bit}
                            : drain_word ? {pointer_base + 6'd32, window, 1'b0, last_bit}
                            : {pointer_base, view[17:9], ready_hold, last_bit};
    wire [16:0] update_a = take_enable ? {pointer_a, window_a, ready_a, last_a} : update_idle;
    wire [16:0] update_b = take_enable ? {pointer_b, window_b, ready_b, last_b} : update_idle;

    always @(posedge clk) begin
        if (rst) begin
            fifo_read <= 5'd0;
            word_count <= 2'd0;
            window_ready <= 1'b0;
        end else if (start) begin
            word_count <= 2'd0;
            bit_pointer <= 6'd0;
            word_index <= 16'd0;
            last_bit <= 1'b0;
            window_ready <= 1'b0;
            drain_finished <= 1'b0;
            drain_settled <= 1'b0;
            drain_zero <= 1'b1;
            fifo_read <= 5'd0;
        end else begin
            if (pop)
                fifo_read <= fifo_read + 5'd1;

            // words
            if (flush)
                word_count <= 2'd0;
            else begin
                if (shift) begin
                    word0 <= word1;
                    word1 <= word2;
                    word_index <= word_index + 16'd1;
                end
                case (count_base)
                    2'd0: word0 <= feed_word;
                    2'd1: word1 <= feed_word;
                    2'd2: word2 <= feed_word;
                    default: ;
                endcase
                word_count <= count_base + {1'b0, fill};
            end

            // pointer and window
            {bit_pointer, window, window_ready, last_bit} <= take_select ? update_b : update_a;
            if (use_drain && (window & drain_mask) != 9'd0)
                drain_zero <= 1'b0;
            if (use_drain && rest_last_bits)
                drain_finished <= 1'b1;
            if (drain_word && (bit_pointer[5] ? word1 : word0) != 32'd0)
                drain_zero <= 1'b0;
            if (drain_word && rest_last_word)
                drain_finished <= 1'b1;

            rest_zero <= remaining_now == 21'd0;
            rest_word <= remaining_now >= 21'd32;
            rest_last_word <= remaining_now == 21'd32;
            rest_last_bits <= remaining_now <= 21'd9;
            drain_amount <= (remaining_now >= 21'd9) ? 4'd9 : remaining_now[3:0];
            drain_settled <= drain && !drain_settled;
            if (drain_act && rest_zero)
                drain_finished <= 1'b1;

            if (flush)
                window_ready <= 1'b0;
        end
    end

endmodule
