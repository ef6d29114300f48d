// Testbench of mosaic_assembler
`timescale 1ns / 1fs

module tb_mosaic_assembler;

    reg clk_lane = 1'b0;
    reg clk_sys  = 1'b0;
    reg lane_rst = 1'b1;
    reg sys_rst  = 1'b1;

    always #5.5556 clk_lane = !clk_lane;
    always #4      clk_sys  = !clk_sys;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*80-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, message);
            end
        end
    endtask

    localparam [47:0] SRC_MAC  = 48'h02_00_5E_AA_00_01;
    localparam [31:0] SRC_IP   = 32'hC0_A8_0B_01;
    localparam [15:0] SRC_UDP  = 16'd6100;
    localparam [47:0] DEST_MAC = 48'h02_00_5E_BB_00_02;
    localparam [31:0] DEST_IP  = 32'hC0_A8_0B_20;
    localparam [15:0] DEST_UDP = 16'd5006;
    localparam [7:0]  STREAM   = 8'h81;

    // fragment content
    function integer payload_length;
        input integer source;
        input integer index;
        integer value;
        begin
            value = (source * 389 + index * 577) % 1400 + 1;
            if (index == 0)
                value = source == 0 ? 1 : 1400;
            if (index == 1)
                value = source == 0 ? 4 : 1399;
            payload_length = value;
        end
    endfunction

    function integer nal_offset;
        input integer source;
        input integer index;
        integer k;
        begin
            nal_offset = 0;
            for (k = index - index % 3; k < index; k = k + 1)
                nal_offset = nal_offset + payload_length(source, k);
        end
    endfunction

    function is_last;
        input integer index;
        begin
            is_last = index % 3 == 2;
        end
    endfunction

    function [7:0] payload_byte;
        input integer source;
        input integer index;
        input integer position;
        begin
            payload_byte = (position * 3 + index * 17 + source * 71 + (position >> 8)) & 8'hFF;
        end
    endfunction

    // The header unit's input sends one SPS of three fragments from
    // sps_index on, and picture headers otherwise.
    integer sps_index = -1;

    function [4:0] fragment_type;
        input integer source;
        input integer index;
        begin
            if (source != 6)
                fragment_type = 5'd1;
            else if (sps_index >= 0 && index >= sps_index && index < sps_index + 3)
                fragment_type = 5'd7;
            else
                fragment_type = 5'd9;
        end
    endfunction

    function [31:0] fragment_word;
        input integer source;
        input integer index;
        input integer word;
        integer length;
        integer position;
        begin
            length = payload_length(source, index);
            case (word)
                0: fragment_word = {is_last(index), 1'b0, fragment_type(source, index), 9'd0,
                                    source[3:0] * 16'd1000 + index[15:0]};
                1: fragment_word = {16'd50 + index[15:0] / 16'd3, 5'd0, length[10:0]};
                2: fragment_word = nal_offset(source, index);
                3: fragment_word = is_last(index) ? nal_offset(source, index) + length : 0;
                default: begin
                    position = 4 * (word - 4);
                    fragment_word = {payload_byte(source, index, position),
                                     position + 1 < length ? payload_byte(source, index, position + 1) : 8'h00,
                                     position + 2 < length ? payload_byte(source, index, position + 2) : 8'h00,
                                     position + 3 < length ? payload_byte(source, index, position + 3) : 8'h00};
                end
            endcase
        end
    endfunction

    // seven fragment sources
    reg  [6:0]      frag_valid;
    wire [6:0]      frag_ready;
    reg  [7*32-1:0] frag_data;
    reg  [6:0]      frag_last;

    integer sent   [0:6];
    integer limit  [0:6];
    integer word   [0:6];
    reg     bubble [0:6];
    reg     bubbles_on = 1'b0;
    integer seed = 5;
    integer k;

    function integer fragment_words;
        input integer source;
        input integer index;
        begin
            fragment_words = 4 + (payload_length(source, index) + 3) / 4;
        end
    endfunction

    always @(*) begin
        for (k = 0; k < 7; k = k + 1) begin
            frag_valid[k] = sent[k] < limit[k] && !bubble[k];
            frag_data[k*32 +: 32] = fragment_word(k, sent[k], word[k]);
            frag_last[k] = word[k] == fragment_words(k, sent[k]) - 1;
        end
    end

    always @(posedge clk_lane) begin
        for (k = 0; k < 7; k = k + 1) begin
            bubble[k] <= bubbles_on && ($unsigned($random(seed)) % 100) < 20;
            if (lane_rst) begin
                if (word[k] != 0) begin
                    word[k] <= 0;
                    sent[k] <= sent[k] + 1;
                end
            end else if (frag_valid[k] && frag_ready[k]) begin
                if (frag_last[k]) begin
                    word[k] <= 0;
                    sent[k] <= sent[k] + 1;
                end else begin
                    word[k] <= word[k] + 1;
                end
            end
        end
    end

    // DUT and frame sink

    wire       tx_valid;
    reg        tx_ready = 1'b1;
    reg        ready_random = 1'b0;
    reg        hold_output = 1'b0;
    wire       idr_request;
    wire [7:0] tx_data;
    wire       tx_last;

    mosaic_assembler dut (
        .clk_lane(clk_lane), .lane_rst(lane_rst),
        .frag_valid(frag_valid), .frag_ready(frag_ready), .frag_data(frag_data), .frag_last(frag_last),
        .cfg_src_mac(SRC_MAC), .cfg_src_ip(SRC_IP), .cfg_src_udp(SRC_UDP),
        .cfg_dest_mac(DEST_MAC), .cfg_dest_ip(DEST_IP), .cfg_dest_udp(DEST_UDP), .cfg_stream(STREAM),
        .clk_sys(clk_sys), .sys_rst(sys_rst),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .idr_request(idr_request)
    );

    always @(posedge clk_sys)
        tx_ready <= !hold_output && (!ready_random || ($unsigned($random(seed)) % 100) < 60);

    reg [7:0] frame [0:2047];
    integer   frame_length = 0;
    integer   frames = 0;
    integer   bubbles_seen = 0;
    integer   expect_sequence = 0;
    integer   next_index [0:6];
    reg       allow_skip = 1'b0;
    integer   last_source = -1;
    integer   alternations = 0;
    reg       count_alternations = 1'b0;
    reg       awaiting_sps = 1'b0;

    function [15:0] get16;
        input integer position;
        begin
            get16 = {frame[position], frame[position + 1]};
        end
    endfunction

    function [31:0] get32;
        input integer position;
        begin
            get32 = {get16(position), get16(position + 2)};
        end
    endfunction

    integer    source;
    integer    index;
    integer    length;
    integer    p;
    reg [19:0] sum;
    reg        good;
    reg        payload_same;

    task check_frame;
        begin
            good = 1'b1;
            length = get16(52);
            source = get16(50) / 1000;
            index  = get16(50) % 1000;
            good = good && {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == DEST_MAC;
            good = good && {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} == SRC_MAC;
            good = good && get16(12) == 16'h0800 && frame[14] == 8'h45 && frame[15] == 8'h00;
            good = good && get16(16) == frame_length - 14 && get16(20) == 16'h4000;
            good = good && frame[22] == 8'd64 && frame[23] == 8'd17;
            good = good && get32(26) == SRC_IP && get32(30) == DEST_IP;
            sum = 0;
            for (p = 14; p < 34; p = p + 2)
                sum = sum + get16(p);
            sum = sum[15:0] + sum[19:16];
            sum = sum[15:0] + sum[19:16];
            check(sum[15:0] == 16'hFFFF, "IPv4 header checksum");
            good = good && get16(34) == SRC_UDP && get16(36) == DEST_UDP;
            good = good && get16(38) == frame_length - 34 && get16(40) == 16'h0000;
            check(good, "Ethernet, IPv4 and UDP headers");

            good = source < 7 && (index == next_index[source] || (allow_skip && index > next_index[source]));
            check(good, "fragment order within an input");
            if (source < 7) begin
                good = frame[42] == {4'd1, is_last(index), is_last(index), 2'b00};
                good = good && frame[43] == STREAM && get16(44) == expect_sequence[15:0];
                good = good && get16(46) == 16'd50 + index / 3;
                good = good && frame[48] == fragment_type(source, index) && frame[49] == 8'd0;
                good = good && length == payload_length(source, index) && frame_length == 62 + length;
                good = good && get32(54) == (is_last(index) ? nal_offset(source, index) + length : 0);
                good = good && get32(58) == nal_offset(source, index);
                check(good, "fragment header");
                payload_same = 1'b1;
                for (p = 0; p < length && p < 1400; p = p + 1)
                    if (frame[62 + p] !== payload_byte(source, index, p))
                        payload_same = 1'b0;
                check(payload_same, "payload bytes");
                next_index[source] = index + 1;
                if (count_alternations && last_source >= 0 && source != last_source)
                    alternations = alternations + 1;
                last_source = source;
            end
            if (awaiting_sps)
                check(source == 6 && index == sps_index, "first frame after a clk_sys reset is the SPS");
            awaiting_sps = 1'b0;
            expect_sequence = expect_sequence + 1;
            frames = frames + 1;
        end
    endtask

    reg in_frame = 1'b0;

    always @(posedge clk_sys) begin
        if (sys_rst) begin
            frame_length = 0;
            in_frame = 1'b0;
        end else begin
            if (in_frame && tx_ready && !tx_valid)
                bubbles_seen = bubbles_seen + 1;
            if (tx_valid && tx_ready) begin
                frame[frame_length] = tx_data;
                frame_length = frame_length + 1;
                in_frame = !tx_last;
                if (tx_last) begin
                    check_frame;
                    frame_length = 0;
                end
            end
        end
    end

    // After a clk_sys reset every fragment is dropped until the first
    // fragment of an SPS. idr_request is watched against that, with four
    // clk_lane cycles for the synchronizer and two after the SPS fragment.
    // While dropping, no input may wait longer than a normal take leaves it
    // waiting, which is the grant cycle and the 16 header words built
    // between a fragment's header and its payload.
    localparam SYNC_CYCLES = 4;
    localparam TAKE_GAP    = 18;

    reg     watch_drop  = 1'b0;
    reg     reset_seen  = 1'b0;
    reg     sps_started = 1'b0;
    reg     sps_taken   = 1'b0;
    integer cycles_after_reset = 0;
    integer cycles_after_sps   = 0;
    integer idr_wrong     = 0;
    integer stall_run     = 0;
    integer longest_stall = 0;
    integer first_passed [0:6];
    integer watched;

    always @(posedge clk_lane)
        if (watch_drop) begin
            if (reset_seen)
                cycles_after_reset = cycles_after_reset + 1;
            if (sps_taken)
                cycles_after_sps = cycles_after_sps + 1;

            if (!reset_seen || (sps_taken && cycles_after_sps > 2))
                idr_wrong = idr_wrong + (idr_request !== 1'b0);
            else if (!sps_started && cycles_after_reset > SYNC_CYCLES)
                idr_wrong = idr_wrong + (idr_request !== 1'b1);

            if (reset_seen && !sps_started) begin
                stall_run = |frag_valid && !(|(frag_valid & frag_ready)) ? stall_run + 1 : 0;
                if (stall_run > longest_stall)
                    longest_stall = stall_run;
            end

            // the SPS fragment of the header unit's input
            if (frag_valid[6] && frag_ready[6] && sent[6] == sps_index) begin
                if (word[6] == 0) begin
                    sps_started <= 1'b1;
                    for (watched = 0; watched < 6; watched = watched + 1)
                        first_passed[watched] = sent[watched];
                end
                if (frag_last[6])
                    sps_taken <= 1'b1;
            end
        end

    function all_taken;
        input dummy;
        integer input_index;
        begin
            all_taken = 1'b1;
            for (input_index = 0; input_index < 7; input_index = input_index + 1)
                if (sent[input_index] < limit[input_index])
                    all_taken = 1'b0;
        end
    endfunction

    task run_until;
        input integer frame_count;
        integer timeout;
        begin
            timeout = 0;
            while (frames < frame_count && timeout < 400000) begin
                @(posedge clk_sys);
                timeout = timeout + 1;
            end
            check(frames == frame_count, "expected number of frames");
        end
    endtask

    integer total;
    integer waited;
    integer expected_frames;

    initial begin
        for (k = 0; k < 7; k = k + 1) begin
            sent[k] = 0;
            limit[k] = 0;
            word[k] = 0;
            bubble[k] = 1'b0;
            next_index[k] = 0;
        end
        // clk_lane leaves reset after the synchronizer has seen clk_sys leave it
        repeat (30) @(posedge clk_sys);
        sys_rst = 1'b0;
        repeat (SYNC_CYCLES) @(posedge clk_lane);
        lane_rst <= 1'b0;
        @(posedge clk_lane);
        check(^{frag_ready, tx_valid, idr_request} !== 1'bx, "no unknown control output after reset");
        check(idr_request === 1'b0, "idr_request low after the clk_lane reset");

        // one lane, and no pause inside a frame
        limit[0] = 5;
        run_until(5);
        check(bubbles_seen == 0, "no gap inside a frame");

        // two lanes offering at once alternate
        @(posedge clk_lane);
        count_alternations = 1'b1;
        last_source = -1;
        limit[1] = 6;
        limit[4] = 6;
        run_until(17);
        count_alternations = 1'b0;
        check(alternations == 11, "two lanes at once take turns");

        // all seven inputs, with input bubbles and output stalls
        bubbles_on   = 1'b1;
        ready_random = 1'b1;
        for (k = 0; k < 7; k = k + 1)
            limit[k] = limit[k] + 4;
        run_until(45);
        bubbles_on   = 1'b0;
        ready_random = 1'b0;

        // clk_lane reset while fragments are moving
        allow_skip = 1'b1;
        limit[2] = limit[2] + 6;
        limit[3] = limit[3] + 6;
        wait (frames == 48);
        @(posedge clk_lane) lane_rst <= 1'b1;
        repeat (3) @(posedge clk_lane);
        lane_rst <= 1'b0;
        repeat (20000) @(posedge clk_sys);
        check(frames > 48 && frames <= 57, "frames after a clk_lane reset");
        total = frames;

        check(idr_request === 1'b0, "idr_request stays low through a clk_lane reset");

        // clk_sys reset while a frame goes out. The FIFO restarts empty, and
        // with the output held the inputs offer more than it holds, all of
        // it dropped.
        watch_drop = 1'b1;
        limit[5] = limit[5] + 6;
        wait (frames == total + 2 && in_frame);
        @(posedge clk_sys);
        reset_seen = 1'b1;
        awaiting_sps = 1'b1;
        hold_output = 1'b1;
        sys_rst = 1'b1;
        sps_index = (limit[6] + 5) / 3 * 3;
        limit[2] = limit[2] + 6;
        limit[3] = limit[3] + 6;
        limit[5] = limit[5] + 6;
        limit[6] = sps_index;
        repeat (20) @(posedge clk_sys);
        sys_rst = 1'b0;
        expect_sequence = 0;
        waited = 0;
        while (!all_taken(1'b0) && waited < 40000) begin
            @(posedge clk_lane);
            waited = waited + 1;
        end
        check(all_taken(1'b0), "every fragment taken while dropping, with the output held");
        check(longest_stall <= TAKE_GAP, "no input stalled beyond a normal take while dropping");
        $display("longest wait of an input while dropping: %0d clk_lane cycles", longest_stall);

        // The SPS is offered together with slices of four inputs. Whatever
        // is taken before it is dropped, everything after it goes out whole.
        total = frames;
        allow_skip = 1'b0;
        limit[6] = sps_index + 3;
        for (k = 0; k < 4; k = k + 1)
            limit[k] = limit[k] + 3;
        hold_output = 1'b0;
        waited = 0;
        while (!sps_started && waited < 40000) begin
            @(posedge clk_lane);
            waited = waited + 1;
        end
        check(sps_started, "SPS fragment taken");
        for (k = 0; k < 6; k = k + 1)
            next_index[k] = first_passed[k];
        next_index[6] = sps_index;
        expected_frames = total + 3;
        for (k = 0; k < 6; k = k + 1)
            expected_frames = expected_frames + limit[k] - first_passed[k];
        run_until(expected_frames);
        repeat (20) @(posedge clk_lane);
        check(idr_wrong == 0, "idr_request high from the clk_sys reset until the SPS fragment");
        watch_drop = 1'b0;

        // a clk_lane reset clears idr_request, and fragments pass again
        sys_rst = 1'b1;
        repeat (20) @(posedge clk_sys);
        sys_rst = 1'b0;
        expect_sequence = 0;
        repeat (2 * SYNC_CYCLES) @(posedge clk_lane);
        check(idr_request === 1'b1, "idr_request high after a clk_sys reset");
        @(posedge clk_lane) lane_rst <= 1'b1;
        repeat (3) @(posedge clk_lane);
        lane_rst <= 1'b0;
        repeat (2) @(posedge clk_lane);
        check(idr_request === 1'b0, "idr_request low after a clk_lane reset");
        total = frames;
        next_index[4] = sent[4];
        limit[4] = limit[4] + 3;
        run_until(total + 3);
        check(bubbles_seen == 0, "no gap inside a frame while the output is ready");

        $display("%0d frames", frames);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_mosaic_assembler failed");
        $finish;
    end

    initial begin
        #20000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_mosaic_assembler timed out");
    end

endmodule
