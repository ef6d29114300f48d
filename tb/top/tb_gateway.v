// Gateway top-level testbench: one model case through port A, QSPI and SDRAM
`timescale 1ns / 1ps

module tb_gateway #(
    parameter real PPM_A = 100.0,
    parameter real PPM_B = -50.0
);

    localparam [15:0] ID             = 16'h000;
    localparam [15:0] CONTROL        = 16'h002;
    localparam [15:0] STATUS         = 16'h003;
    localparam [15:0] PICTURE_PERIOD = 16'h008;
    localparam [15:0] A_UDP          = 16'h013;
    localparam [15:0] SNAPSHOT       = 16'h200;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*96-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s at %0t ns", name, $time);
            end
        end
    endtask

    // settings from plusargs
    string  case_dir;
    string  capture_name;
    string  times_name;
    string  reset_log_name;
    string  path;
    integer expected_nals;
    integer expected_last_nals;
    integer first_picture;
    integer last_picture;
    real    timeout_us;
    integer reset_domain;
    integer reset_frame;
    real    reset_hold_us;
    real    io_tco;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "tb_gateway: +case=DIR is required");
        if (!$value$plusargs("capture=%s", capture_name))
            $fatal(1, "tb_gateway: +capture=FILE is required");
        if (!$value$plusargs("nals=%d", expected_nals))
            $fatal(1, "tb_gateway: +nals=N is required");
        if (!$value$plusargs("last_nals=%d", expected_last_nals))
            expected_last_nals = 0;
        if (!$value$plusargs("first=%d", first_picture))
            $fatal(1, "tb_gateway: +first=F is required");
        if (!$value$plusargs("last=%d", last_picture))
            $fatal(1, "tb_gateway: +last=L is required");
        if (!$value$plusargs("timeout_us=%f", timeout_us))
            $fatal(1, "tb_gateway: +timeout_us=T is required");
        if (!$value$plusargs("reset_domain=%d", reset_domain))
            reset_domain = -1;
        if (!$value$plusargs("reset_frame=%d", reset_frame))
            reset_frame = 0;
        if (!$value$plusargs("reset_hold_us=%f", reset_hold_us))
            reset_hold_us = 20.0;
        if (!$value$plusargs("reset_log=%s", reset_log_name))
            reset_log_name = "resets.txt";
        if (!$value$plusargs("io_tco=%f", io_tco))
            io_tco = 3.0;
        if (!$value$plusargs("capture_times=%s", times_name))
            times_name = "";
    end

    // clocks and board reset
    reg clk_50        = 1'b0;
    reg rx_b_clock    = 1'b0;
    reg board_reset_n = 1'b0;

    always #10.0 clk_50 = !clk_50;

    initial begin
        #1.3;
        forever #(4.0 / (1.0 + PPM_B * 1.0e-6)) rx_b_clock = !rx_b_clock;
    end

    initial #1000 board_reset_n = 1'b1;

    // host
    wire       qspi_sclk;
    wire       qspi_cs_n;
    wire       host_oe;
    wire [3:0] host_out;
    tri1 [3:0] qspi_io;
    tri1       host_irq_n;
    tri1       phy_mdio;

    assign qspi_io = host_oe ? host_out : 4'bzzzz;

    qspi_bfm host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io_out(host_out), .io_oe(host_oe),
                   .io_in(qspi_io));

    // port A
    reg        port_a_enable = 1'b0;
    wire       rgmii_a_rxc;
    wire       rgmii_a_rx_ctl;
    wire [3:0] rgmii_a_rxd;
    wire       port_a_done;
    integer    port_a_frames;

    rgmii_tx_bfm #(.FRAME_FILE("frames.txt"), .PPM(PPM_A)) port_a (
        .enable(port_a_enable), .rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
        .done(port_a_done), .frames_sent(port_a_frames)
    );

    // port B
    wire       rgmii_a_txc, rgmii_a_tx_ctl;
    wire [3:0] rgmii_a_txd;
    wire       rgmii_b_txc, rgmii_b_tx_ctl;
    wire [3:0] rgmii_b_txd;
    integer    port_b_frames;
    integer    port_b_errors;
    integer    port_b_gap;

    rgmii_rx_bfm #(.DUMP_FILE("port_b_wire.txt")) port_b (
        .txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd),
        .frames(port_b_frames), .errors(port_b_errors), .last_gap(port_b_gap)
    );

    // SDRAM and board
    wire        phy_mdc, phy_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    // The ODDRX1F model has no clock-to-out, so the forwarded clock gets the
    // pad delay of the I/O registers here, and every line the same flight.
    localparam real FLIGHT = 0.5;

    reg pad_clk = 1'b0;
    always @(sdram_clk)
        pad_clk <= #(io_tco) sdram_clk;

    wire        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
    wire [1:0]  board_ba, board_dqm;
    wire [12:0] board_a;

    assign #(FLIGHT) board_clk   = pad_clk;
    assign #(FLIGHT) board_cke   = sdram_cke;
    assign #(FLIGHT) board_cs_n  = sdram_cs_n;
    assign #(FLIGHT) board_ras_n = sdram_ras_n;
    assign #(FLIGHT) board_cas_n = sdram_cas_n;
    assign #(FLIGHT) board_we_n  = sdram_we_n;
    assign #(FLIGHT) board_ba    = sdram_ba;
    assign #(FLIGHT) board_a     = sdram_a;
    assign #(FLIGHT) board_dqm   = sdram_dqm;

    sdram_model #(.DQ_FLIGHT(FLIGHT)) memory (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n),
        .cas_n(board_cas_n), .we_n(board_we_n), .ba(board_ba), .a(board_a),
        .dqm(board_dqm), .dq(sdram_dq)
    );

    gateway_top dut (
        .clk_50(clk_50), .board_reset_n(board_reset_n),
        .rgmii_a_rxc(rgmii_a_rxc), .rgmii_a_rx_ctl(rgmii_a_rx_ctl), .rgmii_a_rxd(rgmii_a_rxd),
        .rgmii_a_txc(rgmii_a_txc), .rgmii_a_tx_ctl(rgmii_a_tx_ctl), .rgmii_a_txd(rgmii_a_txd),
        .rgmii_b_rxc(rx_b_clock), .rgmii_b_rx_ctl(1'b0), .rgmii_b_rxd(4'd0),
        .rgmii_b_txc(rgmii_b_txc), .rgmii_b_tx_ctl(rgmii_b_tx_ctl), .rgmii_b_txd(rgmii_b_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .host_irq_n(host_irq_n)
    );

    // text helpers
    function integer hex_digit(input [7:0] c);
        begin
            if (c >= "0" && c <= "9")
                hex_digit = c - "0";
            else if (c >= "a" && c <= "f")
                hex_digit = c - "a" + 10;
            else if (c >= "A" && c <= "F")
                hex_digit = c - "A" + 10;
            else
                hex_digit = -1;
        end
    endfunction

    // Hex token with an optional 0x prefix; bit 32 set when it does not parse.
    function [32:0] hex_token(input string token);
        integer i;
        integer start;
        integer digit;
        begin
            hex_token = 33'd0;
            start = 0;
            if (token.len() > 2 && token[0] == "0" && (token[1] == "x" || token[1] == "X"))
                start = 2;
            if (token.len() - start < 1 || token.len() - start > 8)
                hex_token[32] = 1'b1;
            for (i = start; i < token.len(); i = i + 1) begin
                digit = hex_digit(token[i]);
                if (digit < 0)
                    hex_token[32] = 1'b1;
                else
                    hex_token[31:0] = {hex_token[27:0], digit[3:0]};
            end
        end
    endfunction

    function [7:0] first_char(input string text);
        integer i;
        reg [7:0] c;
        begin
            first_char = 8'd0;
            for (i = text.len() - 1; i >= 0; i = i - 1) begin
                c = text[i];
                if (c != " " && c != 8'd9 && c != 8'd10 && c != 8'd13)
                    first_char = c;
            end
        end
    endfunction

    // port A start, the origin of the case's times
    realtime port_a_start;

    initial port_a_start = 0.0;

    always @(posedge port_a_enable)
        port_a_start = $realtime;

    // register program
    integer        program_file;
    integer        line_number;
    integer        fields;
    integer        polls;
    reg            program_done = 1'b0;
    string         line;
    string         command;
    string         token_1;
    string         token_2;
    string         token_3;
    reg [32:0]     address;
    reg [32:0]     data;
    reg [32:0]     mask;
    reg [31:0]     value;
    integer        program_reset = -1;

    // read-back of every written register with documented bits
    reg [31:0]     written [0:1023];
    reg [1023:0]   was_written;

    function [31:0] readable_mask(input [15:0] where);
        begin
            case (where)
                16'h005:                         readable_mask = 32'h0000_0007;
                16'h008, 16'h009:                readable_mask = 32'hFFFF_FFFF;
                16'h010, 16'h018, 16'h01C:       readable_mask = 32'h0000_FFFF;
                16'h011, 16'h012, 16'h019,
                16'h01A, 16'h01D, 16'h01E,
                16'h01F:                         readable_mask = 32'hFFFF_FFFF;
                16'h013, 16'h01B:                readable_mask = 32'h0000_FFFF;
                16'h040, 16'h042:                readable_mask = 32'h00FF_FF01;
                16'h041, 16'h043:                readable_mask = 32'h0000_FF1F;
                default:
                    if (where >= 16'h080 && where <= 16'h09F)
                        readable_mask = where[0] ? 32'hFFFF_FFFF : 32'h0000_FF03;
                    else
                        readable_mask = 32'h0000_0000;
            endcase
        end
    endfunction

    task program_error(input string message);
        begin
            $fatal(1, "tb_gateway: registers.txt line %0d: %0s", line_number, message);
        end
    endtask

    task run_program;
        integer where;
        begin
            path = $sformatf("%0s/registers.txt", case_dir);
            program_file = $fopen(path, "r");
            if (program_file == 0)
                $fatal(1, "tb_gateway: cannot open %0s", path);
            was_written = 0;
            line_number = 0;
            while (!$feof(program_file)) begin
                line = "";
                fields = $fgets(line, program_file);
                line_number = line_number + 1;
                command = "";
                if (fields != 0)
                    fields = $sscanf(line, "%s", command);
                if (fields == 0 || first_char(line) == 8'd0 || first_char(line) == "#") begin
                    // blank line, comment or end of file
                end else if (command == "write") begin
                    fields = $sscanf(line, "%s %s %s", command, token_1, token_2);
                    address = hex_token(token_1);
                    data = hex_token(token_2);
                    if (fields != 3 || address[32] || data[32] || address[31:16] != 0)
                        program_error("bad write");
                    if (address[15:0] == CONTROL && data[11:8] != 4'd0) begin
                        if (program_reset >= 0)
                            program_error("a second soft reset");
                        program_reset = data[8] ? 0 : data[9] ? 1 : data[10] ? 2 : 3;
                    end
                    host.write_word(address[15:0], data[31:0]);
                    if (address[15:0] < 16'd1024) begin
                        written[address[9:0]] = data[31:0];
                        was_written[address[9:0]] = 1'b1;
                    end
                end else if (command == "poll") begin
                    fields = $sscanf(line, "%s %s %s %s", command, token_1, token_2, token_3);
                    address = hex_token(token_1);
                    mask = hex_token(token_2);
                    data = hex_token(token_3);
                    if (fields != 4 || address[32] || mask[32] || data[32] || address[31:16] != 0)
                        program_error("bad poll");
                    polls = 0;
                    host.read_word(address[15:0], value);
                    while ((value & mask[31:0]) !== data[31:0] && polls < 2000) begin
                        #1000;
                        host.read_word(address[15:0], value);
                        polls = polls + 1;
                    end
                    check((value & mask[31:0]) === data[31:0], "register program poll");
                    if ((value & mask[31:0]) !== data[31:0])
                        $display("  poll of 0x%03h read %h, want %h under %h (line %0d)",
                                 address[15:0], value, data[31:0], mask[31:0], line_number);
                end else if (command == "expect") begin
                    fields = $sscanf(line, "%s %s %s %s", command, token_1, token_2, token_3);
                    address = hex_token(token_1);
                    mask = hex_token(token_2);
                    data = hex_token(token_3);
                    if (fields != 4 || address[32] || mask[32] || data[32] || address[31:16] != 0)
                        program_error("bad expect");
                    host.read_word(address[15:0], value);
                    check((value & mask[31:0]) === data[31:0], "register expect");
                    if ((value & mask[31:0]) !== data[31:0])
                        $display("  expect of 0x%03h read %h, want %h under %h (line %0d)",
                                 address[15:0], value, data[31:0], mask[31:0], line_number);
                end else if (command == "wait_ns") begin
                    fields = $sscanf(line, "%s %d", command, where);
                    if (fields != 2 || where < 0)
                        program_error("bad wait_ns");
                    start_port_a;
                    #0;
                    if (port_a_start + where > $realtime)
                        #(port_a_start + where - $realtime);
                end else if (command == "wait_frame") begin
                    fields = $sscanf(line, "%s %d", command, where);
                    if (fields != 2)
                        program_error("bad wait_frame");
                    start_port_a;
                    wait (port_a_frames > where);
                end else begin
                    program_error("unknown command");
                end
            end
            $fclose(program_file);
            start_port_a;
        end
    endtask

    task start_port_a;
        begin
            if (!port_a_enable)
                read_back;
            port_a_enable = 1'b1;
        end
    endtask

    task read_back;
        integer where;
        reg [31:0] readable;
        begin
            for (where = 0; where < 1024; where = where + 1) begin
                readable = readable_mask(where[15:0]);
                if (was_written[where] && readable != 0) begin
                    host.read_word(where[15:0], value);
                    check(value === (written[where] & readable), "register read-back");
                    if (value !== (written[where] & readable))
                        $display("  register 0x%03h reads %h, written %h", where, value,
                                 written[where]);
                end
            end
        end
    endtask

    // The port A BFM takes its file name as a parameter and reads no
    // comments, so the run folder holds frames.txt without them. Its first
    // frame must be the case's.
    function string first_frame(input integer file);
        integer found;
        string  text;
        begin
            first_frame = "";
            found = 0;
            while (found == 0 && $fgets(text, file) != 0)
                if (first_char(text) != "#" && first_char(text) != 8'd0) begin
                    first_frame = text;
                    found = 1;
                end
        end
    endfunction

    task check_frames_link;
        integer case_file;
        integer run_file;
        begin
            path = $sformatf("%0s/frames.txt", case_dir);
            case_file = $fopen(path, "r");
            run_file = $fopen("frames.txt", "r");
            if (case_file == 0 || run_file == 0)
                $fatal(1, "tb_gateway: cannot open %0s or ./frames.txt", path);
            if (first_frame(case_file) != first_frame(run_file))
                $fatal(1, "tb_gateway: ./frames.txt is not the frames of %0s", case_dir);
            $fclose(case_file);
            $fclose(run_file);
        end
    endtask

    // port B capture and NAL count
    integer capture_file;
    integer nals_in_range;
    integer nals_of_last;
    integer frames_captured;
    integer byte_index;

    integer times_file;

    initial begin
        nals_in_range = 0;
        nals_of_last = 0;
        frames_captured = 0;
        times_file = 0;
        #0;
        capture_file = $fopen(capture_name, "w");
        if (capture_file == 0)
            $fatal(1, "tb_gateway: cannot write %0s", capture_name);
        if (times_name != "") begin
            times_file = $fopen(times_name, "w");
            if (times_file == 0)
                $fatal(1, "tb_gateway: cannot write %0s", times_name);
        end
    end

    always @(port_b_frames) begin
        if (port_b_frames > frames_captured) begin
            frames_captured = port_b_frames;
            $fwrite(capture_file, "%0d ", port_b_gap);
            for (byte_index = 0; byte_index < port_b.frame_length; byte_index = byte_index + 1)
                $fwrite(capture_file, "%02x", port_b.frame[byte_index]);
            $fwrite(capture_file, "\n");
            $fflush(capture_file);
            // port B frame end in ns from the start of port A, the case's time base
            if (times_file != 0) begin
                $fwrite(times_file, "%0.1f\n", $realtime - port_a_start);
                $fflush(times_file);
            end
            if (port_b.frame_length >= 66 && port_b.frame[42][3])
                count_nal({port_b.frame[46], port_b.frame[47]});
        end
    end

    task count_nal(input [15:0] picture);
        reg [15:0] from_first;
        begin
            from_first = picture - first_picture[15:0];
            if (from_first <= last_picture - first_picture)
                nals_in_range = nals_in_range + 1;
            if (picture == last_picture[15:0])
                nals_of_last = nals_of_last + 1;
        end
    endtask

    // soft reset in mid-traffic
    integer  reset_file;
    realtime reset_start;
    realtime reset_end;
    reg      reset_seen = 1'b0;
    reg      reset_test_done = 1'b0;
    realtime access_time;

    // The synthesized netlist keeps no reset or lane names that a reference
    // could rely on, so NETLIST builds run no soft reset and no lane report.
`ifdef NETLIST
    wire [3:0] domain_reset = 4'd0;

    initial begin
        #1;
        if (reset_domain >= 0)
            $fatal(1, "tb_gateway: +reset_domain is not available in a NETLIST build");
        if ($test$plusargs("lane_report="))
            $fatal(1, "tb_gateway: +lane_report is not available in a NETLIST build");
    end
