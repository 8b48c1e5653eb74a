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

    initial forever #(5.0 * (1.0 + osc_ppm * 1.0e-6)) osc_clk = ~osc_clk;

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
        .class_strict(dut.core.strict), .class_quantum(dut.core.quantum),
        .hysteresis(dut.core.hysteresis[7:0]), .gap_timeout(dut.core.gap_timeout),
        .plane_down_timeout(dut.core.plane_down_timeout),
        .arrival_taken(dut.core.arrival_taken), .arrival_admitted(dut.core.arrival_admitted),
        .arrival_region(dut.core.arrival_region), .arrival_pointer(dut.core.arrival_pointer),
        .xoff(dut.core.xoff), .target_valid(dut.core.target_valid),
        .release_valid(dut.core.release_valid), .release_context(dut.core.release_context),
        .release_seq(dut.core.release_seq), .release_pointer(dut.core.release_pointer),
        .step_event(dut.core.reorder_counter_event),
        .discard_valid(dut.core.discard_valid), .discard_reason(dut.core.discard_reason),
        .discard_seq(dut.core.discard_seq), .discard_pointer(dut.core.discard_pointer),
        .departure_valid(dut.core.departure_valid), .departure_kind(dut.core.departure_kind),
        .departure_class(dut.core.departure_class), .departure_pointer(dut.core.departure_pointer),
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

    task automatic bring_up;
        begin
            board.quiet_pause(1.0e12);
            line_receiver.allow_break(1.0e12);
            #1000 rst_n = 1'b1;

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
            recorder.finish;
            board.report;
            errors = errors + board.errors + line_receiver.errors;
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
    localparam [15:0] REG_INT_STATUS = 16'h0008;
    localparam [15:0] REG_INT_ENABLE = 16'h0009;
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
        end else if (test == "ecc") begin
            ecc_case;
        end else begin
            check(0, "unknown test");
        end

        final_checks;
        order.report(test);
        errors = errors + order.errors;
        $display("INFO %0s: %0d cells delivered, %0d line frames, %0d three-arrival cycles, %0d first-cycle arrivals",
                 test, line_receiver.cells, line_receiver.frames, three_of_one, first_cycle_hits);
        if (errors == 0)
            $display("PASS %0s", test);
        else
            $display("FAIL %0s: %0d errors", test, errors);
        $finish;
    end

endmodule
