// Testbench of eth_rx
`timescale 1ns / 1fs

module tb_eth_rx #(
    parameter      FRAME_FILE = "tb_eth_rx_frames.txt",
    parameter real PPM        = 100.0
);

    localparam FRAMES          = 53;
    localparam ERROR_FRAME     = 6;
    localparam PRESSURE_FIRST  = 27;
    localparam PRESSURE_LAST   = 46;
    localparam RESET_FRAME     = 47;

    reg clk_sys = 1'b0;
    reg sys_rst = 1'b1;
    always #4 clk_sys = !clk_sys;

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

    // frame table
    integer frame_length [0:FRAMES-1];
    integer frame_gap    [0:FRAMES-1];
    reg     frame_good   [0:FRAMES-1];
    reg     fcs_broken   [0:FRAMES-1];

    function [7:0] frame_byte;
        input integer index;
        input integer position;
        begin
            if (position == 0)
                frame_byte = index[7:0];
            else if (position == 1)
                frame_byte = 8'h5A;
            else
                frame_byte = (position * 13 + index * 29 + (position >> 7) * 3) & 8'hFF;
        end
    endfunction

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

    integer    file;
    integer    index;
    integer    position;
    integer    seed = 7;
    reg [31:0] crc;

    task write_frames;
        begin
            for (index = 0; index < FRAMES; index = index + 1) begin
                frame_gap[index]  = 12;
                fcs_broken[index] = 1'b0;
                frame_length[index] = 64 + ($unsigned($random(seed)) % (1522 - 64 + 1));
            end
            frame_length[0] = 64;
            frame_length[1] = 1522;
            frame_length[2] = 100;  fcs_broken[2] = 1'b1;
            frame_length[3] = 300;
            frame_length[4] = 63;
            frame_length[5] = 1523;
            frame_length[6] = 500;
            for (index = PRESSURE_FIRST; index <= PRESSURE_LAST; index = index + 1)
                frame_length[index] = 1000;
            frame_gap[RESET_FRAME]     = 3000;
            frame_length[RESET_FRAME]  = 1500;
            frame_gap[RESET_FRAME + 1] = 200;
            for (index = 0; index < FRAMES; index = index + 1)
                frame_good[index] = !fcs_broken[index] && index != ERROR_FRAME && index != RESET_FRAME &&
                                    frame_length[index] >= 64 && frame_length[index] <= 1522;

            file = $fopen(FRAME_FILE, "w");
            if (file == 0)
                $fatal(1, "cannot write %s", FRAME_FILE);
            for (index = 0; index < FRAMES; index = index + 1) begin
                $fwrite(file, "%0d ", frame_gap[index]);
                crc = 32'hFFFFFFFF;
                for (position = 0; position < frame_length[index] - 4; position = position + 1) begin
                    $fwrite(file, "%02x", frame_byte(index, position));
                    crc = crc_step(crc, frame_byte(index, position));
                end
                crc = ~crc;
                if (fcs_broken[index])
                    crc = crc ^ 32'h0000_0100;
                $fwrite(file, "%02x%02x%02x%02x\n", crc[7:0], crc[15:8], crc[23:16], crc[31:24]);
            end
            $fclose(file);
        end
    endtask

    // PHY and DUT
    reg        bfm_enable = 1'b0;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       bfm_done;
    wire [31:0] frames_sent;

    rgmii_tx_bfm #(.FRAME_FILE(FRAME_FILE), .PPM(PPM), .ERROR_FRAME(ERROR_FRAME)) phy (
        .enable(bfm_enable), .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .done(bfm_done), .frames_sent(frames_sent)
    );

    reg rx_rst = 1'b1;

    reg        rx_ready;
    wire       rx_valid;
    wire [7:0] rx_data;
    wire       rx_last;
    wire [10:0] rx_length;
    wire       ev_frame;
    wire       ev_fcs_error;
    wire       ev_dropped;

    eth_rx dut (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd), .rx_rst(rx_rst),
        .clk_sys(clk_sys), .sys_rst(sys_rst),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last),
        .rx_length(rx_length),
        .ev_frame(ev_frame), .ev_fcs_error(ev_fcs_error), .ev_dropped(ev_dropped)
    );

    integer frame_events = 0;
    integer fcs_events   = 0;
    integer drop_events  = 0;

    always @(posedge clk_sys) begin
        if (ev_frame)     frame_events = frame_events + 1;
        if (ev_fcs_error) fcs_events   = fcs_events + 1;
        if (ev_dropped)   drop_events  = drop_events + 1;
    end

    // Each delivered frame must be the next good frame, or a later one when
    // frames were dropped in between.
    reg [7:0] received [0:2047];
    integer   received_length = 0;
    reg [10:0] first_length;
    integer   next_good = 0;
    integer   delivered = 0;
    integer   missing_pressure = 0;
    integer   missing_other = 0;
    integer   candidate;
    integer   match;
    reg       same;

    task find_match;
        begin
            match = -1;
            for (candidate = next_good; candidate < FRAMES && match < 0; candidate = candidate + 1) begin
                if (frame_good[candidate] && received_length == frame_length[candidate] - 4) begin
                    same = 1'b1;
                    for (position = 0; position < received_length; position = position + 1)
                        if (received[position] !== frame_byte(candidate, position))
                            same = 1'b0;
                    if (same)
                        match = candidate;
                end
            end
        end
    endtask

    always @(posedge clk_sys) begin
        if (rx_valid && rx_ready) begin
            if (received_length == 0)
                first_length = rx_length;
            received[received_length] = rx_data;
            received_length = received_length + 1;
            if (rx_last) begin
                check(rx_length == received_length && first_length == received_length,
                      "frame length given with the frame");
                find_match;
                check(match >= 0, "delivered frame is a good frame, whole, in order");
                if (match >= 0) begin
                    for (candidate = next_good; candidate < match; candidate = candidate + 1)
                        if (frame_good[candidate]) begin
                            if (candidate >= PRESSURE_FIRST && candidate <= PRESSURE_LAST)
                                missing_pressure = missing_pressure + 1;
                            else
                                missing_other = missing_other + 1;
                        end
                    next_good = match + 1;
                    delivered = delivered + 1;
                end
                received_length = 0;
            end
        end
    end

    // short random stalls, and one long stall
    reg hold = 1'b0;
    always @(posedge clk_sys)
        rx_ready <= !hold && ($unsigned($random(seed)) % 100) < 97;

    integer good_total;
    integer timeout;

    initial begin
        write_frames;
        good_total = 0;
        for (index = 0; index < FRAMES; index = index + 1)
            if (frame_good[index])
                good_total = good_total + 1;

        repeat (20) @(posedge clk_sys);
        @(posedge rgmii_rxc) rx_rst <= 1'b0;
        @(posedge clk_sys) sys_rst <= 1'b0;
        repeat (10) @(posedge clk_sys);
        check(^{rx_valid, ev_frame, ev_fcs_error, ev_dropped} !== 1'bx, "no unknown control output after reset");
        bfm_enable = 1'b1;

        // long stall during the pressure frames
        wait (frames_sent == PRESSURE_FIRST + 1);
        hold = 1'b1;
        wait (frames_sent == PRESSURE_LAST - 4);
        hold = 1'b0;

        // reset the rx domain in the middle of a frame
        wait (frames_sent == RESET_FRAME && phy.index == 700 && rgmii_rx_ctl);
        @(posedge rgmii_rxc) rx_rst <= 1'b1;
        repeat (40) @(posedge rgmii_rxc);
        rx_rst <= 1'b0;

        timeout = 0;
        while (!bfm_done && timeout < 400000) begin
            @(posedge clk_sys);
            timeout = timeout + 1;
        end
        repeat (2000) @(posedge clk_sys);

        check(bfm_done, "all frames were sent");
        check(fcs_events == 4, "bad FCS, runt, oversize and RX_ER frames counted");
        check(frame_events == good_total, "every good frame counted");
        check(missing_other == 0, "no good frame lost outside the long stall");
        check(missing_pressure > 0, "the long stall overflowed the buffer");
        check(delivered + drop_events - 1 == good_total, "frames delivered plus dropped");
        check(next_good == FRAMES, "the last frame was delivered");
        $display("PPM %0.1f: %0d delivered, %0d dropped by the stall, %0d frame events",
                 PPM, delivered, missing_pressure, frame_events);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_eth_rx failed");
        $finish;
    end

    initial begin
        #20000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_eth_rx timed out");
    end

endmodule
