// Picture timer: picture starts from the sources, deadlines and the fallback start.
// Picture N starts at the first fragment of N from an eligible source once N-1 has
// started. Its deadline is one period plus LATE_J after its start. When the deadline
// of the newest picture passes and a source has already started a later picture,
// the next picture is started at the old start plus one period. A timer whose
// pictures have all passed their deadlines restarts at the next picture that any
// eligible source starts, and the pictures it jumped over are reported as skipped.
module header_timer (
    input  wire        clk,
    input  wire        rst,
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

    input  wire [15:0] query_picture,
    output reg         query_join,

    output reg         skip_valid,
    output reg  [15:0] skip_from,
    output reg  [15:0] skip_to
);

    reg  [31:0] now;
    reg  [31:0] start_time [0:3];
    reg  [15:0] newest_seen;
    reg  [31:0] period_late;
    reg         query_swept;
    reg         query_open;
    reg  [1:0]  deadline_hold;

    // One subtractor serves both ages, the oldest picture's in one cycle and the
    // queried picture's in the next, so start_time needs a single read port. The age
    // is registered before its comparison for timing.
    reg         age_turn;
    reg         age_of_query;
    reg  [31:0] age;
    reg  [31:0] oldest_start;
    reg         oldest_due;
    reg         query_late;
    wire [1:0]  age_slot = age_turn ? query_picture[1:0] : oldest[1:0];
    wire [31:0] age_from = start_time[age_slot];

    reg  [15:0] next_picture;
    // Both are registered for timing. Every change of current or oldest sets the
    // deadline hold, and starts come further apart, so the lag is not seen.
    reg         idle;
    reg         backlog_full;

    // a start is compared in one cycle and acted on in the next
    reg         s_start;
    reg  [15:0] s_picture;
    reg         s_eligible;
    reg         s_next;
    reg         s_ahead;
    reg         s_newer;
    reg         later_seen;
    always @(posedge clk) begin
        s_start    <= start && !rst;
        s_picture  <= start_picture;
        s_eligible <= start_eligible;
        s_next     <= start_picture == next_picture;
        s_ahead    <= $signed(start_picture - next_picture) > 0;
        s_newer    <= $signed(start_picture - newest_seen) > 0;
        later_seen <= $signed(newest_seen - current) > 0;
        idle         <= running && (oldest == next_picture);
        backlog_full <= current - oldest >= 16'd3;
    end

    always @(posedge clk) begin
        now         <= now + 32'd1;
        period_late <= period + late_j;
        age_turn     <= !age_turn;
        age_of_query <= age_turn;
        age          <= now - age_from;
        if (!age_turn)
            oldest_start <= age_from;
        if (age_of_query)
            query_late <= age >= late_j;
        else
            oldest_due <= age >= period_late;
        query_swept <= $signed(query_picture - oldest) < 0;
        query_open  <= $signed(current - query_picture) >= 0;
        query_join  <= running && (query_swept || (query_open && query_late));
        picture_started <= 1'b0;
        next_picture    <= current + 16'd1;

        if (rst) begin
            now            <= 32'd0;
            running        <= 1'b0;
            deadline_valid <= 1'b0;
            deadline_hold  <= 2'd0;
            age_turn       <= 1'b0;
            query_join     <= 1'b0;
            skip_valid     <= 1'b0;
        end else begin
            // the deadline of the oldest picture in flight, or a forced one when four are open
            if (!deadline_valid && deadline_hold == 2'd0 && running && !idle &&
                    (oldest_due || backlog_full))
                deadline_valid <= 1'b1;
            // oldest_due lags a change of the oldest picture by up to three cycles
            if (deadline_hold != 2'd0)
                deadline_hold <= deadline_hold - 2'd1;

            if (deadline_done) begin
                deadline_valid <= 1'b0;
                deadline_hold  <= 2'd3;
                oldest         <= oldest + 16'd1;
                if (oldest == current && later_seen) begin
                    current                    <= next_picture;
                    start_time[next_picture[1:0]] <= oldest_start + period;
                    picture_started            <= 1'b1;
                end
            end else if (s_start) begin
                if (s_newer || !running)
                    newest_seen <= s_picture;
                if (!running) begin
                    if (s_eligible) begin
                        running                    <= 1'b1;
                        current                    <= s_picture;
                        oldest                     <= s_picture;
                        start_time[s_picture[1:0]] <= now;
                        picture_started            <= 1'b1;
                        deadline_hold              <= 2'd3;
                    end
                end else if (s_eligible && (s_next || (idle && s_ahead))) begin
                    // an idle timer restarts at any later picture
                    current                    <= s_picture;
                    start_time[s_picture[1:0]] <= now;
                    picture_started            <= 1'b1;
                    deadline_hold              <= 2'd3;
                    if (idle) begin
                        oldest     <= s_picture;
                        skip_valid <= !s_next;
                        skip_from  <= next_picture;
                        skip_to    <= s_picture;
                    end
                end
            end
        end
    end

endmodule
