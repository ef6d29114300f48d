// Cuts the slice bytes into lane fragments of at most 1400 payload bytes. The
// payload is written into one half of a 1024 x 32 block RAM, the four header
// words follow once the fragment closes, and the whole fragment is then sent
// to the port of its mosaic while the other half fills.
module lane_fragment (
    input  wire        clk,
    input  wire        rst,

    // slice of the current row
    input  wire        row_start,
    input  wire        row_mosaic,
    input  wire [4:0]  row_nal_type,
    input  wire [7:0]  row_y,
    input  wire [15:0] row_picture,

    input  wire        byte_valid,
    output wire        byte_ready,
    input  wire [7:0]  byte_data,
    input  wire        byte_last,

    output wire        frag0_valid,
    input  wire        frag0_ready,
    output wire [31:0] frag0_data,
    output wire        frag0_last,
    output wire        frag1_valid,
    input  wire        frag1_ready,
    output wire [31:0] frag1_data,
    output wire        frag1_last,

    output reg         slice_sent
);

    localparam PAYLOAD_BYTES = 11'd1400;

    (* no_rw_check *)
    reg  [31:0] memory [0:1023];

    // Writer
    reg         write_half;
    reg  [1:0]  half_full;
    reg  [10:0] payload;
    reg  [16:0] offset;
    reg  [2:0]  header_step;
    reg         closing_last;
    reg         write_enable;
    reg  [9:0]  write_address;
    reg  [31:0] write_data;
    reg         slice_mosaic;
    reg  [4:0]  slice_nal_type;
    reg  [7:0]  slice_y;
    reg  [15:0] slice_picture;
    reg  [1:0]  half_mosaic;
    reg  [1:0]  half_last;
    reg  [8:0]  half_words [0:1];

    assign byte_ready = !rst && header_step == 3'd0 && !half_full[write_half];
    wire   take = byte_valid && byte_ready;
    wire   close = take && (byte_last || payload + 11'd1 == PAYLOAD_BYTES);

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_half   <= 1'b0;
            payload      <= 11'd0;
            offset       <= 17'd0;
            header_step  <= 3'd0;
            write_enable <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            if (row_start) begin
                slice_mosaic   <= row_mosaic;
                slice_nal_type <= row_nal_type;
                slice_y        <= row_y;
                slice_picture  <= row_picture;
            end

            // Each byte goes straight into its lane of the word register, and
            // the first byte of a word clears the others, so a short last
            // word is written zero padded.
            if (take) begin
                payload <= payload + 11'd1;
                case (payload[1:0])
                    2'd0: write_data <= {byte_data, 24'd0};
                    2'd1: write_data[23:16] <= byte_data;
                    2'd2: write_data[15:8] <= byte_data;
                    default: write_data[7:0] <= byte_data;
                endcase
                if (payload[1:0] == 2'd3 || close) begin
                    write_enable  <= 1'b1;
                    write_address <= {write_half, 9'd4 + payload[10:2]};
                end
                if (close) begin
                    closing_last <= byte_last;
                    header_step  <= 3'd1;
                end
            end

            // header words of the closed fragment
            if (header_step != 3'd0) begin
                write_enable  <= 1'b1;
                write_address <= {write_half, 7'd0, header_step[1:0] - 2'd1};
                header_step   <= header_step + 3'd1;
                case (header_step)
                    3'd1: write_data <= {closing_last, slice_mosaic, slice_nal_type, 9'd0, 8'd0, slice_y};
                    3'd2: write_data <= {slice_picture, 5'd0, payload};
                    3'd3: write_data <= {15'd0, offset};
                    default: begin
                        write_data              <= closing_last ? {15'd0, offset + {6'd0, payload}} : 32'd0;
                        half_mosaic[write_half] <= slice_mosaic;
                        half_last[write_half]   <= closing_last;
                        half_words[write_half]  <= 9'd4 + payload[10:2] + {8'd0, payload[1:0] != 2'd0};
                        offset                  <= closing_last ? 17'd0 : offset + {6'd0, payload};
                        payload                 <= 11'd0;
                        write_half              <= !write_half;
                        header_step             <= 3'd0;
                    end
                endcase
            end
        end
    end

    // Reader
    reg         read_half;
    reg  [8:0]  read_index;
    reg         reading;
    reg         memory_valid;
    reg  [31:0] memory_out;
    reg         memory_final;
    reg         out_valid;
    reg  [31:0] out_data;
    reg         out_final;
    wire        out_ready = half_mosaic[read_half] ? frag1_ready : frag0_ready;
    wire        out_free = !out_valid || out_ready;
    wire        fetch = reading && (!memory_valid || out_free);
    wire        fetch_final = read_index + 9'd1 == half_words[read_half];

    always @(posedge clk) begin
        if (fetch)
            memory_out <= memory[{read_half, read_index}];
    end

    always @(posedge clk) begin
        if (rst) begin
            half_full    <= 2'b00;
            read_half    <= 1'b0;
            reading      <= 1'b0;
            memory_valid <= 1'b0;
            out_valid    <= 1'b0;
            slice_sent   <= 1'b0;
        end else begin
            slice_sent <= 1'b0;
            if (header_step == 3'd4)
                half_full[write_half] <= 1'b1;

            if (!reading && !memory_valid && !out_valid && half_full[read_half]) begin
                reading    <= 1'b1;
                read_index <= 9'd0;
            end
            if (fetch) begin
                read_index   <= read_index + 9'd1;
                memory_final <= fetch_final;
                if (fetch_final)
                    reading <= 1'b0;
            end

            if (out_free) begin
                out_valid <= memory_valid;
                out_data  <= memory_out;
                out_final <= memory_final;
            end
            if (fetch)
                memory_valid <= 1'b1;
            else if (out_free)
                memory_valid <= 1'b0;

            // the half is free once its last word has been taken
            if (out_valid && out_ready && out_final) begin
                half_full[read_half] <= 1'b0;
                read_half            <= !read_half;
                slice_sent           <= half_last[read_half];
            end
        end
    end

    assign frag0_valid = out_valid && !half_mosaic[read_half] && !rst;
    assign frag1_valid = out_valid && half_mosaic[read_half] && !rst;
    assign frag0_data  = out_data;
    assign frag1_data  = out_data;
    assign frag0_last  = out_final;
    assign frag1_last  = out_final;

endmodule
