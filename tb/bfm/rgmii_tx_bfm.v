// RGMII receive side of a PHY, playing a frame file with a drifting clock
`timescale 1ns / 1fs

// The quarter period is computed from PPM at run time, so the delays are
// not constants.
/* verilator lint_off ZERODLY */

module rgmii_tx_bfm #(
    parameter        FRAME_FILE  = "frames.txt",
    parameter real   PPM         = 0.0,
    // frame (counted from 0) that gets RX_ER on its tenth byte, -1 for none
    parameter integer ERROR_FRAME = -1
) (
    input  wire       enable,
    output reg        rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,
    output reg        done,
    output integer    frames_sent
);

    localparam MAX_FRAME = 16384;

    real    quarter;
    integer file;
    integer character;
    integer gap;
    integer length;
    integer index;
    integer nibble;
    integer line_number;
    reg     high_nibble;
    reg     [7:0] frame [0:MAX_FRAME-1];
    reg     [7:0] value;

    // Data changes a quarter period ahead of each clock edge, as a PHY with
    // its receive delay enabled presents it.
    task send_byte;
        input [7:0] data;
        input       valid;
        input       error;
        begin
            rxd    = data[3:0];
            rx_ctl = valid;
            #(quarter) rxc = 1'b1;
            #(quarter);
            rxd    = data[7:4];
            rx_ctl = valid ^ error;
            #(quarter) rxc = 1'b0;
            #(quarter);
        end
    endtask

    function integer hex_value;
        input integer c;
        begin
            if (c >= "0" && c <= "9")
                hex_value = c - "0";
            else if (c >= "a" && c <= "f")
                hex_value = c - "a" + 10;
            else if (c >= "A" && c <= "F")
                hex_value = c - "A" + 10;
            else
                hex_value = -1;
        end
    endfunction

    // Reads one line into frame[] and gap, or returns 0 at the end of the file.
    task read_line;
        output integer found;
        begin
            found = 0;
            character = $fgetc(file);
            while (character == "\n" || character == "\r") begin
                line_number = line_number + 1;
                character = $fgetc(file);
            end
            if (character != -1) begin
                gap = 0;
                if (character < "0" || character > "9")
                    $fatal(1, "%s line %0d: gap expected", FRAME_FILE, line_number);
                while (character >= "0" && character <= "9") begin
                    gap = gap * 10 + character - "0";
                    character = $fgetc(file);
                end
                if (character != " ")
                    $fatal(1, "%s line %0d: space expected after the gap", FRAME_FILE, line_number);
                length = 0;
                high_nibble = 1'b1;
                character = $fgetc(file);
                while (character != "\n" && character != -1 && character != "\r") begin
                    nibble = hex_value(character);
                    if (nibble < 0)
                        $fatal(1, "%s line %0d: bad hex character", FRAME_FILE, line_number);
                    if (length >= MAX_FRAME)
                        $fatal(1, "%s line %0d: frame too long", FRAME_FILE, line_number);
                    if (high_nibble)
                        value[7:4] = nibble[3:0];
                    else begin
                        value[3:0] = nibble[3:0];
                        frame[length] = value;
                        length = length + 1;
                    end
                    high_nibble = !high_nibble;
                    character = $fgetc(file);
                end
                if (!high_nibble || length == 0)
                    $fatal(1, "%s line %0d: odd or empty frame", FRAME_FILE, line_number);
                line_number = line_number + 1;
                found = 1;
            end
        end
    endtask

    integer found;

    initial begin
        quarter     = 2.0 / (1.0 + PPM * 1.0e-6);
        rxc         = 1'b0;
        rx_ctl      = 1'b0;
        rxd         = 4'd0;
        done        = 1'b0;
        frames_sent = 0;
        line_number = 1;

        while (enable !== 1'b1)
            send_byte(8'h00, 1'b0, 1'b0);

        file = $fopen(FRAME_FILE, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", FRAME_FILE);

        read_line(found);
        while (found != 0) begin
            for (index = 0; index < gap; index = index + 1)
                send_byte(8'h00, 1'b0, 1'b0);
            for (index = 0; index < 7; index = index + 1)
                send_byte(8'h55, 1'b1, 1'b0);
            send_byte(8'hD5, 1'b1, 1'b0);
            for (index = 0; index < length; index = index + 1)
                send_byte(frame[index], 1'b1, frames_sent == ERROR_FRAME && index == 9);
            frames_sent = frames_sent + 1;
            read_line(found);
        end
        $fclose(file);

        done = 1'b1;
        forever
            send_byte(8'h00, 1'b0, 1'b0);
    end

endmodule
