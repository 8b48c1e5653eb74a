// Cell path from the receive planes through admission, memory and reorder to the line and pause transmitters.
`default_nettype none

module fic_core #(
    parameter RX_SETTLE_CYCLES = 16,
    parameter RX_WINDOW_CYCLES = 160,
    parameter RX_MAX_FAILS = 24
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_register_rst,
    input  wire [3:0]  rx_clk,
    input  wire [3:0]  rx_rst,
    input  wire        tx_clk,
    input  wire        tx_rst,

    input  wire [63:0] rx_word,
    input  wire [15:0] rx_delay_limit,
    output wire [15:0] rx_delay_loadn,
    output wire [15:0] rx_delay_move,
    output wire [15:0] rx_delay_direction,
    output wire [15:0] rx_align_word,

    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]  rx_locked,           // PLL lock of the PLL planes, high for the others
    // verilator lint_on UNUSEDSIGNAL
    input  wire        tx_locked,
    output wire [3:0]  rx_eclk_stop,
    output wire [3:0]  rx_clock_reset,
    output wire [3:0]  rx_silence_reset,
    output wire        tx_eclk_stop,
    output wire        tx_divider_reset,
    output wire [5:0]  soft_reset,

    output wire [31:0] line_word,
    output wire [7:0]  pause_bits,

    input  wire        qspi_cs_n,
    input  wire        qspi_sck,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire [3:0]  qspi_io_oe,
    output wire        irq,
    output wire [3:0]  plane_up,
    output wire        line_up,
    output wire        alarm
);

    // The line PLL runs from the board oscillator and never loses its
    // reference, so its edge clock and divider are left running.
    assign tx_eclk_stop = 1'b0;
    assign tx_divider_reset = 1'b0;

    // RECEIVE PLANES
    wire [3:0]     cell_valid, header_valid;
    wire [4*72-1:0] plane_word;
    wire [19:0]    cell_source;
    wire [11:0]    cell_class;
    wire [63:0]    cell_seq;
    wire [3:0]     arrival_taken;
    reg  [3:0]     take_sent;            // the take, registered on its way to the FIFOs
    wire [3:0]     plane_locked, plane_heartbeat, plane_in_reset, plane_discard;
    // lock-loss counts are read only by the testbench
    // verilator lint_off UNUSEDSIGNAL
    wire [4*96-1:0] plane_status;
    // verilator lint_on UNUSEDSIGNAL

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : receive
            wire        wr_ready, wr_hold, wr_en, wr_commit, locked, heartbeat;
            wire [3:0]  wr_word;
            wire [71:0] wr_data;
            wire [15:0] crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses;
            // only the header fields are read here, the words leave on write_word
            // verilator lint_off UNUSEDSIGNAL
            wire [647:0] assembled;
            // verilator lint_on UNUSEDSIGNAL

            plane_rx #(
                .PLANE(plane),
                .SETTLE_CYCLES(RX_SETTLE_CYCLES),
                .WINDOW_CYCLES(RX_WINDOW_CYCLES),
                .MAX_FAILS(RX_MAX_FAILS)
            ) receiver (
                .clk(rx_clk[plane]),
                .rst(rx_rst[plane]),
                .lane_nibbles(rx_word[16*plane +: 16]),
                .delay_loadn(rx_delay_loadn[4*plane +: 4]),
                .delay_move(rx_delay_move[4*plane +: 4]),
                .delay_direction(rx_delay_direction[4*plane +: 4]),
                .delay_limit(rx_delay_limit[4*plane +: 4]),
                .align_word(rx_align_word[4*plane +: 4]),
                .wr_ready(wr_ready),
                .wr_hold(wr_hold),
                .wr_en(wr_en),
                .wr_word(wr_word),
                .wr_data(wr_data),
                .wr_commit(wr_commit),
                .locked(locked),
                .heartbeat(heartbeat),
                .crc_errors(crc_errors),
                .sync_errors(sync_errors),
                .plane_errors(plane_errors),
                .full_drops(full_drops),
                .reset_drops(reset_drops),
                .lock_losses(lock_losses)
            );

            // The FIFO's core side takes the core reset through a register of its own
            // beside it, because the reset net would otherwise cross the die. It leaves
            // reset a cycle after the rest of core, which presents nothing before.
            reg fifo_reset;

            (* keep *)
            always @(posedge core_clk)
                fifo_reset <= core_rst;

            // The status path takes the register reset the same way, since a core reset
            // leaves the error counts running.
            reg status_reset;

            (* keep *)
            always @(posedge core_clk)
                status_reset <= core_register_rst;

            plane_fifo fifo (
                .wclk(rx_clk[plane]),
                .wrst(rx_rst[plane]),
                .wr_ready(wr_ready),
                .wr_hold(wr_hold),
                .wr_en(wr_en),
                .wr_word(wr_word),
                .wr_data(wr_data),
                .wr_commit(wr_commit),
                .wr_locked(locked),
                .wr_heartbeat(heartbeat),
                .wr_status({lock_losses, reset_drops, full_drops, plane_errors, sync_errors, crc_errors}),
                .clk(core_clk),
                .rst(fifo_reset),
                .status_rst(status_reset),
                .cell_valid(cell_valid[plane]),
                .header_valid(header_valid[plane]),
                .cell_data(assembled),
                .cell_taken(take_sent[plane]),
                .write_word(plane_word[72*plane +: 72]),
                .cells_discarded_event(plane_discard[plane]),
                .rx_in_reset(plane_in_reset[plane]),
                .rx_locked(plane_locked[plane]),
                .rx_heartbeat(plane_heartbeat[plane]),
                .rx_status(plane_status[96*plane +: 96])
            );

            assign cell_source[5*plane +: 5] = assembled[63:59];
            assign cell_class[3*plane +: 3] = assembled[58:56];
            assign cell_seq[16*plane +: 16] = assembled[55:40];
        end
    endgenerate

    // ARRIVAL BOUNDARY
    // The crossing FIFOs sit at the left edge, so their cell ports are registered beside
    // admission and the take goes back to them through a register of its own. A cell stays
    // on its FIFO port until the registered take reaches it, so the registered copy of a
    // cell taken in either of the two cycles before is stale.
    reg  [3:0]  boundary_valid, boundary_taken, boundary_taken_before, boundary_header;
    reg  [19:0] arrival_source;
    reg  [11:0] arrival_class;
    reg  [63:0] arrival_seq;
    wire [3:0]  arrival_valid = boundary_valid & ~boundary_taken & ~boundary_taken_before;

    always @(posedge core_clk) begin
        if (core_rst) begin
            boundary_valid <= 4'd0;
            boundary_header <= 4'd0;
            boundary_taken <= 4'd0;
            boundary_taken_before <= 4'd0;
            take_sent <= 4'd0;
        end else begin
            boundary_valid <= cell_valid;
            boundary_header <= header_valid;
            boundary_taken <= arrival_taken;
            boundary_taken_before <= boundary_taken;
            take_sent <= arrival_taken;
        end
        arrival_source <= cell_source;
        arrival_class <= cell_class;
        arrival_seq <= cell_seq;
    end

    wire [3:0] plane_status_up;

    // The clock restarters take the register reset through a register beside them, and the
    // monitor the core reset.
    reg         restart_reset;
    reg         monitor_reset;

    (* keep *)
    always @(posedge core_clk)
        monitor_reset <= core_rst;

    (* keep *)
    always @(posedge core_clk)
        restart_reset <= core_register_rst;

    plane_monitor monitor (
        .clk(core_clk),
        .rst(monitor_reset),
        .restart_rst(restart_reset),
        .rx_locked(plane_locked),
        .rx_heartbeat(plane_heartbeat),
        .rx_in_reset(plane_in_reset),
        .pll_locked({rx_locked[3], 1'b1, rx_locked[1], 1'b1}),
        .plane_up(plane_status_up),
        .silence_reset(rx_silence_reset),
        .eclk_stop(rx_eclk_stop),
        .clock_reset(rx_clock_reset)
    );

    assign plane_up = plane_status_up;

    // REGISTERS
    wire [31:0]     alpha_shift;
    wire [7:0]      lossless, strict;
    wire [63:0]     quantum;
    wire [31:0]     cap;
    wire            source_use_read, source_use_valid;
    wire [7:0]      source_use_address;
    wire [11:0]     source_use_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [11:0]     hysteresis;           // 8 bits used
    // verilator lint_on UNUSEDSIGNAL
    wire [2:0]      gap_timeout, plane_down_timeout;
    wire            config_write, config_refused, config_dropped;
    wire [4:0]      config_field;
    wire [11:0]     config_value;
    wire [16:0]     config_pending;
    wire [17*12-1:0] config_effective;
    wire [3:0]      drop_valid, drop_lossless;
    wire [8*12-1:0] use_reserve, use_pool, use_headroom;
    // verilator lint_off UNUSEDSIGNAL
    wire [10:0]     reorder_counter_event;   // release and skip counts are for the testbench
    // verilator lint_on UNUSEDSIGNAL
    wire            window_span_valid;
    wire [2:0]      window_span_class;
    wire [6:0]      window_span;
    wire [7:0]      plane_epoch;
    wire [3:0]      plane_excluded;
    wire [79:0]     plane_error_count;
    wire [5:0]      ecc_corrected, ecc_uncorrectable;
    wire [11:0]     last_corrected_pointer, last_uncorrectable_pointer;
    wire [3:0]      last_corrected_word, last_uncorrectable_word;
    reg  [11:0]     drop_class;
    reg  [19:0]     drop_source;
    reg  [1:0]      line_up_sync;

    // admission registers its drop flags, so the class and source follow a cycle later too
    always @(posedge core_clk) begin
        drop_class <= arrival_class;
        drop_source <= arrival_source;
        line_up_sync <= {line_up_sync[0], line_up};
    end

    regs registers (
        .clk(core_clk),
        .rst(core_register_rst),
        .qspi_cs_n(qspi_cs_n),
        .qspi_sck(qspi_sck),
        .qspi_io_in(qspi_io_in),
        .qspi_io_out(qspi_io_out),
        .qspi_io_oe(qspi_io_oe),
        .class_alpha_shift(alpha_shift),
        .class_lossless(lossless),
        .class_strict(strict),
        .class_quantum(quantum),
        .class_cap(cap),
        .hysteresis(hysteresis),
        .gap_timeout(gap_timeout),
        .plane_down_timeout(plane_down_timeout),
        .soft_reset(soft_reset),
        .config_write(config_write),
        .config_field(config_field),
        .config_value(config_value),
        .config_effective(config_effective),
        .config_pending(config_pending),
        .config_refused(config_refused),
        .config_dropped(config_dropped),
        .drop_valid(drop_valid),
        .drop_class(drop_class),
        .drop_source(drop_source),
        .drop_lossless(drop_lossless),
        .reorder_event(reorder_counter_event[6:0]),
        .reorder_lossless_loss(reorder_counter_event[10]),
        .plane_error_count(plane_error_count),
        .ecc_corrected_count({3'd0, ecc_corrected[5], 3'd0, ecc_corrected[4], 3'd0, ecc_corrected[3],
                              3'd0, ecc_corrected[2], 3'd0, ecc_corrected[1], 3'd0, ecc_corrected[0]}),
        .ecc_uncorrectable_count({3'd0, ecc_uncorrectable[5], 3'd0, ecc_uncorrectable[4],
                                  3'd0, ecc_uncorrectable[3], 3'd0, ecc_uncorrectable[2],
                                  3'd0, ecc_uncorrectable[1], 3'd0, ecc_uncorrectable[0]}),
        .ecc_corrected_valid(|ecc_corrected),
        .ecc_corrected_address({last_corrected_pointer, last_corrected_word}),
        .ecc_uncorrectable_valid(|ecc_uncorrectable),
        .ecc_uncorrectable_address({last_uncorrectable_pointer, last_uncorrectable_word}),
        .use_reserve(use_reserve),
        .use_pool(use_pool),
        .use_headroom(use_headroom),
        .source_use_read(source_use_read),
        .source_use_address(source_use_address),
        .source_use_valid(source_use_valid),
        .source_use_data(source_use_data),
        .window_span_valid(window_span_valid),
        .window_span_class(window_span_class),
        .window_span(window_span),
        .plane_locked(plane_locked),
        .plane_up(plane_status_up),
        .plane_excluded(plane_excluded),
        .plane_epoch(plane_epoch),
        .pll_locked({rx_locked[3], rx_locked[1], tx_locked, 1'b1}),
        .line_up(line_up_sync[1]),
        .irq(irq),
        .alarm(alarm)
    );

    // PLANE ERROR COUNTS
    // Each FIFO brings its receiver's error totals into core, and the counts
    // add what they gained since the last copy.
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : error_counts
            // A reset register of their own beside the counts, as for the FIFOs: with the
            // floorplan regions the core reset net, which they took then, ran 12.8 ns to
            // them on one seed.
            reg count_reset;

            (* keep *)
            always @(posedge core_clk)
                count_reset <= core_register_rst;

            plane_counts counts (
                .clk(core_clk),
                .rst(count_reset),
                .status(plane_status[96*plane +: 80]),
                .discard(plane_discard[plane]),
                .increment(plane_error_count[20*plane +: 20])
            );
        end
    endgenerate

    // ADMISSION
    // The decisions, targets and reorder results below without a load in the
    // design are the core boundary that the testbench records and compares
    // with the reference model.
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]      arrival_admitted;
    wire [7:0]      arrival_region;
    wire [3:0]      target_valid;
    wire [47:0]     arrival_pointer;
    wire [11:0]     pool_total;
    wire            departure_kind;
    wire [1:0]      discard_reason;
    wire [7:0]      release_context;
    wire [15:0]     release_seq, discard_seq;
    wire            arrival_overflow;
    wire [95:0]     queue_length;
    wire            read_busy;
    // verilator lint_on UNUSEDSIGNAL
    wire [5:0]      bank_write;
    wire [11:0]     bank_plane;
    wire [53:0]     bank_address;
    reg  [5:0]      bank_write_sent;
    reg  [11:0]     bank_plane_sent;
    reg  [53:0]     bank_address_sent;
    wire [3:0]      event_valid;
    wire [4*39-1:0] event_data;
    wire [7:0]      window_term;
    wire [7:0]      xoff;
    wire            departure_valid;
    wire [2:0]      departure_class;
    wire [11:0]     departure_pointer;
    wire            departure_next_valid;
    wire [2:0]      departure_next_class;
    wire [4:0]      departure_next_source;
    // verilator lint_off UNUSEDSIGNAL
    wire [4:0]      departure_source;     // checked by the testbench against its own record
    // verilator lint_on UNUSEDSIGNAL
    wire            departure_block;
    // verilator lint_off UNUSEDSIGNAL
    wire            admission_hold;       // for the testbench
    wire [59:0]     free_count;
    // verilator lint_on UNUSEDSIGNAL

    admit admission (
        .clk(core_clk),
        .rst(core_rst),
        .keep_rst(core_register_rst),
        .arrival_valid(arrival_valid),
        .arrival_source(arrival_source),
        .arrival_class(arrival_class),
        .arrival_seq(arrival_seq),
        .header_valid(boundary_header),
        .arrival_taken(arrival_taken),
        .arrival_admitted(arrival_admitted),
        .arrival_region(arrival_region),
        .admission_hold(admission_hold),
        .departure_valid(departure_valid),
        .departure_class(departure_class),
        .departure_pointer(departure_pointer),
        .departure_next_valid(departure_next_valid),
        .departure_next_class(departure_next_class),
        .departure_next_source(departure_next_source),
        .departure_block(departure_block),
        .target_valid(target_valid),
        .target_pointer(arrival_pointer),
        .bank_write(bank_write),
        .bank_plane(bank_plane),
        .bank_address(bank_address),
        .event_valid(event_valid),
        .event_data(event_data),
        .window_term(window_term),
        .xoff(xoff),
        .lossless(lossless),
        .alpha_shift(alpha_shift),
        .hysteresis(hysteresis[7:0]),
        .cap(cap),
        .config_write(config_write),
        .config_field(config_field),
        .config_value(config_value),
        .config_pending(config_pending),
        .config_refused(config_refused),
        .config_dropped(config_dropped),
        .config_effective(config_effective),
        .use_reserve(use_reserve),
        .use_pool(use_pool),
        .use_headroom(use_headroom),
        .pool_total(pool_total),
        .drop_valid(drop_valid),
        .drop_lossless(drop_lossless),
        .free_count(free_count),
        .source_use_read(source_use_read),
        .source_use_address(source_use_address),
        .source_use_valid(source_use_valid),
        .source_use_data(source_use_data)
    );

    // CELL MEMORY
    // The bank writes follow the registered take a cycle later, so word 0 still meets them.
    always @(posedge core_clk) begin
        if (core_rst)
            bank_write_sent <= 6'd0;
        else
            bank_write_sent <= bank_write;
        bank_plane_sent <= bank_plane;
        bank_address_sent <= bank_address;
    end

    wire [5:0]       bank_read_enable;
    wire [8:0]       bank_read_address;
    wire [6*72-1:0]  bank_read_word;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : memory
            cell_bank cells (
                .clk(core_clk),
                .rst(core_rst),
                .plane_word(plane_word),
                .write_valid(bank_write_sent[bank]),
                .write_plane(bank_plane_sent[2*bank +: 2]),
                .write_address(bank_address_sent[9*bank +: 9]),
                .read_enable(bank_read_enable[bank]),
                .read_address(bank_read_address),
                .read_word(bank_read_word[72*bank +: 72])
            );
        end
    endgenerate

    // REORDER
    wire        release_valid, discard_valid;
    wire [2:0]  release_class, discard_class;
    wire [11:0] release_pointer, discard_pointer;

    reorder reordering (
        .clk(core_clk),
        .rst(core_rst),
        .event_valid(event_valid),
        .event_data(event_data),
        .plane_up(plane_status_up),
        .gap_timeout(gap_timeout),
        .plane_down_timeout(plane_down_timeout),
        .lossless(lossless),
        .release_valid(release_valid),
        .release_class(release_class),
        .release_pointer(release_pointer),
        .discard_valid(discard_valid),
        .discard_class(discard_class),
        .discard_pointer(discard_pointer),
        .discard_reason(discard_reason),
        .result_context(release_context),
        .step_seq(release_seq),
        .discard_seq(discard_seq),
        .counter_event(reorder_counter_event),
        .window_term(window_term),
        .window_span_valid(window_span_valid),
        .window_span_class(window_span_class),
        .window_span(window_span),
        .plane_epoch(plane_epoch),
        .plane_excluded(plane_excluded),
        .arrival_overflow(arrival_overflow)
    );

    // DEPARTURE
    wire        line_ready;
    wire        read_start;
    wire [11:0] read_pointer;

    class_queues queues (
        .clk(core_clk),
        .rst(core_rst),
        .release_valid(release_valid),
        .release_class(release_class),
        .release_pointer(release_pointer),
        .discard_valid(discard_valid),
        .discard_class(discard_class),
        .discard_pointer(discard_pointer),
        .result_source(release_context[4:0]),
        .line_ready(line_ready),
        .strict(strict),
        .quantum(quantum),
        .departure_block(departure_block),
        .departure_next_valid(departure_next_valid),
        .departure_next_class(departure_next_class),
        .departure_next_source(departure_next_source),
        .departure_valid(departure_valid),
        .departure_kind(departure_kind),
        .departure_class(departure_class),
        .departure_source(departure_source),
        .departure_pointer(departure_pointer),
        .read_start(read_start),
        .read_pointer(read_pointer),
        .queue_length(queue_length)
    );

    wire        word_valid, word_last, cell_uncorrectable;
    wire [63:0] word_data;

    cell_read reader (
        .clk(core_clk),
        .rst(core_rst),
        .start(read_start),
        .pointer(read_pointer),
        .busy(read_busy),
        .bank_read_enable(bank_read_enable),
        .bank_read_address(bank_read_address),
        .bank_read_word(bank_read_word),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_last(word_last),
        .cell_uncorrectable(cell_uncorrectable),
        .corrected_event(ecc_corrected),
        .uncorrectable_event(ecc_uncorrectable),
        .last_corrected_pointer(last_corrected_pointer),
        .last_corrected_word(last_corrected_word),
        .last_uncorrectable_pointer(last_uncorrectable_pointer),
        .last_uncorrectable_word(last_uncorrectable_word)
    );

    // TRANSMIT SIDE
    tx_side transmit (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .cell_start(read_start),
        .can_accept_cell(line_ready),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_last(word_last),
        .cell_uncorrectable(cell_uncorrectable),
        .xoff(xoff),
        .plane_up(plane_status_up),
        .tx_clk(tx_clk),
        .tx_rst(tx_rst),
        .line_word(line_word),
        .line_up(line_up),
        .pause_bits(pause_bits)
    );

endmodule

`default_nettype wire
