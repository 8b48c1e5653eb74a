`timescale 1ns / 1ps
// Loopback of the testbench pieces through the ECP5 models and the finished I/O and plane RTL.
module tb_loopback;

    `include "cell_format.vh"

    // SETTINGS
    integer cells_wanted = 300;
    integer line_cells_wanted = 200;
    reg [8*16-1:0] fault = "none";
    real    osc_ppm = 80.0;
    integer errors = 0;
    integer plusarg;
    reg     debug = 1'b0;

    initial debug = $test$plusargs("debug");

    // OSCILLATOR
    reg osc_clk = 1'b0;
    real osc_half;

    initial begin
        if ($value$plusargs("cells=%d", plusarg))
            cells_wanted = plusarg;
        if ($value$plusargs("fault=%s", fault))
            $display("INFO loopback: planted fault %0s", fault);
        osc_half = 5.0 * (1.0 + osc_ppm * 1.0e-6);
        forever #(osc_half) osc_clk = ~osc_clk;
    end

    // CORE AND TRANSMIT CLOCKS
    wire core_clk, core_locked, tx_eclk, tx_sclk, tx_locked;

    clock_generation clocks (
        .pad_oscillator(osc_clk), .tx_eclk_stop(1'b0), .tx_divider_reset(1'b0),
        .core_clk(core_clk), .core_locked(core_locked),
        .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_locked(tx_locked)
    );

    reg  rst_n = 1'b0;
    wire core_rst, tx_rst;

    reset_sync core_reset (.clk(core_clk), .reset_in(~rst_n | ~core_locked), .rst(core_rst));
    reset_sync tx_reset (.clk(tx_sclk), .reset_in(~rst_n | ~tx_locked), .rst(tx_rst));

    // FABRIC
    wire [3:0]  fab_clk;
    wire [15:0] fab_data;
    wire [3:0]  fab_pause, fab_pause_clk;
    wire [3:0]  taking;
    wire [7:0]  paused;

    fabric #(.SERIAL_BASE(0)) fabric (
        .clock_pad(fab_clk), .lane_pad(fab_data),
        .pause_pad(fab_pause), .pause_clock_pad(fab_pause_clk),
        .taking(taking), .paused(paused)
    );

    // RECEIVE PLANES
    wire [3:0]  rx_eclk, rx_sclk, rx_locked_clock, rx_rst;
    wire [3:0]  plane_locked;
    wire [3:0]  plane_locked_core;
    reg  [3:0]  crc_seen = 4'd0;
    wire [16*4-1:0] crc_errors;

    rx_clock_divider plane0_clock (.pad_clock(fab_clk[0]), .eclk_stop(1'b0), .divider_reset(1'b0),
        .eclk(rx_eclk[0]), .sclk(rx_sclk[0]));
    rx_clock_pll plane1_clock (.pad_clock(fab_clk[1]), .eclk_stop(1'b0), .pll_reset(1'b0),
        .eclk(rx_eclk[1]), .sclk(rx_sclk[1]), .locked(rx_locked_clock[1]));
    rx_clock_divider plane2_clock (.pad_clock(fab_clk[2]), .eclk_stop(1'b0), .divider_reset(1'b0),
        .eclk(rx_eclk[2]), .sclk(rx_sclk[2]));
    rx_clock_pll plane3_clock (.pad_clock(fab_clk[3]), .eclk_stop(1'b0), .pll_reset(1'b0),
        .eclk(rx_eclk[3]), .sclk(rx_sclk[3]), .locked(rx_locked_clock[3]));
    assign rx_locked_clock[0] = 1'b1;
    assign rx_locked_clock[2] = 1'b1;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : planes
            wire [15:0] word;
            wire [3:0]  loadn, move, direction, limit, align;
            wire        wr_ready, wr_hold, wr_en, wr_commit, heartbeat;
            wire [3:0]  wr_word;
            wire [71:0] wr_data;
            wire [15:0] crc_count, sync_count, plane_count, full_count, reset_count, loss_count;
            wire        cell_valid;
            wire [647:0] cell_data;

            reset_sync rx_reset (.clk(rx_sclk[p]), .reset_in(~rst_n | ~rx_locked_clock[p]), .rst(rx_rst[p]));

            rx_plane_io front_end (
                .eclk(rx_eclk[p]), .sclk(rx_sclk[p]), .rst(rx_rst[p]),
                .pad_data(fab_data[4 * p +: 4]),
                .delay_loadn(loadn), .delay_move(move), .delay_direction(direction),
                .delay_limit(limit), .align_word(align), .word(word)
            );

            // Shorter training windows than the device's keep the bench quick
            plane_rx #(.PLANE(p), .SETTLE_CYCLES(8), .WINDOW_CYCLES(40), .MAX_FAILS(6)) receiver (
                .clk(rx_sclk[p]), .rst(rx_rst[p]), .lane_nibbles(word),
                .delay_loadn(loadn), .delay_move(move), .delay_direction(direction),
                .delay_limit(limit), .align_word(align),
                .wr_ready(wr_ready), .wr_hold(wr_hold), .wr_en(wr_en), .wr_word(wr_word),
                .wr_data(wr_data), .wr_commit(wr_commit),
                .locked(plane_locked[p]), .heartbeat(heartbeat),
                .crc_errors(crc_count), .sync_errors(sync_count), .plane_errors(plane_count),
                .full_drops(full_count), .reset_drops(reset_count), .lock_losses(loss_count)
            );

            plane_fifo fifo (
                .wclk(rx_sclk[p]), .wrst(rx_rst[p]), .wr_ready(wr_ready), .wr_hold(wr_hold),
                .wr_en(wr_en), .wr_word(wr_word), .wr_data(wr_data), .wr_commit(wr_commit),
                .wr_locked(plane_locked[p]), .wr_heartbeat(heartbeat),
                .wr_status({crc_count, sync_count, plane_count, full_count, reset_count, loss_count}),
                .clk(core_clk), .rst(core_rst), .status_rst(core_rst), .cell_valid(cell_valid), .header_valid(), .cell_data(cell_data),
                .cell_taken(cell_valid), .cells_discarded_event(), .rx_in_reset(),
                .rx_locked(plane_locked_core[p]), .rx_heartbeat(), .rx_status()
            );

            assign crc_errors[16 * p +: 16] = crc_count;

            // Cells leave the crossing FIFO in core and count as delivered
            reg [511:0] payload;
            integer     w;
            always @(posedge core_clk)
                if (cell_valid && !core_rst) begin
                    for (w = 1; w < 9; w = w + 1)
                        payload[511 - 64 * (w - 1) -: 64] = cell_data[72 * w +: 64];
                    if (debug)
                        $display("DEBUG plane %0d cell serial %0d at %0.1f", p, cell_data[30:0], $realtime);
                    board.line_cell(8'h01, cell_data[63:0], payload);
                end
        end
    endgenerate

    // PAUSE
    // The pause pair of a plane carries frames only while its receiver is locked
    reg  [7:0] xoff_core = 8'h00;
    reg  [7:0] xoff_request = 8'h00;
    wire [7:0] pause_bits;
    reg  [7:0] pause_gate_meta = 8'h00, pause_gate = 8'h00;

    always @(posedge core_clk)
        xoff_core <= core_rst ? 8'h00 : xoff_request;

    generate
        for (p = 0; p < 4; p = p + 1) begin : pause
            wire [1:0] bits;
            pause_tx transmitter (
                .core_clk(core_clk), .core_rst(core_rst), .xoff(xoff_core), .plane_up(plane_locked_core[p]),
                .clk(tx_sclk), .rst(tx_rst), .pause_bits(bits)
            );
            assign pause_bits[2 * p +: 2] = bits & {2{pause_gate[2 * p]}};
        end
    endgenerate

    always @(posedge tx_sclk) begin
        pause_gate_meta <= {{2{plane_locked[3]}}, {2{plane_locked[2]}}, {2{plane_locked[1]}}, {2{plane_locked[0]}}};
        pause_gate <= pause_gate_meta;
    end

    pause_tx_io pause_front_end (
        .sclk(tx_sclk), .rst(tx_rst), .bits(pause_bits),
        .pad_pause(fab_pause), .pad_clock(fab_pause_clk)
    );

    // LINE
    // A behavioural cell source stands in for the line FIFO
    localparam integer LINE_SERIAL = 1 << 16;

    reg  [63:0] line_queue [0:1023];
    integer     line_head = 0;
    integer     line_tail = 0;
    reg  [63:0] line_current = 64'd0;
    reg  [3:0]  read_address = 4'd0;
    reg  [63:0] read_data = 64'd0;
    wire        take, release_cell;
    wire [3:0]  read_word;
    wire [31:0] line_word;
    wire        line_up;
    wire [7:0]  line_data;
    wire        line_clk;

    always @(posedge tx_sclk) begin
        if (take) begin
            line_current <= line_queue[line_head % 1024];
            line_head <= line_head + 1;
        end
        read_address <= read_word;
        read_data <= read_address == 4'd0 ? line_current :
                     payload_word(line_current, read_address - 1) ^
                     (fault == "payload" && line_current[30:0] == LINE_SERIAL + 7);
    end

    line_tx framer (
        .clk(tx_sclk), .rst(tx_rst),
        .cell_available(line_head < line_tail), .head_uncorrectable(1'b0),
        .take(take), .read_word(read_word), .read_data(read_data), .release_cell(release_cell),
        .running(1'b1), .line_word(line_word), .line_up(line_up)
    );

    line_tx_io line_front_end (
        .eclk(tx_eclk), .sclk(tx_sclk), .rst(tx_rst), .word(line_word),
        .pad_data(line_data), .pad_clock(line_clk)
    );

    // One bit flipped on lane 3 during a cell frame
    reg  [7:0] line_fault = 8'd0;
    line_rx line_receiver (.data_pad(line_data ^ line_fault), .clock_pad(line_clk));

    reg [63:0] swapped;

    task automatic queue_line_cell;
        input integer number;
        reg [63:0] header;
        begin
            header = make_header(number % 32, 3, number, LINE_SERIAL + number);
            line_board.fabric_sprayed(0, header);
            line_board.plane_sent(0, LINE_SERIAL + number, header, 1'b0);
            if (fault == "line_order" && number == 8)
                swapped = header;
            else if (!(fault == "lost_cell" && number == 11)) begin
                line_queue[line_tail % 1024] = header;
                line_tail = line_tail + 1;
                if (fault == "line_order" && number == 40) begin
                    line_queue[line_tail % 1024] = swapped;
                    line_tail = line_tail + 1;
                end
            end
        end
    endtask

    // HOST PORT
    wire       qspi_cs_n, qspi_sck;
    wire [3:0] qspi_io;
    wire [3:0] qspi_io_out, qspi_io_oe;

    qspi_master host (.cs_n(qspi_cs_n), .sck(qspi_sck), .io(qspi_io));

    assign qspi_io[0] = qspi_io_oe[0] ? qspi_io_out[0] : 1'bz;
    assign qspi_io[1] = qspi_io_oe[1] ? qspi_io_out[1] : 1'bz;
    assign qspi_io[2] = qspi_io_oe[2] ? qspi_io_out[2] : 1'bz;
    assign qspi_io[3] = qspi_io_oe[3] ? qspi_io_out[3] : 1'bz;

    /* verilator lint_off PINCONNECTEMPTY */
    regs registers (
        .clk(core_clk), .rst(core_rst),
        .qspi_cs_n(qspi_cs_n), .qspi_sck(qspi_sck), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .class_alpha_shift(), .class_lossless(), .class_strict(), .class_quantum(),
        .hysteresis(), .gap_timeout(), .plane_down_timeout(), .soft_reset(),
        .config_write(), .config_field(), .config_value(),
        .config_effective({17{12'd0}}), .config_pending(17'd0), .config_refused(1'b0), .config_dropped(1'b0),
        .drop_valid(4'd0), .drop_class(12'd0), .drop_source(20'd0), .drop_lossless(4'd0),
        .reorder_event(7'd0), .plane_error_count(80'd0),
        .ecc_corrected_count(24'd0), .ecc_uncorrectable_count(24'd0),
        .ecc_corrected_valid(1'b0), .ecc_corrected_address(16'd0),
        .ecc_uncorrectable_valid(1'b0), .ecc_uncorrectable_address(16'd0),
        .use_reserve(96'd0), .use_pool(96'd0), .use_headroom(96'd0),
        .window_span_valid(1'b0), .window_span_class(3'd0), .window_span(7'd0),
        .plane_locked(4'd0), .plane_up(4'd0), .plane_excluded(4'd0), .plane_epoch(8'd0),
        .pll_locked(4'd0), .line_up(1'b0), .irq(), .alarm()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SCOREBOARDS
    // Cells of one context cross several planes, so only the line keeps order here
    scoreboard #(.CELLS(1 << 17)) board (.core_xoff(xoff_core), .lossless(8'hF0));
    scoreboard #(.CELLS(1 << 17)) line_board (.core_xoff(8'h00), .lossless(8'hFF));

    // SEQUENCE
    reg [31:0] value;
    integer    n;
    real       started;

    task automatic check;
        input condition;
        input [8*64-1:0] text;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL loopback: %0s", text);
        end
    endtask

    initial begin
        board.check_order = 1'b0;
        fabric.plane0.set_timing(-120.0, 0.10);
        fabric.plane1.set_timing(60.0, 0.90);
        fabric.plane2.set_timing(150.0, 1.70);
        fabric.plane3.set_timing(-40.0, 2.30);
        fabric.plane0.set_lane_skew(1, 0.40);
        fabric.plane1.set_lane_skew(2, 0.83);
        fabric.plane2.set_lane_skew(3, 2.10);
        fabric.plane3.set_lane_skew(0, 0.25);
        fabric.set_plane_skew(1, 300.0);

        #500 rst_n = 1'b1;
        board.quiet_pause(1.0e9);

        // All four receivers train on idle frames
        started = $realtime;
        wait (plane_locked == 4'hF || $realtime - started > 2.0e6);
        check(plane_locked == 4'hF, "not every plane locked within 2 ms");
        $display("INFO loopback: planes locked at %0.1f us", $realtime / 1000.0);
        #2000;
        check(taking == 4'hF, "fabric does not see valid pause frames on every plane");

        // Host port
        host.read_word(16'h0000, value);
        check(value == 32'h4649_4331, "identification register");
        host.write_word(16'h0002, 32'hA5C3_0F96);
        host.read_word(16'h0002, value);
        check(value == 32'hA5C3_0F96, "scratch register read back");

        // Cells on the fabric and on the line, with one CRC error on plane 2
        for (n = 0; n < 256; n = n + 1)
            fabric.set_rate(n, (n % 5 == 0) ? 0.2 : 0.0);
        fabric.start;
        for (n = 0; n < line_cells_wanted; n = n + 1)
            queue_line_cell(n);
        #3000 fabric.plane2.corrupt_next_cell;
        if (fault == "line_bit") begin
            #20000 line_fault[3] = 1'b1;
            #1.6 line_fault[3] = 1'b0;
        end

        // Pause: class 5 in XOFF, every plane must carry it and the sources stop it
        board.quiet_pause(0.0);
        #5000 xoff_request = 8'h20;
        #3000 check(paused[5] && !paused[4], "sources did not stop class 5 after XOFF");
        xoff_request = 8'h00;
        #1000 check(!paused[5], "sources did not restart class 5 after XON");

        wait (fabric.serial >= cells_wanted || $realtime - started > 4.0e6);
        fabric.stop;
        #20000;

        for (n = 0; n < 4; n = n + 1)
            check(crc_errors[16 * n +: 16] == (n == 2 ? 16'd1 : 16'd0), "CRC error count of a plane");
        check(plane_locked == 4'hF, "a plane lost lock");
        check(line_receiver.cells == line_cells_wanted - (fault == "lost_cell"), "line cells received");
        errors = errors + line_receiver.errors;
        board.check_complete;
        line_board.check_complete;
        board.report;
        line_board.report;
        errors = errors + board.errors + line_board.errors;
        $display("INFO loopback: %0d line frames, %0d line cells, worst pause latency %0.1f ns",
                 line_receiver.frames, line_receiver.cells, board.worst_latency);
        if (errors == 0)
            $display("PASS loopback");
        else
            $display("FAIL loopback: %0d errors", errors);
        $finish;
    end

    // Guard against a hang
    initial begin
        #10.0e6;
        $display("FAIL loopback: time-out");
        $finish;
    end

endmodule
