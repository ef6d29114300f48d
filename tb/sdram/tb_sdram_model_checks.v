`timescale 1ns / 1ps

// Drives one command sequence into the SDRAM model, selected by +case=<name>.
// With +bad the sequence breaks the case's rule by one clock, and the model
// must stop with that rule's message. Without it the same sequence is legal
// and must run to the end. The retention case reads back data written before
// a CKE drop, and the testbench itself stops when it finds them lost.
module tb_sdram_model_checks;

    real        period;
    reg [127:0] name;
    reg         bad;
    reg         clk;

    reg         cke;
    reg         cs_n;
    reg         ras_n;
    reg         cas_n;
    reg         we_n;
    reg  [1:0]  ba;
    reg  [12:0] a;
    reg  [1:0]  dqm;
    reg         dq_oe;
    reg  [15:0] dq_value;
    wire [15:0] dq = dq_oe ? dq_value : 16'hzzzz;

    // Inputs change half a period before the edge that samples them,
    // except where a case moves them. A task starts and ends half a period
    // after an edge.
    real        setup_lead;
    real        hold_delay;
    real        data_lead;
    real        release_delay;

    localparam [3:0] NOP       = 4'b0111;
    localparam [3:0] ACTIVE    = 4'b0011;
    localparam [3:0] READ      = 4'b0101;
    localparam [3:0] WRITE     = 4'b0100;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH   = 4'b0001;
    localparam [3:0] MODE      = 4'b0000;

    localparam real REFRESH_PERIOD = 64000000.0;

    sdram_model #(.T_REF(REFRESH_PERIOD)) model (
        .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq)
    );

    initial begin
        if (!$value$plusargs("period=%f", period))
            period = 8.0;
        if (!$value$plusargs("case=%s", name))
            name = "none";
        bad = $test$plusargs("bad");
        setup_lead    = period / 2.0;
        hold_delay    = period / 2.0;
        data_lead     = period / 2.0;
        release_delay = period / 2.0;
        clk = 1'b0;
        forever #(period / 2.0) clk = !clk;
    end

    // a command sampled at the next edge
    task issue;
        input [3:0]  command;
        input [1:0]  bank;
        input [12:0] address;
        begin
            #(period / 2.0 - setup_lead);
            {cs_n, ras_n, cas_n, we_n} = command;
            ba = bank;
            a  = address;
            #(setup_lead + hold_delay);
            {cs_n, ras_n, cas_n, we_n} = NOP;
            #(period / 2.0 - hold_delay);
        end
    endtask

    // the next command comes this many edges after the previous one
    task gap;
        input integer cycles;
        begin
            if (cycles > 1)
                #((cycles - 1) * period);
        end
    endtask

    // WRITE with eight beats of data, ending half a period after the edge
    // of the last beat
    task write_burst;
        input [1:0] bank;
        integer beat;
        begin
            fork
                issue(WRITE, bank, 13'd0);
                begin
                    #(period / 2.0 - data_lead);
                    dq_oe = 1'b1;
                    for (beat = 0; beat < 8; beat = beat + 1) begin
                        dq_value = 16'h1000 + beat[15:0];
                        if (beat < 7)
                            #(period);
                    end
                    #(data_lead + release_delay);
                    dq_oe = 1'b0;
                    #(period / 2.0 - release_delay);
                end
            join
        end
    endtask

    // READ with CAS latency 3, each beat taken at the edge after it leaves
    // the model
    reg [15:0] read_data [0:7];

    task read_burst;
        input [1:0] bank;
        integer beat;
        begin
            issue(READ, bank, 13'd0);
            #(3.0 * period + period / 2.0);
            for (beat = 0; beat < 8; beat = beat + 1) begin
                read_data[beat] = dq;
                if (beat < 7)
                    #(period);
            end
            #(period / 2.0);
        end
    endtask

    task initialize;
        begin
            #(100000.0);
            cke = 1'b1;
            gap(2);
            issue(PRECHARGE, 2'd0, 13'h0400);
            gap(covering(20.0));
            issue(REFRESH, 2'd0, 13'd0);
            gap(covering(66.0));
            issue(REFRESH, 2'd0, 13'd0);
            gap(covering(66.0));
            issue(MODE, 2'd0, 13'h0033);
            gap(2);
        end
    endtask

    // cycles that covering a time, and one fewer for the broken sequence
    function integer cycles_for;
        input real nanoseconds;
        integer count;
        begin
            count = 1;
            while (count * period < nanoseconds - 0.001)
                count = count + 1;
            cycles_for = bad ? count - 1 : count;
        end
    endfunction

    function integer covering;
        input real nanoseconds;
        integer count;
        begin
            count = 1;
            while (count * period < nanoseconds - 0.001)
                count = count + 1;
            covering = count;
        end
    endfunction

    integer step;

    // retention
    real    refresh_time;
    integer beat;
    integer kept;
    integer lost;

    // A two-state simulator shows unknown data as a fixed value, so there a
    // lost beat can only be seen as a changed one.
    reg     unknown_bit;
    reg     four_state;

    initial begin
        cke = 1'b0;
        {cs_n, ras_n, cas_n, we_n} = NOP;
        ba = 2'd0;
        a = 13'd0;
        dqm = 2'b00;
        dq_oe = 1'b0;
        dq_value = 16'd0;
        unknown_bit = 1'bx;
        four_state = unknown_bit !== 1'b0 && unknown_bit !== 1'b1;
        @(posedge clk);
        #(period / 2.0);

        if (name == "power_up") begin
            #(bad ? 99000.0 : 100000.0);
            cke = 1'b1;
            gap(2);
            issue(PRECHARGE, 2'd0, 13'h0400);
        end else if (name == "init_order") begin
            #(100000.0);
            cke = 1'b1;
            gap(2);
            issue(PRECHARGE, 2'd0, 13'h0400);
            gap(covering(20.0));
            issue(REFRESH, 2'd0, 13'd0);
            gap(covering(66.0));
            issue(REFRESH, 2'd0, 13'd0);
            gap(covering(66.0));
            if (!bad) begin
                issue(MODE, 2'd0, 13'h0033);
                gap(2);
            end
            issue(ACTIVE, 2'd0, 13'd5);
        end else begin
            initialize;
        end

        if (name == "trcd") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(cycles_for(20.0));
            issue(READ, 2'd0, 13'd0);
        end else if (name == "trp") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(66.0));
            issue(PRECHARGE, 2'd0, 13'd0);
            gap(cycles_for(20.0));
            issue(ACTIVE, 2'd0, 13'd6);
        end else if (name == "tras") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(cycles_for(44.0));
            issue(PRECHARGE, 2'd0, 13'd0);
        end else if (name == "trc") begin
            // needs a clock fine enough to meet tRAS and tRP and still miss
            // tRC, for example +period=4
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(44.0));
            issue(PRECHARGE, 2'd0, 13'd0);
            gap(cycles_for(66.0) - covering(44.0));
            issue(ACTIVE, 2'd0, 13'd6);
        end else if (name == "trrd") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(cycles_for(15.0));
            issue(ACTIVE, 2'd1, 13'd5);
        end else if (name == "twr") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            write_burst(2'd0);
            gap(cycles_for(15.0));
            issue(PRECHARGE, 2'd0, 13'd0);
        end else if (name == "trfc") begin
            issue(REFRESH, 2'd0, 13'd0);
            gap(cycles_for(66.0));
            issue(ACTIVE, 2'd0, 13'd5);
        end else if (name == "tmrd") begin
            gap(covering(66.0));
            issue(MODE, 2'd0, 13'h0033);
            gap(bad ? 1 : 2);
            issue(ACTIVE, 2'd0, 13'd5);
        end else if (name == "refresh") begin
            for (step = 0; step < 4; step = step + 1) begin
                gap(covering(bad ? 7900.0 : 7600.0));
                issue(REFRESH, 2'd0, 13'd0);
            end
        end else if (name == "read_idle") begin
            if (!bad) begin
                issue(ACTIVE, 2'd1, 13'd5);
                gap(covering(20.0));
            end
            issue(READ, 2'd1, 13'd0);
        end else if (name == "write_idle") begin
            if (!bad) begin
                issue(ACTIVE, 2'd2, 13'd5);
                gap(covering(20.0));
            end
            write_burst(2'd2);
        end else if (name == "write_unknown") begin
            // four-state simulators only, DQ floats in the broken sequence
            issue(ACTIVE, 2'd2, 13'd5);
            gap(covering(20.0));
            if (bad)
                issue(WRITE, 2'd2, 13'd0);
            else
                write_burst(2'd2);
        end else if (name == "active_open") begin
            issue(ACTIVE, 2'd3, 13'd5);
            gap(covering(44.0));
            if (!bad) begin
                issue(PRECHARGE, 2'd3, 13'd0);
                gap(covering(20.0));
            end
            issue(ACTIVE, 2'd3, 13'd6);
        end else if (name == "refresh_open") begin
            issue(ACTIVE, 2'd1, 13'd5);
            gap(covering(44.0));
            if (!bad) begin
                issue(PRECHARGE, 2'd1, 13'd0);
                gap(covering(20.0));
            end
            issue(REFRESH, 2'd0, 13'd0);
        end else if (name == "turnaround") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            issue(READ, 2'd0, 13'd0);
            gap(bad ? 12 : 13);
            write_burst(2'd0);
        end else if (name == "mode") begin
            gap(covering(66.0));
            issue(MODE, 2'd0, bad ? 13'h0037 : 13'h0033);
        end else if (name == "setup") begin
            setup_lead = bad ? 1.0 : 1.5;
            issue(ACTIVE, 2'd0, 13'd5);
        end else if (name == "hold") begin
            hold_delay = bad ? 0.5 : 0.8;
            issue(ACTIVE, 2'd0, 13'd5);
        end else if (name == "data_setup") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            data_lead = bad ? 1.0 : 1.5;
            write_burst(2'd0);
        end else if (name == "data_hold") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            release_delay = bad ? 0.5 : 0.8;
            write_burst(2'd0);
        end else if (name == "retention") begin
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            write_burst(2'd0);
            gap(covering(15.0));
            issue(PRECHARGE, 2'd0, 13'd0);
            gap(covering(20.0));
            issue(REFRESH, 2'd0, 13'd0);
            refresh_time = $realtime - period / 2.0;
            gap(covering(66.0));

            // power-down
            cke = 1'b0;
            if (bad)
                // initialize issues its first REFRESH 100 us and 2 + tRP
                // clocks after the edge before it starts
                #(refresh_time + REFRESH_PERIOD + period
                  - (100000.0 + (2 + covering(20.0)) * period) - ($realtime - period / 2.0));
            else
                #(100000.0);
            initialize;

            // read back
            issue(ACTIVE, 2'd0, 13'd5);
            gap(covering(20.0));
            read_burst(2'd0);
            kept = 0;
            lost = 0;
            for (beat = 0; beat < 8; beat = beat + 1)
                if (read_data[beat] === 16'h1000 + beat[15:0])
                    kept = kept + 1;
                else if (!four_state || ^read_data[beat] === 1'bx)
                    lost = lost + 1;
            if (bad && lost == 8)
                $fatal(1, "tb_sdram_model_checks: contents lost, 8 of 8 beats unknown after power-down");
            if (bad || kept != 8)
                $fatal(1, "tb_sdram_model_checks: retention check failed, %0d of 8 beats kept and %0d unknown, first beat %h",
                       kept, lost, read_data[0]);
        end else if (name != "power_up" && name != "init_order") begin
            $display("tb_sdram_model_checks: unknown case %0s", name);
            $fatal(1, "tb_sdram_model_checks: unknown case");
        end

        gap(20);
        $display("tb_sdram_model_checks: case %0s %0s ran to the end", name, bad ? "bad" : "good");
        $finish;
    end

endmodule
