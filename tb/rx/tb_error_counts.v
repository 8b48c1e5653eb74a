`timescale 1ns/1ps
`default_nettype none

module tb_error_counts;

    // OPTIONS
    integer seed = 1;
    integer long_frames = 70000;
    integer rounds = 40;
    integer limit_us = 40000;
    reg [8*24-1:0] case_name = "full";
    reg     stop_at_error = 1'b0;

    function [31:0] shuffle(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            shuffle = mixed ^ (mixed << 5);
        end
    endfunction

    function [15:0] counted(input [15:0] count);
        counted = count == 16'hFFFF ? 16'd1 : count + 16'd1;
    endfunction

    // ERRORS
    integer errors = 0;

    task note_error;
        begin
            errors = errors + 1;
            if (stop_at_error) begin
                $display("FAIL at the first error");
                $finish;
            end
        end
    endtask

    // CLOCKS
    // core at 90 MHz. rx at 150 MHz, walking up to 300 ppm either way in steps
    // of up to 25 ppm, with 10 ps of jitter on each period.
    localparam real CORE_HALF = 5.555556;
    localparam real RX_HALF = 3.333333;
    localparam real CORE_PERIOD = 2.0 * CORE_HALF;

    reg        core_clk = 1'b0;
    reg        rx_clk = 1'b0;
    reg        rx_clock_on = 1'b1;
    real       rx_drift = 0.0;
    real       rx_half = RX_HALF;
    reg [31:0] clock_random = 32'h2545F491;

    always #(CORE_HALF) core_clk = ~core_clk;

    // A stop takes effect at the next rising edge
    always begin
        wait (rx_clock_on);
        #(rx_half);
        if (rx_clock_on)
            rx_clk = 1'b1;
        #(rx_half) rx_clk = 1'b0;
        clock_random = shuffle(clock_random);
        if (clock_random[31:22] == 10'd0) begin
            rx_drift = rx_drift + ($itor(clock_random[7:0]) - 127.5) * 0.2e-6;
            if (rx_drift > 300.0e-6)
                rx_drift = 300.0e-6;
            if (rx_drift < -300.0e-6)
                rx_drift = -300.0e-6;
        end
        rx_half = RX_HALF * (1.0 + rx_drift) + ($itor(clock_random[15:8]) - 127.5) * 0.00004;
    end

    // RESETS
    // The sources are synchronized as in the design, and the FIFO's core side,
    // its status path and the counts take their own register of the reset.
    reg  board_reset = 1'b0;                    // rst_n low, raised at 0.5 ns
    reg  core_unlocked = 1'b0;                  // PLL_UR
    reg  core_soft = 1'b0;
    reg  rx_reset_source = 1'b0;                // soft, silence or plane PLL
    wire rx_rst, core_rst, core_register_rst;
    reg  fifo_reset, status_reset, count_reset;

    reset_sync rx_reset (.clk(rx_clk), .reset_in(board_reset || rx_reset_source), .rst(rx_rst));
    reset_sync core_reset (.clk(core_clk), .reset_in(board_reset || core_unlocked || core_soft),
                           .rst(core_rst));
    reset_sync register_reset (.clk(core_clk), .reset_in(board_reset || core_unlocked),
                               .rst(core_register_rst));

    always @(posedge core_clk) begin
        fifo_reset <= core_rst;
        status_reset <= core_register_rst;
        count_reset <= core_register_rst;
    end

    // RECEIVER STAND-IN
    // Counts as the receiver keeps them: a step flag registered at the frame
    // phase of its kind, a count that wraps from 65535 to 1, and both cleared
    // through registered copies of the rx reset. Cells are written a word every
    // four cycles and committed at the frame end, and refusals are counted in
    // kinds 3 and 4 as the receiver counts them. It locks 2 to 257 rx cycles
    // after its reset instead of after training, so that steps follow a reset
    // closely.
    reg         errors_on = 1'b0;
    reg  [10:0] error_rate = 11'd0;             // frames in 1024 with an error, per kind
    reg  [5:0]  kind_phase [0:5];
    reg         cells_on = 1'b0;
    reg  [4:0]  cell_rate = 5'd8;               // frames in 16 with a cell

    reg         reset_training, reset_counts;
    reg  [5:0]  phase;
    reg  [8:0]  lock_wait;
    reg         locked;
    reg         heartbeat;
    reg  [5:0]  error_flag;
    reg  [15:0] rx_count [0:5];
    reg  [31:0] rx_random_high = 32'h9E3779B9, rx_random_low = 32'h7F4A7C15;
    reg         accepted, keep, refused_full, refused_hold;
    reg         wr_en, wr_commit;
    reg  [3:0]  wr_word;
    reg  [71:0] wr_data;
    reg  [31:0] cell_number = 32'd0;
    reg         stepped;                        // a count moved at the last rx edge
    reg         commit_taken;                   // the FIFO took a commit at the last rx edge
    integer     steps_total [0:5];
    integer     wraps [0:5];
    integer     rx_kind;

    wire        wr_ready, wr_hold;
    wire [63:0] rx_random = {rx_random_high, rx_random_low};
    wire [95:0] rx_counts = {rx_count[5], rx_count[4], rx_count[3], rx_count[2], rx_count[1], rx_count[0]};

    always @(posedge rx_clk) begin
        reset_training <= rx_rst;
        reset_counts <= rx_rst;
        rx_random_high <= shuffle(rx_random_high);
        rx_random_low <= shuffle(rx_random_low);
        heartbeat <= phase[3] ? ~heartbeat : heartbeat;

        phase <= phase == 6'd39 ? 6'd0 : phase + 6'd1;
        if (!locked) begin
            if (lock_wait == 9'd0)
                locked <= 1'b1;
            else
                lock_wait <= lock_wait - 9'd1;
        end

        // Cells
        wr_en <= 1'b0;
        wr_commit <= 1'b0;
        if (wr_hold)
            keep <= 1'b0;
        if (phase == 6'd3) begin
            accepted <= cells_on && locked && {1'b0, rx_random[63:60]} < cell_rate && wr_ready;
            keep <= cells_on && locked && {1'b0, rx_random[63:60]} < cell_rate && wr_ready;
            refused_full <= cells_on && locked && {1'b0, rx_random[63:60]} < cell_rate && !wr_ready && !wr_hold;
            refused_hold <= cells_on && locked && {1'b0, rx_random[63:60]} < cell_rate && !wr_ready && wr_hold;
            cell_number <= cell_number + 32'd1;
        end
        if (accepted && phase >= 6'd4 && phase <= 6'd36 && phase[1:0] == 2'd0) begin
            wr_en <= 1'b1;
            wr_word <= phase[5:2] - 4'd1;
            wr_data <= {cell_number, 36'd0, phase[5:2] - 4'd1};
        end
        if (phase == 6'd39) begin
            wr_commit <= accepted && keep;
            accepted <= 1'b0;
        end

        // Step flags
        for (rx_kind = 0; rx_kind < 6; rx_kind = rx_kind + 1)
            error_flag[rx_kind] <= errors_on && locked && phase == kind_phase[rx_kind] &&
                                {1'b0, rx_random[10 * rx_kind +: 10]} < error_rate;
        if (phase == 6'd39 && refused_full)
            error_flag[3] <= 1'b1;
        if ((phase == 6'd39 && (refused_hold || (accepted && !keep))) || (wr_commit && wr_hold))
            error_flag[4] <= 1'b1;
        if (phase == 6'd39) begin
            refused_full <= 1'b0;
            refused_hold <= 1'b0;
        end

        commit_taken <= wr_commit && !wr_hold;

        // Counts
        stepped <= 1'b0;
        for (rx_kind = 0; rx_kind < 6; rx_kind = rx_kind + 1) begin
            if (reset_counts) begin
                rx_count[rx_kind] <= 16'd0;
            end else if (error_flag[rx_kind]) begin
                rx_count[rx_kind] <= counted(rx_count[rx_kind]);
                steps_total[rx_kind] = steps_total[rx_kind] + 1;
                if (rx_count[rx_kind] == 16'hFFFF)
                    wraps[rx_kind] = wraps[rx_kind] + 1;
                stepped <= 1'b1;
            end
        end

        if (reset_training) begin
            phase <= 6'd0;
            locked <= 1'b0;
            lock_wait <= {1'b0, rx_random[7:0]} + 9'd2;
            error_flag <= 6'd0;
            accepted <= 1'b0;
            keep <= 1'b0;
            refused_full <= 1'b0;
            refused_hold <= 1'b0;
            wr_en <= 1'b0;
            wr_commit <= 1'b0;
        end
    end

    // FIFO
    wire         cell_valid, header_valid, cell_taken, discard_event;
    wire         rx_in_reset, rx_locked, rx_heartbeat;
    wire [647:0] cell_data;
    wire [71:0]  write_word;
    wire [95:0]  rx_status;

    plane_fifo #(.STATUS_WIDTH(96)) fifo (
        .wclk(rx_clk), .wrst(rx_rst), .wr_ready(wr_ready), .wr_hold(wr_hold), .wr_en(wr_en),
        .wr_word(wr_word), .wr_data(wr_data), .wr_commit(wr_commit), .wr_locked(locked),
        .wr_heartbeat(heartbeat), .wr_status(rx_counts),
        .clk(core_clk), .rst(fifo_reset), .status_rst(status_reset), .cell_valid(cell_valid),
        .header_valid(header_valid), .cell_data(cell_data), .cell_taken(cell_taken),
        .write_word(write_word), .cells_discarded_event(discard_event), .rx_in_reset(rx_in_reset),
        .rx_locked(rx_locked), .rx_heartbeat(rx_heartbeat), .rx_status(rx_status)
    );

    // ADMISSION STAND-IN
    reg  [4:0]  take_rate = 5'd16;              // cycles in 16 that take a waiting cell
    reg  [31:0] take_random = 32'h1B873593;
    reg         take;

    always @(posedge core_clk) begin
        take_random <= shuffle(take_random);
        take <= {1'b0, take_random[3:0]} < take_rate;
    end

    assign cell_taken = take && cell_valid;

    // DIRECT COUNTS
    // A second plane_counts, fed as the register block's plane 1, sees totals
    // that jump by up to 120 and discards in the cycles of kind-4 steps.
    reg         direct_on = 1'b0;
    reg  [79:0] direct_status;
    reg         direct_discard;
    reg  [31:0] direct_random = 32'hCC9E2D51;
    integer     direct_wait = 0;
    integer     direct_run = 0;
    integer     direct_expected [0:4];
    integer     direct_coincident = 0;          // discards in the cycle of a kind-4 step
    reg  [15:0] jump;
    integer     direct_kind;

    always @(posedge core_clk) begin
        direct_random = shuffle(direct_random);
        direct_discard <= 1'b0;
        if (core_register_rst) begin
            direct_status <= 80'd0;
            for (direct_kind = 0; direct_kind < 5; direct_kind = direct_kind + 1)
                direct_expected[direct_kind] = 0;
            direct_wait = 0;
            direct_run = 0;
        end else if (direct_on && !count_reset) begin
            if (direct_run > 0) begin
                // A discard pass, one discard a cycle with kind 4 stepping beside it
                direct_run = direct_run - 1;
                jump = {14'd0, direct_random[1:0]};
                direct_status[64 +: 16] <= direct_status[64 +: 16] + jump;
                direct_expected[4] = direct_expected[4] + jump + 1;
                direct_discard <= 1'b1;
                if (jump != 16'd0)
                    direct_coincident = direct_coincident + 1;
            end else if (direct_wait > 0) begin
                direct_wait = direct_wait - 1;
            end else begin
                for (direct_kind = 0; direct_kind < 4; direct_kind = direct_kind + 1) begin
                    jump = direct_random[7 + direct_kind] ? {11'd0, direct_random[5 * direct_kind +: 5]} : 16'd0;
                    direct_status[16 * direct_kind +: 16] <= direct_status[16 * direct_kind +: 16] + jump;
                    direct_expected[direct_kind] = direct_expected[direct_kind] + jump;
                end
                // Kind 4 steps by 12 to 19, across the 14 it takes beside a discard
                jump = 16'd12 + {13'd0, direct_random[30:28]};
                if (direct_random[27:24] == 4'd0)
                    jump = 16'd120;
                direct_status[64 +: 16] <= direct_status[64 +: 16] + jump;
                direct_expected[4] = direct_expected[4] + jump + 1;
                direct_discard <= 1'b1;
                direct_coincident = direct_coincident + 1;
                direct_run = direct_random[23:21] == 3'd0 && jump != 16'd120 ? {29'd0, direct_random[20:18]} + 2 : 0;
                direct_wait = jump == 16'd120 ? 120 : 24 + {27'd0, direct_random[17:13]};
            end
        end
    end

    // PLANE COUNTS
    wire [19:0] increment, direct_increment;
    wire [31:0] path_mismatches, direct_mismatches;

    plane_counts path_counts (
        .clk(core_clk), .rst(count_reset), .status(rx_status[79:0]), .discard(discard_event),
        .increment(increment)
    );

    plane_counts direct_counts (
        .clk(core_clk), .rst(count_reset), .status(direct_status), .discard(direct_discard),
        .increment(direct_increment)
    );

    counts_model #(.NAME("plane 0 counts")) path_model (
        .clk(core_clk), .rst(count_reset), .status(rx_status[79:0]), .discard(discard_event),
        .increment(increment), .mismatches(path_mismatches)
    );

    counts_model #(.NAME("plane 1 counts")) direct_model (
        .clk(core_clk), .rst(count_reset), .status(direct_status), .discard(direct_discard),
        .increment(direct_increment), .mismatches(direct_mismatches)
    );

    // REGISTER BLOCK
    wire       qspi_cs_n, qspi_sck;
    wire [3:0] qspi_io, qspi_io_out, qspi_io_oe;

    qspi_master host (.cs_n(qspi_cs_n), .sck(qspi_sck), .io(qspi_io));

    assign qspi_io[0] = qspi_io_oe[0] ? qspi_io_out[0] : 1'bz;
    assign qspi_io[1] = qspi_io_oe[1] ? qspi_io_out[1] : 1'bz;
    assign qspi_io[2] = qspi_io_oe[2] ? qspi_io_out[2] : 1'bz;
    assign qspi_io[3] = qspi_io_oe[3] ? qspi_io_out[3] : 1'bz;

    /* verilator lint_off PINCONNECTEMPTY */
    regs registers (
        .clk(core_clk), .rst(core_register_rst),
        .qspi_cs_n(qspi_cs_n), .qspi_sck(qspi_sck), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .class_alpha_shift(), .class_lossless(), .class_strict(), .class_quantum(), .class_cap(),
        .hysteresis(), .gap_timeout(), .plane_down_timeout(), .soft_reset(),
        .config_write(), .config_field(), .config_value(),
        .config_effective({17{12'd0}}), .config_pending(17'd0), .config_refused(1'b0),
        .drop_valid(4'd0), .drop_class(12'd0), .drop_source(20'd0), .drop_lossless(4'd0),
        .reorder_event(7'd0), .reorder_lossless_loss(1'b0),
        .plane_error_count({40'd0, direct_increment, increment}),
        .ecc_corrected_count(24'd0), .ecc_uncorrectable_count(24'd0),
        .ecc_corrected_valid(1'b0), .ecc_corrected_address(16'd0),
        .ecc_uncorrectable_valid(1'b0), .ecc_uncorrectable_address(16'd0),
        .use_reserve(96'd0), .use_pool(96'd0), .use_headroom(96'd0),
        .source_use_read(), .source_use_address(), .source_use_valid(1'b0), .source_use_data(12'd0),
        .window_span_valid(1'b0), .window_span_class(3'd0), .window_span(7'd0),
        .plane_locked(4'hF), .plane_up(4'hF), .plane_excluded(4'h0), .plane_epoch(8'h00),
        .pll_locked(4'hF), .line_up(1'b1), .irq(), .alarm()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // REFERENCE SUMS
    // path_sum and direct_sum add the increments as the register block does,
    // cleared while core_register_rst is high. Kind 5 (lock losses) has no
    // counter and is summed from the differences of its totals. An rx step
    // may be counted from the end of the register reset and must be counted
    // from five core cycles later, so each reference is a range, from the
    // bases taken at those two times. If the plane is still in rx reset then,
    // its clear ends only after the rx reset does, so the second base waits
    // for that and seven core cycles more (one rx cycle, three core cycles to
    // answer the clear, one to end it and three rx cycles to see the end).
    integer    path_sum [0:5];
    integer    direct_sum [0:4];
    integer    discard_total = 0;
    integer    high_base [0:6];
    integer    low_base [0:6];
    reg [15:0] lock_seen, lock_delta, kind4_seen;
    reg        checking = 1'b0;
    integer    path_coincident = 0;             // FIFO discards in the cycle of a kind-4 step
    integer    base_kind, low_kind, sum_kind;

    reg     low_armed = 1'b0, low_waits_rx = 1'b0;
    integer low_countdown = 0;

    always @(negedge core_register_rst) begin
        for (base_kind = 0; base_kind < 6; base_kind = base_kind + 1)
            high_base[base_kind] = steps_total[base_kind];
        high_base[6] = discard_total;
        low_armed = 1'b1;
        low_waits_rx = 1'b0;
        low_countdown = 4;
    end

    always @(posedge core_clk)
        if (low_armed) begin
            if (low_waits_rx && (rx_rst || !rx_clock_on)) begin
                low_countdown = 7;
            end else if (low_countdown != 0) begin
                low_countdown = low_countdown - 1;
            end else if (!low_waits_rx && (rx_rst || !rx_clock_on)) begin
                low_waits_rx = 1'b1;
                low_countdown = 7;
            end else begin
                for (low_kind = 0; low_kind < 6; low_kind = low_kind + 1)
                    low_base[low_kind] = steps_total[low_kind];
                low_base[6] = discard_total;
                low_armed = 1'b0;
            end
        end

    function integer reference_low(input integer which);
        reference_low = steps_total[which] - low_base[which] +
                        (which == 4 ? discard_total - low_base[6] : 0);
    endfunction

    function integer reference_high(input integer which);
        reference_high = steps_total[which] - high_base[which] +
                         (which == 4 ? discard_total - high_base[6] : 0);
    endfunction

    always @(posedge core_clk) begin
        if (!count_reset && discard_event) begin
            discard_total = discard_total + 1;
            if (rx_status[79:64] != kind4_seen)
                path_coincident = path_coincident + 1;
        end
        kind4_seen = rx_status[79:64];

        for (sum_kind = 0; sum_kind < 5; sum_kind = sum_kind + 1) begin
            if (core_register_rst) begin
                path_sum[sum_kind] = 0;
                direct_sum[sum_kind] = 0;
            end else begin
                path_sum[sum_kind] = path_sum[sum_kind] + increment[4 * sum_kind +: 4];
                direct_sum[sum_kind] = direct_sum[sum_kind] + direct_increment[4 * sum_kind +: 4];
            end
        end
        if (status_reset) begin
            path_sum[5] = 0;
            lock_seen = 16'd0;
        end else begin
            lock_delta = rx_status[95:80] - lock_seen;
            path_sum[5] = path_sum[5] + lock_delta;
            lock_seen = rx_status[95:80];
        end

        // Nothing is counted that the stand-in has not counted
        if (checking) begin
            for (sum_kind = 0; sum_kind < 6; sum_kind = sum_kind + 1)
                if (path_sum[sum_kind] > reference_high(sum_kind)) begin
                    $display("%0t ERROR plane 0 kind %0d counted %0d, more than the %0d made", $time, sum_kind,
                             path_sum[sum_kind], reference_high(sum_kind));
                    note_error;
                end
            for (sum_kind = 0; sum_kind < 5; sum_kind = sum_kind + 1)
                if (direct_sum[sum_kind] > direct_expected[sum_kind]) begin
                    $display("%0t ERROR plane 1 kind %0d counted %0d, more than the %0d made", $time, sum_kind,
                             direct_sum[sum_kind], direct_expected[sum_kind]);
                    note_error;
                end
        end
    end

    // Four-state runs: no unknown on the count path once the first reset is over
    always @(negedge core_clk)
        if (checking && (^increment === 1'bx || ^direct_increment === 1'bx || ^rx_status === 1'bx ||
                         discard_event === 1'bx || ^path_mismatches === 1'bx)) begin
            $display("%0t ERROR unknown on the count path: increment %h, status %h, discard %b", $time,
                     increment, rx_status, discard_event);
            note_error;
        end

    always @(path_mismatches or direct_mismatches)
        if (path_mismatches != 32'd0 || direct_mismatches != 32'd0)
            note_error;

    // CELL ACCOUNT
    // Without a core reset, every committed cell is taken or discarded.
    integer committed = 0, taken_cells = 0;
    integer committed_base = 0, taken_base = 0, discard_base = 0;
    reg     cells_lost = 1'b0;                  // a core reset since the last checkpoint

    always @(posedge rx_clk)
        if (wr_commit && !wr_hold)
            committed = committed + 1;

    always @(posedge core_clk) begin
        if (cell_valid && cell_taken && !fifo_reset)
            taken_cells = taken_cells + 1;
        if (core_rst)
            cells_lost = 1'b1;
    end

    // COVERAGE
    integer rx_resets = 0, reset_in_step = 0, reset_in_flight = 0;
    integer stops = 0, stop_after_step = 0, stop_in_flight = 0, stop_after_commit = 0, stops_deferred = 0;
    integer core_resets = 0, register_resets = 0, board_resets = 0, checkpoints = 0, reads = 0;
    integer widest_range = 0;                   // steps that a checkpoint could not place either side of a clear

    wire snapshot_in_flight = fifo.status_request != fifo.status_acknowledge &&
                              fifo.status_hold[79:0] != rx_status[79:0];

    // HOST READS
    integer read_planes = 4;

    task read_counters;
        reg [31:0] value, wanted;
        integer plane, which;
        begin
            for (plane = 0; plane < read_planes; plane = plane + 1)
                for (which = 0; which < 5; which = which + 1) begin
                    host.read_word(16'h0120 + 8 * plane + which, value);
                    reads = reads + 1;
                    wanted = plane == 0 ? path_sum[which] : plane == 1 ? direct_sum[which] : 0;
                    if (value !== wanted) begin
                        $display("%0t ERROR PLANE_ERROR[%0d][%0d] read %0d, expected %0d", $time, plane, which,
                                 value, wanted);
                        note_error;
                    end
                end
            host.read_word(16'h0008, value);
            if (value[16] !== 1'b0) begin
                $display("%0t ERROR INT_STATUS reports counts lost (%h)", $time, value);
                note_error;
            end
        end
    endtask

    // SCENARIO HELPERS
    integer round, value, which, kind;
    reg [31:0] scenario_random = 32'h68E31DA4;

    task pick(input integer range, output integer value);
        begin
            scenario_random = shuffle(scenario_random);
            value = scenario_random % range;
        end
    endtask

    task frames(input integer count);
        #(count * 24.0 * CORE_PERIOD);
    endtask

    task traffic;
        integer value;
        begin
            pick(4, value);
            error_rate = value == 0 ? 11'd1024 : 11'd128 + 11'd128 * value[10:0];
            pick(17, value);
            cell_rate = value[4:0];
            pick(3, value);
            if (value == 0)
                cell_rate = 5'd16;
            pick(4, value);
            take_rate = value == 3 ? 5'd16 : value == 2 ? 5'd4 : 5'd1;
            pick(3, value);
            for (kind = 0; kind < 6; kind = kind + 1)
                if (value == 0)
                    kind_phase[kind] = 6'd39;
                else
                    kind_phase[kind] = 6'd34 + kind[5:0];
            errors_on = 1'b1;
            cells_on = 1'b1;
        end
    endtask

    // Wait for a step edge (mode 1), a snapshot carrying new totals (mode 2)
    // or a commit taken by the FIFO (mode 3)
    task aim(input integer mode);
        integer waited, offset;
        begin
            waited = 0;
            if (mode == 3) begin
                cell_rate = 5'd16;
                while (!commit_taken && waited < 4000) begin
                    @(posedge rx_clk);
                    #0.01;
                    waited = waited + 1;
                end
            end else if (mode == 1) begin
                while (!stepped && waited < 400) begin
                    @(posedge rx_clk);
                    #0.01;
                    waited = waited + 1;
                end
                pick(6000, offset);
                #(offset * 0.001);
            end else if (mode == 2) begin
                while (!snapshot_in_flight && waited < 400) begin
                    #0.5;
                    waited = waited + 1;
                end
            end else begin
                pick(300, offset);
                #(offset);
            end
        end
    endtask

    task note_aim(output integer in_step, output integer in_flight);
        begin
            in_step = stepped ? 1 : 0;
            in_flight = snapshot_in_flight ? 1 : 0;
        end
    endtask

    task checkpoint(input integer read_registers, input [8*40-1:0] label);
        integer quiet, waited, low, high, in_fifo;
        begin
            errors_on = 1'b0;
            cells_on = 1'b0;
            direct_on = 1'b0;
            take_rate = 5'd16;

            // Settle: clock running, resets and the FIFO handshake over, FIFO empty
            waited = 0;
            quiet = 0;
            while (quiet < 32 && waited < 200000) begin
                @(posedge core_clk);
                waited = waited + 1;
                if (!rx_clock_on || rx_reset_source || core_soft || core_unlocked || board_reset || rx_rst ||
                    rx_in_reset || fifo_reset || cell_valid || fifo.cell_waiting)
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end

            // Drain: no increment and no new totals for 64 cycles
            quiet = 0;
            while (quiet < 64 && waited < 200000) begin
                @(posedge core_clk);
                waited = waited + 1;
                if (increment != 20'd0 || direct_increment != 20'd0 || fifo.status_hold != rx_status)
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end
            if (waited >= 200000) begin
                $display("%0t ERROR %0s: the path did not settle", $time, label);
                note_error;
            end
            checkpoints = checkpoints + 1;

            for (kind = 0; kind < 6; kind = kind + 1) begin
                low = reference_low(kind);
                high = reference_high(kind);
                if (high - low > widest_range)
                    widest_range = high - low;
                if (path_sum[kind] < low || path_sum[kind] > high) begin
                    $display("%0t ERROR %0s: plane 0 kind %0d counted %0d, made %0d to %0d", $time, label, kind,
                             path_sum[kind], low, high);
                    note_error;
                end
            end
            for (kind = 0; kind < 5; kind = kind + 1)
                if (direct_sum[kind] != direct_expected[kind]) begin
                    $display("%0t ERROR %0s: plane 1 kind %0d counted %0d, made %0d", $time, label, kind,
                             direct_sum[kind], direct_expected[kind]);
                    note_error;
                end

            in_fifo = (committed - committed_base) - (taken_cells - taken_base) - (discard_total - discard_base);
            if (!cells_lost && in_fifo != 0) begin
                $display("%0t ERROR %0s: %0d cells committed, %0d taken and %0d discarded", $time, label,
                         committed - committed_base, taken_cells - taken_base, discard_total - discard_base);
                note_error;
            end
            committed_base = committed;
            taken_base = taken_cells;
            discard_base = discard_total;
            cells_lost = 1'b0;

            if (read_registers != 0)
                read_counters;
        end
    endtask

    // RESET ROUNDS
    task soft_reset_round(input integer mode);
        integer value, in_step, in_flight;
        begin
            traffic;
            pick(8, value);
            direct_on = value == 0;
            pick(180, value);
            frames(20 + value);
            aim(mode);
            note_aim(in_step, in_flight);
            rx_reset_source = 1'b1;
            rx_resets = rx_resets + 1;
            reset_in_step = reset_in_step + in_step;
            reset_in_flight = reset_in_flight + in_flight;
            pick(2000, value);
            #(5 + value);
            rx_reset_source = 1'b0;
            pick(100, value);
            frames(10 + value);
        end
    endtask

    // A PLL plane: its clock stops and the PLL unlocks, the clock returns and
    // locks, the restart resets the PLL (its output stops again) and waits for
    // the second lock. A divider plane: the silence reset asserts while the
    // clock is stopped and releases when it returns, the receiver leaves reset
    // once as a probe, then the restart holds it for 40 core cycles with SCLK
    // stopped for four.
    task clock_stop_round(input integer mode, input integer pll);
        integer value, in_step, in_flight;
        begin
            traffic;
            pick(180, value);
            frames(20 + value);
            aim(mode);

            // A stop in the rx cycle after a commit loses the cell (stop_after_commit case)
            if (mode != 3 && commit_taken) begin
                @(posedge rx_clk);
                #0.01;
                stops_deferred = stops_deferred + 1;
            end
            note_aim(in_step, in_flight);
            stop_after_commit = stop_after_commit + (commit_taken ? 1 : 0);
            rx_clock_on = 1'b0;
            stops = stops + 1;
            stop_after_step = stop_after_step + in_step;
            stop_in_flight = stop_in_flight + in_flight;
            pick(100, value);
            #(pll ? value : 355 + value);
            rx_reset_source = 1'b1;
            rx_resets = rx_resets + 1;
            pick(10000, value);
            #(200 + value);
            rx_clock_on = 1'b1;
            if (pll) begin
                pick(900, value);
                #(100 + value);
                rx_clock_on = 1'b0;
                #(8.0 * CORE_PERIOD);
                rx_clock_on = 1'b1;
                pick(900, value);
                #(100 + value);
            end else begin
                rx_reset_source = 1'b0;
                pick(300, value);
                #(100 + value);
                rx_reset_source = 1'b1;
                rx_clock_on = 1'b0;
                #(4.0 * CORE_PERIOD);
                rx_clock_on = 1'b1;
                #(36.0 * CORE_PERIOD);
            end
            rx_reset_source = 1'b0;
            pick(100, value);
            frames(10 + value);
        end
    endtask

    task core_reset_round;
        integer value;
        begin
            traffic;
            pick(100, value);
            frames(20 + value);
            pick(500, value);
            core_soft = 1'b1;
            core_resets = core_resets + 1;
            #(10 + value);
            core_soft = 1'b0;
            pick(100, value);
            frames(10 + value);
        end
    endtask

    // PLL_UR unlock: core and the register block are reset, rx keeps counting
    task register_reset_round(input integer hold_ns);
        reg [31:0] value;
        integer    high;
        begin
            traffic;
            direct_on = 1'b1;
            frames(50);
            core_unlocked = 1'b1;
            register_resets = register_resets + 1;
            #(hold_ns);
            core_unlocked = 1'b0;
            @(negedge core_register_rst);
            host.read_word(16'h0120, value);
            high = reference_high(0);
            if (value > high) begin
                $display("%0t ERROR PLANE_ERROR[0][0] read %0d at the end of the register reset, %0d made since",
                         $time, value, high);
                note_error;
            end
            frames(100);
        end
    endtask

    // PLL_UR unlocks while a PLL plane's clock is stopped with a step still
    // in the receiver's counts
    task register_reset_stopped_round;
        integer value;
        begin
            traffic;
            pick(180, value);
            frames(20 + value);
            aim(1);
            if (commit_taken) begin
                @(posedge rx_clk);
                #0.01;
                stops_deferred = stops_deferred + 1;
            end
            stop_after_step = stop_after_step + (stepped ? 1 : 0);
            rx_clock_on = 1'b0;
            stops = stops + 1;
            #(50);
            rx_reset_source = 1'b1;
            rx_resets = rx_resets + 1;
            pick(500, value);
            #(100 + value);
            core_unlocked = 1'b1;
            register_resets = register_resets + 1;
            pick(2000, value);
            #(100 + value);
            core_unlocked = 1'b0;
            pick(3000, value);
            #(500 + value);
            rx_clock_on = 1'b1;
            pick(900, value);
            #(100 + value);
            rx_reset_source = 1'b0;
            pick(100, value);
            frames(10 + value);
        end
    endtask

    task open_cell_account;
        begin
            wait (!rx_in_reset);
            committed_base = committed;
            taken_base = taken_cells;
            discard_base = discard_total;
            cells_lost = 1'b0;
        end
    endtask

    task expect_zero(input [8*40-1:0] label);
        begin
            for (kind = 0; kind < 6; kind = kind + 1)
                if (path_sum[kind] != 0 || reference_high(kind) != 0) begin
                    $display("%0t ERROR %0s: plane 0 kind %0d counted %0d with %0d made", $time, label, kind,
                             path_sum[kind], reference_high(kind));
                    note_error;
                end
            read_counters;
        end
    endtask

    // Board reset: every domain in reset, the plane clocks running
    task board_reset_round;
        integer value;
        begin
            traffic;
            direct_on = 1'b1;
            frames(100);
            board_reset = 1'b1;
            board_resets = board_resets + 1;
            errors_on = 1'b0;
            cells_on = 1'b0;
            direct_on = 1'b0;
            pick(2000, value);
            #(100 + value);
            board_reset = 1'b0;
            @(negedge core_register_rst);
            #0.1;
        end
    endtask

    // STEPS
    // The cases below are lists of steps, and one process runs every step
    // and the checkpoint after it. Verilator copies a task into each place
    // that calls it, so each round is called from here alone to keep the
    // build short.
    localparam STEP_ERRORS = 0, STEP_BURSTS = 1, STEP_SOFT_RESET = 2, STEP_PLL_STOP = 3, STEP_SILENCE = 4,
               STEP_COMMIT_STOP = 5, STEP_CORE_RESET = 6, STEP_REGISTER_RESET = 7, STEP_REGISTER_STOPPED = 8,
               STEP_LONG = 9, STEP_BOARD_RESET = 10, STEP_IDLE = 11;
    localparam NO_CHECKPOINT = 2;

    reg            step_go = 1'b0;
    integer        step_kind, step_argument, step_read, idle_pass;
    reg [8*40-1:0] step_label;

    task run(input integer what, input integer argument, input integer read_registers, input [8*40-1:0] label);
        begin
            step_kind = what;
            step_argument = argument;
            step_read = read_registers;
            step_label = label;
            step_go = 1'b1;
            wait (!step_go);
        end
    endtask

    always begin
        wait (step_go);
        case (step_kind)
            STEP_ERRORS: begin
                traffic;
                direct_on = 1'b1;
                error_rate = 11'd300;
                frames(step_argument);
            end
            STEP_BURSTS: begin
                traffic;
                error_rate = 11'd1024;
                for (kind = 0; kind < 6; kind = kind + 1)
                    kind_phase[kind] = 6'd39;
                direct_on = 1'b1;
                frames(step_argument);
            end
            STEP_SOFT_RESET: soft_reset_round(step_argument);
            STEP_PLL_STOP: clock_stop_round(step_argument, 1);
            STEP_SILENCE: clock_stop_round(step_argument, 0);
            STEP_COMMIT_STOP: clock_stop_round(3, step_argument);
            STEP_CORE_RESET: core_reset_round;
            STEP_REGISTER_RESET: register_reset_round(step_argument);
            STEP_REGISTER_STOPPED: register_reset_stopped_round;
            STEP_LONG: begin
                traffic;
                error_rate = 11'd1024;
                for (kind = 0; kind < 6; kind = kind + 1)
                    kind_phase[kind] = 6'd39;
                frames(step_argument);
            end
            STEP_BOARD_RESET: board_reset_round;
            default: begin
                // Zero at once after the reset, and again after a time of cells without errors
                checking = 1'b1;
                for (idle_pass = 0; idle_pass < 2; idle_pass = idle_pass + 1) begin
                    expect_zero(step_label);
                    if (idle_pass == 0) begin
                        open_cell_account;
                        cells_on = 1'b1;
                        take_rate = 5'd16;
                        #(step_argument);
                    end
                end
            end
        endcase
        if (step_read != NO_CHECKPOINT)
            checkpoint(step_read, step_label);
        if (step_kind == STEP_LONG)
            for (kind = 0; kind < 5; kind = kind + 1)
                if (step_argument > 65535 && path_sum[kind] < step_argument) begin
                    $display("%0t ERROR long run: kind %0d counted %0d in %0d frames", $time, kind,
                             path_sum[kind], step_argument);
                    note_error;
                end
        step_go = 1'b0;
    end

    // CASES
    // Past 65,535 on every kind, then an rx reset and a clock stop after the wrap
    task long_case;
        begin
            run(STEP_LONG, long_frames, 1, "long run");
            run(STEP_SOFT_RESET, 1, 1, "rx reset after the wrap");
            run(STEP_PLL_STOP, 1, 1, "clock stop after the wrap");
        end
    endtask

    // The four-state run: a few frames of errors and one reset of each kind
    task short_case;
        begin
            run(STEP_ERRORS, 200, 0, "random errors");
            run(STEP_SOFT_RESET, 1, 0, "rx soft reset");
            run(STEP_SOFT_RESET, 2, 0, "rx soft reset");
            run(STEP_PLL_STOP, 1, 0, "PLL plane clock stop");
            run(STEP_REGISTER_STOPPED, 0, 1, "register reset, clock stopped");
        end
    endtask

    task full_case;
        begin
            run(STEP_ERRORS, 2000, 1, "random errors");
            run(STEP_BURSTS, 2000, 1, "bursts");

            // rx resets at random times, in the cycle of a step, with a snapshot in flight
            for (round = 0; round < rounds; round = round + 1)
                run(STEP_SOFT_RESET, (round + 1) % 3, round % 8 == 7, "rx soft reset");
            for (round = 0; round < rounds / 4; round = round + 1) begin
                run(STEP_PLL_STOP, (round + 1) % 3, round % 4 == 3, "PLL plane clock stop");
                run(STEP_SILENCE, (round + 1) % 3, round % 4 == 3, "silence reset");
            end
            for (round = 0; round < 4; round = round + 1)
                run(STEP_CORE_RESET, 0, round == 3, "core reset");
            run(STEP_REGISTER_RESET, 25, 1, "short register reset");
            run(STEP_REGISTER_RESET, 2000, 1, "register reset");
            run(STEP_REGISTER_STOPPED, 0, 1, "register reset, clock stopped");

            if (long_frames > 0)
                long_case;

            run(STEP_BOARD_RESET, 0, NO_CHECKPOINT, "board reset");
            run(STEP_IDLE, 20000, NO_CHECKPOINT, "after board reset");
            run(STEP_ERRORS, 300, 1, "after board reset");
        end
    endtask

    // SCENARIO
    initial begin
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("long=%d", long_frames))
            ;
        if ($value$plusargs("rounds=%d", rounds))
            ;
        if ($value$plusargs("limit_us=%d", limit_us))
            ;
        if ($value$plusargs("case=%s", case_name))
            ;
        stop_at_error = $test$plusargs("stop_at_error");
        scenario_random = scenario_random ^ (seed * 32'h9E3779B1);
        rx_random_low = rx_random_low ^ seed;
        take_random = take_random ^ (seed << 8);
        direct_random = direct_random ^ (seed << 16);
        clock_random = clock_random ^ (seed << 4);
        for (kind = 0; kind < 6; kind = kind + 1) begin
            steps_total[kind] = 0;
            wraps[kind] = 0;
            kind_phase[kind] = 6'd39;
        end
        if (case_name != "full")
            rounds = 0;
        if (case_name != "full" && case_name != "long")
            long_frames = 0;
        if (case_name == "short")
            read_planes = 2;
        $display("tb_error_counts: case %0s, seed %0d, %0d long frames, %0d rounds", case_name, seed, long_frames,
                 rounds);

        // Power-up, with the plane clock starting late as a PLL plane's does
        pick(1000, value);
        rx_clock_on = 1'b0;
        #0.5;
        board_reset = 1'b1;
        #(value);
        rx_clock_on = 1'b1;
        #(2000);
        board_reset = 1'b0;
        @(negedge core_register_rst);
        #0.1;
        run(STEP_IDLE, case_name == "full" ? 20000 : 5000, NO_CHECKPOINT, "after power-up");

        if (case_name == "short")
            short_case;
        else if (case_name == "stop_after_commit")
            for (round = 0; round < 4; round = round + 1)
                run(STEP_COMMIT_STOP, round % 2, round == 3, "stop after a commit");
        else if (case_name == "long")
            long_case;
        else
            full_case;

        // Figures
        $display("steps %0d %0d %0d %0d %0d %0d, wraps %0d %0d %0d %0d %0d %0d, discards %0d",
                 steps_total[0], steps_total[1], steps_total[2], steps_total[3], steps_total[4], steps_total[5],
                 wraps[0], wraps[1], wraps[2], wraps[3], wraps[4], wraps[5], discard_total);
        $display("rx resets %0d (%0d in a step cycle, %0d with a snapshot in flight)", rx_resets, reset_in_step,
                 reset_in_flight);
        $display("clock stops %0d (%0d after a step, %0d in flight, %0d after a commit, %0d moved past a commit)",
                 stops, stop_after_step, stop_in_flight, stop_after_commit, stops_deferred);
        $display("core resets %0d, register resets %0d, board resets %0d, checkpoints %0d (widest range %0d), register reads %0d",
                 core_resets, register_resets, board_resets, checkpoints, widest_range, reads);
        $display("discards beside a kind-4 step: %0d on plane 0, %0d on plane 1", path_coincident,
                 direct_coincident);

        // Cases that must have happened
        which = 0;
        if (rounds > 0 && (reset_in_step == 0 || reset_in_flight == 0 || stop_after_step == 0 || discard_total == 0 ||
                           direct_coincident == 0))
            which = 1;
        if (case_name == "stop_after_commit" && stop_after_commit == 0)
            which = 1;
        if (long_frames > 65535)
            for (kind = 0; kind < 6; kind = kind + 1)
                if (wraps[kind] == 0)
                    which = 1;
        if (which) begin
            $display("ERROR a required case did not occur");
            note_error;
        end

        if (errors == 0)
            $display("PASS tb_error_counts seed %0d", seed);
        else
            $display("FAIL tb_error_counts seed %0d: %0d errors", seed, errors);
        $finish;
    end

    // Time-out
    initial begin
        #1;
        #(limit_us * 1000.0);
        $display("ERROR time-out after %0d us", limit_us);
        $display("FAIL tb_error_counts seed %0d: time-out", seed);
        $finish;
    end

endmodule

`default_nettype wire
