// Packetizer of one mosaic. In clk_lane it takes whole fragments from the six
// lanes and the header unit in round robin, writes a two-byte length and the
// Ethernet, IPv4, UDP and fragment headers into a block RAM frame FIFO, and
// copies the payload words behind them. Only whole frames are published to
// clk_sys, and that side starts a frame only when all of its words have
// arrived, so the transmit MAC never runs dry in the middle of a frame. From a
// clk_sys reset on, the input side drops every fragment until the first fragment
// of an SPS and asks the header unit for an IDR, so port B restarts at an IDR.
module mosaic_assembler #(
    parameter FIFO_LOG2 = 11
) (
    input  wire            clk_lane,
    input  wire            lane_rst,
    input  wire [6:0]      frag_valid,
    output wire [6:0]      frag_ready,
    input  wire [7*32-1:0] frag_data,
    input  wire [6:0]      frag_last,
    output reg             idr_request,

    input  wire [47:0]     cfg_src_mac,
    input  wire [31:0]     cfg_src_ip,
    input  wire [15:0]     cfg_src_udp,
    input  wire [47:0]     cfg_dest_mac,
    input  wire [31:0]     cfg_dest_ip,
    input  wire [15:0]     cfg_dest_udp,
    input  wire [7:0]      cfg_stream,

    input  wire            clk_sys,
    input  wire            sys_rst,
    output wire            tx_valid,
    input  wire            tx_ready,
    output wire [7:0]      tx_data,
    output wire            tx_last
);

    localparam FIFO_WORDS   = 1 << FIFO_LOG2;
    localparam HEADER_WORDS = 16;
    // The room check is registered and so one cycle old, which the extra
    // word allows for.
    localparam [FIFO_LOG2:0] USED_LIMIT = FIFO_WORDS - (HEADER_WORDS + 512) - 1;

    // A clk_lane reset drops the frame being built but keeps the published
    // pointer, so frames already handed over still go out whole. A clk_sys
    // reset empties the FIFO. The write side then restarts its pointers and
    // drains the fragment it is taking, because the lane is not reset with it.
    // It goes on taking and dropping whole fragments while idr_request is set.
    wire sys_rst_at_lane;

    cdc_sync_bit sync_sys_rst (.clk(clk_lane), .d(sys_rst), .q(sys_rst_at_lane));

    wire read_reset = sys_rst;

    reg [31:0]          frame_ram [0:FIFO_WORDS-1];
    reg [FIFO_LOG2:0]   read_gray;

    // write side (clk_lane)
    localparam W_IDLE    = 3'd0;
    localparam W_HEAD    = 3'd1;
    localparam W_BUILD   = 3'd2;
    localparam W_PAYLOAD = 3'd3;
    localparam W_PAD     = 3'd4;
    localparam W_DRAIN   = 3'd5;

    reg  [2:0]           write_state;
    reg  [2:0]           grant;
    reg  [1:0]           head_index;
    reg  [3:0]           build_index;
    reg  [9:0]           words_left;

    reg  [FIFO_LOG2:0]   write_binary;
    reg  [FIFO_LOG2:0]   commit_binary;
    reg  [FIFO_LOG2:0]   publish_binary;
    reg  [FIFO_LOG2:0]   write_gray;
    (* keep *) reg [FIFO_LOG2:0] read_gray_cdc_meta;
    reg  [FIFO_LOG2:0]   read_gray_at_write;
    reg  [FIFO_LOG2:0]   read_binary_at_write;

    reg                  frag_is_last;
    reg  [4:0]           frag_type;
    reg  [15:0]          frag_row;
    reg  [15:0]          frag_picture;
    reg  [10:0]          frag_payload;
    reg  [31:0]          frag_offset;
    reg  [31:0]          frag_nal_length;
    reg  [15:0]          frame_sequence;
    reg  [47:0]          src_mac;
    reg  [31:0]          src_ip;
    reg  [15:0]          src_udp;
    reg  [47:0]          dest_mac;
    reg  [31:0]          dest_ip;
    reg  [15:0]          dest_udp;
    reg  [7:0]           stream;
    reg  [15:0]          checksum_sum;
    reg                  checksum_carry;

    wire [31:0] in_word = frag_data[grant*32 +: 32];
    wire        in_valid = frag_valid[grant];
    wire        in_last  = frag_last[grant];

    // the first fragment of an SPS NAL unit ends the drop after a clk_sys reset
    wire        sps_start      = frag_type == 5'd7 && frag_offset == 32'd0;

    wire        taking_head    = write_state == W_HEAD;
    wire        taking_payload = write_state == W_PAYLOAD || write_state == W_DRAIN;

    assign frag_ready = (taking_head || taking_payload) && !lane_rst ? (7'd1 << grant) : 7'd0;

    wire        in_take   = (taking_head || taking_payload) && in_valid && !lane_rst;
    wire [FIFO_LOG2:0] used_words = write_binary - read_binary_at_write;
    reg                frame_room;

    always @(posedge clk_lane)
        frame_room <= used_words <= USED_LIMIT;

    reg idr_wanted;

    // The lanes can still hand over rows of earlier pictures after the IDR's
    // parameter sets, so those are dropped too until pictures well past the
    // restart flow, long before the picture number wraps.
    reg        restart_ok;
    reg [15:0] restart_picture;
    wire [15:0] restart_distance = frag_picture - restart_picture;
    wire        before_restart   = restart_ok && restart_distance[15];

    always @(posedge clk_lane) begin
        if (lane_rst) begin
            idr_wanted <= 1'b0;
            restart_ok <= 1'b0;
        end else if (sys_rst_at_lane) begin
            idr_wanted <= 1'b1;
            restart_ok <= 1'b0;
        end else if (taking_head && in_take && head_index == 2'd3) begin
            if (idr_wanted && sps_start) begin
                idr_wanted      <= 1'b0;
                restart_ok      <= 1'b1;
                restart_picture <= frag_picture;
            end else if (!restart_distance[15] && restart_distance[14:10] != 5'd0) begin
                restart_ok <= 1'b0;
            end
        end
    end

    always @(*)
        idr_request = !lane_rst && (sys_rst_at_lane || idr_wanted);

    // Round robin, starting after the last grant: the lowest request above
    // the grant, or failing that the lowest of all.
    reg [2:0] next_grant;
    reg       any_request;
    reg [6:0] later_request;
    integer   request_bit;

    always @(*) begin
        for (request_bit = 0; request_bit < 7; request_bit = request_bit + 1)
            later_request[request_bit] = frag_valid[request_bit] && request_bit > grant;
        any_request = |frag_valid;
        next_grant  = grant;
        for (request_bit = 6; request_bit >= 0; request_bit = request_bit - 1)
            if (|later_request ? later_request[request_bit] : frag_valid[request_bit])
                next_grant = request_bit[2:0];
    end

    // header words
    // One adder gives the frame, IPv4 and UDP lengths, each for the word
    // that carries it.
    reg  [11:0] length_base;

    always @(*) begin
        case (build_index)
            4'd0:    length_base = 12'd62;
            4'd10:   length_base = 12'd28;
            default: length_base = 12'd48;
        endcase
    end

    wire [15:0] length_field = {4'd0, length_base + {1'b0, frag_payload}};
    wire [15:0] checksum     = ~checksum_sum;
    wire [7:0]  frag_flags   = {4'd1, frag_is_last, frag_is_last, 2'b00};
    wire [9:0]  words_total  = frag_payload[10:2] + {8'd0, frag_payload[1:0] != 2'd0};

    reg [31:0] header_word;
    reg [15:0] checksum_term;

    always @(*) begin
        case (build_index)
            4'd0:    header_word = {length_field, dest_mac[47:32]};
            4'd1:    header_word = dest_mac[31:0];
            4'd2:    header_word = src_mac[47:16];
            4'd3:    header_word = {src_mac[15:0], 16'h0800};
            4'd4:    header_word = {16'h4500, length_field};
            4'd5:    header_word = 32'h0000_4000;
            4'd6:    header_word = {16'h4011, checksum};
            4'd7:    header_word = src_ip;
            4'd8:    header_word = dest_ip;
            4'd9:    header_word = {src_udp, dest_udp};
            4'd10:   header_word = {length_field, 16'h0000};
            4'd11:   header_word = {frag_flags, stream, frame_sequence};
            4'd12:   header_word = {frag_picture, 3'd0, frag_type, 8'h00};
            4'd13:   header_word = {frag_row, 5'd0, frag_payload};
            4'd14:   header_word = frag_is_last ? frag_nal_length : 32'd0;
            default: header_word = frag_offset;
        endcase
    end

    // The checksum of the IPv4 header is summed in ones' complement, one
    // term per header word written, with each carry added in the next
    // step. Word 5 adds the last carry, so the sum is final when word 6
    // goes out. The IPv4 length is added with word 4, which carries it.
    always @(*) begin
        case (build_index)
            4'd0:    checksum_term = dest_ip[15:0];
            4'd1:    checksum_term = src_ip[31:16];
            4'd2:    checksum_term = src_ip[15:0];
            4'd3:    checksum_term = dest_ip[31:16];
            4'd4:    checksum_term = length_field;
            default: checksum_term = 16'd0;
        endcase
    end

    reg        ram_write;
    reg [31:0] ram_write_data;

    always @(*) begin
        ram_write      = 1'b0;
        ram_write_data = header_word;
        case (write_state)
            W_BUILD: ram_write = 1'b1;
            W_PAYLOAD: begin
                ram_write      = in_take;
                ram_write_data = in_word;
            end
            W_PAD: begin
                ram_write      = 1'b1;
                ram_write_data = 32'd0;
            end
            default: ;
        endcase
    end

    always @(posedge clk_lane) begin
        if (ram_write)
            frame_ram[write_binary[FIFO_LOG2-1:0]] <= ram_write_data;
    end

    // The published pointer steps one word a cycle towards the last
    // committed frame, so its Gray code changes one bit at a time.
    wire [FIFO_LOG2:0] publish_next = publish_binary + 1'b1;
    wire [FIFO_LOG2:0] write_next   = write_binary + 1'b1;
    wire               frame_done = (write_state == W_PAYLOAD && in_take && words_left == 10'd1) ||
                                    (write_state == W_PAD && words_left == 10'd1) ||
                                    (write_state == W_BUILD && build_index == 4'd15 &&
                                     frag_payload == 11'd0);

    always @(posedge clk_lane) begin
        if (sys_rst_at_lane) begin
            write_binary   <= 0;
            commit_binary  <= 0;
            publish_binary <= 0;
            write_gray     <= 0;
        end else begin
            if (lane_rst)
                write_binary <= commit_binary;
            else if (ram_write)
                write_binary <= write_next;
            if (frame_done && !lane_rst)
                commit_binary <= ram_write ? write_next : write_binary;
            if (publish_binary != commit_binary) begin
                publish_binary <= publish_next;
                write_gray     <= publish_next ^ (publish_next >> 1);
            end
        end
    end

    function [FIFO_LOG2:0] gray_to_binary;
        input [FIFO_LOG2:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index <= FIFO_LOG2; bit_index = bit_index + 1)
                gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    always @(posedge clk_lane) begin
        if (sys_rst_at_lane) begin
            read_gray_cdc_meta   <= 0;
            read_gray_at_write   <= 0;
            read_binary_at_write <= 0;
        end else begin
            read_gray_cdc_meta <= read_gray;
            read_gray_at_write <= read_gray_cdc_meta;
            read_binary_at_write <= gray_to_binary(read_gray_at_write);
        end
    end

    always @(posedge clk_lane) begin
        if (sys_rst_at_lane)
            frame_sequence <= 16'd0;
        else if (frame_done && !lane_rst)
            frame_sequence <= frame_sequence + 1'b1;

        if (lane_rst) begin
            write_state <= W_IDLE;
            grant       <= 3'd6;
        end else if (sys_rst_at_lane) begin
            if (write_state == W_PAD || (in_take && in_last))
                write_state <= W_IDLE;
            else if (write_state != W_IDLE)
                write_state <= W_DRAIN;
            else if (any_request) begin
                grant       <= next_grant;
                write_state <= W_DRAIN;
            end
        end else begin
            case (write_state)
                W_IDLE:
                    if (any_request && (frame_room || idr_request)) begin
                        grant       <= next_grant;
                        head_index  <= 2'd0;
                        write_state <= W_HEAD;
                    end

                W_HEAD:
                    if (in_take) begin
                        head_index <= head_index + 1'b1;
                        case (head_index)
                            2'd0: begin
                                frag_is_last <= in_word[31];
                                frag_type    <= in_word[29:25];
                                frag_row     <= in_word[15:0];
                            end
                            2'd1: begin
                                frag_picture <= in_word[31:16];
                                frag_payload <= in_word[10:0];
                            end
                            2'd2: frag_offset <= in_word;
                            default: frag_nal_length <= in_word;
                        endcase
                        if (head_index == 2'd0) begin
                            src_mac  <= cfg_src_mac;
                            src_ip   <= cfg_src_ip;
                            src_udp  <= cfg_src_udp;
                            dest_mac <= cfg_dest_mac;
                            dest_ip  <= cfg_dest_ip;
                            dest_udp <= cfg_dest_udp;
                            stream   <= cfg_stream;
                        end
                        if (in_last)
                            write_state <= W_IDLE;
                        else if (head_index == 2'd3 && ((idr_request && !sps_start) || before_restart))
                            write_state <= W_DRAIN;
                        else if (head_index == 2'd3) begin
                            // the fixed header words 0x4500, 0x4000 and 0x4011
                            build_index    <= 4'd0;
                            checksum_sum   <= 16'hC511;
                            checksum_carry <= 1'b0;
                            write_state    <= W_BUILD;
                        end
                    end

                W_BUILD: begin
                    build_index  <= build_index + 1'b1;
                    {checksum_carry, checksum_sum} <= {1'b0, checksum_sum} + {1'b0, checksum_term} +
                                                      {16'd0, checksum_carry};
                    if (build_index == 4'd15) begin
                        words_left  <= words_total;
                        write_state <= frag_payload == 11'd0 ? W_DRAIN : W_PAYLOAD;
                    end
                end

                W_PAYLOAD:
                    if (in_take) begin
                        words_left <= words_left - 1'b1;
                        if (in_last)
                            write_state <= words_left == 10'd1 ? W_IDLE : W_PAD;
                        else if (words_left == 10'd1)
                            write_state <= W_DRAIN;
                    end

                W_PAD: begin
                    words_left <= words_left - 1'b1;
                    if (words_left == 10'd1)
                        write_state <= W_IDLE;
                end

                // drop the rest of the fragment
                default:
                    if (in_take && in_last)
                        write_state <= W_IDLE;
            endcase
        end
    end

    // read side (clk_sys)
    localparam R_IDLE   = 2'd0;
    localparam R_PREFIX = 2'd1;
    localparam R_WAIT   = 2'd2;
    localparam R_STREAM = 2'd3;

    reg  [1:0]           read_state;
    reg  [FIFO_LOG2:0]   read_binary;
    reg  [FIFO_LOG2:0]   issue_binary;
    (* keep *) reg [FIFO_LOG2:0] write_gray_cdc_meta;
    reg  [FIFO_LOG2:0]   write_gray_at_read;
    reg  [FIFO_LOG2:0]   write_binary_at_read;
    reg  [9:0]           words_to_issue;
    reg  [11:0]          bytes_left;
    reg  [1:0]           byte_index;
    reg  [31:0]          ram_q;
    reg                  ram_valid;
    reg  [11:0]          out_length;

    wire [FIFO_LOG2:0] available  = write_binary_at_read - read_binary;
    reg                queue_valid;
    reg  [31:0]        queue_word;
    reg                spare_valid;
    reg  [31:0]        spare_word;
    wire [11:0]        frame_words = (out_length + 12'd5) >> 2;

    wire issue = (read_state == R_IDLE && available != 0) ||
                 (read_state == R_STREAM && words_to_issue != 0 && !(queue_valid && spare_valid) &&
                  !(ram_valid && (queue_valid || spare_valid)));

    always @(posedge clk_sys) begin
        if (issue)
            ram_q <= frame_ram[issue_binary[FIFO_LOG2-1:0]];
    end

    always @(posedge clk_sys) begin
        if (read_reset) begin
            write_gray_cdc_meta  <= 0;
            write_gray_at_read   <= 0;
            write_binary_at_read <= 0;
        end else begin
            write_gray_cdc_meta <= write_gray;
            write_gray_at_read  <= write_gray_cdc_meta;
            write_binary_at_read <= gray_to_binary(write_gray_at_read);
        end
    end

    wire take     = tx_valid && tx_ready;
    wire word_end = byte_index == 2'd3 || bytes_left == 12'd1;

    assign tx_valid = read_state == R_STREAM && queue_valid && !read_reset;
    assign tx_last  = bytes_left == 12'd1;
    assign tx_data  = queue_word[31 - 8*byte_index -: 8];

    always @(posedge clk_sys) begin
        if (read_reset) begin
            read_state   <= R_IDLE;
            read_binary  <= 0;
            read_gray    <= 0;
            issue_binary <= 0;
            ram_valid    <= 1'b0;
        end else begin
            ram_valid <= issue && read_state == R_STREAM;

            case (read_state)
                R_IDLE:
                    if (issue)
                        read_state <= R_PREFIX;

                R_PREFIX: begin
                    out_length <= ram_q[27:16];
                    read_state <= R_WAIT;
                end

                R_WAIT:
                    if (available >= frame_words) begin
                        words_to_issue <= frame_words[9:0];
                        bytes_left     <= out_length;
                        byte_index     <= 2'd2;
                        read_state     <= R_STREAM;
                    end

                default: begin
                    if (issue) begin
                        words_to_issue <= words_to_issue - 1'b1;
                        issue_binary   <= issue_binary + 1'b1;
                        read_binary    <= issue_binary + 1'b1;
                        read_gray      <= (issue_binary + 1'b1) ^ ((issue_binary + 1'b1) >> 1);
                    end
                    if (take) begin
                        bytes_left <= bytes_left - 1'b1;
                        byte_index <= word_end ? 2'd0 : byte_index + 1'b1;
                        if (bytes_left == 12'd1)
                            read_state <= R_IDLE;
                    end
                end
            endcase
        end
    end

    // Two words are enough to keep the MAC fed, because every word but a
    // frame's last lasts at least two cycles and the block RAM answers in
    // one. With at most two words held or in flight, a word never arrives
    // while both are held.
    wire queue_pop = take && word_end;

    always @(posedge clk_sys) begin
        if (read_reset) begin
            queue_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (queue_pop) begin
            queue_valid <= spare_valid || ram_valid;
            spare_valid <= 1'b0;
        end else if (ram_valid) begin
            queue_valid <= 1'b1;
            spare_valid <= queue_valid;
        end

        if (queue_pop)
            queue_word <= spare_valid ? spare_word : ram_q;
        else if (!queue_valid)
            queue_word <= ram_q;
        if (ram_valid && queue_valid && !queue_pop)
            spare_word <= ram_q;
    end

endmodule
