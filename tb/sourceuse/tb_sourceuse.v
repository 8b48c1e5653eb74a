`timescale 1ns/1ps
`default_nettype none
// Random and directed traffic for the source-count unit, checked every cycle against counts kept per index.
module tb_sourceuse;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT PORTS
    reg          rst = 1'b1;
    reg  [3:0]   header_valid = 4'd0;
    reg  [19:0]  header_source = 20'd0;
    reg  [11:0]  header_class = 12'd0;
    reg          admit_valid = 1'b0;
    reg  [3:0]   admit_plane = 4'd0;
    reg          depart_valid = 1'b0;
    reg  [4:0]   depart_source = 5'd0;
    reg  [2:0]   depart_class = 3'd0;
    reg          depart_next_valid = 1'b0;
    reg  [4:0]   depart_next_source = 5'd0;
    reg  [2:0]   depart_next_class = 3'd0;
    wire [3:0]   use_ready;
    wire [47:0]  use_count;
    wire [3:0]   use_admitted_last;
    reg          source_use_read = 1'b0;
    reg  [7:0]   source_use_address = 8'd0;
    wire         source_use_valid;
    wire [11:0]  source_use_data;

    admit_source_use dut (
        .clk(clk), .rst(rst),
        .header_valid(header_valid), .header_source(header_source), .header_class(header_class),
        .admit_valid(admit_valid), .admit_plane(admit_plane),
        .depart_valid(depart_valid), .depart_source(depart_source), .depart_class(depart_class),
        .depart_next_valid(depart_next_valid), .depart_next_source(depart_next_source),
        .depart_next_class(depart_next_class),
        .use_ready(use_ready), .use_count(use_count), .use_admitted_last(use_admitted_last),
        .source_use_read(source_use_read), .source_use_address(source_use_address),
        .source_use_valid(source_use_valid), .source_use_data(source_use_data)
    );

    // SETTINGS
    integer seed = 1;
    integer first_seed;
    integer cycles = 20000;
    integer scenario = 0;             // 0 spread, 1 heavy, 2 resets in mid-traffic, 3 one index to 3,072 and back
    integer heavy_percent = 30;       // rising headers that take an index of the heavy source
    integer heavy_classes = 2;        // classes of the heavy source in use
    integer share_percent = 10;       // rising headers that copy the index of another plane
    integer admit_percent = 70;       // cycles with a ready plane that admit
    integer drop_percent = 10;        // of the others, cycles that take a cell without admitting it
    integer fall_per_mille = 3;       // headers withdrawn before their plane is ready
    integer low_longest = 4;          // longest gap between two cells of a plane
    integer read_spread = 40;         // read spacing drawn from 72 to 72 + this - 1
    integer phase_length = 1500;
    integer reset_gap = 2000;

    localparam integer CELLS = 3072;
    localparam integer READ_GAP = 72;         // strobe to strobe, at least
    localparam integer READ_LATENCY = 10;     // strobe to data, at most
    localparam integer READY_LATENCY = 6;     // header rise to use_ready, at most
    localparam integer DRAIN_LIMIT = 9000;

    function integer random_below(input integer limit);
        begin
            random_below = ($random(seed) & 32'h7FFF_FFFF) % limit;
        end
    endfunction

    // REFERENCE
    // Counts since the last reset, so u = admitted - departed and never wraps here.
    integer admitted [0:255];
    integer departed [0:255];
    integer held = 0;                         // cells over every index
    integer cell_list [0:CELLS-1];            // index of every cell admitted and not yet announced to depart
    integer cell_count = 0;

    // events of this cycle and the ones before, -1 for none
    integer admit_now = -1, admit_last = -1, admit_before = -1;
    integer depart_now = -1, depart_last = -1, depart_before = -1;
    integer announce_now = -1, announce_last = -1;
    reg     reset_now = 1'b1, reset_last = 1'b1;
    reg [3:0] valid_last = 4'd0, ready_last = 4'd0, ready_before = 4'd0;
    reg [3:0] taken_now = 4'd0, taken_last = 4'd0;

    function integer use_of(input integer index);
        begin
            use_of = admitted[index] - departed[index];
        end
    endfunction

    // PLANES
    reg [3:0] valid = 4'd0;
    integer   plane_index [0:3];
    integer   rise_at [0:3];                  // first cycle of the header out of reset
    integer   low_until [0:3];                // a low header may rise from this cycle
    integer   heavy_source;
    integer   heavy_class;
    integer   focus;                          // index of the paired and large programmes

    // PHASES AND PROGRAMMES
    integer   cycle = 0;
    integer   phase_kind = 0;                 // 0 fill, 1 drain, 2 admissions paired with departures, 3 mixed
    integer   depart_percent = 50;
    reg       traffic = 1'b1;                 // off for the final drain and sweep
    reg       draining = 1'b0;
    integer   sweep_next = 256;               // next index of a sweep, 256 for none
    integer   sweep_percent = 0;
    integer   large_stage = 0;                // 0 up, 1 top, 2 down, 3 bottom
    integer   large_rounds = 0;
    integer   large_since = 0;

    // RESETS
    integer   reset_start = 0;
    integer   reset_length = 3;
    integer   reset_count = 0;                // resets after the first
    integer   reset_ended_at = -100;          // first cycle out of the last reset
    integer   stale_list [0:31];              // indices held when the last reset came
    integer   stale_count = 0;
    reg       stale [0:255];

    // HOST READS
    integer   read_at = -1000;
    integer   read_next = 100;
    integer   read_forced_at = -1000;         // a read here: the first cycle after a reset, or just ahead of one
    reg       read_pending = 1'b0;
    integer   read_address;
    reg       read_reset = 1'b0;              // a reset came between strobe and data
    integer   read_low, read_high;            // u over the window
    integer   read_reset_high;                // u over the window after the reset, from 0
    reg       read_seen = 1'b0;
    integer   read_data;
    reg       read_paired = 1'b0;
    reg       reads_on = 1'b1;

    // COVERAGE
    integer   count_checks = 0, admit_count = 0, depart_count = 0, drop_count = 0, fall_count = 0;
    integer   pair_count = 0, read_count = 0, read_steady_paired = 0, read_top = 0, read_beside_planes = 0;
    integer   two_same = 0, four_same = 0, admitted_last_shared = 0, rises_together = 0;
    // A plane's read of the counts falls between its header rise and its use_ready, so the events
    // of its index are binned by offset from the rise, up to the first ready cycle.
    integer   depart_bin [0:39];              // departure of a plane's index, by plane and offset -2 to 7
    integer   admit_bin [0:39];               // the same for an admission on another plane
    integer   ready_latest = 0, ready_shortest = 7;
    integer   largest_use = 0, largest_admitted = 0;
    integer   reset_short = 0, reset_long = 0, reset_read_pending = 0, reset_read_after = 0;
    integer   reset_held = 0, reset_stale_admitted = 0, reset_through_header = 0;
    integer   reset_after_admission = 0, reset_after_departure = 0;
    integer   admit_ahead = -1, depart_ahead = -1;     // indices updated in the cycle before the last reset
    integer   reset_update_shown = 0;                  // of those, shown on a plane within six cycles after it
    integer   large_top = 0, large_bottom = 0;
    integer   sweep_done = 0;

    integer   p, q, i, k, n, u, expected;

    // FAILURES
    // The first error ends the run.
    task fail;
        input integer plane;                  // -1 for the host port
        input [8*64-1:0] what;
        input integer expected_low;
        input integer expected_high;
        input integer seen;
        begin
            if (plane >= 0 && expected_low == expected_high)
                $display("FAIL tb_sourceuse seed %0d cycle %0d plane %0d %0s expected %0d seen %0d",
                         first_seed, cycle, plane, what, expected_low, seen);
            else if (plane >= 0)
                $display("FAIL tb_sourceuse seed %0d cycle %0d plane %0d %0s expected %0d to %0d seen %0d",
                         first_seed, cycle, plane, what, expected_low, expected_high, seen);
            else if (expected_low == expected_high)
                $display("FAIL tb_sourceuse seed %0d cycle %0d plane host %0s expected %0d seen %0d",
                         first_seed, cycle, what, expected_low, seen);
            else
                $display("FAIL tb_sourceuse seed %0d cycle %0d plane host %0s expected %0d to %0d seen %0d",
                         first_seed, cycle, what, expected_low, expected_high, seen);
            $finish;
        end
    endtask

    task goal;
        input [8*48-1:0] what;
        input integer least;
        input integer seen;
        begin
            if (seen < least) begin
                $display("FAIL tb_sourceuse seed %0d cycle %0d plane none %0s expected at least %0d seen %0d",
                         first_seed, cycle, what, least, seen);
                $finish;
            end
        end
    endtask

    // INDEX CHOICE
    task pick_index;
        input integer plane;
        output integer index;
        integer draw;
        begin
            draw = random_below(100);
            if (sweep_next < 256 && random_below(100) < sweep_percent) begin
                index = sweep_next;
                sweep_next = sweep_next + 1;
                if (sweep_next == 256) sweep_done = sweep_done + 1;
            end else if (scenario == 3)
                index = focus;
            else if (phase_kind == 2 && draw < 80)
                index = focus;
            else if (draw < heavy_percent)
                index = 8 * heavy_source + (heavy_class + random_below(heavy_classes)) % 8;
            else if (draw < heavy_percent + share_percent)
                index = plane_index[(plane + 1 + random_below(3)) % 4];
            else if (scenario == 2 && stale_count > 0 && draw < heavy_percent + share_percent + 30)
                index = stale_list[random_below(stale_count)];
            else
                index = random_below(256);
        end
    endtask

    // PHASE
    task next_phase;
        begin
            if (draining) begin
                phase_kind = 1;
                depart_percent = 100;
            end else if (scenario == 3) begin
                // up to 3,072 with no departures, a plateau of paired updates, down to zero, a rest
                if (large_stage == 0 && use_of(focus) == CELLS) begin
                    large_stage = 1;
                    large_since = cycle;
                    large_top = large_top + 1;
                end else if (large_stage == 1 && cycle - large_since >= 400) begin
                    large_stage = 2;
                end else if (large_stage == 2 && use_of(focus) == 0 && cell_count == 0 && announce_last < 0) begin
                    large_stage = 3;
                    large_since = cycle;
                    large_bottom = large_bottom + 1;
                end else if (large_stage == 3 && cycle - large_since >= 100) begin
                    large_stage = 0;
                    large_rounds = large_rounds + 1;
                end
                phase_kind = large_stage == 1 ? 2 : 0;
                depart_percent = large_stage == 1 || large_stage == 2 ? 100 : 0;
                admit_percent = large_stage == 0 ? 100 : 0;
            end else begin
                // fill, paired updates on the fill, drain, mixed
                case ((cycle / phase_length) % 4)
                    0: phase_kind = 0;
                    1: phase_kind = scenario == 1 ? 2 : 3;
                    2: phase_kind = 1;
                    default: phase_kind = 3;
                endcase
                depart_percent = phase_kind == 0 ? 35 : phase_kind == 1 ? 95 : phase_kind == 2 ? 100 : 65;
            end
        end
    endtask

    // RESET PLAN
    // Odd resets come one to seven cycles after a host strobe, even ones are followed by a strobe in
    // their first cycle out.
    task plan_reset;
        begin
            reset_start = cycle + reset_gap / 2 + random_below(reset_gap);
            case (reset_count % 6)
                0: reset_length = 1;
                1: reset_length = 3;
                2: reset_length = 8;
                3: reset_length = 2;
                4: reset_length = 16;
                default: reset_length = 5;
            endcase
            read_forced_at = reset_count % 2 == 0 ? reset_start + reset_length :
                             random_below(2) ? reset_start - 1 - random_below(2) :
                                               reset_start - 1 - random_below(READ_LATENCY - 1);
        end
    endtask

    // INPUTS OF THIS CYCLE
    task drive;
        integer candidates, chosen, start, index;
        begin
            reset_now = cycle < 3 || (scenario == 2 && cycle >= reset_start && cycle < reset_start + reset_length);
            rst = reset_now;
            next_phase;

            // departure announced in the last cycle
            depart_now = announce_last;
            depart_valid = depart_now >= 0;
            depart_source = depart_now >= 0 ? depart_now / 8 : 5'd0;
            depart_class = depart_now >= 0 ? depart_now % 8 : 3'd0;

            // headers
            n = 0;
            for (p = 0; p < 4; p = p + 1) begin
                if (taken_last[p]) begin
                    valid[p] = 1'b0;
                    low_until[p] = cycle + 1 + random_below(low_longest);
                end else if (valid[p]) begin
                    if (reset_now && !reset_last && random_below(2)) begin
                        valid[p] = 1'b0;
                        low_until[p] = cycle + 1 + random_below(low_longest);
                    end else if (!reset_now && traffic && use_ready[p] !== 1'b1 &&
                                 random_below(1000) < fall_per_mille) begin
                        valid[p] = 1'b0;
                        low_until[p] = cycle + 1 + random_below(low_longest);
                        fall_count = fall_count + 1;
                    end
                end else if (!reset_now && cycle >= low_until[p]) begin
                    valid[p] = 1'b1;
                    pick_index(p, index);
                    plane_index[p] = index;
                end
                if (valid[p] && !reset_now && (!valid_last[p] || reset_last)) begin
                    rise_at[p] = cycle;
                    n = n + 1;
                    if (valid_last[p]) reset_through_header = reset_through_header + 1;
                    if (reset_count > 0 && cycle - reset_ended_at < READY_LATENCY &&
                        (plane_index[p] == admit_ahead || plane_index[p] == depart_ahead))
                        reset_update_shown = reset_update_shown + 1;
                    if (depart_last == plane_index[p]) depart_bin[10*p + 1] = depart_bin[10*p + 1] + 1;
                    if (depart_before == plane_index[p]) depart_bin[10*p] = depart_bin[10*p] + 1;
                    if (admit_last == plane_index[p]) admit_bin[10*p + 1] = admit_bin[10*p + 1] + 1;
                    if (admit_before == plane_index[p]) admit_bin[10*p] = admit_bin[10*p] + 1;
                end
                header_valid[p] = valid[p];
                // a low header carries any index
                header_source[5*p +: 5] = valid[p] ? plane_index[p] / 8 : random_below(32);
                header_class[3*p +: 3] = valid[p] ? plane_index[p] % 8 : random_below(8);
            end
            if (n >= 2) rises_together = rises_together + 1;

            // one take a cycle: an admission on a ready plane, or a drop
            admit_now = -1;
            taken_now = 4'd0;
            candidates = 0;
            for (p = 0; p < 4; p = p + 1)
                if (valid[p] && use_ready[p] === 1'b1) candidates = candidates + 1;
            // a pause in the takes every 200 cycles lets every plane become ready at once
            if (!reset_now && candidates > 0 && !(traffic && scenario != 3 && cycle % 200 < 16)) begin
                chosen = -1;
                start = random_below(4);
                if (traffic && phase_kind == 2) begin
                    // pair with the departure of this cycle
                    for (k = 0; k < 4; k = k + 1) begin
                        p = (start + k) % 4;
                        if (valid[p] && use_ready[p] === 1'b1 && depart_now >= 0 && plane_index[p] == depart_now)
                            chosen = p;
                    end
                end else if (traffic && random_below(100) < admit_percent) begin
                    k = random_below(candidates);
                    for (q = 0; q < 4; q = q + 1) begin
                        p = (start + q) % 4;
                        if (valid[p] && use_ready[p] === 1'b1) begin
                            if (k == 0) chosen = p;
                            k = k - 1;
                        end
                    end
                end
                if (chosen >= 0) begin
                    index = plane_index[chosen];
                    u = use_of(index) - (depart_now == index);
                    if (u + 1 <= CELLS && held - (depart_now >= 0) + 1 <= CELLS) begin
                        admit_now = index;
                        taken_now[chosen] = 1'b1;
                    end
                end
                if (admit_now < 0 && (!traffic || random_below(100) < drop_percent)) begin
                    k = random_below(candidates);
                    for (q = 0; q < 4; q = q + 1) begin
                        p = (start + q) % 4;
                        if (valid[p] && use_ready[p] === 1'b1) begin
                            if (k == 0) taken_now[p] = 1'b1;
                            k = k - 1;
                        end
                    end
                    drop_count = drop_count + 1;
                end
            end
            admit_valid = admit_now >= 0;
            admit_plane = admit_now >= 0 ? taken_now : 4'd0;

            // departure of the next cycle, of a cell admitted two cycles before it at the latest
            announce_now = -1;
            if (!reset_now && !(scenario == 2 && cycle + 1 == reset_start) && cell_count > 0 &&
                random_below(100) < depart_percent) begin
                if (phase_kind == 2) begin
                    // of the index of a plane that stays ready into the next cycle
                    index = -1;
                    for (p = 0; p < 4; p = p + 1)
                        if (valid[p] && use_ready[p] === 1'b1 && !taken_now[p]) index = plane_index[p];
                    if (index >= 0)
                        for (k = 0; k < 24 && announce_now < 0; k = k + 1) begin
                            i = random_below(cell_count);
                            if (cell_list[i] == index) announce_now = i;
                        end
                end else
                    announce_now = random_below(cell_count);
                if (announce_now >= 0) begin
                    i = announce_now;
                    announce_now = cell_list[i];
                    cell_count = cell_count - 1;
                    cell_list[i] = cell_list[cell_count];
                end
            end
            depart_next_valid = announce_now >= 0;
            depart_next_source = announce_now >= 0 ? announce_now / 8 : 5'd0;
            depart_next_class = announce_now >= 0 ? announce_now % 8 : 3'd0;

            // host read
            source_use_read = 1'b0;
            if (!reset_now && reads_on && cycle - read_at >= READ_GAP &&
                (cycle == read_forced_at ||
                 (cycle >= read_next && !(cycle > read_forced_at - READ_GAP && cycle < read_forced_at)))) begin
                k = random_below(100);
                if (scenario == 3 || k < 40)
                    index = phase_kind == 2 || scenario == 3 ? focus :
                            8 * heavy_source + (heavy_class + random_below(heavy_classes)) % 8;
                else if (k < 70)
                    index = plane_index[random_below(4)];
                else if (scenario == 2 && stale_count > 0 && k < 85)
                    index = stale_list[random_below(stale_count)];
                else
                    index = random_below(256);
                source_use_read = 1'b1;
                source_use_address = index;
                read_pending = 1'b1;
                read_address = index;
                read_at = cycle;
                read_next = cycle + READ_GAP + random_below(read_spread);
                read_low = use_of(index);
                read_high = read_low;
                read_reset = 1'b0;
                read_paired = 1'b0;
                read_count = read_count + 1;
                n = 0;
                for (p = 0; p < 4; p = p + 1)
                    if (valid[p] && use_ready[p] !== 1'b1) n = n + 1;
                if (n > 0) read_beside_planes = read_beside_planes + 1;
                if (reset_last && cycle > 3) reset_read_after = reset_read_after + 1;
            end
        end
    endtask

    // OUTPUTS OF THIS CYCLE
    task check;
        reg ready;
        integer shared;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                ready = use_ready[p];
                if (cycle >= 1 && ready !== 1'b0 && ready !== 1'b1)
                    fail(p, "use_ready known", 0, 1, ready);

                // low in the cycle after a low header or a reset cycle, high from six cycles after the rise
                if (ready && (!valid_last[p] || reset_last))
                    fail(p, "use_ready after a low header or reset", 0, 0, 1);
                if (!ready && valid[p] && !reset_now && cycle - rise_at[p] >= READY_LATENCY)
                    fail(p, "use_ready six cycles after the header", 1, 1, 0);
                if (!ready && ready_last[p] && valid_last[p] && valid[p] && !reset_last && !reset_now)
                    fail(p, "use_ready held with the header", 1, 1, 0);
                if (ready && !ready_last[p] && valid[p] && cycle - rise_at[p] > ready_latest)
                    ready_latest = cycle - rise_at[p];
                if (ready && !ready_last[p] && valid[p] && cycle - rise_at[p] < ready_shortest)
                    ready_shortest = cycle - rise_at[p];

                // the count of the header index, without the admission of the last cycle
                if (ready && valid[p]) begin
                    i = plane_index[p];
                    expected = admitted[i] - (admit_last == i) - departed[i] - (depart_now == i);
                    expected = ((expected % 4096) + 4096) % 4096;
                    if (use_count[12*p +: 12] !== expected)
                        fail(p, "use_count", expected, expected, use_count[12*p +: 12]);
                    if (use_admitted_last[p] !== (admit_last == i))
                        fail(p, "use_admitted_last", admit_last == i, admit_last == i, use_admitted_last[p]);
                    count_checks = count_checks + 1;
                end
            end

            // planes that share an index
            shared = 0;
            for (p = 0; p < 4; p = p + 1)
                for (q = p + 1; q < 4; q = q + 1)
                    if (use_ready[p] && valid[p] && use_ready[q] && valid[q] && plane_index[p] == plane_index[q])
                        shared = shared + 1;
            if (shared > 0) two_same = two_same + 1;
            if (shared == 6) four_same = four_same + 1;
            if (admit_last >= 0) begin
                n = 0;
                for (p = 0; p < 4; p = p + 1)
                    if (use_ready[p] && valid[p] && use_admitted_last[p]) n = n + 1;
                if (n >= 2) admitted_last_shared = admitted_last_shared + 1;
            end

            // host port: data from the cycle after the strobe to ten cycles after it
            if (source_use_valid !== 1'b0 && cycle >= 1) begin
                if (source_use_valid !== 1'b1)
                    fail(-1, "source_use_valid known", 0, 1, source_use_valid);
                if (!read_pending || cycle == read_at || read_seen)
                    fail(-1, "source_use_valid without a read", 0, 0, 1);
                if (^source_use_data === 1'bx)
                    fail(-1, "source_use_data known", 0, 4095, source_use_data);
                read_seen = 1'b1;
                read_data = source_use_data;
            end else if (read_pending && !read_reset && cycle >= read_at + READ_LATENCY)
                fail(-1, "source_use_valid ten cycles after the strobe", 1, 1, 0);
            ready_before = ready_last;
            ready_last = use_ready;
        end
    endtask

    // REFERENCE UPDATE AT THE END OF THE CYCLE
    task update;
        begin
            if (admit_now >= 0) begin
                admitted[admit_now] = admitted[admit_now] + 1;
                held = held + 1;
                cell_list[cell_count] = admit_now;
                cell_count = cell_count + 1;
                admit_count = admit_count + 1;
                if (stale[admit_now]) begin
                    stale[admit_now] = 1'b0;
                    reset_stale_admitted = reset_stale_admitted + 1;
                end
                if (admitted[admit_now] > largest_admitted) largest_admitted = admitted[admit_now];
            end
            if (depart_now >= 0) begin
                departed[depart_now] = departed[depart_now] + 1;
                held = held - 1;
                depart_count = depart_count + 1;
                if (use_of(depart_now) < 0) begin
                    $display("FAIL tb_sourceuse seed %0d cycle %0d: stimulus departed index %0d below zero",
                             first_seed, cycle, depart_now);
                    $finish;
                end
            end
            if (admit_now >= 0 && admit_now == depart_now) pair_count = pair_count + 1;
            if (admit_now >= 0 && use_of(admit_now) > largest_use) largest_use = use_of(admit_now);

            // offsets from each plane's rise
            for (p = 0; p < 4; p = p + 1)
                if (valid[p] && !reset_now && cycle - rise_at[p] <= 7 && (cycle == rise_at[p] || !ready_before[p])) begin
                    if (depart_now == plane_index[p])
                        depart_bin[10*p + 2 + cycle - rise_at[p]] = depart_bin[10*p + 2 + cycle - rise_at[p]] + 1;
                    if (admit_now == plane_index[p] && !taken_now[p])
                        admit_bin[10*p + 2 + cycle - rise_at[p]] = admit_bin[10*p + 2 + cycle - rise_at[p]] + 1;
                end

            // host read window
            if (read_pending) begin
                u = use_of(read_address);
                if (read_reset) begin
                    if (u > read_reset_high) read_reset_high = u;
                end else begin
                    if (u < read_low) read_low = u;
                    if (u > read_high) read_high = u;
                    if (admit_now == read_address && depart_now == read_address) read_paired = 1'b1;
                end
            end
            if (read_seen) begin
                if (read_reset) begin
                    if (read_data < 0 || read_data > read_reset_high)
                        fail(-1, "source_use_data after a reset", 0, read_reset_high, read_data);
                end else if (read_data < read_low || read_data > read_high)
                    fail(-1, "source_use_data", read_low, read_high, read_data);
                if (!read_reset && read_paired && read_low == read_high) read_steady_paired = read_steady_paired + 1;
                if (read_data == CELLS) read_top = read_top + 1;
                read_pending = 1'b0;
                read_seen = 1'b0;
            end else if (read_pending && cycle >= read_at + READ_LATENCY)
                read_pending = 1'b0;

            // reset: every count starts again from zero
            if (reset_now) begin
                if (!reset_last && cycle > 3) begin
                    reset_count = reset_count + 1;
                    if (reset_length == 1) reset_short = reset_short + 1;
                    if (reset_length >= 8) reset_long = reset_long + 1;
                    if (held > 0) reset_held = reset_held + 1;
                    if (admit_last >= 0) reset_after_admission = reset_after_admission + 1;
                    if (depart_last >= 0) reset_after_departure = reset_after_departure + 1;
                    admit_ahead = admit_last;
                    depart_ahead = depart_last;
                    if (cycle - read_at < READ_LATENCY) reset_read_pending = reset_read_pending + 1;
                    stale_count = 0;
                    for (i = 0; i < 256; i = i + 1) begin
                        stale[i] = use_of(i) > 0;
                        if (stale[i] && stale_count < 32) begin
                            stale_list[stale_count] = i;
                            stale_count = stale_count + 1;
                        end
                    end
                    if (reset_count % 2 == 0) begin
                        sweep_next = 0;
                        sweep_percent = 70;
                    end
                end
                for (i = 0; i < 256; i = i + 1) begin
                    admitted[i] = 0;
                    departed[i] = 0;
                end
                held = 0;
                cell_count = 0;
                if (read_pending) begin
                    read_reset = 1'b1;
                    read_reset_high = 0;
                end
                if (scenario == 2 && cycle == reset_start + reset_length - 1) begin
                    reset_ended_at = cycle + 1;
                    plan_reset;
                end
            end

            admit_before = admit_last;
            admit_last = admit_now;
            depart_before = depart_last;
            depart_last = depart_now;
            announce_last = announce_now;
            valid_last = valid;
            taken_last = taken_now;
            reset_last = reset_now;
            cycle = cycle + 1;
        end
    endtask

    // RUN
    integer traffic_end;
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        first_seed = seed;
        if ($value$plusargs("cycles=%d", cycles)) ;
        if ($value$plusargs("scenario=%d", scenario)) ;
        if ($value$plusargs("heavy=%d", heavy_percent)) ;
        if ($value$plusargs("heavy_classes=%d", heavy_classes)) ;
        if ($value$plusargs("share=%d", share_percent)) ;
        if ($value$plusargs("admit=%d", admit_percent)) ;
        if ($value$plusargs("drop=%d", drop_percent)) ;
        if ($value$plusargs("fall=%d", fall_per_mille)) ;
        if ($value$plusargs("low=%d", low_longest)) ;
        if ($value$plusargs("read_spread=%d", read_spread)) ;
        if ($value$plusargs("phase=%d", phase_length)) ;
        if ($value$plusargs("reset_gap=%d", reset_gap)) ;

        for (i = 0; i < 256; i = i + 1) begin
            admitted[i] = 0;
            departed[i] = 0;
            stale[i] = 1'b0;
        end
        for (i = 0; i < 40; i = i + 1) begin
            depart_bin[i] = 0;
            admit_bin[i] = 0;
        end
        for (p = 0; p < 4; p = p + 1) begin
            plane_index[p] = 0;
            rise_at[p] = 0;
            low_until[p] = 3 + random_below(low_longest);
        end
        heavy_source = random_below(32);
        heavy_class = random_below(8);
        focus = 8 * heavy_source + heavy_class;
        if (scenario == 2)
            plan_reset;
        else
            reset_start = -100;
        if (scenario == 3) read_spread = 1;
        traffic_end = scenario == 3 ? cycles + 40000 : cycles;

        @(posedge clk);
        while (traffic || draining || sweep_next < 256) begin
            if (traffic && (cycle >= traffic_end || (scenario == 3 && large_rounds == 2))) begin
                traffic = 1'b0;
                draining = 1'b1;
                traffic_end = cycle;
            end
            if (draining && cell_count == 0 && announce_last < 0 && held == 0 && !reset_now) begin
                draining = 1'b0;
                sweep_next = 0;
                sweep_percent = 100;
            end
            if (cycle > traffic_end + DRAIN_LIMIT) begin
                $display("FAIL tb_sourceuse seed %0d cycle %0d: time-out in the drain and sweep", first_seed, cycle);
                $finish;
            end
            #1 drive;
            #1 check;
            @(posedge clk);
            update;
        end
        reads_on = 1'b0;
        repeat (READ_LATENCY + 2) begin
            #1 drive;
            #1 check;
            @(posedge clk);
            update;
        end

        if (read_pending && !read_reset)
            fail(-1, "source_use_valid of the last read", 1, 1, 0);

        $display("cycles %0d admissions %0d departures %0d drops %0d withdrawn headers %0d count checks %0d",
                 cycle, admit_count, depart_count, drop_count, fall_count, count_checks);
        $display("same-cycle pairs %0d, cycles with planes sharing an index %0d (all four %0d), admitted-last on several planes %0d, cycles with several rises %0d, ready after %0d to %0d cycles",
                 pair_count, two_same, four_same, admitted_last_shared, rises_together, ready_shortest, ready_latest);
        $display("reads %0d (%0d steady over paired updates, %0d of 3072, %0d beside a plane not yet ready), largest u %0d, most admissions of one index %0d",
                 read_count, read_steady_paired, read_top, read_beside_planes, largest_use, largest_admitted);
        $display("resets %0d (%0d of one cycle, %0d of eight or more, %0d with cells held, %0d right after an admission, %0d right after a departure, %0d such indices shown on a plane at once, %0d within eight cycles of a read, %0d reads just after), stale indices admitted again %0d, headers through a reset %0d, sweeps %0d",
                 reset_count, reset_short, reset_long, reset_held, reset_after_admission, reset_after_departure, reset_update_shown,
                 reset_read_pending, reset_read_after, reset_stale_admitted, reset_through_header, sweep_done);
        $write("departure offsets -2 to 7 from a rise to ready, plane 0:");
        for (k = 0; k < 10; k = k + 1) $write(" %0d", depart_bin[k]);
        $write(", admission offsets:");
        for (k = 0; k < 10; k = k + 1) $write(" %0d", admit_bin[k]);
        $write("\n");

        // GOALS OF EACH SCENARIO
        goal("count checks", cycles / 4, count_checks);
        goal("host reads", cycles / 200, read_count);
        goal("final sweep of every index", 1, sweep_done);
        goal("reads beside a plane not yet ready", 10, read_beside_planes);
        if (scenario == 1) begin
            for (p = 0; p < 4; p = p + 1)
                for (k = 0; k <= ready_shortest + 2; k = k + 1) begin
                    goal("departure at each offset from a rise to ready", 2, depart_bin[10*p + k]);
                    goal("admission at each offset from a rise to ready", 2, admit_bin[10*p + k]);
                end
            goal("same-cycle pairs", 200, pair_count);
            goal("cycles with four planes on one index", 10, four_same);
            goal("admitted-last on several planes", 20, admitted_last_shared);
            goal("steady reads over paired updates", 2, read_steady_paired);
            goal("cycles with several rises", 20, rises_together);
        end
        if (scenario == 2) begin
            goal("resets in mid-traffic", 6, reset_held);
            goal("resets of one cycle", 1, reset_short);
            goal("resets in the cycle after an admission", 3, reset_after_admission);
            goal("resets in the cycle after a departure", 3, reset_after_departure);
            goal("indices updated just before a reset shown just after it", 3, reset_update_shown);
            goal("resets of eight cycles or more", 1, reset_long);
            goal("reads strobed within eight cycles before a reset", 2, reset_read_pending);
            goal("reads in the first cycle after a reset", 2, reset_read_after);
            goal("stale indices admitted again", 10, reset_stale_admitted);
            goal("headers held through a reset", 4, reset_through_header);
            goal("sweeps after a reset and the final one", 3, sweep_done);
        end
        if (scenario == 3) begin
            goal("u of one index at 3072", 2, large_top);
            goal("u back to zero from 3072", 2, large_bottom);
            goal("reads of 3072", 1, read_top);
            goal("admissions of one index past 4096", 4097, largest_admitted);
        end
        $display("PASS tb_sourceuse seed %0d", first_seed);
        $finish;
    end

endmodule