`else
    wire [3:0] domain_reset = {dut.rst_rx_b, dut.rst_rx_a, dut.rst_lane, dut.rst_sys};
`endif
    wire       watched_reset = reset_domain >= 0 ? domain_reset[reset_domain[1:0]] : 1'b0;

    integer  frames_at_start;
    integer  frames_at_end;

    always @(posedge watched_reset)
        if (port_a_enable && !reset_seen) begin
            reset_start     = $realtime;
            frames_at_start = port_b_frames;
            reset_seen      = 1'b1;
        end

    always @(negedge watched_reset)
        if (reset_seen) begin
            reset_end     = $realtime;
            frames_at_end = port_b_frames;
        end

    // A soft reset written by the register program is logged when it ends,
    // in the format of the reset runs.
    realtime program_reset_start;
    integer  program_frames_start;
    integer  program_log;
    wire     program_watched = program_reset >= 0 ? domain_reset[program_reset[1:0]] : 1'b0;

    always @(posedge program_watched) begin
        program_reset_start  = $realtime;
        program_frames_start = port_b_frames;
    end

    always @(negedge program_watched)
        if (program_reset >= 0) begin
            program_log = $fopen(reset_log_name, "w");
            if (program_log == 0)
                $fatal(1, "tb_gateway: cannot write %0s", reset_log_name);
            $fwrite(program_log, "reset %0d %0.1f %0.1f %0d %0d\n", program_reset,
                    program_reset_start - port_a_start, $realtime - port_a_start,
                    program_frames_start, port_b_frames);
            $fclose(program_log);
            $display("tb_gateway: domain %0d in reset for %0.3f us from the register program",
                     program_reset, ($realtime - program_reset_start) / 1000.0);
        end

    // STATUS bits 11:8 that a soft reset of each domain sets
    function [3:0] held_domains(input integer domain);
        begin
            case (domain)
                0:       held_domains = 4'b1101;
                1:       held_domains = 4'b0010;
                2:       held_domains = 4'b0100;
                default: held_domains = 4'b1000;
            endcase
        end
    endfunction

    task soft_reset_test;
        reg [31:0] control;
        reg [31:0] restore;
        reg [15:0] bundle_register;
        begin
            wait (program_done && port_a_frames > reset_frame);
            host.read_word(CONTROL, control);
            host.write_word(CONTROL, control | (32'h100 << reset_domain));
            #(reset_hold_us * 1000.0);

            host.read_word(STATUS, value);
            check(value[11:8] === held_domains(reset_domain), "STATUS shows the domains in reset");
            if (value[11:8] !== held_domains(reset_domain))
                $display("  STATUS %h during the reset of domain %0d", value, reset_domain);

            // Release, then write the domain's register bundle, read it back,
            // take a snapshot that the domain's counter bank must answer and
            // read STATUS. The write lands about a microsecond after the
            // release, the earliest QSPI allows, because the same port clears
            // the reset bit and a word takes 640 ns.
            bundle_register = reset_domain == 1 ? PICTURE_PERIOD : A_UDP;
            restore = written[bundle_register[9:0]];
            host.write_word(CONTROL, control);
            host.write_word(bundle_register, restore);
            access_time = $realtime - 40.0;
            host.read_word(bundle_register, value);
            check(value === (restore & readable_mask(bundle_register)),
                  "register write right after the reset ends");
            host.write_word(SNAPSHOT, 32'h1);
            polls = 0;
            value = 32'h1;
            while (value[0] && polls < 200) begin
                host.read_word(SNAPSHOT, value);
                polls = polls + 1;
            end
            check(!value[0], "snapshot answered after the reset");
            polls = 0;
            value = 32'hF00;
            while (value[11:8] != 0 && polls < 200) begin
                host.read_word(STATUS, value);
                polls = polls + 1;
            end
            check(value[11:8] === 4'd0, "every domain out of reset");
            host.read_word(ID, value);
            check(value === 32'h4D4F5341, "ID after the reset");
            check(reset_seen && reset_end > reset_start, "domain reset seen at the top");
            $display("tb_gateway: domain %0d in reset for %0.3f us", reset_domain,
                     (reset_end - reset_start) / 1000.0);
            $display("tb_gateway: register write %0.0f ns after the release",
                     access_time - reset_end);

            reset_file = $fopen(reset_log_name, "w");
            if (reset_file == 0)
                $fatal(1, "tb_gateway: cannot write %0s", reset_log_name);
            $fwrite(reset_file, "reset %0d %0.1f %0.1f %0d %0d\n", reset_domain,
                    reset_start - port_a_start, reset_end - port_a_start, frames_at_start,
                    frames_at_end);
            $fclose(reset_file);
            reset_test_done = 1'b1;
        end
    endtask

    // lane activity report
    //
    // A lane is busy from the first word of a row job to its row_done, and
    // each busy cycle goes to exactly one class, the first that applies in
    // the order of the report's class line. A job can start before the
    // previous row's row_done, so rows are counted open, and a cycle belongs
    // to the row started last.
    string  lane_report_name;
    integer lane_report;
    reg     lane_report_closing = 1'b0;
    integer lane_cycle = 0;

    initial begin
        lane_report = 0;
`ifndef NETLIST
        if ($value$plusargs("lane_report=%s", lane_report_name)) begin
            lane_report = $fopen(lane_report_name, "w");
            if (lane_report == 0)
                $fatal(1, "tb_gateway: cannot write %0s", lane_report_name);
            $fwrite(lane_report, "classes bin wavefront buffer fetch slice walk tail finish other\n");
        end
`endif
    end

`ifndef NETLIST
    always @(posedge dut.clk_lane)
        lane_cycle <= lane_cycle + 1;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 6; lane_index = lane_index + 1) begin : activity
            // row jobs and bins at the lane ports
            wire        job_take = dut.job_valid[lane_index] && dut.job_ready[lane_index];
            wire [31:0] job_word = dut.job_data[lane_index*32 +: 32];
            wire        job_end  = dut.job_last[lane_index];
            wire        done     = dut.row_done[lane_index];
            wire        bin      = dut.ev_bin[lane_index];

            // decode half and walker state
            wire [3:0]  phase        = dut.lanes[lane_index].unit.decode.phase;
            wire        top_ready    = dut.lanes[lane_index].unit.decode.top_ready;
            wire        bits_ready   = dut.lanes[lane_index].unit.decode.bits_ready;
            wire        space_low    = dut.lanes[lane_index].unit.decode.space_low;
            wire [1:0]  job_state    = dut.lanes[lane_index].unit.job_state;
            wire [2:0]  walk_state   = dut.lanes[lane_index].unit.walk_state;
            wire        row_finished = dut.lanes[lane_index].unit.row_finished;

            // phases 0 IDLE, 1 HEADER, 2 INIT, 3 ARITH, 4 ARITH_CHECK, 5 MB_WAIT, 7 RUN
            wire decoding = phase == 4'd1 || phase == 4'd3 || phase == 4'd7;
            wire starting = phase >= 4'd1 && phase <= 4'd4;

            // With the decode half idle, the row has either finished and
            // waits for row g-1 or its fragments (J_IDLE or row_finished), or
            // the encode half is coding its last records (W_WAIT), or the
            // walker is between segments or loading the job.
            reg [3:0] kind;
            always @* begin
                if (bin)
                    kind = 4'd0;
                else if (phase == 4'd5 && !top_ready)
                    kind = 4'd1;
                else if (phase == 4'd7 && space_low)
                    kind = 4'd2;
                else if (decoding && !bits_ready)
                    kind = 4'd3;
                else if (starting)
                    kind = 4'd4;
                else if (phase != 4'd0)
                    kind = 4'd8;
                else if (job_state == 2'd0 || (job_state == 2'd3 && row_finished))
                    kind = 4'd7;
                else if (walk_state == 3'd5)
                    kind = 4'd6;
                else
                    kind = 4'd5;
            end

            integer counts [0:8];
            integer open_rows;
            integer k;
            reg     word_first;
            reg     header_next;

            initial begin
                for (k = 0; k < 9; k = k + 1)
                    counts[k] = 0;
                open_rows   = 0;
                word_first  = 1'b1;
                header_next = 1'b0;
            end

            always @(posedge dut.clk_lane) begin
                if (dut.rst_lane) begin
                    open_rows   = 0;
                    word_first  = 1'b1;
                    header_next = 1'b0;
                end else begin
                    if (done && open_rows > 0) begin
                        if (lane_report != 0)
                            $fwrite(lane_report, "done %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                                    lane_index, lane_cycle, counts[0], counts[1], counts[2],
                                    counts[3], counts[4], counts[5], counts[6], counts[7],
                                    counts[8]);
                        open_rows = open_rows - 1;
                    end
                    if (job_take && word_first) begin
                        if (lane_report != 0)
                            $fwrite(lane_report, "start %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                                    lane_index, lane_cycle, job_word, counts[0], counts[1],
                                    counts[2], counts[3], counts[4], counts[5], counts[6],
                                    counts[7], counts[8]);
                        open_rows = open_rows + 1;
                    end
                    if (job_take && header_next && lane_report != 0)
                        $fwrite(lane_report, "row %0d %0d %0d %0d %0d\n", lane_index, job_word[8],
                                job_word[27:12], job_word[7:0], job_word[10]);
                    if (job_take) begin
                        header_next = word_first;
                        word_first  = job_end;
                    end
                    if (open_rows > 0)
                        counts[kind] = counts[kind] + 1;
                end
            end

            always @(posedge lane_report_closing)
                $fwrite(lane_report, "lane %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                        lane_index, open_rows, counts[0], counts[1], counts[2], counts[3],
                        counts[4], counts[5], counts[6], counts[7], counts[8]);
        end
    endgenerate
`endif

    // Totals go last, and only a run that finishes writes the end line, so a
    // time-out or a crash leaves a report without one.
    task end_lane_report;
        begin
            if (lane_report != 0) begin
                lane_report_closing = 1'b1;
                #1;
                $fwrite(lane_report, "end %0d %0.1f\n", lane_cycle, $realtime);
                $fclose(lane_report);
                lane_report = 0;
            end
        end
    endtask

    // main sequence
    realtime finish_time;

    initial begin
        check_frames_link;
        wait (board_reset_n);
        #2000;
        host.read_word(ID, value);
        check(value === 32'h4D4F5341, "ID after board reset");
        run_program;
        program_done = 1'b1;
        if (reset_domain >= 0)
            soft_reset_test;
    end

    initial begin
        wait (program_done);
        wait (nals_in_range >= expected_nals && nals_of_last >= expected_last_nals
              && (reset_domain < 0 || reset_test_done));
        // let frames in flight finish, so that an extra NAL unit shows up
        #20000;
        finish_time = $realtime;
        check(port_b_errors == 0 || reset_domain == 0 || program_reset == 0,
              "port B preamble, SFD and FCS");
        if (port_b_errors != 0)
            $display("  port B: %0d frames with wire errors", port_b_errors);
        $display("tb_gateway: port A sent %0d frames, port B %0d frames", port_a_frames,
                 port_b_frames);
        $display("tb_gateway: %0d NAL units of pictures %0d..%0d by %0.3f ms", nals_in_range,
                 first_picture, last_picture, finish_time / 1.0e6);
        $fclose(capture_file);
        end_lane_report;
        $display("tb_gateway: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_gateway failed");
        $finish;
    end

    initial begin
        #1;
        #(timeout_us * 1000.0);
        $fclose(capture_file);
        $display("FAIL: time-out after %0.0f us with %0d of %0d NAL units", timeout_us,
                 nals_in_range, expected_nals);
        $display("  %0d of %0d NAL units of picture %0d, port A sent %0d frames",
                 nals_of_last, expected_last_nals, last_picture, port_a_frames);
        $display("tb_gateway: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_gateway time-out");
    end

endmodule
