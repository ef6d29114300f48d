// Syntax buffer between the halves: 1024 x 32 block RAM FIFO with a
// first-word-fall-through output. The read side sees whole records only, so
// the unfinished record of a failed segment can still be dropped.
module lane_syntax_buffer (
    input  wire        clk,
    input  wire        rst,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [31:0] write_data,
    input  wire        write_last,
    input  wire        write_drop,

    output reg         read_valid,
    input  wire        read_ready,
    output reg  [31:0] read_data
);

    (* no_rw_check *)
    reg  [31:0] memory [0:1023];
    reg  [10:0] write_pointer;
    reg  [10:0] record_end;
    reg  [10:0] read_pointer;
    reg  [31:0] memory_out;
    reg         memory_out_valid;

    wire [10:0] used = write_pointer - read_pointer;
    assign write_ready = !rst && used < 11'd1024;
    wire write_take = write_valid && write_ready;

    // The RAM output feeds a holding register, so the read side sees a
    // registered word and the RAM read runs one word ahead.
    wire output_free = !read_valid || read_ready;
    wire fetch = record_end != read_pointer && (!memory_out_valid || output_free);

    always @(posedge clk) begin
        if (write_take)
            memory[write_pointer[9:0]] <= write_data;
        if (fetch)
            memory_out <= memory[read_pointer[9:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer    <= 11'd0;
            record_end       <= 11'd0;
            read_pointer     <= 11'd0;
            memory_out_valid <= 1'b0;
            read_valid       <= 1'b0;
        end else begin
            // unfinished record dropped
            if (write_drop) begin
                write_pointer <= record_end;
            end else if (write_take) begin
                write_pointer <= write_pointer + 11'd1;
                if (write_last)
                    record_end <= write_pointer + 11'd1;
            end
            if (fetch)
                read_pointer <= read_pointer + 11'd1;

            if (output_free) begin
                read_valid <= memory_out_valid;
                read_data  <= memory_out;
            end
            if (fetch)
                memory_out_valid <= 1'b1;
            else if (output_free)
                memory_out_valid <= 1'b0;
        end
    end

endmodule
