// Write combining for the parser's ring writes. Each source owns two 64-byte
// slots in one block RAM, picked by the chunk address parity, so a source
// fills one chunk while the other waits for the SDRAM. A slot is queued for
// writing when its last word arrives, when a write for another chunk needs
// it, or when a lane's read of that source must see the data it holds.
// Queued slots are handed to the sequencer in round-robin order.
module sdram_write_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         ring_wr_valid,
    output wire         ring_wr_ready,
    input  wire [24:0]  ring_wr_addr,
    input  wire [31:0]  ring_wr_data,

    output reg          job_valid,
    input  wire         job_take,
    output reg  [4:0]   job_slot,
    output wire [18:0]  job_chunk,
    output wire [15:0]  job_mask,

    input  wire [8:0]   data_addr,
    output reg  [31:0]  data_word,
    input  wire         free_valid,
    input  wire [4:0]   free_slot,

    input  wire [5:0]   barrier_req,
    input  wire [3:0]   barrier_source,
    input  wire         barrier_clear,
    output wire [5:0]   barrier_busy
);

    // Input skid. The head word is looked up in one cycle and decided on
    // in the next, so the tag RAM read and the tag compare stay out of the
    // decision cycle.
    reg         head_valid;
    reg  [54:0] head;
    reg         spill_valid;
    reg  [54:0] spill;
    wire        head_move;

    assign ring_wr_ready = !rst && !spill_valid;

    wire accept = ring_wr_valid && ring_wr_ready;

    // word-aligned addresses
    wire unused_byte_address = |ring_wr_addr[1:0];

    always @(posedge clk) begin
        if (rst) begin
            head_valid  <= 1'b0;
            spill_valid <= 1'b0;
        end else if (head_move || !head_valid) begin
            head_valid  <= spill_valid || accept;
            spill_valid <= 1'b0;
        end else if (accept) begin
            spill_valid <= 1'b1;
        end
        if (head_move || !head_valid)
            head <= spill_valid ? spill : {ring_wr_addr[24:2], ring_wr_data};
        if (accept && head_valid && !head_move)
            spill <= {ring_wr_addr[24:2], ring_wr_data};
    end

    wire [4:0]  head_slot = {head[54:51], head[36]};
    wire [13:0] head_tag  = head[50:37];

    // slot state, tags and word masks, data
    reg  [31:0] filling;
    reg  [31:0] queued;
    reg  [31:0] flushing;
    reg  [29:0] slot_meta [0:31];
    // The copy for the flush jobs is read only for a queued slot, which
    // takes no words, so its two ports never meet.
    (* ram_style = "block", no_rw_check *) reg [29:0] job_meta_ram [0:31];
    reg  [31:0] slot_data [0:511];

    // decision stage, with the state of its slot kept up to date
    reg         word_valid;
    reg  [4:0]  word_slot;
    reg  [31:0] word_onehot;
    reg  [13:0] word_tag;
    reg  [3:0]  word_index;
    reg  [31:0] word_data;
    reg  [15:0] word_mask;
    reg         word_tag_match;
    reg         word_filling;
    reg         word_queued;

    wire        word_empty = !word_filling && !word_queued;
    wire        word_hit   = word_filling && word_tag_match;
    wire        word_last  = word_index == 4'd15;
    wire        take_word  = word_valid && (word_empty || word_hit);
    wire        evict      = word_valid && word_filling && !word_tag_match;
    wire        word_push  = (take_word && word_last) || evict;
    wire [15:0] new_mask   = (word_empty ? 16'd0 : word_mask) | (16'd1 << word_index);

    assign head_move = head_valid && (!word_valid || take_word);

    // slot that a read barrier wants written now, if it still fills
    reg         force_valid;
    reg  [4:0]  force_slot;
    reg  [31:0] force_onehot;

    // state changes of this cycle
    wire [31:0] free_onehot = free_valid ? (32'd1 << free_slot) : 32'd0;
    wire [31:0] forced      = force_valid ? force_onehot & filling : 32'd0;
    wire [31:0] fill_onehot = take_word && !word_last ? word_onehot : 32'd0;
    wire [31:0] push_onehot = word_push ? word_onehot : 32'd0;

    always @(posedge clk) begin
        if (rst) begin
            filling <= 32'd0;
            queued  <= 32'd0;
        end else begin
            filling <= (filling | fill_onehot) & ~(push_onehot | forced);
            queued  <= (queued & ~free_onehot) | push_onehot | forced;
        end
    end

    // the lookup sees the decision stage's write to the same slot
    wire        same_slot = word_slot == head_slot;
    wire        bypass    = take_word && same_slot;
    wire [29:0] head_meta = slot_meta[head_slot];
    wire        head_tag_match = bypass ? word_tag == head_tag : head_meta[29:16] == head_tag;
    wire [15:0] head_mask = bypass ? new_mask : head_meta[15:0];

    // The state that the head word's slot and the decision stage's slot
    // will have after this cycle, from their state now, for the decision
    // stage's own copy.
    wire        head_filling = filling[head_slot];
    wire        head_fill    = take_word && !word_last && same_slot;
    wire        head_queue   = (word_push && same_slot) ||
                               (force_valid && force_slot == head_slot && head_filling);
    wire        head_free    = free_valid && free_slot == head_slot;
    wire [1:0]  head_next    = {(head_filling || head_fill) && !head_queue,
                                (queued[head_slot] && !head_free) || head_queue};

    wire        word_queue   = word_push || (force_valid && force_slot == word_slot && word_filling);
    wire        word_free    = free_valid && free_slot == word_slot;
    wire [1:0]  word_next    = {word_filling && !word_queue, (word_queued && !word_free) || word_queue};

    always @(posedge clk) begin
        if (rst)
            word_valid <= 1'b0;
        else if (head_move)
            word_valid <= 1'b1;
        else if (take_word)
            word_valid <= 1'b0;

        if (head_move) begin
            word_slot      <= head_slot;
            word_onehot    <= 32'd1 << head_slot;
            word_tag       <= head_tag;
            word_index     <= head[35:32];
            word_data      <= head[31:0];
            word_mask      <= head_mask;
            word_tag_match <= head_tag_match;
            {word_filling, word_queued} <= head_next;
        end else begin
            {word_filling, word_queued} <= word_next;
        end
    end

    always @(posedge clk) begin
        if (take_word) begin
            slot_data[{word_slot, word_index}] <= word_data;
            slot_meta[word_slot] <= {word_tag, new_mask};
            job_meta_ram[word_slot] <= {word_tag, new_mask};
        end
    end

    always @(posedge clk)
        data_word <= slot_data[data_addr];

    // Flush jobs. The slots are visited a group of eight at a time, and the
    // lowest queued slot of a group that is not being written is picked as
    // soon as no job is waiting. The walk moves on after every pick, so
    // each group gets one job per turn, as in a round robin, and a queued
    // slot waits at most four cycles for its group to come up. The picked
    // slot's tag and mask are read from block RAM and held once in plain
    // registers, because the sequencer looks up its bank with them.
    reg  [1:0]  scan_group;
    reg  [2:0]  scan_index;
    reg         pick_valid;
    reg         meta_valid;
    reg  [4:0]  pick_slot;
    reg  [29:0] meta_read;
    reg  [29:0] job_meta;
    integer     scan_bit;

    wire [7:0] scan_ready = queued[scan_group*8 +: 8] & ~flushing[scan_group*8 +: 8];
    wire       scan_hit   = |scan_ready;
    wire       start_pick = !pick_valid && !meta_valid && !job_valid && scan_hit;

    always @(*) begin
        scan_index = 3'd0;
        for (scan_bit = 7; scan_bit >= 0; scan_bit = scan_bit - 1)
            if (scan_ready[scan_bit])
                scan_index = scan_bit[2:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            flushing   <= 32'd0;
            scan_group <= 2'd0;
            pick_valid <= 1'b0;
            meta_valid <= 1'b0;
            job_valid  <= 1'b0;
        end else begin
            if (!scan_hit || start_pick)
                scan_group <= scan_group + 1'b1;
            if (job_take)
                job_valid <= 1'b0;
            if (meta_valid)
                job_valid <= 1'b1;
            meta_valid <= pick_valid;
            if (pick_valid)
                pick_valid <= 1'b0;
            else if (start_pick)
                pick_valid <= 1'b1;
            flushing <= (flushing | (start_pick ? 32'd1 << {scan_group, scan_index} : 32'd0)) &
                        ~free_onehot;
        end
        if (start_pick)
            pick_slot <= {scan_group, scan_index};
        if (pick_valid)
            meta_read <= job_meta_ram[pick_slot];
        if (meta_valid) begin
            job_slot <= pick_slot;
            job_meta <= meta_read;
        end
    end

    assign job_chunk = {job_slot[4:1], job_meta[29:16], job_slot[0]};
    assign job_mask  = job_meta[15:0];

    // Read barriers. A lane first lets the words that were accepted before
    // its command reach their slots. It then notes which of its source's
    // two slots hold data and waits until each of them has been written
    // out once. Slots that were still filling get queued by a force
    // request. One note and one force request are in progress at a time,
    // each over three registered steps, so the slot lookups are shared and
    // every step stays short.
    wire [1:0]  words_ahead = {1'b0, head_valid} + {1'b0, spill_valid} + {1'b0, word_valid} -
                              {1'b0, take_word};
    wire [5:0]  note_wanted;
    wire [11:0] force_wanted;
    wire [6*4-1:0] waiting_source;

    reg         note_valid;
    reg  [5:0]  note_grant;
    reg  [3:0]  note_source;
    reg         noted_valid;
    reg  [5:0]  noted_grant;
    reg  [1:0]  noted_filling;
    reg  [1:0]  noted_holding;
    reg         force_picked;
    reg  [11:0] force_pick;
    reg  [4:0]  force_pick_slot;
    reg  [11:0] force_grant;

    reg  [5:0]  note_first;
    reg  [3:0]  note_first_source;
    reg  [11:0] force_first;
    reg  [4:0]  force_first_slot;
    integer     want;

    always @(*) begin
        note_first        = 6'd0;
        note_first_source = 4'd0;
        for (want = 5; want >= 0; want = want - 1) begin
            if (note_wanted[want]) begin
                note_first        = 6'd1 << want;
                note_first_source = waiting_source[want*4 +: 4];
            end
        end

        force_first      = 12'd0;
        force_first_slot = 5'd0;
        for (want = 11; want >= 0; want = want - 1) begin
            if (force_wanted[want]) begin
                force_first      = 12'd1 << want;
                force_first_slot = {waiting_source[(want / 2) * 4 +: 4], want[0]};
            end
        end
    end

    // a slot freed in the lookup cycle or the one after is left out
    wire [1:0] note_filling = {filling[{note_source, 1'b1}], filling[{note_source, 1'b0}]};
    wire [1:0] note_queued  = {queued[{note_source, 1'b1}], queued[{note_source, 1'b0}]};
    wire [1:0] note_freed   = {2{free_valid && free_slot[4:1] == note_source}} &
                              {free_slot[0], !free_slot[0]};
    wire       note_start   = !note_valid && !noted_valid && |note_wanted;
    wire       force_start  = !force_picked && !force_valid && |force_wanted;

    always @(posedge clk) begin
        if (rst || barrier_clear) begin
            note_valid   <= 1'b0;
            noted_valid  <= 1'b0;
            force_picked <= 1'b0;
            force_valid  <= 1'b0;
        end else begin
            note_valid   <= note_start;
            noted_valid  <= note_valid;
            force_picked <= force_start;
            force_valid  <= force_picked;
        end
        if (note_start) begin
            note_grant  <= note_first;
            note_source <= note_first_source;
        end
        noted_grant   <= note_grant;
        noted_filling <= note_filling & ~note_freed;
        noted_holding <= (note_filling | note_queued) & ~note_freed;
        if (force_start) begin
            force_pick      <= force_first;
            force_pick_slot <= force_first_slot;
        end
        force_grant  <= force_pick;
        force_slot   <= force_pick_slot;
        force_onehot <= 32'd1 << force_pick_slot;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : barrier
            reg  [1:0] words;
            reg        counting;
            reg  [3:0] source;
            reg  [1:0] slots;
            reg  [1:0] forcing;
            wire [1:0] freed = {2{free_valid && free_slot[4:1] == source}} &
                               {free_slot[0], !free_slot[0]};

            always @(posedge clk) begin
                if (rst || barrier_clear) begin
                    counting <= 1'b0;
                    slots    <= 2'b00;
                    forcing  <= 2'b00;
                end else if (barrier_req[lane]) begin
                    counting <= 1'b1;
                    words    <= words_ahead;
                    source   <= barrier_source;
                end else if (counting) begin
                    if (noted_valid && noted_grant[lane]) begin
                        counting <= 1'b0;
                        slots    <= noted_holding & ~freed;
                        forcing  <= noted_filling & ~freed;
                    end else if (words != 2'd0 && take_word) begin
                        words <= words - 1'b1;
                    end
                end else begin
                    slots   <= slots & ~freed;
                    forcing <= forcing & ~(force_valid ? force_grant[lane*2 +: 2] : 2'b00);
                end
            end

            assign note_wanted[lane]           = counting && words == 2'd0;
            assign force_wanted[lane*2 +: 2]   = forcing;
            assign barrier_busy[lane]          = barrier_req[lane] || counting || slots != 2'b00;
            assign waiting_source[lane*4 +: 4] = source;
        end
    endgenerate

endmodule
