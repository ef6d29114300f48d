// Row job queue against a reference queue: random jobs, lane stalls, cuts and one reset
`timescale 1ns / 1ps

module tb_header_jobs;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg          rst = 1'b1;
    reg          write = 1'b0;
    reg  [8:0]   write_address = 9'd0;
    reg  [35:0]  write_data = 36'd0;
    reg  [9:0]   published = 10'd0;
    wire [9:0]   read_pointer;
    reg          cut = 1'b0;
    reg  [9:0]   cut_end = 10'd0;
    wire [5:0]   job_valid;
    reg  [5:0]   job_ready = 6'd0;
    wire [191:0] job_data;
    wire [5:0]   job_last;
    wire [5:0]   job_cut;

    header_jobs dut (
        .clk(clk), .rst(rst),
        .write(write), .write_address(write_address), .write_data(write_data),
        .published(published), .read_pointer(read_pointer),
        .cut(cut), .cut_end(cut_end),
        .job_valid(job_valid), .job_ready(job_ready), .job_data(job_data), .job_last(job_last),
        .job_cut(job_cut)
    );

    localparam ROOM       = 384;
    localparam MAX_LENGTH = 134;
    localparam SHOWN      = 30;

    localparam HIGH   = 0;
    localparam STALL  = 1;
    localparam RANDOM = 2;
    localparam PULSE  = 3;

    integer passed = 0;
    integer failed = 0;

    // random numbers, the same sequence in every simulator
    reg [31:0] rng;
    function integer below;
        input integer limit;
        begin
            rng   = rng ^ (rng << 13);
            rng   = rng ^ (rng >> 17);
            rng   = rng ^ (rng << 5);
            below = rng % limit;
        end
    endfunction

    // reference queue, positions counted from the last reset without wrapping
    reg  [2:0]  ref_lane    [0:1023];
    reg  [31:0] ref_data    [0:1023];
    reg         ref_last    [0:1023];
    reg         ref_written [0:1023];
    integer     written_end;
    integer     written_prefix;
    integer     published_end;
    integer     taken_end;
    integer     cut_boundary;
    integer     cut_position;
    integer     read_side;
    integer     epoch_written;
    integer     written_now;

    // writer
    reg         job_active;
    integer     job_start;
    integer     job_length;
    integer     job_lane;
    integer     job_step;
    reg  [7:0]  order [0:MAX_LENGTH-1];
    integer     write_rate;
    integer     start_rate;
    integer     publish_lazy;
    integer     phase_left;
    integer     jobs_to_drain;
    reg         draining;
    reg         empty_cut_wanted;
    integer     resume_at;
    reg         finishing;

    // cut scheduling
    integer     burst_left;
    integer     burst_next;
    reg         armed;
    integer     armed_until;
    integer     last_cut_cycle;
    reg         publishing_seen;

    // reset in mid-traffic
    integer     reset_after;
    reg         reset_wanted;
    reg         reset_done;
    integer     reset_fire;
    integer     reset_left;
    integer     reset_cycles;
    reg         first_access;
    integer     lost_words;

    // lanes
    integer     lane_mode   [0:5];
    integer     lane_left   [0:5];
    integer     lane_rate   [0:5];

    // counts
    integer     cycle;
    integer     cycle_limit;
    integer     target_words;
    integer     total_written;
    integer     total_taken;
    integer     last_take_cycle;
    reg         stuck;
    integer     cuts;
    integer     cuts_empty;
    integer     cuts_waiting;
    integer     cuts_taken;
    integer     cuts_close;
    integer     cuts_unpublished;
    integer     cuts_publishing;
    integer     words_cut;
    integer     words_clear_after_cut;
    integer     same_cycle_set;
    integer     same_cycle_clear;
    integer     resets_with_cut;
    integer     words_after_reset;

    integer     seed;
    integer     i;
    integer     j;
    integer     k;
    integer     r;

    // ------------------------------------------------------------------
    // Reference queue

    task clear_queue;
        begin
            written_end    = 0;
            written_prefix = 0;
            published_end  = 0;
            taken_end      = 0;
            cut_boundary   = 0;
            cut_position   = 0;
            read_side      = 0;
            epoch_written  = 0;
            job_active     = 1'b0;
            draining       = 1'b0;
            armed          = 1'b0;
            burst_left     = 0;
            for (i = 0; i < 1024; i = i + 1)
                ref_written[i] = 1'b0;
        end
    endtask

    // one word taken by a lane at the coming edge
    task take;
        input integer lane;
        reg   [31:0] data;
        reg          last;
        reg          flag;
        reg          expect_cut;
        reg          either;
        integer      index;
        integer      early;
        begin
            data = job_data[lane*32 +: 32];
            last = job_last[lane];
            flag = job_cut[lane];
            if (taken_end >= published_end) begin
                failed = failed + 1;
                if (failed <= SHOWN)
                    $display("FAIL: cycle %0d lane %0d took %h with no published word left (position %0d)",
                             cycle, lane, data, taken_end);
            end else begin
                index = taken_end % 1024;

                // Cuts before this cycle decide the flag. A word taken in the cut cycle
                // itself may carry either value, because its transfer and the cut share
                // one edge.
                either     = 1'b0;
                expect_cut = 1'b0;
                if (taken_end < cut_boundary)
                    expect_cut = 1'b1;
                else if (cut && taken_end < cut_position)
                    either = 1'b1;
                if (either && flag)
                    same_cycle_set = same_cycle_set + 1;
                if (either && !flag)
                    same_cycle_clear = same_cycle_clear + 1;
                if (flag)
                    words_cut = words_cut + 1;
                if (!flag && cuts > 0)
                    words_clear_after_cut = words_clear_after_cut + 1;

                if (lane == ref_lane[index] && data == ref_data[index] && last == ref_last[index]
                    && (either || flag == expect_cut)) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= SHOWN) begin
                        $display("FAIL: cycle %0d position %0d: lane %0d data %h last %0d cut %0d, expected lane %0d data %h last %0d cut %0s",
                                 cycle, taken_end, lane, data, last, flag, ref_lane[index], ref_data[index],
                                 ref_last[index], either ? "either" : (expect_cut ? "1" : "0"));
                        early = -1;
                        for (j = taken_end + 1; j < published_end && early < 0; j = j + 1)
                            if (ref_data[j % 1024] == data)
                                early = j;
                        if (early >= 0)
                            $display("      the word is position %0d, out of order", early);
                    end
                end
                ref_written[index] = 1'b0;
                taken_end          = taken_end + 1;
                total_taken        = total_taken + 1;
                last_take_cycle    = cycle;
                if (reset_done)
                    words_after_reset = words_after_reset + 1;
            end
        end
    endtask

    // outputs seen just before the edge, so the transfers at that edge
    task check_cycle;
        integer lane;
        reg [9:0] offset;
        integer position;
        begin
            if (rst) begin
                if (reset_cycles > 1 && job_valid != 6'd0) begin
                    failed = failed + 1;
                    if (failed <= SHOWN)
                        $display("FAIL: cycle %0d job_valid %b in reset", cycle, job_valid);
                end
            end else begin
                // one lane at a time, and only the oldest published word
                if ((job_valid & (job_valid - 6'd1)) != 6'd0) begin
                    failed = failed + 1;
                    if (failed <= SHOWN)
                        $display("FAIL: cycle %0d job_valid %b on more than one lane", cycle, job_valid);
                end
                if (job_valid != 6'd0) begin
                    if (taken_end >= published_end) begin
                        failed = failed + 1;
                        if (failed <= SHOWN)
                            $display("FAIL: cycle %0d job_valid %b with no published word left", cycle, job_valid);
                    end else if (!job_valid[ref_lane[taken_end % 1024]]) begin
                        failed = failed + 1;
                        if (failed <= SHOWN)
                            $display("FAIL: cycle %0d job_valid %b, position %0d is for lane %0d", cycle,
                                     job_valid, taken_end, ref_lane[taken_end % 1024]);
                    end
                end

                // read side between the words taken and the words published, never backwards
                offset   = read_pointer - taken_end[9:0];
                position = offset[9] ? taken_end + offset - 1024 : taken_end + offset;
                if (position > published_end || position < read_side) begin
                    failed = failed + 1;
                    if (failed <= SHOWN)
                        $display("FAIL: cycle %0d read_pointer at %0d, was %0d, published %0d", cycle,
                                 position, read_side, published_end);
                end
                read_side = position;

                if (cut) begin
                    cuts = cuts + 1;
                    if (taken_end == written_end)
                        cuts_empty = cuts_empty + 1;
                    if ((job_valid & ~job_ready) != 6'd0)
                        cuts_waiting = cuts_waiting + 1;
                    if ((job_valid & job_ready) != 6'd0)
                        cuts_taken = cuts_taken + 1;
                    if (published_end < cut_position)
                        cuts_unpublished = cuts_unpublished + 1;
                    if (last_cut_cycle >= 0 && cycle - last_cut_cycle <= 8)
                        cuts_close = cuts_close + 1;
                    last_cut_cycle  = cycle;
                    publishing_seen = 1'b0;
                end

                for (lane = 0; lane < 6; lane = lane + 1)
                    if (job_valid[lane] && job_ready[lane])
                        take(lane);

                if (cut)
                    cut_boundary = cut_position;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Lanes

    task drive_lanes;
        integer lane;
        begin
            for (lane = 0; lane < 6; lane = lane + 1) begin
                if (lane_left[lane] == 0) begin
                    r = below(100);
                    if (r < 20 && lane_mode[lane] != STALL) begin
                        lane_mode[lane] = STALL;
                        lane_left[lane] = 100 + below(700);
                    end else if (r < 45) begin
                        lane_mode[lane] = HIGH;
                        lane_left[lane] = 50 + below(1500);
                    end else if (r < 85) begin
                        lane_mode[lane] = RANDOM;
                        lane_rate[lane] = 5 + below(90);
                        lane_left[lane] = 50 + below(1000);
                    end else begin
                        lane_mode[lane] = PULSE;
                        lane_rate[lane] = 2 + below(11);
                        lane_left[lane] = 50 + below(500);
                    end
                end
                lane_left[lane] = lane_left[lane] - 1;
                case (lane_mode[lane])
                    HIGH:    job_ready[lane] = 1'b1;
                    STALL:   job_ready[lane] = 1'b0;
                    RANDOM:  job_ready[lane] = below(100) < lane_rate[lane];
                    default: job_ready[lane] = cycle % lane_rate[lane] == 0;
                endcase
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Writer

    task start_job;
        begin
            job_active = 1'b1;
            job_start  = written_end;
            job_lane   = below(6);
            r          = below(8);
            if (r == 0)
                job_length = MAX_LENGTH;
            else if (r == 1)
                job_length = 6;
            else
                job_length = 2 + 4 * (1 + below(33));
            written_end = written_end + job_length;
            job_step    = 0;

            // First word, the other words in order and the second word last, as the
            // header unit writes a row. One job in four is written in random order.
            order[0] = 8'd0;
            for (k = 1; k < job_length - 1; k = k + 1)
                order[k] = k + 1;
            order[job_length - 1] = 8'd1;
            if (below(4) == 0)
                for (k = job_length - 1; k > 0; k = k - 1) begin
                    j        = below(k + 1);
                    r        = order[k];
                    order[k] = order[j];
                    order[j] = r;
                end

            if (jobs_to_drain > 0)
                jobs_to_drain = jobs_to_drain - 1;
        end
    endtask

    task write_word;
        integer position;
        integer index;
        reg [31:0] data;
        begin
            position    = job_start + order[job_step];
            index       = position % 1024;
            written_now = position;
            data[31:16] = below(65536);
            data[15:0]  = below(65536);
            ref_lane[index]    = job_lane;
            ref_data[index]    = data;
            ref_last[index]    = order[job_step] == job_length - 1;
            ref_written[index] = 1'b1;
            write         = 1'b1;
            write_address = position % 512;
            write_data    = {job_lane[2:0], ref_last[index], data};
            epoch_written = epoch_written + 1;
            total_written = total_written + 1;

            job_step = job_step + 1;
            if (job_step == job_length)
                job_active = 1'b0;
            while (written_prefix < written_end && ref_written[written_prefix % 1024])
                written_prefix = written_prefix + 1;
        end
    endtask

    task drive_writer;
        reg want_cut;
        integer published_before;
        begin
            // phase of write and publish rates
            if (phase_left == 0) begin
                write_rate   = 20 + below(81);
                start_rate   = 2 + below(99);
                publish_lazy = below(5) < 2;
                phase_left   = 200 + below(3000);
            end
            phase_left = phase_left - 1;

            // Cuts come only between jobs, as the header unit makes them. None comes
            // after the reset until a word has left, so that a cut from before the
            // reset that the queue kept would show.
            want_cut = 1'b0;
            if (!job_active && !first_access && !(reset_done && words_after_reset == 0)) begin
                if (burst_left > 0 && cycle >= burst_next)
                    want_cut = 1'b1;
                else if (draining && empty_cut_wanted && taken_end == written_end) begin
                    want_cut         = 1'b1;
                    empty_cut_wanted = 1'b0;
                end else if (reset_wanted && written_end - taken_end >= 8 && cut_boundary - taken_end < 8)
                    want_cut = 1'b1;
                else if (below(1200) == 0)
                    want_cut = 1'b1;
            end
            if (want_cut) begin
                cut          = 1'b1;
                cut_end      = written_end % 1024;
                cut_position = written_end;
                if (burst_left > 0)
                    burst_left = burst_left - 1;
                else if (below(3) == 0)
                    burst_left = 1 + below(3);
                if (burst_left > 0)
                    burst_next = cycle + 1 + below(6);
                if (reset_wanted)
                    reset_fire = cycle + 1 + below(4);
            end

            // a cut armed for the cycle in which a lane takes a word
            if (!armed && below(2000) == 0) begin
                armed       = 1'b1;
                armed_until = cycle + 400;
            end
            if (armed && cycle > armed_until)
                armed = 1'b0;

            // drain to an empty queue now and then
            if (!draining && jobs_to_drain == 0 && !job_active) begin
                draining         = 1'b1;
                empty_cut_wanted = below(3) != 0;
            end
            if (draining && !empty_cut_wanted && !cut && taken_end == written_end) begin
                draining      = 1'b0;
                resume_at     = cycle + below(30);
                jobs_to_drain = 10 + below(50);
            end

            // next job, when the read side leaves room for a whole one
            if (!cut && !job_active
                && (first_access || (!armed && !draining && !finishing && cycle >= resume_at
                                     && below(100) < start_rate))
                && written_end - read_side + MAX_LENGTH <= ROOM
                && written_end - taken_end + MAX_LENGTH <= 900)
                start_job;

            if (!cut && job_active && (job_step == 0 || below(100) < write_rate))
                write_word;

            // The word at the old published position must have been written in an
            // earlier cycle, because the queue may read it at the edge that sees the new
            // position. Later words may be written in the publish cycle, as the header
            // unit does with a row's second word.
            published_before = published_end;
            if (written_prefix > published_end && written_now != published_end) begin
                if (!publish_lazy && !job_active)
                    published_end = written_prefix;
                else if (publish_lazy && below(8) == 0)
                    published_end = published_end + 1 + below(written_prefix - published_end);
                else if ((draining || finishing) && !job_active && below(4) == 0)
                    published_end = written_prefix;
            end
            published = published_end % 1024;
            if (published_end != published_before && last_cut_cycle >= 0 && cycle - last_cut_cycle <= 3
                && !publishing_seen) begin
                cuts_publishing = cuts_publishing + 1;
                publishing_seen = 1'b1;
            end
        end
    endtask

    // inputs for the cycle, 1 ns after the edge
    task drive;
        begin
            cycle       = cycle + 1;
            write       = 1'b0;
            cut         = 1'b0;
            written_now = -1;

            if (!reset_done && !reset_wanted && total_written >= reset_after)
                reset_wanted = 1'b1;

            if (rst) begin
                reset_cycles = reset_cycles + 1;
                reset_left   = reset_left - 1;
                if (reset_left == 0) begin
                    rst          = 1'b0;
                    first_access = 1'b1;
                end
            end else if (reset_wanted && cycle >= reset_fire && cut_boundary - taken_end >= 8) begin
                // mid-traffic reset with more cut words in the queue than its output stage holds
                rst          = 1'b1;
                reset_wanted = 1'b0;
                reset_done   = 1'b1;
                reset_cycles = 1;
                reset_left   = 1 + below(16);
                resets_with_cut = resets_with_cut + 1;
                lost_words   = lost_words + epoch_written - taken_end;
                clear_queue;
                published    = 10'd0;
                cut_end      = 10'd0;
            end

            if (rst) begin
                job_ready = 6'd0;
            end else begin
                drive_lanes;
                drive_writer;
                if (first_access) begin
                    // the first cycle after the reset writes and publishes
                    if (!write) begin
                        failed = failed + 1;
                        $display("FAIL: cycle %0d no write in the first cycle after reset", cycle);
                    end
                    lane_mode[job_lane] = HIGH;
                    lane_left[job_lane] = 20;
                    first_access = 1'b0;
                end
            end
        end
    endtask

    // a cut in the same cycle as a lane takes a word
    task cut_on_take;
        begin
            if (armed && !rst && !cut && !write && !job_active && !(reset_done && words_after_reset == 0)
                && (job_valid & job_ready) != 6'd0) begin
                cut          = 1'b1;
                cut_end      = written_end % 1024;
                cut_position = written_end;
                armed        = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        seed = 1;
        r    = $value$plusargs("seed=%d", seed);
        target_words = 40000;
        r    = $value$plusargs("words=%d", target_words);
        rng = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
        if (rng == 32'd0)
            rng = 32'd1;
        for (i = 0; i < 16; i = i + 1)
            r = below(2);

        clear_queue;
        for (i = 0; i < 6; i = i + 1) begin
            lane_mode[i] = HIGH;
            lane_left[i] = 0;
            lane_rate[i] = 50;
        end
        write_rate       = 100;
        start_rate       = 100;
        publish_lazy     = 0;
        phase_left       = 0;
        jobs_to_drain    = 20;
        empty_cut_wanted = 1'b0;
        resume_at        = 0;
        finishing        = 1'b0;
        burst_left       = 0;
        burst_next       = 0;
        armed_until      = 0;
        last_cut_cycle   = -1;
        publishing_seen  = 1'b1;
        reset_after      = target_words / 3 + below(target_words / 3);
        reset_wanted     = 1'b0;
        reset_done       = 1'b0;
        reset_fire       = 0;
        reset_left       = 0;
        reset_cycles     = 0;
        first_access     = 1'b0;
        lost_words       = 0;
        cycle            = 0;
        cycle_limit      = 60 * target_words + 200000;
        total_written    = 0;
        total_taken      = 0;
        last_take_cycle  = 0;
        stuck            = 1'b0;
        cuts             = 0;
        cuts_empty       = 0;
        cuts_waiting     = 0;
        cuts_taken       = 0;
        cuts_close       = 0;
        cuts_unpublished = 0;
        cuts_publishing  = 0;
        words_cut        = 0;
        words_clear_after_cut = 0;
        same_cycle_set   = 0;
        same_cycle_clear = 0;
        resets_with_cut  = 0;
        words_after_reset = 0;

        // power-on reset, then traffic from the first cycle after it
        rst          = 1'b1;
        reset_left   = 5;
        reset_cycles = 0;

        while (!(finishing && !job_active && taken_end == written_end && published_end == written_end)
               && cycle < cycle_limit && !stuck) begin
            @(posedge clk);
            #1 drive;
            #1 cut_on_take;
            @(negedge clk);
            check_cycle;

            if (total_written - lost_words >= target_words && reset_done)
                finishing = 1'b1;
            if (taken_end >= published_end)
                last_take_cycle = cycle;
            if (taken_end < published_end && cycle - last_take_cycle > 6000) begin
                failed = failed + 1;
                $display("FAIL: cycle %0d no word taken for 6000 cycles, %0d published and waiting", cycle,
                         published_end - taken_end);
                stuck = 1'b1;
            end
        end
        if (cycle >= cycle_limit) begin
            failed = failed + 1;
            $display("FAIL: time-out after %0d cycles", cycle);
        end

        // quiet queue, nothing more may come out
        repeat (100) begin
            @(posedge clk);
            #1 cycle = cycle + 1;
            job_ready = 6'b111111;
            @(negedge clk);
            check_cycle;
        end

        // every word written leaves exactly once
        if (total_taken == total_written - lost_words && taken_end == epoch_written) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %0d words written, %0d lost in the reset, %0d taken", total_written, lost_words,
                     total_taken);
        end
        if (total_taken >= target_words) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %0d words checked, %0d expected", total_taken, target_words);
        end

        // every situation the checks are meant for did occur
        if (cuts_empty > 0 && cuts_waiting > 0 && cuts_taken > 0 && cuts_close > 0 && cuts_unpublished > 0
            && cuts_publishing > 0 && words_cut > 0 && words_clear_after_cut > 0 && resets_with_cut == 1
            && words_after_reset > 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: a cut or reset situation was not reached");
        end

        $display("seed %0d: %0d cycles, %0d words written, %0d lost in the reset, %0d taken", seed, cycle,
                 total_written, lost_words, total_taken);
        $display("cuts %0d: empty queue %0d, word waiting %0d, word taken %0d, close %0d, unpublished words %0d, publishing after %0d",
                 cuts, cuts_empty, cuts_waiting, cuts_taken, cuts_close, cuts_unpublished, cuts_publishing);
        $display("words cut %0d, clear after a cut %0d, taken in the cut cycle %0d set %0d clear, after the reset %0d",
                 words_cut, words_clear_after_cut, same_cycle_set, same_cycle_clear, words_after_reset);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "job queue testbench failed");
        $finish;
    end

endmodule
