`timescale 1ns / 1fs
// Plane receiver and crossing FIFO bench with drifting clocks, errors and resets.
module tb_plane_rx;

    parameter [1:0] PLANE = 2'd0;
    parameter       SETTLE_CYCLES = 16;         // training dwell times, shortened for some runs
    parameter       WINDOW_CYCLES = 160;
    parameter       MAX_FAILS = 24;

    localparam MAX_FRAMES = 4096;
    localparam IDLE = 0, GOOD = 1, BAD_CRC = 2, BAD_SYNC = 3, BAD_PLANE = 4, BAD_BOTH = 5;

    // CLOCKS
    // rx runs at 150 MHz with a slow drift of up to 300 ppm, core at 90 MHz
    reg  rx_clk = 1'b0;
    reg  core_clk = 1'b0;
    real drift_ppm = -300.0;
    real drift_step = 0.5;

    always begin
        #(3.333333333 * (1.0 + drift_ppm * 1.0e-6)) rx_clk = ~rx_clk;
    end

    always @(posedge rx_clk) begin
        drift_ppm = drift_ppm + drift_step * 0.01;
        if (drift_ppm > 300.0 || drift_ppm < -300.0)
            drift_step = -drift_step;
    end

    always #5.555555556 core_clk = ~core_clk;

    reg rx_rst = 1'b1;
    reg core_rst = 1'b1;
    reg register_rst = 1'b1;               // the first core reset only

    // VECTORS
    reg [15:0]  frames [0:41 * MAX_FRAMES - 1];
    reg [647:0] expected [0:MAX_FRAMES - 1];
    reg [15:0]  idle [0:39];
    integer     frame_count;
    reg [1023:0] vectors;
    reg [8*16-1:0] scenario;
    integer     target_word;
    integer     seed;
    integer     handle;
    integer     fault_tag;
    integer     fault_bit;
    integer     case5_lead;

    // DUT
    wire [15:0] lane_nibbles;
    wire [3:0]  delay_loadn, delay_move, delay_direction, delay_limit, align_word;
    wire        wr_ready, wr_hold, wr_en, wr_commit;
    wire [3:0]  wr_word;
    wire [71:0] wr_data;
    wire        locked, heartbeat;
    wire [15:0] crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses;
    wire        cell_valid;
    wire        header_valid;
    wire [647:0] cell_data;
    wire        cell_taken;
    wire [71:0] write_word;
    wire        cells_discarded_event;
    wire        rx_in_reset, rx_locked, rx_heartbeat;
    wire [95:0] rx_status;

    plane_rx #(
        .PLANE         (PLANE),
        .SETTLE_CYCLES (SETTLE_CYCLES),
        .WINDOW_CYCLES (WINDOW_CYCLES),
        .MAX_FAILS     (MAX_FAILS)
    ) receiver (
        .clk             (rx_clk),
        .rst             (rx_rst),
        .lane_nibbles    (lane_nibbles),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_limit),
        .align_word      (align_word),
        .wr_ready        (wr_ready),
        .wr_hold         (wr_hold),
        .wr_en           (wr_en),
        .wr_word         (wr_word),
        .wr_data         (wr_data),
        .wr_commit       (wr_commit),
        .locked          (locked),
        .heartbeat       (heartbeat),
        .crc_errors      (crc_errors),
        .sync_errors     (sync_errors),
        .plane_errors    (plane_errors),
        .full_drops      (full_drops),
        .reset_drops     (reset_drops),
        .lock_losses     (lock_losses)
    );

    plane_fifo fifo (
        .wclk                  (rx_clk),
        .wrst                  (rx_rst),
        .wr_ready              (wr_ready),
        .wr_hold               (wr_hold),
        .wr_en                 (wr_en),
        .wr_word               (wr_word),
        .wr_data               (wr_data),
        .wr_commit             (wr_commit),
        .wr_locked             (locked),
        .wr_heartbeat          (heartbeat),
        .wr_status             ({crc_errors, sync_errors, plane_errors, full_drops, reset_drops,
                                 lock_losses}),
        .clk                   (core_clk),
        .rst                   (core_rst),
        .status_rst            (register_rst),
        .cell_valid            (cell_valid),
        .header_valid          (header_valid),
        .cell_data             (cell_data),
        .cell_taken            (cell_taken),
        .write_word            (write_word),
        .cells_discarded_event (cells_discarded_event),
        .rx_in_reset           (rx_in_reset),
        .rx_locked             (rx_locked),
        .rx_heartbeat          (rx_heartbeat),
        .rx_status             (rx_status)
    );

    // LANES
    reg  [15:0] tx_word;
    integer     lane_offset [0:3];
    integer     jitter_ps = 120;
    integer     setup_ps = 80;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            lane_model model (
                .clk        (rx_clk),
                .tx_nibble  (tx_word[4 * lane +: 4]),
                .loadn      (delay_loadn[lane]),
                .move       (delay_move[lane]),
                .direction  (delay_direction[lane]),
                .align_word (align_word[lane]),
                .offset_ps  (lane_offset[lane]),
                .jitter_ps  (jitter_ps),
                .setup_ps   (setup_ps),
                .rx_nibble  (lane_nibbles[4 * lane +: 4]),
                .cflag      (delay_limit[lane])
            );
        end
    endgenerate

    // SENDER
    // Idle frames go out until the receiver reports lock, as the fabric does
    integer word_position = 0;
    integer current = -1;
    integer next_frame = 0;
    reg     hold_traffic = 1'b0;
    integer tally [0:5];
    integer sent_total = 0;
    real    frame_start [0:MAX_FRAMES - 1];   // word 0 of each vector frame on the lanes
    integer first_after_lock = -1;
    reg     relock_pending = 1'b0;
    integer k;

    always @(posedge rx_clk) begin
        if (word_position == 0) begin
            if (locked && !hold_traffic && next_frame < frame_count) begin
                current = next_frame;
                next_frame = next_frame + 1;
                frame_start[current] = $realtime;
                tally[frames[41 * current]] = tally[frames[41 * current]] + 1;
                sent_total = sent_total + 1;
                if (relock_pending && frames[41 * current] == GOOD) begin
                    first_after_lock = current;
                    relock_pending = 1'b0;
                end
            end else begin
                current = -1;
            end
        end
        tx_word <= (current < 0) ? idle[word_position] : frames[41 * current + 1 + word_position];
        word_position = (word_position + 1) % 40;
    end

    // CONSUMER
    integer take_percent = 100;
    reg     take_enable = 1'b0;
    reg     check_hold = 1'b0;
    reg     core_rst_seen = 1'b0;          // reset has had an edge
    reg [647:0] last_taken;
    reg     delivered [0:MAX_FRAMES - 1];
    integer delivered_count = 0;
    integer last_tag = -1;
    integer errors = 0;
    integer tag;
    integer write_words = 0;                // write-out words checked
    integer drain_write_words = 0;          // of them, during a case 5 drain

    assign cell_taken = cell_valid && take_enable;

    always @(posedge core_clk) begin
        if (check_hold && !core_rst && cell_data !== last_taken) begin
            $display("ERROR %0t: assembly register changed in the cycle after a take", $time);
            errors = errors + 1;
        end
        check_hold = 1'b0;
        if (cell_valid && core_rst && core_rst_seen) begin
            $display("ERROR %0t: cell presented during core reset", $time);
            errors = errors + 1;
        end
        if (cell_valid && cell_taken) begin
            tag = cell_data[30:0];
            if (tag >= frame_count || frames[41 * tag] != GOOD) begin
                $display("ERROR %0t: delivered cell with tag %0d is not a good cell", $time, tag);
                errors = errors + 1;
            end else begin
                if (delivered[tag]) begin
                    $display("ERROR %0t: cell %0d delivered twice", $time, tag);
                    errors = errors + 1;
                end
                if (tag <= last_tag) begin
                    $display("ERROR %0t: cell %0d delivered after %0d", $time, tag, last_tag);
                    errors = errors + 1;
                end
                if (cell_data !== expected[tag]) begin
                    $display("ERROR %0t: cell %0d differs from the expected stored cell", $time, tag);
                    errors = errors + 1;
                end
                delivered[tag] = 1'b1;
                last_tag = tag;
            end
            delivered_count = delivered_count + 1;
            last_taken = cell_data;
            check_hold = 1'b1;
        end
        take_enable <= ($urandom(seed) % 100) < take_percent;
        core_rst_seen = core_rst;
    end

    // MONITORS
    // The FIFO totals each count over the receiver's resets. A count that
    // falls to zero was cleared, and its last value is carried.
    wire [95:0] counts = {crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses};
    reg  [95:0] counts_last;
    reg  [95:0] counts_carried = 96'd0;
    integer     kind;

    always @(posedge rx_clk) begin
        for (kind = 0; kind < 6; kind = kind + 1)
            if (counts[16 * kind +: 16] == 16'd0 && counts_last[16 * kind +: 16] != 16'd0)
                counts_carried[16 * kind +: 16] = counts_carried[16 * kind +: 16] +
                                                  counts_last[16 * kind +: 16];
        counts_last = counts;
    end

    integer commits = 0;
    integer discards = 0;
    integer heartbeat_age = 0;
    reg     last_heartbeat = 1'b0;
    integer first_cycle_hits = 0;
    reg     previous_hold = 1'b1;
    reg     first_cycle = 1'b0;

    always @(posedge rx_clk) begin
        if (wr_commit && fifo.rx_state == 3'd0)
            commits = commits + 1;

        // A cell decided in the first cycle after the handshake must be taken in
        if (first_cycle) begin
            first_cycle = 1'b0;
            if (!receiver.accepted) begin
                $display("ERROR %0t: cell refused in the first cycle after the handshake", $time);
                errors = errors + 1;
            end
        end
        if (receiver.word_index == 6'd4 && receiver.state == 4'd10 && receiver.sync_ok &&
            receiver.frame_type == 2'b01 && receiver.plane_ok && previous_hold && !wr_hold &&
            wr_ready) begin
            first_cycle_hits = first_cycle_hits + 1;
            first_cycle = 1'b1;
        end
        previous_hold = wr_hold;
    end

    always @(posedge core_clk) begin
        if (cells_discarded_event)
            discards = discards + 1;
        if (rx_heartbeat != last_heartbeat || rx_rst || core_rst)
            heartbeat_age = 0;
        else
            heartbeat_age = heartbeat_age + 1;
        if (heartbeat_age > 32) begin
            $display("ERROR %0t: no heartbeat toggle for 32 core cycles", $time);
            errors = errors + 1;
            heartbeat_age = 0;
        end
        last_heartbeat = rx_heartbeat;
    end

    // HEADER
    // header_valid must rise in the cycle word 0 of a cell lands in cell_data,
    // at least seven cycles before cell_valid, and fall with cell_valid on the
    // take. Admission reads source and class from the rise on, so they hold
    // while it is high. It is low from the first edge of a core reset and
    // whenever the handshake acknowledges. The values here are those of the
    // cycle before the edge.
    localparam HEADER_LEAD = 7;
    reg         header_last = 1'b0;
    reg         cell_valid_last = 1'b0;
    reg         taken_last = 1'b0;
    reg         core_rst_last = 1'b0;
    reg  [71:0] word0_last = 72'd0;
    reg  [71:0] header_word = 72'd0;
    integer     header_age = 0;
    integer     header_lead_min = 1000;
    integer     headers = 0;
    integer     headers_taken = 0;
    integer     headers_reset = 0;
    integer     headers_in_handshake = 0;
    reg         header_handshake_seen = 1'b0;

    always @(posedge core_clk) begin
        if (header_valid && !header_last) begin
            headers = headers + 1;
            header_age = 0;
            header_word = cell_data[71:0];
            header_handshake_seen = 1'b0;
            if (cell_data[71:0] === word0_last) begin
                $display("ERROR %0t: header_valid rose without a new word 0 in cell_data", $time);
                errors = errors + 1;
            end
        end else if (header_valid) begin
            header_age = header_age + 1;
        end

        if (cell_data[71:0] !== word0_last && cell_data[71:0] !== 72'd0 && !(header_valid && !header_last)) begin
            $display("ERROR %0t: word 0 of a cell landed without header_valid rising", $time);
            errors = errors + 1;
        end

        if (header_valid && cell_data[63:56] !== header_word[63:56]) begin
            $display("ERROR %0t: source or class changed while header_valid was high", $time);
            errors = errors + 1;
        end

        if (cell_valid && !header_valid) begin
            $display("ERROR %0t: cell_valid without header_valid", $time);
            errors = errors + 1;
        end

        if (cell_valid && !cell_valid_last && header_valid) begin
            if (header_age < header_lead_min)
                header_lead_min = header_age;
            if (header_age < HEADER_LEAD) begin
                $display("ERROR %0t: header_valid rose %0d cycles before cell_valid", $time, header_age);
                errors = errors + 1;
            end
        end

        if (cell_valid && cell_taken) begin
            headers_taken = headers_taken + 1;
            if (cell_data[71:0] !== header_word) begin
                $display("ERROR %0t: the cell taken is not the one whose header was shown", $time);
                errors = errors + 1;
            end
        end

        if (taken_last && (header_valid || cell_valid)) begin
            $display("ERROR %0t: header_valid or cell_valid still high after the take", $time);
            errors = errors + 1;
        end

        if (header_last && !header_valid && !taken_last) begin
            if (core_rst_last) begin
                headers_reset = headers_reset + 1;
            end else begin
                $display("ERROR %0t: header_valid fell without a take or a core reset", $time);
                errors = errors + 1;
            end
        end

        if (core_rst_last && header_valid) begin
            $display("ERROR %0t: header_valid high after a core reset edge", $time);
            errors = errors + 1;
        end

        if (fifo.core_acknowledge && header_valid) begin
            $display("ERROR %0t: header_valid high while the reset handshake acknowledges", $time);
            errors = errors + 1;
        end

        if (header_valid && rx_in_reset && !header_handshake_seen) begin
            headers_in_handshake = headers_in_handshake + 1;
            header_handshake_seen = 1'b1;
        end

        header_last = header_valid;
        cell_valid_last = cell_valid;
        taken_last = cell_valid && cell_taken;
        core_rst_last = core_rst;
        word0_last = cell_data[71:0];
    end

    // CASE 5
    // The request is set with rx reset and seen by the core state machine two
    // core cycles later, so the trigger runs two gather words ahead.
    reg     case5_armed = 1'b0;
    reg     case5_fired = 1'b0;
    integer case5_position = -2;
    integer case5_delivered = 0;
    integer case5_expected_discards = 0;
    integer case5_discards_before = 0;
    reg     case5_seen = 1'b0;
    reg     case5_done = 1'b0;

    always @(posedge core_clk) begin
        #0.001;
        if (case5_armed && !case5_fired) begin
            if ((target_word == 0 && cell_valid && cell_taken && fifo.cell_waiting &&
                 fifo.core_state == 3'd0) ||
                (target_word == 1 && fifo.gather_start) ||
                (target_word >= 2 && fifo.fill_valid && fifo.fill_word == target_word - case5_lead)) begin
                rx_rst = 1'b1;
                case5_fired = 1'b1;
            end
        end
        if (case5_fired && !case5_seen && fifo.core_state == 3'd0 && fifo.rx_request_sync) begin
            case5_seen = 1'b1;
            case5_position = fifo.fill_valid ? fifo.fill_word : (cell_valid ? 9 : -1);
            case5_delivered = delivered_count;
            case5_discards_before = discards;
            case5_expected_discards = commits - delivered_count - discards -
                                      ((fifo.fill_valid || fifo.reading || cell_valid) ? 1 : 0);
        end
        if (case5_seen && !case5_done && fifo.core_acknowledge) begin
            case5_done = 1'b1;
            $display("%0t: case 5 request seen at gather word %0d, %0d delivered, %0d discarded and %0d words written out during the drain",
                     $time, case5_position, delivered_count - case5_delivered, discards - case5_discards_before,
                     drain_write_words);
            if (drain_write_words < 9 * (delivered_count - case5_delivered)) begin
                $display("ERROR: case 5 wrote out %0d words of %0d cells taken during the drain", drain_write_words,
                         delivered_count - case5_delivered);
                errors = errors + 1;
            end
            if (case5_position != target_word) begin
                $display("ERROR: case 5 request seen at gather word %0d, wanted %0d", case5_position,
                         target_word);
                errors = errors + 1;
            end
            if (delivered_count - case5_delivered != (case5_position >= 0 ? 1 : 0)) begin
                $display("ERROR: case 5 delivered %0d cells during the drain", delivered_count - case5_delivered);
                errors = errors + 1;
            end
            if (discards - case5_discards_before != case5_expected_discards) begin
                $display("ERROR: case 5 discarded %0d cells, expected %0d", discards - case5_discards_before,
                         case5_expected_discards);
                errors = errors + 1;
            end
            if (cell_data !== 648'd0 || cell_valid) begin
                $display("ERROR: case 5 assembly register not cleared at the acknowledge");
                errors = errors + 1;
            end
        end
    end

    // WRITE-OUT
    // Word k of a cell taken in cycle t must be on write_word in t + 2 + k.
    // A core reset abandons the write-out. The rx reset handshake must not
    // acknowledge while a word of a taken cell has still to leave.
    reg [71:0] write_expected [0:15];
    reg        write_pending [0:15];
    integer    core_cycle = 0;
    integer    write_offset = 2;
    integer    w;

    initial
        for (w = 0; w < 16; w = w + 1)
            write_pending[w] = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            for (w = 0; w < 16; w = w + 1)
                write_pending[w] = 1'b0;
        end else begin
            if (write_pending[core_cycle % 16]) begin
                write_words = write_words + 1;
                if (case5_seen && !case5_done)
                    drain_write_words = drain_write_words + 1;
                if (write_word !== write_expected[core_cycle % 16]) begin
                    $display("ERROR %0t: write_word %h, expected %h", $time, write_word,
                             write_expected[core_cycle % 16]);
                    errors = errors + 1;
                end
            end
            write_pending[core_cycle % 16] = 1'b0;
            if (fifo.core_acknowledge)
                for (w = 0; w < 16; w = w + 1)
                    if (write_pending[w]) begin
                        $display("ERROR %0t: reset acknowledged before the write-out of a taken cell ended", $time);
                        errors = errors + 1;
                        write_pending[w] = 1'b0;
                    end
            if (cell_valid && cell_taken)
                for (w = 0; w < 9; w = w + 1) begin
                    write_pending[(core_cycle + write_offset + w) % 16] = 1'b1;
                    write_expected[(core_cycle + write_offset + w) % 16] = cell_data[72 * w +: 72];
                end
        end
        core_cycle = core_cycle + 1;
    end

    // LOCK RULE
    // Each loss of lock is timed, and training must restart and the loss
    // count rise within a few cycles of it. Four frames running with a bad
    // sync word or a bad CRC must cost the lock from the end of the fourth
    // to 1.2 us after the first starts on the lanes, the plane-down detection
    // time, and three must not.
    localparam real RX_PERIOD = 1000.0 / 150.0;
    localparam real LOCK_LOSS_LIMIT = 1200.0;
    localparam      RESTART_LIMIT = 8;           // rx cycles from the loss to the training restart
    localparam      FALLS_KEPT = 16;

    real    lock_fell_at [0:FALLS_KEPT - 1];
    integer lock_falls = 0;
    integer restarts = 0;
    integer restart_wait = -1;
    reg     locked_last = 1'b0;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            restart_wait = -1;
        end else if (locked_last && !locked) begin
            if (lock_falls < FALLS_KEPT)
                lock_fell_at[lock_falls] = $realtime;
            lock_falls = lock_falls + 1;
            restart_wait = 0;
        end else if (restart_wait >= 0) begin
            restart_wait = restart_wait + 1;
            if (delay_loadn != 4'hF && lock_losses == lock_falls) begin
                restarts = restarts + 1;
                restart_wait = -1;
            end else if (restart_wait > RESTART_LIMIT) begin
                $display("ERROR %0t: %0d rx cycles after a loss of lock, training restart %0d, lock losses %0d of %0d",
                         $time, RESTART_LIMIT, delay_loadn != 4'hF, lock_losses, lock_falls);
                errors = errors + 1;
                restart_wait = -1;
            end
        end
        locked_last = locked && !rx_rst;
    end

    function is_bad(input integer index);
        is_bad = index >= 0 && index < frame_count &&
                 (frames[41 * index] == BAD_CRC || frames[41 * index] == BAD_SYNC || frames[41 * index] == BAD_BOTH);
    endfunction

    // Every loss is charged to the last run of bad frames that started before it
    task check_lock_rule;
        integer f, first, next_first, run_length, long_runs, charged;
        real    run_start, next_start, earliest;
        begin
            long_runs = 0;
            for (first = 0; first < frame_count; first = first + 1)
                if (is_bad(first) && !is_bad(first - 1)) begin
                    run_length = 0;
                    while (is_bad(first + run_length))
                        run_length = run_length + 1;
                    next_first = first + run_length;
                    while (next_first < frame_count && !is_bad(next_first))
                        next_first = next_first + 1;
                    run_start = frame_start[first];
                    next_start = next_first < frame_count ? frame_start[next_first] : $realtime;
                    earliest = frame_start[first + (run_length < 4 ? run_length : 4) - 1] + 39.0 * RX_PERIOD;
                    if (run_length >= 4)
                        long_runs = long_runs + 1;

                    charged = 0;
                    for (f = 0; f < lock_falls && f < FALLS_KEPT; f = f + 1)
                        if (lock_fell_at[f] >= run_start && lock_fell_at[f] < next_start) begin
                            charged = charged + 1;
                            $display("lockrule: %0d bad frames from frame %0d, lock lost %0.1f ns after the first started, %0.1f ns after frame %0d ended",
                                     run_length, first, lock_fell_at[f] - run_start, lock_fell_at[f] - earliest,
                                     first + (run_length < 4 ? run_length : 4) - 1);
                            if (run_length < 4) begin
                                $display("ERROR: lock lost after %0d bad frames from frame %0d", run_length, first);
                                errors = errors + 1;
                            end else if (lock_fell_at[f] < earliest || lock_fell_at[f] > run_start + LOCK_LOSS_LIMIT) begin
                                $display("ERROR: lock lost %0.1f ns after the first of four bad frames, outside %0.1f to %0.1f ns",
                                         lock_fell_at[f] - run_start, earliest - run_start, LOCK_LOSS_LIMIT);
                                errors = errors + 1;
                            end
                        end
                    if (charged == 0)
                        $display("lockrule: %0d bad frames from frame %0d, lock kept", run_length, first);
                    if (run_length >= 4 && charged != 1) begin
                        $display("ERROR: %0d losses of lock after %0d bad frames from frame %0d, expected one",
                                 charged, run_length, first);
                        errors = errors + 1;
                    end
                end
            $display("lockrule: %0d losses of lock, %0d training restarts, %0d runs of four or more bad frames",
                     lock_falls, restarts, long_runs);
            expect_equal("losses of lock", lock_falls, long_runs);
            expect_equal("training restarts", restarts, long_runs);
            expect_equal("lock losses", lock_losses, long_runs);
        end
    endtask

    // SCENARIO STEPS
    integer core_resets = 0;
    integer rx_resets = 0;
    integer commits_base = 0;

    task wait_rx(input integer cycles);
        integer n;
        for (n = 0; n < cycles; n = n + 1)
            @(posedge rx_clk);
    endtask

    task wait_core(input integer cycles);
        integer n;
        for (n = 0; n < cycles; n = n + 1)
            @(posedge core_clk);
    endtask

    task wait_lock;
        integer n;
        begin
            n = 0;
            while (!locked && n < 200000) begin
                @(posedge rx_clk);
                n = n + 1;
            end
            if (!locked) begin
                $display("ERROR %0t: receiver did not lock", $time);
                errors = errors + 1;
                finish_run;
            end
            $display("%0t: locked, eye centres %0d %0d %0d %0d, skews %0d %0d %0d %0d", $time,
                     receiver.centre[0], receiver.centre[1], receiver.centre[2], receiver.centre[3],
                     receiver.skew[0], receiver.skew[1], receiver.skew[2], receiver.skew[3]);
        end
    endtask

    task reset_rx(input integer cycles);
        begin
            rx_rst = 1'b1;
            for (k = 0; k < 6; k = k + 1)
                tally[k] = 0;
            wait_rx(cycles);
            @(posedge rx_clk);
            #0.1 rx_rst = 1'b0;
            commits_base = commits;
            relock_pending = 1'b1;
        end
    endtask

    task send_all;
        integer n;
        begin
            n = 0;
            while (next_frame < frame_count && n < 2000000) begin
                @(posedge core_clk);
                n = n + 1;
            end
        end
    endtask

    task drain;
        begin
            take_percent = 100;
            wait_core(3000);
        end
    endtask

    integer lost;
    integer good_total;
    integer n;

    task expect_equal(input [8*24-1:0] name, input integer seen, input integer wanted);
        if (seen != wanted) begin
            $display("ERROR: %0s is %0d, expected %0d", name, seen, wanted);
            errors = errors + 1;
        end
    endtask

    // NARROW EYE
    // The sampler's window is widened so every lane's eye is under the
    // training limit. The receiver must keep restarting its training and
    // never lock.
    integer short_sweeps = 0;
    always @(posedge rx_clk)
        if (receiver.centre_done && receiver.eye_bad)
            short_sweeps <= short_sweeps + 1;

    task narrow_eye_case;
        integer n;
        begin
            n = 0;
            while (!locked && short_sweeps < 2 && n < 200000) begin
                @(posedge rx_clk);
                n = n + 1;
            end
            $display("narrow: longest runs %0d %0d %0d %0d taps, %0d short sweeps, locked %0d",
                     receiver.best_length[0], receiver.best_length[1], receiver.best_length[2],
                     receiver.best_length[3], short_sweeps, locked);
            if (locked) begin
                $display("ERROR %0t: receiver locked on an eye under the training limit", $time);
                errors = errors + 1;
            end
            if (short_sweeps < 2) begin
                $display("ERROR: fewer than two sweeps found their eye short");
                errors = errors + 1;
            end
            finish_run;
        end
    endtask

    task finish_run;
        begin
            $display("%0s: sent %0d frames (%0d good, %0d bad CRC, %0d bad sync, %0d bad plane, %0d bad sync and CRC)",
                     scenario, sent_total, tally[GOOD], tally[BAD_CRC], tally[BAD_SYNC], tally[BAD_PLANE],
                     tally[BAD_BOTH]);
            $display("%0s: commits %0d delivered %0d discarded %0d, full drops %0d, reset drops %0d, lock losses %0d, first-cycle cells %0d",
                     scenario, commits, delivered_count, discards, full_drops, reset_drops, lock_losses,
                     first_cycle_hits);
            $display("%0s: %0d write-out words checked", scenario, write_words);
            $display("%0s: %0d headers shown, %0d taken, %0d cleared by a core reset, %0d held in a handshake",
                     scenario, headers, headers_taken, headers_reset, headers_in_handshake);
            if (headers_taken > 0)
                $display("%0s: header_valid at least %0d cycles before cell_valid", scenario, header_lead_min);
            if (headers_taken != delivered_count) begin
                $display("ERROR: %0d cells taken, %0d of them with a header shown", delivered_count, headers_taken);
                errors = errors + 1;
            end
            if (core_resets > 0 && headers_reset == 0) begin
                $display("ERROR: no core reset met a header");
                errors = errors + 1;
            end
            if (scenario == "case5" && target_word >= 1 && headers_in_handshake == 0) begin
                $display("ERROR: no header was held through the handshake");
                errors = errors + 1;
            end
            if (write_words < 9 * delivered_count - 9 * core_resets) begin
                $display("ERROR: %0d write-out words checked for %0d cells taken", write_words, delivered_count);
                errors = errors + 1;
            end
            if (errors == 0)
                $display("PASS %0s", scenario);
            else
                $display("FAIL %0s: %0d errors", scenario, errors);
            $finish;
        end
    endtask

    initial begin
        for (k = 0; k < 4; k = k + 1)
            lane_offset[k] = 0;
        for (k = 0; k < 6; k = k + 1)
            tally[k] = 0;
        for (k = 0; k < MAX_FRAMES; k = k + 1)
            delivered[k] = 1'b0;
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/planerx/vectors";
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "traffic";
        if (!$value$plusargs("word=%d", target_word))
            target_word = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        handle = $fopen({vectors, "/count.txt"}, "r");
        if (handle == 0 || $fscanf(handle, "%d", frame_count) != 1) begin
            $display("FAIL: no vectors in %0s", vectors);
            $finish;
        end
        $readmemh({vectors, "/frames.hex"}, frames, 0, 41 * frame_count - 1);
        $readmemh({vectors, "/cells.hex"}, expected, 0, frame_count - 1);
        $readmemh({vectors, "/idle.hex"}, idle);

        // Planted faults, for showing that the checks fail
        if ($value$plusargs("flip_cell=%d", fault_tag) && $value$plusargs("flip_bit=%d", fault_bit))
            expected[fault_tag][fault_bit] = ~expected[fault_tag][fault_bit];
        if ($test$plusargs("relabel_bad_crc")) begin
            fault_tag = 0;
            while (fault_tag < frame_count && frames[41 * fault_tag] != BAD_CRC)
                fault_tag = fault_tag + 1;
            frames[41 * fault_tag] = GOOD;
        end
        if (!$value$plusargs("case5_lead=%d", case5_lead))
            case5_lead = 2;
        if ($value$plusargs("write_offset=%d", write_offset))
            $display("write-out expected %0d cycles after a take", write_offset);
        if ($value$plusargs("setup_ps=%d", setup_ps))
            $display("sampler setup and hold %0d ps", setup_ps);

        // Skew of 0 to 3 bits, any word rotation and any phase on each lane
        for (k = 0; k < 4; k = k + 1)
            lane_offset[k] = ($urandom(seed) % 4) * 1667 + ($urandom(seed) % 4) * 1667 +
                             ($urandom(seed) % 1667);
        $display("lane offsets %0d %0d %0d %0d ps", lane_offset[0], lane_offset[1], lane_offset[2],
                 lane_offset[3]);

        wait_core(20);
        #0.1 core_rst = 1'b0;
        register_rst = 1'b0;
        wait_rx(30);
        #0.1 rx_rst = 1'b0;
        if (scenario == "narrow")
            narrow_eye_case;
        wait_lock;

        if (scenario == "traffic" || scenario == "loss") begin
            // Stall the consumer now and then so the FIFO fills and drops
            while (next_frame < frame_count) begin
                take_percent = 100;
                wait_core(3000);
                take_percent = 0;
                wait_core(2500);
                take_percent = 20;
                wait_core(3000);
                if (scenario == "loss" && !locked)
                    wait_lock;
            end
            drain;
        end else if (scenario == "rxreset") begin
            take_percent = 60;
            wait_core(6000);
            rx_resets = rx_resets + 1;
            reset_rx(50);
            wait_lock;
            send_all;
            drain;
        end else if (scenario == "case5") begin
            take_percent = 100;
            wait_core(3000);
            take_percent = 0;
            wait_core(400);
            take_percent = 100;
            case5_armed = 1'b1;
            n = 0;
            while (!case5_fired && n < 10000) begin
                @(posedge core_clk);
                n = n + 1;
            end
            for (k = 0; k < 6; k = k + 1)
                tally[k] = 0;
            rx_resets = rx_resets + 1;
            wait_rx(50);
            @(posedge rx_clk);
            #0.1 rx_rst = 1'b0;
            commits_base = commits;
            relock_pending = 1'b1;
            if (!case5_done) begin
                wait_core(200);
                if (!case5_done) begin
                    $display("ERROR: case 5 handshake did not complete");
                    errors = errors + 1;
                end
            end
            wait_lock;
            send_all;
            drain;
        end else if (scenario == "lockrule") begin
            take_percent = 100;
            send_all;
            if (!locked)
                wait_lock;
            drain;
            check_lock_rule;
        end else if (scenario == "corereset") begin
            // Each release is placed at a different frame phase, so that some
            // handshake ends just as a cell is decided
            take_percent = 70;
            for (n = 0; n < 160 && next_frame < frame_count; n = n + 1) begin
                wait_core(60 + ($urandom(seed) % 100));
                @(posedge core_clk);
                #0.1 core_rst = 1'b1;
                core_resets = core_resets + 1;
                wait_core(4 + ($urandom(seed) % 8));
                while (receiver.word_index != n % 40)
                    @(posedge rx_clk);
                @(posedge core_clk);
                #0.1 core_rst = 1'b0;
            end
            send_all;
            drain;
        end else begin
            $display("FAIL: unknown scenario %0s", scenario);
            $finish;
        end

        // FINAL CHECKS
        // Counters restart with every rx reset, and so do the tallies
        expect_equal("CRC errors", crc_errors, tally[BAD_CRC]);
        expect_equal("sync errors", sync_errors, tally[BAD_SYNC] + tally[BAD_BOTH]);
        expect_equal("plane errors", plane_errors, tally[BAD_PLANE]);
        for (k = 0; k < 6; k = k + 1)
            expect_equal("status snapshot", rx_status[16 * k +: 16],
                         (counts_carried[16 * k +: 16] + counts[16 * k +: 16]) & 32'hFFFF);
        if (scenario == "loss")
            expect_equal("lock losses", lock_losses, 3);
        else if (scenario != "lockrule")
            expect_equal("lock losses", lock_losses, 0);
        expect_equal("good cells sent", tally[GOOD], commits - commits_base + full_drops + reset_drops);
        if (core_resets == 0) begin
            expect_equal("cells delivered or discarded", delivered_count + discards, commits);
        end else begin
            lost = commits - delivered_count - discards;
            if (lost < 0 || lost > 32 * core_resets) begin
                $display("ERROR: %0d cells lost over %0d core resets", lost, core_resets);
                errors = errors + 1;
            end
            if (first_cycle_hits == 0) begin
                $display("ERROR: no cell met the first cycle after a handshake");
                errors = errors + 1;
            end
        end
        if (scenario == "traffic")
            if (full_drops == 0 || crc_errors == 0) begin
                $display("ERROR: traffic run saw no full drops or no CRC errors");
                errors = errors + 1;
            end
        if (first_after_lock >= 0 && !delivered[first_after_lock]) begin
            $display("ERROR: first cell after relock (%0d) not delivered", first_after_lock);
            errors = errors + 1;
        end
        finish_run;
    end

    initial begin
        #20000000;
        $display("ERROR: time-out");
        errors = errors + 1;
        finish_run;
    end

endmodule
