`timescale 1ns / 1ps

// Behavioral 256-Mbit x16 SDR SDRAM (4 banks, 8192 rows, 512 columns).
// Every command is checked against the timing and state rules below, and a
// violation stops the simulation with $fatal and a message that starts with
// "sdram_model: " and the rule's name. Self refresh is not modeled. CKE going
// low after initialization is taken as the controller's reset: the device is
// in power-down, bursts in progress end, and the power-up sequence must be
// repeated. The array keeps its contents if the first REFRESH after the drop
// comes within the refresh period (T_REF) of the last one before it, and its
// contents become unknown otherwise.
module sdram_model #(
    parameter real    T_CK       = 8.0,
    parameter real    T_RCD      = 20.0,
    parameter real    T_RP       = 20.0,
    parameter real    T_RAS      = 44.0,
    parameter real    T_RC       = 66.0,
    parameter real    T_RRD      = 15.0,
    parameter real    T_WR       = 15.0,
    parameter real    T_RFC      = 66.0,
    parameter integer T_MRD      = 2,
    parameter real    T_REFI     = 7812.5,
    parameter real    T_REF      = 64000000.0,
    parameter real    T_INIT     = 100000.0,
    parameter real    T_AC       = 5.4,
    parameter real    T_OH       = 3.0,
    parameter real    T_LZ       = 1.0,
    parameter real    T_HZ       = 5.4,
    parameter real    T_IS       = 1.5,
    parameter real    T_IH       = 0.8,
    parameter real    T_DS       = 1.5,
    parameter real    T_DH       = 0.8,
    parameter real    DQ_FLIGHT  = 0.0,
    // idle cycles between the last read beat and the first write beat,
    // enough for tHZ and a controller that drives DQ half a cycle early
    parameter integer TURNAROUND = 2
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq
);

    localparam [2:0] CMD_MODE      = 3'b000;
    localparam [2:0] CMD_REFRESH   = 3'b001;
    localparam [2:0] CMD_PRECHARGE = 3'b010;
    localparam [2:0] CMD_ACTIVE    = 3'b011;
    localparam [2:0] CMD_WRITE     = 3'b100;
    localparam [2:0] CMD_READ      = 3'b101;
    localparam [2:0] CMD_TERMINATE = 3'b110;
    localparam [2:0] CMD_NOP       = 3'b111;

    localparam INIT_POWER   = 2'd0;
    localparam INIT_REFRESH = 2'd1;
    localparam INIT_DONE    = 2'd2;

    reg  [15:0] memory [0:(1 << 24) - 1];

    // device state
    reg  [1:0]  init_state;
    integer     init_refreshes;
    realtime    power_start;
    reg         cke_previous;
    integer     cycle;
    integer     burst_length;
    integer     cas_latency;
    integer     mode_cycle;

    reg         bank_active [0:3];
    reg  [12:0] bank_row [0:3];
    realtime    last_active [0:3];
    realtime    last_precharge [0:3];
    realtime    last_write_data [0:3];
    realtime    last_active_any;
    realtime    last_refresh;

    // bursts
    reg         write_burst;
    reg  [1:0]  write_bank;
    reg  [8:0]  write_column;
    integer     write_beat;
    integer     read_last;
    reg         out_due [0:15];
    reg  [1:0]  out_bank [0:15];
    reg  [12:0] out_row [0:15];
    reg  [8:0]  out_column [0:15];
    reg  [1:0]  dqm_history [0:2];

    // pins
    reg         drive;
    reg  [15:0] drive_value;
    reg  [15:0] beat_value;
    wire [15:0] dq_at_die;

    assign dq = drive ? drive_value : 16'hzzzz;
    assign #(DQ_FLIGHT) dq_at_die = dq;

    wire [2:0]  command = cs_n ? CMD_NOP : {ras_n, cas_n, we_n};

    // input setup and hold
    realtime    last_edge;
    realtime    last_control_change;
    realtime    last_data_change;
    reg         checking_inputs;
    reg         data_sampled;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        last_control_change = $realtime;
        if (checking_inputs && $realtime - last_edge < T_IH - 0.001)
            $fatal(1, "sdram_model: tIH violated, control input changed %0.3f ns after the clock edge at %0.3f ns",
                   $realtime - last_edge, last_edge);
    end

    always @(dq_at_die) begin
        last_data_change = $realtime;
        if (data_sampled && $realtime - last_edge < T_DH - 0.001)
            $fatal(1, "sdram_model: tDH violated, DQ changed %0.3f ns after the write edge at %0.3f ns",
                   $realtime - last_edge, last_edge);
    end

    integer i;

    initial begin
        drive           = 1'b0;
        drive_value     = 16'h0000;
        init_state      = INIT_POWER;
        init_refreshes  = 0;
        power_start     = 0.0;
        cke_previous    = 1'b0;
        cycle           = 0;
        burst_length    = 8;
        cas_latency     = 3;
        mode_cycle      = -1000;
        last_active_any = -1000.0;
        last_refresh    = 0.0;
        write_burst     = 1'b0;
        read_last       = -1000;
        for (i = 0; i < 16; i = i + 1)
            out_due[i] = 1'b0;
        last_edge       = -1000.0;
        last_control_change = -1000.0;
        last_data_change    = -1000.0;
        checking_inputs = 1'b0;
        data_sampled    = 1'b0;
        for (i = 0; i < 3; i = i + 1)
            dqm_history[i] = 2'b00;
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i]     = 1'b0;
            bank_row[i]        = 13'd0;
            last_active[i]     = -1000.0;
            last_precharge[i]  = -1000.0;
            last_write_data[i] = -1000.0;
        end
    end

    task violation;
        input [8*24-1:0] rule;
        input real       measured;
        input real       limit;
        begin
            $fatal(1, "sdram_model: %0s violated at %0.3f ns, %0.3f ns against %0.3f ns",
                   rule, $realtime, measured, limit);
        end
    endtask

    task check_since;
        input [8*24-1:0] rule;
        input real       since;
        input real       limit;
        begin
            if ($realtime - since < limit - 0.001)
                violation(rule, $realtime - since, limit);
        end
    endtask

    task lose_contents;
        integer word;
        begin
            for (word = 0; word < (1 << 24); word = word + 1)
                memory[word] = 16'hxxxx;
        end
    endtask

    // Read beats are scheduled per cycle, 16 cycles ahead at most, and
    // their value is taken from the array when they leave.
    function [8:0] burst_column;
        input [8:0] start;
        input integer beat;
        reg   [2:0] low;
        begin
            case (burst_length)
                1: burst_column = start;
                2: begin low = start[2:0]; burst_column = {start[8:1], low[0] ^ beat[0]}; end
                4: begin low = start[2:0]; burst_column = {start[8:2], low[1:0] + beat[1:0]}; end
                default: burst_column = {start[8:3], start[2:0] + beat[2:0]};
            endcase
        end
    endfunction

    always @(posedge clk) begin : edge_block
        reg [2:0]  cmd;
        reg        read_out;
        integer    bank;

        cycle     = cycle + 1;
        last_edge = $realtime;
        cmd       = (cke_previous && cke) ? command : CMD_NOP;

        // setup of the inputs sampled now
        if (checking_inputs && $realtime - last_control_change < T_IS - 0.001)
            $fatal(1, "sdram_model: tIS violated, control input changed %0.3f ns before the clock edge at %0.3f ns",
                   $realtime - last_control_change, $realtime);

        // power-down at the controller's reset
        if (!cke && cke_previous && init_state != INIT_POWER) begin
            init_state      = INIT_POWER;
            power_start     = $realtime;
            write_burst     = 1'b0;
            checking_inputs = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                out_due[i] = 1'b0;
            for (bank = 0; bank < 4; bank = bank + 1)
                bank_active[bank] = 1'b0;
        end
        if (cke && !cke_previous)
            checking_inputs = 1'b1;
        cke_previous = cke;

        // Refresh interval. A row cannot stay open longer than this either,
        // because REFRESH needs every bank closed, so tRAS max is covered.
        if (init_state == INIT_DONE && cke && $realtime - last_refresh > T_REFI + 0.001)
            $fatal(1, "sdram_model: refresh interval violated, no REFRESH for %0.3f ns at %0.3f ns (limit %0.3f ns)",
                   $realtime - last_refresh, $realtime, T_REFI);

        // commands right after LOAD MODE or REFRESH
        if (cmd != CMD_NOP && cycle - mode_cycle < T_MRD)
            violation("tMRD", (cycle - mode_cycle) * T_CK, T_MRD * T_CK);
        if (cmd != CMD_NOP && init_state != INIT_POWER)
            check_since("tRFC", last_refresh, T_RFC);

        // initialization order
        if (init_state != INIT_DONE && cmd != CMD_NOP) begin
            if (init_state == INIT_POWER && !(cmd == CMD_PRECHARGE && a[10]))
                $fatal(1, "sdram_model: initialization violated, command %b before PRECHARGE ALL at %0.3f ns",
                       cmd, $realtime);
            if (init_state == INIT_POWER && $realtime - power_start < T_INIT)
                $fatal(1, "sdram_model: power-up wait violated, PRECHARGE ALL %0.3f ns after power-up (limit %0.3f ns)",
                       $realtime - power_start, T_INIT);
            if (cmd == CMD_ACTIVE || cmd == CMD_READ || cmd == CMD_WRITE)
                $fatal(1, "sdram_model: initialization violated, command %b before the mode register is loaded at %0.3f ns",
                       cmd, $realtime);
            if (cmd == CMD_MODE && init_refreshes < 2)
                $fatal(1, "sdram_model: initialization violated, LOAD MODE after %0d REFRESH commands at %0.3f ns",
                       init_refreshes, $realtime);
        end

        // write data of a running burst
        data_sampled = 1'b0;
        if (write_burst && (cmd == CMD_NOP || cmd == CMD_ACTIVE || cmd == CMD_REFRESH ||
                            cmd == CMD_MODE ||
                            (cmd == CMD_PRECHARGE && !a[10] && ba != write_bank))) begin
            store_beat(write_bank, burst_column(write_column, write_beat));
            write_beat = write_beat + 1;
            if (write_beat == burst_length)
                write_burst = 1'b0;
        end else if (write_burst) begin
            write_burst = 1'b0;
        end

        case (cmd)
            CMD_ACTIVE: begin
                if (bank_active[ba])
                    $fatal(1, "sdram_model: ACTIVE to an open bank, bank %0d row %0d is open at %0.3f ns",
                           ba, bank_row[ba], $realtime);
                check_since("tRP", last_precharge[ba], T_RP);
                check_since("tRC", last_active[ba], T_RC);
                check_since("tRRD", last_active_any, T_RRD);
                bank_active[ba] = 1'b1;
                bank_row[ba]    = a;
                last_active[ba] = $realtime;
                last_active_any = $realtime;
            end

            CMD_READ, CMD_WRITE: begin
                if (!bank_active[ba])
                    $fatal(1, "sdram_model: %0s to an idle bank, bank %0d has no open row at %0.3f ns",
                           cmd == CMD_READ ? "READ" : "WRITE", ba, $realtime);
                check_since("tRCD", last_active[ba], T_RCD);
                if (a[10])
                    $fatal(1, "sdram_model: unsupported command, auto precharge is not modeled (%0.3f ns)", $realtime);
                if (cmd == CMD_WRITE) begin
                    if (read_last >= cycle - TURNAROUND)
                        $fatal(1, "sdram_model: bus turnaround violated, WRITE at %0.3f ns %0d cycles after a read beat (needs %0d)",
                               $realtime, cycle - read_last, TURNAROUND + 1);
                    for (i = 0; i < 16; i = i + 1)
                        if (out_due[(cycle + i) % 16])
                            $fatal(1, "sdram_model: bus turnaround violated, WRITE at %0.3f ns with read beats still due",
                                   $realtime);
                    write_burst  = 1'b1;
                    write_bank   = ba;
                    write_column = a[8:0];
                    write_beat   = 0;
                    store_beat(write_bank, burst_column(write_column, 0));
                    write_beat   = 1;
                    if (burst_length == 1)
                        write_burst = 1'b0;
                end else begin
                    for (i = 0; i < 16; i = i + 1)
                        if (i >= cas_latency)
                            out_due[(cycle + i) % 16] = 1'b0;
                    for (i = 0; i < burst_length; i = i + 1) begin
                        out_due[(cycle + cas_latency + i) % 16]    = 1'b1;
                        out_bank[(cycle + cas_latency + i) % 16]   = ba;
                        out_row[(cycle + cas_latency + i) % 16]    = bank_row[ba];
                        out_column[(cycle + cas_latency + i) % 16] = burst_column(a[8:0], i);
                    end
                end
            end

            CMD_PRECHARGE: begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if ((a[10] || ba == bank[1:0]) && bank_active[bank]) begin
                        check_since("tRAS", last_active[bank], T_RAS);
                        check_since("tWR", last_write_data[bank], T_WR);
                        bank_active[bank]    = 1'b0;
                        last_precharge[bank] = $realtime;
                        for (i = 0; i < 16; i = i + 1)
                            if (i >= cas_latency && out_bank[(cycle + i) % 16] == bank[1:0])
                                out_due[(cycle + i) % 16] = 1'b0;
                    end
                end
                if (init_state == INIT_POWER) begin
                    init_state     = INIT_REFRESH;
                    init_refreshes = 0;
                end
            end

            CMD_REFRESH: begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if (bank_active[bank])
                        $fatal(1, "sdram_model: REFRESH with bank %0d open at %0.3f ns", bank, $realtime);
                    check_since("tRP", last_precharge[bank], T_RP);
                end
                // retention through a power-down, checked at the power-up
                // sequence's refreshes
                if (init_state != INIT_DONE && $realtime - last_refresh > T_REF + 0.001)
                    lose_contents;
                last_refresh   = $realtime;
                init_refreshes = init_refreshes + 1;
            end

            CMD_MODE: begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if (bank_active[bank])
                        $fatal(1, "sdram_model: LOAD MODE with bank %0d open at %0.3f ns", bank, $realtime);
                    check_since("tRP", last_precharge[bank], T_RP);
                end
                if (a[3] || a[12:7] != 6'd0 || !(a[6:4] == 3'd2 || a[6:4] == 3'd3) ||
                    !(a[2:0] == 3'd0 || a[2:0] == 3'd1 || a[2:0] == 3'd2 || a[2:0] == 3'd3))
                    $fatal(1, "sdram_model: unsupported mode register value %h at %0.3f ns", a, $realtime);
                burst_length = 1 << a[2:0];
                cas_latency  = {29'd0, a[6:4]};
                mode_cycle   = cycle;
                init_state   = INIT_DONE;
            end

            CMD_TERMINATE:
                $fatal(1, "sdram_model: unsupported command, BURST TERMINATE is not modeled (%0.3f ns)", $realtime);

            default: ;
        endcase

        // read output, with DQM masking two cycles later
        dqm_history[2] = dqm_history[1];
        dqm_history[1] = dqm_history[0];
        dqm_history[0] = dqm;
        read_out = out_due[cycle % 16];
        out_due[cycle % 16] = 1'b0;
        if (read_out) begin
            read_last  = cycle;
            beat_value = memory[{out_bank[cycle % 16], out_row[cycle % 16], out_column[cycle % 16]}];
            if (dqm_history[2][0])
                beat_value[7:0] = 8'hzz;
            if (dqm_history[2][1])
                beat_value[15:8] = 8'hzz;
            if (!drive) begin
                drive       <= #(T_LZ + DQ_FLIGHT) 1'b1;
                drive_value <= #(T_LZ + DQ_FLIGHT) 16'hxxxx;
            end else begin
                drive_value <= #(T_OH + DQ_FLIGHT) 16'hxxxx;
            end
            drive_value <= #(T_AC + DQ_FLIGHT) beat_value;
        end else if (drive) begin
            drive_value <= #(T_OH + DQ_FLIGHT) 16'hxxxx;
            drive       <= #(T_HZ + DQ_FLIGHT) 1'b0;
        end
    end

    // one beat of write data with its setup time
    task store_beat;
        input [1:0] bank;
        input [8:0] column;
        reg   [15:0] value;
        begin
            if (dqm != 2'b11) begin
                if ($realtime - last_data_change < T_DS - 0.001)
                    $fatal(1, "sdram_model: tDS violated, DQ changed %0.3f ns before the write edge at %0.3f ns",
                           $realtime - last_data_change, $realtime);
                data_sampled = 1'b1;
            end
            value = memory[{bank, bank_row[bank], column}];
            if (!dqm[0])
                value[7:0] = dq_at_die[7:0];
            if (!dqm[1])
                value[15:8] = dq_at_die[15:8];
            if ((!dqm[0] && ^dq_at_die[7:0] === 1'bx) || (!dqm[1] && ^dq_at_die[15:8] === 1'bx))
                $fatal(1, "sdram_model: unknown write data %h at %0.3f ns", dq_at_die, $realtime);
            memory[{bank, bank_row[bank], column}] = value;
            last_write_data[bank] = $realtime;
        end
    endtask

endmodule
