// RGMII capture of the gateway's transmit port, with frame checks and a frame file
`timescale 1ns / 1fs

// The clocked processes of this model work through a frame with blocking
// assignments on purpose.
/* verilator lint_off BLKSEQ */

module rgmii_rx_bfm #(
    parameter DUMP_FILE = "captured.txt"
) (
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    output integer    frames,
    output integer    errors,
    output integer    last_gap
);

    localparam MAX_FRAME = 16384;

    // the last frame, preamble and SFD removed, FCS kept
    reg  [7:0] frame [0:MAX_FRAME-1];
    integer    frame_length;

    reg  [7:0] line [0:MAX_FRAME-1];
    integer    line_length;
    integer    idle_bytes;
    integer    file;
    integer    index;
    reg        in_frame;
    reg        frame_error;
    reg  [3:0] low_nibble;
    reg        enable_rise;
    reg  [31:0] crc;
    reg        bad;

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

    initial begin
        frames      = 0;
        errors      = 0;
        last_gap    = 0;
        idle_bytes  = 0;
        in_frame    = 1'b0;
        frame_error = 1'b0;
        line_length = 0;
        frame_length = 0;
        file = $fopen(DUMP_FILE, "w");
        if (file == 0)
            $fatal(1, "cannot open %s", DUMP_FILE);
    end

    always @(posedge txc) begin
        low_nibble  <= txd;
        enable_rise <= tx_ctl;
    end

    // Check the preamble, SFD and FCS of a frame and write it out.
    task finish_frame;
        begin
            bad = frame_error || line_length < 8 + 64;
            for (index = 0; index < 7 && index < line_length; index = index + 1)
                if (line[index] !== 8'h55)
                    bad = 1'b1;
            if (line_length < 8 || line[7] !== 8'hD5)
                bad = 1'b1;
            crc = 32'hFFFFFFFF;
            frame_length = 0;
            for (index = 8; index < line_length; index = index + 1) begin
                crc = crc_step(crc, line[index]);
                frame[frame_length] = line[index];
                frame_length = frame_length + 1;
            end
            if (crc !== 32'hDEBB20E3)
                bad = 1'b1;
            if (bad)
                errors = errors + 1;
            frames = frames + 1;
            $fwrite(file, "%0d ", last_gap);
            for (index = 0; index < frame_length; index = index + 1)
                $fwrite(file, "%02x", frame[index]);
            $fwrite(file, "\n");
            $fflush(file);
        end
    endtask

    always @(negedge txc) begin
        if (enable_rise === 1'b1) begin
            if (!in_frame) begin
                in_frame    = 1'b1;
                frame_error = 1'b0;
                line_length = 0;
                last_gap    = idle_bytes;
            end
            if ((enable_rise ^ tx_ctl) !== 1'b0)
                frame_error = 1'b1;
            if (line_length < MAX_FRAME) begin
                line[line_length] = {txd, low_nibble};
                line_length = line_length + 1;
            end
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                finish_frame;
                idle_bytes = 0;
            end
            idle_bytes = idle_bytes + 1;
        end
    end

endmodule
