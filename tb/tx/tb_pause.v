`timescale 1ns / 1fs
// Pause transmitter bench: four planes, frame receivers, XOFF latency, one-sided resets, drifting clocks.
`default_nettype none

module tb_pause;

    localparam real CORE_PERIOD = 1000.0 / 90.0;
    localparam real TX_PERIOD = 1000.0 / 150.0;
    localparam real DRIFT_PPM = 100.0;
    localparam real DRIFT_CYCLE = 20000.0;
    localparam real LIMIT = 500.0;              // the specification's pause budget
    localparam real TABLE_WORST = 148.6;        // the specification's latency table, occupancy terms
    localparam real SERIALIZER = TX_PERIOD;     // ODDRX1F stage, assumed as in the table
    localparam real PAD = 2.0;                  // pad and trace, assumed as in the table
    localparam real CARRY = 200.0;              // a change held this long must reach a frame

    // CLOCKS
    reg  core_clk = 1'b0;
    reg  tx_clk = 1'b0;
    real tx_ppm;
    real drift_phase;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    always begin
        drift_phase = $realtime / DRIFT_CYCLE - $floor($realtime / DRIFT_CYCLE);
        tx_ppm = DRIFT_PPM * (drift_phase < 0.5 ? 4.0 * drift_phase - 1.0 : 3.0 - 4.0 * drift_phase);
        #(TX_PERIOD * (1.0 + tx_ppm * 1.0e-6) / 2.0) tx_clk = ~tx_clk;
    end

    // RESETS
    reg  core_reset_in = 1'b1;
    reg  tx_reset_in = 1'b1;
    wire core_rst, tx_rst;

    reset_sync core_reset (.clk(core_clk), .reset_in(core_reset_in), .rst(core_rst));
    reset_sync tx_reset (.clk(tx_clk), .reset_in(tx_reset_in), .rst(tx_rst));

    // DEVICE
    reg  [7:0] xoff = 8'd0;
    reg  [3:0] plane_up = 4'hF;
    wire [7:0] pause_bits;

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : planes
            pause_tx transmitter (
                .core_clk(core_clk), .core_rst(core_rst), .xoff(xoff), .plane_up(plane_up[plane]),
                .clk(tx_clk), .rst(tx_rst), .pause_bits(pause_bits[2*plane +: 2])
            );
        end
    endgenerate

    integer errors = 0;
    reg [8*80-1:0] shown [0:31];                // messages displayed so far
    integer kinds = 0;

    // Past the first 20 errors only the first of each message is displayed.
    // A later check can then be seen to fail behind an earlier one that
    // fails on every frame.
    task fail;
        input [8*80-1:0] message;
        integer k;
        reg     first;
        begin
            errors = errors + 1;
            first = 1'b1;
            for (k = 0; k < kinds; k = k + 1)
                if (shown[k] == message)
                    first = 1'b0;
            if (first && kinds < 32) begin
                shown[kinds] = message;
                kinds = kinds + 1;
            end
            if (errors <= 20 || first)
                $display("%t ERROR %0s", $realtime, message);
        end
    endtask

    // XOFF HISTORY
    // Up to 4096 changes per class, each with the time of the core edge that
    // registered it.
    real    change_time [0:8*4096-1];
    reg     change_value [0:8*4096-1];
    integer changes [0:7];

    // Value of class c at some instant in [from, to]
    function seen_in_window;
        input integer c;
        input         value;
        input real    from;
        input real    to;
        integer n;
        reg     held;
        begin
            seen_in_window = 1'b0;
            held = 1'b0;
            for (n = 0; n < changes[c]; n = n + 1) begin
                if (change_time[c*4096 + n] <= from)
                    held = change_value[c*4096 + n];
                else if (change_time[c*4096 + n] <= to && change_value[c*4096 + n] == value)
                    seen_in_window = 1'b1;
            end
            if (held == value)
                seen_in_window = 1'b1;
        end
    endfunction

    // XOFF DRIVER
    // Each class changes at random. Half of the changes are flipped back one
    // to three core cycles later, which exercises the crossing hold. The
    // draws come from a xorshift generator of the bench's own, because
    // $random(seed) gives another sequence under Verilator than under Icarus.
    reg [31:0] seed = 32'd11;                   // never zero
    integer change_percent = 4;
    integer flip_class = -1;
    integer flip_delay = 0;
    integer c;
    reg [7:0] next_xoff;

    function [31:0] xorshift;
        input [31:0] state;
        reg   [31:0] mixed;
        begin
            mixed = state ^ (state << 13);
            mixed = mixed ^ (mixed >> 17);
            xorshift = mixed ^ (mixed << 5);
        end
    endfunction

    initial begin
        if ($value$plusargs("seed=%d", seed) && seed == 32'd0)
            seed = 32'd1;
        for (c = 0; c < 8; c = c + 1)
            changes[c] = 0;
    end

    task record;
        input [7:0] old_value;
        input [7:0] new_value;
        integer n;
        begin
            for (n = 0; n < 8; n = n + 1)
                if (old_value[n] != new_value[n]) begin
                    change_time[n*4096 + changes[n]] = $realtime;
                    change_value[n*4096 + changes[n]] = new_value[n];
                    changes[n] = changes[n] + 1;
                    new_change(n, new_value[n]);
                end
        end
    endtask

    always @(posedge core_clk) begin
        next_xoff = xoff;
        if (core_rst) begin
            next_xoff = 8'd0;
            flip_class = -1;
        end else begin
            if (flip_class >= 0) begin
                flip_delay = flip_delay - 1;
                if (flip_delay == 0) begin
                    next_xoff[flip_class] = ~next_xoff[flip_class];
                    flip_class = -1;
                end
            end else begin
                seed = xorshift(seed);
                if (seed % 100 < change_percent) begin
                    seed = xorshift(seed);
                    c = seed % 8;
                    next_xoff[c] = ~next_xoff[c];
                    seed = xorshift(seed);
                    if (seed % 2 == 0) begin
                        flip_class = c;
                        seed = xorshift(seed);
                        flip_delay = 1 + seed % 3;
                    end
                end
            end
        end
        if (next_xoff != xoff)
            record(xoff, next_xoff);
        xoff <= next_xoff;
    end

    // CROSSING HOLD
    // Every change of a crossing bit must last three tx cycles of the
    // fastest tx clock, 19.998 ns.
    real    crossing_changed [0:7];
    reg [7:0] crossing_seen = 8'd0;
    real    shortest_hold = 1.0e9;
    integer holds = 0;

    initial
        for (c = 0; c < 8; c = c + 1)
            crossing_changed[c] = 0.0;

    always @(planes[0].transmitter.crossing) begin
        for (c = 0; c < 8; c = c + 1)
            if (planes[0].transmitter.crossing[c] !== crossing_seen[c]) begin
                if (!core_rst && $realtime - crossing_changed[c] < shortest_hold)
                    shortest_hold = $realtime - crossing_changed[c];
                if (!core_rst && $realtime - crossing_changed[c] < 3.0 * TX_PERIOD * (1.0 - DRIFT_PPM * 1.0e-6))
                    fail("crossing bit held less than three tx cycles");
                crossing_changed[c] = $realtime;
                holds = holds + 1;
            end
        crossing_seen = planes[0].transmitter.crossing;
    end

    // LATENCY BOOKKEEPING
    // Every set is followed until a frame carries it on every plane. Of the
    // clears only the latest is followed, since a set may overtake it. A
    // plane that is down or in a tx reset, or came up less than 400 ns ago,
    // is left out of an event.
    localparam integer SETS = 16;
    real    set_time [0:8*SETS-1];
    reg     set_open [0:8*SETS-1];
    reg [3:0] set_done [0:8*SETS-1];            // carried or left out, per plane
    real    clear_time [0:7];
    reg     clear_open [0:7];
    reg [3:0] clear_done [0:7];
    reg [3:0] clear_timed [0:7];
    reg     verdict_open [0:7];                 // clear held past CARRY, frames still arriving
    real    verdict_time [0:7];
    reg [3:0] verdict_missing [0:7];
    integer measured = 0;
    integer clears_timed = 0;
    real    worst_clear = 0.0;
    integer short_clears = 0;
    real    worst = 0.0;
    real    best = 1.0e9;
    real    tx_reset_start = -1.0e9;
    real    tx_reset_end = -1.0e9;
    real    up_time [0:3];
    integer slot;

    initial begin
        for (c = 0; c < 8; c = c + 1) begin
            clear_open[c] = 1'b0;
            verdict_open[c] = 1'b0;
        end
        for (c = 0; c < 8*SETS; c = c + 1)
            set_open[c] = 1'b0;
        for (c = 0; c < 4; c = c + 1)
            up_time[c] = -1.0e9;
    end

    function [3:0] left_out;
        input integer unused;
        integer q;
        begin
            left_out = (tx_rst || tx_reset_in || core_rst || core_reset_in) ? 4'hF : 4'h0;
            for (q = 0; q < 4; q = q + 1)
                if (!plane_up[q] || $realtime - up_time[q] < 400.0)
                    left_out[q] = 1'b1;
        end
    endfunction

    task new_change;
        input integer n;
        input         value;
        begin
            if (value) begin
                // A frame launched before this set reaches its receiver a frame
                // time later, so a long clear is judged on the frames launched
                // before the set as they arrive.
                if (clear_open[n] && (clear_done[n] | clear_timed[n]) != 4'hF) begin
                    if ($realtime - clear_time[n] >= CARRY) begin
                        verdict_open[n] = 1'b1;
                        verdict_time[n] = $realtime;
                        verdict_missing[n] = ~(clear_done[n] | clear_timed[n]);
                    end else begin
                        short_clears = short_clears + 1;
                    end
                end
                clear_open[n] = 1'b0;
                slot = -1;
                for (c = SETS - 1; c >= 0; c = c - 1)
                    if (!set_open[n*SETS + c])
                        slot = c;
                if (slot < 0) begin
                    fail("too many XOFF sets open");
                end else begin
                    set_open[n*SETS + slot] = 1'b1;
                    set_time[n*SETS + slot] = $realtime;
                    set_done[n*SETS + slot] = left_out(0);
                end
            end else begin
                clear_open[n] = 1'b1;
                clear_time[n] = $realtime;
                clear_done[n] = left_out(0);
                clear_timed[n] = 4'h0;
            end
        end
    endtask

    task leave_out;
        input [3:0] planes_out;
        begin
            for (c = 0; c < 8*SETS; c = c + 1)
                if (set_open[c] && set_time[c] > $realtime - LIMIT)
                    set_done[c] = set_done[c] | planes_out;
            for (c = 0; c < 8; c = c + 1) begin
                if (clear_open[c] && clear_time[c] > $realtime - LIMIT)
                    clear_done[c] = clear_done[c] | planes_out;
                if (verdict_open[c])
                    verdict_missing[c] = verdict_missing[c] & ~planes_out;
            end
        end
    endtask

    // A tx reset stops the frames, so changes made near one are not timed
    always @(posedge tx_reset_in) begin
        tx_reset_start = $realtime;
        leave_out(4'hF);
    end

    always @(negedge tx_rst)
        tx_reset_end = $realtime;

    // Sets are held to the latency table. A clear after a kept set waits one
    // frame more, so clears are held to the 500 ns limit only.
    task timed;
        input real latency;
        input      set;
        begin
            if (set) begin
                measured = measured + 1;
                if (latency > worst)
                    worst = latency;
                if (latency < best)
                    best = latency;
            end else begin
                clears_timed = clears_timed + 1;
                if (latency > worst_clear)
                    worst_clear = latency;
            end
            if (latency > LIMIT)
                fail("pause latency above 500 ns");
        end
    endtask

    task frame_seen;
        input integer p;
        input [7:0]   value;
        input real    start;
        integer n, i;
        real    from;
        begin
            for (n = 0; n < 8; n = n + 1) begin
                // A frame bit is the XOFF value two tx cycles and one to three
                // core cycles before the frame register loaded, or for a set a
                // value kept since the load before
                from = start - 2.0 * TX_PERIOD - 3.0 * CORE_PERIOD - 0.5;
                if (value[n])
                    from = from - 12.0 * TX_PERIOD;
                if (!seen_in_window(n, value[n], from, start - 2.0 * TX_PERIOD + 0.5))
                    fail("frame carries an XOFF bit out of its window");

                for (i = n*SETS; i < (n + 1)*SETS; i = i + 1)
                    if (set_open[i] && !set_done[i][p] && set_time[i] < start) begin
                        if (value[n]) begin
                            timed(start - set_time[i], 1'b1);
                            set_done[i][p] = 1'b1;
                        end else if (start - set_time[i] > LIMIT) begin
                            fail("XOFF set not carried within 500 ns");
                            set_done[i][p] = 1'b1;
                        end
                        if (set_done[i] == 4'hF)
                            set_open[i] = 1'b0;
                    end

                if (verdict_open[n] && verdict_missing[n][p]) begin
                    if (start >= verdict_time[n])
                        fail("an XOFF clear held long enough never reached a frame");
                    if (start >= verdict_time[n] || !value[n])
                        verdict_missing[n][p] = 1'b0;
                    if (verdict_missing[n] == 4'h0)
                        verdict_open[n] = 1'b0;
                end

                if (clear_open[n] && !clear_done[n][p] && !clear_timed[n][p] && clear_time[n] < start) begin
                    if (!value[n]) begin
                        timed(start - clear_time[n], 1'b0);
                        clear_timed[n][p] = 1'b1;
                    end else if (start - clear_time[n] > LIMIT) begin
                        fail("XOFF clear not carried within 500 ns");
                        clear_timed[n][p] = 1'b1;
                    end
                end
            end
        end
    endtask

    // PAUSE RECEIVERS
    // A receiver takes the two bits of each tx cycle, bit 1 first, with the
    // time of the edge that launched them. It hunts bit by bit for the sync
    // byte with a good CRC and locks after two good frames running.
    function [7:0] crc8;
        input [7:0] data;
        integer i;
        begin
            crc8 = 8'd0;
            for (i = 7; i >= 0; i = i - 1)
                crc8 = {crc8[6:0], 1'b0} ^ ((crc8[7] ^ data[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    reg  [23:0] window [0:3];
    real        bit_time [0:3][0:23];            // launch time of each bit in the window
    integer     bit_count [0:3];
    integer     good_run [0:3];
    reg  [3:0]  locked;
    integer     frames [0:3];
    integer     lost_locks [0:3];
    real        last_edge = 0.0;
    real        down_time = 0.0;
    reg  [7:0]  first_change;
    integer     frames_while_down = 0;
    reg  [3:0]  break_allowed = 4'hF;
    real        first_start_after_reset [0:3];
    integer     p, b, j;
    reg         bit_value;
    reg         good;

    initial
        for (p = 0; p < 4; p = p + 1) begin
            window[p] = 24'd0;
            bit_count[p] = 0;
            good_run[p] = 0;
            locked[p] = 1'b0;
            frames[p] = 0;
            lost_locks[p] = 0;
            first_start_after_reset[p] = -1.0;
            for (j = 0; j < 24; j = j + 1)
                bit_time[p][j] = 0.0;
        end

    always @(posedge tx_clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            for (b = 1; b >= 0; b = b - 1) begin
                bit_value = pause_bits[2*p + b] === 1'b1;
                window[p] = {window[p][22:0], bit_value};
                for (j = 23; j > 0; j = j - 1)
                    bit_time[p][j] = bit_time[p][j - 1];
                bit_time[p][0] = last_edge;
                bit_count[p] = bit_count[p] + 1;
                good = window[p][23:16] == 8'h7E && crc8(window[p][15:8]) == window[p][7:0];
                if (locked[p] || good_run[p] > 0) begin
                    if (bit_count[p] == 24) begin
                        bit_count[p] = 0;
                        if (good) begin
                            good_run[p] = good_run[p] + 1;
                            if (good_run[p] >= 2)
                                locked[p] = 1'b1;
                            if (locked[p]) begin
                                frames[p] = frames[p] + 1;
                                if ((!plane_up[p] || core_rst) && $realtime - down_time > 200.0)
                                    frames_while_down = frames_while_down + 1;
                                frame_seen(p, window[p][15:8], bit_time[p][23]);
                            end
                        end else begin
                            if (locked[p] && !break_allowed[p])
                                fail("bad pause frame while locked");
                            if (locked[p])
                                lost_locks[p] = lost_locks[p] + 1;
                            locked[p] = 1'b0;
                            good_run[p] = 0;
                        end
                    end
                end else if (good) begin
                    good_run[p] = 1;
                    bit_count[p] = 0;
                end
                if (good && bit_count[p] == 0 && first_start_after_reset[p] < 0.0)
                    first_start_after_reset[p] = bit_time[p][23];
            end
        end
        last_edge = $realtime;
    end

    // SCENARIO
    task tx_reset_pulse;
        input real length;
        begin
            break_allowed = 4'hF;
            tx_reset_in = 1'b1;
            #(length);
            tx_reset_in = 1'b0;
            @(negedge tx_rst);
            for (p = 0; p < 4; p = p + 1)
                first_start_after_reset[p] = -1.0;
            #300;
            wait (locked[0] && locked[1] && locked[2] && locked[3]);
            break_allowed = 4'h0;
            $display("%t tx reset of %0.1f ns: first frame after it launched %0.2f ns after the reset ended",
                     $realtime, length, first_start_after_reset[0] - tx_reset_end);
            for (p = 0; p < 4; p = p + 1)
                // one cycle for the transmitter's own reset register, one to load the frame
                if (first_start_after_reset[p] - tx_reset_end > TX_PERIOD * 2.01)
                    fail("first pause frame after a tx reset is late");
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        if ($test$plusargs("vcd")) begin
            $dumpfile("build/txside/tb_pause.vcd");
            $dumpvars(0, tb_pause);
        end

        #150;
        core_reset_in = 1'b0;
        #100;
        tx_reset_in = 1'b0;
        wait (locked[0] && locked[1] && locked[2] && locked[3]);
        break_allowed = 4'h0;
        $display("%t all four receivers locked", $realtime);

        #40000;

        // tx reset alone, 1 us and the shortest
        tx_reset_pulse(1000.0);
        #5000;
        tx_reset_pulse(0.1);
        #5000;

        // Plane 2 down for 2 us: its frames stop, the others carry on
        break_allowed[2] = 1'b1;
        @(posedge core_clk);
        #0.01;
        plane_up[2] = 1'b0;
        down_time = $realtime;
        leave_out(4'b0100);
        #2000;
        if (locked[2] || frames_while_down != 0)
            fail("plane 2 sent valid frames while down");
        @(posedge core_clk);
        #0.01;
        plane_up[2] = 1'b1;
        up_time[2] = $realtime;
        #400;
        if (!locked[2])
            fail("plane 2 not locked 400 ns after coming up");
        break_allowed[2] = 1'b0;
        $display("%t plane 2 down for 2 us and up again", $realtime);
        #5000;

        // core reset alone: every plane stops, then XOFF moves in the first
        // cycle after it and the crossing takes it on the next edge
        break_allowed = 4'hF;
        leave_out(4'hF);
        down_time = $realtime;
        core_reset_in = 1'b1;
        #400;
        if (locked != 4'h0 || frames_while_down != 0)
            fail("valid pause frames during a core reset");
        core_reset_in = 1'b0;
        @(negedge core_rst);
        change_percent = 100;
        @(posedge core_clk);
        change_percent = 4;
        #0.01;
        first_change = xoff;
        @(posedge core_clk);
        #0.01;
        if (planes[0].transmitter.crossing !== first_change)
            fail("XOFF of the first cycle after a core reset not taken");
        for (p = 0; p < 4; p = p + 1)
            up_time[p] = $realtime;
        #400;
        if (locked != 4'hF)
            fail("receivers not locked 400 ns after a core reset");
        break_allowed = 4'h0;
        $display("%t core reset: frames stopped and returned, first XOFF taken", $realtime);
        #40000;

        // The count of timed sets varies with the seed, so the traffic runs
        // on in steps of 1 us until 1,000 are timed, up to 150 us in all.
        while (measured < 1000 && $realtime < 150000.0)
            #1000;

        $display("set latency at pause_bits: %0d sets timed on four planes, best %0.1f ns, worst %0.1f ns",
                 measured, best, worst);
        $display("clear latency at pause_bits: %0d clears timed, worst %0.1f ns", clears_timed, worst_clear);
        $display("worst at the pin with the ODDRX1F cycle and pad (assumed): %0.1f ns, table %0.1f ns, limit %0.1f ns",
                 worst + SERIALIZER + PAD, TABLE_WORST, LIMIT);
        $display("crossing: %0d changes, shortest hold %0.1f ns", holds, shortest_hold);
        $display("%0d short clears not carried, frames %0d %0d %0d %0d, locks lost %0d %0d %0d %0d",
                 short_clears, frames[0], frames[1], frames[2], frames[3],
                 lost_locks[0], lost_locks[1], lost_locks[2], lost_locks[3]);
        if (worst + SERIALIZER + PAD > TABLE_WORST) begin
            errors = errors + 1;
            $display("ERROR worst latency above the specification's table");
        end
        if (measured < 1000 || short_clears == 0)
            fail("too few changes timed");
        if (errors == 0)
            $display("PASS tb_pause");
        else
            $display("FAIL tb_pause: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_pause: time-out");
        $finish;
    end

endmodule

`default_nettype wire
