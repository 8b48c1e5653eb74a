`timescale 1ns / 1fs
// Line FIFO and framer bench: drifting clocks, stalls, one-sided resets, a scoring line receiver.
`default_nettype none

module tb_line;

    localparam integer SLOTS = 8;
    localparam integer MAX_CELLS = 4096;
    localparam integer READ_LATENCY = 5;       // core cycles from start to the first word
    localparam integer FIRST_SYNC_EDGE = 5;    // position 0 in the first cycle, word 0 selected in the second, sent in the fourth
    localparam real    CORE_PERIOD = 1000.0 / 90.0;
    localparam real    TX_PERIOD = 1000.0 / 150.0;
    localparam real    DRIFT_PPM = 100.0;
    localparam real    DRIFT_CYCLE = 20000.0;  // ns for a sweep from -100 ppm to +100 ppm and back

    // CLOCKS
    // The tx period sweeps between -100 ppm and +100 ppm, so every phase
    // between the two clocks is met many times.
    reg  core_clk = 1'b0;
    reg  tx_clk = 1'b0;
    real tx_ppm;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    real drift_phase;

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
    reg         cell_start = 1'b0;
    wire        can_accept_cell;
    reg         word_valid = 1'b0;
    reg  [63:0] word_data = 64'd0;
    reg         word_last = 1'b0;
    reg         cell_uncorrectable = 1'b0;
    wire        cell_available, head_uncorrectable, take, release_cell, running;
    wire [3:0]  read_word;
    wire [63:0] read_data;
    wire [31:0] line_word;
    wire        line_up;

    line_fifo #(.SLOTS(SLOTS)) fifo (
        .core_clk(core_clk), .core_rst(core_rst),
        .cell_start(cell_start), .can_accept_cell(can_accept_cell),
        .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .cell_uncorrectable(cell_uncorrectable),
        .tx_clk(tx_clk), .tx_rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running)
    );

    line_tx framer (
        .clk(tx_clk), .rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running),
        .line_word(line_word), .line_up(line_up)
    );

    // SCOREBOARD
    reg [575:0] cell_content [0:MAX_CELLS-1];
    reg         cell_flag [0:MAX_CELLS-1];
    integer     accepted = 0;
    integer     received = 0;
    integer     next_expected = 0;
    integer     lost_to_core_reset = 0;
    integer     errors = 0;
    integer     loss_low [0:7];                // cells a core reset may lose, per reset
    integer     loss_high [0:7];
    integer     core_resets = 0;
    integer     reset_mark = 0;                // cells written before the current core reset
    integer     seed = 7;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t ERROR %0s", $realtime, message);
            if (errors == 20) begin
                $display("FAIL tb_line: stopped after 20 errors");
                $finish;
            end
        end
    endtask

    // CORE SIDE SOURCE
    // As in the class queues, a departure is decided on can_accept_cell in
    // one cycle and cell_start is raised in the next, and no decision follows
    // for LINE_GAP cycles. The words follow READ_LATENCY cycles after the
    // start without a gap, as from the departure read.
    localparam [3:0] LINE_GAP = 4'd8;
    localparam integer REQUEST_BIT = $clog2(SLOTS) + 2;   // tx_request in the core-side synchronizer

    reg     want = 1'b0;
    integer stall_percent = 0;
    integer flag_percent = 5;
    integer cycle = 0;
    integer plan_cell [0:31];                  // word schedule by cycle, -1 for none
    integer plan_word [0:31];
    integer start_wait = 0;                    // cycles since want rose without a start
    integer worst_start_wait = 0;
    reg     urgent = 1'b0;                     // start held from the first cycle after a reset
    integer urgent_cycles = 0;
    integer urgent_index = -1;
    reg [3:0] line_wait = 4'd0;
    reg     decide;
    integer k;

    // Directed decision around a tx reset
    // While hold is set the source decides only for the aimed cell. That
    // decision is due in the cycle whose request age is -aim_offset, where
    // age 0 is the first core cycle with the tx request synchronized, and
    // is then kept pending until the flag allows it.
    reg     hold = 1'b0;
    reg     aimed = 1'b0;
    reg     aim_pending = 1'b0;
    integer aim_offset = 0;
    integer aim_index = -1;
    integer aim_decision = -1;                 // cycle of the directed decision
    integer request_age = -2;                  // -1 while the request is in the first flop
    integer request_cycle = -1;

    initial
        for (k = 0; k < 32; k = k + 1)
            plan_cell[k] = -1;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (fifo.tx_request_sync) begin
            if (request_age < 0)
                request_cycle = cycle;
            request_age = request_age < 0 ? 0 : request_age + 1;
        end else begin
            request_age = fifo.core_side_sync.first[REQUEST_BIT] ? -1 : -2;
        end

        if (core_rst) begin
            want <= 1'b0;
            cell_start <= 1'b0;
            line_wait <= 4'd0;
            word_valid <= 1'b0;
            word_last <= 1'b0;
            for (k = 0; k < 32; k = k + 1)
                plan_cell[k] = -1;
        end else begin
            if (cell_start) begin
                if (accepted >= MAX_CELLS) begin
                    fail("scoreboard full");
                end else begin
                    for (k = 0; k < 9; k = k + 1)
                        cell_content[accepted][576 - 64*(k+1) +: 64] = {$random(seed), $random(seed)};
                    cell_content[accepted][575:544] = accepted;
                    cell_flag[accepted] = ($unsigned($random(seed)) % 100) < flag_percent;
                    for (k = 0; k < 9; k = k + 1) begin
                        if (plan_cell[(cycle + READ_LATENCY + k) % 32] != -1)
                            fail("departure reads overlap");
                        plan_cell[(cycle + READ_LATENCY + k) % 32] = accepted;
                        plan_word[(cycle + READ_LATENCY + k) % 32] = k;
                    end
                    if (urgent)
                        urgent_index = accepted;
                    urgent = 1'b0;
                    if (aim_pending && aim_decision == cycle - 1)
                        aim_index = accepted;
                    accepted = accepted + 1;
                end
                start_wait = 0;
            end else if (want && !hold) begin
                start_wait = start_wait + 1;
            end
            if (urgent)
                urgent_cycles = urgent_cycles + 1;
            if (start_wait > worst_start_wait)
                worst_start_wait = start_wait;
            if (aim_index >= 0)
                aim_pending = 1'b0;

            // Directed decision
            if (aimed && request_age == -aim_offset) begin
                aimed = 1'b0;
                aim_pending = 1'b1;
                if (aim_offset < 0 && can_accept_cell)
                    fail("can_accept_cell high after the tx request reached core");
                if (aim_offset >= 0 && !can_accept_cell)
                    fail("directed case missed, line FIFO not ready at the decision");
            end

            decide = (want && !hold || urgent || aim_pending) && can_accept_cell && line_wait == 4'd0;
            if (decide && aim_pending)
                aim_decision = cycle;
            cell_start <= decide;
            if (decide)
                line_wait <= LINE_GAP;
            else if (line_wait != 4'd0)
                line_wait <= line_wait - 4'd1;

            word_valid <= 1'b0;
            word_last <= 1'b0;
            cell_uncorrectable <= 1'b0;
            if (plan_cell[cycle % 32] != -1) begin
                word_valid <= 1'b1;
                word_data <= cell_content[plan_cell[cycle % 32]][576 - 64*(plan_word[cycle % 32] + 1) +: 64];
                word_last <= plan_word[cycle % 32] == 8;
                cell_uncorrectable <= plan_word[cycle % 32] == 8 && cell_flag[plan_cell[cycle % 32]];
                plan_cell[cycle % 32] = -1;
            end

            want <= ($unsigned($random(seed)) % 100) >= stall_percent;
        end
    end

    // WRITES REFUSED DURING A TX RESET
    // A start may still be taken in the first four core cycles of the reset,
    // while the request crosses.
    integer tx_reset_core_cycles = 0;
    integer refused_checked = 0;

    always @(posedge core_clk) begin
        tx_reset_core_cycles = tx_rst ? tx_reset_core_cycles + 1 : 0;
        if (tx_rst && tx_reset_core_cycles > 4) begin
            refused_checked = refused_checked + 1;
            if (can_accept_cell)
                fail("can_accept_cell high during a tx reset");
        end
    end

    // LINE RECEIVER
    function [31:0] crc32_serial;
        input [31:0] crc;
        input [31:0] data;
        integer i;
        begin
            crc32_serial = crc;
            for (i = 31; i >= 0; i = i - 1)
                crc32_serial = {crc32_serial[30:0], 1'b0} ^ ((crc32_serial[31] ^ data[i]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    reg  [31:0] frame [0:19];
    integer     frame_words = 0;
    reg         locked = 1'b0;
    reg         break_allowed = 1'b1;          // a tx reset may cut a frame
    reg  [7:0]  last_count = 8'd0;
    integer     good_frames = 0;
    integer     idle_frames = 0;
    integer     cell_frames = 0;
    integer     flagged_frames = 0;
    integer     cut_frames = 0;
    integer     idle_while_loaded = 0;
    integer     saturated = 0;                 // set while the source never stalls
    integer     cells_after_core_request = 0;
    integer     core_reset_frames = -1;        // frames begun since a core reset, -1 when none
    integer     cycles_since_tx_reset = -1;
    integer     first_sync_delay = -1;
    real        aim_received = -1.0;
    reg  [31:0] crc;
    reg  [575:0] received_cell;
    integer     i;

    task check_frame;
        reg [7:0] frame_type;
        begin
            crc = 32'hFFFF_FFFF;
            for (i = 0; i < 19; i = i + 1)
                crc = crc32_serial(crc, frame[i]);
            frame_type = frame[0][15:8];
            if (crc !== frame[19] || frame[0][31:16] !== 16'hC33C || frame_type > 8'h02 || ^frame_type === 1'bx) begin
                if (break_allowed)
                    cut_frames = cut_frames + 1;
                else
                    fail("bad frame on the line");
                locked = 1'b0;
            end else begin
                if (locked && frame[0][7:0] != last_count + 8'd1)
                    fail("frame count skipped");
                last_count = frame[0][7:0];
                locked = 1'b1;
                // A frame finishing just after a reset began does not end the break
                if (cycles_since_tx_reset > 24)
                    break_allowed = 1'b0;
                good_frames = good_frames + 1;
                if (core_reset_frames >= 0)
                    core_reset_frames = core_reset_frames + 1;
                if (frame_type == 8'h00) begin
                    idle_frames = idle_frames + 1;
                    for (i = 1; i < 19; i = i + 1)
                        if (frame[i] != 32'd0)
                            fail("idle frame carries data");
                    if (saturated > 0 && accepted > received)
                        idle_while_loaded = idle_while_loaded + 1;
                end else begin
                    cell_frames = cell_frames + 1;
                    for (i = 0; i < 18; i = i + 1)
                        received_cell[575 - 32*i -: 32] = frame[i + 1];
                    score(received_cell, frame_type == 8'h02);
                end
            end
        end
    endtask

    // A core reset may lose the cells in the FIFO and the one being written,
    // so at most SLOTS + 2 cells written before it.
    function lost_allowed;
        input integer index;
        integer r;
        begin
            lost_allowed = 1'b0;
            for (r = 0; r < core_resets; r = r + 1)
                if (index >= loss_low[r] && index < loss_high[r])
                    lost_allowed = 1'b1;
        end
    endfunction

    // Cells must arrive in order and once each. Only a core reset may lose
    // cells, and only cells written before it.
    task score;
        input [575:0] value;
        input         flag;
        integer index;
        begin
            index = value[575:544];
            if (index < next_expected || index >= accepted) begin
                fail("cell out of order or never written");
            end else begin
                for (i = next_expected; i < index; i = i + 1) begin
                    if (!lost_allowed(i))
                        fail("cell lost outside a core reset");
                    lost_to_core_reset = lost_to_core_reset + 1;
                end
                if (core_reset_frames > 2 && index < reset_mark)
                    cells_after_core_request = cells_after_core_request + 1;
                if (value != cell_content[index])
                    fail("cell content differs");
                if (flag != cell_flag[index])
                    fail("uncorrectable flag differs");
                if (flag)
                    flagged_frames = flagged_frames + 1;
                if (index == urgent_index)
                    $display("%t first cell after reset (%0d) received", $realtime, index);
                if (index == aim_index)
                    aim_received = $realtime;
                next_expected = index + 1;
                received = received + 1;
            end
        end
    endtask

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            cycles_since_tx_reset = 0;
        end else if (cycles_since_tx_reset >= 0) begin
            cycles_since_tx_reset = cycles_since_tx_reset + 1;
            if (line_word[31:16] === 16'hC33C && first_sync_delay < 0)
                first_sync_delay = cycles_since_tx_reset;
            else if (first_sync_delay < 0 && line_word !== 32'd0)
                fail("line not quiet before the first frame after a tx reset");
        end

        if (!locked && frame_words == 0 && line_word[31:16] !== 16'hC33C) begin
            if (line_word !== 32'd0 && !break_allowed)
                fail("unframed word on the line");
        end else begin
            frame[frame_words] = line_word;
            frame_words = frame_words + 1;
            if (frame_words == 20) begin
                check_frame;
                frame_words = 0;
            end
        end
    end

    // SCENARIO
    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_clk);
        end
    endtask

    integer tx_resets = 0;

    task pulse_tx_reset;
        input real length;
        begin
            #(TX_PERIOD * 0.37);
            tx_resets = tx_resets + 1;
            break_allowed = 1'b1;
            first_sync_delay = -1;
            tx_reset_in = 1'b1;
            #(length);
            tx_reset_in = 1'b0;
            @(negedge tx_rst);
            @(posedge core_clk);
            urgent = 1'b1;
            urgent_cycles = 0;
        end
    endtask

    task pulse_core_reset;
        input real length;
        begin
            #(CORE_PERIOD * 0.61);
            mark_core_reset;
            core_reset_in = 1'b1;
            #(length);
            core_reset_in = 1'b0;
            @(negedge core_rst);
            #0.01;
            urgent = 1'b1;
            urgent_cycles = 0;
        end
    endtask

    task mark_core_reset;
        begin
            reset_mark = accepted;
            loss_low[core_resets] = accepted - SLOTS - 2;
            loss_high[core_resets] = accepted;
            core_resets = core_resets + 1;
            core_reset_frames = 0;
        end
    endtask

    // The aimed departure must reach the line whole after the reset, behind
    // every cell that the FIFO held.
    task tx_reset_at_decision;
        input integer      offset;
        input real         length;
        input [8*40-1:0]   name;
        integer held;
        real    released;
        begin
            hold = 1'b1;
            core_cycles(20);
            held = accepted - received - lost_to_core_reset;
            aim_offset = offset;
            aim_index = -1;
            aim_decision = -1;
            aim_received = -1.0;
            aimed = 1'b1;

            @(negedge core_clk);
            tx_resets = tx_resets + 1;
            break_allowed = 1'b1;
            first_sync_delay = -1;
            tx_reset_in = 1'b1;
            #(length);
            tx_reset_in = 1'b0;
            @(negedge tx_rst);
            released = $realtime;
            expect_first_sync;
            core_cycles(400);

            $display("%t tx reset of %0.1f ns with the request %0s: %0d cells held, cell %0d decided in request cycle %0d, %0d received",
                     $realtime, length, name, held, aim_index, aim_decision - request_cycle, received);
            if (held < 2)
                fail("directed case missed, line FIFO nearly empty at the reset");
            if (aim_index < 0)
                fail("directed case missed, no start for the aimed cell");
            else if (offset >= 0 ? aim_decision - request_cycle != -offset : aim_decision - request_cycle < 2)
                fail("directed case missed its cycle");
            if (received + lost_to_core_reset != accepted)
                fail("departed cell lost across a tx reset");
            else if (aim_received < released)
                fail("aimed cell not received after the tx reset");
            aimed = 1'b0;
            aim_pending = 1'b0;
            hold = 1'b0;
        end
    endtask

    task expect_first_sync;
        begin
            wait (first_sync_delay >= 0);
            $display("%t sync word seen at tx edge %0d after the reset", $realtime, first_sync_delay);
            if (first_sync_delay != FIRST_SYNC_EDGE)
                fail("first frame after a tx reset does not start in the first cycle");
        end
    endtask

    task report_urgent;
        input [8*24-1:0] name;
        begin
            wait (!urgent);
            $display("%t %0s: start held from the first cycle, taken after %0d cycles", $realtime,
                     name, urgent_cycles);
        end
    endtask

    integer phase_start;

    initial begin
        $timeformat(-9, 1, " ns", 12);
        if ($test$plusargs("vcd")) begin
            $dumpfile("build/txside/tb_line.vcd");
            $dumpvars(0, tb_line);
        end

        // Power-up: both domains in reset, core released first
        #200;
        core_reset_in = 1'b0;
        #300;
        tx_reset_in = 1'b0;
        wait (line_up);
        $display("%t line up after power-up", $realtime);

        // Saturated traffic: after the first cell no idle frame may appear
        stall_percent = 0;
        core_cycles(200);
        saturated = 1;
        phase_start = idle_while_loaded;
        core_cycles(1350);
        saturated = 0;
        $display("%t saturated: %0d cells, %0d idle frames while cells waited", $realtime, received,
                 idle_while_loaded - phase_start);
        if (idle_while_loaded != phase_start)
            fail("line idle under saturated load");
        if (received < 100)
            fail("too few cells under saturated load");

        // Random stalls
        stall_percent = 60;
        core_cycles(900);

        // tx reset alone while the FIFO has room
        stall_percent = 85;
        core_cycles(400);
        pulse_tx_reset(500.0);
        expect_first_sync;
        report_urgent("tx reset, 0.5 us");
        core_cycles(500);

        // tx reset alone in mid-traffic, 1 us
        stall_percent = 10;
        pulse_tx_reset(1000.0);
        expect_first_sync;
        report_urgent("tx reset, 1 us");
        core_cycles(600);

        // core reset alone in mid-traffic, 0.5 us
        pulse_core_reset(500.0);
        report_urgent("core reset, 0.5 us");
        core_cycles(300);
        $display("%t core reset: %0d cells lost, %0d cell frames begun after the request",
                 $realtime, lost_to_core_reset, cells_after_core_request);
        if (cells_after_core_request != 0)
            fail("cell frame after a core reset request");
        core_reset_frames = -1;
        core_cycles(300);

        // Shortest resets, three cycles of the synchronizer
        pulse_tx_reset(0.1);
        expect_first_sync;
        report_urgent("tx reset, shortest");
        core_cycles(500);
        pulse_core_reset(0.1);
        report_urgent("core reset, shortest");
        core_cycles(500);

        // tx reset request reaching core one cycle before the decision, between
        // the decision and the start, and in the start cycle. The shortest
        // reset ends its handshake while the aimed cell is still being written.
        stall_percent = 0;
        core_cycles(300);
        tx_reset_at_decision(-1, 500.0, "one cycle before the decision");
        core_cycles(300);
        tx_reset_at_decision(0, 500.0, "between decision and start");
        core_cycles(300);
        tx_reset_at_decision(1, 500.0, "in the start cycle");
        core_cycles(300);
        tx_reset_at_decision(0, 0.1, "between decision and start");
        stall_percent = 10;
        core_cycles(300);

        // Overlapping resets: tx first, core inside it
        break_allowed = 1'b1;
        tx_resets = tx_resets + 1;
        tx_reset_in = 1'b1;
        #300;
        mark_core_reset;
        core_reset_in = 1'b1;
        #200;
        tx_reset_in = 1'b0;
        #150;
        core_reset_in = 1'b0;
        core_cycles(800);

        // Drain
        stall_percent = 100;
        core_cycles(400);

        $display("accepted %0d, received %0d, lost to core resets %0d, good frames %0d (%0d cell, %0d idle, %0d flagged), cut frames %0d",
                 accepted, received, lost_to_core_reset, good_frames, cell_frames, idle_frames,
                 flagged_frames, cut_frames);
        $display("refusal checked in %0d core cycles of tx reset, worst start wait %0d cycles",
                 refused_checked, worst_start_wait);
        if (received + lost_to_core_reset != accepted)
            fail("cells missing at the end");
        if (refused_checked == 0 || flagged_frames == 0 || cut_frames == 0)
            fail("a case was not reached");
        if (cut_frames > tx_resets)
            fail("more cut frames than tx resets");
        if (errors == 0)
            $display("PASS tb_line");
        else
            $display("FAIL tb_line: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_line: time-out");
        $finish;
    end

endmodule

`default_nettype wire
