`timescale 1ns/1ps
`default_nettype none
// Random and directed traffic for the admission unit, with invariant checks and a per-cycle dump.
module tb_admit;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // DUT PORTS
    reg  [3:0]   arrival_valid = 4'd0;
    reg  [19:0]  arrival_source = 20'd0;
    reg  [11:0]  arrival_class = 12'd0;
    reg  [63:0]  arrival_seq = 64'd0;
    wire [3:0]   arrival_taken, arrival_admitted;
    wire [7:0]   arrival_region;
    wire         admission_hold;
    reg          departure_valid = 1'b0;
    reg  [2:0]   departure_class = 3'd0;
    reg  [11:0]  departure_pointer = 12'd0;
    reg          departure_next_valid = 1'b0;
    reg  [2:0]   departure_next_class = 3'd0;
    reg  [11:0]  departure_next_pointer = 12'd0;
    wire         departure_block;
    wire [3:0]   target_valid;
    wire [47:0]  target_pointer;
    wire [5:0]   bank_write;
    wire [11:0]  bank_plane;
    wire [53:0]  bank_address;
    wire [3:0]   event_valid;
    wire [155:0] event_data;
    reg  [7:0]   window_term = 8'd0;
    wire [7:0]   xoff;
    reg  [7:0]   lossless = 8'hF0;
    reg  [31:0]  alpha_shift = 32'd0;
    reg  [7:0]   hysteresis = 8'd8;
    reg          config_write = 1'b0;
    reg  [4:0]   config_field = 5'd0;
    reg  [11:0]  config_value = 12'd0;
    wire [16:0]  config_pending;
    wire         config_refused;
    wire [203:0] config_effective;
    wire [95:0]  use_reserve, use_pool, use_headroom;
    wire [11:0]  pool_total;
    wire [3:0]   drop_valid, drop_lossless;
    wire [59:0]  free_count;

    admit dut (
        .clk(clk), .rst(rst),
        .arrival_valid(arrival_valid), .arrival_source(arrival_source),
        .arrival_class(arrival_class), .arrival_seq(arrival_seq),
        .arrival_taken(arrival_taken), .arrival_admitted(arrival_admitted),
        .arrival_region(arrival_region), .admission_hold(admission_hold),
        .departure_valid(departure_valid), .departure_class(departure_class),
        .departure_pointer(departure_pointer),
        .departure_next_valid(departure_next_valid), .departure_next_class(departure_next_class),
        .departure_block(departure_block),
        .target_valid(target_valid), .target_pointer(target_pointer),
        .bank_write(bank_write), .bank_plane(bank_plane), .bank_address(bank_address),
        .event_valid(event_valid), .event_data(event_data),
        .window_term(window_term), .xoff(xoff),
        .lossless(lossless), .alpha_shift(alpha_shift), .hysteresis(hysteresis),
        .config_write(config_write), .config_field(config_field), .config_value(config_value),
        .config_pending(config_pending), .config_refused(config_refused),
        .config_effective(config_effective),
        .use_reserve(use_reserve), .use_pool(use_pool), .use_headroom(use_headroom),
        .pool_total(pool_total), .drop_valid(drop_valid), .drop_lossless(drop_lossless),
        .free_count(free_count)
    );

    // SETTINGS
    integer seed = 1;
    integer cycles = 20000;
    integer departure_percent = 70;
    integer write_per_mille = 4;
    integer config_per_mille = 2;
    integer term_per_mille = 3;
    integer scenario = 1;               // 1: the fill and drain programme below, 0: random writes only,
                                        // 2: all memory as reserve, so the banks run out of pointers,
                                        // 3: a small pool held at its limit by classes at mixed alpha
    integer dump = 0;
    reg [8*256-1:0] dump_name;
    integer dump_file;

    localparam integer GATHER = 11;          // core cycles per cell of one plane, at least
    localparam integer WRITE_GAP = 10;       // core cycles between register writes, at least

    // SCOREBOARD
    reg        in_use [0:4095];        // pointer holds a counted cell
    reg        leaving [0:4095];       // pointer is this or the next cycle's departure
    reg [2:0]  stored_class [0:4095];
    integer    stored = 0;
    integer    stored_by_class [0:7];
    integer    errors = 0;
    integer    cycle = 0;
    integer    admitted_count = 0, dropped_count = 0, wait_count = 0, departed_count = 0, hold_count = 0;
    integer    region_count [0:3];
    integer    xoff_cycles = 0, refused_count = 0, pending_cycles = 0, holds = 0;
    integer    c, pl, s, pick, tries;
    reg [11:0] pointer;
    reg        draining = 1'b0;
    reg [3:0]  taken_last = 4'd0;
    reg [31:0] saved_alpha = 32'd0;
    integer    drain_wait = 0;
    integer    first_seed;
    reg        stall_departures = 1'b0;
    reg        hold_last = 1'b0;

    // planes: the next cell's class shows on the port from two cycles after a take, the
    // cell itself from GATHER cycles after it
    integer    class_at [0:3];
    integer    valid_at [0:3];
    reg [2:0]  next_class [0:3];
    reg [2:0]  class_shown [0:3];

    // register writes
    integer    last_write = -100;

    // field views
    function [11:0] G_of;   input integer index; G_of = config_effective[12*index +: 12]; endfunction
    function [11:0] H_of;   input integer index; H_of = config_effective[12*(8+index) +: 12]; endfunction
    function [11:0] g_of;   input integer index; g_of = use_reserve[12*index +: 12]; endfunction
    function [11:0] p_of;   input integer index; p_of = use_pool[12*index +: 12]; endfunction
    function [11:0] h_of;   input integer index; h_of = use_headroom[12*index +: 12]; endfunction

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // INVARIANTS, checked on the registered state of every cycle
    integer sum_g, sum_h, sum_pool, sum_use, committed;
    reg [5:0] banks_seen;
    task check_state;
        begin
            sum_g = 0; sum_h = 0; sum_pool = 0; sum_use = 0;
            for (c = 0; c < 8; c = c + 1) begin
                if (g_of(c) > 3072 || p_of(c) > 3072 || h_of(c) > 3072) fail("counter below zero");
                if (g_of(c) > G_of(c)) fail("reserve use above G");
                sum_g = sum_g + G_of(c);
                sum_h = sum_h + (H_of(c) > h_of(c) ? H_of(c) : h_of(c));
                sum_pool = sum_pool + p_of(c);
                sum_use = sum_use + g_of(c) + p_of(c) + h_of(c);
                if (g_of(c) + p_of(c) + h_of(c) != stored_by_class[c]) fail("class use differs from the cells held");
            end
            if (sum_pool != pool_total) fail("pool total differs from the sum of pool use");
            committed = sum_g + sum_h + (config_effective[12*16 +: 12] > pool_total ?
                                         config_effective[12*16 +: 12] : pool_total);
            if (committed > 3072) fail("committed sum above 3072");
            if (sum_use != stored) fail("use differs from the cells held");
            banks_seen = 6'd0;
            for (pl = 0; pl < 4; pl = pl + 1)
                if (target_valid[pl]) begin
                    pointer = target_pointer[12*pl +: 12];
                    if (pointer[11:9] > 3'd5) fail("target in no bank");
                    else if (banks_seen[pointer[11:9]]) fail("two targets in one bank");
                    else banks_seen[pointer[11:9]] = 1'b1;
                    if (in_use[pointer]) fail("target pointer already holds a cell");
                end
            if (departure_block !== admission_hold) fail("block differs from the hold of the cycle");
        end
    endtask

    // CHECKS ON DECISIONS, before the edge
    task check_decisions;
        begin
            for (pl = 0; pl < 4; pl = pl + 1) begin
                if (!arrival_valid[pl] && (arrival_taken[pl] || arrival_admitted[pl])) fail("decision without arrival");
                if (arrival_admitted[pl] && !arrival_taken[pl]) fail("admitted but not taken");
                if (admission_hold && arrival_taken[pl]) fail("arrival taken in a hold cycle");
                if (arrival_admitted[pl] && arrival_region[2*pl +: 2] == 2'd3) fail("admitted to drop");
                if (arrival_taken[pl] && !arrival_admitted[pl] && arrival_region[2*pl +: 2] != 2'd3) fail("taken without region");
                if (arrival_valid[pl] && !admission_hold && !arrival_taken[pl] &&
                    (target_valid[pl] || arrival_region[2*pl +: 2] == 2'd3))
                    fail("arrival neither taken nor waiting for a target");
                if (arrival_valid[pl] && taken_last[pl]) fail("arrival in the cycle after a take");
                if (arrival_valid[pl] && class_shown[pl] != arrival_class[3*pl +: 3])
                    fail("class of a cell differs from the class shown the cycle before");
                if (arrival_admitted[pl]) begin
                    pointer = target_pointer[12*pl +: 12];
                    if (!target_valid[pl]) fail("admitted without target");
                    if (in_use[pointer]) fail("pointer handed out twice");
                    if (arrival_region[2*pl +: 2] == 2'd2 && !dut.lossless_applied[arrival_class[3*pl +: 3]])
                        fail("lossy class admitted to headroom");
                end
            end
            for (c = 0; c < 8; c = c + 1)
                if (xoff[c] && !dut.lossless_applied[c] && !(dut.configuration.hold_count != 4'd0))
                    fail("pause on a lossy class");
        end
    endtask

    // STIMULUS
    reg [31:0] r;
    task next_cell;
        input integer plane;
        input integer earliest;
        begin
            r = $random(seed);
            // skewed class mix so some classes press on their limits
            next_class[plane] = scenario == 2 || scenario == 3 ? r[2:0] :
                                stall_departures && cycle % 4000 < 2300 && r[5:4] != 2'd0 ? 3'd3 :
                                r[3] ? {r[2], 2'b11} : r[2:0];
            class_at[plane] = earliest - GATHER + 2;
            valid_at[plane] = earliest + (r[9:8] == 2'd0 ? r[13:10] : r[9:8] == 2'd1 ? r[11:10] : 0);
        end
    endtask

    task next_inputs;
        begin
            // arrivals
            for (pl = 0; pl < 4; pl = pl + 1) begin
                if (arrival_valid[pl] && taken_last[pl]) begin
                    arrival_valid[pl] = 1'b0;
                    next_cell(pl, cycle + GATHER - 1);
                end else if (!arrival_valid[pl]) begin
                    if (cycle >= class_at[pl]) begin
                        arrival_class[3*pl +: 3] = next_class[pl];
                        if (cycle >= valid_at[pl] && !draining) begin
                            arrival_valid[pl] = 1'b1;
                            r = $random(seed);
                            arrival_source[5*pl +: 5] = r[12:8];
                            arrival_seq[16*pl +: 16] = r[31:16];
                        end
                    end
                end
            end

            // departures: the one registered last cycle applies, and the next one is chosen
            // unless the unit blocks it
            departure_valid = departure_next_valid;
            departure_class = departure_next_class;
            departure_pointer = departure_next_pointer;
            departure_next_valid = 1'b0;
            if (stored > (departure_valid ? 1 : 0) && !stall_departures && !departure_block &&
                (draining || ($random(seed) & 32'h7FFF_FFFF) % 100 < departure_percent)) begin
                tries = 0;
                pick = ($random(seed) & 32'h7FFF_FFFF) % 3072;
                while ((!in_use[pick] || leaving[pick]) && tries < 4096) begin
                    pick = pick + 1;
                    tries = tries + 1;
                    if (pick >= 3072) pick = 0;
                end
                if (tries == 4096) fail("scoreboard holds no cell");
                departure_next_valid = 1'b1;
                departure_next_pointer = pick;
                departure_next_class = stored_class[pick];
                leaving[pick] = 1'b1;
            end

            // register writes, at least WRITE_GAP cycles apart: P falls to zero under a used
            // pool and a G rise waits for the pool to drain, so the buffer is all reserve
            config_write = 1'b0;
            if (scenario == 2 && cycle < 17 * WRITE_GAP && cycle % WRITE_GAP == 0) begin
                // P and H fall to zero, then every G rises to an eighth of the memory
                config_write = 1'b1;
                config_field = cycle / WRITE_GAP < 9 ? 5'd16 - cycle / WRITE_GAP : cycle / WRITE_GAP - 9;
                config_value = cycle / WRITE_GAP < 9 ? 12'd0 : 12'd384;
            end else if (scenario == 3) begin
                // small reserves and a pool that falls and rises again, so several classes
                // press on the pool limit in the same cycles
                if (cycle < 9 * WRITE_GAP && cycle % WRITE_GAP == 0) begin
                    config_write = 1'b1;
                    config_field = cycle / WRITE_GAP < 8 ? cycle / WRITE_GAP : 5'd16;
                    config_value = cycle / WRITE_GAP < 8 ? 12'd2 : 12'd160;
                end else if (!draining && (cycle % 1500 == 1000 || cycle % 1500 == 1400)) begin
                    config_write = 1'b1;
                    config_field = 5'd16;
                    config_value = cycle % 1500 == 1000 ? 12'd100 : 12'd160;
                end
            end else if (!draining && cycle - last_write >= WRITE_GAP && scenario != 1) begin
                if (($random(seed) & 32'h7FFF_FFFF) % 1000 < write_per_mille) begin
                    r = $random(seed);
                    config_write = 1'b1;
                    config_field = r[4:0] % 17;
                    case (r[7:5])
                        3'd0, 3'd1: config_value = r[19:8] % 200;
                        3'd2: config_value = r[19:8] % 3000;
                        3'd3: config_value = config_effective[12*config_field +: 12] + r[11:8];
                        3'd4: config_value = config_effective[12*config_field +: 12] - r[11:8];
                        default: config_value = config_field == 16 ? 1200 + r[18:8] % 1300 : r[19:8] % 120;
                    endcase
                end
            end else if (!draining && cycle - last_write >= WRITE_GAP) begin
                if (cycle % 4000 == 100 || cycle % 4000 == 3600) begin
                    config_write = 1'b1;
                    config_field = 5'd16;
                    config_value = cycle % 4000 == 100 ? 12'd0 : 12'd2400;
                end else if (cycle % 4000 == 120 || cycle % 4000 == 3580) begin
                    config_write = 1'b1;
                    config_field = 5'd3;
                    config_value = cycle % 4000 == 120 ? 12'd2464 : 12'd64;
                end else if (cycle % 4000 >= 3400 && cycle % 4000 < 3560 && cycle % 10 == 0 &&
                             (cycle % 4000 - 3400) / 10 != 3) begin
                    // defaults back before P rises again
                    config_write = 1'b1;
                    config_field = (cycle % 4000 - 3400) / 10;
                    config_value = config_field < 8 ? 12'd64 : config_field < 12 ? 12'd0 : 12'd40;
                end else if (cycle % 4000 >= 400 && cycle % 4000 < 1400 &&
                             ($random(seed) & 32'h7FFF_FFFF) % 1000 < write_per_mille) begin
                    r = $random(seed);
                    config_write = 1'b1;
                    config_field = r[4:0] % 17;
                    if (config_field == 5'd3) config_field = 5'd11;
                    case (r[7:5])
                        3'd0, 3'd1: config_value = r[19:8] % 200;
                        3'd2: config_value = r[19:8] % 3000;
                        3'd3: config_value = config_effective[12*config_field +: 12] + r[11:8];
                        3'd4: config_value = config_effective[12*config_field +: 12] - r[11:8];
                        default: config_value = config_field == 16 ? 1600 + r[18:8] % 900 : r[19:8] % 100;
                    endcase
                end
            end
            if (config_write)
                last_write = cycle;
            if (!draining && scenario != 3 && ($random(seed) & 32'h7FFF_FFFF) % 1000 < config_per_mille) begin
                r = $random(seed);
                case (r[1:0])
                    2'd0: alpha_shift[4*r[4:2] +: 4] = r[8] ? 0 : (r[7:5] > 3'd3 ? -$signed({1'b0, r[7:5]}) : r[7:5]);
                    2'd1: hysteresis = r[12:8] % 24;
                    2'd2: lossless[r[4:2]] = ~lossless[r[4:2]];
                    default: alpha_shift[4*r[4:2] +: 4] = -$signed({1'b0, r[7:5]});
                endcase
            end
            if (($random(seed) & 32'h7FFF_FFFF) % 1000 < term_per_mille)
                window_term[$random(seed) & 7] = 1'b1;
            else if (($random(seed) & 32'h7FFF_FFFF) % 100 < 5)
                window_term = 8'd0;
        end
    endtask

    // DUMP
    task dump_cycle;
        begin
            $fwrite(dump_file, "%0d %h %h %h %h %0d %0d %0d %0d %0d %h %0d %0d %0d %h %h %h",
                    cycle, arrival_valid, arrival_class, arrival_source, arrival_seq,
                    departure_valid, departure_class, departure_pointer,
                    departure_next_valid, departure_next_class,
                    window_term, config_write, config_field, config_value,
                    alpha_shift, lossless, hysteresis);
            $fwrite(dump_file, " | %h %h %h %0d %h %h %h %h %h %h %h %h %h %0d\n",
                    arrival_taken, arrival_admitted, arrival_region, admission_hold,
                    target_valid, target_pointer,
                    xoff, use_reserve, use_pool, use_headroom, pool_total, config_pending,
                    config_effective, config_refused);
        end
    endtask

    // MAIN
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", cycles)) ;
        first_seed = seed;
        if ($value$plusargs("departure=%d", departure_percent)) ;
        if ($value$plusargs("writes=%d", write_per_mille)) ;
        if ($value$plusargs("scenario=%d", scenario)) ;
        if ($value$plusargs("terms=%d", term_per_mille)) ;
        if (scenario == 0) begin
            // every kind of pool factor from the start, and a wider class mix
            for (s = 0; s < 8; s = s + 1) begin
                r = $random(seed);
                alpha_shift[4*s +: 4] = r[2:0] == 3'd0 ? 4'd0 : r[3] ? r[5:4] : -$signed({1'b0, r[6:4]});
            end
            lossless = $random(seed);
        end
        if (scenario == 3)
            alpha_shift = {4'hC, 4'd1, 4'h9, 4'd3, 4'hE, 4'd0, 4'd3, 4'h9};   // classes 7 to 0
        if ($value$plusargs("dump=%s", dump_name)) begin
            dump = 1;
            dump_file = $fopen(dump_name, "w");
            $fwrite(dump_file, "scenario %0d seed %0d\n", scenario, first_seed);
        end
        for (s = 0; s < 4096; s = s + 1) begin
            in_use[s] = 1'b0;
            leaving[s] = 1'b0;
            stored_class[s] = 3'd0;
        end
        for (s = 0; s < 4; s = s + 1) begin
            region_count[s] = 0;
            next_cell(s, 1 + s);
            class_shown[s] = 3'd0;
        end
        for (s = 0; s < 8; s = s + 1)
            stored_by_class[s] = 0;

        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        next_inputs;

        while (cycle < cycles || (stored != 0 && cycle < cycles + 4000) || drain_wait < 12) begin
            if (cycle == cycles) draining = 1'b1;
            if (draining && stored == 0) drain_wait = drain_wait + 1;
            // a stretch without departures and with the widest pool share lets
            // the buffer fill to the brim, so targets run out
            stall_departures = scenario == 1 ? (cycle % 4000) >= 200 && (cycle % 4000) < 3000 :
                               (cycle % 1500) >= 600 && (cycle % 1500) < 700;
            if (scenario == 1 && !draining && cycle % 4000 == 200) begin
                saved_alpha = alpha_shift;
                alpha_shift = {8{4'd3}};
            end
            if (scenario == 1 && cycle % 4000 == 3000)
                alpha_shift = saved_alpha;
            #1;
            check_state;
            check_decisions;
            if (dump) dump_cycle;
            taken_last = arrival_taken;
            hold_last = admission_hold;
            for (pl = 0; pl < 4; pl = pl + 1)
                class_shown[pl] = arrival_class[3*pl +: 3];
            @(posedge clk);
            // account the decisions of the cycle that just ended
            for (pl = 0; pl < 4; pl = pl + 1) begin
                if (arrival_admitted[pl]) begin
                    pointer = target_pointer[12*pl +: 12];
                    in_use[pointer] = 1'b1;
                    stored_class[pointer] = arrival_class[3*pl +: 3];
                    stored = stored + 1;
                    stored_by_class[arrival_class[3*pl +: 3]] = stored_by_class[arrival_class[3*pl +: 3]] + 1;
                    admitted_count = admitted_count + 1;
                    region_count[arrival_region[2*pl +: 2]] = region_count[arrival_region[2*pl +: 2]] + 1;
                end else if (arrival_taken[pl]) begin
                    dropped_count = dropped_count + 1;
                    region_count[3] = region_count[3] + 1;
                end else if (arrival_valid[pl] && admission_hold) begin
                    hold_count = hold_count + 1;
                end else if (arrival_valid[pl]) begin
                    wait_count = wait_count + 1;
                end
            end
            if (departure_valid) begin
                in_use[departure_pointer] = 1'b0;
                leaving[departure_pointer] = 1'b0;
                stored = stored - 1;
                stored_by_class[departure_class] = stored_by_class[departure_class] - 1;
                departed_count = departed_count + 1;
            end
            if (xoff != 8'd0) xoff_cycles = xoff_cycles + 1;
            if (config_refused) refused_count = refused_count + 1;
            if (config_pending != 17'd0) pending_cycles = pending_cycles + 1;
            if (dut.configuration.hold_count == 4'd1) holds = holds + 1;
            cycle = cycle + 1;
            #1 next_inputs;
        end

        // every pointer is free again after the drain
        #1;
        if (stored != 0) fail("cells left after the drain");
        s = 0;
        for (c = 0; c < 6; c = c + 1)
            s = s + free_count[10*c +: 10];
        if (s != 3072) begin
            $display("free pointers after drain: %0d", s);
            fail("free lists do not hold every pointer after the drain");
        end

        $display("cycles %0d admitted %0d (reserve %0d pool %0d headroom %0d) dropped %0d waits %0d holds %0d departed %0d",
                 cycle, admitted_count, region_count[0], region_count[1], region_count[2],
                 dropped_count, wait_count, hold_count, departed_count);
        $display("xoff cycles %0d, admission holds %0d, refused writes %0d, cycles with a pending rise %0d",
                 xoff_cycles, holds, refused_count, pending_cycles);
        if (dump) $fclose(dump_file);
        if (errors == 0) $display("PASS tb_admit seed %0d", first_seed);
        else $display("FAIL tb_admit seed %0d: %0d errors", first_seed, errors);
        $finish;
    end

endmodule
