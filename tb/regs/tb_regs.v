// Unit testbench of the register block through its QSPI pins.
`timescale 1ns/1ps
`default_nettype none

module tb_regs;

    // CLOCK AND RESET
    reg clk = 1'b0;
    always #5.5556 clk = ~clk;  // 90 MHz

    reg rst = 1'b1;

    // PINS
    // The slave sees the master 3 ns late and the master sees the slave 7 ns
    // late, near the slow end of the interface budget.
    reg        master_cs_n = 1'b1;
    reg        master_sck  = 1'b0;
    reg  [3:0] master_io   = 4'h0;
    reg        master_drive = 1'b0;

    wire       pin_cs_n, pin_sck;
    wire [3:0] pin_io_in;
    wire [3:0] dut_io_out, dut_io_oe;
    wire [3:0] slave_out, slave_oe;
    wire [3:0] io_bus;

    assign #3 pin_cs_n  = master_cs_n;
    assign #3 pin_sck   = master_sck;
    assign #3 pin_io_in = io_bus;
    assign #7 slave_out = dut_io_out;
    assign #7 slave_oe  = dut_io_oe;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bus
            assign io_bus[b] = master_drive ? master_io[b] : 1'bz;
            assign io_bus[b] = slave_oe[b] ? slave_out[b] : 1'bz;
            pullup (io_bus[b]);
        end
    endgenerate

    // UNIT INPUTS
    reg  [3:0]   drop_valid = 0;
    reg  [11:0]  drop_class = 0;
    reg  [19:0]  drop_source = 0;
    reg  [3:0]   drop_lossless = 0;
    reg  [6:0]   reorder_event = 0;
    reg  [79:0]  plane_error_count = 0;
    reg  [23:0]  ecc_corrected_count = 0;
    reg  [23:0]  ecc_uncorrectable_count = 0;
    reg          ecc_corrected_valid = 0;
    reg  [15:0]  ecc_corrected_address = 0;
    reg          ecc_uncorrectable_valid = 0;
    reg  [15:0]  ecc_uncorrectable_address = 0;
    reg  [95:0]  use_reserve = 0, use_pool = 0, use_headroom = 0;
    reg          window_span_valid = 0;
    reg  [2:0]   window_span_class = 0;
    reg  [6:0]   window_span = 0;
    reg  [3:0]   plane_locked = 4'hF, plane_up = 4'hF, plane_excluded = 0;
    reg  [7:0]   plane_epoch = 8'h00;
    reg  [3:0]   pll_locked = 4'hF;
    reg          line_up = 1'b1;

    wire [31:0]  class_alpha_shift;
    wire [7:0]   class_lossless, class_strict;
    wire [63:0]  class_quantum;
    wire [31:0]  class_cap;
    wire [11:0]  hysteresis;
    wire [2:0]   gap_timeout, plane_down_timeout;
    wire [5:0]   soft_reset;
    wire         config_write;
    wire [4:0]   config_field;
    wire [11:0]  config_value;
    wire         irq, alarm;
    wire         source_use_read;
    wire [7:0]   source_use_address;
    reg          source_use_valid = 1'b0;
    reg  [11:0]  source_use_data = 12'd0;

    // ADMISSION STAND-IN
    // Falls apply on the next cycle, rises wait 400 cycles as pending, and
    // values above 3000 are refused.
    reg  [203:0] config_effective;
    reg  [16:0]  config_pending;
    reg          config_refused;
    reg          config_dropped = 1'b0;
    reg  [11:0]  pending_value [0:16];
    integer      pending_wait  [0:16];
    integer      f;

    always @(posedge clk) begin
        config_refused <= 1'b0;
        if (rst) begin
            for (f = 0; f < 17; f = f + 1) begin
                config_effective[12*f +: 12] <= f < 8 ? 12'd64 : f < 12 ? 12'd0 : f < 16 ? 12'd40 : 12'd2400;
                pending_wait[f] = 0;
            end
            config_pending <= 17'd0;
        end else begin
            for (f = 0; f < 17; f = f + 1) begin
                if (config_pending[f]) begin
                    pending_wait[f] = pending_wait[f] - 1;
                    if (pending_wait[f] == 0) begin
                        config_effective[12*f +: 12] <= pending_value[f];
                        config_pending[f] <= 1'b0;
                    end
                end
            end
            if (config_write) begin
                if (config_value > 12'd3000) begin
                    config_refused <= 1'b1;
                end else if (config_value <= config_effective[12*config_field +: 12]) begin
                    config_effective[12*config_field +: 12] <= config_value;
                    config_pending[config_field] <= 1'b0;
                end else begin
                    pending_value[config_field] = config_value;
                    pending_wait[config_field] = 400;
                    config_pending[config_field] <= 1'b1;
                end
            end
        end
    end

    regs dut (
        .clk(clk), .rst(rst),
        .qspi_cs_n(pin_cs_n), .qspi_sck(pin_sck), .qspi_io_in(pin_io_in),
        .qspi_io_out(dut_io_out), .qspi_io_oe(dut_io_oe),
        .class_alpha_shift(class_alpha_shift), .class_lossless(class_lossless),
        .class_strict(class_strict), .class_quantum(class_quantum), .class_cap(class_cap),
        .hysteresis(hysteresis), .gap_timeout(gap_timeout),
        .plane_down_timeout(plane_down_timeout), .soft_reset(soft_reset),
        .config_write(config_write), .config_field(config_field), .config_value(config_value),
        .config_effective(config_effective), .config_pending(config_pending),
        .config_refused(config_refused), .config_dropped(config_dropped),
        .drop_valid(drop_valid), .drop_class(drop_class), .drop_source(drop_source),
        .drop_lossless(drop_lossless), .reorder_event(reorder_event), .reorder_lossless_loss(1'b0),
        .plane_error_count(plane_error_count),
        .ecc_corrected_count(ecc_corrected_count), .ecc_uncorrectable_count(ecc_uncorrectable_count),
        .ecc_corrected_valid(ecc_corrected_valid), .ecc_corrected_address(ecc_corrected_address),
        .ecc_uncorrectable_valid(ecc_uncorrectable_valid),
        .ecc_uncorrectable_address(ecc_uncorrectable_address),
        .use_reserve(use_reserve), .use_pool(use_pool), .use_headroom(use_headroom),
        .source_use_read(source_use_read), .source_use_address(source_use_address),
        .source_use_valid(source_use_valid), .source_use_data(source_use_data),
        .window_span_valid(window_span_valid), .window_span_class(window_span_class),
        .window_span(window_span),
        .plane_locked(plane_locked), .plane_up(plane_up), .plane_excluded(plane_excluded),
        .plane_epoch(plane_epoch), .pll_locked(pll_locked), .line_up(line_up),
        .irq(irq), .alarm(alarm)
    );

    // CHECKING
    integer checks = 0;
    integer errors = 0;

    task check(input condition, input [8*72-1:0] message);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("%0t ERROR %0s", $time, message);
            end
        end
    endtask

    task check_value(input [31:0] seen, input [31:0] expected, input [8*72-1:0] message);
        begin
            checks = checks + 1;
            if (seen !== expected) begin
                errors = errors + 1;
                $display("%0t ERROR %0s: read %h, expected %h", $time, message, seen, expected);
            end
        end
    endtask

    // A planted-fault run stops at its first error.
    reg stop_at_error = 1'b0;
    initial stop_at_error = $test$plusargs("stop_at_error");
    always @(errors)
        if (stop_at_error && errors > 0) begin
            #1;
            $display("FAIL");
            $finish;
        end

    // Both ends never drive the bus at once.
    always @(master_drive or slave_oe)
        if (master_drive && slave_oe != 4'h0) begin
            errors = errors + 1;
            $display("%0t ERROR bus contention", $time);
        end

    // Output timing seen by the master, from its SCK rise to the change. Every
    // nibble change and the output enable must fall inside the window of the
    // interface note, which also holds the previous nibble until its minimum.
    localparam real IO_VALID_MIN = 26.1;
    localparam real IO_VALID_MAX = 45.3;
    realtime last_rise = 0.0;
    realtime output_delay, enable_delay;
    realtime output_delay_min = 1.0e9, output_delay_max = 0.0;
    realtime enable_delay_min = 1.0e9, enable_delay_max = 0.0;
    integer  output_changes = 0, output_enables = 0;
    reg      enabled = 1'b0;

    always @(posedge master_sck) last_rise = $realtime;

    always @(slave_out)
        if (slave_oe == 4'hF && !master_cs_n) begin
            output_delay = $realtime - last_rise;
            output_changes = output_changes + 1;
            if (output_delay < output_delay_min) output_delay_min = output_delay;
            if (output_delay > output_delay_max) output_delay_max = output_delay;
            if (output_delay < IO_VALID_MIN || output_delay > IO_VALID_MAX) begin
                errors = errors + 1;
                $display("%0t ERROR IO changed %0.1f ns after SCK rise", $time, output_delay);
            end
        end

    always @(slave_oe) begin
        if (slave_oe == 4'hF && !enabled && !master_cs_n) begin
            enable_delay = $realtime - last_rise;
            output_enables = output_enables + 1;
            if (enable_delay < enable_delay_min) enable_delay_min = enable_delay;
            if (enable_delay > enable_delay_max) enable_delay_max = enable_delay;
            if (enable_delay < IO_VALID_MIN || enable_delay > IO_VALID_MAX) begin
                errors = errors + 1;
                $display("%0t ERROR IO enabled %0.1f ns after SCK rise", $time, enable_delay);
            end
        end
        enabled = slave_oe == 4'hF;
    end

    // SOURCE USE STAND-IN
    // Admission answers each strobe after 1 to 8 cycles. A read can be left
    // unanswered, as a core reset does, and the block must then answer zero
    // at the 12th cycle after the strobe. The data lines carry noise outside
    // an answer, so a capture in the wrong cycle reads a wrong value.
    integer     source_use_drop = 0;              // percent of reads left unanswered
    integer     source_use_fixed = 0;             // latency, 0 for random
    integer     source_use_countdown = 0;
    integer     source_use_latency;
    integer     source_use_strobe_cycle;
    integer     source_use_wait;                  // cycles from the strobe to the answer taken
    reg         source_use_due = 1'b0;
    reg         source_use_dropped;
    reg  [7:0]  source_use_index;
    reg  [11:0] source_use_value;
    reg  [11:0] source_use_expected [0:255];
    reg         source_use_known    [0:255];
    reg  [7:0]  strobe_log [0:4095];
    integer     source_use_strobes = 0;
    integer     source_use_dropped_count = 0;
    integer     latency_seen [0:12];
    integer     cycle = 0;
    reg         strobe_owed = 1'b0;
    reg  [7:0]  strobe_owed_address;

    always @(posedge clk) begin
        cycle = cycle + 1;
        source_use_valid <= 1'b0;
        source_use_data <= $urandom;

        // Every bus read of the range sends one strobe before the next bus
        // read, and nothing else sends one.
        if (source_use_read) begin
            if (!strobe_owed) begin
                errors = errors + 1;
                $display("%0t ERROR source use strobe without a read of SOURCE_USE", $time);
            end else if (source_use_address !== strobe_owed_address) begin
                errors = errors + 1;
                $display("%0t ERROR source use strobe for %h, read of %h", $time, source_use_address,
                         strobe_owed_address);
            end
            strobe_owed = 1'b0;
        end
        if (dut.bus_read) begin
            if (strobe_owed) begin
                errors = errors + 1;
                $display("%0t ERROR no source use strobe for the read of %h", $time, strobe_owed_address);
            end
            strobe_owed = dut.bus_address[15:8] == 8'h04;
            strobe_owed_address = dut.bus_address[7:0];
        end

        if (source_use_read) begin
            if (source_use_due || source_use_countdown != 0) begin
                errors = errors + 1;
                $display("%0t ERROR source use strobe while a read is outstanding", $time);
            end
            strobe_log[source_use_strobes % 4096] = source_use_address;
            source_use_strobes = source_use_strobes + 1;
            source_use_index = source_use_address;
            source_use_latency = source_use_fixed != 0 ? source_use_fixed : 1 + $urandom % 8;
            source_use_dropped = ($urandom % 100) < source_use_drop;
            if (source_use_dropped) begin
                source_use_countdown = 0;
                source_use_wait = 12;
                source_use_expected[source_use_index] = 12'd0;
                source_use_known[source_use_index] = 1'b1;
                source_use_dropped_count = source_use_dropped_count + 1;
                latency_seen[12] = latency_seen[12] + 1;
            end else begin
                source_use_countdown = source_use_latency;
                source_use_wait = source_use_latency;
                latency_seen[source_use_latency] = latency_seen[source_use_latency] + 1;
            end
            source_use_strobe_cycle = cycle;
            source_use_due = 1'b1;
        end

        if (source_use_countdown == 1) begin
            source_use_value = $urandom;
            source_use_valid <= 1'b1;
            source_use_data <= source_use_value;
            source_use_expected[source_use_index] = source_use_value;
            source_use_known[source_use_index] = 1'b1;
        end
        if (source_use_countdown > 0)
            source_use_countdown = source_use_countdown - 1;

        // The answer reaches the host port in the cycle after the block takes it.
        if (dut.bus_read_valid && source_use_due) begin
            source_use_due = 1'b0;
            if (cycle - 1 - source_use_strobe_cycle != source_use_wait) begin
                errors = errors + 1;
                $display("%0t ERROR source use answer taken %0d cycles after the strobe, expected %0d",
                         $time, cycle - 1 - source_use_strobe_cycle, source_use_wait);
            end
        end
    end

    // QSPI MASTER
    integer    sck_high = 50, sck_low = 50;
    reg [31:0] read_data [0:511];

    task sck_cycle;
        begin
            #(sck_low) master_sck = 1'b1;
            #(sck_high) master_sck = 1'b0;
        end
    endtask

    task send_nibble(input [3:0] nibble);
        begin
            master_io = nibble;
            master_drive = 1'b1;
            sck_cycle;
        end
    endtask

    task select;
        begin
            #($urandom % 12);
            master_cs_n = 1'b0;
            #30;
        end
    endtask

    task deselect;
        begin
            #20 master_cs_n = 1'b1;
            master_drive = 1'b0;
            #110;
        end
    endtask

    task send_header(input [7:0] command, input [15:0] address);
        integer n;
        begin
            send_nibble(command[7:4]);
            send_nibble(command[3:0]);
            for (n = 3; n >= 0; n = n - 1)
                send_nibble(address[4*n +: 4]);
        end
    endtask

    task qspi_read(input [15:0] address, input integer words);
        integer w, n;
        reg [31:0] word;
        begin
            select;
            send_header(8'h0B, address);
            master_drive = 1'b0;
            sck_cycle;
            sck_cycle;
            for (w = 0; w < words; w = w + 1) begin
                for (n = 0; n < 8; n = n + 1) begin
                    #(sck_low) master_sck = 1'b1;
                    word = {word[27:0], io_bus};
                    #(sck_high) master_sck = 1'b0;
                end
                read_data[w] = word;
            end
            deselect;
        end
    endtask

    task qspi_write(input [15:0] address, input [31:0] data);
        integer n;
        begin
            select;
            send_header(8'h02, address);
            for (n = 7; n >= 0; n = n - 1)
                send_nibble(data[4*n +: 4]);
            deselect;
        end
    endtask

    reg [31:0] write_words [0:255];
    task qspi_write_burst(input [15:0] address, input integer words);
        integer w, n;
        begin
            select;
            send_header(8'h02, address);
            for (w = 0; w < words; w = w + 1)
                for (n = 7; n >= 0; n = n - 1)
                    send_nibble(write_words[w][4*n +: 4]);
            deselect;
        end
    endtask

    // A write cut after the given number of data nibbles.
    task qspi_write_short(input [15:0] address, input [31:0] data, input integer nibbles);
        integer n;
        begin
            select;
            send_header(8'h02, address);
            for (n = 7; n > 7 - nibbles; n = n - 1)
                send_nibble(data[4*n +: 4]);
            deselect;
        end
    endtask

    task read_one(input [15:0] address, output [31:0] data);
        begin
            qspi_read(address, 1);
            data = read_data[0];
        end
    endtask

    // A word of SOURCE_USE must carry the answer to its own strobe and any
    // other word reads zero. Every word the port fetches in the range sends
    // exactly one strobe. The last nibble of a word goes out with the first
    // of the next, so the port fetches two words past the last one read.
    task read_source_use(input [15:0] address, input integer words, input [8*40-1:0] label);
        integer    w, first, expected_strobes;
        reg        unmapped;
        reg [15:0] word_address;
        reg [31:0] access;
        begin
            for (w = 0; w < 256; w = w + 1)
                source_use_known[w] = 1'b0;
            first = source_use_strobes;
            qspi_read(address, words);

            expected_strobes = 0;
            for (w = 0; w <= words + 1; w = w + 1) begin
                word_address = address + w;
                if (word_address[15:8] == 8'h04) begin
                    check_value(strobe_log[(first + expected_strobes) % 4096], word_address[7:0],
                                {label, " strobe address"});
                    expected_strobes = expected_strobes + 1;
                end
            end
            check_value(source_use_strobes - first, expected_strobes, {label, " strobe count"});

            unmapped = 1'b0;
            for (w = 0; w < words; w = w + 1) begin
                word_address = address + w;
                if (word_address[15:8] == 8'h04) begin
                    check(source_use_known[word_address[7:0]], {label, " strobe answered"});
                    check_value(read_data[w], {20'd0, source_use_expected[word_address[7:0]]}, label);
                end else begin
                    check_value(read_data[w], 0, {label, " unmapped word"});
                    unmapped = 1'b1;
                end
            end

            read_one(16'h000A, access);
            check_value(access, {31'd0, unmapped}, {label, " ACCESS_ERROR"});
            if (unmapped)
                qspi_write(16'h000A, 32'hF);
        end
    endtask

    // COUNTER MODEL
    function [15:0] counter_address(input integer i);
        begin
            if (i < 8)       counter_address = 16'h0100 + i;
            else if (i == 8) counter_address = 16'h0108;
            else if (i < 16) counter_address = 16'h0110 + (i - 9);
            else if (i < 36) counter_address = 16'h0120 + 8 * ((i - 16) / 5) + (i - 16) % 5;
            else             counter_address = 16'h0140 + (i - 36);
        end
    endfunction

    function [31:0] saturate(input [32:0] sum);
        saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    reg [31:0] model_counter [0:47];
    reg [31:0] model_source  [0:31];
    reg [31:0] snapshot      [0:65535];
    integer    m, q, increment;
    reg [31:0] base;

    // A host access reaches a counter in its fetch cycle, two cycles after
    // the bus strobe. The strobes are sampled at the falling edge.
    localparam COUNTER_LATENCY = 2;
    reg        host_read  [0:COUNTER_LATENCY];
    reg        host_write [0:COUNTER_LATENCY];
    reg [15:0] host_address [0:COUNTER_LATENCY];
    reg [31:0] host_data  [0:COUNTER_LATENCY];

    always @(negedge clk) begin
        for (m = COUNTER_LATENCY; m > 0; m = m - 1) begin
            host_read[m] = host_read[m - 1];
            host_write[m] = host_write[m - 1];
            host_address[m] = host_address[m - 1];
            host_data[m] = host_data[m - 1];
        end
        host_read[0] = dut.bus_read;
        host_write[0] = dut.bus_write;
        host_address[0] = dut.bus_address;
        host_data[0] = dut.bus_write_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            for (m = 0; m < 48; m = m + 1) model_counter[m] = 0;
            for (m = 0; m < 32; m = m + 1) model_source[m] = 0;
        end else begin
            if (host_read[COUNTER_LATENCY]) begin
                for (m = 0; m < 48; m = m + 1)
                    if (host_address[COUNTER_LATENCY] == counter_address(m))
                        snapshot[host_address[COUNTER_LATENCY]] = model_counter[m];
            end
            for (m = 0; m < 48; m = m + 1) begin
                increment = 0;
                if (m < 8) begin
                    for (q = 0; q < 4; q = q + 1)
                        if (drop_valid[q] && drop_class[3*q +: 3] == m) increment = increment + 1;
                end else if (m == 8) begin
                    for (q = 0; q < 4; q = q + 1)
                        if (drop_valid[q] && drop_lossless[q]) increment = increment + 1;
                end else if (m < 16) begin
                    increment = reorder_event[m - 9];
                end else if (m < 36) begin
                    increment = plane_error_count[4*(m - 16) +: 4];
                end else if ((m - 36) % 2 == 0) begin
                    increment = ecc_corrected_count[4*((m - 36) / 2) +: 4];
                end else begin
                    increment = ecc_uncorrectable_count[4*((m - 36) / 2) +: 4];
                end
                base = (host_write[COUNTER_LATENCY] && host_address[COUNTER_LATENCY] == counter_address(m)) ?
                       host_data[COUNTER_LATENCY] : model_counter[m];
                model_counter[m] = saturate({1'b0, base} + increment);
            end
            for (m = 0; m < 32; m = m + 1)
                if (host_write[COUNTER_LATENCY] && host_address[COUNTER_LATENCY] == 16'h0180 + m)
                    model_source[m] = host_data[COUNTER_LATENCY];
            for (q = 0; q < 4; q = q + 1)
                if (drop_valid[q])
                    model_source[drop_source[5*q +: 5]] = saturate({1'b0, model_source[drop_source[5*q +: 5]]} + 1);
        end
    end

    // RANDOM TRAFFIC
    // Each plane drops at most one cell in nine cycles, as admission does.
    reg     traffic = 1'b0;
    integer spacing [0:3];
    integer r;

    always @(negedge clk) begin
        if (traffic) begin
            for (r = 0; r < 4; r = r + 1) begin
                spacing[r] = spacing[r] > 0 ? spacing[r] - 1 : 0;
                drop_valid[r] = 1'b0;
                if (spacing[r] == 0 && $urandom % 3 == 0) begin
                    drop_valid[r] = 1'b1;
                    drop_class[3*r +: 3] = $urandom;
                    drop_source[5*r +: 5] = $urandom;
                    drop_lossless[r] = drop_class[3*r + 2];
                    spacing[r] = 9;
                end
            end
            reorder_event = $urandom & $urandom & $urandom;
            for (r = 0; r < 20; r = r + 1)
                plane_error_count[4*r +: 4] = ($urandom % 16 == 0) ? $urandom : 4'd0;
            ecc_corrected_count = 0;
            ecc_uncorrectable_count = 0;
            if ($urandom % 8 == 0) begin
                r = $urandom % 6;
                ecc_corrected_count[4*r +: 4] = $urandom % 10;
                ecc_uncorrectable_count[4*r +: 4] = $urandom % 2;
            end
        end
    end

    task traffic_stop;
        begin
            @(negedge clk);
            traffic = 1'b0;
            drop_valid = 0;
            reorder_event = 0;
            plane_error_count = 0;
            ecc_corrected_count = 0;
            ecc_uncorrectable_count = 0;
            repeat (8) @(posedge clk);
        end
    endtask

    // Counter groups are read without their holes, so no access error is raised.
    reg [31:0] image [0:1023];

    task read_range(input [15:0] address, input integer words);
        integer i;
        begin
            qspi_read(address, words);
            for (i = 0; i < words; i = i + 1)
                image[address[9:0] + i] = read_data[i];
        end
    endtask

    task read_counter_groups;
        integer plane;
        begin
            read_range(16'h0100, 9);
            read_range(16'h0110, 7);
            for (plane = 0; plane < 4; plane = plane + 1)
                read_range(16'h0120 + 8 * plane, 5);
            read_range(16'h0140, 12);
        end
    endtask

    task compare_counters(input [8*40-1:0] label);
        integer i;
        begin
            read_counter_groups;
            for (i = 0; i < 48; i = i + 1)
                check_value(image[counter_address(i)], model_counter[i], label);
            read_range(16'h0180, 32);
            for (i = 0; i < 32; i = i + 1)
                check_value(image[16'h0180 + i], model_source[i], {label, " source"});
        end
    endtask

    // Reads under traffic compare with the model at the cycle of sampling.
    task compare_snapshots(input [8*40-1:0] label);
        integer i;
        begin
            read_counter_groups;
            for (i = 0; i < 48; i = i + 1)
                check_value(image[counter_address(i)], snapshot[counter_address(i)], label);
        end
    endtask

    // Fire one pulse in the cycle that a host access takes effect: the
    // strobe cycle for flop registers, the fetch cycle for counters.
    reg        race_write = 1'b0, race_read = 1'b0, race_fired = 1'b0;
    reg [15:0] race_address;
    reg [3:0]  race_plane_errors;
    integer    race_countdown = -1;
    always @(negedge clk) begin
        if (race_fired) begin
            drop_valid = 0;
            plane_error_count = 0;
            reorder_event = 0;
            use_headroom[11:0] = 0;
            race_fired = 1'b0;
        end
        if ((race_write && dut.bus_write && dut.bus_address == race_address) ||
            (race_read && dut.bus_read && dut.bus_address == race_address)) begin
            race_countdown = race_address[15:8] == 8'h01 ? COUNTER_LATENCY : 0;
            race_write = 1'b0;
            race_read = 1'b0;
        end
        if (race_countdown == 0) begin
            case (race_address)
                16'h0103: begin
                    drop_valid = 4'b0001; drop_class[2:0] = 3; drop_source[4:0] = 9; drop_lossless[0] = 0;
                end
                16'h0189: begin
                    drop_valid = 4'b0001; drop_class[2:0] = 1; drop_source[4:0] = 9; drop_lossless[0] = 0;
                end
                16'h0121: plane_error_count[4*1 +: 4] = race_plane_errors;
                16'h0110: reorder_event = 7'b0000001;
                16'h0208: use_headroom[11:0] = 12'd37;
                default: ;
            endcase
            race_fired = 1'b1;
        end
        if (race_countdown >= 0)
            race_countdown = race_countdown - 1;
    end

    // TESTS
    reg [31:0] value, value2;
    integer    i, j, strobes;
    reg [5:0]  soft_reset_last;
    integer    soft_reset_changes;
    reg [3:0]  cap_value [0:7];

    always @(posedge clk) begin
        if (soft_reset != soft_reset_last) soft_reset_changes = soft_reset_changes + 1;
        soft_reset_last <= soft_reset;
    end

    always @(posedge clk) if (config_write) strobes = strobes + 1;

    // LAST ADDRESSES THROUGH A RESET
    // ECC_LAST_CORRECTED and ECC_LAST_UNCORRECTABLE read zero after the
    // register reset: from power-up, where an unreset register stays X, and
    // after an error word has loaded them.
    task last_reset_case;
        begin
            repeat (10) @(posedge clk);
            rst = 1'b0;
            repeat (40) @(posedge clk);
            read_one(16'h014C, value); check_value(value, 0, "ECC_LAST_CORRECTED after power-up");
            read_one(16'h014D, value); check_value(value, 0, "ECC_LAST_UNCORRECTABLE after power-up");

            @(negedge clk); ecc_corrected_count = 24'h000001; ecc_corrected_valid = 1; ecc_corrected_address = 16'h1234;
            @(negedge clk); ecc_corrected_count = 0; ecc_corrected_valid = 0;
            ecc_uncorrectable_count = 24'h000010; ecc_uncorrectable_valid = 1; ecc_uncorrectable_address = 16'h5678;
            @(negedge clk); ecc_uncorrectable_count = 0; ecc_uncorrectable_valid = 0;
            read_one(16'h014C, value); check_value(value, 32'h8000_1234, "ECC_LAST_CORRECTED after a corrected word");
            read_one(16'h014D, value); check_value(value, 32'h8000_5678, "ECC_LAST_UNCORRECTABLE after an uncorrectable word");

            @(posedge clk); rst = 1'b1;
            repeat (4) @(posedge clk);
            rst = 1'b0;
            repeat (40) @(posedge clk);
            read_one(16'h014C, value); check_value(value, 0, "ECC_LAST_CORRECTED after a board reset");
            read_one(16'h014D, value); check_value(value, 0, "ECC_LAST_UNCORRECTABLE after a board reset");

            $display("regs testbench, last addresses through a reset: %0d checks, %0d errors", checks, errors);
            if (errors == 0)
                $display("PASS");
            else
                $display("FAIL");
        end
    endtask

    initial begin
        if ($test$plusargs("last_reset")) begin
            last_reset_case;
            $finish;
        end
        strobes = 0;
        soft_reset_changes = 0;
        for (r = 0; r < 4; r = r + 1) spacing[r] = 0;
        for (i = 0; i < 65536; i = i + 1) snapshot[i] = 32'hDEAD_BEEF;
        for (i = 0; i <= 12; i = i + 1) latency_seen[i] = 0;
        repeat (10) @(posedge clk);
        rst = 1'b0;
        repeat (40) @(posedge clk);
        check((^{irq, alarm, dut_io_oe, dut_io_out, soft_reset, config_write, config_field, config_value,
                 class_alpha_shift, class_lossless, class_strict, class_quantum, hysteresis,
                 gap_timeout, plane_down_timeout, class_cap, source_use_read}) !== 1'bx,
              "no unknown output after reset");
        check(class_cap == 32'd0, "class_cap after reset");

        // Reset values
        read_one(16'h0000, value); check_value(value, 32'h4649_4331, "ID");
        read_one(16'h0001, value); check_value(value, 32'h0001_0000, "VERSION");
        read_range(16'h0000, 4);
        read_range(16'h0008, 3);
        read_range(16'h0010, 2);
        read_range(16'h0020, 30);
        check_value(image[8'h02], 0, "SCRATCH reset");
        check_value(image[8'h03], 0, "SOFT_RESET reset");
        check_value(image[8'h08], 32'h0000_F000, "INT_STATUS after reset, planes came up");
        check_value(image[8'h09], 0, "INT_ENABLE reset");
        check_value(image[8'h0A], 0, "ACCESS_ERROR reset");
        check_value(image[8'h10], 32'h0303_0303, "PLANE_STATUS");
        check_value(image[8'h11], 32'h0000_010F, "CLOCK_STATUS");
        for (i = 0; i < 8; i = i + 1)
            check_value(image[8'h20 + i], i < 4 ? 32'h0001_0000 : 32'h0001_0100, "CLASS_CONFIG reset");
        for (i = 0; i < 8; i = i + 1) begin
            check_value(image[8'h28 + i], 64, "G reset");
            check_value(image[8'h30 + i], i < 4 ? 0 : 40, "H reset");
        end
        check_value(image[8'h38], 2400, "P reset");
        check_value(image[8'h39], 0, "CONFIG_PENDING reset");
        check_value(image[8'h3A], 0, "CONFIG_STATUS reset");
        check_value(image[8'h3B], 8, "HYSTERESIS reset");
        check_value(image[8'h3C], 4, "GAP_TIMEOUT reset");
        check_value(image[8'h3D], 3, "PLANE_DOWN_TIMEOUT reset");
        check(class_lossless == 8'hF0 && class_strict == 8'h00 && hysteresis == 8 &&
              gap_timeout == 4 && plane_down_timeout == 3 && soft_reset == 0 &&
              class_alpha_shift == 0 && class_quantum == 64'h0101_0101_0101_0101, "reset outputs");
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        compare_counters("counters after reset");
        qspi_read(16'h0200, 24);
        for (i = 0; i < 24; i = i + 1) check_value(read_data[i], 0, "high-water mark reset");

        // Read and write of every RW register
        begin
            qspi_write(16'h0002, 32'hA5A5_5A5A); read_one(16'h0002, value); check_value(value, 32'hA5A5_5A5A, "SCRATCH");
            qspi_write(16'h0002, 32'hFFFF_FFFF); read_one(16'h0002, value); check_value(value, 32'hFFFF_FFFF, "SCRATCH");
            qspi_write(16'h0002, 32'h0000_0000); read_one(16'h0002, value); check_value(value, 32'h0000_0000, "SCRATCH");
        end
        qspi_write(16'h0009, 32'hFFFF_FFFF); read_one(16'h0009, value); check_value(value, 32'h0001_FFFF, "INT_ENABLE");
        qspi_write(16'h0009, 32'h0000_0000); read_one(16'h0009, value); check_value(value, 0, "INT_ENABLE");
        qspi_write(16'h003B, 32'h0000_0ABC); read_one(16'h003B, value); check_value(value, 32'hBC, "HYSTERESIS");
        check(hysteresis == 12'h0BC, "hysteresis output");
        qspi_write(16'h003B, 8);
        qspi_write(16'h003C, 0); read_one(16'h003C, value); check_value(value, 2, "GAP_TIMEOUT clamp low");
        qspi_write(16'h003C, 5); read_one(16'h003C, value); check_value(value, 4, "GAP_TIMEOUT clamp high");
        qspi_write(16'h003C, 32'h1_0003); read_one(16'h003C, value); check_value(value, 4, "GAP_TIMEOUT clamp wide");
        qspi_write(16'h003C, 3); read_one(16'h003C, value); check_value(value, 3, "GAP_TIMEOUT");
        check(gap_timeout == 3, "gap_timeout output");
        qspi_write(16'h003C, 4);
        qspi_write(16'h003D, 0); read_one(16'h003D, value); check_value(value, 1, "PLANE_DOWN_TIMEOUT clamp low");
        qspi_write(16'h003D, 7); read_one(16'h003D, value); check_value(value, 3, "PLANE_DOWN_TIMEOUT clamp high");
        qspi_write(16'h003D, 2); read_one(16'h003D, value); check_value(value, 2, "PLANE_DOWN_TIMEOUT");
        check(plane_down_timeout == 2, "plane_down_timeout output");
        qspi_write(16'h003D, 3);
        for (i = 0; i < 8; i = i + 1) begin
            qspi_write(16'h0020 + i, {8'h00, 8'h10 + i[7:0], 6'd0, 2'b11, 4'd0, i[3:0] ^ 4'hE});
            read_one(16'h0020 + i, value);
            value2 = (i[3:0] ^ 4'hE) == 4'h8 ? 4'h9 : ((i[3:0] ^ 4'hE) < 8 && (i[3:0] ^ 4'hE) > 3) ? 3 : i[3:0] ^ 4'hE;
            check_value(value, {8'h00, 8'h10 + i[7:0], 6'd0, 2'b11, 4'd0, value2[3:0]}, "CLASS_CONFIG with alpha clamp");
        end
        check(class_strict == 8'hFF && class_lossless == 8'hFF && class_quantum[8*3 +: 8] == 8'h13, "class outputs");
        qspi_write(16'h0020, 32'h0000_0000); read_one(16'h0020, value); check_value(value, 32'h0001_0000, "quantum 0 reads as 1");
        for (i = 0; i < 8; i = i + 1) write_words[i] = i < 4 ? 32'h0001_0000 : 32'h0001_0100;
        qspi_write_burst(16'h0020, 8);
        qspi_read(16'h0020, 8);
        for (i = 0; i < 8; i = i + 1) check_value(read_data[i], write_words[i], "CLASS_CONFIG burst write");

        // Fairness cap fields
        // The second pass writes the complement, so every cap bit of every
        // class is seen at both values. The other written ones fall on
        // unused bits and must read back as zero.
        for (j = 0; j < 2; j = j + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                cap_value[i] = {i[0], i[2:0] ^ 3'd5} ^ {4{j[0]}};
                qspi_write(16'h0020 + i, {8'hFF, 8'h20 + i[7:0], cap_value[i], 4'hF, 4'hF, 4'h2});
                check_value(class_cap[4*i +: 4], cap_value[i], "class_cap after its CLASS_CONFIG write");
            end
            qspi_read(16'h0020, 8);
            for (i = 0; i < 8; i = i + 1) begin
                check_value(read_data[i], {8'h00, 8'h20 + i[7:0], cap_value[i], 4'h3, 4'h0, 4'h2},
                            "CLASS_CONFIG cap fields read back");
                check_value(class_cap[4*i +: 4], cap_value[i], "class_cap holds after the other classes");
            end
        end
        for (i = 0; i < 8; i = i + 1) write_words[i] = i < 4 ? 32'h0001_0000 : 32'h0001_0100;
        qspi_write_burst(16'h0020, 8);
        check(class_cap == 32'd0 && class_lossless == 8'hF0 && class_strict == 8'h00, "cap fields cleared");

        // Writes to SOURCE_USE
        j = source_use_strobes;
        value2 = strobes;
        qspi_write(16'h0400 + $urandom % 256, 32'h0000_0123);
        read_one(16'h000A, value); check_value(value, 2, "SOURCE_USE write flagged");
        qspi_write(16'h000A, 32'hF);
        write_words[0] = 32'h0000_0456; write_words[1] = 32'h0000_0789;
        qspi_write_burst(16'h04FF, 2);
        read_one(16'h000A, value); check_value(value, 2, "write burst out of SOURCE_USE flagged");
        check(source_use_strobes == j && strobes == value2, "SOURCE_USE writes send no strobe");
        read_one(16'h0008, value); check(value[5], "SOURCE_USE write interrupt");
        qspi_write(16'h000A, 32'hF);
        qspi_write(16'h0008, 32'hFFFF_FFFF);

        // Source use reads with answers after 1 to 8 cycles
        for (i = 0; i < 32; i = i + 1)
            read_source_use(16'h0400 + $urandom % 256, 1, "SOURCE_USE single read");
        read_source_use(16'h03FC, 8, "SOURCE_USE burst into the range");
        read_source_use(16'h04FA, 10, "SOURCE_USE burst out of the range");
        read_source_use(16'h04FF, 1, "SOURCE_USE last word");
        read_source_use(16'h03FF, 1, "word before SOURCE_USE");
        read_source_use(16'h03FE, 260, "burst over the whole of SOURCE_USE");
        source_use_fixed = 8;
        for (i = 0; i < 16; i = i + 1)
            read_source_use(16'h0400 + $urandom % 256, 1, "SOURCE_USE answered after 8 cycles");
        read_source_use(16'h03FF, 3, "SOURCE_USE burst answered after 8 cycles");
        source_use_fixed = 0;

        // Source use reads left unanswered
        // A read of ID leaves SCRATCH as the prefetched word, so a zero answer
        // too late for the first nibble would show up as a nonzero word.
        source_use_drop = 100;
        qspi_write(16'h0002, 32'hFEED_F00D);
        for (i = 0; i < 16; i = i + 1) begin
            read_one(16'h0000, value);
            check(dut.host.prefetch == 32'hFEED_F00D, "SCRATCH prefetched before an unanswered read");
            read_source_use(16'h0400 + $urandom % 256, 1, "SOURCE_USE never answered");
        end
        read_source_use(16'h03FD, 6, "unanswered burst into SOURCE_USE");
        read_source_use(16'h04FC, 6, "unanswered burst out of SOURCE_USE");
        source_use_drop = 30;
        for (i = 0; i < 24; i = i + 1)
            read_source_use(16'h0400 + $urandom % 256, 1 + $urandom % 4, "SOURCE_USE with dropped reads");
        read_source_use(16'h04E0, 40, "SOURCE_USE burst with dropped reads");

        // Source use reads at the SCK duty cycle limits
        sck_high = 40; sck_low = 60;
        for (i = 0; i < 8; i = i + 1)
            read_source_use(16'h0400 + $urandom % 256, 1 + $urandom % 2, "SOURCE_USE at SCK 40/60");
        sck_high = 60; sck_low = 40;
        for (i = 0; i < 8; i = i + 1)
            read_source_use(16'h0400 + $urandom % 256, 1 + $urandom % 2, "SOURCE_USE at SCK 60/40");
        sck_high = 50; sck_low = 50;
        source_use_drop = 0;
        for (i = 1; i <= 12; i = i + 1)
            if (i <= 8 || i == 12)
                check(latency_seen[i] > 0, "every source use answer latency covered");
        qspi_write(16'h0008, 32'hFFFF_FFFF);

        // G, H and P through the admission strobes
        j = strobes;
        qspi_write(16'h0028, 60); read_one(16'h0028, value); check_value(value, 60, "G0 fall applies");
        qspi_write(16'h0035, 44); read_one(16'h0035, value); check_value(value, 32'h8000_0028, "H5 rise pending");
        read_one(16'h0039, value); check_value(value, 32'h0000_2000, "CONFIG_PENDING");
        repeat (400) @(posedge clk);
        read_one(16'h0035, value); check_value(value, 44, "H5 applied");
        read_one(16'h0008, value); check(value[4], "config applied interrupt");
        qspi_write(16'h0038, 32'h0001_0000); read_one(16'h0038, value); check_value(value, 2400, "P too large refused");
        read_one(16'h003A, value); check_value(value, 1, "CONFIG_STATUS refused");
        read_one(16'h0008, value); check(value[3], "refused interrupt");
        qspi_write(16'h003A, 1); read_one(16'h003A, value); check_value(value, 0, "CONFIG_STATUS cleared");
        qspi_write(16'h0028, 64); qspi_write(16'h0035, 40);
        check(strobes - j == 5, "one config strobe per write");
        qspi_write(16'h0008, 32'hFFFF_FFFF);

        // Soft resets
        soft_reset_changes = 0;
        qspi_write(16'h0003, 32'h0000_0030);
        check(soft_reset == 6'b110000 && soft_reset_changes == 1, "tx and core reset set in one cycle");
        qspi_write(16'h0002, 32'h1234_5678); read_one(16'h0002, value);
        check_value(value, 32'h1234_5678, "host port runs during core reset");
        qspi_write(16'h0003, 32'h0000_000F); read_one(16'h0003, value); check_value(value, 32'h0F, "SOFT_RESET");
        qspi_write(16'h0003, 0);
        check(soft_reset == 0, "soft reset released");

        // Counters under random traffic
        traffic = 1'b1;
        repeat (3000) @(posedge clk);
        traffic_stop;
        compare_counters("counters after traffic");

        traffic = 1'b1;
        for (i = 0; i < 6; i = i + 1) begin
            compare_snapshots("counter read under traffic");
            qspi_write(16'h0100 + i, 0);
            qspi_write(16'h0120 + i, 32'h100);
        end
        traffic_stop;
        compare_counters("counters after writes under traffic");

        // Write and increment in one cycle
        qspi_write(16'h0103, 32'h0000_0100);
        race_address = 16'h0103; race_write = 1'b1;
        qspi_write(16'h0103, 32'h0000_0000);
        read_one(16'h0103, value); check_value(value, 1, "clear racing a drop keeps the drop");
        race_address = 16'h0121; race_plane_errors = 5; race_write = 1'b1;
        qspi_write(16'h0121, 32'h0000_0010);
        read_one(16'h0121, value); check_value(value, 32'h15, "write racing an increment of 5");
        race_address = 16'h0189; race_write = 1'b1;
        qspi_write(16'h0189, 32'h0000_0000);
        read_one(16'h0189, value); check_value(value, 1, "source clear racing a drop keeps the drop");

        // Read and increment in one cycle
        qspi_write(16'h0110, 32'h0000_0007);
        race_address = 16'h0110; race_read = 1'b1;
        read_one(16'h0110, value); check_value(value, 7, "read racing an increment sees the old value");
        read_one(16'h0110, value); check_value(value, 8, "the increment is seen next");

        // Saturation
        qspi_write(16'h0103, 32'hFFFF_FFFE);
        race_address = 16'h0121; race_plane_errors = 15; race_write = 1'b1;
        qspi_write(16'h0121, 32'hFFFF_FFF0);
        @(negedge clk); drop_valid = 4'b0011; drop_class = 12'o33; drop_source = {5'd4, 5'd4};
        @(negedge clk); drop_valid = 0;
        read_one(16'h0103, value); check_value(value, 32'hFFFF_FFFF, "class counter saturates");
        read_one(16'h0121, value); check_value(value, 32'hFFFF_FFFF, "plane counter saturates");
        qspi_write(16'h0184, 32'hFFFF_FFFE);
        @(negedge clk); drop_valid = 4'b1111; drop_class = 0; drop_source = {4{5'd4}};
        @(negedge clk); drop_valid = 0;
        read_one(16'h0184, value); check_value(value, 32'hFFFF_FFFF, "source counter saturates");

        // Back-to-back drops of one source take the forwarding path
        qspi_write(16'h0185, 0);
        @(negedge clk); drop_valid = 4'b1111; drop_class = 0; drop_lossless = 0; drop_source = {4{5'd5}};
        @(negedge clk); drop_valid = 0;
        repeat (10) @(negedge clk);
        drop_valid = 4'b0101; drop_source = {5'd5, 5'd6, 5'd5, 5'd6};
        @(negedge clk); drop_valid = 4'b1010;
        @(negedge clk); drop_valid = 0;
        read_one(16'h0185, value); check_value(value, 6, "source 5 after back-to-back drops");
        read_one(16'h0186, value); check_value(value, model_source[6], "source 6 after back-to-back drops");
        compare_counters("counters after directed cases");

        // Drops faster than the holding registers drain
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        @(negedge clk); drop_valid = 4'b1111; drop_source = {4{5'd1}};
        @(negedge clk); drop_valid = 4'b1111;
        @(negedge clk); drop_valid = 0;
        read_one(16'h0008, value); check(value[16], "lost count interrupt");
        read_one(16'h0181, value); check_value(value, model_source[1] - 3, "three drops of source 1 lost");
        qspi_write(16'h0181, 0);

        // High-water marks
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        for (i = 0; i < 8; i = i + 1) begin
            use_reserve[12*i +: 12] = 10 + i;
            use_pool[12*i +: 12] = 100;
            use_headroom[12*i +: 12] = i;
        end
        @(negedge clk);
        window_span_valid = 1; window_span_class = 6; window_span = 91;
        @(negedge clk);
        window_span_class = 6; window_span = 40;
        @(negedge clk);
        window_span_class = 2; window_span = 127;
        @(negedge clk);
        window_span_valid = 0;
        for (i = 0; i < 8; i = i + 1) begin
            use_reserve[12*i +: 12] = 0; use_pool[12*i +: 12] = 0; use_headroom[12*i +: 12] = 0;
        end
        qspi_read(16'h0200, 24);
        for (i = 0; i < 8; i = i + 1) begin
            check_value(read_data[i], 110 + 2 * i, "total use mark");
            check_value(read_data[8 + i], i, "headroom mark");
            check_value(read_data[16 + i], i == 6 ? 91 : i == 2 ? 127 : 0, "window mark");
        end
        qspi_write(16'h0200, 0); read_one(16'h0200, value); check_value(value, 0, "mark cleared");
        race_address = 16'h0208; race_write = 1'b1;
        qspi_write(16'h0208, 32'd20);
        read_one(16'h0208, value); check_value(value, 37, "mark write racing higher use");
        qspi_write(16'h0208, 32'd20);
        read_one(16'h0208, value); check_value(value, 20, "mark loaded");

        // Interrupts
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        qspi_write(16'h0009, 32'h0001_FFFF);
        read_one(16'h0008, value); check_value(value, 0, "INT_STATUS clear");
        check(!irq && !alarm, "no interrupt");
        @(negedge clk); drop_valid = 4'b0100; drop_class[8:6] = 5; drop_lossless[2] = 1; drop_source[14:10] = 3;
        @(negedge clk); drop_valid = 0;
        @(negedge clk); plane_up = 4'b1101; pll_locked = 4'b1011; line_up = 0;
        @(negedge clk); plane_up = 4'b1111; line_up = 1; pll_locked = 4'hF;
        @(negedge clk); ecc_corrected_count = 24'h000300; ecc_corrected_valid = 1; ecc_corrected_address = 16'h4567;
        @(negedge clk); ecc_corrected_count = 0; ecc_corrected_valid = 0;
        ecc_uncorrectable_count = 24'h100000; ecc_uncorrectable_valid = 1; ecc_uncorrectable_address = 16'hABC3;
        @(negedge clk); ecc_uncorrectable_count = 0; ecc_uncorrectable_valid = 0;
        repeat (3) @(posedge clk);
        check(irq && alarm, "irq and alarm asserted");
        read_one(16'h0008, value); check_value(value, 32'h0000_22C7, "INT_STATUS events");
        read_one(16'h014C, value); check_value(value, 32'h8000_4567, "last corrected address");
        read_one(16'h014D, value); check_value(value, 32'h8000_ABC3, "last uncorrectable address");
        qspi_write(16'h014C, 32'h8000_0000); read_one(16'h014C, value); check_value(value, 32'h0000_4567, "corrected valid cleared");
        qspi_write(16'h0009, 32'h0000_0004);
        qspi_write(16'h0008, 32'h0000_0004);
        repeat (3) @(posedge clk);
        check(!irq && alarm, "irq follows enable, alarm ignores it");
        qspi_write(16'h0008, 32'h0000_0003);
        repeat (3) @(posedge clk);
        check(!alarm, "alarm cleared");
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        read_one(16'h0008, value); check_value(value, 32'h0000_0000, "status cleared");
        // set in the same cycle as the clear
        qspi_write(16'h0103, 0);
        fork
            qspi_write(16'h0008, 32'h0000_0001);
            begin
                @(negedge clk);
                while (!(dut.bus_write && dut.bus_address == 16'h0008)) @(negedge clk);
                drop_valid = 4'b0001; drop_class[2:0] = 6; drop_lossless[0] = 1;
                @(negedge clk); drop_valid = 0;
            end
        join
        read_one(16'h0008, value); check_value(value, 32'h0000_0001, "set wins over clear");
        qspi_write(16'h0008, 32'hFFFF_FFFF);
        qspi_write(16'h0009, 0);

        // Burst reads across several register groups
        compare_counters("counters before the long burst");
        qspi_read(16'h0100, 80);
        for (i = 0; i < 48; i = i + 1)
            check_value(read_data[counter_address(i) - 16'h0100], model_counter[i], "long burst over holes");
        qspi_write(16'h000A, 32'hF);
        qspi_read(16'h0020, 30);
        check_value(read_data[0], 32'h0001_0000, "burst class config");
        check_value(read_data[29], 3, "burst to PLANE_DOWN_TIMEOUT");
        read_one(16'h000A, value); check_value(value, 0, "no error from prefetch past the map");

        // Short transactions
        qspi_write(16'h0002, 32'h0BAD_F00D);
        qspi_write_short(16'h0002, 32'h1234_5678, 5);
        read_one(16'h0002, value); check_value(value, 32'h0BAD_F00D, "partial word ignored");
        read_one(16'h000A, value); check_value(value, 32'h8, "short transaction flag");
        qspi_write(16'h000A, 32'hF);
        qspi_write_short(16'h0002, 32'h1234_5678, 0);
        read_one(16'h000A, value); check_value(value, 32'h8, "write without data flagged");
        qspi_write(16'h000A, 32'hF);
        select; send_nibble(4'h0); deselect;
        read_one(16'h000A, value); check_value(value, 32'h8, "cut command flagged");
        qspi_write(16'h000A, 32'hF);
        select; send_header(8'h0B, 16'h0001); master_drive = 0; sck_cycle; sck_cycle;
        for (i = 0; i < 5; i = i + 1) sck_cycle;
        deselect;
        read_one(16'h000A, value); check_value(value, 0, "cut read not flagged");
        read_one(16'h0001, value); check_value(value, 32'h0001_0000, "read after cut read");
        for (i = 0; i < 3; i = i + 1) write_words[i] = 32'hC0DE_0000 + i;
        select; send_header(8'h02, 16'h0002);
        for (i = 7; i >= 0; i = i - 1) send_nibble(write_words[0][4*i +: 4]);
        for (i = 7; i >= 3; i = i - 1) send_nibble(write_words[1][4*i +: 4]);
        deselect;
        read_one(16'h0002, value); check_value(value, 32'hC0DE_0000, "whole word of a cut burst written");
        read_one(16'h0003, value); check_value(value, 0, "cut word of a burst ignored");

        // Unmapped addresses and unknown commands
        qspi_write(16'h000A, 32'hF);
        read_one(16'h0004, value); check_value(value, 0, "unmapped reads zero");
        read_one(16'h000A, value); check_value(value, 1, "unmapped read flag");
        qspi_write(16'h000A, 32'hF);
        qspi_write(16'h0004, 32'h1); qspi_write(16'hFFFF, 32'h1);
        read_one(16'h000A, value); check_value(value, 2, "unmapped write flag");
        qspi_write(16'h000A, 32'hF);
        qspi_write(16'h0000, 32'h1);
        read_one(16'h0000, value); check_value(value, 32'h4649_4331, "ID not written");
        read_one(16'h000A, value); check_value(value, 2, "read-only write flag");
        qspi_write(16'h000A, 32'hF);
        qspi_read(16'h0009, 3);
        check_value(read_data[2], 0, "unmapped word in a burst");
        read_one(16'h000A, value); check_value(value, 1, "unmapped word in a burst flagged");
        qspi_write(16'h000A, 32'hF);
        select; send_header(8'hFF, 16'h0002); for (i = 0; i < 8; i = i + 1) send_nibble(4'h0); deselect;
        read_one(16'h0002, value); check_value(value, 32'hC0DE_0000, "unknown command ignored");
        read_one(16'h000A, value); check_value(value, 4, "unknown command flag");
        read_one(16'h0008, value); check(value[5], "access error interrupt");
        qspi_write(16'h000A, 32'hF);
        qspi_write(16'h0008, 32'hFFFF_FFFF);

        // Other SCK shapes
        sck_high = 40; sck_low = 60;
        qspi_write(16'h0002, 32'h5555_AAAA); read_one(16'h0002, value); check_value(value, 32'h5555_AAAA, "SCK 40/60");
        sck_high = 60; sck_low = 40;
        qspi_write(16'h0002, 32'hAAAA_5555); read_one(16'h0002, value); check_value(value, 32'hAAAA_5555, "SCK 60/40");
        sck_high = 100; sck_low = 100;
        traffic = 1'b1;
        compare_snapshots("counter read at 5 MHz");
        traffic_stop;
        sck_high = 50; sck_low = 50;

        // Reset in mid-transaction, and an access right after reset
        select; send_header(8'h02, 16'h0002); send_nibble(4'h7);
        @(posedge clk); rst = 1'b1;
        repeat (4) @(posedge clk); rst = 1'b0;
        for (i = 0; i < 7; i = i + 1) send_nibble(4'h7);
        deselect;
        read_one(16'h0002, value); check_value(value, 0, "write across reset ignored");
        read_one(16'h000A, value); check_value(value, 0, "no error after reset");
        qspi_write(16'h0002, 32'h600D_600D);
        qspi_write(16'h0023, 32'h0001_B000);
        check(class_cap[15:12] == 4'hB, "cap set before reset");
        @(posedge clk); rst = 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        master_cs_n = 1'b0;
        #30;
        send_header(8'h0B, 16'h0000);
        master_drive = 1'b0; sck_cycle; sck_cycle;
        for (i = 0; i < 8; i = i + 1) begin
            #(sck_low) master_sck = 1'b1;
            value = {value[27:0], io_bus};
            #(sck_high) master_sck = 1'b0;
        end
        deselect;
        check_value(value, 32'h4649_4331, "read starting in the first cycle after reset");
        read_one(16'h0002, value); check_value(value, 0, "SCRATCH back to reset value");
        read_one(16'h0023, value); check_value(value, 32'h0001_0000, "CLASS_CONFIG cap back to reset value");
        check(class_cap == 32'd0, "class_cap back to reset value");
        repeat (40) @(posedge clk);
        compare_counters("counters after reset");

        $display("QSPI output change after SCK rise at the master: %0.1f to %0.1f ns, %0d changes",
                 output_delay_min, output_delay_max, output_changes);
        $display("QSPI output enable after the second dummy SCK rise at the master: %0.1f to %0.1f ns, %0d reads",
                 enable_delay_min, enable_delay_max, output_enables);
        $display("SOURCE_USE: %0d strobes, %0d left unanswered, answers after 1 to 8 cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
                 source_use_strobes, source_use_dropped_count, latency_seen[1], latency_seen[2], latency_seen[3],
                 latency_seen[4], latency_seen[5], latency_seen[6], latency_seen[7], latency_seen[8]);
        check(output_changes > 1000 && output_enables > 100, "output timing measured");
        $display("regs testbench: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
