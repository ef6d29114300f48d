// Testbench of eth_tx with rgmii_rx_bfm
`timescale 1ns / 1fs

module tb_eth_tx #(
    parameter DUMP_FILE = "tb_eth_tx_dump.txt"
);

    reg clk = 1'b0;
    reg clk_90 = 1'b0;
    reg rst = 1'b1;

    always #4 clk = !clk;
    initial begin
        #2;
        forever #4 clk_90 = !clk_90;
    end

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*80-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, message);
            end
        end
    endtask

    // frame lengths per source
    localparam FRAMES_PER_SOURCE = 7;
    integer frame_length [0:1][0:FRAMES_PER_SOURCE-1];

    function [7:0] frame_byte;
        input integer source;
        input integer index;
        input integer position;
        begin
            if (position == 0)
                frame_byte = 8'hA0 | source[7:0];
            else if (position == 1)
                frame_byte = index[7:0];
            else
                frame_byte = (position * 37 + index * 11 + source * 101 + (position >> 8)) & 8'hFF;
        end
    endfunction

    // sources
    reg  [1:0]  frame_valid;
    wire [1:0]  frame_ready;
    reg  [15:0] frame_data;
    reg  [1:0]  frame_last;

    integer send_count [0:1];
    integer position   [0:1];
    integer limit      [0:1];
    integer stall_source   = -1;
    integer stall_index    = -1;
    integer stall_cycles   = 0;

    integer side;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            frame_valid[side] = send_count[side] < limit[side] &&
                                !(side == stall_source && send_count[side] == stall_index &&
                                  position[side] == 20 && stall_cycles > 0);
            frame_data[side*8 +: 8] = frame_byte(side, send_count[side], position[side]);
            frame_last[side] = send_count[side] < limit[side] &&
                               position[side] == frame_length[side][send_count[side]] - 1;
        end
    end

    always @(posedge clk) begin
        for (side = 0; side < 2; side = side + 1) begin
            if (frame_valid[side] && frame_ready[side]) begin
                if (frame_last[side]) begin
                    position[side]   <= 0;
                    send_count[side] <= send_count[side] + 1;
                end else begin
                    position[side] <= position[side] + 1;
                end
            end
        end
        if (stall_cycles > 0 && stall_source >= 0 && send_count[stall_source] == stall_index &&
            position[stall_source] == 20)
            stall_cycles <= stall_cycles - 1;
    end

    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       ev_frame;

    eth_tx dut (
        .clk(clk), .clk_90(clk_90), .rst(rst),
        .frame_valid(frame_valid), .frame_ready(frame_ready),
        .frame_data(frame_data), .frame_last(frame_last),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .ev_frame(ev_frame)
    );

    wire [31:0] captured_frames;
    wire [31:0] captured_errors;
    wire [31:0] captured_gap;

    rgmii_rx_bfm #(.DUMP_FILE(DUMP_FILE)) phy (
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
        .frames(captured_frames), .errors(captured_errors), .last_gap(captured_gap)
    );

    integer tx_events = 0;
    always @(posedge clk)
        if (ev_frame)
            tx_events = tx_events + 1;

    // expected frame with padding to 60 bytes and FCS
    reg [7:0] expected [0:2047];
    integer   expected_length;
    reg [31:0] crc;

    function [31:0] crc_step;
        input [31:0] value;
        input [7:0]  data;
        integer      bit_index;
        begin
            crc_step = value;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    integer k;

    task build_expect;
        input integer source;
        input integer index;
        begin
            expected_length = frame_length[source][index];
            for (k = 0; k < expected_length; k = k + 1)
                expected[k] = frame_byte(source, index, k);
            for (k = expected_length; k < 60; k = k + 1)
                expected[k] = 8'h00;
            if (expected_length < 60)
                expected_length = 60;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < expected_length; k = k + 1)
                crc = crc_step(crc, expected[k]);
            crc = ~crc;
            for (k = 0; k < 4; k = k + 1)
                expected[expected_length + k] = crc[8*k +: 8];
            expected_length = expected_length + 4;
        end
    endtask

    // check every captured frame as it arrives
    integer order_source [0:63];
    integer order_index  [0:63];
    integer order_gap    [0:63];
    integer next_index [0:1];
    integer source_seen;
    integer index_seen;
    integer previous_source = -1;
    reg     alternate_phase = 1'b0;
    reg     same;

    always @(captured_frames) begin
        if (captured_frames > 0) begin
            source_seen = phy.frame[0] & 8'h0F;
            index_seen  = phy.frame[1];
            order_source[captured_frames-1] = source_seen;
            order_index[captured_frames-1]  = index_seen;
            order_gap[captured_frames-1]    = captured_gap;
            if (!(source_seen < 2 && index_seen == next_index[source_seen]))
                $display("frame %0d: source %0d index %0d, expected index %0d", captured_frames, source_seen, index_seen, next_index[source_seen]);
            check(source_seen < 2 && index_seen == next_index[source_seen], "frame order within a source");
            if (source_seen < 2) begin
                if (!(source_seen == stall_source && index_seen == stall_index)) begin
                    build_expect(source_seen, index_seen);
                    same = phy.frame_length == expected_length;
                    for (k = 0; k < expected_length && same; k = k + 1)
                        if (phy.frame[k] !== expected[k])
                            same = 1'b0;
                    check(same, "frame content, padding and FCS");
                end
                next_index[source_seen] = index_seen + 1;
            end
            if (captured_frames > 1)
                check(captured_gap >= 12, "inter-frame gap of at least 12 bytes");
            if (alternate_phase && previous_source >= 0)
                check(source_seen != previous_source, "round robin between two offering sources");
            previous_source = source_seen;
        end
    end

    // read the dump file back and compare it with the capture order
    integer file;
    integer character;
    integer line_count;
    integer gap_value;
    integer nibble;
    integer byte_count;
    reg     [7:0] value;
    reg     line_same;

    task read_dump;
        begin
            file = $fopen(DUMP_FILE, "r");
            if (file == 0)
                $fatal(1, "cannot reopen %s", DUMP_FILE);
            line_count = 0;
            character = $fgetc(file);
            while (character != -1) begin
                gap_value = 0;
                while (character >= "0" && character <= "9") begin
                    gap_value = gap_value * 10 + character - "0";
                    character = $fgetc(file);
                end
                check(character == " ", "dump line has a gap and a space");
                build_expect(order_source[line_count], order_index[line_count]);
                line_same = gap_value == order_gap[line_count];
                byte_count = 0;
                character = $fgetc(file);
                while (character != "\n" && character != -1) begin
                    nibble = (character >= "a") ? character - "a" + 10 : character - "0";
                    value = {value[3:0], nibble[3:0]};
                    character = $fgetc(file);
                    nibble = (character >= "a") ? character - "a" + 10 : character - "0";
                    value = {value[3:0], nibble[3:0]};
                    if (byte_count < expected_length && value !== expected[byte_count])
                        line_same = 1'b0;
                    byte_count = byte_count + 1;
                    character = $fgetc(file);
                end
                if (!(order_source[line_count] == stall_source && order_index[line_count] == stall_index))
                    check(line_same && byte_count == expected_length, "dump line matches the captured frame");
                line_count = line_count + 1;
                character = $fgetc(file);
            end
            $fclose(file);
            check(line_count == captured_frames, "one dump line per frame");
        end
    endtask

    task wait_idle;
        input integer frames_expected;
        integer timeout;
        begin
            timeout = 0;
            while (captured_frames < frames_expected && timeout < 200000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            check(captured_frames == frames_expected, "all frames captured");
        end
    endtask

    initial begin
        frame_length[0][0] = 64;   frame_length[1][0] = 60;
        frame_length[0][1] = 1514; frame_length[1][1] = 100;
        frame_length[0][2] = 40;   frame_length[1][2] = 300;
        frame_length[0][3] = 61;   frame_length[1][3] = 100;
        frame_length[0][4] = 200;  frame_length[1][4] = 2;
        frame_length[0][5] = 1522; frame_length[1][5] = 64;
        frame_length[0][6] = 77;   frame_length[1][6] = 59;
        for (k = 0; k < 2; k = k + 1) begin
            send_count[k] = 0;
            position[k]   = 0;
            limit[k]      = 0;
            next_index[k] = 0;
        end

        repeat (10) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        check(^{frame_ready, rgmii_tx_ctl, rgmii_txc, ev_frame} !== 1'bx, "no unknown control output after reset");

        // one source, back to back
        limit[0] = 3;
        wait_idle(3);
        check(order_gap[1] == 12 && order_gap[2] == 12, "back-to-back frames keep exactly 12 idle bytes");

        // both sources offering at once
        repeat (50) @(posedge clk);
        alternate_phase = 1'b1;
        limit[0] = 6;
        limit[1] = 3;
        wait_idle(9);
        alternate_phase = 1'b0;

        // a source that runs dry inside a frame
        stall_source = 1;
        stall_index  = 3;
        stall_cycles = 3;
        limit[1] = 5;
        wait_idle(11);
        check(captured_errors == 1, "the underrun frame is marked bad and no other");

        // reset between frames, then the first cycle after reset
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        limit[0] = 7;
        limit[1] = 7;
        rst <= 1'b0;
        wait_idle(14);

        repeat (100) @(posedge clk);
        check(tx_events == captured_frames, "one frame event per frame sent");
        read_dump;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_eth_tx failed");
        $finish;
    end

    initial begin
        #5000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_eth_tx timed out");
    end

endmodule
