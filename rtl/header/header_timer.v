// Picture timer: picture starts from the sources, deadlines and the fallback start.
// Picture N starts at the first fragment of N from an eligible source once N-1 has
// started. Its deadline is one period plus LATE_J after its start. When the deadline
// of the newest picture passes, the next picture is started at the old start plus
// one period, so the timer runs on while every source is silent. The last started
// number survives a reset of its own domain, and after such a reset only a later
// picture can start the timer again. A second subtractor visits the four start
// slots in turn and flags each picture whose start plus LATE_J has passed.
module header_timer (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_keep,
    input  wire [31:0] period,
    input  wire [31:0] late_j,

    input  wire        start,
    input  wire [15:0] start_picture,
    input  wire        start_eligible,

    output reg         running,
    output reg  [15:0] current,
    output reg  [15:0] oldest,
    output reg         picture_started,

    output reg         deadline_valid,
    input  wire        deadline_done,

    output reg  [3:0]  join_passed
);

    reg  [31:0] now;
    reg  [31:0] start_time [0:3];
    reg  [31:0] period_late;
    reg  [1:0]  deadline_hold;

    // the oldest picture's age, registered before its comparison for timing
    reg  [31:0] age;
    reg  [31:0] oldest_start;
    reg         oldest_due;
    wire [31:0] age_from = start_time[oldest[1:0]];

    reg  [15:0] next_picture;
    // registered for timing, which the deadline hold after every change of current covers
    reg         backlog_full;

    // join flags, one slot a cycle
    reg  [1:0]  join_slot;
    reg  [1:0]  join_age_slot;
    reg  [31:0] join_age;
    reg  [31:0] join_limit;
    reg         start_write;
    reg  [1:0]  start_slot;

    // current stays valid through rst once a picture has started
    reg         kept;

    // a start is compared in one cycle and acted on in the next
    reg         s_start;
    reg  [15:0] s_picture;
    reg         s_eligible;
    reg         s_next;
    reg         s_after_kept;
    always @(posedge clk) begin
        s_start      <= start && !rst;
        s_picture    <= start_picture;
        s_eligible   <= start_eligible;
        s_next       <= start_picture == next_picture;
        s_after_kept <= !kept || $signed(start_picture - current) > 0;
        backlog_full <= current - oldest >= 16'd3;
    end

    always @(posedge clk) begin
        if (rst_keep)
            kept <= 1'b0;
        else if (picture_started)
            kept <= 1'b1;
    end

    task restart;
        input [1:0] slot;
        begin
            join_passed[slot] <= 1'b0;
            start_write       <= 1'b1;
            start_slot        <= slot;
        end
    endtask

    always @(posedge clk) begin
        now          <= now + 32'd1;
        period_late  <= period + late_j;
        age          <= now - age_from;
        oldest_start <= age_from;
        oldest_due   <= age >= period_late;
        picture_started <= 1'b0;
        next_picture    <= current + 16'd1;

        join_slot     <= join_slot + 2'd1;
        join_age      <= now - start_time[join_slot];
        join_age_slot <= join_slot;
        join_limit    <= late_j;
        start_write   <= 1'b0;

        if (rst) begin
            now            <= 32'd0;
            running        <= 1'b0;
            deadline_valid <= 1'b0;
            deadline_hold  <= 2'd0;
            join_passed    <= 4'd0;
            join_slot      <= 2'd0;
        end else begin
            // The age read in a slot's restart cycle belongs to its old picture, so it is
            // dropped in the next cycle. A start clears the slot's flag.
            if (running && !(start_write && start_slot == join_age_slot))
                join_passed[join_age_slot] <= join_age >= join_limit;

            // the deadline of the oldest picture in flight, or a forced one when four are open
            if (!deadline_valid && deadline_hold == 2'd0 && running && (oldest_due || backlog_full))
                deadline_valid <= 1'b1;
            // oldest_due lags a change of the oldest picture by two cycles
            if (deadline_hold != 2'd0)
                deadline_hold <= deadline_hold - 2'd1;

            if (deadline_done) begin
                deadline_valid <= 1'b0;
                deadline_hold  <= 2'd3;
                oldest         <= oldest + 16'd1;
                // fallback start when nothing of the next picture came in time
                if (oldest == current) begin
                    current                       <= next_picture;
                    start_time[next_picture[1:0]] <= oldest_start + period;
                    picture_started               <= 1'b1;
                    restart(next_picture[1:0]);
                end
            end else if (s_start && s_eligible) begin
                if (!running) begin
                    if (s_after_kept) begin
                        running                    <= 1'b1;
                        current                    <= s_picture;
                        oldest                     <= s_picture;
                        start_time[s_picture[1:0]] <= now;
                        picture_started            <= 1'b1;
                        deadline_hold              <= 2'd3;
                        restart(s_picture[1:0]);
                    end
                end else if (s_next) begin
                    current                    <= s_picture;
                    start_time[s_picture[1:0]] <= now;
                    picture_started            <= 1'b1;
                    deadline_hold              <= 2'd3;
                    restart(s_picture[1:0]);
                end
            end
        end
    end

endmodule
