`timescale 1ns / 1ps
`default_nettype none
// Random comparison of the targets with registered pops against the targets that pop at the end of the cycle.
module tb_admit_targets_compare;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [3:0]  arrival_valid = 4'd0;
    reg  [3:0]  waited = 4'd0;
    reg  [3:0]  used = 4'd0;
    reg         freed_valid = 1'b0;
    reg  [11:0] freed_pointer = 12'd0;

    wire [3:0]  target_valid, reference_valid;
    wire [3:0]  target_valid_early, reference_valid_early;
    wire [47:0] target_pointer, reference_pointer;
    wire [5:0]  bank_write, reference_write;
    wire [11:0] bank_plane, reference_plane;
    wire [53:0] bank_address, reference_address;
    wire [59:0] free_count, reference_count;

    admit_targets dut (
        .clk(clk), .rst(rst), .arrival_valid(arrival_valid), .waited(waited), .used(used),
        .freed_valid(freed_valid), .freed_pointer(freed_pointer),
        .target_valid(target_valid), .target_valid_early(target_valid_early),
        .target_pointer(target_pointer), .bank_write(bank_write), .bank_plane(bank_plane),
        .bank_address(bank_address), .free_count(free_count)
    );

    admit_targets_late_pop reference (
        .clk(clk), .rst(rst), .arrival_valid(arrival_valid), .waited(waited), .used(used),
        .freed_valid(freed_valid), .freed_pointer(freed_pointer),
        .target_valid(reference_valid), .target_valid_early(reference_valid_early),
        .target_pointer(reference_pointer), .bank_write(reference_write), .bank_plane(reference_plane),
        .bank_address(reference_address), .free_count(reference_count)
    );

    always #5 clk = ~clk;

    // SETTINGS
    integer seed = 1;
    integer cycles = 200000;
    integer reset_at = 120000;

    // SCOREBOARD
    reg        in_use [0:4095];
    reg [11:0] taken [0:5][0:511];      // pointers in use, per bank
    integer    taken_count [0:5];
    integer    errors = 0;
    integer    cycle = 0;
    integer    outstanding = 0;
    integer    level = 0;               // free cells the traffic steers towards
    integer    b, p, pick, chosen;
    reg [31:0] r;
    reg [11:0] pointer;
    reg [3:0]  waiting = 4'd0;

    // COVERAGE
    integer    pops = 0, pops_to_empty = 0, pushes_to_empty = 0, pushes_behind_head = 0;
    integer    pushes_with_pop = 0, pops_two_apart = 0, empty_cycles = 0, pushes_behind_taken = 0;
    reg [5:0]  popped_last = 6'd0, popped_before = 6'd0;

    task clear_scoreboard;
        integer ii;
        begin
            for (ii = 0; ii < 4096; ii = ii + 1)
                in_use[ii] = 1'b0;
            for (ii = 0; ii < 6; ii = ii + 1)
                taken_count[ii] = 0;
            outstanding = 0;
        end
    endtask

    task compare;
        begin
            if (target_valid !== reference_valid || target_valid_early !== reference_valid_early ||
                bank_write !== reference_write || bank_plane !== reference_plane ||
                bank_address !== reference_address || free_count !== reference_count ||
                target_pointer !== reference_pointer) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR cycle %0d: valid %h/%h early %h/%h pointer %h/%h write %h/%h address %h/%h count %h/%h",
                             cycle, target_valid, reference_valid, target_valid_early, reference_valid_early,
                             target_pointer, reference_pointer, bank_write, reference_write,
                             bank_address, reference_address, free_count, reference_count);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = cycles * 3 / 5;
        r = $random(seed);
        clear_scoreboard;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            // inputs of the cycle, after the edge
            #1;
            if (cycle == reset_at) begin
                rst = 1'b1;
                clear_scoreboard;
            end else if (cycle == reset_at + 2) begin
                rst = 1'b0;
            end

            // The traffic steers the free cells towards a level that changes every 5,000
            // cycles and is mostly below 24, so lists run empty and refill one entry at a time.
            if (cycle % 5000 == 0) begin
                r = $random(seed);
                case (r[2:0])
                    3'd0: level = 3072;
                    3'd1: level = 300;
                    3'd2: level = 24;
                    default: level = r[7:3] % 8;
                endcase
            end

            r = $random(seed);
            arrival_valid = r[3:0] & (r[7:4] | {4{3072 - outstanding > level}});
            used = rst ? 4'd0 : arrival_valid & reference_valid & ~r[11:8];
            waited = waiting;
            waiting = arrival_valid & ~reference_valid;

            // a freed pointer, preferably from a bank that is empty or holds one entry
            r = $random(seed);
            freed_valid = 1'b0;
            if (!rst && outstanding > 0 &&
                (3072 - outstanding <= level ? r[2:0] != 3'd0 : r[5:0] == 6'd0)) begin
                chosen = -1;
                if (r[6])
                    for (b = 0; b < 6; b = b + 1)
                        if (chosen < 0 && taken_count[(b + r[10:8]) % 6] > 0 &&
                            reference_count[10*((b + r[10:8]) % 6) +: 10] <= 10'd1)
                            chosen = (b + r[10:8]) % 6;
                if (chosen < 0) begin
                    pick = r[31:16] % outstanding;
                    for (b = 0; b < 6; b = b + 1)
                        if (chosen < 0) begin
                            if (pick < taken_count[b])
                                chosen = b;
                            else
                                pick = pick - taken_count[b];
                        end
                end
                pick = r[26:11] % taken_count[chosen];
                pointer = taken[chosen][pick];
                taken[chosen][pick] = taken[chosen][taken_count[chosen] - 1];
                taken_count[chosen] = taken_count[chosen] - 1;
                outstanding = outstanding - 1;
                in_use[pointer] = 1'b0;
                freed_valid = 1'b1;
                freed_pointer = pointer;
            end

            // outputs of the cycle, before the edge
            #3;
            compare;
            if (!rst) begin
                for (p = 0; p < 4; p = p + 1)
                    if (used[p]) begin
                        pointer = reference_pointer[12*p +: 12];
                        if (in_use[pointer]) begin
                            errors = errors + 1;
                            $display("ERROR cycle %0d: pointer %h handed out twice", cycle, pointer);
                        end
                        in_use[pointer] = 1'b1;
                        taken[pointer[11:9]][taken_count[pointer[11:9]]] = pointer;
                        taken_count[pointer[11:9]] = taken_count[pointer[11:9]] + 1;
                        outstanding = outstanding + 1;
                    end

                for (b = 0; b < 6; b = b + 1) begin
                    if (reference.bank_pop[b]) begin
                        pops = pops + 1;
                        if (reference_count[10*b +: 10] == 10'd1)
                            pops_to_empty = pops_to_empty + 1;
                        if (popped_before[b])
                            pops_two_apart = pops_two_apart + 1;
                    end
                    if (freed_valid && freed_pointer[11:9] == b) begin
                        if (reference_count[10*b +: 10] == 10'd0)
                            pushes_to_empty = pushes_to_empty + 1;
                        if (reference_count[10*b +: 10] == 10'd1)
                            pushes_behind_head = pushes_behind_head + 1;
                        if (reference_count[10*b +: 10] == 10'd1 && reference.bank_pop[b])
                            pushes_behind_taken = pushes_behind_taken + 1;
                        if (bank_write[b])
                            pushes_with_pop = pushes_with_pop + 1;
                    end
                    if (reference_count[10*b +: 10] == 10'd0)
                        empty_cycles = empty_cycles + 1;
                end
                popped_before = popped_last;
                popped_last = reference.bank_pop;
            end
            @(posedge clk);
        end

        $display("INFO %0d cycles, %0d pops, %0d to empty, %0d of one bank two cycles apart", cycles, pops,
                 pops_to_empty, pops_two_apart);
        $display("INFO pushes: %0d into an empty list, %0d behind a single head (%0d taken in the cycle), %0d beside a pending pop",
                 pushes_to_empty, pushes_behind_head, pushes_behind_taken, pushes_with_pop);
        $display("INFO %0d bank cycles with an empty list", empty_cycles);
        if (pops_to_empty == 0 || pops_two_apart == 0 || pushes_to_empty == 0 || pushes_behind_head == 0 ||
            pushes_with_pop == 0 || pushes_behind_taken == 0)
            $display("FAIL tb_admit_targets_compare: a corner was not reached");
        else if (errors != 0)
            $display("FAIL tb_admit_targets_compare: %0d mismatches", errors);
        else
            $display("PASS tb_admit_targets_compare");
        $finish;
    end

endmodule

`default_nettype wire
