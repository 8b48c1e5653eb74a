`timescale 1ns / 1ps
`default_nettype none
// Reorder engine driven from a stimulus file, with a per-cycle dump for compare_model.py.
module tb_reorder;

    reg          clk;
    reg          rst = 1'b1;
    reg  [3:0]   event_valid = 4'd0;
    reg  [155:0] event_data = 156'd0;
    reg  [3:0]   plane_up = 4'hF;
    reg  [2:0]   gap_timeout = 3'd4;
    reg  [2:0]   plane_down_timeout = 3'd3;
    reg  [7:0]   lossless = 8'hF0;

    wire         release_valid, discard_valid, window_span_valid, arrival_overflow;
    wire [2:0]   release_class, discard_class, window_span_class;
    wire [11:0]  release_pointer, discard_pointer;
    wire [1:0]   discard_reason;
    wire [7:0]   result_context, window_term, plane_epoch;
    wire [15:0]  step_seq, discard_seq;
    wire [10:0]  counter_event;
    wire [6:0]   window_span;
    wire [3:0]   plane_excluded;

    reorder dut (
        .clk(clk),
        .rst(rst),
        .event_valid(event_valid),
        .event_data(event_data),
        .plane_up(plane_up),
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
        .result_context(result_context),
        .step_seq(step_seq),
        .discard_seq(discard_seq),
        .counter_event(counter_event),
        .window_term(window_term),
        .window_span_valid(window_span_valid),
        .window_span_class(window_span_class),
        .window_span(window_span),
        .plane_epoch(plane_epoch),
        .plane_excluded(plane_excluded),
        .arrival_overflow(arrival_overflow)
    );

    initial clk = 1'b0;
    always #5 clk = !clk;

    // COVERAGE
    // Internal events counted for the run summary; every count is also
    // reached through the compared outputs.
    integer cover_two, cover_two_step, cover_three, cover_four, cover_five, cover_own, cover_held;
    integer cover_start, cover_move, cover_learned, cover_flush_end, cover_floor;
    integer cover_pending, cover_push, cover_dup_hole, cover_term;

    initial begin
        cover_two = 0;
        cover_two_step = 0;
        cover_three = 0;
        cover_four = 0;
        cover_five = 0;
        cover_own = 0;
        cover_held = 0;
        cover_start = 0;
        cover_move = 0;
        cover_learned = 0;
        cover_flush_end = 0;
        cover_floor = 0;
        cover_pending = 0;
        cover_push = 0;
        cover_dup_hole = 0;
        cover_term = 0;
    end

    // the event now in R4 took its record from the event two ahead
    reg last_forward;
    always @(posedge clk)
        last_forward <= !rst && dut.r3_valid && dut.r3_forward;

    always @(posedge clk) if (!rst) begin
        cover_held <= cover_held + (dut.arrival_valid && !dut.arrival_free);
    end

    always @(posedge clk) if (!rst && dut.r2_valid) begin
        cover_three <= cover_three + (!dut.match_r4 && dut.pick_r5[0]);
        cover_four <= cover_four + (!dut.match_r4 && dut.pick_h1[0]);
        cover_five <= cover_five + (!dut.match_r4 && dut.pick_h2[0]);
    end

    always @(posedge clk) if (!rst && dut.r3_valid) begin
        cover_two <= cover_two + dut.r3_forward;
    end

    always @(posedge clk) if (!rst && dut.r4_valid) begin
        cover_two_step <= cover_two_step + (dut.step.advance && last_forward);
        cover_own <= cover_own + (dut.take && dut.forward_own);
        cover_start <= cover_start + dut.step.start;
        cover_move <= cover_move + dut.step.move;
        cover_learned <= cover_learned + dut.step.learning_ended;
        cover_flush_end <= cover_flush_end + (dut.step.state == 2'd0 && dut.r4_record[1:0] == 2'd3);
        cover_floor <= cover_floor + (dut.r4_arrival && dut.r4_derived[11]);
        cover_pending <= cover_pending + dut.r4_pending;
        cover_push <= cover_push + {31'd0, dut.advance ? dut.push_step : dut.push_stay};
        cover_dup_hole <= cover_dup_hole + (dut.r4_arrival && dut.r4_hole && dut.step.duplicate);
        cover_term <= cover_term + (dut.term_alive && (dut.advance ? dut.term_step_any : dut.term_stay_any));
    end

    // STIMULUS AND DUMP
    integer      stimulus, dump, status, cycle, cycles, checks;
    reg  [8*256-1:0] stimulus_name, dump_name;
    reg  [2:0]   config_gap, config_down;
    reg  [7:0]   config_lossless;
    reg          line_reset;
    reg  [3:0]   line_up, line_valid;
    reg  [38:0]  word0, word1, word2, word3;
    reg  [7:0]   last_term, last_epoch;
    reg  [3:0]   last_excluded;
    reg          fresh;
    reg          took, stepped;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("dump=%s", dump_name)) begin
            $display("FAIL tb_reorder: need +stimulus=FILE and +dump=FILE");
            $finish;
        end
        stimulus = $fopen(stimulus_name, "r");
        dump = $fopen(dump_name, "w");
        if (stimulus == 0 || dump == 0) begin
            $display("FAIL tb_reorder: cannot open the stimulus or dump file");
            $finish;
        end
        status = $fscanf(stimulus, "config %d %d %h\n", config_gap, config_down, config_lossless);
        if (status != 3) begin
            $display("FAIL tb_reorder: bad config line");
            $finish;
        end
        status = $fscanf(stimulus, "cycles %d\n", cycles);
        if (status != 1) begin
            $display("FAIL tb_reorder: bad cycles line");
            $finish;
        end
        gap_timeout = config_gap;
        plane_down_timeout = config_down;
        lossless = config_lossless;
        $fwrite(dump, "reorder-dump 1\nconfig %0d %0d %02h\n", gap_timeout, plane_down_timeout, lossless);
        checks = 0;
        fresh = 1'b1;

        // two cycles of reset ahead of the stimulus
        repeat (2) @(posedge clk);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            status = $fscanf(stimulus, "%h %h %h %h %h %h %h\n", line_reset, line_up, line_valid,
                             word0, word1, word2, word3);
            if (status != 7) begin
                $display("FAIL tb_reorder: stimulus line %0d unreadable", cycle);
                $finish;
            end
            rst = line_reset;
            plane_up = line_up;
            event_valid = line_valid;
            event_data = {word3, word2, word1, word0};
            @(posedge clk);
            if (rst) begin
                fresh = 1'b1;
                $fwrite(dump, "%0d reset\n", cycle);
            end else begin
                took = counter_event[7] || counter_event[8];
                stepped = took || counter_event[0] || counter_event[1] || counter_event[9];
                if (counter_event != 11'd0 || discard_valid || window_span_valid || fresh ||
                    window_term != last_term || plane_epoch != last_epoch ||
                    plane_excluded != last_excluded || arrival_overflow) begin
                    $fwrite(dump, "%0d", cycle);
                    if (counter_event != 11'd0)
                        $fwrite(dump, " cnt=%03h", counter_event);
                    if (counter_event != 11'd0 || discard_valid)
                        $fwrite(dump, " ctx=%0d", result_context);
                    if (took)
                        $fwrite(dump, " rel=%0d", release_pointer);
                    if (release_valid && release_class != result_context[7:5])
                        $fwrite(dump, " badclass=%0d", release_class);
                    if (stepped)
                        $fwrite(dump, " step=%0d", step_seq);
                    if (discard_valid)
                        $fwrite(dump, " dis=%0d.%0d.%0d", discard_pointer, discard_seq, discard_reason);
                    if (discard_valid && discard_class != result_context[7:5])
                        $fwrite(dump, " badclass=%0d", discard_class);
                    if (fresh || window_term != last_term)
                        $fwrite(dump, " term=%02h", window_term);
                    if (window_span_valid)
                        $fwrite(dump, " span=%0d.%0d", window_span_class, window_span);
                    if (fresh || plane_epoch != last_epoch)
                        $fwrite(dump, " ep=%02h", plane_epoch);
                    if (fresh || plane_excluded != last_excluded)
                        $fwrite(dump, " ex=%h", plane_excluded);
                    if (arrival_overflow)
                        $fwrite(dump, " overflow=1");
                    $fwrite(dump, "\n");
                end
                last_term = window_term;
                last_epoch = plane_epoch;
                last_excluded = plane_excluded;
                fresh = 1'b0;
                checks = checks + 1;
            end
        end
        $fwrite(dump, "cover two_ahead=%0d two_ahead_step=%0d three_ahead=%0d four_ahead=%0d five_ahead=%0d",
                cover_two, cover_two_step, cover_three, cover_four, cover_five);
        $fwrite(dump, " own=%0d held_back=%0d start=%0d move=%0d", cover_own, cover_held, cover_start, cover_move);
        $fwrite(dump, " learned=%0d flush_end=%0d floor=%0d pending=%0d push=%0d duplicate_hole=%0d term=%0d\n",
                cover_learned, cover_flush_end, cover_floor, cover_pending, cover_push, cover_dup_hole, cover_term);
        $fwrite(dump, "end %0d\n", cycles);
        $fclose(dump);
        $display("tb_reorder: %0d cycles dumped", checks);
        $finish;
    end

endmodule
