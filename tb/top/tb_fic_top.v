`timescale 1ns / 1ps
// Top-level testbench of fic_top: fabric planes, line receiver, host port, scoreboard and trace.
module tb_fic_top;

    `include "cell_format.vh"
    `include "registers.vh"

    // SETTINGS
    reg [8*16-1:0] test = "smoke";
    real    osc_ppm = 60.0;
    integer errors = 0;
    integer plusarg;

    initial begin
        if ($value$plusargs("test=%s", test))
            ;
        if ($value$plusargs("osc_ppb=%d", plusarg))
            osc_ppm = plusarg / 1000.0;
    end

    // BOARD OSCILLATOR
    reg osc_clk = 1'b0;

    // Edge times are kept as real and each wait is taken to the next one,
    // because a half period of 5.0003 ns rounds to 5.000 at 1 ps and the
    // offset would be lost.
    real osc_edge = 0.0;
    reg  osc_rounded = 1'b0;                    // planted fault: the rounded half period

    initial begin
        osc_rounded = $test$plusargs("plant_osc_fault");
        forever begin
            osc_edge = osc_edge + 5.0 * (1.0 + osc_ppm * 1.0e-6);
            if (osc_rounded)
                #(5.0 * (1.0 + osc_ppm * 1.0e-6)) osc_clk = ~osc_clk;
            else
                #(osc_edge - $realtime) osc_clk = ~osc_clk;
        end
    end

    // Oscillator and core clock periods over the run. Counting starts at
    // 50 us, after the PLLs have locked.
    localparam real CLOCK_COUNT_FROM_NS = 50000.0;

    integer osc_periods = -1;
    integer core_periods = -1;
    real    osc_first, osc_last, core_first, core_last;

    always @(posedge osc_clk)
        if ($realtime >= CLOCK_COUNT_FROM_NS) begin
            if (osc_periods < 0)
                osc_first = $realtime;
            osc_last = $realtime;
            osc_periods = osc_periods + 1;
        end

    always @(posedge dut.core_clk)
        if ($realtime >= CLOCK_COUNT_FROM_NS) begin
            if (core_periods < 0)
                core_first = $realtime;
            core_last = $realtime;
            core_periods = core_periods + 1;
        end

    // DEVICE
    wire [3:0]  fab_rx_clk;
    wire [15:0] fab_rx_data;
    wire [3:0]  fab_pause, fab_pause_clk;
    wire [7:0]  line_data;
    wire        line_clk;
    wire        qspi_cs_n, qspi_sck;
    wire [3:0]  qspi_io;
    reg         rst_n = 1'b0;
    wire        irq_n, line_up, alarm;
    wire [3:0]  plane_up;

    // Shorter lane training windows keep the smoke run short; the receiver
    // logic is the same, only its dwell times change.
    fic_top #(.RX_SETTLE_CYCLES(8), .RX_WINDOW_CYCLES(40), .RX_MAX_FAILS(6)) dut (
        .osc_clk(osc_clk), .fab_rx_clk(fab_rx_clk), .fab_rx_data(fab_rx_data),
        .fab_pause(fab_pause), .fab_pause_clk(fab_pause_clk),
        .line_data(line_data), .line_clk(line_clk),
        .qspi_cs_n(qspi_cs_n), .qspi_sck(qspi_sck), .qspi_io(qspi_io),
        .rst_n(rst_n), .irq_n(irq_n), .plane_up(plane_up), .line_up(line_up), .alarm(alarm)
    );

    // FABRIC, LINE AND HOST
    wire [3:0] taking;
    wire [7:0] paused;

    fabric fabric (
        .clock_pad(fab_rx_clk), .lane_pad(fab_rx_data),
        .pause_pad(fab_pause), .pause_clock_pad(fab_pause_clk),
        .taking(taking), .paused(paused)
    );

    line_rx line_receiver (.data_pad(line_data), .clock_pad(line_clk));

    qspi_master host (.cs_n(qspi_cs_n), .sck(qspi_sck), .io(qspi_io));

    // SCOREBOARD AND TRACE
    reg [7:0] lossless_classes = 8'hF0;

    scoreboard #(.CELLS(1 << 20)) board (.core_xoff(dut.core.xoff), .lossless(lossless_classes));

    memory_order_check order ();

    trace_recorder recorder (
        .clk(dut.core_clk), .rst(dut.core_rst),
        .arrival_valid(dut.core.arrival_valid), .arrival_source(dut.core.arrival_source),
        .arrival_class(dut.core.arrival_class), .arrival_seq(dut.core.arrival_seq),
        .line_ready(dut.core.line_ready), .plane_status_up(dut.core.plane_status_up),
        .config_write(dut.core.config_write), .config_field(dut.core.config_field),
        .config_value(dut.core.config_value), .config_effective(dut.core.config_effective),
        .class_alpha_shift(dut.core.alpha_shift), .class_lossless(dut.core.lossless),
        .class_strict(dut.core.strict), .class_quantum(dut.core.quantum), .class_cap(dut.core.cap),
        .hysteresis(dut.core.hysteresis[7:0]), .gap_timeout(dut.core.gap_timeout),
        .plane_down_timeout(dut.core.plane_down_timeout),
        .arrival_taken(dut.core.arrival_taken), .arrival_waiting(dut.core.admission.waited_now),
        .admission_hold(dut.core.admission_hold),
        .admission_lossless(dut.core.admission.lossless_applied),
        .arrival_admitted(dut.core.arrival_admitted),
        .arrival_region(dut.core.arrival_region), .arrival_pointer(dut.core.arrival_pointer),
        .xoff(dut.core.xoff), .target_valid(dut.core.target_valid),
        .release_valid(dut.core.release_valid), .release_context(dut.core.release_context),
        .release_seq(dut.core.release_seq), .release_pointer(dut.core.release_pointer),
        .step_event(dut.core.reorder_counter_event),
        .discard_valid(dut.core.discard_valid), .discard_reason(dut.core.discard_reason),
        .discard_seq(dut.core.discard_seq), .discard_pointer(dut.core.discard_pointer),
        .departure_valid(dut.core.departure_valid), .departure_kind(dut.core.departure_kind),
        .departure_class(dut.core.departure_class), .departure_source(dut.core.departure_source),
        .departure_pointer(dut.core.departure_pointer),
        .config_refused(dut.core.config_refused),
        .use_reserve(dut.core.use_reserve), .use_pool(dut.core.use_pool), .use_headroom(dut.core.use_headroom),
        .pool_total(dut.core.pool_total),
        .window_span_valid(dut.core.window_span_valid), .window_span_class(dut.core.window_span_class),
        .window_span(dut.core.window_span),
        .event_valid(dut.core.event_valid),
        .arrival_queue_count(dut.core.reordering.arrivals.count),
        .pending_queue_count(dut.core.reordering.pendings.count),
        .pending_pushed(dut.core.reordering.pendings.pushed),
        .pending_front(dut.core.reordering.pendings.front_valid)
    );

    // CORE BOUNDARY MONITORS
    // Three arrivals of one context in one cycle, an arrival in the first
    // cycle after a core reset, and how long class 4 stays in XOFF.
    integer three_of_one = 0;
    integer first_cycle_hits = 0;
    reg     core_rst_last = 1'b1;
    real    xoff4_rise = 0.0;
    real    xoff4_longest = 0.0;
    integer a, b;
    integer same;

    always @(posedge dut.core_clk) begin
        if (core_rst_last && !dut.core_rst && dut.core.arrival_valid != 4'd0)
            first_cycle_hits = first_cycle_hits + 1;
        core_rst_last = dut.core_rst;
        for (a = 0; a < 4; a = a + 1) begin
            same = 0;
            for (b = 0; b < 4; b = b + 1)
                if (dut.core.arrival_valid[a] && dut.core.arrival_valid[b] &&
                    dut.core.arrival_source[5 * a +: 5] == dut.core.arrival_source[5 * b +: 5] &&
                    dut.core.arrival_class[3 * a +: 3] == dut.core.arrival_class[3 * b +: 3])
                    same = same + 1;
            if (same >= 3 && a == 0)
                three_of_one = three_of_one + 1;
        end
    end

    always @(posedge dut.core.xoff[4])
        xoff4_rise = $realtime;

    always @(negedge dut.core.xoff[4])
        if ($realtime - xoff4_rise > xoff4_longest)
            xoff4_longest = $realtime - xoff4_rise;

    // STEPS
    reg [31:0] value;

    task automatic check;
        input condition;
        input [8*80-1:0] text;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0s: %0s", test, text);
        end
    endtask

    // SOURCE COUNTS
    // The bench keeps u[s][c] for every index 8s + c from the admissions it sees and the
    // pointers they took, and applies each departure a cycle after the class queues make it,
    // as admission does. A second count takes each departure by the source that the class
    // queues give it, the one admission counts, and must never go below zero. At the start
    // of every cycle the counts of a class must sum to its g + p + h.
    localparam integer CAP_LAG = 5;             // the share state read five to eight cycles back
    localparam integer CAP_APPLY_LIMIT = 30;    // cycles from a cap write to its hold
    localparam integer COUNT_FAILS_SHOWN = 10;

    integer held [0:255];                       // cells held, by the source recorded at admission
    integer by_departure [0:255];               // the same, departures taken by the queues' source
    integer held_high [0:255];
    integer class_held [0:7];
    integer admitted_by [0:255];
    integer dropped_by [0:255];
    integer headroom_by [0:255];
    integer over_cap_by [0:255];                // decisions that failed the cap
    reg [7:0] pointer_index [0:4095];
    reg       departure_waiting = 1'b0;         // made in the cycle before, applied in this one
    reg [7:0] departure_index, departure_queue_index;
    integer   count_cycle = 0;
    integer   count_errors = 0;
    integer   free_end [0:15];                  // F = P - pool at the end of a cycle, by cycle mod 16
    reg [31:0] cap_end [0:15];                  // and the applied caps, pool factors and reserves
    reg [31:0] alpha_end [0:15];
    reg [95:0] reserve_end [0:15];
    integer   free_start;
    integer   lagged_free;
    integer   share_back, share_slot;
    reg [31:0] cap_applied_seen = 32'd0;        // {on, k} per class, as taken in hold cycle 2
    reg [31:0] alpha_applied_seen = 32'd0;
    integer   hold_cycle = 0;
    integer   cap_stale = 0;                    // cycles a cap register has differed from admission's
    integer   cap_holds = 0;                    // cap changes taken in a hold
    integer   ci, cs, cp, cidx;
    integer   class_sum;
    reg [3:0] cap_setting;
    reg       cap_differs;
    reg [8*200-1:0] count_text;

    // decisions while the F they read is negative, by class
    integer negative_reserve [0:7];
    integer negative_other [0:7];               // pool or headroom
    integer negative_drop [0:7];
    integer negative_xoff [0:7];                // XOFF rises
    integer negative_cycles = 0;
    reg [7:0] xoff_before = 8'h00;

    // host reads of SOURCE_USE: the counts from the strobe to the answer
    reg       use_read_open = 1'b0;
    reg       use_read_done = 1'b0;
    integer   use_read_wanted = -1;
    reg [7:0] use_read_index;
    integer   use_read_low, use_read_high, use_read_before;

    task automatic clear_source_counts;
        begin
            for (ci = 0; ci < 256; ci = ci + 1) begin
                held[ci] = 0;
                by_departure[ci] = 0;
            end
            for (ci = 0; ci < 8; ci = ci + 1)
                class_held[ci] = 0;
            departure_waiting = 1'b0;
        end
    endtask

    initial begin
        clear_source_counts;
        for (ci = 0; ci < 256; ci = ci + 1) begin
            held_high[ci] = 0;
            admitted_by[ci] = 0;
            dropped_by[ci] = 0;
            headroom_by[ci] = 0;
            over_cap_by[ci] = 0;
        end
        for (ci = 0; ci < 8; ci = ci + 1) begin
            negative_reserve[ci] = 0;
            negative_other[ci] = 0;
            negative_drop[ci] = 0;
            negative_xoff[ci] = 0;
        end
    end

    task automatic count_fail;
        input [8*200-1:0] text;
        begin
            errors = errors + 1;
            count_errors = count_errors + 1;
            if (count_errors <= COUNT_FAILS_SHOWN)
                $display("FAIL %0s: %0s in core cycle %0d", test, text, count_cycle);
        end
    endtask

    function automatic integer cap_shift;
        input [3:0] setting;
        cap_shift = setting[3] ? setting[2:0] : 8;
    endfunction

    // The specification's test 2^k u < G + alpha max(F, 0), taken exactly, with F, G, a and
    // k of the end of the plane's share cycle
    function automatic cap_passes;
        input integer class_id;
        input integer count;
        input integer slot;
        integer k, a, reserve, open, free;
        begin
            k = cap_end[slot][4 * class_id +: 3];
            a = $signed(alpha_end[slot][4 * class_id +: 4]);
            reserve = reserve_end[slot][12 * class_id +: 12];
            free = free_end[slot];
            open = free > 0 ? free : 0;
            if (a >= 0)
                cap_passes = (count << k) < reserve + (open << a);
            else
                cap_passes = (count << (k - a)) < (reserve << -a) + open;
        end
    endfunction

    always @(posedge dut.core_clk) begin
        if (dut.core_rst !== 1'b0) begin
            count_cycle = 0;
            clear_source_counts;
            // admission keeps the settings it applies through a core reset, not a register reset
            if (dut.core_register_rst !== 1'b0) begin
                cap_applied_seen = 32'd0;
                alpha_applied_seen = 32'd0;
            end
            hold_cycle = 0;
            cap_stale = 0;
            use_read_open = 1'b0;
        end else begin
            use_read_before = held[dut.core.source_use_address];

            // share state at the end of the cycle before: free pool space, caps, pool factors
            // and reserves; before cycle 0 the state left by the reset
            if (count_cycle == 0) begin
                free_start = dut.core.config_effective[12 * 16 +: 12] - dut.core.pool_total;
                for (ci = 0; ci < 16; ci = ci + 1) begin
                    free_end[ci] = free_start;
                    cap_end[ci] = cap_applied_seen;
                    alpha_end[ci] = alpha_applied_seen;
                    reserve_end[ci] = dut.core.config_effective[95:0];
                end
            end else begin
                free_end[(count_cycle - 1) % 16] = dut.core.config_effective[12 * 16 +: 12] - dut.core.pool_total;
                cap_end[(count_cycle - 1) % 16] = cap_applied_seen;
                alpha_end[(count_cycle - 1) % 16] = alpha_applied_seen;
                reserve_end[(count_cycle - 1) % 16] = dut.core.config_effective[95:0];
            end

            // class sums at the start of the cycle
            for (cs = 0; cs < 8; cs = cs + 1) begin
                class_sum = dut.core.use_reserve[12 * cs +: 12] + dut.core.use_pool[12 * cs +: 12] +
                            dut.core.use_headroom[12 * cs +: 12];
                if (class_sum != class_held[cs]) begin
                    $sformat(count_text, "class %0d holds %0d cells by the source counts and %0d by g + p + h",
                        cs, class_held[cs], class_sum);
                    count_fail(count_text);
                end
            end

            // the departure made in the cycle before
            if (departure_waiting) begin
                if (held[departure_index] <= 0) begin
                    $sformat(count_text, "a cell of source %0d class %0d departs, which that source does not hold",
                        departure_index[7:3], departure_index[2:0]);
                    count_fail(count_text);
                end
                if (by_departure[departure_queue_index] <= 0) begin
                    $sformat(count_text, "source %0d class %0d count below zero at a departure",
                        departure_queue_index[7:3], departure_queue_index[2:0]);
                    count_fail(count_text);
                end
                held[departure_index] = held[departure_index] - 1;
                class_held[departure_index[2:0]] = class_held[departure_index[2:0]] - 1;
                by_departure[departure_queue_index] = by_departure[departure_queue_index] - 1;
                departure_waiting = 1'b0;
            end

            // the decision of this cycle against the cap, with the share state of the end of
            // cycle y, the last at or before five cycles back with y + 1 equal to the plane
            // modulo 4
            if (free_end[(count_cycle + 16 - CAP_LAG) % 16] < 0)
                negative_cycles = negative_cycles + 1;
            for (cp = 0; cp < 4; cp = cp + 1)
                if (dut.core.arrival_valid[cp] && dut.core.arrival_taken[cp]) begin
                    share_back = CAP_LAG;
                    while ((count_cycle - share_back + 1 - cp + 16) % 4 != 0)
                        share_back = share_back + 1;
                    share_slot = (count_cycle - share_back + 16) % 16;
                    lagged_free = free_end[share_slot];
                    cs = dut.core.arrival_class[3 * cp +: 3];
                    cidx = {dut.core.arrival_source[5 * cp +: 5], dut.core.arrival_class[3 * cp +: 3]};
                    cap_setting = cap_end[share_slot][4 * cs +: 4];
                    if (cap_setting[3] && !cap_passes(cs, held[cidx], share_slot)) begin
                        over_cap_by[cidx] = over_cap_by[cidx] + 1;
                        if (dut.core.arrival_admitted[cp] && dut.core.arrival_region[2 * cp +: 2] != 2'd2) begin
                            $sformat(count_text, "source %0d admitted to the %0s of class %0d over its cap: u %0d, k %0d, G %0d, F %0d cycles back %0d",
                                cidx[7:3], dut.core.arrival_region[2 * cp +: 2] == 2'd0 ? "reserve" : "pool",
                                cs, held[cidx], cap_setting[2:0],
                                reserve_end[share_slot][12 * cs +: 12], share_back, lagged_free);
                            count_fail(count_text);
                        end
                    end
                    if (lagged_free < 0) begin
                        if (!dut.core.arrival_admitted[cp])
                            negative_drop[cs] = negative_drop[cs] + 1;
                        else if (dut.core.arrival_region[2 * cp +: 2] == 2'd0)
                            negative_reserve[cs] = negative_reserve[cs] + 1;
                        else
                            negative_other[cs] = negative_other[cs] + 1;
                    end
                    if (!dut.core.arrival_admitted[cp]) begin
                        dropped_by[cidx] = dropped_by[cidx] + 1;
                    end else begin
                        if (dut.core.arrival_region[2 * cp +: 2] == 2'd2)
                            headroom_by[cidx] = headroom_by[cidx] + 1;
                        admitted_by[cidx] = admitted_by[cidx] + 1;
                        held[cidx] = held[cidx] + 1;
                        by_departure[cidx] = by_departure[cidx] + 1;
                        class_held[cs] = class_held[cs] + 1;
                        if (held[cidx] > held_high[cidx])
                            held_high[cidx] = held[cidx];
                        pointer_index[dut.core.arrival_pointer[12 * cp +: 12]] = cidx;
                    end
                end

            for (cs = 0; cs < 8; cs = cs + 1)
                if (free_end[(count_cycle + 16 - CAP_LAG) % 16] < 0 && dut.core.xoff[cs] && !xoff_before[cs])
                    negative_xoff[cs] = negative_xoff[cs] + 1;
            xoff_before = dut.core.xoff;

            // the departure of this cycle, applied in the next
            if (dut.core.departure_valid) begin
                departure_waiting = 1'b1;
                departure_index = pointer_index[dut.core.departure_pointer];
                departure_queue_index = {dut.core.departure_source, dut.core.departure_class};
            end

            // Class settings take the register values of hold cycle 2. A cap that differs
            // from admission's requests a hold, which starts within a few cycles.
            hold_cycle = dut.core.admission_hold ? hold_cycle + 1 : 0;
            if (hold_cycle == 2) begin
                for (cs = 0; cs < 8; cs = cs + 1)
                    if (cap_shift(cap_applied_seen[4 * cs +: 4]) != cap_shift(dut.core.cap[4 * cs +: 4]))
                        cap_holds = cap_holds + 1;
                cap_applied_seen = dut.core.cap;
                alpha_applied_seen = dut.core.alpha_shift;
            end
            cap_differs = 1'b0;
            for (cs = 0; cs < 8; cs = cs + 1)
                if (cap_shift(cap_applied_seen[4 * cs +: 4]) != cap_shift(dut.core.cap[4 * cs +: 4]))
                    cap_differs = 1'b1;
            cap_stale = cap_differs ? cap_stale + 1 : 0;
            if (cap_stale == CAP_APPLY_LIMIT) begin
                $sformat(count_text, "cap setting %08x not applied in an admission hold within %0d cycles of its write",
                    dut.core.cap, CAP_APPLY_LIMIT);
                count_fail(count_text);
            end

            // SOURCE_USE reads: every count from the strobe's cycle to the answer's. The host
            // port prefetches the next address of every read, so only the wanted index counts.
            if (dut.core.source_use_read && dut.core.source_use_address == use_read_wanted && !use_read_open) begin
                use_read_open = 1'b1;
                use_read_done = 1'b0;
                use_read_index = dut.core.source_use_address;
                use_read_low = use_read_before;
                use_read_high = use_read_before;
            end
            if (use_read_open) begin
                if (held[use_read_index] < use_read_low)
                    use_read_low = held[use_read_index];
                if (held[use_read_index] > use_read_high)
                    use_read_high = held[use_read_index];
                if (dut.core.source_use_valid) begin
                    use_read_open = 1'b0;
                    use_read_done = 1'b1;
                    use_read_wanted = -1;
                end
            end
            count_cycle = count_cycle + 1;
        end
    end

    // The host's view of u for one source and class, against the counts of its window
    task automatic read_source_use;
        input integer source;
        input integer class_id;
        output integer count;
        begin
            use_read_done = 1'b0;
            use_read_wanted = 8 * source + class_id;
            host.read_word(REG_SOURCE_USE + 8 * source + class_id, value);
            count = value[11:0];
            check(use_read_done && use_read_index == 8 * source + class_id,
                  "SOURCE_USE read reached admission without its strobe or answer");
            $display("INFO %0s: SOURCE_USE[%0d][%0d] reads %0d at %0.1f us, the bench held %0d to %0d between strobe and answer",
                     test, source, class_id, value, $realtime / 1000.0, use_read_low, use_read_high);
            check(value[31:12] == 20'd0 && count >= use_read_low && count <= use_read_high,
                  "SOURCE_USE read outside the counts between its strobe and its answer");
        end
    endtask

    // Every u read from the count RAMs when traffic has drained: the admissions less the
    // departures where the valid bit is set, zero where it is clear
    task automatic check_source_use;
        integer index, count, differ, nonzero, copies;
        begin
            differ = 0;
            nonzero = 0;
            copies = 0;
            for (index = 0; index < 256; index = index + 1) begin
                if (dut.core.admission.source_counts.valid.row_live[index >> 4] === 1'b1 &&
                    dut.core.admission.source_counts.valid.row_bits[index >> 4][index & 15] === 1'b1) begin
                    count = (dut.core.admission.source_counts.admitted.memory[index] -
                             dut.core.admission.source_counts.departed.memory[index]) & 12'hFFF;
                    if (dut.core.admission.source_counts.departed.memory[index] !==
                        dut.core.admission.source_counts.departed_copy.memory[index])
                        copies = copies + 1;
                end else
                    count = 0;
                if (count != 0)
                    nonzero = nonzero + 1;
                if (count != held[index]) begin
                    differ = differ + 1;
                    if (differ <= COUNT_FAILS_SHOWN)
                        $display("FAIL %0s: source use of source %0d class %0d is %0d in the count RAMs, the source holds %0d cells",
                                 test, index / 8, index % 8, count, held[index]);
                end
            end
            errors = errors + differ;
            check(copies == 0, "the two departure count RAMs differ");
            $display("INFO %0s: source use of all 256 sources and classes against the cells held, %0d differ, %0d nonzero, %0d cap changes taken in holds",
                     test, differ, nonzero, cap_holds);
        end
    endtask

    // DECISION TIME AND CELLS IN FLIGHT
    // Every arrival at the core boundary must be decided within 23 cycles of its first
    // presentation, leaving out the cycles in which admission reports it waiting for a target.
    // On every plane at most three cells may have started at the pins and not yet be decided.
    // A cell counts there only once its decision shows that the receiver accepted it, so frames
    // sent with a bad CRC, frames lost with a stopped plane or dropped while its receiver trains,
    // and cells lost to a reset before their decision are left out. The count is formed when a
    // cell is decided, from the decision times of the cells before it on its plane. Either bound
    // can be lowered by a plusarg to see the check fail, never raised.
    localparam integer DECIDE_LIMIT = 23;
    localparam integer FLIGHT_LIMIT = 3;
    localparam integer FLIGHT_KEPT = 8;         // decision times kept per plane

    integer decide_limit = DECIDE_LIMIT;
    integer flight_limit = FLIGHT_LIMIT;
    integer core_cycles = 0;
    integer shown_at [0:3];
    integer waits_met [0:3];
    integer decide_worst [0:3];
    integer flight_worst [0:3];
    integer start_matched [0:3];                // pin starts matched to a decision or passed over
    integer not_accepted [0:3];
    integer decided_count [0:3];
    real    decided_time [0:4*FLIGHT_KEPT-1];
    reg [3:0] presented = 4'd0;
    reg [3:0] late_flagged = 4'd0;
    integer dp, dk, flight, start_found, latency;
    reg [63:0] start_header;
    real    start_ns;

    initial begin
        for (dp = 0; dp < 4; dp = dp + 1) begin
            decide_worst[dp] = 0;
            flight_worst[dp] = 0;
            start_matched[dp] = 0;
            not_accepted[dp] = 0;
            decided_count[dp] = 0;
        end
        if ($value$plusargs("decide_limit=%d", plusarg) && plusarg < DECIDE_LIMIT)
            decide_limit = plusarg;
        if ($value$plusargs("flight_limit=%d", plusarg) && plusarg < FLIGHT_LIMIT)
            flight_limit = plusarg;
    end

    task automatic flight_check;
        input integer plane;
        begin
            // a plane's starts are kept in a ring, so those overwritten are passed over
            if (board.start_count[plane] - start_matched[plane] > board.starts_kept) begin
                not_accepted[plane] = not_accepted[plane] + board.start_count[plane] - board.starts_kept -
                                      start_matched[plane];
                start_matched[plane] = board.start_count[plane] - board.starts_kept;
            end
            start_found = -1;
            for (dk = start_matched[plane]; dk < board.start_count[plane] && start_found < 0; dk = dk + 1) begin
                start_header = board.started_header(plane, dk);
                if (start_header[63:59] == dut.core.arrival_source[5 * plane +: 5] &&
                    start_header[58:56] == dut.core.arrival_class[3 * plane +: 3] &&
                    start_header[55:40] == dut.core.arrival_seq[16 * plane +: 16])
                    start_found = dk;
            end
            if (start_found < 0) begin
                errors = errors + 1;
                $display("FAIL %0s: plane %0d decided a cell that never started at its pins", test, plane);
            end else begin
                not_accepted[plane] = not_accepted[plane] + start_found - start_matched[plane];
                start_matched[plane] = start_found + 1;
                start_ns = board.started_time(plane, start_found);
                flight = 1;
                for (dk = 0; dk < FLIGHT_KEPT && dk < decided_count[plane]; dk = dk + 1)
                    if (decided_time[plane * FLIGHT_KEPT + dk] > start_ns)
                        flight = flight + 1;
                if (flight > flight_worst[plane])
                    flight_worst[plane] = flight;
                if (flight > flight_limit) begin
                    errors = errors + 1;
                    $display("FAIL %0s: %0d cells of plane %0d between the pins and their decision at %0.1f ns, more than %0d",
                             test, flight, plane, start_ns, flight_limit);
                end
            end
            decided_time[plane * FLIGHT_KEPT + decided_count[plane] % FLIGHT_KEPT] = $realtime;
            decided_count[plane] = decided_count[plane] + 1;
        end
    endtask

    always @(posedge dut.core_clk) begin
        if (dut.core_rst) begin
            presented = 4'd0;
        end else begin
            core_cycles = core_cycles + 1;
            for (dp = 0; dp < 4; dp = dp + 1)
                if (dut.core.arrival_valid[dp]) begin
                    if (!presented[dp]) begin
                        shown_at[dp] = core_cycles;
                        waits_met[dp] = 0;
                        late_flagged[dp] = 1'b0;
                    end
                    latency = core_cycles - shown_at[dp] - waits_met[dp];
                    if (dut.core.arrival_taken[dp]) begin
                        if (latency > decide_worst[dp])
                            decide_worst[dp] = latency;
                        flight_check(dp);
                    end else begin
                        if (dut.core.admission.waited_now[dp])
                            waits_met[dp] = waits_met[dp] + 1;
                        else if (latency >= decide_limit && !late_flagged[dp]) begin
                            late_flagged[dp] = 1'b1;
                            errors = errors + 1;
                            $display("FAIL %0s: plane %0d arrival undecided at %0.1f ns, %0d cycles after its presentation",
                                     test, dp, $realtime, decide_limit);
                        end
                    end
                end
            presented = dut.core.arrival_valid & ~dut.core.arrival_taken;
        end
    end

    task automatic wait_for_planes;
        input [3:0] wanted;
        input real limit_ns;
        real started;
        begin
            started = $realtime;
            while ((taking & wanted) != wanted && $realtime - started < limit_ns)
                #1000;
            check((taking & wanted) == wanted, "planes did not come up");
            $display("INFO %0s: planes %b taking cells at %0.1f us", test, taking, $realtime / 1000.0);
        end
    endtask

    real board_reset_ns = 1000.0;

    task automatic bring_up;
        begin
            board.quiet_pause(1.0e12);
            line_receiver.allow_break(1.0e12);
            #(board_reset_ns) rst_n = 1'b1;

            // Host access whose CS_N falls in the first core cycle after the board reset
            @(negedge dut.core_register_rst);
            host.read_word(REG_ID, value);
            check(value == 32'h4649_4331, "host read in the first cycle after the board reset");

            wait_for_planes(4'hF, 3.0e6);
            board.quiet_pause($realtime);
            line_receiver.allow_break($realtime);
            host.read_word(REG_ID, value);
            check(value == 32'h4649_4331, "identification register");
        end
    endtask

    task automatic configure_class;
        input integer class_id;
        input integer is_lossless;
        input integer is_strict;
        input integer quantum;
        begin
            host.write_word(REG_CLASS + class_id, {8'd0, quantum[7:0], 6'd0, is_strict[0], is_lossless[0], 8'd0});
            lossless_classes[class_id] = is_lossless;
        end
    endtask

    // Soft reset of one domain alone; bits as in the reset register
    task automatic soft_reset;
        input [5:0] bits;
        input real hold_ns;
        real from;
        integer p;
        begin
            from = $realtime;
            if (bits[4])
                board.core_reset;
            if (bits[5]) begin
                board.tx_reset;
                board.quiet_pause($realtime + hold_ns + 2000.0);
                line_receiver.allow_break($realtime + hold_ns + 2000.0);
            end
            host.write_word(REG_SOFT_RESET, {26'd0, bits});
            #(hold_ns);
            host.write_word(REG_SOFT_RESET, 32'd0);
            if (bits[5])
                board.quiet_pause($realtime);
            if (bits[4])
                board.excuse(4, from - 500000.0, $realtime + 3000.0);
            for (p = 0; p < 4; p = p + 1)
                if (bits[p]) begin
                    wait_for_planes(4'b0001 << p, 2.0e6);
                    board.excuse(p, from - 2000.0, $realtime);
                end
        end
    endtask

    task automatic stop_plane_clock;
        input integer plane;
        input real hold_ns;
        real from;
        begin
            from = $realtime;
            case (plane)
                0: fabric.plane0.stop_clock;
                1: fabric.plane1.stop_clock;
                2: fabric.plane2.stop_clock;
                default: fabric.plane3.stop_clock;
            endcase
            #(hold_ns);
            case (plane)
                0: fabric.plane0.start_clock(0.37);
                1: fabric.plane1.start_clock(0.37);
                2: fabric.plane2.start_clock(0.37);
                default: fabric.plane3.start_clock(0.37);
            endcase
            wait_for_planes(4'b0001 << plane, 2.0e6);
            board.excuse(plane, from - 2000.0, $realtime);
        end
    endtask

    task automatic traffic;
        input real per_context;                 // cells per microsecond
        input integer classes;                  // mask of classes that send
        input integer sources;                  // sources 0 .. sources-1 send
        integer ctx;
        for (ctx = 0; ctx < 256; ctx = ctx + 1)
            fabric.set_rate(ctx, (classes[ctx / 32] && ctx % 32 < sources) ? per_context : 0.0);
    endtask

    // Stop sending and wait until the line has been quiet for 20 us
    real drain_quiet_ns = 20000.0;

    task automatic drain;
        input real limit_ns;
        integer seen;
        real quiet;
        real started;
        begin
            fabric.stop;
            started = $realtime;
            quiet = $realtime;
            seen = line_receiver.cells;
            while ($realtime - quiet < drain_quiet_ns && $realtime - started < limit_ns) begin
                #2000;
                if (line_receiver.cells != seen) begin
                    seen = line_receiver.cells;
                    quiet = $realtime;
                end
            end
            check($realtime - quiet >= drain_quiet_ns, "line still busy at the end of the drain");
        end
    endtask

    // Counters and marks over the host port, then the scoreboard's judgement
    task automatic final_checks;
        reg [8*32-1:0] class_drops;
        reg [32*32-1:0] source_drops;
        reg [31:0] late, duplicate, overrun, lossless_loss;
        integer k;
        integer drop_sum;
        begin
            drop_sum = 0;
            for (k = 0; k < 8; k = k + 1) begin
                host.read_word(REG_CLASS_DROP + k, value);
                class_drops[32 * k +: 32] = value;
            end
            for (k = 0; k < 32; k = k + 1) begin
                host.read_word(REG_SOURCE_DROP + k, value);
                source_drops[32 * k +: 32] = value;
            end
            host.read_word(REG_LATE, late);
            host.read_word(REG_DUPLICATE, duplicate);
            host.read_word(REG_OVERRUN, overrun);
            host.read_word(REG_LOSSLESS_LOSS, lossless_loss);

            // Host counters against the core boundary
            for (k = 0; k < 8; k = k + 1)
                drop_sum = drop_sum + class_drops[32 * k +: 32];
            check(drop_sum == recorder.total_drop, "class drop counters differ from the drops at the core boundary");
            check(lossless_loss == recorder.total_lossless_loss, "lossless loss counter differs from the core boundary");
            check(late == recorder.total_late && duplicate == recorder.total_duplicate &&
                  overrun == recorder.total_overrun, "discard counters differ from the core boundary");
            host.read_word(REG_SKIP_PASSED, value);
            check(value == recorder.total_skip_passed, "passed skip counter differs from the core boundary");
            host.read_word(REG_SKIP_TIMEOUT, value);
            check(value == recorder.total_skip_timeout, "timeout skip counter differs from the core boundary");
            host.read_word(REG_RELEARN, value);
            check(value == recorder.total_relearn, "relearn counter differs from the core boundary");
            $display("INFO %0s: host counters: drops %0d, lossless loss %0d, late %0d, duplicate %0d, overrun %0d, timeout skips %0d",
                     test, drop_sum, lossless_loss, late, duplicate, overrun, recorder.total_skip_timeout);

            board.check_counts(class_drops, late + duplicate + overrun, lossless_loss, source_drops);
            for (k = 0; k < 8; k = k + 1) begin
                host.read_word(REG_HWM_HEADROOM + k, value);
                board.check_headroom(k, value);
            end
            if (test == "r2")
                check(late == 0, "late cells in the R2 case");
            // The line receiver only complains about frames it has locked
            // to, so a dead line would otherwise pass here.
            check(line_receiver.frames > 0, "no good line frame received");
            check_source_use;
            recorder.finish;
            board.report;
            errors = errors + board.errors + line_receiver.errors + recorder.errors;
        end
    endtask

    // LINE CELLS
    // Every line cell reaches the scoreboard through here. The cell planted
    // with an uncorrectable word must arrive with frame type 8'h02 and is
    // booked as delivered here, since the scoreboard takes only clean cells.
    reg         single_planted = 1'b0;
    reg         double_planted = 1'b0;
    reg  [63:0] single_header, double_header;
    reg  [11:0] single_pointer, double_pointer;
    integer     single_word, double_word;
    reg  [63:0] double_flips;
    integer     single_arrivals = 0;
    integer     double_arrivals = 0;
    integer     serial;

    task automatic line_cell;
        input [7:0]   kind;
        input [63:0]  header;
        input [511:0] payload;
        reg   [511:0] expected;
        reg   [511:0] mask;
        begin
            if (double_planted && header == double_header) begin
                double_arrivals = double_arrivals + 1;
                expected = payload_of(header);
                mask = {512{1'b1}};
                mask[511 - 64 * (double_word - 1) -: 64] = 64'd0;
                check(kind == 8'h02, "cell with an uncorrectable word not sent with frame type 8'h02");
                check(double_arrivals == 1, "cell with an uncorrectable word delivered twice");
                check((payload & mask) == (expected & mask), "clean words of the uncorrectable cell differ");
                $display("INFO %0s: uncorrectable cell arrived with type %02x, damaged word %0d reads %016x, sent %016x",
                         test, kind, double_word, payload[511 - 64 * (double_word - 1) -: 64],
                         expected[511 - 64 * (double_word - 1) -: 64]);
                serial = header[30:0] % (1 << 20);
                board.delivered[serial] = 1'b1;
                board.delivered_at[serial] = $realtime;
                board.delivered_cells = board.delivered_cells + 1;
                board.class_delivered[header[58:56]] = board.class_delivered[header[58:56]] + 1;
            end else begin
                if (single_planted && header == single_header) begin
                    single_arrivals = single_arrivals + 1;
                    check(kind == 8'h01, "cell with a corrected word not sent with frame type 8'h01");
                end
                board.line_cell(kind, header, payload);
            end
        end
    endtask

    // MEMORY UPSETS
    // Wait for column 'word' of bank 'bank_number' to be written, then flip
    // bits of the stored word in the low block of that column before the
    // cell departs. Column 0 of the same address gives the cell's header.
    reg [8:0]  upset_address;
    reg [63:0] upset_header;

    task automatic plant_upset;
        input integer bank_number;
        input integer word;
        input [35:0] flips;
        integer waited;
        begin
            waited = 0;
            upset_address = 9'd0;
            while (waited >= 0 && waited < 2000000) begin
                @(negedge dut.core_clk);
                waited = waited + 1;
                case (bank_number * 16 + word)
                    1 * 16 + 3: if (dut.core.memory[1].cells.column[3].low_block.CEA === 1'b1) begin
                        upset_address = {dut.core.memory[1].cells.column[3].low_block.ADA13,
                                         dut.core.memory[1].cells.column[3].low_block.ADA12,
                                         dut.core.memory[1].cells.column[3].low_block.ADA11,
                                         dut.core.memory[1].cells.column[3].low_block.ADA10,
                                         dut.core.memory[1].cells.column[3].low_block.ADA9,
                                         dut.core.memory[1].cells.column[3].low_block.ADA8,
                                         dut.core.memory[1].cells.column[3].low_block.ADA7,
                                         dut.core.memory[1].cells.column[3].low_block.ADA6,
                                         dut.core.memory[1].cells.column[3].low_block.ADA5};
                        @(posedge dut.core_clk);
                        #1;
                        dut.core.memory[1].cells.column[3].low_block.memory[upset_address] =
                            dut.core.memory[1].cells.column[3].low_block.memory[upset_address] ^ flips;
                        upset_header = {dut.core.memory[1].cells.column[0].high_block.memory[upset_address][27:0],
                                        dut.core.memory[1].cells.column[0].low_block.memory[upset_address]};
                        waited = -1;
                    end
                    4 * 16 + 6: if (dut.core.memory[4].cells.column[6].low_block.CEA === 1'b1) begin
                        upset_address = {dut.core.memory[4].cells.column[6].low_block.ADA13,
                                         dut.core.memory[4].cells.column[6].low_block.ADA12,
                                         dut.core.memory[4].cells.column[6].low_block.ADA11,
                                         dut.core.memory[4].cells.column[6].low_block.ADA10,
                                         dut.core.memory[4].cells.column[6].low_block.ADA9,
                                         dut.core.memory[4].cells.column[6].low_block.ADA8,
                                         dut.core.memory[4].cells.column[6].low_block.ADA7,
                                         dut.core.memory[4].cells.column[6].low_block.ADA6,
                                         dut.core.memory[4].cells.column[6].low_block.ADA5};
                        @(posedge dut.core_clk);
                        #1;
                        dut.core.memory[4].cells.column[6].low_block.memory[upset_address] =
                            dut.core.memory[4].cells.column[6].low_block.memory[upset_address] ^ flips;
                        upset_header = {dut.core.memory[4].cells.column[0].high_block.memory[upset_address][27:0],
                                        dut.core.memory[4].cells.column[0].low_block.memory[upset_address]};
                        waited = -1;
                    end
                    default: begin
                        check(0, "no upset site for this bank and word");
                        waited = -1;
                    end
                endcase
            end
            check(waited < 0, "no cell written into the upset column");
        end
    endtask

    // ORDER FAULT
    // A read forced into bank 0 one cycle after a bank write, so column 0
    // is read a cycle before it is written. The order checker must report it.
    // Icarus forces only static variables, so the address is kept here.
    reg [8:0] order_fault_address;

    task automatic plant_order_fault;
        begin
            @(posedge dut.core.memory[0].cells.write_valid);
            @(negedge dut.core_clk);
            order_fault_address = dut.core.memory[0].cells.write_address;
            @(negedge dut.core_clk);
            force dut.core.memory[0].cells.read_address = order_fault_address;
            force dut.core.memory[0].cells.read_enable = 1'b1;
            @(negedge dut.core_clk);
            release dut.core.memory[0].cells.read_address;
            release dut.core.memory[0].cells.read_enable;
            $display("INFO %0s: order fault planted at bank 0 address %0d", test, order_fault_address);
        end
    endtask

    // ECC CASE
    // One stored word with one flipped bit and another with two, in
    // different banks, then the counters, last addresses and interrupt bits.
    localparam [15:0] REG_ECC_CORRECTED = 16'h0140;          // + 2 * bank, uncorrectable at + 1
    localparam [15:0] REG_ECC_LAST_CORRECTED = 16'h014C;
    localparam [15:0] REG_ECC_LAST_UNCORRECTABLE = 16'h014D;

    task automatic ecc_case;
        integer bank_number;
        reg [31:0] corrected_count, uncorrectable_count;
        begin
            host.write_word(REG_INT_ENABLE, 32'h0000_0006);
            host.read_word(REG_INT_STATUS, value);
            check(value[2:1] == 2'b00, "ECC interrupt bits set before any error");
            check(irq_n === 1'b1 && alarm === 1'b0, "interrupt or alarm asserted before any error");

            traffic(0.25, 8'hFF, 4);
            fabric.start;
            #5000;
            plant_upset(1, 3, 36'h0_0000_0020);
            single_header = upset_header;
            single_pointer = {3'd1, upset_address};
            single_word = 3;
            single_planted = 1'b1;
            plant_upset(4, 6, 36'h0_0002_0004);
            double_header = upset_header;
            double_pointer = {3'd4, upset_address};
            double_word = 6;
            double_planted = 1'b1;
            $display("INFO %0s: one bit flipped in word 3 of pointer %03x (serial %0d), two in word 6 of pointer %03x (serial %0d)",
                     test, single_pointer, single_header[30:0], double_pointer, double_header[30:0]);
            #20000 drain(2.0e6);

            check(single_arrivals == 1, "cell with a corrected word not delivered once");
            check(double_arrivals == 1, "cell with an uncorrectable word not delivered once");

            // counters per bank
            for (bank_number = 0; bank_number < 6; bank_number = bank_number + 1) begin
                host.read_word(REG_ECC_CORRECTED + 2 * bank_number, corrected_count);
                host.read_word(REG_ECC_CORRECTED + 2 * bank_number + 1, uncorrectable_count);
                $display("INFO %0s: bank %0d: %0d corrected, %0d uncorrectable", test, bank_number,
                         corrected_count, uncorrectable_count);
                check(corrected_count == (bank_number == 1 ? 1 : 0), "corrected word count of a bank");
                check(uncorrectable_count == (bank_number == 4 ? 1 : 0), "uncorrectable word count of a bank");
            end

            // last addresses, pointer and word number, bit 31 set with each new address
            host.read_word(REG_ECC_LAST_CORRECTED, value);
            $display("INFO %0s: ECC_LAST_CORRECTED %08x", test, value);
            check(value[31] && value[15:0] == {single_pointer, 4'd3}, "last corrected address");
            host.read_word(REG_ECC_LAST_UNCORRECTABLE, value);
            $display("INFO %0s: ECC_LAST_UNCORRECTABLE %08x", test, value);
            check(value[31] && value[15:0] == {double_pointer, 4'd6}, "last uncorrectable address");

            // interrupt bits, irq_n and alarm, then cleared by writing one
            host.read_word(REG_INT_STATUS, value);
            $display("INFO %0s: INT_STATUS %08x, irq_n %b, alarm %b", test, value, irq_n, alarm);
            check(value[1] && value[2], "ECC interrupt bits not set");
            check(irq_n === 1'b0, "irq_n not low with the ECC interrupts enabled");
            check(alarm === 1'b1, "alarm not high after an uncorrectable word");
            host.write_word(REG_INT_STATUS, 32'h0000_0006);
            host.read_word(REG_INT_STATUS, value);
            check(value[2:1] == 2'b00 && irq_n === 1'b1 && alarm === 1'b0,
                  "ECC interrupt, irq_n or alarm not cleared by writing one");
            host.write_word(REG_ECC_LAST_CORRECTED, 32'h8000_0000);
            host.read_word(REG_ECC_LAST_CORRECTED, value);
            check(!value[31] && value[15:0] == {single_pointer, 4'd3}, "bit 31 of the last corrected address not cleared alone");
        end
    endtask

    // PLANE UP AT THE PINS
    // Edges of plane_up, core resets and the first training time of each
    // plane, which bounds a rejoin.
    integer up_falls [0:3];
    integer up_rises [0:3];
    real    up_fell_at [0:3];
    real    up_rose_at [0:3];
    real    bringup_ns [0:3];
    reg [3:0] up_last = 4'd0;
    integer core_resets = 0;
    integer u;

    initial
        for (u = 0; u < 4; u = u + 1) begin
            up_falls[u] = 0;
            up_rises[u] = 0;
            up_fell_at[u] = 0.0;
            up_rose_at[u] = 0.0;
            bringup_ns[u] = 0.0;
        end

    always @(plane_up) begin
        for (u = 0; u < 4; u = u + 1) begin
            if (up_last[u] === 1'b1 && plane_up[u] !== 1'b1) begin
                up_falls[u] = up_falls[u] + 1;
                up_fell_at[u] = $realtime;
            end
            if (up_last[u] !== 1'b1 && plane_up[u] === 1'b1) begin
                up_rises[u] = up_rises[u] + 1;
                up_rose_at[u] = $realtime;
                if (bringup_ns[u] == 0.0)
                    bringup_ns[u] = $realtime - 1000.0;
            end
        end
        up_last = plane_up;
    end

    always @(posedge dut.core_rst)
        core_resets = core_resets + 1;

    // PLANE STATUS AND COUNTERS OVER THE HOST PORT
    integer down_timeout_us = 3;

    task automatic plane_status;
        input integer plane;
        output [7:0] status;
        begin
            host.read_word(REG_PLANE_STATUS, value);
            status = value[8 * plane +: 8];
        end
    endtask

    // passed, timeout, excluded, late, duplicate, overrun, relearn, lossless loss
    task automatic reorder_counters;
        output [8*32-1:0] counts;
        begin
            host.read_word(REG_SKIP_PASSED, value);
            counts[0 +: 32] = value;
            host.read_word(REG_SKIP_TIMEOUT, value);
            counts[32 +: 32] = value;
            host.read_word(REG_SKIP_EXCLUDED, value);
            counts[64 +: 32] = value;
            host.read_word(REG_LATE, value);
            counts[96 +: 32] = value;
            host.read_word(REG_DUPLICATE, value);
            counts[128 +: 32] = value;
            host.read_word(REG_OVERRUN, value);
            counts[160 +: 32] = value;
            host.read_word(REG_RELEARN, value);
            counts[192 +: 32] = value;
            host.read_word(REG_LOSSLESS_LOSS, value);
            counts[224 +: 32] = value;
        end
    endtask

    function automatic [31:0] counter_delta;
        input [8*32-1:0] later;
        input [8*32-1:0] earlier;
        input integer index;
        counter_delta = later[32 * index +: 32] - earlier[32 * index +: 32];
    endfunction

    // REJOIN
    // A plane has rejoined when plane_up and the fabric's view of its pause
    // frames have both held for 5 us, longer than a loss of lock takes. The
    // limit is twice the plane's own first training in this run.
    task automatic wait_rejoin;
        input integer plane;
        input real from_ns;
        output real rejoined_ns;
        real limit_ns;
        real steady;
        begin
            limit_ns = 2.0 * bringup_ns[plane];
            steady = -1.0;
            while ($realtime - from_ns < limit_ns + 5000.0 &&
                   (steady < 0.0 || $realtime - steady < 5000.0)) begin
                #100;
                if (plane_up[plane] === 1'b1 && taking[plane])
                    steady = steady < 0.0 ? $realtime : steady;
                else
                    steady = -1.0;
            end
            rejoined_ns = up_rose_at[plane];
            check(steady >= 0.0 && $realtime - steady >= 5000.0, "plane did not rejoin");
            check(rejoined_ns - from_ns <= limit_ns, "rejoin took longer than twice the first training");
            $display("INFO %0s: plane %0d up again %0.1f us after its clock returned or its reset ended, limit %0.1f us",
                     test, plane, (rejoined_ns - from_ns) / 1000.0, limit_ns / 1000.0);
        end
    endtask

    task automatic clock_off;
        input integer plane;
        case (plane)
            0: fabric.plane0.stop_clock;
            1: fabric.plane1.stop_clock;
            2: fabric.plane2.stop_clock;
            default: fabric.plane3.stop_clock;
        endcase
    endtask

    task automatic clock_on;
        input integer plane;
        case (plane)
            0: fabric.plane0.start_clock(0.37);
            1: fabric.plane1.start_clock(0.37);
            2: fabric.plane2.start_clock(0.37);
            default: fabric.plane3.start_clock(0.37);
        endcase
    endtask

    // OPEN GAP
    // Wait until a cell of the context on this plane has not yet left the
    // pins while the next number left another plane at least 200 ns ago, so
    // core holds that next number and waits on this plane's one.
    integer gap_context;
    reg [15:0] gap_seq;
    reg     gap_found;

    task automatic wait_gap;
        input integer plane;
        input integer ctx;
        integer first;
        integer serial;
        integer later;
        reg [63:0] header;
        real started;
        begin
            gap_found = 1'b0;
            started = $realtime;
            while (!gap_found && $realtime - started < 100000.0) begin
                #20;
                first = board.serial_high > 256 ? board.serial_high - 256 : 0;
                for (serial = first; serial < board.serial_high && !gap_found; serial = serial + 1) begin
                    header = board.header_of[serial];
                    if (board.state[serial] == 3'd1 && board.plane_of[serial] == plane &&
                        header[58:56] * 32 + header[63:59] == ctx)
                        for (later = first; later < board.serial_high && !gap_found; later = later + 1)
                            if (board.state[later] == 3'd2 && board.header_of[later][63:56] == header[63:56] &&
                                board.header_of[later][55:40] == header[55:40] + 16'd1 &&
                                $realtime - board.sent_at[later] >= 200.0) begin
                                gap_found = 1'b1;
                                gap_context = ctx;
                                gap_seq = header[55:40];
                            end
                end
            end
            check(gap_found, "no gap open on the plane's number before the stop");
            $display("INFO %0s: plane %0d has not sent seq %0d of context %0d, the next number is in core",
                     test, plane, gap_seq, ctx);
        end
    endtask

    // A lossless cell in the frame the plane is building, so that the stop
    // loses it and the contexts must skip its number
    task automatic wait_in_flight;
        input integer plane;
        reg        busy;
        reg [63:0] header;
        integer    position;
        reg        found;
        real       started;
        begin
            found = 1'b0;
            started = $realtime;
            while (!found && $realtime - started < 100000.0) begin
                #5;
                case (plane)
                    0: begin busy = fabric.plane0.frame_cell; position = fabric.plane0.position; header = fabric.plane0.frame_header; end
                    1: begin busy = fabric.plane1.frame_cell; position = fabric.plane1.position; header = fabric.plane1.frame_header; end
                    2: begin busy = fabric.plane2.frame_cell; position = fabric.plane2.position; header = fabric.plane2.frame_header; end
                    default: begin busy = fabric.plane3.frame_cell; position = fabric.plane3.position; header = fabric.plane3.frame_header; end
                endcase
                found = busy && position >= 8 && position <= 30 && lossless_classes[header[58:56]];
            end
            check(found, "no lossless cell in flight on the plane to stop");
            $display("INFO %0s: plane %0d stops with seq %0d of source %0d, class %0d in flight", test, plane,
                     header[55:40], header[63:59], header[58:56]);
        end
    endtask

    // Time from the stop until the number after the gap reached the line;
    // negative if it never did, or the gap number itself was delivered.
    task automatic gap_closed_after;
        input real stopped_ns;
        output real after_ns;
        integer serial;
        reg [63:0] header;
        begin
            after_ns = -1.0;
            for (serial = 0; serial < board.serial_high; serial = serial + 1)
                if (board.state[serial] != 3'd0) begin
                    header = board.header_of[serial];
                    if (header[58:56] * 32 + header[63:59] == gap_context) begin
                        if (header[55:40] == gap_seq && board.delivered[serial]) begin
                            check(0, "the number the plane held at its stop was delivered");
                        end else if (header[55:40] == gap_seq + 16'd1) begin
                            if (board.delivered[serial])
                                after_ns = board.delivered_at[serial] - stopped_ns;
                            else
                                check(0, "the number after the gap was never delivered");
                        end
                    end
                end
        end
    endtask

    // CLOCK STOP
    // Stop a plane's forwarded clock for hold_ns in mid-traffic and let it
    // rejoin. With long set, the stop outlasts detection and the plane-down
    // timeout and the plane must read as excluded before the clock returns.
    // With gap set, the clock stops only once core waits for one of its numbers.
    real stop_at;
    real gap_after;

    // A cell whose last bit left the pins more than this before a stop or
    // reset is taken as committed to the crossing FIFO, so it must not be lost
    real stop_margin = 500.0;

    task automatic clock_stop_case;
        input integer plane;
        input real hold_ns;
        input long;
        input gap;
        input integer gap_ctx;
        reg [7:0] at_start, at_middle, at_end;
        integer falls, rises, resets;
        real restart_at;
        real rejoined;
        real excluded_by;
        begin
            plane_status(plane, at_start);
            check(at_start[1] && !at_start[2], "plane not up and included before its clock stops");
            host.write_word(REG_INT_STATUS, (32'd1 << (8 + plane)) | (32'd1 << (12 + plane)));
            if (gap)
                wait_gap(plane, gap_ctx);
            else
                wait_in_flight(plane);
            falls = up_falls[plane];
            rises = up_rises[plane];
            resets = core_resets;
            stop_at = $realtime;
            clock_off(plane);

            // seen down within 0.5 us
            while (plane_up[plane] === 1'b1 && $realtime - stop_at < 2000.0)
                #10;
            check(up_falls[plane] == falls + 1 && up_fell_at[plane] - stop_at <= 500.0,
                  "plane not seen down within 0.5 us of its clock stop");
            $display("INFO %0s: plane %0d clock stopped at %0.3f us, down after %0.1f ns",
                     test, plane, stop_at / 1000.0, up_fell_at[plane] - stop_at);
            // out of the spray once its pause frames stop: detection, one
            // pause frame and the fabric's 400 ns
            while (taking[plane] && $realtime - stop_at < 1200.0)
                #10;
            check(!taking[plane], "valid pause frames still reach the fabric 1.2 us after the clock stop");
            if (plane % 2 == 1) begin
                host.read_word(REG_CLOCK_STATUS, value);
                check(value[plane == 1 ? 2 : 3] == 1'b0, "plane PLL reads locked with its clock stopped");
            end

            // excluded after detection and the plane-down timeout
            if (long) begin
                excluded_by = stop_at + 500.0 + 1000.0 * down_timeout_us + 100.0;
                if ($realtime < excluded_by - 900.0)
                    #(excluded_by - 900.0 - $realtime);
                plane_status(plane, at_middle);
                check(!at_middle[1] && at_middle[2], "plane not down and excluded after the plane-down timeout");
                if (plane % 2 == 0)
                    check(at_middle[0] == at_start[0], "divider plane lock flag changed while its clock is stopped");
                check(at_middle[5:4] == at_start[5:4] + 2'd1, "epoch not raised by one while the plane is down");
            end

            if ($realtime < stop_at + hold_ns)
                #(stop_at + hold_ns - $realtime);
            restart_at = $realtime;
            clock_on(plane);

            // the silence or PLL reset holds until the clock is back; a host
            // read starting in the first core cycle after it must find the
            // plane down, since it has to retrain first
            check(dut.rx_rst[plane] === 1'b1, "receiver not in reset when its clock returns");
            while (dut.rx_rst[plane] !== 1'b0 && $realtime - restart_at < 50000.0)
                #1;
            @(posedge dut.core_clk);
            host.read_word(REG_PLANE_STATUS, value);
            check(!value[8 * plane + 1], "plane up in the first host read after its receiver reset ended");
            wait_rejoin(plane, restart_at, rejoined);
            board.excuse(plane, stop_at - stop_margin, rejoined);

            plane_status(plane, at_end);
            check(at_end[1] && !at_end[2] && at_end[0], "plane not locked, up and included after it rejoined");
            check(at_end[5:4] == at_start[5:4] + 2'd1, "epoch not raised by exactly one for the stop");
            check(up_falls[plane] == falls + 1 && up_rises[plane] == rises + 1,
                  "plane_up did not fall and rise exactly once for the stop");
            check(core_resets == resets, "a core reset came with the plane stop");
            host.read_word(REG_INT_STATUS, value);
            check(value[8 + plane] && value[12 + plane], "plane down and up interrupt bits not set");
            if (plane % 2 == 1) begin
                host.read_word(REG_CLOCK_STATUS, value);
                check(value[plane == 1 ? 2 : 3] == 1'b1, "plane PLL not locked after the rejoin");
            end
            if (gap)
                gap_closed_after(stop_at, gap_after);
            host.read_word(REG_PLANE_ERROR + 8 * plane + 4, value);
            $display("INFO %0s: plane %0d status %02x before, %02x after, %0d cells dropped in its handshakes so far",
                     test, plane, at_start, at_end, value);
        end
    endtask

    // Missing lossless numbers resolved against the skip counters
    task automatic check_skips;
        integer skipped;
        reg [31:0] passed, timed;
        begin
            board.count_skipped_lossless(skipped);
            host.read_word(REG_SKIP_PASSED, passed);
            host.read_word(REG_SKIP_TIMEOUT, timed);
            $display("INFO %0s: %0d lossless numbers skipped, counters: %0d passed, %0d timed out",
                     test, skipped, passed, timed);
            check(passed + timed >= skipped, "fewer skips counted than lossless numbers skipped");
        end
    endtask

    // CORE RESET
    // The soft reset in two halves, so that a clock stop can fall between
    // them. The host's own write ends the reset before CS_N rises, and CS_N
    // must then stay high for 100 ns, so the first transaction after it is
    // the earliest the port timing allows. It writes P, which the admission
    // unit keeps through the reset.
    real core_reset_from;
    reg [31:0] late_kept;
    reg [31:0] pool_size_kept;              // P before the reset, which admission keeps
    reg        refusal_seen = 1'b0;         // a configuration write refused since the flag's clear

    always @(posedge dut.core_clk)
        if (dut.core.config_refused === 1'b1)
            refusal_seen <= 1'b1;
    real core_reset_released;

    always @(negedge dut.core_rst)
        core_reset_released = $realtime;

    task automatic core_reset_begin;
        begin
            core_reset_from = $realtime;
            host.read_word(REG_LATE, late_kept);
            host.read_word(REG_P, pool_size_kept);
            board.core_reset;
            host.write_word(REG_SOFT_RESET, 32'h0000_0010);
            while (dut.core_rst !== 1'b1)
                @(posedge dut.core_clk);
        end
    endtask

    task automatic core_reset_end;
        begin
            host.write_word(REG_SOFT_RESET, 32'd0);
            check(dut.core_rst === 1'b0, "core still in reset after the soft reset bit cleared");
            $display("INFO %0s: first host transaction %0.1f ns after the core reset ended",
                     test, $realtime - core_reset_released);
            refusal_seen = 1'b0;
            host.write_word(REG_P, 32'd2392);
            host.read_word(REG_P, value);
            $display("INFO %0s: P kept through the core reset %0d, after the write of 2392 reads %0d, pending %0d, refused %0d",
                     test, pool_size_kept[11:0], value[11:0], value[31], refusal_seen);
            // Admission keeps G, H and P through the reset, so the write is judged against them: a
            // fall applies in its hold, a rise applies when it fits the empty memory or stays
            // pending, and a value that breaks the sum with the kept G and H is refused.
            if (refusal_seen)
                check(value[11:0] == pool_size_kept[11:0] && !value[31], "refused P write changed P");
            else if (pool_size_kept[11:0] >= 12'd2392)
                check(value[11:0] == 12'd2392 && !value[31], "P written just after a core reset not in force");
            else
                check((value[11:0] == 12'd2392 && !value[31]) || (value[11:0] == pool_size_kept[11:0] && value[31]),
                      "P written just after a core reset neither in force nor pending over the kept P");
            host.read_word(REG_LATE, value);
            check(value == late_kept, "late counter changed through a core reset");
            host.write_word(REG_P, 32'd2400);
            board.excuse(4, core_reset_from - 500000.0, $realtime + 3000.0);
        end
    endtask

    // CHOSEN NUMBERS
    // Cells with chosen numbers on chosen planes. Kind 0 must reach the line,
    // kind 1 must be discarded, kind 2 belongs to a restarted source and may
    // be discarded until the context has learned the new numbers.
    localparam integer CHOSEN = 128;
    integer chosen = 0;
    integer chosen_serial [0:CHOSEN-1];
    integer chosen_kind [0:CHOSEN-1];

    task automatic send_chosen;
        input integer plane;
        input integer ctx;
        input integer seq;
        input integer kind;
        begin
            chosen_serial[chosen] = fabric.serial;
            chosen_kind[chosen] = kind;
            chosen = chosen + 1;
            fabric.inject(plane, ctx, seq[15:0], kind != 1);
        end
    endtask

    // Cells of the restarted source that reach core while the flush runs are
    // placed by the window rules and discarded, and the planes may reorder
    // them, so only cells sent 2 us after the first delivered one must arrive
    integer restart_discarded;
    integer restart_delivered;

    task automatic check_chosen;
        integer k;
        integer serial;
        real relearned;
        begin
            restart_discarded = 0;
            restart_delivered = 0;
            relearned = 1.0e12;
            for (k = 0; k < chosen; k = k + 1) begin
                serial = chosen_serial[k];
                if (chosen_kind[k] == 0 && !board.delivered[serial])
                    check(0, "a cell with a chosen number inside the window was not delivered");
                if (chosen_kind[k] == 2 && board.delivered[serial] && board.sent_at[serial] < relearned)
                    relearned = board.sent_at[serial];
            end
            for (k = 0; k < chosen; k = k + 1) begin
                serial = chosen_serial[k];
                if (chosen_kind[k] == 2) begin
                    if (board.delivered[serial]) begin
                        restart_delivered = restart_delivered + 1;
                    end else begin
                        restart_discarded = restart_discarded + 1;
                        check(board.sent_at[serial] < relearned + 2000.0,
                              "a restarted stream lost a cell after it had been learned");
                    end
                end
            end
            $display("INFO %0s: restarted source: %0d cells discarded, %0d delivered", test,
                     restart_discarded, restart_delivered);
            check(restart_discarded > 0 && restart_delivered > 0, "restarted source not both discarded and relearned");
        end
    endtask

    reg [8*32-1:0] counts_before, counts_after;
    integer resets_before;
    real    restart_at, rejoined_at;
    reg [7:0] status_before, status_after;

    // At 0.2 cells/us a context takes several numbers to pass a lost number
    // on every live plane, so the gap timer usually skips it first
    task automatic show_stop_skips;
        $display("INFO %0s: skips over the stop: %0d passed, %0d timed out, %0d through the excluded plane",
                 test, counter_delta(counts_after, counts_before, 0), counter_delta(counts_after, counts_before, 1),
                 counter_delta(counts_after, counts_before, 2));
    endtask

    // DISCARD CASE
    // Context 84 (source 20, lossy class 2) and context 181 (source 21,
    // lossless class 5) carry only chosen numbers, beside light traffic.
    localparam integer LOSSY_CONTEXT = 2 * 32 + 20;
    localparam integer LOSSLESS_CONTEXT = 5 * 32 + 21;

    task automatic discard_case;
        integer k;
        begin
            traffic(0.15, 8'hFF, 4);
            fabric.start;
            #10000 host.write_word(REG_INT_STATUS, 32'h0000_0001);
            check(alarm === 1'b0, "alarm before any lossless loss");
            reorder_counters(counts_before);

            // learn 100 and 200, then release through 110 and 210
            for (k = 0; k < 10; k = k + 1) begin
                send_chosen(0, LOSSY_CONTEXT, 100 + k, 0);
                send_chosen(1, LOSSLESS_CONTEXT, 200 + k, 0);
            end
            #9000 send_chosen(0, LOSSY_CONTEXT, 110, 0);
            send_chosen(1, LOSSLESS_CONTEXT, 210, 0);

            // late
            #3000 send_chosen(2, LOSSY_CONTEXT, 105, 1);
            send_chosen(3, LOSSLESS_CONTEXT, 205, 1);
            #1500 send_chosen(0, LOSSY_CONTEXT, 111, 0);
            send_chosen(1, LOSSLESS_CONTEXT, 211, 0);

            // duplicate of a number held behind a gap
            #2000 send_chosen(0, LOSSY_CONTEXT, 113, 0);
            send_chosen(1, LOSSLESS_CONTEXT, 213, 0);
            #1000 send_chosen(2, LOSSY_CONTEXT, 113, 1);
            send_chosen(2, LOSSLESS_CONTEXT, 213, 1);
            #1000 send_chosen(3, LOSSY_CONTEXT, 112, 0);
            send_chosen(3, LOSSLESS_CONTEXT, 212, 0);

            // beyond the window, and the edges at 128, 32767 and 32768
            #2000 send_chosen(1, LOSSY_CONTEXT, 114 + 200, 1);
            send_chosen(0, LOSSLESS_CONTEXT, 214 + 150, 1);
            send_chosen(2, LOSSY_CONTEXT, 114 + 128, 1);
            send_chosen(3, LOSSY_CONTEXT, 114 + 32767, 1);
            send_chosen(3, LOSSY_CONTEXT, 114 + 32768, 1);
            #1500 send_chosen(0, LOSSY_CONTEXT, 114, 0);
            send_chosen(1, LOSSLESS_CONTEXT, 214, 0);

            // held cells behind gaps, then the source restarts at 6000
            #2000 send_chosen(0, LOSSY_CONTEXT, 116, 0);
            send_chosen(0, LOSSY_CONTEXT, 118, 0);
            send_chosen(0, LOSSY_CONTEXT, 120, 0);
            #500;
            for (k = 0; k < 35; k = k + 1)
                #400 send_chosen(1 + k % 3, LOSSY_CONTEXT, 6000 + k, 2);
            #8000 reorder_counters(counts_after);

            host.read_word(REG_INT_STATUS, value);
            check(value[0] && alarm === 1'b1, "lossless loss interrupt or alarm not raised by lossless discards");
            board.expected_lossless_loss = 2;
            drain(2.0e6);
            check_chosen;
            $display("INFO %0s: discards over the case: %0d late, %0d duplicate, %0d beyond, %0d relearns, %0d lossless",
                     test, counter_delta(counts_after, counts_before, 3), counter_delta(counts_after, counts_before, 4),
                     counter_delta(counts_after, counts_before, 5), counter_delta(counts_after, counts_before, 6),
                     counter_delta(counts_after, counts_before, 7));
            check(counter_delta(counts_after, counts_before, 3) == 3, "late count");
            check(counter_delta(counts_after, counts_before, 4) == 2, "duplicate count");
            check(counter_delta(counts_after, counts_before, 5) == 4 + restart_discarded, "beyond-window count");
            check(counter_delta(counts_after, counts_before, 6) == 1, "stray relearn count");
            check(counter_delta(counts_after, counts_before, 7) == 2, "lossless loss count");
        end
    endtask

    // RESET CASES
    // Each reset alone in mid-traffic. A soft reset ends with the host's own
    // write, so the next transaction can start only once CS_N has been high
    // for 100 ns. The PLL lock losses and the board reset are not ended by
    // the host, and a transaction starts in the first core cycle after each.
    task automatic wait_rx_released;
        input  integer plane;
        input  real    limit;
        output reg     released;
        real start, quiet;
        begin
            start = $realtime;
            quiet = $realtime;
            released = 1'b0;
            while (!released && $realtime - start < limit + 500.0) begin
                #10;
                if (dut.rx_rst[plane] !== 1'b0)
                    quiet = $realtime;
                else if ($realtime - quiet >= 500.0 && quiet - start <= limit)
                    released = 1'b1;
            end
        end
    endtask

    task automatic rx_reset_case;
        input integer plane;
        integer falls, rises, resets;
        real from;
        real rejoined;
        reg released;
        begin
            plane_status(plane, status_before);
            host.write_word(REG_INT_STATUS, (32'd1 << (8 + plane)) | (32'd1 << (12 + plane)));
            falls = up_falls[plane];
            rises = up_rises[plane];
            resets = core_resets;
            from = $realtime;
            host.write_word(REG_SOFT_RESET, 32'd1 << plane);
            #1000 host.write_word(REG_SOFT_RESET, 32'd0);
            // A divider plane's receiver held this long goes through a clock
            // restart after the bit clears, so its reset may come back once.
            wait_rx_released(plane, 1500.0, released);
            check(released, "rx reset not released for good 1.5 us after its soft reset bit cleared");
            plane_status(plane, status_after);
            check(status_after[1:0] == 2'b00, "plane locked or up in the first transaction after its rx reset");
            wait_rejoin(plane, from + 1000.0, rejoined);
            board.excuse(plane, from + 1500.0 - stop_margin, rejoined);
            plane_status(plane, status_after);
            check(status_after[1:0] == 2'b11 && !status_after[2], "plane not locked, up and included after its rx reset");
            check(status_after[5:4] == status_before[5:4] + 2'd1, "epoch not raised by one for an rx reset");
            check(up_falls[plane] == falls + 1 && up_rises[plane] == rises + 1,
                  "plane_up did not fall and rise exactly once for an rx reset");
            check(core_resets == resets, "a core reset came with an rx reset");
            host.read_word(REG_INT_STATUS, value);
            check(value[8 + plane] && value[12 + plane], "plane down and up interrupt bits not set by an rx reset");
        end
    endtask

    // Force the lock output of a PLL low for a microsecond
    task automatic tx_lock_loss;
        begin
            host.write_word(REG_INT_STATUS, 32'h0000_00C0);
            board.tx_reset;
            board.quiet_pause($realtime + 5000.0);
            line_receiver.allow_break($realtime + 5000.0);
            force dut.clocks.tx_pll.LOCK = 1'b0;
            #1000 release dut.clocks.tx_pll.LOCK;
            @(negedge dut.tx_rst);
            @(posedge dut.core_clk);
            host.read_word(REG_INT_STATUS, value);
            check(value[6] && value[7], "PLL lock and line-up interrupt bits not set by a tx PLL lock loss");
            host.read_word(REG_CLOCK_STATUS, value);
            check(value[1:0] == 2'b11, "core and tx PLLs not locked after the tx PLL relocked");
            #3000 board.quiet_pause($realtime);
        end
    endtask

    // The register block is reset with the datapath, so the run totals of
    // the boundary recorder start again with the host counters.
    always @(posedge dut.core_register_rst) begin
        recorder.total_drop = 0;
        recorder.total_lossless_loss = 0;
        recorder.total_late = 0;
        recorder.total_duplicate = 0;
        recorder.total_overrun = 0;
        recorder.total_skip_passed = 0;
        recorder.total_skip_timeout = 0;
        recorder.total_relearn = 0;
    end

    task automatic core_lock_loss;
        real from;
        begin
            from = $realtime;
            board.core_reset;
            force dut.clocks.core_pll.LOCK = 1'b0;
            #1000 release dut.clocks.core_pll.LOCK;
            @(negedge dut.core_register_rst);
            host.read_word(REG_ID, value);
            check(value == 32'h4649_4331, "host read in the first cycle after a core PLL lock loss");
            host.read_word(REG_P, value);
            check(value[11:0] == 12'd2400, "P not at its reset value after a core PLL lock loss");
            board.excuse(4, from - 500000.0, $realtime + 3000.0);
        end
    endtask

    task automatic board_reset_case;
        real from;
        integer p;
        begin
            from = $realtime;
            board.core_reset;
            board.tx_reset;
            board.quiet_pause(1.0e12);
            line_receiver.allow_break(1.0e12);
            rst_n = 1'b0;
            #1000 rst_n = 1'b1;
            @(negedge dut.core_register_rst);
            host.read_word(REG_ID, value);
            check(value == 32'h4649_4331, "host read in the first cycle after a board reset in mid-traffic");
            wait_for_planes(4'hF, 3.0e6);
            board.quiet_pause($realtime);
            line_receiver.allow_break($realtime);
            for (p = 0; p < 4; p = p + 1)
                board.excuse(p, from - 2000.0, $realtime);
            board.excuse(4, from - 500000.0, $realtime + 3000.0);
        end
    endtask

    task automatic resets_case;
        integer p;
        begin
            traffic(0.2, 8'hFF, 4);
            fabric.start;
            for (p = 0; p < 4; p = p + 1)
                #10000 rx_reset_case(p);

            #10000 resets_before = core_resets;
            core_reset_begin;
            #1000 core_reset_end;
            check(core_resets == resets_before + 1, "core soft reset not seen once");

            // tx soft reset, then the line-up interrupt
            #10000 host.write_word(REG_INT_STATUS, 32'h0000_0080);
            soft_reset(6'b100000, 1000.0);
            host.read_word(REG_INT_STATUS, value);
            check(value[7], "line-up interrupt bit not set by a tx reset");

            #10000 tx_lock_loss;
            #10000 core_lock_loss;
            #10000 board_reset_case;
            #10000 drain(2.0e6);
        end
    endtask

    // CORE RESET AFTER A BANK READ
    // The core PLL loses lock half a cycle after a bank read is issued, so
    // core_rst is asserted at the next edge while the read enable is still
    // high. The read is found by watching the enables and not by time,
    // because the oscillator offset and the traffic move every departure.
    integer read_reset_bank = -1;
    real    read_reset_at;

    task automatic read_reset_case;
        integer waited;
        integer k;
        begin
            traffic(0.2, 8'hFF, 4);
            fabric.start;
            #20000 waited = 0;
            @(negedge dut.core_clk);
            while (dut.core.bank_read_enable == 6'd0 && waited < 100000) begin
                @(negedge dut.core_clk);
                waited = waited + 1;
            end
            for (k = 0; k < 6; k = k + 1)
                if (dut.core.bank_read_enable[k])
                    read_reset_bank = k;
            read_reset_at = $realtime;
            check(read_reset_bank >= 0 && dut.core_rst === 1'b0, "no bank read outside a reset to place the core reset after");

            fork
                core_lock_loss;
                begin
                    #0.1 check(dut.core_rst === 1'b1, "core reset not asserted in the cycle of the bank read");
                    $display("INFO %0s: core PLL lock lost at %0.3f us, half a cycle after a bank read of bank %0d was issued",
                             test, read_reset_at / 1000.0, read_reset_bank);
                end
            join

            #10000 drain(2.0e6);
        end
    endtask


    // STOP WHILE WAITING FOR A TARGET
    // Every class lossy with a reserve of 384 cells and no pool or headroom,
    // so the reserves fill the memory exactly. With the fabric at full rate
    // the free lists run dry, and a plane whose arrival would be admitted
    // waits for a target. Its clock stops in the first cycle of such a wait.
    // Core must still take that cell before the plane's handshake completes.
    integer   wait_plane;
    reg [63:0] wait_key;                      // source, class and number of the waiting cell
    reg       wait_admitted;
    real      wait_taken_at;

    task automatic stoptarget_case;
        integer c;
        integer p;
        real started;
        real restart;
        real rejoined;
        integer serial;
        reg [63:0] header;
        reg found;
        begin
            for (c = 4; c < 8; c = c + 1)
                host.write_word(REG_H + c, 32'd0);
            host.write_word(REG_P, 32'd0);
            for (c = 0; c < 8; c = c + 1) begin
                configure_class(c, 0, 0, 1);
                host.write_word(REG_G + c, 32'd384);
            end
            host.read_word(16'h0039, value);
            check(value == 32'd0, "a reserve of 384 cells still pending");

            traffic(0.5, 8'hFF, 4);
            fabric.start;
            resets_before = core_resets;
            started = $realtime;
            wait_plane = -1;
            while (wait_plane < 0 && $realtime - started < 800000.0) begin
                @(posedge dut.core_clk);
                #0.1;
                for (p = 0; p < 4; p = p + 1)
                    if (wait_plane < 0 && dut.core.arrival_valid[p] && !dut.core.arrival_taken[p] &&
                        !dut.core.target_valid[p])
                        wait_plane = p;
            end
            check(wait_plane >= 0, "no plane waited for a target with the memory full");
            if (wait_plane >= 0) begin
                wait_key = {dut.core.arrival_source[5 * wait_plane +: 5], dut.core.arrival_class[3 * wait_plane +: 3],
                            dut.core.arrival_seq[16 * wait_plane +: 16], 40'd0};
                stop_at = $realtime;
                clock_off(wait_plane);
                $display("INFO %0s: plane %0d waits for a target at %0.1f us with source %0d, class %0d, seq %0d; clock stopped",
                         test, wait_plane, stop_at / 1000.0, wait_key[63:59], wait_key[58:56], wait_key[55:40]);

                // the waiting cell leaves the assembly register
                while (!(dut.core.arrival_valid[wait_plane] && dut.core.arrival_taken[wait_plane]) &&
                       $realtime - stop_at < 100000.0) begin
                    @(posedge dut.core_clk);
                    #0.1;
                end
                wait_taken_at = $realtime;
                wait_admitted = dut.core.arrival_admitted[wait_plane];
                check(dut.core.arrival_taken[wait_plane] &&
                      dut.core.arrival_seq[16 * wait_plane +: 16] == wait_key[55:40],
                      "the cell waiting for a target was never taken");
                $display("INFO %0s: waiting cell taken %0.1f ns after the stop, %0s", test, wait_taken_at - stop_at,
                         wait_admitted ? "admitted" : "dropped");

                // Its class goes strict, so its queue drains ahead of the
                // full memory and the cell can be seen on the line
                traffic(0.1, 8'hFF, 4);
                configure_class(wait_key[58:56], 0, 1, 1);
                #5000 restart = $realtime;
                clock_on(wait_plane);
                wait_rejoin(wait_plane, restart, rejoined);
                board.excuse(wait_plane, stop_at - stop_margin, rejoined);
                check(core_resets == resets_before, "a core reset came with the stop");

                // an admitted waiting cell must reach the line
                if (wait_admitted) begin
                    found = 1'b0;
                    for (serial = 0; serial < board.serial_high; serial = serial + 1) begin
                        header = board.header_of[serial];
                        if (board.state[serial] != 3'd0 && header[63:40] == wait_key[63:40] && board.delivered[serial])
                            found = 1'b1;
                    end
                    check(found, "the admitted cell that waited for a target never reached the line");
                end
            end

            // clear the memory with a core reset rather than draining 3,000 cells
            #5000 core_reset_begin;
            #1000 core_reset_end;
            #20000 drain(2.0e6);
        end
    endtask

    // RATES
    // Every context offers 0.15 cells/us, 38.4 in all, so the lossy classes
    // alone fill every plane frame while the lossless classes are paused, and
    // the fabric sends at the planes' full rate, twice the line's. The 500 us
    // warm-up is longer than the 410 us that 3,072 cells take to fill at a
    // net 7.5 cells/us. Good cells leaving the plane models and cell frames
    // reaching the line receiver are then counted over 1,000 us, each at the
    // time its last word leaves the pins.
    //
    // A plane ends a frame every 266.67 ns and the line every 133.33 ns, so
    // the window holds 3,750 and 7,500 frame ends at nominal clocks. A window
    // edge that falls on a frame end can lose that one frame, and nothing
    // else is allowed for. Each plane passes at 3,749 cells or more, the
    // four planes at 14,996 (14.996 Mcell/s) and the line at 7,499
    // (7.499 Mcell/s). The case runs the oscillator at its nominal frequency
    // and every plane at or above its own, since a slow clock would lower
    // the figures at the pins by its offset.
    localparam real    RATE_WARM_UP_NS = 500000.0;
    localparam real    RATE_STEP_NS = 100000.0;
    localparam integer RATE_STEPS = 10;
    localparam integer PLANE_CELLS_MIN = 3749;
    localparam integer FABRIC_CELLS_MIN = 14996;
    localparam integer LINE_CELLS_MIN = 7499;

    reg [8*8-1:0] rate_fault = "none";
    integer       plane_mark [0:3];

    initial
        if ($value$plusargs("rate_fault=%s", rate_fault))
            ;

    function automatic integer fabric_cells();
        fabric_cells = board.good_at_pins[0] + board.good_at_pins[1] + board.good_at_pins[2] +
                       board.good_at_pins[3];
    endfunction

    // PLANTED RATE FAULTS
    // With the line fault the framer sees no cell waiting for 200 ns in every
    // 2 us, so one or two line frames go out idle while the memory is full.
    // The two-frame fault does the same for 140 ns twice in the window, which
    // idles two to four frames and must already fail. With the pause fault
    // every pause transmitter sends XOFF for all classes for 2 us in every
    // 20 us, so the fabric stops spraying.
    task automatic idle_line;
        input real hold_ns;
        begin
            force dut.core.transmit.cell_available = 1'b0;
            #(hold_ns) release dut.core.transmit.cell_available;
        end
    endtask

    task automatic throttle_line;
        forever
            #1800 idle_line(200.0);
    endtask

    task automatic idle_line_twice;
        begin
            #(RATE_WARM_UP_NS + 200000.0) idle_line(140.0);
            #500000 idle_line(140.0);
        end
    endtask

    task automatic spurious_pause;
        forever begin
            #18000;
            force dut.core.transmit.pause[0].transmitter.crossing = 8'hFF;
            force dut.core.transmit.pause[1].transmitter.crossing = 8'hFF;
            force dut.core.transmit.pause[2].transmitter.crossing = 8'hFF;
            force dut.core.transmit.pause[3].transmitter.crossing = 8'hFF;
            #2000;
            release dut.core.transmit.pause[0].transmitter.crossing;
            release dut.core.transmit.pause[1].transmitter.crossing;
            release dut.core.transmit.pause[2].transmitter.crossing;
            release dut.core.transmit.pause[3].transmitter.crossing;
        end
    endtask

    task automatic rates_case;
        integer p;
        integer step;
        integer fabric_start, line_start, fabric_step, line_step;
        integer fabric_count, line_count, plane_count;
        integer fabric_low, fabric_high, line_low, line_high;
        real    window_us;
        begin
            traffic(0.15, 8'hFF, 32);
            fabric.start;
            if (rate_fault == "line")
                fork
                    throttle_line;
                join_none
            else if (rate_fault == "line_two")
                fork
                    idle_line_twice;
                join_none
            else if (rate_fault == "pause")
                fork
                    spurious_pause;
                join_none
            else if (rate_fault != "none")
                check(0, "unknown rate fault");
            #(RATE_WARM_UP_NS);

            // Window in steps of 100 us, to show the rates steady
            for (p = 0; p < 4; p = p + 1)
                plane_mark[p] = board.good_at_pins[p];
            fabric_start = fabric_cells();
            line_start = line_receiver.cells;
            fabric_low = 1 << 30;
            fabric_high = 0;
            line_low = 1 << 30;
            line_high = 0;
            fabric_step = fabric_start;
            line_step = line_start;
            for (step = 0; step < RATE_STEPS; step = step + 1) begin
                #(RATE_STEP_NS);
                fabric_count = fabric_cells() - fabric_step;
                line_count = line_receiver.cells - line_step;
                fabric_step = fabric_cells();
                line_step = line_receiver.cells;
                if (fabric_count < fabric_low)
                    fabric_low = fabric_count;
                if (fabric_count > fabric_high)
                    fabric_high = fabric_count;
                if (line_count < line_low)
                    line_low = line_count;
                if (line_count > line_high)
                    line_high = line_count;
            end

            // Verdict
            window_us = RATE_STEPS * RATE_STEP_NS / 1000.0;
            $display("INFO %0s: window from %0.1f us to %0.1f us", test, $realtime / 1000.0 - window_us,
                     $realtime / 1000.0);
            fabric_count = fabric_cells() - fabric_start;
            line_count = line_receiver.cells - line_start;
            for (p = 0; p < 4; p = p + 1) begin
                plane_count = board.good_at_pins[p] - plane_mark[p];
                $display("INFO %0s: plane %0d: %0d good cells, %0.4f Mcell/s", test, p, plane_count,
                         plane_count / window_us);
                check(plane_count >= PLANE_CELLS_MIN, "plane below 3.75 Mcell/s less one cell in the window");
            end
            $display("INFO %0s: per 100 us, fabric %0d to %0d cells, line %0d to %0d cells", test,
                     fabric_low, fabric_high, line_low, line_high);
            $display("RATE fabric_in %0.4f Mcell/s over %0.1f us: %0d cells, pass at %0d or more",
                     fabric_count / window_us, window_us, fabric_count, FABRIC_CELLS_MIN);
            $display("RATE line_out %0.4f Mcell/s over %0.1f us: %0d cells, pass at %0d or more",
                     line_count / window_us, window_us, line_count, LINE_CELLS_MIN);
            check(fabric_count >= FABRIC_CELLS_MIN, "fabric_in below 15 Mcell/s less four cells in the window");
            check(line_count >= LINE_CELLS_MIN, "line_out below 7.5 Mcell/s less one cell in the window");

            // A planted fault only needs the rate verdict
            if (rate_fault != "none") begin
                if (errors == 0)
                    $display("PASS %0s", test);
                else
                    $display("FAIL %0s: %0d errors with rate fault %0s", test, errors, rate_fault);
                $finish;
            end
            drain(3.0e6);
        end
    endtask

    // OCCUPANCY
    // Checked in every cycle out of a core reset, on the counters at its
    // start. A class counter that went below zero reads above 3,072 as a
    // 12-bit count. Cycles are numbered as the trace recorder numbers them.
    localparam integer MEMORY_CELLS = 3072;

    integer core_cycle = 0;
    integer occupancy_errors = 0;
    integer memory_sum_high = 0;
    integer pool_sum;
    integer sum_now;
    integer q;

    // sum(G) + max(P, pool) + sum(max(H, h)), with one field taken at another
    // value: 0 to 7 G[c], 8 to 15 H[c], 16 P, -1 none
    function automatic integer memory_sum;
        input integer field;
        input integer field_value;
        integer k;
        integer size;
        integer used;
        begin
            memory_sum = 0;
            for (k = 0; k < 17; k = k + 1) begin
                size = k == field ? field_value : dut.core.config_effective[12 * k +: 12];
                if (k < 8)
                    used = 0;
                else if (k < 16)
                    used = dut.core.use_headroom[12 * (k - 8) +: 12];
                else
                    used = dut.core.pool_total;
                memory_sum = memory_sum + (size > used ? size : used);
            end
        end
    endfunction

    task automatic occupancy_fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            occupancy_errors = occupancy_errors + 1;
            if (occupancy_errors <= 10)
                $display("FAIL %0s: %0s in core cycle %0d", test, text, core_cycle);
        end
    endtask

    // Arrivals decided per class, for the cases to read and clear
    integer decided_reserve [0:7];
    integer decided_drop [0:7];

    task automatic clear_decided;
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            decided_reserve[k] = 0;
            decided_drop[k] = 0;
        end
    endtask

    initial clear_decided;

    // RISE WATCH
    // For one rise written by a case: the first cycle that starts pending with
    // counters that fit the new value, and the first that starts with it in force
    integer watch_field = -1;
    integer watch_value = 0;
    integer watch_fit = -1;
    integer watch_applied = -1;
    integer watch_dropped;                      // arrivals of the field's class until it applied
    integer watch_reserved;

    // DEPARTURE PAIRS
    // Departures of pair_class made in consecutive cycles d and d + 1. The
    // counters take them at the end of d + 1 and d + 2, so those of the class
    // are kept at the start of d + 1, d + 2 and d + 3. A pair whose d + 1 or
    // d + 2 also admits a cell of the class is not kept, because the counters
    // would then not show the regions taken.
    integer pair_class = -1;
    integer pairs = 0;
    integer pair_cycle = 0;
    integer pair_use [0:8];                     // g, p, h at the start of d + 1, d + 2, d + 3
    integer use_last [0:2];                     // g, p, h at the start of the cycle before
    integer departed_in = -2;
    integer pair_step = 0;                      // 1 in d + 2, 2 in d + 3
    reg     admitted_now;
    integer class_now;

    always @(posedge dut.core_clk) begin
        if (dut.core_rst !== 1'b0) begin
            core_cycle = 0;
            pair_step = 0;
            departed_in = -2;
        end else begin
            // counters
            pool_sum = 0;
            for (q = 0; q < 8; q = q + 1) begin
                if (dut.core.use_reserve[12 * q +: 12] > MEMORY_CELLS || dut.core.use_pool[12 * q +: 12] > MEMORY_CELLS ||
                    dut.core.use_headroom[12 * q +: 12] > MEMORY_CELLS) begin
                    occupancy_fail("occupancy counter below zero");
                    if (occupancy_errors <= 10)
                        $display("INFO %0s: class %0d at g %0d, p %0d, h %0d", test, q, dut.core.use_reserve[12 * q +: 12],
                                 dut.core.use_pool[12 * q +: 12], dut.core.use_headroom[12 * q +: 12]);
                end
                pool_sum = pool_sum + dut.core.use_pool[12 * q +: 12];
            end
            if (pool_sum != dut.core.pool_total) begin
                occupancy_fail("pool total differs from the sum of pool use");
                if (occupancy_errors <= 10)
                    $display("INFO %0s: pool total %0d, sum of pool use %0d", test, dut.core.pool_total, pool_sum);
            end
            sum_now = memory_sum(-1, 0);
            if (sum_now > memory_sum_high)
                memory_sum_high = sum_now;
            if (sum_now > MEMORY_CELLS) begin
                occupancy_fail("sum(G) + max(P, pool) + sum(max(H, h)) above 3072");
                if (occupancy_errors <= 10)
                    $display("INFO %0s: memory sum %0d", test, sum_now);
            end

            // decisions
            for (q = 0; q < 4; q = q + 1)
                if (dut.core.arrival_valid[q] && dut.core.arrival_taken[q]) begin
                    class_now = dut.core.arrival_class[3 * q +: 3];
                    if (!dut.core.arrival_admitted[q])
                        decided_drop[class_now] = decided_drop[class_now] + 1;
                    else if (dut.core.arrival_region[2 * q +: 2] == 2'd0)
                        decided_reserve[class_now] = decided_reserve[class_now] + 1;
                end

            // rise watch
            if (watch_field >= 0 && watch_applied < 0) begin
                if (dut.core.config_effective[12 * watch_field +: 12] == watch_value) begin
                    watch_applied = core_cycle;
                    watch_dropped = decided_drop[watch_field % 8];
                    watch_reserved = decided_reserve[watch_field % 8];
                end
                else if (watch_fit < 0 && dut.core.config_pending[watch_field] &&
                         memory_sum(watch_field, watch_value) <= MEMORY_CELLS)
                    watch_fit = core_cycle;
            end

            // departure pairs
            if (pair_class >= 0) begin
                admitted_now = 1'b0;
                for (q = 0; q < 4; q = q + 1)
                    if (dut.core.arrival_admitted[q] && dut.core.arrival_class[3 * q +: 3] == pair_class)
                        admitted_now = 1'b1;
                if (pair_step == 2) begin
                    pair_use[6] = dut.core.use_reserve[12 * pair_class +: 12];
                    pair_use[7] = dut.core.use_pool[12 * pair_class +: 12];
                    pair_use[8] = dut.core.use_headroom[12 * pair_class +: 12];
                    pair_step = 0;
                    pairs = pairs + 1;
                end else if (pair_step == 1) begin
                    for (q = 0; q < 3; q = q + 1)
                        pair_use[q] = use_last[q];
                    pair_use[3] = dut.core.use_reserve[12 * pair_class +: 12];
                    pair_use[4] = dut.core.use_pool[12 * pair_class +: 12];
                    pair_use[5] = dut.core.use_headroom[12 * pair_class +: 12];
                    pair_step = admitted_now ? 0 : 2;
                end
                if (dut.core.departure_valid && dut.core.departure_class == pair_class) begin
                    if (departed_in == core_cycle - 1 && !admitted_now && pair_step == 0) begin
                        pair_cycle = core_cycle - 1;
                        pair_step = 1;
                    end
                    departed_in = core_cycle;
                end
                use_last[0] = dut.core.use_reserve[12 * pair_class +: 12];
                use_last[1] = dut.core.use_pool[12 * pair_class +: 12];
                use_last[2] = dut.core.use_headroom[12 * pair_class +: 12];
            end
            core_cycle = core_cycle + 1;
        end
    end

    // The counter that one departure took, from the counters before and after
    function automatic [8*8-1:0] region_taken;
        input integer from;                     // index into pair_use of the counters before
        begin
            if (pair_use[from] - pair_use[from + 3] == 1 && pair_use[from + 1] == pair_use[from + 4] &&
                pair_use[from + 2] == pair_use[from + 5])
                region_taken = "reserve";
            else if (pair_use[from + 1] - pair_use[from + 4] == 1 && pair_use[from] == pair_use[from + 3] &&
                     pair_use[from + 2] == pair_use[from + 5])
                region_taken = "pool";
            else if (pair_use[from + 2] - pair_use[from + 5] == 1 && pair_use[from] == pair_use[from + 3] &&
                     pair_use[from + 1] == pair_use[from + 4])
                region_taken = "headroom";
            else
                region_taken = "other";
        end
    endfunction

    function automatic [35:0] class_use;
        input integer class_id;
        class_use = {dut.core.use_reserve[12 * class_id +: 12], dut.core.use_pool[12 * class_id +: 12],
                     dut.core.use_headroom[12 * class_id +: 12]};
    endfunction

    // REGISTER WRITES AGAINST A FULL POOL
    // Arm the rise watch for a rise just written, read its pending bit while
    // it waits, and check that it applies ten cycles after the counters
    // first fit it: the rise check reads the state of three cycles back, the
    // hold starts two cycles after its request, and the rise applies at the
    // end of hold cycle 5.
    integer pending_reads;

    task automatic wait_rise;
        input integer field;
        input integer rise_value;
        input real limit_ns;
        real started;
        begin
            started = $realtime;
            pending_reads = 0;
            host.read_word(REG_G + field, value);
            check(value[31] && value[11:0] != rise_value[11:0], "the rise is not pending after its write");
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == (32'd1 << field), "CONFIG_PENDING does not show the rise alone");
            while (watch_applied < 0 && $realtime - started < limit_ns) begin
                host.read_word(REG_G + field, value);
                if (value[31] && value[11:0] != rise_value[11:0])
                    pending_reads = pending_reads + 1;
                #2000;
            end
            check(watch_applied >= 0, "the rise never applied");
            check(pending_reads > 0, "no host read found the rise pending while it waited");
            $display("INFO %0s: G%0d = %0d first fits in cycle %0d and is in force from cycle %0d, %0d host reads found it pending",
                     test, field, rise_value, watch_fit, watch_applied, pending_reads);
            check(watch_fit >= 0 && watch_applied - watch_fit == 10, "the rise did not apply ten cycles after it fits");
            host.read_word(REG_G + field, value);
            check(!value[31] && value[11:0] == rise_value[11:0], "the rise does not read back in force");
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == 32'd0, "a pending bit left after the rise applied");
            host.read_word(REG_INT_STATUS, value);
            check(value[4], "INT_STATUS bit 4 not set by the rise");
        end
    endtask

    task automatic wait_pool_at_least;
        input integer class_id;                 // -1 for the pool total
        input integer cells;
        input real limit_ns;
        real started;
        begin
            started = $realtime;
            while ((class_id < 0 ? dut.core.pool_total : dut.core.use_pool[12 * class_id +: 12]) < cells &&
                   $realtime - started < limit_ns)
                #1000;
        end
    endtask

    task automatic set_class_rate;
        input integer class_id;
        input integer sources;
        input real per_context;
        integer s;
        for (s = 0; s < 32; s = s + 1)
            fabric.set_rate(class_id * 32 + s, s < sources ? per_context : 0.0);
    endtask

    // R12 CASE
    // P = 2,008, G7 = 1,024 and H0 = 40 fill the memory exactly. Class 7 is
    // made lossy, so that it holds its reserve full while the strict classes
    // 5 and 0 starve it, and class 5 (alpha 8) holds about 1,100 pool cells.
    // Lossless class 0 has no reserve, and lossy class 6 is offered most of
    // the fabric. G7 is written to 0, which moves its 1,024 cells into pool
    // use, and then G6 to 1,024, which must wait pending until the pool has
    // drained to 2,008.
    task automatic r12_case;
        integer c;
        real started;
        begin
            for (c = 4; c < 8; c = c + 1)
                host.write_word(REG_H + c, 32'd0);
            for (c = 0; c < 7; c = c + 1)
                host.write_word(REG_G + c, 32'd0);
            host.write_word(REG_P, 32'd2008);
            host.write_word(REG_G + 7, 32'd1024);
            host.write_word(REG_H + 0, 32'd40);
            configure_class(0, 1, 1, 1);
            for (c = 1; c < 8; c = c + 1)
                configure_class(c, 0, c == 5, 1);
            host.write_word(REG_CLASS + 5, 32'h0001_0203);          // strict, alpha 8
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == 32'd0, "a reserve, headroom or pool size still pending after the set-up");
            check(memory_sum(-1, 0) == MEMORY_CELLS && dut.core.config_effective[12 * 7 +: 12] == 12'd1024,
                  "the set-up does not fill the memory exactly with G7 = 1024");

            // class 5 fills the pool, then class 7 its reserve behind class 5's backlog
            traffic(0.0, 8'h00, 0);
            set_class_rate(5, 32, 0.5);
            fabric.start;
            wait_pool_at_least(5, 1620, 400000.0);
            set_class_rate(5, 0, 0.0);
            set_class_rate(7, 32, 0.5);
            started = $realtime;
            while (dut.core.use_reserve[12 * 7 +: 12] < 1024 && $realtime - started < 200000.0)
                #200;
            set_class_rate(7, 0, 0.0);
            #2000;
            $display("INFO %0s: at %0.1f us class 7 holds g %0d, p %0d, class 5 p %0d, pool %0d",
                     test, $realtime / 1000.0, dut.core.use_reserve[12 * 7 +: 12], dut.core.use_pool[12 * 7 +: 12],
                     dut.core.use_pool[12 * 5 +: 12], dut.core.pool_total);
            check(dut.core.use_reserve[12 * 7 +: 12] == 12'd1024, "class 7 does not hold its reserve full");
            check(dut.core.pool_total + 1024 > 2008, "the pool is too small for the rise of G6 to wait");

            // lossless class 0 at one plane's rate, lossy class 6 at the rest
            set_class_rate(0, 4, 0.9375);
            set_class_rate(6, 32, 0.5);
            #2000 host.write_word(REG_INT_STATUS, 32'h0000_0010);
            host.write_word(REG_G + 7, 32'd0);
            #500;
            host.read_word(REG_G + 7, value);
            check(!value[31] && value[11:0] == 12'd0, "the fall of G7 does not read back in force");
            $display("INFO %0s: after the fall of G7 class 7 holds g %0d, p %0d, the pool %0d against P = 2008",
                     test, dut.core.use_reserve[12 * 7 +: 12], dut.core.use_pool[12 * 7 +: 12], dut.core.pool_total);
            check(dut.core.use_reserve[12 * 7 +: 12] == 12'd0 && dut.core.use_pool[12 * 7 +: 12] >= 12'd1024,
                  "the fall of G7 did not move the class 7 cells into pool use");
            check(dut.core.pool_total > 2008, "the pool is not above P after the fall of G7");

            clear_decided;
            watch_fit = -1;
            watch_applied = -1;
            watch_value = 1024;
            watch_field = 6;
            host.write_word(REG_G + 6, 32'd1024);
            wait_rise(6, 1024, 200000.0);
            $display("INFO %0s: class 6 while the rise waited: %0d dropped, %0d to the reserve", test,
                     watch_dropped, watch_reserved);
            check(watch_dropped > 0 && watch_reserved == 0, "class 6 was not refused while the rise waited");

            // class 6 takes its new reserve
            clear_decided;
            #10000;
            $display("INFO %0s: class 6 after the rise: %0d to the reserve, %0d dropped, g %0d", test,
                     decided_reserve[6], decided_drop[6], dut.core.use_reserve[12 * 6 +: 12]);
            check(decided_reserve[6] > 0 && decided_drop[6] == 0, "class 6 did not take its reserve after the rise");
            watch_field = -1;
            drain(2.0e6);
            check(recorder.waits == 0, "an arrival waited for a free cell");
        end
    endtask

    // R8 CASE
    // G = 54 for classes 0 to 5, 44 for class 6 and 64 for class 7, H = 40
    // for the lossless classes 0 to 3 and P = 2,480 fill the memory exactly.
    // Lossy classes 5 and 6 take the pool towards its balance near 1,654
    // cells. P is written to 1,480, which applies at once and leaves the pool
    // above P, and then G7 to 1,064, which must wait pending until the pool
    // has drained to 1,480.
    task automatic r8_case;
        integer c;
        begin
            for (c = 4; c < 8; c = c + 1)
                host.write_word(REG_H + c, 32'd0);
            for (c = 0; c < 8; c = c + 1)
                configure_class(c, c < 4, 0, 1);
            for (c = 0; c < 6; c = c + 1)
                host.write_word(REG_G + c, 32'd54);
            host.write_word(REG_G + 6, 32'd44);
            for (c = 0; c < 4; c = c + 1)
                host.write_word(REG_H + c, 32'd40);
            host.write_word(REG_P, 32'd2480);
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == 32'd0, "a reserve, headroom or pool size still pending after the set-up");
            check(memory_sum(-1, 0) == MEMORY_CELLS && dut.core.config_effective[12 * 16 +: 12] == 12'd2480,
                  "the set-up does not fill the memory exactly with P = 2480");

            traffic(0.0, 8'h00, 0);
            set_class_rate(5, 32, 0.25);
            set_class_rate(6, 32, 0.25);
            set_class_rate(0, 2, 0.25);
            set_class_rate(7, 4, 0.25);
            fabric.start;
            wait_pool_at_least(-1, 1600, 400000.0);
            $display("INFO %0s: at %0.1f us the pool holds %0d, class 5 p %0d, class 6 p %0d", test,
                     $realtime / 1000.0, dut.core.pool_total, dut.core.use_pool[12 * 5 +: 12],
                     dut.core.use_pool[12 * 6 +: 12]);
            check(dut.core.pool_total >= 1600, "the pool did not reach 1600 cells");

            host.write_word(REG_INT_STATUS, 32'h0000_0010);
            host.write_word(REG_P, 32'd1480);
            #500;
            host.read_word(REG_P, value);
            check(!value[31] && value[11:0] == 12'd1480, "the fall of P does not read back in force");
            $display("INFO %0s: after the fall of P the pool holds %0d against P = 1480", test, dut.core.pool_total);
            check(dut.core.pool_total > 1480, "the pool is not above P after its fall");

            clear_decided;
            watch_fit = -1;
            watch_applied = -1;
            watch_value = 1064;
            watch_field = 7;
            host.write_word(REG_G + 7, 32'd1064);
            wait_rise(7, 1064, 200000.0);

            // class 7 takes its new reserve
            clear_decided;
            set_class_rate(5, 0, 0.0);
            set_class_rate(6, 0, 0.0);
            set_class_rate(7, 32, 0.4);
            #10000;
            $display("INFO %0s: class 7 after the rise: %0d to the reserve, %0d dropped, g %0d", test,
                     decided_reserve[7], decided_drop[7], dut.core.use_reserve[12 * 7 +: 12]);
            check(decided_reserve[7] > 50 && decided_drop[7] == 0, "class 7 did not take its reserve after the rise");
            watch_field = -1;
            drain(2.0e6);
            check(recorder.waits == 0, "an arrival waited for a free cell");
        end
    endtask

    // R11 CASE
    // Lossless class 4 with G = 3. Contexts (1, 4) and (2, 4) each hold one
    // cell behind a gap, two reserve cells that cannot leave. A duplicate of
    // each held cell is then sent on two aligned planes at once: the first
    // decided takes the last reserve cell and the second the pool, or the
    // headroom once P = 0. Both are discarded, issued in consecutive cycles,
    // and leave the discard queue in consecutive cycles, the second judged
    // with the first applied. Each gap is closed 3 us after it opens, inside
    // the 4 us gap timeout. Context (1, 4) uses planes 0 and 1 only and
    // context (2, 4) planes 2 and 3, so that no other plane passes a gap.
    localparam integer R11_FIRST = 4 * 32 + 1;
    localparam integer R11_SECOND = 4 * 32 + 2;

    integer r11_expected [0:1];
    real    r11_spread = 0.0;                   // delay of the second duplicate

    initial
        if ($value$plusargs("r11_spread_ns=%d", plusarg))
            r11_spread = plusarg;

    task automatic r11_attempt;
        input integer plane_first;
        input integer plane_second;
        output found;
        integer kept;
        real started;
        begin
            kept = pairs;
            fabric.inject(plane_first, R11_FIRST, r11_expected[0] + 1, 1'b1);
            fabric.inject(plane_second, R11_SECOND, r11_expected[1] + 1, 1'b1);
            #1500;
            check(class_use(4) == {12'd2, 12'd0, 12'd0}, "class 4 does not hold two reserve cells behind its gaps");
            fabric.inject(plane_first, R11_FIRST, r11_expected[0] + 1, 1'b0);
            #(r11_spread) fabric.inject(plane_second, R11_SECOND, r11_expected[1] + 1, 1'b0);
            #1500;
            fabric.inject(1 - plane_first, R11_FIRST, r11_expected[0], 1'b1);
            fabric.inject(5 - plane_second, R11_SECOND, r11_expected[1], 1'b1);
            started = $realtime;
            while (class_use(4) != 36'd0 && $realtime - started < 20000.0)
                #100;
            check(class_use(4) == 36'd0, "class 4 not empty after its gaps closed");
            r11_expected[0] = r11_expected[0] + 2;
            r11_expected[1] = r11_expected[1] + 2;
            found = pairs > kept;
        end
    endtask

    // One attempt per plane pair until a pair of departures starts from
    // g = G with the one pool or headroom cell
    task automatic r11_pair;
        input [35:0] wanted;
        input [8*8-1:0] first_region;
        integer attempt;
        reg found;
        reg seen;
        begin
            seen = 1'b0;
            for (attempt = 0; attempt < 8 && !seen; attempt = attempt + 1) begin
                r11_attempt(attempt % 2, 2 + (attempt / 2) % 2, found);
                $display("INFO %0s: duplicates on planes %0d and %0d: %0s", test, attempt % 2, 2 + (attempt / 2) % 2,
                         found ? "consecutive departures" : "no consecutive departures");
                if (found && {pair_use[0][11:0], pair_use[1][11:0], pair_use[2][11:0]} == wanted)
                    seen = 1'b1;
            end
            check(seen, "no consecutive departures of class 4 from the wanted counters");
            if (seen) begin
                $display("INFO %0s: class 4 departs in trace cycles %0d and %0d: g, p, h %0d, %0d, %0d, then %0d, %0d, %0d, then %0d, %0d, %0d; regions %0s, %0s",
                         test, pair_cycle, pair_cycle + 1, pair_use[0], pair_use[1], pair_use[2], pair_use[3],
                         pair_use[4], pair_use[5], pair_use[6], pair_use[7], pair_use[8], region_taken(0),
                         region_taken(3));
                check(region_taken(0) == first_region && region_taken(3) == "reserve",
                      "consecutive departures did not take their regions in turn");
            end
        end
    endtask

    task automatic r11_case;
        real started;
        begin
            host.write_word(REG_G + 4, 32'd3);
            traffic(0.0, 8'h00, 0);
            fabric.start;

            // both contexts learn their numbers
            fabric.inject(0, R11_FIRST, 100, 1'b1);
            fabric.inject(2, R11_SECOND, 200, 1'b1);
            #6000 fabric.inject(1, R11_FIRST, 101, 1'b1);
            fabric.inject(3, R11_SECOND, 201, 1'b1);
            started = $realtime;
            while (board.class_delivered[4] < 4 && $realtime - started < 20000.0)
                #200;
            check(board.class_delivered[4] == 4, "the learning cells of class 4 did not reach the line");
            r11_expected[0] = 102;
            r11_expected[1] = 202;
            pair_class = 4;

            r11_pair({12'd3, 12'd1, 12'd0}, "pool");
            host.write_word(REG_P, 32'd0);
            r11_pair({12'd3, 12'd0, 12'd1}, "headroom");
            pair_class = -1;
            drain(2.0e6);
        end
    endtask

    // R14 CASE
    // P = 0, so lossless class 4 takes no pool and its limit is its reserve of
    // 64 cells. Strict lossy class 1 keeps a backlog that holds the line, so
    // class 4 keeps every cell it is given. 63 cells of class 4 are sent, and
    // a tx reset of about 2 us is started while the class holds them with
    // XOFF clear. At the first edge of the reset class 1 stops and class 4
    // starts with a full burst of credit and more than the planes carry, so
    // the planes spray class 4 until they stop taking cells 400 ns after the
    // last pause frame, and those cells arrive while the pause pairs are
    // silent. A fabric that kept its last pause state would go on spraying
    // through the whole reset and overrun the headroom.
    integer r14_cells = 63;
    reg [35:0] r14_use_at_reset;
    reg        r14_xoff_at_reset;
    real       r14_reset_from, r14_reset_to;

    reg [35:0] r14_use_at_end;
    integer    r14_sprayed_at_reset;
    integer    r14_sprayed_taking = -1;         // class 4 cells sprayed after the last pause frame
    integer    r14_sprayed_reset;
    real       r14_stopped_taking;
    reg        r14_reset_ended = 1'b0;

    initial
        if ($value$plusargs("r14_cells=%d", plusarg))
            r14_cells = plusarg;

    task automatic r14_reset_starts;
        integer s;
        begin
            @(posedge dut.tx_rst);
            r14_reset_from = $realtime;
            r14_use_at_reset = class_use(4);
            r14_xoff_at_reset = dut.core.xoff[4];
            r14_sprayed_at_reset = fabric.class_sprayed[4];
            if ($test$plusargs("fabric_keeps_pause"))
                fabric.keep_pause = 1'b1;

            // class 4 at once, class 1 not at all
            for (s = 0; s < 32; s = s + 1) begin
                fabric.set_credit(1 * 32 + s, 0.0);
                fabric.set_credit(4 * 32 + s, fabric.burst);
            end
            set_class_rate(1, 0, 0.0);
            set_class_rate(4, 32, 0.5);

            fork
                begin
                    wait (taking == 4'd0);
                    r14_stopped_taking = $realtime;
                    r14_sprayed_taking = fabric.class_sprayed[4] - r14_sprayed_at_reset;
                end
            join_none

            @(negedge dut.tx_rst);
            r14_reset_to = $realtime;
            r14_use_at_end = class_use(4);
            r14_sprayed_reset = fabric.class_sprayed[4] - r14_sprayed_at_reset;
            r14_reset_ended = 1'b1;
        end
    endtask

    task automatic r14_case;
        integer k;
        reg [31:0] mark, dropped;
        integer numbers [0:7];
        real started;
        begin
            host.write_word(REG_P, 32'd0);
            host.write_word(REG_G + 1, 32'd1000);
            configure_class(1, 0, 1, 1);
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == 32'd0, "a reserve or pool size still pending after the set-up");

            // backlog of strict class 1
            traffic(0.0, 8'h00, 0);
            set_class_rate(1, 32, 0.5);
            fabric.start;
            #30000;
            check(dut.core.use_reserve[12 * 1 +: 12] > 150, "class 1 holds no backlog of 150 cells");

            // 63 cells of class 4 over eight contexts
            for (k = 0; k < 8; k = k + 1)
                numbers[k] = 500;
            for (k = 0; k < r14_cells; k = k + 1) begin
                fabric.inject(k % 4, 4 * 32 + 10 + k % 8, numbers[k % 8], 1'b1);
                numbers[k % 8] = numbers[k % 8] + 1;
            end
            for (k = 0; k < 8; k = k + 1)
                fabric.set_sequence(4 * 32 + 10 + k, numbers[k]);
            started = $realtime;
            while (dut.core.use_reserve[12 * 4 +: 12] < r14_cells && $realtime - started < 20000.0)
                #100;
            #1000;
            $display("INFO %0s: class 4 holds g %0d, p %0d, h %0d, XOFF %b, class 1 holds %0d", test,
                     dut.core.use_reserve[12 * 4 +: 12], dut.core.use_pool[12 * 4 +: 12],
                     dut.core.use_headroom[12 * 4 +: 12], dut.core.xoff[4], dut.core.use_reserve[12 * 1 +: 12]);

            // tx reset, the host's two writes about 2 us apart
            fork
                r14_reset_starts;
            join_none
            board.tx_reset;
            board.quiet_pause($realtime + 10000.0);
            line_receiver.allow_break($realtime + 10000.0);
            host.write_word(REG_SOFT_RESET, 32'h0000_0020);
            #500 host.write_word(REG_SOFT_RESET, 32'd0);
            started = $realtime;
            while (!r14_reset_ended && $realtime - started < 10000.0)
                #100;
            check(r14_reset_ended, "tx reset did not end");
            board.quiet_pause($realtime);
            $display("INFO %0s: tx reset from %0.3f us for %0.3f us; at its start class 4 holds g %0d, p %0d, h %0d, XOFF %b",
                     test, r14_reset_from / 1000.0, (r14_reset_to - r14_reset_from) / 1000.0, r14_use_at_reset[35:24],
                     r14_use_at_reset[23:12], r14_use_at_reset[11:0], r14_xoff_at_reset);
            check(r14_use_at_reset == {12'd63, 12'd0, 12'd0} && r14_xoff_at_reset == 1'b0,
                  "class 4 not one cell below its limit with XOFF clear when the tx reset starts");
            check(r14_reset_to - r14_reset_from >= 1800.0 && r14_reset_to - r14_reset_from <= 2500.0,
                  "tx reset not about 2 us long");
            $display("INFO %0s: at the end of the tx reset class 4 holds g %0d, p %0d, h %0d", test,
                     r14_use_at_end[35:24], r14_use_at_end[23:12], r14_use_at_end[11:0]);
            $display("INFO %0s: class 4 cells sprayed during the tx reset: %0d until the planes stopped taking cells %0.3f us into it, %0d in all",
                     test, r14_sprayed_taking, (r14_stopped_taking - r14_reset_from) / 1000.0, r14_sprayed_reset);
            check(r14_sprayed_taking > 0, "no class 4 cell sprayed after the pause frames stopped");
            check(r14_use_at_end[11:0] > 12'd0, "no class 4 cell reached headroom during the tx reset");

            #5000 set_class_rate(4, 0, 0.0);
            drain(2.0e6);
            host.read_word(REG_HWM_HEADROOM + 4, value);
            host.read_word(REG_LOSSLESS_LOSS, mark);
            host.read_word(REG_CLASS_DROP + 4, dropped);
            $display("INFO %0s: class 4 headroom high-water mark %0d against 38, %0d lossless cells lost, %0d class 4 cells dropped",
                     test, value, mark, dropped);
            check(value > 0, "class 4 took no headroom across the tx reset");
            check(value <= 38, "class 4 headroom high-water mark above 38 across the tx reset");
            check(mark == 0 && dropped == 0, "lossless class 4 lost cells across the tx reset");
        end
    endtask

    // FAIRNESS CAPS
    // A heavy and a light source share one capped class beside lossy classes of two
    // sources each, which take the rest of the 15 cells/us offered, twice the line's rate.
    // The fabric serves its contexts in turn, so the other sources are kept few and below
    // the heavy one's rate, and the burst is raised so that the heavy source keeps the
    // credit it earns while it waits for its turn. P is lowered to 600 so that the pool
    // fills within about 100 us.
    localparam integer HEAVY_SOURCE = 5;
    localparam integer LIGHT_SOURCE = 9;
    localparam real    HEAVY_RATE = 5.0;
    localparam real    LIGHT_RATE = 0.25;
    localparam integer CAP_POOL = 600;

    task automatic set_cap;
        input integer class_id;
        input integer shift;                    // 0 to 7, or 8 for off
        begin
            host.read_word(REG_CLASS + class_id, value);
            value[15:12] = shift < 8 ? {1'b1, shift[2:0]} : 4'd0;
            host.write_word(REG_CLASS + class_id, value);
            $display("INFO %0s: cap of class %0d set to %0s%0d at %0.1f us", test, class_id,
                     shift < 8 ? "k = " : "off ", shift < 8 ? shift : 0, $realtime / 1000.0);
        end
    endtask

    task automatic cap_traffic;
        input integer class_id;
        integer c;
        integer others;
        begin
            others = class_id < 4 ? 3 : 4;
            traffic(0.0, 8'h00, 0);
            fabric.burst = 4.0;
            for (c = 0; c < 4; c = c + 1)
                if (c != class_id)
                    set_class_rate(c, 2, (15.0 - HEAVY_RATE - LIGHT_RATE) / (2.0 * others));
            fabric.set_rate(32 * class_id + HEAVY_SOURCE, HEAVY_RATE);
            fabric.set_rate(32 * class_id + LIGHT_SOURCE, LIGHT_RATE);
        end
    endtask

    // Cells of one source and class that reached the pins and never the line
    function automatic integer undelivered;
        input integer source;
        input integer class_id;
        integer serial;
        begin
            undelivered = 0;
            for (serial = 0; serial < board.serial_high; serial = serial + 1)
                if (board.state[serial] == 3'd2 && !board.delivered[serial] &&
                    board.header_of[serial][63:59] == source && board.header_of[serial][58:56] == class_id)
                    undelivered = undelivered + 1;
        end
    endfunction

    task automatic cap_report;
        input integer source;
        input integer class_id;
        integer index;
        begin
            index = 8 * source + class_id;
            $display("INFO %0s: source %0d class %0d: %0d admitted, %0d to headroom, %0d dropped, %0d decisions over the cap, at most %0d cells held",
                     test, source, class_id, admitted_by[index], headroom_by[index], dropped_by[index],
                     over_cap_by[index], held_high[index]);
        end
    endtask

    // Heavy and light source in lossy class 2, k = 1, with SOURCE_USE read over the host
    // port in mid-traffic and after the drain
    task automatic caps_lossy_case;
        integer count, round;
        integer heavy_seen;
        begin
            host.write_word(REG_P, CAP_POOL);
            set_cap(2, 1);
            cap_traffic(2);
            fabric.start;
            heavy_seen = 0;
            for (round = 0; round < 2; round = round + 1) begin
                #100000;
                read_source_use(HEAVY_SOURCE, 2, count);
                if (count > heavy_seen)
                    heavy_seen = count;
                read_source_use(LIGHT_SOURCE, 2, count);
                read_source_use(0, 1, count);
                read_source_use(31, 7, count);
            end
            check(heavy_seen > 0, "SOURCE_USE of the heavy source read zero in mid-traffic");
            drain(2.0e6);
            read_source_use(HEAVY_SOURCE, 2, count);
            read_source_use(LIGHT_SOURCE, 2, count);
            cap_report(HEAVY_SOURCE, 2);
            cap_report(LIGHT_SOURCE, 2);
            check(over_cap_by[8 * HEAVY_SOURCE + 2] > 0 && dropped_by[8 * HEAVY_SOURCE + 2] > 0,
                  "the heavy source was never held at its cap");
            check(dropped_by[8 * LIGHT_SOURCE + 2] == 0 && undelivered(LIGHT_SOURCE, 2) == 0,
                  "the light source lost cells in its capped class");
        end
    endtask

    // The same in lossless class 5, k = 2: over its cap the heavy source takes headroom
    // and pauses the class
    task automatic caps_lossless_case;
        begin
            host.write_word(REG_P, CAP_POOL);
            set_cap(5, 2);
            cap_traffic(5);
            fabric.start;
            #200000 drain(2.0e6);
            cap_report(HEAVY_SOURCE, 5);
            cap_report(LIGHT_SOURCE, 5);
            check(over_cap_by[8 * HEAVY_SOURCE + 5] > 0 && headroom_by[8 * HEAVY_SOURCE + 5] > 0,
                  "the heavy source never took headroom over its cap");
            check(dropped_by[8 * HEAVY_SOURCE + 5] == 0 && dropped_by[8 * LIGHT_SOURCE + 5] == 0 &&
                  undelivered(HEAVY_SOURCE, 5) == 0 && undelivered(LIGHT_SOURCE, 5) == 0,
                  "a source of the capped lossless class lost cells");
        end
    endtask

    // R20 CASE
    // Lossy classes 0 to 3 with no reserve and alpha 8 fill a pool of 400 cells to about
    // 390, and P is then written to 200, so F stays near -190 until the pool has drained.
    // Meanwhile the empty lossy class 4 and lossless class 6, both with k = 3, get cells of
    // four sources each. Their share is G = 64, so each source may hold 8 cells, and every
    // cell must take the reserve, with no XOFF for class 6.
    task automatic r20_case;
        integer c;
        real started;
        begin
            for (c = 0; c < 4; c = c + 1) begin
                host.write_word(REG_CLASS + c, 32'h0001_0003);          // lossy, alpha 8
                lossless_classes[c] = 1'b0;
                host.write_word(REG_G + c, 32'd0);
            end
            for (c = 4; c < 6; c = c + 1) begin
                configure_class(c, 0, 0, 1);
                host.write_word(REG_H + c, 32'd0);
            end
            host.write_word(REG_P, 32'd400);
            set_cap(4, 3);
            set_cap(6, 3);
            host.read_word(REG_CONFIG_PENDING, value);
            check(value == 32'd0, "a reserve, headroom or pool size still pending after the set-up");

            traffic(0.0, 8'h00, 0);
            for (c = 0; c < 4; c = c + 1)
                set_class_rate(c, 4, 0.9);
            fabric.start;
            wait_pool_at_least(-1, 380, 200000.0);
            check(dut.core.pool_total >= 380, "the pool did not reach 380 cells");
            for (c = 0; c < 4; c = c + 1)
                set_class_rate(c, 0, 0.0);
            host.write_word(REG_P, 32'd200);
            $display("INFO %0s: P written to 200 at %0.1f us with %0d pool cells", test, $realtime / 1000.0,
                     dut.core.pool_total);

            set_class_rate(4, 4, 0.25);
            set_class_rate(6, 4, 0.25);
            started = $realtime;
            while (dut.core.pool_total > 200 && $realtime - started < 200000.0)
                #500;
            $display("INFO %0s: the pool is back at P after %0.1f us, %0d cycles with F five cycles back negative",
                     test, ($realtime - started) / 1000.0, negative_cycles);
            traffic(0.0, 8'h00, 0);
            drain(2.0e6);
            for (c = 4; c < 8; c = c + 2)
                $display("INFO %0s: class %0d with F negative: %0d to the reserve, %0d to the pool or headroom, %0d dropped, %0d XOFF rises",
                         test, c, negative_reserve[c], negative_other[c], negative_drop[c], negative_xoff[c]);
            check(negative_cycles > 1000, "F was not negative for 1000 cycles");
            check(negative_reserve[4] >= 10 && negative_drop[4] == 0 && negative_other[4] == 0,
                  "the empty capped lossy class missed its reserve while F was negative");
            check(negative_reserve[6] >= 10 && negative_other[6] == 0 && negative_drop[6] == 0 &&
                  negative_xoff[6] == 0, "the empty capped lossless class was paused or refused while F was negative");
        end
    endtask

    // CAP CHANGES AND A CORE RESET
    // The cap of class 2 is turned on below the heavy source's use, raised, lowered, kept
    // through a core reset in mid-traffic and turned off again, each with traffic running.
    task automatic caps_write_case;
        begin
            host.write_word(REG_P, CAP_POOL);
            cap_traffic(2);
            fabric.start;
            #60000 cap_report(HEAVY_SOURCE, 2);
            $display("INFO %0s: the heavy source holds %0d cells of class 2 before its cap is set", test,
                     held[8 * HEAVY_SOURCE + 2]);
            set_cap(2, 2);
            #40000 set_cap(2, 0);
            #30000 set_cap(2, 3);
            #20000 cap_report(HEAVY_SOURCE, 2);

            resets_before = core_resets;
            core_reset_begin;
            #1000 core_reset_end;
            check(core_resets == resets_before + 1, "core soft reset not seen once");
            host.write_word(REG_P, CAP_POOL);
            #50000 set_cap(2, 8);
            #20000 drain(2.0e6);
            cap_report(HEAVY_SOURCE, 2);
            cap_report(LIGHT_SOURCE, 2);
            // four writes change the cap; the reset keeps the applied cap, so it needs no hold
            check(cap_holds >= 4, "fewer than four cap changes taken in admission holds");
            check(over_cap_by[8 * HEAVY_SOURCE + 2] > 0, "the heavy source was never over its cap");
        end
    endtask

    // SHIFT WRITTEN WITH THE CAP OFF
    // CLASS_CONFIG[2] is written seven times in mid-traffic with bit 15 clear and a new k
    // each time. The cap stays off, so no write may start an admission hold.
    integer hold_starts = 0;

    always @(posedge dut.core.admission_hold)
        hold_starts = hold_starts + 1;

    task automatic caps_off_shift_case;
        integer shift, holds_before;
        begin
            host.write_word(REG_P, CAP_POOL);
            cap_traffic(2);
            fabric.start;
            #50000 holds_before = hold_starts;
            for (shift = 1; shift < 8; shift = shift + 1) begin
                host.read_word(REG_CLASS + 2, value);
                value[15:12] = {1'b0, shift[2:0]};
                host.write_word(REG_CLASS + 2, value);
                #3000;
            end
            $display("INFO %0s: %0d admission holds after seven writes of k with the cap off", test,
                     hold_starts - holds_before);
            check(hold_starts == holds_before, "an admission hold followed a write of k with the cap off");
            #20000 drain(2.0e6);
        end
    endtask

    // SIZES THROUGH A CORE RESET
    // A core reset in mid-traffic with a cap on, after P, G2 and H4 were written away from
    // their reset values. Admission must keep all three, so the first cycle after the
    // reset and a host read after it show the values written.
    reg [17*12-1:0] sizes_after_reset;

    always @(negedge dut.core_rst)
        sizes_after_reset = dut.core.config_effective;

    task automatic reset_keep_case;
        integer kept_g, kept_h, kept_p;
        begin
            host.write_word(REG_P, CAP_POOL);
            host.write_word(REG_H + 4, 32'd20);
            host.write_word(REG_G + 2, 32'd100);
            set_cap(2, 1);
            cap_traffic(2);
            fabric.start;
            #30000 kept_g = dut.core.config_effective[12 * 2 +: 12];
            kept_h = dut.core.config_effective[12 * 12 +: 12];
            kept_p = dut.core.config_effective[12 * 16 +: 12];
            check(kept_g == 100 && kept_h == 20 && kept_p == CAP_POOL, "G2, H4 or P not in force before the core reset");

            resets_before = core_resets;
            core_reset_begin;
            #1000 host.write_word(REG_SOFT_RESET, 32'd0);
            check(core_resets == resets_before + 1, "core soft reset not seen once");
            $display("INFO %0s: G2, H4 and P: %0d, %0d, %0d before the core reset, %0d, %0d, %0d in its first cycle after",
                     test, kept_g, kept_h, kept_p, sizes_after_reset[12 * 2 +: 12], sizes_after_reset[12 * 12 +: 12],
                     sizes_after_reset[12 * 16 +: 12]);
            check(sizes_after_reset[12 * 2 +: 12] == kept_g && sizes_after_reset[12 * 12 +: 12] == kept_h &&
                  sizes_after_reset[12 * 16 +: 12] == kept_p, "admission did not keep G2, H4 and P through a core reset");
            host.read_word(REG_P, value);
            check(value[11:0] == kept_p, "P read after a core reset differs from the value written before it");
            board.excuse(4, core_reset_from - 500000.0, $realtime + 3000.0);
            #30000 drain(2.0e6);
        end
    endtask

    // PIN CASES
    // Cases judged at the pins and the host port alone. Each fails if it has
    // not finished by its time limit.
    localparam real FRAME_NS = 40.0 * 1000.0 / 150.0;
    localparam real CORE_NS = 1000.0 / 90.0;
    localparam real DETECT_NS = 1200.0;         // plane-down detection after four bad frames

    real time_limit_ns = 0.0;

    initial begin
        wait (time_limit_ns > 0.0);
        #(time_limit_ns - $realtime);
        $display("FAIL %0s: time-out at %0.1f us", test, $realtime / 1000.0);
        $finish;
    end

    // A few cells of every class, so that the closing checks see decisions
    task automatic short_traffic;
        begin
            drain_quiet_ns = 4000.0;
            traffic(1.0, 8'hFF, 1);
            fabric.start;
            #3000 drain(50000.0);
        end
    endtask

    task automatic wait_damage;
        output real started;
        real from;
        begin
            from = $realtime;
            while (fabric.plane2.damage_started < 0.0 && $realtime - from < 2000.0)
                #10;
            started = fabric.plane2.damage_started;
            check(started >= 0.0, "damaged frames never reached the pins of plane 2");
        end
    endtask

    // Three bad frames on plane 2 leave it up. Four running, a bad CRC, a bad
    // sync word, both and a bad CRC, take it down at the pins from the end of
    // the fourth to the detection time after the first starts, and it
    // rejoins after training.
    task automatic lock_rule_case;
        reg [31:0] crc_before, sync_before, crc_after, sync_after;
        integer falls, rises;
        real    started, rejoined;
        begin
            traffic(0.25, 8'hFF, 4);
            fabric.start;
            #10000 host.read_word(REG_PLANE_ERROR + 16, crc_before);
            host.read_word(REG_PLANE_ERROR + 17, sync_before);
            plane_status(2, status_before);
            falls = up_falls[2];

            // three: a bad CRC, a bad sync word and both
            fabric.plane2.damage_frames(3, 16'b11_10_01);
            wait_damage(started);
            #3000 plane_status(2, status_after);
            host.read_word(REG_PLANE_ERROR + 16, crc_after);
            host.read_word(REG_PLANE_ERROR + 17, sync_after);
            $display("INFO %0s: three bad frames from %0.1f us: PLANE_STATUS[2] %02x, %0d CRC and %0d sync errors counted",
                     test, started / 1000.0, status_after, crc_after - crc_before, sync_after - sync_before);
            check(up_falls[2] == falls && status_after[1:0] == 2'b11 && status_after[5:4] == status_before[5:4],
                  "plane 2 went down after three bad frames");
            check(crc_after - crc_before == 32'd1 && sync_after - sync_before == 32'd2,
                  "three bad frames not counted as one CRC and two sync errors");

            // four
            host.write_word(REG_INT_STATUS, 32'h0000_4400);
            crc_before = crc_after;
            sync_before = sync_after;
            status_before = status_after;
            falls = up_falls[2];
            rises = up_rises[2];
            fabric.plane2.damage_frames(4, 16'b01_11_10_01);
            wait_damage(started);
            while (up_falls[2] == falls && $realtime - started < 5000.0)
                #10;
            if (up_falls[2] != falls)
                $display("INFO %0s: plane_up[2] fell %0.1f ns after the first of four bad frames started at the pins",
                         test, up_fell_at[2] - started);
            check(up_falls[2] == falls + 1, "plane 2 not down after four bad frames");
            check(up_falls[2] == falls || up_fell_at[2] - started >= 4.0 * FRAME_NS - FRAME_NS / 40.0,
                  "plane 2 down before the fourth bad frame ended");
            check(up_falls[2] == falls || up_fell_at[2] - started <= DETECT_NS,
                  "plane 2 not down within 1.2 us of the first of four bad frames");
            plane_status(2, status_after);
            check(status_after[1:0] == 2'b00, "PLANE_STATUS shows plane 2 locked or up after four bad frames");
            wait_rejoin(2, started, rejoined);
            board.excuse(2, started - stop_margin, rejoined);
            plane_status(2, status_after);
            host.read_word(REG_INT_STATUS, value);
            host.read_word(REG_PLANE_ERROR + 16, crc_after);
            host.read_word(REG_PLANE_ERROR + 17, sync_after);
            $display("INFO %0s: four bad frames from %0.1f us: rejoined at %0.1f us, PLANE_STATUS[2] %02x, INT_STATUS %08x, %0d CRC and %0d sync errors counted",
                     test, started / 1000.0, rejoined / 1000.0, status_after, value, crc_after - crc_before,
                     sync_after - sync_before);
            check(status_after[1:0] == 2'b11 && status_after[5:4] == status_before[5:4] + 2'd1,
                  "plane 2 not locked and up again with its epoch raised by one");
            check(up_rises[2] == rises + 1, "plane_up[2] did not rise once after four bad frames");
            check(value[10] && value[14], "plane 2 down and up interrupt bits not set by four bad frames");
            check(crc_after - crc_before == 32'd2 && sync_after - sync_before == 32'd2,
                  "four bad frames not counted as two CRC and two sync errors");
            #10000 drain(2.0e6);
        end
    endtask

    // A tx reset from the host port starts on a core edge, and a line frame
    // is exactly 12 core cycles, so each write is started one core period
    // later in the frame than the one before, which takes the reset through
    // every position it can have. Lossless classes carry the line rate, and
    // every cell must reach the line exactly once.
    localparam integer TX_PHASE_RESETS = 12;

    task automatic tx_phase_case;
        integer k, frames, resent;
        begin
            traffic(7.5 / 64.0, 8'hF0, 16);
            fabric.start;
            #20000 resent = board.resent_cells;
            for (k = 0; k < TX_PHASE_RESETS; k = k + 1) begin
                frames = line_receiver.frames;
                wait (line_receiver.frames != frames);
                #(k * CORE_NS + 0.5);
                soft_reset(6'b100000, 0.0);
                #1000;
            end
            #10000 drain(2.0e6);
            $display("INFO %0s: %0d tx resets, %0d whole line frames sent again", test, TX_PHASE_RESETS,
                     board.resent_cells - resent);
            check(board.resent_cells == resent, "a line frame that reached the pins whole was sent again after a tx reset");
        end
    endtask

    // Writes of G, H and P while the core datapath is held by its soft reset
    // are refused with ACCESS_ERROR bit 4, and the same write after the reset
    // applies.
    task automatic reset_write_case;
        reg [31:0] reserve, headroom, pool, access, configuration, interrupts;
        real from;
        begin
            host.write_word(REG_ACCESS_ERROR, 32'hFFFF_FFFF);
            host.write_word(REG_CONFIG_STATUS, 32'hFFFF_FFFF);
            host.write_word(REG_INT_STATUS, 32'hFFFF_FFFF);
            host.read_word(REG_ACCESS_ERROR, access);
            check(access == 32'd0, "ACCESS_ERROR not clear before the case");

            from = $realtime;
            board.core_reset;
            host.write_word(REG_SOFT_RESET, 32'h0000_0010);
            #500 host.write_word(REG_G + 4, 32'd50);
            host.write_word(REG_H + 7, 32'd15);
            host.write_word(REG_P, 32'd1269);
            #300 host.write_word(REG_SOFT_RESET, 32'd0);
            board.excuse(4, from - 500000.0, $realtime + 3000.0);

            #2000 host.read_word(REG_G + 4, reserve);
            host.read_word(REG_H + 7, headroom);
            host.read_word(REG_P, pool);
            host.read_word(REG_ACCESS_ERROR, access);
            host.read_word(REG_CONFIG_STATUS, configuration);
            host.read_word(REG_INT_STATUS, interrupts);
            $display("INFO %0s: after writes in the core reset G[4] %08x, H[7] %08x, P %08x, ACCESS_ERROR %08x, CONFIG_STATUS %08x, INT_STATUS %08x",
                     test, reserve, headroom, pool, access, configuration, interrupts);
            check(reserve == 32'd64 && headroom == 32'd40 && pool == 32'd2400,
                  "G[4], H[7] or P changed by a write during the core reset");
            check(access[4] === 1'b1, "ACCESS_ERROR bit 4 not set by writes during the core reset");
            check(interrupts[5] === 1'b1, "INT_STATUS bit 5 not set by the access error");
            host.write_word(REG_ACCESS_ERROR, 32'h0000_0010);
            host.read_word(REG_ACCESS_ERROR, access);
            check(access[4] === 1'b0, "ACCESS_ERROR bit 4 not cleared by writing one");

            host.write_word(REG_G + 4, 32'd50);
            host.read_word(REG_G + 4, reserve);
            $display("INFO %0s: G[4] written 50 after the core reset reads %08x", test, reserve);
            check(reserve == 32'd50, "G[4] written after the core reset does not read back 50");
            short_traffic;
        end
    endtask

    // With every register at a random value at power-up and only idle frames
    // on the planes, every plane error count reads zero once the planes are
    // up, and no count was lost.
    task automatic zero_counts_case;
        integer p, k, nonzero;
        begin
            nonzero = 0;
            for (p = 0; p < 4; p = p + 1)
                for (k = 0; k < 5; k = k + 1) begin
                    host.read_word(REG_PLANE_ERROR + 8 * p + k, value);
                    if (value !== 32'd0) begin
                        nonzero = nonzero + 1;
                        $display("INFO %0s: PLANE_ERROR[%0d][%0d] reads %0d", test, p, k, value);
                    end
                end
            host.read_word(REG_INT_STATUS, value);
            $display("INFO %0s: %0d of 20 plane error counts not zero, INT_STATUS %08x", test, nonzero, value);
            check(nonzero == 0, "plane error counts not zero after a reset without errors");
            check(value[16] === 1'b0, "INT_STATUS bit 16 set after a reset without errors");
            short_traffic;
        end
    endtask

    // PLANTED FAULTS
    // Bench-side faults that the checks above must catch, each chosen by a
    // plusarg of tests/cases/top/review or tests/cases/top/caps. The region
    // fault judges every departure without the one in flight (review finding
    // R11), the pool total fault stops the pool total, and the rise fault lets
    // every pending rise fit. The source use fault answers every SOURCE_USE
    // read with 2049, the cap hold fault lets no class setting request a hold,
    // so a changed cap never reaches admission, and the cap fault ignores
    // the cap bit of every decision.
    initial begin
        if ($test$plusargs("plant_region_fault"))
            force dut.core.admission.same_departure = 1'b0;
        if ($test$plusargs("plant_pool_total_fault"))
            force dut.core.admission.pool_total_step = 3'd1;
        if ($test$plusargs("plant_source_use_fault"))
            force dut.core.admission.source_counts.source_use_data = 12'd2049;
        if ($test$plusargs("plant_cap_hold_fault"))
            force dut.core.admission.configuration.inputs_differ = 1'b0;
        if ($test$plusargs("plant_cap_fault"))
            force dut.core.admission.picked_cap_on = 1'b0;
    end

    // The counts fault keeps the valid bits of the source counts through every core
    // reset: they are held at their value from the reset's first edge until it ends, and
    // a released register keeps the forced value until it is next written.
    reg [15:0] kept_valid;

    initial
        if ($test$plusargs("plant_counts_fault"))
            forever begin
                @(posedge dut.core_rst);
                kept_valid = dut.core.admission.source_counts.valid.row_live;
                force dut.core.admission.source_counts.valid.row_live = kept_valid;
                @(negedge dut.core_rst);
                release dut.core.admission.source_counts.valid.row_live;
            end

    initial
        if ($test$plusargs("plant_rise_fault")) begin
            wait (watch_field >= 0);
            force dut.core.admission.configuration.fits = 17'h1FFFF;
        end

    // CLOCK OFFSETS
    // The mean periods of the oscillator and of the core clock over the run,
    // each against the oscillator's offset. Edges land on whole picoseconds,
    // so the span must be 20 us or more to resolve 0.5 ppm.
    function automatic real offset_ppm;
        input real first, last;
        input integer periods;
        input real nominal_ns;
        offset_ppm = ((last - first) / periods / nominal_ns - 1.0) * 1.0e6;
    endfunction

    task automatic check_clocks;
        real osc_offset, core_offset;
        begin
            if (osc_periods > 0 && core_periods > 0 && osc_last - osc_first >= 20000.0 &&
                core_last - core_first >= 20000.0) begin
                osc_offset = offset_ppm(osc_first, osc_last, osc_periods, 10.0);
                core_offset = offset_ppm(core_first, core_last, core_periods, 100.0 / 9.0);
                $display("INFO %0s: oscillator %0d periods over %0.3f us, mean %0.7f ns, %0.2f ppm; core clock %0d periods, mean %0.7f ns, %0.2f ppm; set %0.2f ppm",
                         test, osc_periods, (osc_last - osc_first) / 1000.0, (osc_last - osc_first) / osc_periods,
                         osc_offset, core_periods, (core_last - core_first) / core_periods, core_offset, osc_ppm);
                check(osc_offset - osc_ppm <= 0.5 && osc_ppm - osc_offset <= 0.5,
                      "oscillator period not at its set offset");
                check(core_offset - osc_ppm <= 1.0 && osc_ppm - core_offset <= 1.0,
                      "core clock period not at the oscillator's offset");
            end else
                check(0, "clock periods not measured over 20 us");
        end
    endtask

    // TESTS
    initial begin
        fabric.plane0.set_timing(-100.0, 0.10);
        fabric.plane1.set_timing(75.0, 0.95);
        fabric.plane2.set_timing(140.0, 1.80);
        fabric.plane3.set_timing(-35.0, 2.40);
        fabric.plane0.set_lane_skew(1, 0.40);
        fabric.plane1.set_lane_skew(2, 0.80);
        fabric.plane2.set_lane_skew(3, 1.30);
        fabric.plane3.set_lane_skew(0, 0.25);

        if (test == "burst3") begin
            // Aligned planes, so one context can arrive on three of them at once
            fabric.plane0.set_timing(0.0, 0.0);
            fabric.plane1.set_timing(0.0, 0.0);
            fabric.plane2.set_timing(0.0, 0.0);
            fabric.plane3.set_timing(0.0, 0.0);
        end

        if (test == "rates") begin
            osc_ppm = 0.0;
            fabric.plane0.set_timing(-100.0, 0.10);
            fabric.plane1.set_timing(0.0, 0.95);
            fabric.plane2.set_timing(-40.0, 1.80);
            fabric.plane3.set_timing(-60.0, 2.40);
        end

        if (test == "r11") begin
            // Aligned planes, so that two duplicates sent at once reach core together
            fabric.plane0.set_timing(0.0, 0.0);
            fabric.plane1.set_timing(0.0, 0.0);
            fabric.plane2.set_timing(0.0, 0.0);
            fabric.plane3.set_timing(0.0, 0.0);
        end

        if (test == "lockrule")
            time_limit_ns = 1500000.0;
        if (test == "txphases")
            time_limit_ns = 1000000.0;
        if (test == "resetwrite")
            time_limit_ns = 500000.0;
        if (test == "zerocounts") begin
            board_reset_ns = 3000.0;
            time_limit_ns = 500000.0;
        end

        if (test == "stopwait") begin
            // Frame starts spread over the frame time, so that the busy
            // context is sprayed onto every plane and not only the first to ask
            fabric.plane1.set_timing(75.0, 67.0);
            fabric.plane2.set_timing(140.0, 133.0);
            fabric.plane3.set_timing(-35.0, 200.0);
        end

        bring_up;
        if ($test$plusargs("plant_order_fault"))
            fork
                plant_order_fault;
            join_none

        if (test == "smoke") begin
            traffic(0.25, 8'hFF, 4);
            fabric.start;
            #20000 fabric.stop;                 // stall
            #5000 fabric.start;
            #10000 fabric.plane3.corrupt_next_cell;
            #10000 soft_reset(6'b000001, 1000.0);
            #10000 soft_reset(6'b100000, 1000.0);
            #3000 soft_reset(6'b010000, 1000.0);
            #10000 stop_plane_clock(2, 3000.0);
            #20000 drain(2.0e6);
        end else if (test == "bringup") begin
            // A few cells of every class, short enough for an event-driven simulator
            drain_quiet_ns = 4000.0;
            traffic(1.0, 8'hFF, 1);
            fabric.start;
            #3000 drain(50000.0);
        end else if (test == "fullrate") begin
            traffic(7.5 / 64.0, 8'hFF, 8);
            fabric.start;
            #300000 drain(2.0e6);
        end else if (test == "oversub") begin
            traffic(15.0 / 128.0, 8'hFF, 16);
            fabric.start;
            #800000 drain(3.0e6);
        end else if (test == "burst3") begin
            traffic(0.0, 8'h00, 0);
            // Credit for three cells at once, since all four planes ask together
            fabric.burst = 4.0;
            fabric.set_rate(5 + 32 * 6, 12.0);
            fabric.start;
            #50000 drain(1.0e6);
            check(three_of_one > 0, "no cycle with three arrivals of one context");
        end else if (test == "r2") begin
            // A small class 4 reserve and no pool, so class 4 sets XOFF once
            // strict class 7 takes the whole line, and holds it until class 7 stops
            host.write_word(REG_GAP_TIMEOUT, 32'd4);
            host.write_word(REG_P, 32'd0);
            host.write_word(REG_G + 4, 32'd16);
            configure_class(7, 0, 1, 1);
            fabric.set_plane_skew(1, 1000.0);
            traffic(0.0, 8'h00, 0);
            fabric.set_rate(5 + 32 * 4, 4.0);
            fabric.start;
            #5000;
            fabric.set_rate(9 + 32 * 7, 10.0);
            #35000 fabric.set_rate(9 + 32 * 7, 0.0);
            #20000 drain(2.0e6);
            check(xoff4_longest >= 20000.0, "class 4 was not held in XOFF for 20 us");
        end else if (test == "pllstop") begin
            // Plane 1 takes its clocks from PLL_UL, so its stop is seen by
            // the PLL lock as well as the heartbeat
            traffic(0.2, 8'hFF, 4);
            fabric.start;
            #10000 reorder_counters(counts_before);
            clock_stop_case(1, 8000.0, 1'b1, 1'b0, 0);
            reorder_counters(counts_after);
            #10000 drain(2.0e6);
            check_skips;
            show_stop_skips;
        end else if (test == "stoptwice") begin
            // The second stop comes soon after the rejoin, so the silence
            // monitor must have rearmed on the returning heartbeat
            traffic(0.2, 8'hFF, 4);
            fabric.start;
            #10000 reorder_counters(counts_before);
            clock_stop_case(0, 8000.0, 1'b1, 1'b0, 0);
            reorder_counters(counts_after);
            show_stop_skips;
            clock_stop_case(0, 1500.0, 1'b0, 1'b0, 0);
            #10000 drain(2.0e6);
            check_skips;
        end else if (test == "stopreset") begin
            traffic(0.2, 8'hFF, 4);
            fabric.start;

            // plane 3 stops, core is reset while it is stopped, the clock returns after
            #10000 resets_before = core_resets;
            stop_at = $realtime;
            clock_off(3);
            #1000 core_reset_begin;
            #2000 core_reset_end;
            check(plane_up[3] === 1'b0, "plane 3 up after a core reset with its clock stopped");
            #3000 restart_at = $realtime;
            clock_on(3);
            wait_rejoin(3, restart_at, rejoined_at);
            board.excuse(3, stop_at - stop_margin, rejoined_at);
            check(core_resets == resets_before + 1, "a core reset beyond the soft reset");
            plane_status(3, status_after);
            check(status_after[1:0] == 2'b11 && !status_after[2], "plane 3 not locked, up and included after the rejoin");

            // core is reset, plane 0 stops and its clock returns inside the reset
            #10000 resets_before = core_resets;
            core_reset_begin;
            #500 stop_at = $realtime;
            clock_off(0);
            #1500 restart_at = $realtime;
            clock_on(0);
            #1000 core_reset_end;
            wait_rejoin(0, restart_at, rejoined_at);
            board.excuse(0, stop_at - stop_margin, rejoined_at);
            check(core_resets == resets_before + 1, "a core reset beyond the soft reset");
            plane_status(0, status_after);
            check(status_after[1:0] == 2'b11 && !status_after[2], "plane 0 not locked, up and included after the rejoin");
            #10000 drain(2.0e6);
        end else if (test == "stopwait") begin
            // Plane 3 lags by 1 us, so core often waits on its numbers. A
            // single lossless context runs at 3 cells/us: its events time
            // the skip, and its numbers pass every live plane within a
            // microsecond. A slow context would be left to the gap timer.
            fabric.set_plane_skew(3, 1000.0);
            traffic(0.0, 8'h00, 0);
            fabric.set_rate(6 * 32 + 7, 3.0);

            // plane-down timeout first: 1 us against a gap timeout of 4 us
            host.write_word(REG_DOWN_TIMEOUT, 32'd1);
            down_timeout_us = 1;
            fabric.start;
            #20000 reorder_counters(counts_before);
            clock_stop_case(3, 6000.0, 1'b1, 1'b1, 6 * 32 + 7);
            reorder_counters(counts_after);
            $display("INFO %0s: down timeout 1 us: the number after the gap reached the line %0.1f ns after the stop",
                     test, gap_after);
            check(gap_after >= 0.0 && gap_after <= 500.0 + 1000.0 + 2000.0,
                  "gap not skipped within detection, a 1 us plane-down timeout and 2 us");
            check(counter_delta(counts_after, counts_before, 1) == 0, "gap timer fired before a 1 us plane-down timeout");
            check(counter_delta(counts_after, counts_before, 2) > 0, "no skip through the excluded plane");

            // gap timer first: 2 us against a plane-down timeout of 3 us
            host.write_word(REG_DOWN_TIMEOUT, 32'd3);
            down_timeout_us = 3;
            host.write_word(REG_GAP_TIMEOUT, 32'd2);
            #10000 reorder_counters(counts_before);
            clock_stop_case(3, 6000.0, 1'b0, 1'b1, 6 * 32 + 7);
            reorder_counters(counts_after);
            $display("INFO %0s: gap timeout 2 us: the number after the gap reached the line %0.1f ns after the stop",
                     test, gap_after);
            check(gap_after >= 0.0 && gap_after <= 500.0 + 3000.0 + 2000.0,
                  "gap not skipped within the 2 us gap timeout or the plane-down timeout");
            check(counter_delta(counts_after, counts_before, 1) > 0, "gap timer did not skip the stopped plane's number");
            #10000 drain(2.0e6);
            check_skips;
        end else if (test == "discards") begin
            discard_case;
        end else if (test == "resets") begin
            resets_case;
        end else if (test == "readreset") begin
            read_reset_case;
        end else if (test == "stoptarget") begin
            stoptarget_case;
        end else if (test == "r8") begin
            r8_case;
        end else if (test == "r11") begin
            r11_case;
        end else if (test == "r12") begin
            r12_case;
        end else if (test == "r14") begin
            r14_case;
        end else if (test == "r20") begin
            r20_case;
        end else if (test == "caps-lossy") begin
            caps_lossy_case;
        end else if (test == "caps-lossless") begin
            caps_lossless_case;
        end else if (test == "caps-write") begin
            caps_write_case;
        end else if (test == "caps-off-shift") begin
            caps_off_shift_case;
        end else if (test == "resetkeep") begin
            reset_keep_case;
        end else if (test == "rates") begin
            rates_case;
        end else if (test == "ecc") begin
            ecc_case;
        end else if (test == "lockrule") begin
            lock_rule_case;
        end else if (test == "txphases") begin
            tx_phase_case;
        end else if (test == "resetwrite") begin
            reset_write_case;
        end else if (test == "zerocounts") begin
            zero_counts_case;
        end else begin
            check(0, "unknown test");
        end

        final_checks;
        order.report(test);
        errors = errors + order.errors;
        $display("INFO %0s: %0d cells delivered, %0d line frames, %0d three-arrival cycles, %0d first-cycle arrivals",
                 test, line_receiver.cells, line_receiver.frames, three_of_one, first_cycle_hits);
        $display("INFO %0s: occupancy checked in every core cycle, memory sum at most %0d, %0d occupancy errors",
                 test, memory_sum_high, occupancy_errors);
        $display("INFO %0s: decision at most %0d %0d %0d %0d cycles after presentation by plane, target waits left out",
                 test, decide_worst[0], decide_worst[1], decide_worst[2], decide_worst[3]);
        $display("INFO %0s: at most %0d %0d %0d %0d cells by plane between the pins and their decision, %0d %0d %0d %0d started frames not accepted",
                 test, flight_worst[0], flight_worst[1], flight_worst[2], flight_worst[3],
                 not_accepted[0], not_accepted[1], not_accepted[2], not_accepted[3]);
        check(decided_count[0] + decided_count[1] + decided_count[2] + decided_count[3] > 0,
              "no decision seen by the decision time and in-flight checks");
        check_clocks;
        if (errors == 0)
            $display("PASS %0s", test);
        else
            $display("FAIL %0s: %0d errors", test, errors);
        $finish;
    end

endmodule
