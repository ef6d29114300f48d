// Header unit testbench: plays a model case's descriptors into the unit and checks its output
`timescale 1ns / 1ps

module tb_header_unit;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg          rst = 1'b1;
    reg          rst_keep = 1'b1;
    integer      cycle = 0;
    integer      passed = 0;
    integer      failed = 0;

    // ------------------------------------------------------------------
    // Unit under test

    wire         desc_ready;
    reg          desc_valid;
    reg  [74:0]  desc_data;
    wire         hdr_ready;
    reg          hdr_valid;
    reg  [7:0]   hdr_data;
    reg          hdr_last;
    reg          parser_flush = 1'b0;
    wire         release_valid;
    reg          release_ready;
    wire [3:0]   release_source;
    wire [20:0]  release_addr;
    wire [319:0] cfg_row_bit_limit;
    reg          layout_commit_req;
    wire         layout_commit_ack;
    reg  [1151:0] layout_shadow;
    reg  [31:0]  cfg_picture_period;
    reg  [31:0]  cfg_late_j;
    wire [5:0]   job_valid;
    reg  [5:0]   job_ready;
    wire [191:0] job_data;
    wire [5:0]   job_last;
    wire [5:0]   job_cut;
    reg  [5:0]   row_done;
    reg  [5:0]   seg_error_valid;
    reg  [23:0]  seg_error_source;
    wire [1:0]   mfrag_valid;
    reg  [1:0]   mfrag_ready = 2'b11;
    wire [63:0]  mfrag_data;
    wire [1:0]   mfrag_last;
    wire [47:0]  source_state;
    wire [255:0] source_last_picture;
    wire [15:0]  ev_late;
    wire [15:0]  ev_decode_error;
    wire [15:0]  ev_picture;

    header_unit dut (
        .clk(clk), .rst(rst), .rst_keep(rst_keep),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data), .hdr_last(hdr_last),
        .parser_flush(parser_flush), .idr_request(2'b00),
        .release_valid(release_valid), .release_ready(release_ready),
        .release_source(release_source), .release_addr(release_addr),
        .cfg_row_bit_limit(cfg_row_bit_limit),
        .layout_commit_req(layout_commit_req), .layout_commit_ack(layout_commit_ack),
        .layout_shadow(layout_shadow),
        .cfg_picture_period(cfg_picture_period), .cfg_late_j(cfg_late_j),
        .job_valid(job_valid), .job_ready(job_ready), .job_data(job_data), .job_last(job_last),
        .job_cut(job_cut),
        .row_done(row_done), .seg_error_valid(seg_error_valid), .seg_error_source(seg_error_source),
        .mfrag_valid(mfrag_valid), .mfrag_ready(mfrag_ready), .mfrag_data(mfrag_data),
        .mfrag_last(mfrag_last),
        .source_state(source_state), .source_last_picture(source_last_picture),
        .ev_late(ev_late), .ev_decode_error(ev_decode_error), .ev_picture(ev_picture)
    );

    task check;
        input       ok;
        input [8*80-1:0] what;
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Expected results, from make_stimulus.py

    localparam JOBS = 4096;
    localparam NALS = 256;

    integer      first_picture;
    integer      last_picture;
    integer      job_count = 0;
    reg  [2:0]   exp_lane    [0:JOBS-1];
    reg          exp_mosaic  [0:JOBS-1];
    reg  [7:0]   exp_y       [0:JOBS-1];
    reg  [15:0]  exp_picture [0:JOBS-1];
    reg          exp_idr     [0:JOBS-1];
    // a row has at most 33 segments (16 tiles and 17 gaps)
    localparam SEGMENTS = 64;
    reg  [6:0]   exp_segs    [0:JOBS-1];
    reg  [7:0]   exp_width   [0:JOBS-1];
    reg  [63:0]  exp_seg     [0:JOBS*SEGMENTS-1];
    reg  [63:0]  exp_param   [0:JOBS*SEGMENTS-1];
    reg          job_seen    [0:JOBS-1];

    integer      nal_count [0:1];
    reg  [15:0]  exp_nal_picture [0:2*NALS-1];
    reg  [4:0]   exp_nal_type    [0:2*NALS-1];
    integer      exp_nal_bytes   [0:2*NALS-1];
    reg  [2047:0] exp_nal_data   [0:2*NALS-1];

    integer      exp_late   [0:15];
    integer      exp_errors [0:15];
    integer      exp_pictures [0:15];
    integer      exp_state  [0:15];

    reg  [8*256-1:0] case_dir;
    integer      file;
    integer      status;
    reg  [8*8-1:0] tag;
    integer      a, b, c, d, e, f, h;
    reg  [2047:0] wide;
    integer      job;
    integer      segment;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL: no +case=DIR given");
            $fatal(1, "no case");
        end
        nal_count[0] = 0;
        nal_count[1] = 0;
        for (a = 0; a < JOBS; a = a + 1)
            job_seen[a] = 1'b0;
        file = $fopen({case_dir, "/expected.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s/expected.txt", case_dir);
            $fatal(1, "no expected results");
        end
        job = -1;
        while (!$feof(file)) begin
            tag = 0;
            status = $fscanf(file, "%s", tag);
            if (status == 1) begin
                if (tag == "F") begin
                    status = $fscanf(file, "%d %d", first_picture, last_picture);
                end else if (tag == "J") begin
                    status = $fscanf(file, "%d %d %d %d %d %d %d %d", a, b, c, d, e, f, h, wide);
                    exp_width[a] = wide[7:0];
                    job = a;
                    segment = 0;
                    exp_lane[a] = b[2:0];
                    exp_mosaic[a] = c[0];
                    exp_y[a] = d[7:0];
                    exp_picture[a] = e[15:0];
                    exp_idr[a] = f[0];
                    exp_segs[a] = h[6:0];
                    if (a + 1 > job_count)
                        job_count = a + 1;
                end else if (tag == "S") begin
                    status = $fscanf(file, "%h %h %h", wide, a, b);
                    if (segment < SEGMENTS) begin
                        exp_seg[job*SEGMENTS + segment]   = wide[63:0];
                        exp_param[job*SEGMENTS + segment] = {a[31:0], b[31:0]};
                    end
                    segment = segment + 1;
                end else if (tag == "N") begin
                    status = $fscanf(file, "%d %d %d %d %h", a, b, c, d, wide);
                    e = a * NALS + nal_count[a];
                    exp_nal_picture[e] = b[15:0];
                    exp_nal_type[e] = c[4:0];
                    exp_nal_bytes[e] = d;
                    exp_nal_data[e] = wide;
                    nal_count[a] = nal_count[a] + 1;
                end else if (tag == "C") begin
                    status = $fscanf(file, "%d %d %d %d %d", a, b, c, d, e);
                    exp_late[a] = b;
                    exp_errors[a] = c;
                    exp_pictures[a] = d;
                    exp_state[a] = e;
                end
            end
        end
        $fclose(file);
        $display("case %0s: pictures %0d..%0d, %0d jobs, %0d + %0d header NAL units", case_dir,
                 first_picture, last_picture, job_count, nal_count[0], nal_count[1]);
    end

    // ------------------------------------------------------------------
    // Stimulus: register writes, descriptors with their header bytes, lane errors

    localparam QUEUE = 8192;
    reg  [74:0]  desc_queue [0:QUEUE-1];
    integer      desc_bytes_at [0:QUEUE-1];
    integer      desc_in = 0;
    integer      desc_out = 0;
    reg  [8:0]   byte_queue [0:65535];
    integer      byte_in = 0;
    integer      byte_out = 0;

    reg  [31:0]  registers [0:4095];
    reg          pending = 1'b0;
    reg  [1:0]   pending_sync = 2'b00;
    reg  [2:0]   ack_sync = 3'b000;
    integer      refused = 0;
    integer      commits = 0;

    integer      error_rules = 0;
    reg  [3:0]   error_source_of [0:63];
    reg  [18:0]  error_addr_of   [0:63];

    integer      stim;
    integer      next_cycle;
    reg  [8*8-1:0] next_tag;
    reg  [74:0]  next_word;
    integer      next_count;
    reg  [4095:0] next_bytes;
    integer      end_cycle = -1;
    integer      reset_at = -1;
    integer      restart_at = -1;
    reg          cut_run = 1'b0;
    integer      cut_delay = 0;
    reg          trace = 1'b0;
    integer      n;

    // Ring restart, as after a clk_sys reset: from restart_at on, each source's ring
    // addresses start again at 0, and the parser forgets every release it had. Each
    // slice is then checked against the parser's room rule with the releases sent since.
    reg          ring_mode = 1'b0;
    reg          ring_based [0:15];
    reg  [20:0]  ring_base  [0:15];
    reg  [20:0]  parser_release [0:15];
    reg          parser_release_ok [0:15];
    integer      ring_overflows = 0;
    integer      restart_releases = 0;
    integer      restart_slices = 0;
    reg  [20:0]  ring_used;

    task ring_descriptor;
        reg [3:0] source;
        begin
            source = next_word[3:0];
            if (!ring_based[source]) begin
                ring_based[source] = 1'b1;
                ring_base[source]  = next_word[55:35];
            end
            next_word[55:35] = next_word[55:35] - ring_base[source];
            if (next_word[74:58] != 17'd0) begin
                restart_slices = restart_slices + 1;
                ring_used = parser_release_ok[source] ? next_word[55:35] - parser_release[source] :
                                                        next_word[55:35];
                if ({1'b0, ring_used} + {4'd0, (next_word[74:58] + 17'd3) & 17'h1FFFC} >= 22'h200000) begin
                    if (ring_overflows == 0)
                        $display("source %0d: slice at %h does not fit, ring released to %h", source,
                                 next_word[55:35], parser_release[source]);
                    ring_overflows = ring_overflows + 1;
                end
            end
        end
    endtask

    task read_event;
        reg more;
        begin
            more = 1'b1;
            while (more) begin
                more = 1'b0;
                next_tag = 0;
                status = $fscanf(stim, "%s", next_tag);
                if (status != 1) begin
                    next_tag = "T";
                    next_cycle = 0;
                end else if (next_tag == "W") begin
                    status = $fscanf(stim, "%d %h %h", next_cycle, a, b);
                    next_word = {a[42:0], b};
                end else if (next_tag == "D") begin
                    status = $fscanf(stim, "%d %h %d %h", next_cycle, next_word, next_count, next_bytes);
                end else if (next_tag == "L") begin
                    status = $fscanf(stim, "%d %h %h", next_cycle, a, b);
                    error_source_of[error_rules] = a[3:0];
                    error_addr_of[error_rules] = b[18:0];
                    error_rules = error_rules + 1;
                    more = 1'b1;
                end else if (next_tag == "T") begin
                    status = $fscanf(stim, "%d", next_cycle);
                end
            end
        end
    endtask

    initial begin
        for (n = 0; n < 4096; n = n + 1)
            registers[n] = 32'd0;
        registers[12'h008] = 32'd3000000;
        registers[12'h009] = 32'd450000;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        if (!$value$plusargs("restart_at=%d", restart_at))
            restart_at = -1;
        cut_run = $value$plusargs("cut=%d", cut_delay);
        trace = $test$plusargs("trace");
        #1;
        stim = $fopen({case_dir, "/stimulus.txt"}, "r");
        if (stim == 0) begin
            $display("FAIL: cannot open %0s/stimulus.txt", case_dir);
            $fatal(1, "no stimulus");
        end
        read_event;
    end

    // host register file as seen by the header unit
    always @(posedge clk) begin
        cycle <= cycle + 1;
        pending_sync <= {pending_sync[0], pending};
        ack_sync     <= {ack_sync[1:0], layout_commit_ack};
        if (ack_sync[2] != ack_sync[1] && pending) begin
            pending <= 1'b0;
            commits = commits + 1;
        end

        while (end_cycle < 0 && next_cycle <= cycle) begin
            if (next_tag == "W") begin
                a = next_word[43:32];
                if (a == 12'h07F) begin
                    if (next_word[0])
                        pending <= 1'b1;
                end else if (pending && ((a >= 12'h040 && a < 12'h044) || (a >= 12'h080 && a < 12'h0A0))) begin
                    refused = refused + 1;
                end else begin
                    registers[a] = next_word[31:0];
                end
            end else if (next_tag == "D") begin
                if (ring_mode && !next_word[5])
                    ring_descriptor;
                desc_queue[desc_in % QUEUE] = next_word;
                desc_bytes_at[desc_in % QUEUE] = byte_in;
                desc_in = desc_in + 1;
                for (n = 0; n < next_count; n = n + 1) begin
                    byte_queue[byte_in % 65536] = {n == next_count - 1,
                                                   next_bytes[(next_count - 1 - n)*8 +: 8]};
                    byte_in = byte_in + 1;
                end
            end else if (next_tag == "T") begin
                end_cycle = next_cycle;
            end
            if (end_cycle < 0)
                read_event;
        end
    end

    always @* begin
        layout_commit_req  = pending_sync[1];
        cfg_picture_period = registers[12'h008];
        cfg_late_j         = registers[12'h009];
        for (n = 0; n < 4; n = n + 1)
            layout_shadow[n*32 +: 32] = registers[12'h040 + n];
        for (n = 0; n < 32; n = n + 1)
            layout_shadow[(4 + n)*32 +: 32] = registers[12'h080 + n];
    end

    // descriptor and header byte queues
    always @* begin
        desc_valid = !rst && !parser_flush && desc_out != desc_in;
        desc_data  = desc_queue[desc_out % QUEUE];
        hdr_valid  = !rst && !parser_flush && byte_out != byte_in;
        {hdr_last, hdr_data} = byte_queue[byte_out % 65536];
    end

    // A cut, as by a clk_sys reset: cut_delay cycles after the header unit takes the
    // first header descriptor of picture 2 with 6 bytes or more, the rest of its bytes
    // are dropped and the FIFOs' read sides are held in reset for 4 cycles.
    reg          cut_mode = 1'b0;
    integer      cut_cycle = -1;
    integer      cut_end = 0;
    integer      cut_source = -1;
    integer      misaligned = 0;

    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            desc_out <= desc_out + 1;
            if (reset_at <= 0 && byte_out != desc_bytes_at[desc_out % QUEUE]) begin
                if (misaligned == 0)
                    $display("descriptor of source %0d type %0d taken with header byte %0d, its first is %0d",
                             desc_data[3:0], desc_data[10:6], byte_out, desc_bytes_at[desc_out % QUEUE]);
                misaligned = misaligned + 1;
            end
            if (cut_run && cut_cycle < 0 && desc_data[5] && desc_data[26:11] == 16'd2 &&
                    desc_data[74:58] >= 17'd6) begin
                cut_cycle  = cycle;
                cut_end    = desc_bytes_at[desc_out % QUEUE] + desc_data[74:58];
                cut_source = desc_data[3:0];
                $display("cut: header type %0d of source %0d at cycle %0d", desc_data[10:6], cut_source,
                         cycle);
            end
        end
        if (hdr_valid && hdr_ready)
            byte_out <= byte_out + 1;
        if (cut_cycle >= 0 && cycle == cut_cycle + cut_delay) begin
            parser_flush <= 1'b1;
            cut_mode     <= 1'b1;
            byte_out     <= cut_end;
        end
        if (cut_cycle >= 0 && cycle == cut_cycle + cut_delay + 4)
            parser_flush <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Lanes: take a job, work on it, report the row and any decode error

    localparam WORK = 300;
    localparam JOB_WORDS = 256;
    // a lane leaves this many cycles between two reports of failed segments
    localparam REPORT_SPACING = 13;
    integer      lane_phase [0:5];
    integer      lane_words [0:5];
    integer      lane_timer [0:5];
    integer      lane_start [0:5];
    reg  [31:0]  lane_job   [0:6*JOB_WORDS-1];
    integer      lane_errors [0:5];
    reg  [3:0]   lane_error_source [0:6*SEGMENTS-1];
    integer      k, m, s;
    integer      jobs_checked = 0;
    integer      job_errors = 0;
    integer      after_reset = 0;
    integer      idr_after_reset = 0;
    reg          in_reset_mode = 1'b0;

    // newest picture out before the reset; none may come out again after it
    reg          newest_ok = 1'b0;
    reg  [15:0]  newest_picture;
    integer      repeated_after_reset = 0;

    task picture_out;
        input [15:0] picture;
        begin
            if (!in_reset_mode) begin
                if (!newest_ok || $signed(picture - newest_picture) > 0)
                    newest_picture = picture;
                newest_ok = 1'b1;
            end else if (newest_ok && $signed(picture - newest_picture) <= 0) begin
                if (repeated_after_reset == 0)
                    $display("picture %0d out again after the clk_lane reset", picture);
                repeated_after_reset = repeated_after_reset + 1;
            end
        end
    endtask

    // outstanding kind-0 NAL units per source for the release check
    reg  [20:0]  outstanding_addr [0:16*64-1];
    reg          outstanding      [0:16*64-1];
    reg  [20:0]  released [0:15];
    reg          released_ok [0:15];
    integer      release_errors = 0;
    integer      releases = 0;

    task check_job;
        input integer lane;
        reg  [31:0] g;
        reg  [31:0] head;
        integer     segs;
        integer     i;
        reg  [63:0] want;
        reg  [63:0] got;
        reg         ok;
        reg  [7:0]  x;
        begin
            g    = lane_job[lane*JOB_WORDS];
            head = lane_job[lane*JOB_WORDS + 1];
            segs = (lane_words[lane] - 2) / 4;
            ok   = head[31:28] == 4'd0 && lane_words[lane] == 2 + 4 * segs && segs <= 33;

            // every job covers its row exactly, whatever the case
            x = 8'd0;
            for (i = 0; i < segs; i = i + 1) begin
                got = {lane_job[lane*JOB_WORDS + 3 + 4*i], lane_job[lane*JOB_WORDS + 2 + 4*i]};
                if (got[7:0] != x)
                    ok = 1'b0;
                x = got[7:0] + got[15:8];
            end
            if (g % 6 != lane)
                ok = 1'b0;
            picture_out(head[27:12]);

            if (in_reset_mode || ring_mode || cut_mode) begin
                after_reset = after_reset + 1;
                if (head[11] && head[10])
                    idr_after_reset = idr_after_reset + 1;
            end else if (g >= job_count || $signed(head[27:12] - last_picture[15:0]) > 0) begin
                // past the model's last picture
            end else begin
                jobs_checked = jobs_checked + 1;
                job_seen[g] = 1'b1;
                if (head[7:0] != exp_y[g] || head[8] != exp_mosaic[g] || head[27:12] != exp_picture[g] ||
                        head[10] != exp_idr[g] || head[9] != exp_idr[g] || head[11] != (exp_y[g] == 0) ||
                        segs != exp_segs[g] || exp_lane[g] != lane)
                    ok = 1'b0;
                for (i = 0; i < segs && i < SEGMENTS; i = i + 1) begin
                    got = {lane_job[lane*JOB_WORDS + 3 + 4*i], lane_job[lane*JOB_WORDS + 2 + 4*i]};
                    if (got != exp_seg[g*SEGMENTS + i] ||
                            {lane_job[lane*JOB_WORDS + 4 + 4*i], lane_job[lane*JOB_WORDS + 5 + 4*i]} !=
                            exp_param[g*SEGMENTS + i])
                        ok = 1'b0;
                end
                if (!ok) begin
                    job_errors = job_errors + 1;
                    $display("job %0d lane %0d: mosaic %0d y %0d picture %0d idr %0d, %0d segments", g, lane,
                             head[8], head[7:0], head[27:12], head[10], segs);
                    for (i = 0; i < segs && i < SEGMENTS; i = i + 1)
                        $display("    got  %h %h %h", {lane_job[lane*JOB_WORDS + 3 + 4*i], lane_job[lane*JOB_WORDS + 2 + 4*i]},
                                 lane_job[lane*JOB_WORDS + 4 + 4*i], lane_job[lane*JOB_WORDS + 5 + 4*i]);
                    $display("    expected mosaic %0d y %0d picture %0d idr %0d, %0d segments",
                             exp_mosaic[g], exp_y[g], exp_picture[g], exp_idr[g], exp_segs[g]);
                    for (i = 0; i < exp_segs[g] && i < SEGMENTS; i = i + 1)
                        $display("    want %h %h %h", exp_seg[g*SEGMENTS + i], exp_param[g*SEGMENTS + i][63:32],
                                 exp_param[g*SEGMENTS + i][31:0]);
                end
            end
            check(ok, "row job");
        end
    endtask

    integer      frag_stall = 0;

    always @(posedge clk) begin
        if (frag_stall > 0)
            frag_stall = frag_stall - 1;
        mfrag_ready <= frag_stall > 0 ? 2'b00 : 2'b11;
    end

    always @(posedge clk) begin
        row_done        <= 6'd0;
        seg_error_valid <= 6'd0;
        if (rst) begin
            for (k = 0; k < 6; k = k + 1) begin
                lane_phase[k] = 0;
                lane_words[k] = 0;
            end
            job_ready <= 6'd0;
        end else begin
            for (k = 0; k < 6; k = k + 1) begin
                if (lane_phase[k] == 0) begin
                    job_ready[k] <= 1'b1;
                    if (job_valid[k] && job_ready[k]) begin
                        if (trace)
                            $display("%0d lane %0d word %0d: %h last %0d", cycle, k, lane_words[k],
                                     job_data[k*32 +: 32], job_last[k]);
                        lane_job[k*JOB_WORDS + lane_words[k]] = job_data[k*32 +: 32];
                        lane_words[k] = lane_words[k] + 1;
                        if (job_last[k]) begin
                            job_ready[k] <= 1'b0;
                            check_job(k);
                            lane_errors[k] = 0;
                            for (m = 0; m < (lane_words[k] - 2) / 4; m = m + 1) begin
                                if (lane_job[k*JOB_WORDS + 2 + 4*m][17:16] == 2'd0) begin
                                    s = lane_job[k*JOB_WORDS + 2 + 4*m][21:18];
                                    for (a = 0; a < error_rules; a = a + 1)
                                        if (error_source_of[a] == s &&
                                                error_addr_of[a] == {lane_job[k*JOB_WORDS + 3 + 4*m][12:0],
                                                                     lane_job[k*JOB_WORDS + 2 + 4*m][31:26]}) begin
                                            lane_error_source[k*SEGMENTS + lane_errors[k]] = s;
                                            lane_errors[k] = lane_errors[k] + 1;
                                        end
                                    for (a = 0; a < 64; a = a + 1)
                                        if (!outstanding[s*64 + a]) begin
                                            outstanding[s*64 + a] = 1'b1;
                                            outstanding_addr[s*64 + a] = {lane_job[k*JOB_WORDS + 3 + 4*m][12:0],
                                                                          lane_job[k*JOB_WORDS + 2 + 4*m][31:24]};
                                            a = 64;
                                        end
                                end
                            end
                            lane_phase[k] = lane_errors[k] != 0 ? 2 : 1;
                            lane_timer[k] = WORK + (k * 37) % 101;
                            lane_start[k] = lane_timer[k];
                        end
                    end
                end else if (lane_phase[k] == 2) begin
                    // A job with failed segments is held until the next picture's headers
                    // come out, and the assemblers then hold those, so that the reports
                    // land while the engine is busy with the picture start.
                    job_ready[k] <= 1'b0;
                    lane_timer[k] = lane_timer[k] - 1;
                    if (mfrag_valid != 2'b00 || lane_timer[k] < -200000) begin
                        lane_phase[k] = 1;
                        lane_timer[k] = 8 + REPORT_SPACING * lane_errors[k];
                        lane_start[k] = lane_timer[k];
                        if (frag_stall < lane_timer[k] + 20)
                            frag_stall = lane_timer[k] + 20;
                    end
                end else begin
                    job_ready[k] <= 1'b0;
                    lane_timer[k] = lane_timer[k] - 1;
                    // One report per failed segment, in segment order, soon after the job was
                    // taken, while the engine is still busy with the rows behind it.
                    for (m = 0; m < lane_errors[k]; m = m + 1)
                        if (lane_timer[k] == lane_start[k] - 2 - REPORT_SPACING * m) begin
                            seg_error_valid[k] <= 1'b1;
                            seg_error_source[k*4 +: 4] <= lane_error_source[k*SEGMENTS + m];
                        end
                    if (lane_timer[k] == 0) begin
                        row_done[k] <= 1'b1;
                        for (m = 0; m < (lane_words[k] - 2) / 4; m = m + 1) begin
                            if (lane_job[k*JOB_WORDS + 2 + 4*m][17:16] == 2'd0) begin
                                s = lane_job[k*JOB_WORDS + 2 + 4*m][21:18];
                                for (a = 0; a < 64; a = a + 1)
                                    if (outstanding[s*64 + a] && outstanding_addr[s*64 + a] ==
                                            {lane_job[k*JOB_WORDS + 3 + 4*m][12:0], lane_job[k*JOB_WORDS + 2 + 4*m][31:24]}) begin
                                        outstanding[s*64 + a] = 1'b0;
                                        a = 64;
                                    end
                            end
                        end
                        lane_phase[k] = 0;
                        lane_words[k] = 0;
                    end
                end
            end
        end
    end

    // ring release: never past a slice that a lane still reads, never backwards
    always @(posedge clk) begin
        release_ready <= !rst && (cycle % 7 != 0) &&
                         !(restart_at > 0 && cycle >= restart_at && cycle < restart_at + 2000);
        if (ring_mode && release_valid && release_ready) begin
            restart_releases = restart_releases + 1;
            parser_release[release_source]    = release_addr;
            parser_release_ok[release_source] = 1'b1;
        end
        if (release_valid && release_ready && !in_reset_mode && !ring_mode) begin
            releases = releases + 1;
            s = release_source;
            for (a = 0; a < 64; a = a + 1)
                if (outstanding[s*64 + a] && release_addr > outstanding_addr[s*64 + a]) begin
                    release_errors = release_errors + 1;
                    $display("release of source %0d to %h passes %h, still read by a lane", s, release_addr,
                             outstanding_addr[s*64 + a]);
                end
            if (released_ok[s] && release_addr < released[s]) begin
                release_errors = release_errors + 1;
                $display("release of source %0d goes back from %h to %h", s, released[s], release_addr);
            end
            released[s]    = release_addr;
            released_ok[s] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Mosaic header fragments

    integer      frag_words [0:1];
    integer      frag_bytes [0:1];
    reg  [4:0]   frag_type  [0:1];
    reg  [15:0]  frag_picture [0:1];
    reg  [2047:0] frag_data [0:1];
    integer      nal_seen [0:1];
    integer      nal_errors = 0;
    integer      sps_after_reset = 0;

    always @(posedge clk) begin
        if (rst) begin
            frag_words[0] = 0;
            frag_words[1] = 0;
        end else begin
            for (m = 0; m < 2; m = m + 1) begin
                if (mfrag_valid[m] && mfrag_ready[m]) begin
                    if (frag_words[m] == 0) begin
                        frag_type[m] = mfrag_data[m*32 + 25 +: 5];
                        frag_data[m] = 2048'd0;
                    end else if (frag_words[m] == 1) begin
                        frag_picture[m] = mfrag_data[m*32 + 16 +: 16];
                        frag_bytes[m]   = mfrag_data[m*32 +: 11];
                    end else if (frag_words[m] >= 4) begin
                        frag_data[m] = {frag_data[m][2015:0], mfrag_data[m*32 +: 32]};
                    end
                    frag_words[m] = frag_words[m] + 1;
                    if (mfrag_last[m]) begin
                        // drop the padding of the last word
                        frag_data[m] = frag_data[m] >> (8 * (4 * (frag_words[m] - 4) - frag_bytes[m]));
                        picture_out(frag_picture[m]);
                        if (in_reset_mode) begin
                            if (frag_type[m] == 5'd7)
                                sps_after_reset = sps_after_reset + 1;
                        end else if (cut_mode) begin
                            // the capture time can come from another source's header
                        end else if ($signed(frag_picture[m] - last_picture[15:0]) <= 0) begin
                            e = m * NALS + nal_seen[m];
                            if (nal_seen[m] >= nal_count[m] || exp_nal_picture[e] != frag_picture[m] ||
                                    exp_nal_type[e] != frag_type[m] || exp_nal_bytes[e] != frag_bytes[m] ||
                                    exp_nal_data[e] != frag_data[m]) begin
                                nal_errors = nal_errors + 1;
                                $display("mosaic %0d header NAL type %0d picture %0d, %0d bytes: %h", m,
                                         frag_type[m], frag_picture[m], frag_bytes[m], frag_data[m][255:0]);
                                $display("    expected type %0d picture %0d, %0d bytes: %h", exp_nal_type[e],
                                         exp_nal_picture[e], exp_nal_bytes[e], exp_nal_data[e][255:0]);
                            end
                            check(nal_seen[m] < nal_count[m] && exp_nal_picture[e] == frag_picture[m] &&
                                  exp_nal_type[e] == frag_type[m] && exp_nal_bytes[e] == frag_bytes[m] &&
                                  exp_nal_data[e] == frag_data[m], "mosaic header NAL unit");
                            nal_seen[m] = nal_seen[m] + 1;
                        end
                        frag_words[m] = 0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // No unknown control output once reset is over (seen in a four-state simulator)

    integer      unknown_cycles = 0;
    always @(posedge clk) begin
        if (!rst && cycle > 40 &&
                ^{desc_ready, hdr_ready, job_valid, job_last, mfrag_valid, mfrag_last, release_valid,
                  layout_commit_ack, source_state, ev_late, ev_decode_error, ev_picture} === 1'bx) begin
            if (unknown_cycles == 0)
                $display("unknown control output at cycle %0d", cycle);
            unknown_cycles = unknown_cycles + 1;
        end
    end

    // ------------------------------------------------------------------
    // Counters

    integer      late_count  [0:15];
    integer      error_count [0:15];
    integer      picture_count [0:15];
    integer      mixed_pulses = 0;

    // The timer runs on past the model's last picture, and those pictures' deadlines
    // make every source late. Late counts and states are taken up to the deadline of
    // the picture after the last one.
    reg          past_last = 1'b0;
    reg  [47:0]  last_state;

    // the host's counter bank takes pulses of one source a cycle
    always @(posedge clk) begin
        if (!past_last) begin
            if (!rst && dut.deadline_valid && $signed(dut.timer_oldest - last_picture[15:0]) > 0)
                past_last <= 1'b1;
            else
                last_state <= source_state;
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (ev_late[s] && !past_last)
                late_count[s] = late_count[s] + 1;
            if (ev_decode_error[s])
                error_count[s] = error_count[s] + 1;
            if (ev_picture[s])
                picture_count[s] = picture_count[s] + 1;
        end
        if (!rst && $countones(ev_late | ev_decode_error | ev_picture) > 1)
            mixed_pulses = mixed_pulses + 1;
    end

    // complete pictures and state of one source at the end, with the pictures
    // that a run takes away from the model's count
    task check_source_end;
        input integer source;
        input integer lost;
        begin
            if (picture_count[source] != exp_pictures[source] - lost)
                $display("source %0d: pictures %0d (model %0d)", source, picture_count[source],
                         exp_pictures[source]);
            check(picture_count[source] == exp_pictures[source] - lost, "complete picture count");
            if (exp_state[source] >= 0) begin
                if (last_state[source*3 +: 3] != exp_state[source])
                    $display("source %0d: state %0d, model %0d", source, last_state[source*3 +: 3],
                             exp_state[source]);
                check(last_state[source*3 +: 3] == exp_state[source], "source state after the last picture");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Run

    initial begin
        for (s = 0; s < 16; s = s + 1) begin
            late_count[s]  = 0;
            error_count[s] = 0;
            picture_count[s] = 0;
            released_ok[s] = 1'b0;
            ring_based[s]  = 1'b0;
            parser_release_ok[s] = 1'b0;
        end
        for (a = 0; a < 16*64; a = a + 1)
            outstanding[a] = 1'b0;
        nal_seen[0] = 0;
        nal_seen[1] = 0;
        release_ready    = 1'b0;
        row_done         = 6'd0;
        seg_error_valid  = 6'd0;
        seg_error_source = 24'd0;
        job_ready        = 6'd0;
        repeat (20) @(posedge clk);
        rst      <= 1'b0;
        rst_keep <= 1'b0;

        // a clk_lane reset in mid-traffic: afterwards each mosaic must start with an IDR
        if (reset_at > 0) begin
            wait (cycle >= reset_at);
            @(posedge clk);
            rst <= 1'b1;
            in_reset_mode <= 1'b1;
            repeat (8) @(posedge clk);
            rst <= 1'b0;
        end

        // the parser restarts while the release crossing is held for 2000 cycles
        if (restart_at > 0) begin
            wait (cycle >= restart_at);
            ring_mode = 1'b1;
        end

        wait (end_cycle >= 0 && cycle >= end_cycle);
        repeat (2000) @(posedge clk);

        if (restart_at > 0) begin
            check(after_reset > 0, "rows issued after the ring restart");
            check(restart_slices > 0, "slices stored after the ring restart");
            check(restart_releases > 0, "ring releases sent after the ring restart");
            check(ring_overflows == 0, "ring release follows the restarted ring");
        end else if (cut_run) begin
            // the cut source loses its picture 2, and it is back by the end
            check(cut_source >= 0, "header descriptor cut");
            check(after_reset > 0, "rows issued after the cut");
            for (s = 0; s < 16; s = s + 1)
                check_source_end(s, s == cut_source);
        end else if (reset_at > 0) begin
            check(after_reset > 0, "rows issued after the clk_lane reset");
            check(idr_after_reset > 0, "first row after the reset is an IDR row");
            check(sps_after_reset > 0, "SPS sent again after the reset");
            check(repeated_after_reset == 0, "no picture out again after the reset");
        end else begin
            for (a = 0; a < job_count; a = a + 1)
                if (!job_seen[a]) begin
                    $display("FAIL: job %0d (mosaic %0d y %0d picture %0d) never issued", a, exp_mosaic[a],
                             exp_y[a], exp_picture[a]);
                    failed = failed + 1;
                end
            check(jobs_checked == job_count, "every expected row job issued");
            check(nal_seen[0] == nal_count[0] && nal_seen[1] == nal_count[1], "every header NAL unit sent");
            for (s = 0; s < 16; s = s + 1) begin
                if (late_count[s] != exp_late[s] || error_count[s] != exp_errors[s])
                    $display("source %0d: late pictures %0d (model %0d), decode errors %0d (model %0d)", s,
                             late_count[s], exp_late[s], error_count[s], exp_errors[s]);
                check(late_count[s] == exp_late[s], "late picture count");
                check(error_count[s] == exp_errors[s], "decode error count");
                check_source_end(s, 0);
            end
            check(release_errors == 0, "ring release stays behind the lanes");
            check(releases > 0, "ring releases sent");
            check(refused == 0, "no shadow write refused");
        end
        if (reset_at <= 0)
            check(misaligned == 0, "header bytes taken with their own descriptor");
        check(commits > 0, "layout commit acknowledged");
        check(unknown_cycles == 0, "no unknown control output after reset");
        check(mixed_pulses == 0, "counter pulses of one source a cycle");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "header unit testbench failed");
        $finish;
    end

    initial begin
        #(64'd400000000);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
