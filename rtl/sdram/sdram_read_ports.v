// Six lane read ports. A command crosses into clk_sys, waits for its write
// barrier and is then cut into jobs of up to one 64-byte chunk, which one
// shared datapath prepares for the sequencer, a lane at a time. Read data
// lands in a block RAM with 64 words per lane, where every job reserves its
// words before it is issued, and drains into a FIFO per lane that crosses
// back into clk_lane.
module sdram_read_ports (
    input  wire            clk_sys,
    input  wire            rst_sys,
    input  wire            clk_lane,
    input  wire            rst_lane,

    input  wire [5:0]      rd_cmd_valid,
    output wire [5:0]      rd_cmd_ready,
    input  wire [6*25-1:0] rd_cmd_addr,
    input  wire [6*17-1:0] rd_cmd_len,
    output wire [5:0]      rd_data_valid,
    input  wire [5:0]      rd_data_ready,
    output wire [6*32-1:0] rd_data,

    output reg             job_valid,
    input  wire            job_take,
    output reg  [2:0]      job_lane,
    output reg  [18:0]     job_chunk,
    output reg  [15:0]     job_keep,

    input  wire            land_valid,
    input  wire [2:0]      land_lane,
    input  wire [31:0]     land_data,

    output reg             channel_reset,
    output reg  [5:0]      barrier_req,
    output reg  [3:0]      barrier_source,
    input  wire [5:0]      barrier_busy
);

    // The lane side resets all six channels at once. We hold the clk_sys
    // side for a further 32 cycles so that read bursts already issued for
    // the old commands have landed and been dropped before new ones start.
    wire       lane_reset_seen;
    reg  [4:0] reset_stretch;

    cdc_sync_bit lane_reset_sync (.clk(clk_sys), .d(rst_lane), .q(lane_reset_seen));

    always @(posedge clk_sys) begin
        if (rst_sys || lane_reset_seen)
            reset_stretch <= 5'd31;
        else if (reset_stretch != 5'd0)
            reset_stretch <= reset_stretch - 1'b1;
        channel_reset <= rst_sys || lane_reset_seen || reset_stretch != 5'd0;
    end

    // Clock crossings. A command crosses in a handshake, and the lane gets
    // its credit for the next one back when clk_sys has taken it, so a
    // second command never overwrites one that is still waiting.
    reg  [5:0]      command_valid;
    wire [6*40-1:0] command;
    reg  [5:0]      command_take;
    reg  [5:0]      consumed;
    wire [5:0]      fifo_ready;
    reg  [5:0]      push;
    reg  [31:0]     landing_word;
    reg  [31:0]     push_word;
    wire            sys_reset_seen;

    cdc_sync_bit sys_reset_sync (.clk(clk_lane), .d(channel_reset), .q(sys_reset_seen));

    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : lane_port
            wire data_valid;
            wire send_ready;
            wire arrived;
            wire consumed_seen;
            reg  consumed_known;
            reg  credit;

            assign rd_cmd_ready[port] = send_ready && credit && !rst_lane;

            always @(posedge clk_lane) begin
                if (rst_lane || sys_reset_seen) begin
                    credit         <= 1'b1;
                    consumed_known <= 1'b0;
                end else if (rd_cmd_valid[port] && rd_cmd_ready[port]) begin
                    credit <= 1'b0;
                end else if (consumed_seen != consumed_known) begin
                    credit         <= 1'b1;
                    consumed_known <= consumed_seen;
                end
            end

            cdc_handshake #(.WIDTH(40)) command_crossing (
                .sclk(clk_lane), .srst(rst_lane),
                .svalid(rd_cmd_valid[port] && credit), .sready(send_ready),
                .sdata({rd_cmd_len[port*17 +: 17], rd_cmd_addr[port*25+2 +: 23]}),
                .dclk(clk_sys), .drst(channel_reset),
                .dvalid(arrived), .ddata(command[port*40 +: 40])
            );

            cdc_sync_bit sync_ack (.clk(clk_lane), .d(consumed[port]), .q(consumed_seen));

            always @(posedge clk_sys) begin
                if (channel_reset) begin
                    command_valid[port] <= 1'b0;
                    consumed[port]      <= 1'b0;
                end else if (arrived) begin
                    command_valid[port] <= 1'b1;
                end else if (command_take[port]) begin
                    command_valid[port] <= 1'b0;
                    consumed[port]      <= !consumed[port];
                end
            end

            cdc_async_fifo #(.WIDTH(32), .DEPTH_LOG2(6)) data_fifo (
                .wclk(clk_sys), .wrst(channel_reset),
                .wvalid(push[port]), .wready(fifo_ready[port]), .wdata(push_word),
                .rclk(clk_lane), .rrst(rst_lane),
                .rvalid(data_valid), .rready(rd_data_ready[port] && !rst_lane),
                .rdata(rd_data[port*32 +: 32])
            );

            // the FIFO still shows a word in the first cycle of an
            // asynchronously asserted rst_lane
            assign rd_data_valid[port] = data_valid && !rst_lane;

            wire unused_byte_address = |rd_cmd_addr[port*25 +: 2];
        end
    endgenerate

    // per-lane state: source, ring word offset and words still to read
    reg  [38:0] lane_state [0:7];
    reg  [5:0]  active;
    reg  [6:0]  reserve [0:5];
    reg  [6:0]  land_write [0:5];
    reg  [6:0]  land_read [0:5];

    reg         written_back;
    reg  [2:0]  written_lane;
    reg  [38:0] written_state;

    // Command intake: pick a lane with a new command, take the word from
    // its crossing, count its words, then set up the lane. One command is
    // in the intake at a time, and a job write-back to the lane state RAM
    // goes first.
    reg         intake_pick;
    reg         intake_size;
    reg         intake_hold;
    reg  [2:0]  intake_lane;
    reg  [39:0] intake_word;
    reg  [15:0] intake_count;
    reg  [2:0]  intake_first;
    reg         intake_any;
    integer     lane;
    integer     ready_lane;
    integer     state_lane;
    integer     want_lane;
    integer     pointer_lane;

    always @(*) begin
        intake_any   = 1'b0;
        intake_first = 3'd0;
        for (lane = 5; lane >= 0; lane = lane - 1) begin
            if (command_valid[lane] && !active[lane]) begin
                intake_any   = 1'b1;
                intake_first = lane[2:0];
            end
        end
        command_take = 6'd0;
        if (intake_pick)
            command_take[intake_lane] = 1'b1;
    end

    wire intake_write = intake_hold && !written_back;

    always @(posedge clk_sys) begin
        if (channel_reset) begin
            intake_pick <= 1'b0;
            intake_size <= 1'b0;
            intake_hold <= 1'b0;
        end else if (intake_pick) begin
            intake_pick <= 1'b0;
            intake_size <= 1'b1;
            intake_word <= command[intake_lane*40 +: 40];
        end else if (intake_size) begin
            intake_size  <= 1'b0;
            intake_hold  <= 1'b1;
            // ceil(len / 4) words
            intake_count <= intake_word[39:25] + {15'd0, |intake_word[24:23]};
        end else if (intake_hold) begin
            intake_hold <= written_back;
        end else if (intake_any) begin
            intake_pick <= 1'b1;
            intake_lane <= intake_first;
        end

        barrier_req    <= 6'd0;
        barrier_source <= intake_word[22:19];
        if (intake_write && intake_count != 16'd0)
            barrier_req[intake_lane] <= 1'b1;
    end

    // Job preparation: pick a lane, read its state, size its next job,
    // then set up the job and the state it leaves behind.
    reg  [5:0]  ready;
    reg  [2:0]  pick_last;
    wire [2:0]  pick;
    reg         picked;
    reg         fetched;
    reg         sized;
    reg  [2:0]  picked_lane;
    reg  [38:0] picked_state;
    reg  [4:0]  sized_count;
    reg  [4:0]  sized_end;
    reg         sized_last;
    reg  [38:0] job_next;
    reg         job_last;
    reg  [4:0]  job_count;

    // Readiness is registered, so it may be a cycle old. It cannot turn
    // on early: a lane's command sets its barrier in the same cycle, and
    // no lane is picked in the cycle after a job was taken.
    reg took;

    always @(posedge clk_sys) begin
        took <= job_take;
        for (ready_lane = 0; ready_lane < 6; ready_lane = ready_lane + 1)
            ready[ready_lane] <= active[ready_lane] && !barrier_busy[ready_lane] &&
                                 reserve[ready_lane] - land_read[ready_lane] <= 7'd48;
    end

    sdram_round_robin job_arbiter (.request(ready), .last(pick_last), .pick(pick));

    // the job ends at the chunk end or at the command end
    wire [3:0]  first = picked_state[19:16];
    wire [15:0] left  = picked_state[15:0];
    wire [4:0]  room  = 5'd16 - {1'b0, first};
    wire        short = left[15:5] == 11'd0 && left[4:0] <= room;

    function [15:0] below;
        input [4:0] bound;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                below[bit_index] = bit_index < bound;
        end
    endfunction

    // one job in the pipeline at a time, so the steps never collide
    always @(posedge clk_sys) begin
        if (channel_reset) begin
            picked    <= 1'b0;
            fetched   <= 1'b0;
            sized     <= 1'b0;
            job_valid <= 1'b0;
            pick_last <= 3'd0;
        end else begin
            fetched <= picked;
            sized   <= fetched;
            if (sized)
                job_valid <= 1'b1;
            else if (job_take)
                job_valid <= 1'b0;
            picked <= !job_valid && !picked && !fetched && !sized && !took && |ready;
            if (!job_valid && !picked && !fetched && !sized && !took && |ready) begin
                picked_lane <= pick;
                pick_last   <= pick;
            end
        end

        if (picked)
            picked_state <= lane_state[picked_lane];

        if (fetched) begin
            sized_count <= short ? left[4:0] : room;
            sized_end   <= short ? {1'b0, first} + left[4:0] : 5'd16;
            sized_last  <= short;
        end

        if (sized) begin
            job_lane  <= picked_lane;
            job_chunk <= {picked_state[38:35], picked_state[34:20]};
            job_keep  <= below(sized_end) & ~below({1'b0, first});
            job_count <= sized_count;
            job_last  <= sized_last;
            job_next  <= {picked_state[38:35], picked_state[34:16] + {14'd0, sized_count},
                          left - {11'd0, sized_count}};
        end
    end

    // a taken job's state goes back one cycle later, before the lane can
    // be picked again
    always @(posedge clk_sys) begin
        written_back <= job_take && !channel_reset;
        written_lane <= job_lane;
        written_state <= job_next;
        if (written_back)
            lane_state[written_lane] <= written_state;
        else if (intake_write)
            lane_state[intake_lane] <= {intake_word[22:0], intake_count};
    end

    always @(posedge clk_sys) begin
        for (state_lane = 0; state_lane < 6; state_lane = state_lane + 1) begin
            if (channel_reset) begin
                active[state_lane]  <= 1'b0;
                reserve[state_lane] <= 7'd0;
            end else if (job_take && job_lane == state_lane[2:0]) begin
                active[state_lane]  <= !job_last;
                reserve[state_lane] <= reserve[state_lane] + {2'd0, job_count};
            end else if (intake_write && intake_lane == state_lane[2:0]) begin
                active[state_lane]  <= intake_count != 16'd0;
            end
        end
    end

    // landing buffer
    reg  [31:0] landing [0:511];

    always @(posedge clk_sys) begin
        if (land_valid && !channel_reset)
            landing[{land_lane, land_write[land_lane][5:0]}] <= land_data;
    end

    // Drain: lanes with words and FIFO room are noted, one of them is
    // picked, its word is read, registered once more behind the block RAM
    // output and pushed. A lane has one word in flight at most, and it
    // stays blocked for one cycle after its push until its noted FIFO room
    // has caught up, so a push never meets a full FIFO.
    reg  [5:0]  drain_want;
    reg  [5:0]  in_flight;
    reg  [2:0]  drain_last;
    wire [2:0]  drain_pick;
    wire [5:0]  drain_ok = drain_want & ~in_flight;
    reg         drain_picked;
    reg  [2:0]  drain_lane;
    reg  [8:0]  drain_address;
    reg         drain_read;
    reg  [2:0]  read_lane;
    reg         word_read;
    reg  [2:0]  word_lane;
    reg  [2:0]  push_lane;
    reg         pushed;
    reg  [2:0]  pushed_lane;

    sdram_round_robin drain_arbiter (.request(drain_ok), .last(drain_last), .pick(drain_pick));

    always @(posedge clk_sys) begin
        for (want_lane = 0; want_lane < 6; want_lane = want_lane + 1)
            drain_want[want_lane] <= land_write[want_lane] != land_read[want_lane] &&
                                     fifo_ready[want_lane];

        drain_address <= {drain_lane, land_read[drain_lane][5:0]};
        landing_word  <= landing[drain_address];
        push_word     <= landing_word;

        if (channel_reset) begin
            in_flight    <= 6'd0;
            drain_last   <= 3'd0;
            drain_picked <= 1'b0;
            drain_read   <= 1'b0;
            word_read    <= 1'b0;
            push         <= 6'd0;
            pushed       <= 1'b0;
        end else begin
            drain_picked <= |drain_ok;
            drain_read   <= drain_picked;
            read_lane    <= drain_lane;
            word_read    <= drain_read;
            word_lane    <= read_lane;
            push_lane    <= word_lane;
            push         <= word_read ? (6'd1 << word_lane) : 6'd0;
            pushed       <= |push;
            pushed_lane  <= push_lane;
            if (|drain_ok) begin
                drain_last            <= drain_pick;
                drain_lane            <= drain_pick;
                in_flight[drain_pick] <= 1'b1;
            end
            if (pushed)
                in_flight[pushed_lane] <= 1'b0;
        end
    end

    always @(posedge clk_sys) begin
        for (pointer_lane = 0; pointer_lane < 6; pointer_lane = pointer_lane + 1) begin
            if (channel_reset) begin
                land_write[pointer_lane] <= 7'd0;
                land_read[pointer_lane]  <= 7'd0;
            end else begin
                if (land_valid && land_lane == pointer_lane[2:0])
                    land_write[pointer_lane] <= land_write[pointer_lane] + 1'b1;
                if (drain_picked && drain_lane == pointer_lane[2:0])
                    land_read[pointer_lane] <= land_read[pointer_lane] + 1'b1;
            end
        end
    end

endmodule
