// Random releases, discards and line stalls into the class queues, dumped cycle by cycle.
`timescale 1ns / 1ps
`default_nettype none

module tb_class_queues;

    localparam integer CELLS = 3072;

    reg          clk;
    reg          rst = 1'b1;
    reg          release_valid = 1'b0;
    reg  [2:0]   release_class = 3'd0;
    reg  [11:0]  release_pointer = 12'd0;
    reg          discard_valid = 1'b0;
    reg  [2:0]   discard_class = 3'd0;
    reg  [11:0]  discard_pointer = 12'd0;
    reg  [4:0]   result_source = 5'd0;
    reg          line_ready = 1'b0;
    reg          departure_block = 1'b0;
    reg  [7:0]   strict = 8'd0;
    reg  [63:0]  quantum = {8{8'd1}};

    wire         departure_valid, departure_kind, read_start;
    wire         departure_next_valid;
    wire [2:0]   departure_class, departure_next_class;
    wire [4:0]   departure_source, departure_next_source;
    wire [11:0]  departure_pointer, read_pointer;
    wire [8*12-1:0] queue_length;

    class_queues dut (
        .clk               (clk),
        .rst               (rst),
        .release_valid     (release_valid),
        .release_class     (release_class),
        .release_pointer   (release_pointer),
        .discard_valid     (discard_valid),
        .discard_class     (discard_class),
        .discard_pointer   (discard_pointer),
        .result_source     (result_source),
        .line_ready        (line_ready),
        .departure_block   (departure_block),
        .departure_next_valid (departure_next_valid),
        .departure_next_class (departure_next_class),
        .departure_next_source (departure_next_source),
        .strict            (strict),
        .quantum           (quantum),
        .departure_valid   (departure_valid),
        .departure_kind    (departure_kind),
        .departure_class   (departure_class),
        .departure_source  (departure_source),
        .departure_pointer (departure_pointer),
        .read_start        (read_start),
        .read_pointer      (read_pointer),
        .queue_length      (queue_length)
    );

    initial clk = 1'b0;
    always #5 clk = !clk;

    // SETTINGS
    /* verilator lint_off UNUSEDSIGNAL */  // $random updates seed, which lint does not count as a use
    integer seed = 1;
    integer source_seed;
    /* verilator lint_on UNUSEDSIGNAL */
    integer cycles = 20000;
    integer resets = 0;
    integer full = 0;
    integer holds = 0;
    reg [1023:0] dump_name;
    integer dump;

    // POINTER POOL
    // Every pointer not in the queues is free, and a departed pointer can be
    // released again from the next cycle.
    reg [11:0] pool [0:CELLS-1];
    reg        in_pool [0:CELLS-1];
    integer    pool_count;
    integer    k;

    task fill_pool;
        begin
            for (k = 0; k < CELLS; k = k + 1) begin
                pool[k] = k[11:0];
                in_pool[k] = 1'b1;
            end
            pool_count = CELLS;
        end
    endtask

    task take_pointer(output reg [11:0] pointer);
        /* verilator lint_off UNUSEDSIGNAL */  // an index below 3072 leaves the upper bits zero
        integer index;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            index = random_below(pool_count);
            pointer = pool[index];
            in_pool[pointer] = 1'b0;
            pool_count = pool_count - 1;
            pool[index] = pool[pool_count];
        end
    endtask

    task return_pointer(input [11:0] pointer);
        begin
            if (pointer < 12'd3072 && !in_pool[pointer]) begin
                in_pool[pointer] = 1'b1;
                pool[pool_count] = pointer;
                pool_count = pool_count + 1;
            end
        end
    endtask

    function integer random_below(input integer limit);
        begin
            random_below = ($random(seed) & 32'h7FFF_FFFF) % limit;
        end
    endfunction

    // A byte from 1 to the limit, or any byte for a limit of 0
    function [7:0] random_byte(input integer limit);
        /* verilator lint_off UNUSEDSIGNAL */  // the draw is wider than the byte it fills
        integer value;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            value = limit == 0 ? random_below(256) : 1 + random_below(limit);
            random_byte = value[7:0];
        end
    endfunction

    // PHASES
    integer release_percent, discard_percent, line_percent;
    integer weight [0:7];
    integer weight_total;
    integer phase_end;
    integer c;

    task new_phase(input integer now);
        integer choice;
        begin
            phase_end = now + 1000 + random_below(4000);
            choice = random_below(6);
            release_percent = choice == 0 ? 5 : choice == 1 ? 10 : choice == 2 ? 14 :
                              choice == 3 ? 30 : choice == 4 ? 60 : 95;
            choice = random_below(5);
            discard_percent = choice < 2 ? 0 : choice == 2 ? 2 : choice == 3 ? 10 : 50;
            choice = random_below(5);
            line_percent = choice < 2 ? 100 : choice == 2 ? 90 : choice == 3 ? 40 : 5;
            if (full != 0) begin
                release_percent = 95;
                discard_percent = random_below(2) * 5;
            end

            weight_total = 0;
            for (c = 0; c < 8; c = c + 1) begin
                weight[c] = random_below(4) == 0 ? 0 : 1 + random_below(8);
                weight_total = weight_total + weight[c];
            end
            if (weight_total == 0) begin
                weight[random_below(8)] = 1;
                weight_total = 1;
            end

            choice = random_below(8);
            if (choice < 4)
                strict = 8'd0;
            else if (choice < 6)
                strict = 8'd1 << random_byte(0) % 8;
            else
                strict = random_byte(0) & random_byte(0);
            for (c = 0; c < 8; c = c + 1) begin
                choice = random_below(20);
                quantum[8*c +: 8] = random_byte(choice < 10 ? 4 : choice < 17 ? 16 : 255);
            end
        end
    endtask

    // SOURCES OF A PHASE
    // Sources come from a random stream of their own, so every other draw of
    // a seed is the same as in a bench without sources.
    reg  [4:0] source_set [0:31];
    integer    source_count;

    function integer source_below(input integer limit);
        begin
            source_below = ($random(source_seed) & 32'h7FFF_FFFF) % limit;
        end
    endfunction

    // one source, two to four or all 32, taken from a shuffle
    task new_sources;
        reg [4:0] swap, other;
        integer choice;
        begin
            for (k = 0; k < 32; k = k + 1)
                source_set[k] = k[4:0];
            for (k = 31; k > 0; k = k - 1) begin
                other = 5'(source_below(k + 1));
                swap = source_set[k];
                source_set[k] = source_set[other];
                source_set[other] = swap;
            end
            choice = source_below(3);
            source_count = choice == 0 ? 1 : choice == 1 ? 2 + source_below(3) : 32;
        end
    endtask

    task weighted_class(output reg [2:0] chosen);
        integer draw, i;
        begin
            draw = random_below(weight_total);
            chosen = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (draw >= 0) begin
                    chosen = i[2:0];
                    draw = draw - weight[i];
                end
        end
    endtask

    // DUMP
    task write_config;
        begin
            $fwrite(dump, "config %02x", strict);
            for (c = 0; c < 8; c = c + 1)
                $fwrite(dump, " %0d", quantum[8*c +: 8]);
            $fwrite(dump, "\n");
        end
    endtask

    task write_cycle(input integer now);
        begin
            $fwrite(dump, "c %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                    now, line_ready, release_valid, release_class, release_pointer,
                    discard_valid, discard_class, discard_pointer,
                    departure_valid, departure_kind, departure_class, departure_pointer,
                    read_start, read_pointer, departure_block, result_source, departure_source);
            for (c = 0; c < 8; c = c + 1)
                $fwrite(dump, " %0d", queue_length[12*c +: 12]);
            $fwrite(dump, "\n");
        end
    endtask

    // NEXT DEPARTURE AND DISCARD QUEUE DEPTH
    // departure_next_* must be what is registered at the edge, and the discard
    // queue must never be full when a discard arrives and none leaves.
    reg        next_valid_seen;
    reg [2:0]  next_class_seen;
    reg [4:0]  next_source_seen;
    reg        was_reset;

    initial was_reset = 1'b1;

    always @(posedge clk) begin
        if (!was_reset && (departure_valid !== next_valid_seen ||
                           (next_valid_seen && departure_class !== next_class_seen)))
            $fwrite(dump, "error next departure %0d %0d against %0d %0d\n",
                    next_valid_seen, next_class_seen, departure_valid, departure_class);
        if (!was_reset && next_valid_seen && departure_valid === 1'b1 &&
            departure_source !== next_source_seen)
            $fwrite(dump, "error next source %0d against %0d\n", next_source_seen, departure_source);
        if (!rst && discard_valid && dut.discard_count == 6'd32 && !dut.discard_go)
            $fwrite(dump, "error discard queue overflow\n");
        next_valid_seen <= departure_next_valid;
        next_class_seen <= departure_next_class;
        next_source_seen <= departure_next_source;
        was_reset <= rst === 1'b1;
    end

    // RUN
    integer t, reset_gap, next_reset, drain_limit, quiet;
    reg [7:0]  strict_before;
    reg [63:0] quantum_before;
    reg        draining, first_after_reset;

    initial begin
        if (!$value$plusargs("dump=%s", dump_name)) begin
            $display("FAIL no +dump file given");
            $finish;
        end
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", cycles)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($value$plusargs("full=%d", full)) ;
        if ($value$plusargs("holds=%d", holds)) ;
        source_seed = seed ^ 32'h5A5A_0F0F;
        dump = $fopen(dump_name, "w");
        $fwrite(dump, "queues-dump 3\n");

        reset_gap = resets > 0 ? cycles / (resets + 1) : 0;
        next_reset = resets > 0 ? reset_gap + random_below(200) : -1;
        fill_pool;
        new_phase(0);
        new_sources;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        write_config;
        $fwrite(dump, "reset\n");

        draining = 1'b0;
        first_after_reset = 1'b1;
        drain_limit = cycles + 40 * CELLS;
        quiet = 0;
        t = 0;
        while (t < drain_limit && quiet < 40) begin
            // a core reset in mid-traffic, then a release in the first cycle after it
            if (t == next_reset) begin
                rst = 1'b1;
                release_valid = 1'b0;
                discard_valid = 1'b0;
                repeat (2 + random_below(3)) @(posedge clk);
                #1 rst = 1'b0;
                fill_pool;
                next_reset = next_reset + reset_gap;
                first_after_reset = 1'b1;
                write_config;
                $fwrite(dump, "reset\n");
            end

            // departure of this cycle
            if (departure_valid === 1'b1)
                return_pointer(departure_pointer);

            if (t == cycles) begin
                draining = 1'b1;
                line_percent = 100;
            end
            if (!draining && t >= phase_end) begin
                strict_before = strict;
                quantum_before = quantum;
                new_phase(t);
                new_sources;
                if (strict != strict_before || quantum != quantum_before)
                    write_config;
            end

            // inputs of this cycle
            release_valid = !draining && pool_count > 0 &&
                            (random_below(100) < release_percent || first_after_reset);
            first_after_reset = 1'b0;
            if (release_valid) begin
                weighted_class(release_class);
                take_pointer(release_pointer);
            end
            discard_valid = !draining && pool_count > 0 && random_below(100) < discard_percent;
            if (discard_valid) begin
                discard_class = 3'(random_byte(0));
                take_pointer(discard_pointer);
            end
            line_ready = random_below(100) < line_percent;

            // A release and a discard of one cycle share the source input, as they
            // share the reorder context in the core. A cycle with neither drives
            // any source, so one taken without its strobe shows up.
            if (release_valid || discard_valid)
                result_source = source_set[source_below(source_count)];
            else
                result_source = 5'(source_below(32));

            // admission holds of eight cycles on a fixed schedule, so the random draws stay as they were
            departure_block = holds != 0 && !draining && t % 397 >= 200 && t % 397 < 208;


            write_cycle(t);
            if (draining && pool_count == CELLS && queue_length == {8*12{1'b0}})
                quiet = quiet + 1;
            @(posedge clk);
            #1 t = t + 1;
        end
        $fwrite(dump, "end %0d\n", pool_count);
        $fclose(dump);
        $display("done %0d cycles", t);
        $finish;
    end

endmodule
