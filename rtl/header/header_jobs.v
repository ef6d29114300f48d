// Row job queue: one block RAM of job words, read out to the lane that owns each job
module header_jobs (
    input  wire          clk,
    input  wire          rst,

    input  wire          write,
    input  wire [8:0]    write_address,
    input  wire [35:0]   write_data,
    input  wire [9:0]    published,
    output reg  [9:0]    read_pointer,
    input  wire          cut,
    input  wire [9:0]    cut_end,

    output wire [5:0]    job_valid,
    input  wire [5:0]    job_ready,
    output wire [6*32-1:0] job_data,
    output wire [5:0]    job_last,
    output wire [5:0]    job_cut
);

    // word: bits 35:33 lane, 32 last, 31:0 job word
    reg  [35:0] words [0:511];
    reg  [36:0] read_word;
    reg         read_pending;

    always @(posedge clk) begin
        if (write)
            words[write_address] <= write_data;
    end

    // Words from the read pointer up to cut_end, as it stood at a cut, refer to
    // ring data that a clk_sys reset lost. They leave with bit 36 set, which the
    // lane reads on a segment's second word.
    reg         cutting;
    reg  [9:0]  cut_at;

    // two-entry output queue behind the RAM latency
    reg  [36:0] head;
    reg  [36:0] spare;
    reg         head_valid;
    reg         spare_valid;

    wire [2:0]  head_lane  = head[35:33];
    wire        pop        = head_valid && job_ready[head_lane];
    wire [1:0]  held       = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
    wire        fetch      = read_pointer != published && (held < 2'd2 || (held == 2'd2 && pop));

    // The flag comes from registers only, so that the lane handshake, which
    // decides a fetch, stays off its path.
    wire        fetch_cut = cut || (cutting && read_pointer != cut_at);

    always @(posedge clk) begin
        if (fetch)
            read_word <= {fetch_cut, words[read_pointer[8:0]]};
        else if (cut)
            read_word[36] <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            cutting <= 1'b0;
        end else if (cut) begin
            cutting <= 1'b1;
            cut_at  <= cut_end;
        end else if (read_pointer == cut_at) begin
            cutting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 10'd0;
            read_pending <= 1'b0;
            head_valid   <= 1'b0;
            spare_valid  <= 1'b0;
            head         <= 37'd0;
        end else begin
            read_pending <= fetch;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;

            if (pop) begin
                if (spare_valid) begin
                    head        <= spare;
                    spare_valid <= read_pending;
                    spare       <= read_word;
                end else begin
                    head       <= read_word;
                    head_valid <= read_pending;
                end
            end else if (read_pending) begin
                if (!head_valid) begin
                    head       <= read_word;
                    head_valid <= 1'b1;
                end else begin
                    spare       <= read_word;
                    spare_valid <= 1'b1;
                end
            end

            if (cut) begin
                head[36]  <= 1'b1;
                spare[36] <= 1'b1;
            end
        end
    end

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : lanes
            assign job_valid[k]         = head_valid && head_lane == k;
            assign job_data[k*32 +: 32] = head[31:0];
            assign job_last[k]          = head[32];
            assign job_cut[k]           = head[36];
        end
    endgenerate

endmodule
