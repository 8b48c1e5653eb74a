`timescale 1ns / 1ps
// Clock restart bench: a divider plane and a PLL plane through start-up and a stopped forwarded clock.
module tb_clock_restart;

    localparam integer STEP = 8;               // core cycles between two restart steps

    // CLOCKS
    reg        core_clk = 1'b0;
    reg  [1:0] pad_clock = 2'b00;
    reg  [1:0] pad_run = 2'b11;
    real       pad_half [0:1];

    always #5.555555556 core_clk = ~core_clk;

    initial begin
        pad_half[0] = 1.6666667;
        pad_half[1] = 1.6666667 * (1.0 + 150.0e-6);
    end

    always begin
        #(pad_half[0]);
        if (pad_run[0] || pad_clock[0])
            pad_clock[0] = ~pad_clock[0];
    end

    always begin
        #(pad_half[1]);
        if (pad_run[1] || pad_clock[1])
            pad_clock[1] = ~pad_clock[1];
    end

    // RESETS
    reg        rst_n = 1'b0;
    wire       core_rst, core_register_rst;
    wire [3:0] silence_reset, eclk_stop, clock_reset;
    wire [1:0] eclk, sclk, rx_rst;
    wire       pll_locked;

    reset_sync core_reset (.clk(core_clk), .reset_in(~rst_n), .rst(core_rst));
    reset_sync core_register_reset (.clk(core_clk), .reset_in(~rst_n), .rst(core_register_rst));

    reset_sync rx_reset0 (.clk(sclk[0]), .reset_in(~rst_n | silence_reset[0]), .rst(rx_rst[0]));
    reset_sync rx_reset1 (.clk(sclk[1]), .reset_in(~rst_n | ~pll_locked | silence_reset[1]), .rst(rx_rst[1]));

    // PLANE CLOCKS
    rx_clock_divider clock0 (
        .pad_clock(pad_clock[0]),
        .eclk_stop(eclk_stop[0]),
        .divider_reset(clock_reset[0]),
        .eclk(eclk[0]),
        .sclk(sclk[0])
    );

    rx_clock_pll clock1 (
        .pad_clock(pad_clock[1]),
        .eclk_stop(eclk_stop[1]),
        .pll_reset(clock_reset[1]),
        .eclk(eclk[1]),
        .sclk(sclk[1]),
        .locked(pll_locked)
    );

    // RECEIVERS
    // The lanes carry nothing, so the receivers only train, but their
    // heartbeats and reset handshakes are the real ones.
    wire [1:0] heartbeat, in_reset, locked;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : plane
            wire        wr_ready, wr_hold, wr_en, wr_commit, rx_locked_flag, rx_heartbeat_flag;
            wire [3:0]  wr_word;
            wire [71:0] wr_data;
            wire [15:0] crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses;
            wire [3:0]  delay_loadn, delay_move, delay_direction, align_word;
            wire        cell_valid, discarded;
            wire [647:0] cell_data;
            wire [71:0] write_word;
            wire [95:0] status;

            plane_rx #(.PLANE(p), .SETTLE_CYCLES(8), .WINDOW_CYCLES(40), .MAX_FAILS(6)) receiver (
                .clk(sclk[p]), .rst(rx_rst[p]), .lane_nibbles(16'h0000),
                .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
                .delay_limit(4'h0), .align_word(align_word),
                .wr_ready(wr_ready), .wr_hold(wr_hold), .wr_en(wr_en), .wr_word(wr_word), .wr_data(wr_data),
                .wr_commit(wr_commit), .locked(rx_locked_flag), .heartbeat(rx_heartbeat_flag),
                .crc_errors(crc_errors), .sync_errors(sync_errors), .plane_errors(plane_errors),
                .full_drops(full_drops), .reset_drops(reset_drops), .lock_losses(lock_losses)
            );

            plane_fifo fifo (
                .wclk(sclk[p]), .wrst(rx_rst[p]), .wr_ready(wr_ready), .wr_hold(wr_hold), .wr_en(wr_en),
                .wr_word(wr_word), .wr_data(wr_data), .wr_commit(wr_commit), .wr_locked(rx_locked_flag),
                .wr_heartbeat(rx_heartbeat_flag),
                .wr_status({crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses}),
                .clk(core_clk), .rst(core_rst), .status_rst(core_register_rst), .cell_valid(cell_valid), .header_valid(), .cell_data(cell_data),
                .cell_taken(1'b0), .write_word(write_word), .cells_discarded_event(discarded),
                .rx_in_reset(in_reset[p]), .rx_locked(locked[p]), .rx_heartbeat(heartbeat[p]),
                .rx_status(status)
            );
        end
    endgenerate

    // Planes 2 and 3 stand in as running planes
    reg [2:0] stand_in_count = 3'd0;
    reg       stand_in_heartbeat = 1'b0;

    always @(posedge core_clk) begin
        stand_in_count <= stand_in_count + 3'd1;
        if (stand_in_count == 3'd7)
            stand_in_heartbeat <= ~stand_in_heartbeat;
    end

    wire [3:0] plane_up;

    plane_monitor monitor (
        .clk(core_clk),
        .rst(core_rst),
        .restart_rst(core_register_rst),
        .rx_locked({2'b11, locked}),
        .rx_heartbeat({stand_in_heartbeat, stand_in_heartbeat, heartbeat}),
        .rx_in_reset({2'b00, in_reset}),
        .pll_locked({1'b1, 1'b1, pll_locked, 1'b1}),
        .plane_up(plane_up),
        .silence_reset(silence_reset),
        .eclk_stop(eclk_stop),
        .clock_reset(clock_reset)
    );

    // CHECKS
    integer errors = 0;
    integer cycle = 0;

    task complain(input [8*96-1:0] text);
        begin
            $display("ERROR %0t: %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    // Divider plane, sampled at the primitive ports. A sequence starts when
    // the receiver is put back into reset with its clock running.
    wire    stop0 = clock0.edge_sync.STOP;
    wire    divider_reset0 = clock0.divider.RST;
    reg     stop0_last = 1'b0, divider_reset0_last = 1'b0, request0_last = 1'b0;
    integer start0 = -1, stop_rise0 = -1, reset_rise0 = -1, reset_fall0 = -1, stop_fall0 = -1;
    integer sequences0 = 0;
    integer probe_cycles0 = 0;
    integer longest_probe0 = 0;

    // The receiver leaves its silence reset once, while the restart waits
    // for its heartbeat, and that probe must stay short
    // Every check samples just after the core edge, so it sees the values
    // that edge has written
    always @(posedge core_clk) begin
        #0.01;
        cycle = cycle + 1;
        if (monitor.restart[0].restarter.state == 3'd0 && !rx_rst[0])
            probe_cycles0 = probe_cycles0 + 1;

        if (monitor.restart_hold[0] && !request0_last) begin
            start0 = cycle;
            if (probe_cycles0 > longest_probe0)
                longest_probe0 = probe_cycles0;
            probe_cycles0 = 0;
        end
        if (stop0 && !stop0_last) begin
            stop_rise0 = cycle;
            if (start0 < 0 || cycle - start0 != STEP)
                complain("plane 0 STOP did not rise one step after the receiver was held");
            if (!rx_rst[0])
                complain("plane 0 STOP rose while the receiver was out of reset");
            if (!pad_run[0])
                complain("plane 0 STOP rose without the forwarded clock");
        end
        if (divider_reset0 && !divider_reset0_last) begin
            reset_rise0 = cycle;
            if (!stop0 || stop_rise0 < 0 || cycle - stop_rise0 != STEP)
                complain("plane 0 CLKDIVF RST did not rise one step after STOP");
        end
        if (!divider_reset0 && divider_reset0_last) begin
            reset_fall0 = cycle;
            if (!stop0 || cycle - reset_rise0 != STEP)
                complain("plane 0 CLKDIVF RST did not fall one step after it rose, with STOP high");
        end
        if (!stop0 && stop0_last) begin
            stop_fall0 = cycle;
            if (divider_reset0 || reset_fall0 < 0 || cycle - reset_fall0 != STEP)
                complain("plane 0 STOP did not fall one step after RST fell");
            if (!rx_rst[0])
                complain("plane 0 receiver left reset before STOP fell");
        end
        if (start0 >= 0 && !monitor.restart_hold[0] && request0_last) begin
            if (stop_fall0 < 0 || cycle - stop_fall0 != STEP)
                complain("plane 0 receiver was not released one step after STOP fell");
            else
                sequences0 = sequences0 + 1;
            $display("%0t: plane 0 restart: STOP +%0d, RST +%0d to +%0d, STOP off +%0d, release +%0d cycles, probe %0d cycles",
                     $time, stop_rise0 - start0, reset_rise0 - start0, reset_fall0 - start0, stop_fall0 - start0,
                     cycle - start0, longest_probe0);
            start0 = -1;
            stop_rise0 = -1;
            reset_rise0 = -1;
            reset_fall0 = -1;
            stop_fall0 = -1;
        end
        if (start0 >= 0 && !rx_rst[0] && monitor.restart_hold[0] && cycle - start0 > 2)
            complain("plane 0 receiver out of reset during its clock restart");

        stop0_last = stop0;
        divider_reset0_last = divider_reset0;
        request0_last = monitor.restart_hold[0];
    end

    // The edge clock must be stopped while the divider is in reset, and the
    // divided clock must rise with the first edge clock cycle after STOP.
    integer eclk_in_reset0 = 0;
    reg     phase_pending0 = 1'b0;
    realtime first_eclk0;
    integer phase_checks0 = 0;

    always @(posedge eclk[0])
        if (divider_reset0)
            eclk_in_reset0 = eclk_in_reset0 + 1;

    always @(negedge stop0) if ($realtime > 100.0) begin
        phase_pending0 = 1'b1;
        @(posedge eclk[0]);
        first_eclk0 = $realtime;
        @(posedge sclk[0]);
        if ($realtime - first_eclk0 > 0.5)
            complain("plane 0 SCLK did not rise with the first edge clock cycle after STOP");
        else
            phase_checks0 = phase_checks0 + 1;
        phase_pending0 = 1'b0;
    end

    // PLL plane, at the PLL ports
    wire    pll_reset1 = clock1.pll.RST;
    wire    pll_lock1 = clock1.pll.LOCK;
    reg     pll_reset1_last = 1'b0, pll_lock1_last = 1'b0, request1_last = 1'b0;
    integer lock_rise1 = -1, reset_rise1 = -1, reset_fall1 = -1;
    integer pulses1 = 0, releases1 = 0;

    always @(posedge core_clk) begin
        #0.01;
        if (pll_lock1 && !pll_lock1_last)
            lock_rise1 = cycle;
        if (pll_reset1 && !pll_reset1_last) begin
            reset_rise1 = cycle;
            if (!pad_run[1])
                complain("plane 1 PLL reset without its reference");
            if (!pll_lock1_last || lock_rise1 < 0 || cycle - lock_rise1 < STEP)
                complain("plane 1 PLL reset before the PLL had locked to the returned clock");
            if (!rx_rst[1])
                complain("plane 1 PLL reset with the receiver out of reset");
        end
        if (!pll_reset1 && pll_reset1_last) begin
            reset_fall1 = cycle;
            if (cycle - reset_rise1 != STEP)
                complain("plane 1 PLL reset was not one step long");
            else
                pulses1 = pulses1 + 1;
        end
        if (!monitor.restart_hold[1] && request1_last) begin
            if (reset_fall1 < 0 || !pll_lock1)
                complain("plane 1 receiver released before the PLL was reset and locked again");
            else
                releases1 = releases1 + 1;
            $display("%0t: plane 1 restart: PLL reset %0d cycles, released %0d cycles after it", $time,
                     reset_fall1 - reset_rise1, cycle - reset_fall1);
            reset_fall1 = -1;
        end
        if (eclk_stop[1])
            complain("plane 1 edge clock stopped");
        pll_reset1_last = pll_reset1;
        pll_lock1_last = pll_lock1;
        request1_last = monitor.restart_hold[1];
    end

    // SCENARIO
    task wait_running(input integer which, input real limit_ns);
        real from;
        begin
            from = $realtime;
            while ((monitor.restart_hold[which] || rx_rst[which] || monitor.silence_reset[which]) &&
                   $realtime - from < limit_ns)
                @(posedge core_clk);
            repeat (200) @(posedge core_clk);
            if (monitor.restart_hold[which] || rx_rst[which])
                complain("plane did not leave reset after its clock restart");
        end
    endtask

    task stop_clock(input integer which, input real hold_ns);
        begin
            pad_run[which] = 1'b0;
            #(hold_ns);
            pad_run[which] = 1'b1;
        end
    endtask

    integer toggles0 = 0, toggles1 = 0;
    reg [1:0] heartbeat_last = 2'b00;

    always @(posedge core_clk) begin
        if (heartbeat[0] != heartbeat_last[0])
            toggles0 = toggles0 + 1;
        if (heartbeat[1] != heartbeat_last[1])
            toggles1 = toggles1 + 1;
        heartbeat_last <= heartbeat;
    end

    initial begin
        #200 rst_n = 1'b1;

        // Start-up
        wait_running(0, 20000.0);
        wait_running(1, 20000.0);
        if (sequences0 != 1 || pulses1 != 1 || releases1 != 1)
            complain("start-up did not run exactly one restart on each plane");

        // Divider plane clock stop
        #1013.3 stop_clock(0, 3000.0);
        wait_running(0, 20000.0);
        if (sequences0 != 2)
            complain("plane 0 clock return did not run exactly one restart");

        // PLL plane clock stop
        #977.1 stop_clock(1, 3000.0);
        wait_running(1, 20000.0);
        if (pulses1 != 2 || releases1 != 2)
            complain("plane 1 clock return did not run exactly one PLL reset");

        // Both receivers run on afterwards
        toggles0 = 0;
        toggles1 = 0;
        repeat (40) @(posedge core_clk);
        if (toggles0 < 4 || toggles1 < 4 || monitor.silence_reset[1:0] != 2'b00)
            complain("receivers silent after their restarts");
        if (longest_probe0 > 32)
            complain("plane 0 receiver ran for more than 32 cycles before its restart");
        if (eclk_in_reset0 != 0)
            complain("plane 0 edge clock ran while its divider was in reset");
        if (phase_checks0 != sequences0)
            complain("plane 0 divider phase not checked after every restart");

        $display("plane 0: %0d restarts, longest probe %0d cycles; plane 1: %0d PLL resets", sequences0,
                 longest_probe0, pulses1);
        if (errors == 0)
            $display("PASS restart");
        else
            $display("FAIL restart: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        complain("time-out");
        $display("FAIL restart: %0d errors", errors);
        $finish;
    end

endmodule
