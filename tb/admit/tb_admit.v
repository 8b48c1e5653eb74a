`timescale 1ns/1ps
`default_nettype none
// Random and directed traffic for the admission unit, with invariant checks and a per-cycle dump.
module tb_admit;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg keep_rst = 1'b1;                  // the register reset, at the start only
    always #5 clk = ~clk;

    // DUT PORTS
    reg  [3:0]   arrival_valid = 4'd0;
    reg  [19:0]  arrival_source = 20'd0;
    reg  [11:0]  arrival_class = 12'd0;
    reg  [63:0]  arrival_seq = 64'd0;
    reg  [3:0]   header_valid = 4'd0;
    wire [3:0]   arrival_taken, arrival_admitted;
    wire [7:0]   arrival_region;
    wire         admission_hold;
    reg          departure_valid = 1'b0;
    reg  [2:0]   departure_class = 3'd0;
    reg  [11:0]  departure_pointer = 12'd0;
    reg          departure_next_valid = 1'b0;
    reg  [2:0]   departure_next_class = 3'd0;
    reg  [4:0]   departure_next_source = 5'd0;
    reg  [11:0]  departure_next_pointer = 12'd0;
    reg  [4:0]   departure_source = 5'd0;          // the class queues' record, not a port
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
    reg  [31:0]  cap = 32'd0;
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
    reg          source_use_read = 1'b0;
    reg  [7:0]   source_use_address = 8'd0;
    wire         source_use_valid;
    wire [11:0]  source_use_data;

    admit dut (
        .clk(clk), .rst(rst), .keep_rst(keep_rst),
        .arrival_valid(arrival_valid), .arrival_source(arrival_source),
        .arrival_class(arrival_class), .arrival_seq(arrival_seq),
        .header_valid(header_valid),
        .arrival_taken(arrival_taken), .arrival_admitted(arrival_admitted),
        .arrival_region(arrival_region), .admission_hold(admission_hold),
        .departure_valid(departure_valid), .departure_class(departure_class),
        .departure_pointer(departure_pointer),
        .departure_next_valid(departure_next_valid), .departure_next_class(departure_next_class),
        .departure_next_source(departure_next_source),
        .departure_block(departure_block),
        .target_valid(target_valid), .target_pointer(target_pointer),
        .bank_write(bank_write), .bank_plane(bank_plane), .bank_address(bank_address),
        .event_valid(event_valid), .event_data(event_data),
        .window_term(window_term), .xoff(xoff),
        .lossless(lossless), .alpha_shift(alpha_shift), .hysteresis(hysteresis), .cap(cap),
        .config_write(config_write), .config_field(config_field), .config_value(config_value),
        .config_pending(config_pending), .config_refused(config_refused),
        .config_effective(config_effective),
        .use_reserve(use_reserve), .use_pool(use_pool), .use_headroom(use_headroom),
        .pool_total(pool_total), .drop_valid(drop_valid), .drop_lossless(drop_lossless),
        .free_count(free_count),
        .source_use_read(source_use_read), .source_use_address(source_use_address),
        .source_use_valid(source_use_valid), .source_use_data(source_use_data)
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
                                        // 3: a small pool held at its limit by classes at mixed alpha,
                                        // 4 to 12: directed bursts, see DIRECTED SCENARIOS,
                                        // 13 to 24: fairness caps, see CAP SCENARIOS,
                                        // 25: core resets in admission holds, see CORE RESET
    integer cap_per_mille = 0;          // random cap changes, one class at a time
    integer cap_shift = -1;             // every class capped at this shift from the start, -1 for none
    integer source_count = 32;          // sources 0 .. source_count - 1
    integer heavy_percent = 0;          // cells of the heavy source
    integer heavy_source = 9;
    integer read_gap = 200;             // host reads WRITE_GAP to this many cycles apart
    integer least_lead;                 // least header lead drawn, lowered only by the self-test
    integer reset_period = 0;           // a core reset every this many cycles, 0 for none
    integer reset_length = 0;           // +resetlen=: cycles of every core reset, 0 for 3 to 6 at random
    integer pending_reset = 0;          // +pendingreset=1: scenario 25 keeps a pending rise across resets
    integer side_seed;                  // headers, sources, caps and reads, apart from the older draws
    reg     random_run, burst_run, directed;
    integer dump = 0;
    reg [8*256-1:0] dump_name;
    integer dump_file;

    localparam integer GATHER = 11;          // core cycles per cell of one plane, at least
    localparam integer WRITE_GAP = 72;       // core cycles between register writes, at least
    localparam integer DECIDE_CLEAR = 4;     // presentation to decision without holds and waits
    localparam integer DECIDE_HELD = 23;     // the same with holds, target waits not counted
    localparam integer HEADER_LEAD = 8;      // header rise to presentation, at least
    localparam integer READ_ANSWER = 10;     // host read strobe to its data, at most

    // SCOREBOARD
    reg        in_use [0:4095];        // pointer holds a counted cell
    reg        leaving [0:4095];       // pointer is this or the next cycle's departure
    reg [2:0]  stored_class [0:4095];
    reg [4:0]  stored_source [0:4095];
    integer    held [0:255];           // cells admitted less departed, by 8s + c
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

    // planes: the header of the next cell falls one to three cycles after a take and rises
    // with the new source and class, HEADER_LEAD or more cycles before the cell, which comes
    // GATHER cycles after the take at the earliest
    integer    valid_at [0:3];
    reg [2:0]  next_class [0:3];
    reg [4:0]  next_source [0:3];
    reg [2:0]  class_shown [0:3];
    reg [4:0]  source_shown [0:3];
    reg [3:0]  header_last = 4'd0;
    integer    fall_at [0:3];                // -1 once fallen
    integer    rise_at [0:3];
    integer    risen_at [0:3];
    integer    header_lead [0:3];
    reg [3:0]  show_early = 4'd0;            // new source and class shown while the header is low
    integer    cell_stage [0:3];             // cap scenarios: the stage the cell was drawn in
    integer    stage = 0;
    integer    leads_exact = 0, leads_longer = 0, redraws = 0, ready_checked = 0;

    // host reads of SOURCE_USE and the caps
    integer    next_read_at = 0;
    integer    read_asked_at = -1;
    integer    reads = 0, reads_exact = 0;
    integer    last_read = -1000;
    reg [31:0] cap_last;
    reg [31:0] r_side;
    integer    cap_changes = 0, resets = 0;
    integer    bursts_shown = 0;

    // register writes
    integer    last_write = -100;
    reg [16:0] restored = 17'd0;             // fields written back to their defaults
    reg [1:0]  programme = 2'd0;             // scenario 1: P and G[3] written in this period
    integer    period_phase;
    integer    field_index;

    // ORDER OF DECISIONS
    // The bench keeps its own copy of the rotating pointer (plane 0 in the first cycle after
    // reset, one plane on every cycle) and of the pick made a cycle ahead.
    reg [1:0]  priority_pointer = 2'd0;
    integer    picked_now = -1;              // plane picked in the cycle before, -1 for none
    integer    picked_next;                  // plane picked in this cycle for the next
    integer    step, plane_at;
    integer    deferred_count = 0, late_count = 0;
    integer    longest_clear = 0;            // presentation to decision, no hold or wait met
    integer    longest_held = 0;             // the same with holds, target waits not counted
    integer    presented_at [0:3];
    integer    waits_met [0:3];              // own target waits since presentation
    integer    holds_met [0:3];              // hold cycles since presentation
    reg [3:0]  late_clear = 4'd0, late_held = 4'd0;
    integer    last_take [0:3];
    reg [3:0]  valid_last = 4'd0;
    integer    write_seen = -100;
    integer    writes_now;                   // register writes and class settings in this cycle
    reg [31:0] alpha_last;
    reg [7:0]  lossless_last, hysteresis_last;
    integer    picks_in_hold = 0;            // picks whose decision cycle is a hold cycle
    integer    waited_decided = 0;           // arrivals decided after a target wait
    integer    appeared_ahead = 0;           // arrivals first shown ahead of the pick in its decision cycle
    integer    appeared_picked = 0;          // of those, picked in the cycle they appeared
    integer    writes_exact = 0;             // writes exactly WRITE_GAP after the one before
    integer    writes_in_hold = 0;
    integer    holds_close = 0;              // holds that start two deciding cycles after the last
    integer    departed_last = -1;           // class of the last cycle's departure, applied in this one
    reg        block_last = 1'b0;
    integer    hold_ended = -100;            // last hold cycle of the latest hold

    // DECISION RECORD
    integer    decided_class, decided_region;
    integer    last_region [0:7];            // region of the class's last decision, -1 for none
    integer    class_region [0:31];          // decisions by class and region
    integer    class_cross [0:127];          // consecutive decisions of a class, by class, from, to
    integer    burst_cross [0:15];           // consecutive decisions in one burst, by from and to
    integer    bursts = 0, bursts_one_class = 0;
    reg        burst_active = 1'b0, burst_one_class = 1'b0;
    integer    burst_start = -1, burst_decided = 0;
    integer    burst_region [0:3];
    integer    writes_in_burst [0:3];        // writes by the burst arrivals decided before them
    integer    zero_pool [0:3];              // decisions with P at zero, by region
    integer    zero_pool_used = 0;           // of those, with pool cells still held
    integer    zero_reserve [0:3];           // decisions of a class with G at zero, by region
    integer    reserve_to_pool = 0;          // G fell to zero under reserve use
    integer    same_departure [0:3];         // decisions with a departure of their class
    integer    same_departure_full = 0;      // of those, into a region full at the cycle start
    integer    other_pool_before [0:3];      // decisions after another class's pool admission, by region
    integer    closed_by_other = 0;          // pool refusals that the other admission caused
    integer    pool_class_last = -1;         // class of the pool admission in the cycle before
    integer    decided_cycle_last = -1;      // cycle of the burst's last decision
    integer    margin_now;
    integer    previous_G [0:7];
    integer    previous_g [0:7];

    // KEPT CONSTANTS AND THE CLASS STATE AFTER A CORE RESET
    // A core reset keeps the effective and pending G, H and P and the class settings that
    // admission applies, and the class state starts from them with empty counters
    // (specification, Reset). The bench keeps its own copy of those values from the writes
    // and settings it presents, by the rules of Register writes: the hold that a write
    // requests judges it at the end of hold cycle 2, where the class settings are taken too,
    // and the end of hold cycle 5 applies the first pending rise that fits. In the first
    // cycle after every core reset each class's state is compared with the values formed
    // from that copy, in the encoding of admit_class: m - 1, G - g - 1, G - g - min(hyst, G),
    // H - h - 1 and h - 1, with g, p, h and pool zero, so m is P * 2^a for a >= 0 and P below.
    wire [8*20-1:0] state_margin;
    wire [8*13-1:0] state_room, state_hyst, state_headroom, state_used;

    genvar probe_index;
    generate
        for (probe_index = 0; probe_index < 8; probe_index = probe_index + 1) begin : state_probe
            assign state_margin[20*probe_index +: 20] = dut.classes[probe_index].state.margin_now;
            assign state_room[13*probe_index +: 13] = dut.classes[probe_index].state.room_now;
            assign state_hyst[13*probe_index +: 13] = dut.classes[probe_index].state.hyst_now;
            assign state_headroom[13*probe_index +: 13] = dut.classes[probe_index].state.headroom_now;
            assign state_used[13*probe_index +: 13] = dut.classes[probe_index].state.used_now;
        end
    endgenerate

    integer    kept_G [0:7];
    integer    kept_H [0:7];
    integer    kept_P = 2400;
    integer    kept_alpha [0:7];             // applied pool factor shifts, -7 .. 3
    integer    kept_hyst = 8;
    reg [16:0] kept_pending = 17'd0;         // G[c] in bit c, H[c] in bit 8 + c, P in bit 16
    integer    kept_pending_value [0:16];
    integer    bench_hold = 0;               // hold cycle 1 to 8 of this cycle, 0 outside a hold
    reg        queued [0:1];                 // writes waiting for their hold, oldest first
    integer    queued_field [0:1];
    integer    queued_value [0:1];
    integer    queued_at [0:1];
    reg        hold_write = 1'b0;            // the write that the hold under way applies
    integer    hold_field, hold_value;
    integer    reset_checks = 0;             // core resets after which the class state was compared
    integer    reset_mismatches = 0;
    integer    reset_in_hold [0:8];          // core resets by the hold cycle of their first cycle,
                                             // 0 outside a hold or in its first cycle
    integer    reset_with_use [0:2];         // core resets that met reserve, pool and headroom use
    integer    reset_alpha_low = 0, reset_alpha_high = 0, reset_hyst_set = 0;
    integer    reset_G_set = 0, reset_H_set = 0, reset_P_set = 0, reset_pending_kept = 0;
    integer    reset_short = 0;              // resets of fewer than three cycles
    integer    hold_reset_at = -1;           // scenario 25: first cycle of the next core reset

    // DIRECTED SCENARIOS
    integer    round = 0, phase = 0;
    integer    round_length = 1000;
    integer    burst_period = 16;
    integer    class_a = 0, class_b = 0;
    integer    wanted_class;
    reg        depart_now;
    reg        burst_ready;
    integer    burst_delay = 0;              // cycles a burst waits after every plane is ready
    integer    departure_mode = 0;           // 0 none, 1 random, 2 every cycle, 3 of the class decided
    integer    directed_percent = 50;
    integer    stagger_at [0:3];             // scenario 11: presentation cycle of each plane
    reg        arrivals_on = 1'b1;
    localparam [3:0] ALPHA_LOW = 4'h9;       // 2^-7
    localparam [3:0] ALPHA_HIGH = 4'd3;      // 2^3

    function integer default_of;
        input integer field;
        default_of = field < 8 ? 64 : field < 12 ? 0 : field < 16 ? 40 : 2400;
    endfunction

    // field views
    function [11:0] G_of;   input integer index; G_of = config_effective[12*index +: 12]; endfunction
    function [11:0] H_of;   input integer index; H_of = config_effective[12*(8+index) +: 12]; endfunction
    function [11:0] g_of;   input integer index; g_of = use_reserve[12*index +: 12]; endfunction
    function [11:0] p_of;   input integer index; p_of = use_pool[12*index +: 12]; endfunction
    function [11:0] h_of;   input integer index; h_of = use_headroom[12*index +: 12]; endfunction

    // pool margin on the counters shown, with the pool factor of the input
    function integer margin_of;
        input integer index;
        integer free, shift_value;
        begin
            free = config_effective[12*16 +: 12] - pool_total;
            shift_value = $signed(alpha_shift[4*index +: 4]);
            margin_of = shift_value >= 0 ? free * (1 << shift_value) - p_of(index) :
                                           free - p_of(index) * (1 << -shift_value);
        end
    endfunction

    // first plane from the pointer that presents an arrival, other than the one excluded
    function integer pick_of;
        input [1:0]   pointer;
        input [3:0]   valid;
        input integer excluded;
        integer index, plane;
        begin
            pick_of = -1;
            for (index = 3; index >= 0; index = index - 1) begin
                plane = (pointer + index) % 4;
                if (valid[plane] && plane != excluded)
                    pick_of = plane;
            end
        end
    endfunction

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
                if (g_of(c) + p_of(c) + h_of(c) != stored_by_class[c] + (departed_last == c))
                    fail("class use differs from the cells held");
            end
            if (sum_pool != pool_total) fail("pool total differs from the sum of pool use");
            committed = sum_g + sum_h + (config_effective[12*16 +: 12] > pool_total ?
                                         config_effective[12*16 +: 12] : pool_total);
            if (committed > 3072) fail("committed sum above 3072");
            if (sum_use != stored + (departed_last >= 0)) fail("use differs from the cells held");
            banks_seen = 6'd0;
            for (pl = 0; pl < 4; pl = pl + 1)
                if (target_valid[pl]) begin
                    pointer = target_pointer[12*pl +: 12];
                    if (pointer[11:9] > 3'd5) fail("target in no bank");
                    else if (banks_seen[pointer[11:9]]) fail("two targets in one bank");
                    else banks_seen[pointer[11:9]] = 1'b1;
                    if (in_use[pointer]) fail("target pointer already holds a cell");
                end
            // the block of a cycle keeps the departure of the next, a hold cycle, from being made
            if (block_last !== admission_hold) fail("block differs from the hold of the next cycle");
            if (departure_valid && admission_hold) fail("departure made in a hold cycle");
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
                if (arrival_valid[pl] && taken_last[pl]) fail("arrival in the cycle after a take");
                if (arrival_valid[pl] && !valid_last[pl] && cycle - last_take[pl] < GATHER)
                    fail("cell presented within eleven cycles of the last take on its plane");
                if (arrival_valid[pl] && class_shown[pl] != arrival_class[3*pl +: 3])
                    fail("class of a cell differs from the class shown the cycle before");

                // headers
                if (arrival_valid[pl] && !header_valid[pl]) fail("cell presented without its header");
                if (arrival_valid[pl] && !valid_last[pl] && cycle - risen_at[pl] < HEADER_LEAD)
                    fail("cell presented fewer than eight cycles after its header rose");
                if (header_valid[pl] && header_last[pl] && (class_shown[pl] != arrival_class[3*pl +: 3] ||
                    source_shown[pl] != arrival_source[5*pl +: 5]))
                    fail("source or class changed under a raised header");
                if ((dut.pick_next[pl] || arrival_taken[pl]) && dut.source_counts.use_ready[pl] !== 1'b1)
                    fail("plane picked or decided without its count ready");
                if (dut.pick_next[pl] || arrival_taken[pl])
                    ready_checked = ready_checked + 1;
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

            // one decision a cycle, of the arrival picked in the cycle before
            for (pl = 0; pl < 4; pl = pl + 1)
                if (arrival_taken[pl] && pl != picked_now)
                    fail("arrival decided other than the one picked in the cycle before");
            if (picked_now >= 0) begin
                if (!arrival_valid[picked_now])
                    fail("picked arrival withdrawn before its decision");
                else if (!admission_hold && !arrival_taken[picked_now] &&
                         (target_valid[picked_now] || arrival_region[2*picked_now +: 2] == 2'd3))
                    fail("picked arrival not decided");
            end
            picked_next = pick_of(priority_pointer, arrival_valid, picked_now);

            // a class setting reaches admission as a register write of its own
            writes_now = config_write + (hysteresis != hysteresis_last);
            for (c = 0; c < 8; c = c + 1)
                if (alpha_shift[4*c +: 4] != alpha_last[4*c +: 4] || lossless[c] != lossless_last[c] ||
                    cap[4*c +: 4] != cap_last[4*c +: 4])
                    writes_now = writes_now + 1;
            if (writes_now > 1 || (writes_now == 1 && cycle - write_seen < WRITE_GAP))
                fail("register writes closer than 72 cycles");

            // host reads, one at a time
            if (source_use_read && cycle - last_read < WRITE_GAP) fail("host reads closer than 72 cycles");
            if (source_use_valid) begin
                if (read_asked_at < 0) fail("host read answered without a strobe");
                if (^source_use_data === 1'bx) fail("host read answered with unknown data");
                read_asked_at = -1;
            end else if (read_asked_at >= 0 && cycle - read_asked_at > READ_ANSWER) begin
                fail("host read not answered within ten cycles");
                read_asked_at = -1;
            end
            if (source_use_read) begin
                if (read_asked_at >= 0) fail("host read strobed before the last one was answered");
                read_asked_at = cycle;
                reads = reads + 1;
                if (cycle - last_read == WRITE_GAP) reads_exact = reads_exact + 1;
                last_read = cycle;
            end
        end
    endtask

    // DECISION RECORD, before the edge
    task record_decision;
        input integer plane;
        begin
            decided_class = arrival_class[3*plane +: 3];
            decided_region = arrival_region[2*plane +: 2];
            class_region[4*decided_class + decided_region] = class_region[4*decided_class + decided_region] + 1;
            if (last_region[decided_class] >= 0 && last_region[decided_class] != decided_region)
                class_cross[16*decided_class + 4*last_region[decided_class] + decided_region] =
                    class_cross[16*decided_class + 4*last_region[decided_class] + decided_region] + 1;
            last_region[decided_class] = decided_region;

            // bursts of four presented in one cycle; a region change counts only between
            // decisions in consecutive cycles
            if (burst_active && presented_at[plane] == burst_start) begin
                if (burst_one_class && burst_decided > 0 && decided_cycle_last == cycle - 1 &&
                    burst_region[burst_decided-1] != decided_region)
                    burst_cross[4*burst_region[burst_decided-1] + decided_region] =
                        burst_cross[4*burst_region[burst_decided-1] + decided_region] + 1;
                burst_region[burst_decided] = decided_region;
                burst_decided = burst_decided + 1;
                decided_cycle_last = cycle;
                if (burst_decided == 4) begin
                    burst_active = 1'b0;
                    if (burst_one_class)
                        bursts_one_class = bursts_one_class + 1;
                end
            end

            // another class's pool admission in the cycle before
            if (pool_class_last >= 0 && pool_class_last != decided_class) begin
                other_pool_before[decided_region] = other_pool_before[decided_region] + 1;
                if (scenario == 10 && departed_last < 0 && g_of(decided_class) >= G_of(decided_class)) begin
                    margin_now = margin_of(decided_class);
                    if ((decided_region == 1) != (margin_now > 0))
                        fail("pool decision differs from the margin after the other class's admission");
                    if (margin_now <= 0 &&
                        margin_now + ($signed(alpha_shift[4*decided_class +: 4]) >= 0 ?
                                      1 << $signed(alpha_shift[4*decided_class +: 4]) : 1) > 0)
                        closed_by_other = closed_by_other + 1;
                end
            end

            // P and G at zero
            if (config_effective[12*16 +: 12] == 12'd0) begin
                zero_pool[decided_region] = zero_pool[decided_region] + 1;
                if (pool_total != 12'd0) zero_pool_used = zero_pool_used + 1;
                if (decided_region == 1) fail("pool admission with P at zero");
            end
            if (G_of(decided_class) == 12'd0) begin
                zero_reserve[decided_region] = zero_reserve[decided_region] + 1;
                if (decided_region == 0) fail("reserve admission with G at zero");
            end

            // a departure of the same class, made in the cycle before, applied first in the cycle
            if (departed_last == decided_class) begin
                same_departure[decided_region] = same_departure[decided_region] + 1;
                if ((decided_region == 0 && g_of(decided_class) >= G_of(decided_class)) ||
                    (decided_region == 2 && h_of(decided_class) >= H_of(decided_class)))
                    same_departure_full = same_departure_full + 1;
            end
        end
    endtask

    task track_decisions;
        begin
            for (pl = 0; pl < 4; pl = pl + 1)
                if (arrival_valid[pl] && !valid_last[pl]) begin
                    presented_at[pl] = cycle;
                    waits_met[pl] = 0;
                    holds_met[pl] = 0;
                    late_clear[pl] = 1'b0;
                    late_held[pl] = 1'b0;
                end

            // an arrival first shown where the old first-from-the-pointer rule would take it
            if (!admission_hold && picked_now >= 0) begin
                for (step = 3; step >= 0; step = step - 1) begin
                    plane_at = (priority_pointer + step) % 4;
                    if (plane_at == picked_now)
                        s = step;
                end
                for (step = 0; step < s; step = step + 1) begin
                    plane_at = (priority_pointer + step) % 4;
                    if (arrival_valid[plane_at] && !valid_last[plane_at]) begin
                        appeared_ahead = appeared_ahead + 1;
                        if (picked_next == plane_at)
                            appeared_picked = appeared_picked + 1;
                    end
                end
            end
            if (admission_hold && picked_now >= 0)
                picks_in_hold = picks_in_hold + 1;
            if (admission_hold && !hold_last && cycle - hold_ended == 3)
                holds_close = holds_close + 1;
            if (!admission_hold && hold_last)
                hold_ended = cycle - 1;
            if (config_write && admission_hold)
                writes_in_hold = writes_in_hold + 1;
            if (writes_now != 0 && cycle - write_seen == WRITE_GAP)
                writes_exact = writes_exact + 1;
            if (arrival_valid == 4'hF && presented_at[0] == cycle && presented_at[1] == cycle &&
                presented_at[2] == cycle && presented_at[3] == cycle) begin
                bursts = bursts + 1;
                burst_active = 1'b1;
                burst_start = cycle;
                burst_decided = 0;
                burst_one_class = arrival_class == {4{arrival_class[2:0]}};
            end
            if (config_write && burst_active)
                writes_in_burst[burst_decided] = writes_in_burst[burst_decided] + 1;

            // time to decision from the first presentation
            for (pl = 0; pl < 4; pl = pl + 1) begin
                if (arrival_valid[pl] && admission_hold)
                    holds_met[pl] = holds_met[pl] + 1;
                if (arrival_taken[pl]) begin
                    last_take[pl] = cycle;
                    if (waits_met[pl] > 0)
                        waited_decided = waited_decided + 1;
                    if (holds_met[pl] == 0 && waits_met[pl] == 0 && cycle - presented_at[pl] > longest_clear)
                        longest_clear = cycle - presented_at[pl];
                    if (cycle - presented_at[pl] - waits_met[pl] > longest_held)
                        longest_held = cycle - presented_at[pl] - waits_met[pl];
                    record_decision(pl);
                end else if (arrival_valid[pl]) begin
                    if (admission_hold) begin
                        hold_count = hold_count + 1;
                    end else if (pl == picked_now) begin
                        wait_count = wait_count + 1;
                        waits_met[pl] = waits_met[pl] + 1;
                    end else begin
                        deferred_count = deferred_count + 1;
                    end
                    if (holds_met[pl] == 0 && waits_met[pl] == 0 && cycle - presented_at[pl] >= DECIDE_CLEAR &&
                        !late_clear[pl]) begin
                        late_clear[pl] = 1'b1;
                        late_count = late_count + 1;
                        fail("arrival not decided within four cycles");
                    end
                    if (cycle - presented_at[pl] - waits_met[pl] >= DECIDE_HELD && !late_held[pl]) begin
                        late_held[pl] = 1'b1;
                        late_count = late_count + 1;
                        fail("arrival not decided within 23 cycles");
                    end
                end
            end
            pool_class_last = -1;
            for (pl = 0; pl < 4; pl = pl + 1)
                if (arrival_admitted[pl] && arrival_region[2*pl +: 2] == 2'd1)
                    pool_class_last = arrival_class[3*pl +: 3];

            for (c = 0; c < 8; c = c + 1) begin
                if (G_of(c) == 12'd0 && previous_G[c] != 0 && previous_g[c] > 0)
                    reserve_to_pool = reserve_to_pool + 1;
                previous_G[c] = G_of(c);
                previous_g[c] = g_of(c);
            end
            if (writes_now != 0) write_seen = cycle;
            alpha_last = alpha_shift;
            lossless_last = lossless;
            hysteresis_last = hysteresis;
            cap_last = cap;
            valid_last = arrival_valid;
        end
    endtask

    // DIRECTED SCENARIOS
    // Every round writes its settings into an empty buffer from phase 0, one write every
    // WRITE_GAP cycles, presents bursts of four arrivals, one on every plane in the same cycle,
    // once the settings have applied, and drains at its end.
    // 4: one class filled across its reserve, pool and headroom, small G, P and H
    // 5: classes at alpha 2^-7 and 2^3 at their pool limits, G at zero
    // 6: P falls to zero under a used pool
    // 7: G falls to zero under reserve use and rises again
    // 8: bursts of one class with a departure of that class made in every cycle of the
    //    burst, so it is applied in the cycle that decides the next burst arrival
    // 9: a register write every WRITE_GAP cycles. With P at zero, a fall of G[0] under its
    //    reserve use leaves the pool above P, G[1] takes the rest of the memory, and six rises
    //    of G by one wait. The fall of G[1] lets them all fit, so a train of rise-check holds
    //    follows, and the next write arrives in its fifth hold and starts a hold after two
    //    deciding cycles. Each burst waits 0 to 9 cycles at random, so the writes fall beside
    //    each of the four decisions.
    // 10: two classes with G at zero share a small pool, the one deciding after the other's
    //     pool admission in the cycle before
    // 11: the planes of a burst present 0 to 3 cycles apart, so arrivals appear ahead of the
    //     pick in the cycle after it was made
    // 12: all memory as reserve, filled without departures by every plane at its full rate,
    //     then a trickle of departures, so picked arrivals find their plane without a target
    //
    // CAP SCENARIOS
    // 13: caps off on a long random run, few sources and a heavy one
    // 14: every class capped at the shift of +capshift= (0 and 7) on a random run
    // 15: random cap settings, one class at a time, changed in mid-run
    // 16: R22, a source at its cap in a lossy class with the pool closed (P at zero, G at
    //     50, k 0 then 1), so its departures meet decisions of the same source and class
    // 17: R23, admissions and departures of one source and class in the same cycles, the
    //     count held near a cap of 8 in a lossy and then a lossless class
    // 18: R20, P lowered below the pool use of classes 0 and 1 (150, then 20), then empty classes 2
    //     (lossy) and 6 (lossless) capped at k 3 take arrivals, first without departures
    //     and then with a departure of the class every cycle
    // 19: a lossless class over its cap: a heavy source takes headroom and sets XOFF, and
    //     is dropped as lossless loss once the headroom is full
    // 20: the cap of the only class with arrivals turned on and off every 72 cycles, with P
    //     at 200 and the class at alpha 4, then 1/4
    // 21: core resets in mid-traffic, every 1000 cycles, with the same sources after each;
    //     a host read, a cap change and the headers rise in the first cycle after each reset
    // 22: one heavy source on all four planes, random caps
    // 23: the cap shift written while the cap is off
    // 24: a core reset after a write of P
    //
    // CORE RESET
    // 25: rounds of four write slots with traffic throughout, mostly in two classes of the
    //     round, a lossless one with a small reserve at a negative pool factor, so it reaches
    //     the pool limit and headroom, and a lossy one. The pool factors of every class and
    //     the hysteresis are set apart from their defaults at the start. Slot 0 lowers G of
    //     the lossless class, slot 1 sets its pool factor, slot 2 writes P, H or hyst, and
    //     slot 3 writes G of the lossy class, and the core reset starts in hold cycle 4, 5, 6
    //     or 7 of the hold that the write requests, one in each round. The write is a fall
    //     before the resets in hold cycles 4 and 5, and a rise, applied at the end of hold
    //     cycle 5, before those in 6 and 7. With +pendingreset=1 it is a rise before every
    //     reset, so those in hold cycles 4 and 5 keep it pending. The rise check then asks
    //     for no hold in the first three cycles after the reset, and the model comparison
    //     judges when the rise applies.
    reg        reset_ended = 1'b0;
    integer    next_toggle = 0;

    function integer cap_class;
        input [31:0] draw;
        begin
            case (scenario)
                18: cap_class = stage % 2 == 0 ? draw[17] : draw[17] ? 2 : 6;
                21: cap_class = draw[18:17] == 2'd0 ? 0 : draw[17] ? 2 : 5;
                23, 24: cap_class = draw[19:17];
                25: cap_class = draw[20:17] < 4'd6 ? class_a : draw[20:17] < 4'd12 ? class_b : draw[23:21];
                default: cap_class = class_a;
            endcase
        end
    endfunction

    reg        round_write;
    reg [4:0]  round_field = 5'd0;
    reg [11:0] round_value = 12'd0;
    integer    own_sum;                      // the committed sum with pool and h taken as zero

    task write_register;
        input integer field;
        input integer value;
        begin
            round_write = 1'b1;
            round_field = field;
            round_value = value;
        end
    endtask

    task directed_control;
        begin
            round = cycle / round_length;
            phase = cycle % round_length;
            round_write = 1'b0;
            stage = round;
            case (scenario)
                4: begin
                    class_a = round % 8;
                    if (phase == 0)
                        alpha_shift[4*class_a +: 4] = round % 4 == 2 ? 4'd1 : round % 4 == 3 ? 4'hF : 4'd0;
                    if (phase == WRITE_GAP) write_register(16, 10 + round % 4);
                    if (phase == 2 * WRITE_GAP) write_register(class_a, 2 + round % 3);
                    if (phase == 3 * WRITE_GAP && lossless[class_a]) write_register(8 + class_a, 5 + round % 3);
                    arrivals_on = phase >= 232 && phase < 400;
                    departure_mode = phase < 400 ? 0 : 2;
                end
                5: begin
                    class_a = round % 2 ? 5 : 1;
                    class_b = round % 2 ? 2 : 6;
                    if (phase == 0) alpha_shift[4*class_a +: 4] = ALPHA_LOW;
                    if (phase == WRITE_GAP) alpha_shift[4*class_b +: 4] = ALPHA_HIGH;
                    if (phase == 2 * WRITE_GAP) write_register(16, 100);
                    if (phase == 3 * WRITE_GAP) write_register(class_a, 0);
                    if (phase == 4 * WRITE_GAP) write_register(class_b, 0);
                    arrivals_on = phase >= 304 && phase < 2000;
                    // fill to the limits, then departures slower and faster than arrivals
                    departure_mode = phase < 1300 ? 0 : phase < 2000 ? 1 : 2;
                    directed_percent = (phase / 250) % 2 ? 5 : 80;
                end
                6: begin
                    if (phase == 0) write_register(16, 100);
                    if (phase >= WRITE_GAP && phase <= 4 * WRITE_GAP && phase % WRITE_GAP == 0)
                        write_register(burst_class(phase / WRITE_GAP - 1), 6);
                    if (phase == 600) write_register(16, 0);
                    arrivals_on = phase >= 100 && phase < 1000;
                    departure_mode = phase < 600 ? 0 : phase < 1000 ? 1 : 2;
                    directed_percent = 50;
                end
                7: begin
                    class_a = round % 2 ? 1 : 2;
                    class_b = round % 2 ? 6 : 5;
                    if (phase == 0) write_register(16, 60);
                    if (phase == WRITE_GAP || phase == 800) write_register(class_a, 8);
                    if (phase == 2 * WRITE_GAP || phase == 800 + WRITE_GAP) write_register(class_b, 8);
                    if (phase == 400) write_register(class_a, 0);
                    if (phase == 400 + WRITE_GAP) write_register(class_b, 0);
                    arrivals_on = phase >= 160 && phase < 1000;
                    departure_mode = phase < 400 ? 0 : phase < 1000 ? 1 : 2;
                    directed_percent = 40;
                end
                8: begin
                    class_a = (5 * round + 3) % 8;
                    if (phase == 0) write_register(16, round % 2 ? 8 : 0);
                    if (phase == WRITE_GAP) write_register(class_a, 4);
                    if (phase == 2 * WRITE_GAP && lossless[class_a]) write_register(8 + class_a, 4);
                    arrivals_on = phase >= 160 && phase < 560;
                    departure_mode = phase < 240 ? 0 : phase < 560 ? 3 : 2;
                end
                9: begin
                    burst_period = 1;
                    if (phase % WRITE_GAP == 0) begin
                        s = phase / WRITE_GAP;
                        own_sum = config_effective[12*16 +: 12];
                        for (c = 0; c < 8; c = c + 1)
                            own_sum = own_sum + G_of(c) + H_of(c);
                        if (s == 0)
                            write_register(16, 0);
                        else if (s == 1)
                            write_register(0, 0);
                        else if (s == 2)
                            write_register(1, G_of(1) + 3072 - own_sum - pool_total);
                        else if (s < 9)
                            write_register(s - 1, 65);
                        else if (s == 9)
                            write_register(1, 64);
                        else if (s == 10)
                            write_register(0, 64);
                        else if (s < 17)
                            write_register(s - 9, 64);
                        else
                            write_register(16, 2400);
                    end
                    arrivals_on = (phase >= 4 && phase < 60 || phase >= 80) && phase < round_length - 40;
                    departure_mode = phase < 9 * WRITE_GAP ? 0 : phase < round_length - 40 ? 1 : 2;
                    directed_percent = 40;
                end
                10: begin
                    class_a = round % 2 ? 1 : 6;
                    class_b = round % 2 ? 4 : 3;
                    if (phase == 0) alpha_shift[4*class_a +: 4] = round % 4 < 2 ? 4'd1 : 4'hF;
                    if (phase == WRITE_GAP) alpha_shift[4*class_b +: 4] = round % 4 < 2 ? 4'hF : 4'd0;
                    if (phase == 2 * WRITE_GAP) write_register(16, 24);
                    if (phase == 3 * WRITE_GAP) write_register(class_a, 0);
                    if (phase == 4 * WRITE_GAP) write_register(class_b, 0);
                    arrivals_on = phase >= 304 && phase < 1000;
                    departure_mode = phase < 400 ? 0 : phase < 1000 ? 1 : 2;
                    directed_percent = (phase / 150) % 2 ? 20 : 45;
                end
                12: begin
                    burst_period = 1;
                    if (phase % WRITE_GAP == 0 && phase <= 12 * WRITE_GAP) begin
                        s = phase / WRITE_GAP;
                        if (s == 0)
                            write_register(16, 0);
                        else if (s < 5)
                            write_register(11 + s, 0);
                        else
                            write_register(s - 5, 384);
                    end
                    arrivals_on = phase >= 880;
                    departure_mode = stored < 3072 && departure_mode == 0 ? 0 : 1;
                    directed_percent = 8;
                end
                11: begin
                    burst_period = 1;
                    class_a = round % 8;
                    if (phase == 0) write_register(16, 200);
                    arrivals_on = phase >= 20 && phase < 900;
                    departure_mode = phase < 900 ? 1 : 2;
                    directed_percent = 40;
                end
                16: begin
                    class_a = round % 2 ? 3 : 2;
                    if (phase == 0) write_register(16, 0);
                    if (phase == WRITE_GAP) write_register(class_a, 50);
                    if (phase == 2 * WRITE_GAP) cap[4*class_a +: 4] = {1'b1, round % 2 ? 3'd1 : 3'd0};
                    arrivals_on = phase >= 230 && phase < round_length - 250;
                    departure_mode = phase < 520 ? 0 : phase < round_length - 250 ? 1 : 2;
                    directed_percent = 12;
                end
                17: begin
                    class_a = round % 2 ? 5 : 3;
                    if (phase == 0) write_register(16, 0);
                    if (phase == WRITE_GAP) cap[4*class_a +: 4] = {1'b1, 3'd3};
                    arrivals_on = phase >= 160 && phase < round_length - 150;
                    departure_mode = phase < round_length - 150 ? 1 : 2;
                    directed_percent = (phase / 200) % 2 ? 40 : 25;
                end
                18: begin
                    stage = 2 * round + (phase < 1000 ? 0 : 1);
                    source_count = stage % 2 ? 8 : 32;
                    if (phase == 0) write_register(16, 150);
                    if (phase == WRITE_GAP) cap[4*2 +: 4] = {1'b1, 3'd3};
                    if (phase == 2 * WRITE_GAP) cap[4*6 +: 4] = {1'b1, 3'd3};
                    if (phase == 950) write_register(16, 20);
                    arrivals_on = phase >= 230 && phase < 900 || phase >= 1060 && phase < 2000;
                    departure_mode = phase < 1500 ? 0 : phase < 2000 ? 3 : 2;
                end
                19: begin
                    class_a = round % 2 ? 7 : 5;
                    if (phase == 0) write_register(16, 0);
                    if (phase == WRITE_GAP) cap[4*class_a +: 4] = {1'b1, round % 2 ? 3'd4 : 3'd2};
                    arrivals_on = phase >= 160 && phase < 1300;
                    departure_mode = phase < 700 ? 0 : phase < 1300 ? 1 : 2;
                    directed_percent = 30;
                end
                20: begin
                    class_a = round % 2 ? 4 : 1;
                    if (phase == 0) begin
                        write_register(16, 200);
                        next_toggle = cycle + 2 * WRITE_GAP;
                    end
                    if (phase == WRITE_GAP) alpha_shift[4*class_a +: 4] = round % 2 ? 4'hE : 4'd2;
                    if (cycle == next_toggle && phase < round_length - 280) begin
                        cap[4*class_a +: 4] = cap[4*class_a + 3] ? 4'd0 : {1'b1, round % 2 ? 3'd3 : 3'd4};
                        next_toggle = cycle + WRITE_GAP;
                    end
                    arrivals_on = phase >= 100 && phase < round_length - 200;
                    departure_mode = phase < round_length - 200 ? 1 : 2;
                    directed_percent = 10;
                end
                21: begin
                    if (reset_ended)
                        cap[4*2 +: 3] = cap[4*2 +: 3] == 3'd7 ? 3'd6 : 3'd7;
                    arrivals_on = 1'b1;
                    departure_mode = 1;
                    directed_percent = 15;
                end
                23: begin
                    if (phase % 150 == 75) begin
                        r_side = $random(side_seed);
                        cap[4*r_side[2:0] +: 4] = {1'b0, r_side[5:3] == 3'd0 ? 3'd5 : r_side[5:3]};
                    end
                    arrivals_on = 1'b1;
                    departure_mode = 1;
                    directed_percent = 30;
                end
                24: begin
                    if (phase == 100) write_register(16, 1000 + 100 * (round % 4));
                    arrivals_on = 1'b1;
                    departure_mode = 1;
                    directed_percent = 30;
                end
                25: begin
                    class_a = 4 + round % 4;
                    class_b = round % 4;
                    if (phase == 0) write_register(class_a, 4 + round);
                    if (phase == WRITE_GAP) alpha_shift[4*class_a +: 4] = -(1 + (3 * round) % 7);
                    if (phase == 2 * WRITE_GAP)
                        case (round % 4)
                            0: write_register(16, 120);
                            1: write_register(8 + class_a, 24 + round);
                            2: hysteresis = 17 + round;
                            default: write_register(16, 140 + round);
                        endcase
                    if (phase == 3 * WRITE_GAP) begin
                        write_register(class_b, round % 4 >= 2 || pending_reset ? 66 + round : 6 + round);
                        // the hold starts two cycles after the write, and the reset in its
                        // hold cycle 4 + round % 4
                        hold_reset_at = cycle + 5 + round % 4;
                    end
                    arrivals_on = 1'b1;
                    departure_mode = 1;
                    directed_percent = 10;
                end
                default: ;
            endcase
            reset_ended = 1'b0;
            if (draining) begin
                round_write = 1'b0;
                arrivals_on = 1'b0;
                departure_mode = 2;
            end
        end
    endtask

    // class of a plane's arrival in a burst
    function integer burst_class;
        input integer plane;
        begin
            case (scenario)
                5: burst_class = (plane + bursts_shown) % 2 ? class_b : class_a;
                6: burst_class = (round + (plane == 0 ? 0 : plane == 1 ? 3 : plane == 2 ? 4 : 7)) % 8;
                7, 10: burst_class = plane % 2 ? class_b : class_a;
                9: burst_class = phase < 70 ? 0 : (round + 2 * plane) % 8;
                11: burst_class = (class_a + 3 * plane) % 8;
                12: burst_class = (2 * plane + last_take[plane]) % 8;
                default: burst_class = class_a;
            endcase
        end
    endfunction

    // STIMULUS
    reg [31:0] r;

    // source of a new cell, drawn apart from the older draws
    function integer source_of;
        input [31:0] draw;
        begin
            if (heavy_percent > 0 && draw[30:24] % 100 < heavy_percent)
                source_of = heavy_source;
            else
                source_of = draw[22:16] % source_count;
        end
    endfunction

    // class and source intended for a plane's next cell
    task draw_cell;
        input integer plane;
        begin
            r_side = $random(side_seed);
            next_source[plane] = source_of(r_side);
            if (burst_run)
                next_class[plane] = burst_class(plane);
            else if (directed)
                next_class[plane] = cap_class(r_side);
            cell_stage[plane] = stage;
            show_early[plane] = r_side[8];
            header_lead[plane] = r_side[11:9] < 3'd4 ? least_lead : least_lead + r_side[14:12];
        end
    endtask

    task next_cell;
        input integer plane;
        input integer earliest;
        begin
            r = $random(seed);
            // skewed class mix so some classes press on their limits
            next_class[plane] = scenario == 2 || scenario == 3 ? r[2:0] :
                                stall_departures && cycle % 5000 < 2300 && r[5:4] != 2'd0 ? 3'd3 :
                                r[3] ? {r[2], 2'b11} : r[2:0];
            valid_at[plane] = burst_run ? earliest : earliest + (r[9:8] == 2'd0 ? r[13:10] : r[9:8] == 2'd1 ? r[11:10] : 0);
            draw_cell(plane);

            // The header falls one to three cycles after the take and rises HEADER_LEAD or more
            // cycles ahead of the cell. A late fall or a long lead never holds the cell back,
            // so the planes keep the rate of the runs before the headers.
            fall_at[plane] = header_valid[plane] ? cycle + r_side[17:16] % 3 : -1;
            if (fall_at[plane] > valid_at[plane] - least_lead - 1)
                fall_at[plane] = valid_at[plane] - least_lead - 1;
            rise_at[plane] = valid_at[plane] - header_lead[plane];
            if (rise_at[plane] <= fall_at[plane])
                rise_at[plane] = fall_at[plane] + 1;
            if (rise_at[plane] < cycle)
                rise_at[plane] = cycle;
            if (valid_at[plane] - rise_at[plane] >= least_lead)
                header_lead[plane] = valid_at[plane] - rise_at[plane];
        end
    endtask

    // the header's cell is stale when a directed scenario has moved on
    function stale;
        input integer plane;
        reg [2:0] intended;
        begin
            intended = burst_class(plane);
            if (burst_run)
                stale = arrival_class[3*plane +: 3] !== intended;
            else
                stale = directed && cell_stage[plane] != stage;
        end
    endfunction

    task show_cell;
        input integer plane;
        begin
            arrival_class[3*plane +: 3] = next_class[plane];
            arrival_source[5*plane +: 5] = next_source[plane];
        end
    endtask

    // a cell may come once its header has led it long enough
    function header_ready;
        input integer plane;
        begin
            header_ready = header_valid[plane] && fall_at[plane] < 0 &&
                           cycle - risen_at[plane] >= header_lead[plane];
        end
    endfunction

    task next_inputs;
        begin
            if (directed)
                directed_control;

            // takes of the last cycle
            for (pl = 0; pl < 4; pl = pl + 1)
                if (arrival_valid[pl] && taken_last[pl]) begin
                    arrival_valid[pl] = 1'b0;
                    next_cell(pl, cycle + GATHER - 1);
                end

            // headers: the fall after a take, a fall to redraw a stale cell, and the rise
            for (pl = 0; pl < 4; pl = pl + 1)
                if (!arrival_valid[pl]) begin
                    if (header_valid[pl] && (fall_at[pl] >= 0 ? cycle >= fall_at[pl] : stale(pl))) begin
                        header_valid[pl] = 1'b0;
                        if (fall_at[pl] < 0) begin
                            draw_cell(pl);
                            rise_at[pl] = cycle + 1;
                            redraws = redraws + 1;
                        end
                        fall_at[pl] = -1;
                        if (show_early[pl])
                            show_cell(pl);
                    end else if (!header_valid[pl] && cycle >= rise_at[pl]) begin
                        show_cell(pl);
                        header_valid[pl] = 1'b1;
                        risen_at[pl] = cycle;
                    end
                end

            // arrivals
            // A directed burst waits until every plane may present a cell.
            burst_ready = burst_run && cycle % burst_period == 0 && arrivals_on;
            for (pl = 0; pl < 4; pl = pl + 1)
                if (arrival_valid[pl] || stagger_at[pl] > cycle || !header_ready(pl) ||
                    valid_at[pl] + burst_delay > cycle)
                    burst_ready = 1'b0;
            if (burst_ready && scenario == 9)
                burst_delay = ($random(seed) & 32'h7FFF_FFFF) % 10;
            if (burst_ready && scenario == 11)
                for (pl = 0; pl < 4; pl = pl + 1)
                    stagger_at[pl] = cycle + ($random(seed) & 32'h7FFF_FFFF) % 4;
            if (burst_ready)
                bursts_shown = bursts_shown + 1;
            for (pl = 0; pl < 4; pl = pl + 1)
                if (!arrival_valid[pl] && header_ready(pl) &&
                    (scenario == 11 ? cycle == stagger_at[pl] :
                     scenario == 12 ? arrivals_on && cycle >= valid_at[pl] :
                     burst_run ? burst_ready :
                     directed ? arrivals_on && cycle >= valid_at[pl] && !draining :
                     cycle >= valid_at[pl] && !draining)) begin
                    arrival_valid[pl] = 1'b1;
                    r = $random(seed);
                    arrival_seq[16*pl +: 16] = r[31:16];
                    if (cycle - risen_at[pl] == HEADER_LEAD)
                        leads_exact = leads_exact + 1;
                    else
                        leads_longer = leads_longer + 1;
                end

            // departures: the one registered last cycle applies, and the next one is chosen
            // unless the unit blocks it
            departure_valid = departure_next_valid;
            departure_class = departure_next_class;
            departure_source = departure_next_source;
            departure_pointer = departure_next_pointer;
            departure_next_valid = 1'b0;
            wanted_class = -1;
            // a departure of the burst's own class in every cycle of the burst, so each is
            // applied in the cycle that decides a burst arrival
            s = pick_of(priority_pointer, arrival_valid, -1);
            if (directed && departure_mode == 3 && s >= 0)
                wanted_class = arrival_class[3*s +: 3];
            if (directed)
                depart_now = stored > (departure_valid ? 1 : 0) && !departure_block &&
                             (departure_mode == 2 || wanted_class >= 0 ||
                              (departure_mode == 1 && ($random(seed) & 32'h7FFF_FFFF) % 100 < directed_percent));
            else
                depart_now = stored > (departure_valid ? 1 : 0) && !stall_departures && !departure_block &&
                             (draining || ($random(seed) & 32'h7FFF_FFFF) % 100 < departure_percent);
            if (depart_now) begin
                tries = 0;
                pick = ($random(seed) & 32'h7FFF_FFFF) % 3072;
                while ((!in_use[pick] || leaving[pick] || (wanted_class >= 0 && stored_class[pick] != wanted_class)) &&
                       tries < 4096) begin
                    pick = pick + 1;
                    tries = tries + 1;
                    if (pick >= 3072) pick = 0;
                end
                // a departure of one class may find none of it left
                if (tries == 4096 && wanted_class < 0) fail("scoreboard holds no cell");
                if (tries < 4096 || wanted_class < 0) begin
                    departure_next_valid = 1'b1;
                    departure_next_pointer = pick;
                    departure_next_class = stored_class[pick];
                    departure_next_source = stored_source[pick];
                    leaving[pick] = 1'b1;
                end
            end

            // register writes, at least WRITE_GAP cycles apart: P falls to zero under a used
            // pool and a G rise waits for the pool to drain, so the buffer is all reserve
            config_write = 1'b0;
            if (directed) begin
                config_write = round_write;
                config_field = round_field;
                config_value = round_value;
            end else if (scenario == 2 && cycle < 17 * WRITE_GAP && cycle % WRITE_GAP == 0) begin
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
                // A class setting is a register write of its own, so it takes a write slot.
                period_phase = cycle % 5000;
                for (s = 7; s >= 0; s = s - 1)
                    if (period_phase < 2600 ? alpha_shift[4*s +: 4] != 4'd3 :
                                              alpha_shift[4*s +: 4] != saved_alpha[4*s +: 4])
                        field_index = s;
                if (period_phase < 100) begin
                    programme = 2'd0;
                end else if (period_phase < 2600 && programme == 2'd0) begin
                    config_write = 1'b1;
                    config_field = 5'd16;
                    config_value = 12'd0;
                    programme = 2'd1;
                    restored = 17'd0;
                    saved_alpha = alpha_shift;
                end else if (period_phase < 2600 && programme == 2'd1) begin
                    config_write = 1'b1;
                    config_field = 5'd3;
                    config_value = 12'd2464;
                    programme = 2'd2;
                end else if (period_phase < 2600 && alpha_shift != {8{4'd3}}) begin
                    alpha_shift[4*field_index +: 4] = 4'd3;
                    last_write = cycle;
                end else if (period_phase >= 3000 && alpha_shift != saved_alpha) begin
                    alpha_shift[4*field_index +: 4] = saved_alpha[4*field_index +: 4];
                    last_write = cycle;
                end else if (period_phase >= 2600) begin
                    // defaults back, G[3] and then P last; a default written over a pending
                    // rise drops it
                    for (s = 16; s >= 0; s = s - 1) begin
                        field_index = s == 16 ? 16 : s == 15 ? 3 : s < 3 ? s : s + 1;
                        if (!restored[field_index] && (config_pending[field_index] ||
                            config_effective[12*field_index +: 12] != default_of(field_index))) begin
                            config_write = 1'b1;
                            config_field = field_index;
                            config_value = default_of(field_index);
                        end
                    end
                    if (config_write)
                        restored[config_field] = 1'b1;
                end else if (period_phase >= 400 && period_phase < 1400 &&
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
            if (!draining && (scenario < 3 || random_run) && cycle - last_write >= WRITE_GAP &&
                ($random(seed) & 32'h7FFF_FFFF) % 1000 < config_per_mille) begin
                last_write = cycle;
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

            // caps, one class at a time in a write slot of its own
            r_side = $random(side_seed);
            if (!draining && cap_per_mille > 0 && cycle - last_write >= WRITE_GAP &&
                r_side[31:16] % 1000 < cap_per_mille) begin
                last_write = cycle;
                cap[4*r_side[2:0] +: 4] = r_side[5:3] == 3'd0 ? 4'd0 : {1'b1, r_side[8:6]};
            end
            if (cap != cap_last)
                cap_changes = cap_changes + 1;

            // host reads of SOURCE_USE, mostly of a source and class that a plane shows
            source_use_read = 1'b0;
            if (cycle >= next_read_at && cycle - last_read >= WRITE_GAP &&
                !(reset_period > 0 && cycle % reset_period > reset_period - WRITE_GAP - 10) &&
                !(scenario == 25 && phase > 2 * WRITE_GAP - 10 && phase < 3 * WRITE_GAP + 12)) begin
                r_side = $random(side_seed);
                source_use_read = 1'b1;
                source_use_address = r_side[1:0] == 2'd0 ? r_side[15:8] :
                                     r_side[1:0] == 2'd1 ? {heavy_source[4:0], r_side[10:8]} :
                                     {arrival_source[5*r_side[3:2] +: 5], arrival_class[3*r_side[3:2] +: 3]};
                next_read_at = cycle + WRITE_GAP + (r_side[4] ? 0 : r_side[31:16] % (read_gap - WRITE_GAP + 1));
            end
        end
    endtask

    // DUMP
    task dump_cycle;
        begin
            $fwrite(dump_file, "%0d %h %h %h %h %0d %0d %0d %0d %0d %h %0d %0d %0d %h %h %h %h %0d %0d %h %0d %0d",
                    cycle, arrival_valid, arrival_class, arrival_source, arrival_seq,
                    departure_valid, departure_class, departure_pointer,
                    departure_next_valid, departure_next_class,
                    window_term, config_write, config_field, config_value,
                    alpha_shift, lossless, hysteresis,
                    header_valid, departure_source, departure_next_source, cap,
                    source_use_read, source_use_address);
            $fwrite(dump_file, " | %h %h %h %0d %h %h %h %h %h %h %h %h %h %0d %0d %h\n",
                    arrival_taken, arrival_admitted, arrival_region, admission_hold,
                    target_valid, target_pointer,
                    xoff, use_reserve, use_pool, use_headroom, pool_total, config_pending,
                    config_effective, config_refused, source_use_valid, source_use_data);
        end
    endtask

    // DIRECTED RESULTS
    // Every directed scenario must reach its boundaries, or the run fails.
    task require;
        input integer count;
        input [8*60-1:0] what;
        begin
            if (count == 0) fail({what, " not reached"});
        end
    endtask

    task report_class;
        input integer index;
        begin
            $display("class %0d at alpha shift %0d: pool admissions %0d, refusals after the reserve %0d, pool limit reached %0d times, reopened %0d times",
                     index, $signed(alpha_shift[4*index +: 4]), class_region[4*index + 1],
                     class_region[4*index + 2] + class_region[4*index + 3],
                     class_cross[16*index + 4 + 2] + class_cross[16*index + 4 + 3],
                     class_cross[16*index + 8 + 1] + class_cross[16*index + 12 + 1]);
            require(class_cross[16*index + 4 + 2] + class_cross[16*index + 4 + 3], "pool limit");
            require(class_cross[16*index + 8 + 1] + class_cross[16*index + 12 + 1], "pool reopened");
        end
    endtask

    task report_directed;
        begin
            case (scenario)
                12: begin
                    $display("picks without a target %0d, decided after the wait %0d", wait_count, waited_decided);
                    require(wait_count, "pick with no target");
                    require(waited_decided, "decision after a target wait");
                end
                4: begin
                    $display("within a burst of one class, decisions in consecutive cycles: reserve to pool %0d, pool to headroom %0d, headroom to drop %0d, pool to drop %0d",
                             burst_cross[1], burst_cross[6], burst_cross[11], burst_cross[7]);
                    require(burst_cross[1], "reserve to pool in a burst");
                    require(burst_cross[6], "pool to headroom in a burst");
                    require(burst_cross[11], "headroom to drop in a burst");
                    require(burst_cross[7], "pool to drop in a burst");
                end
                5: begin
                    report_class(1);
                    report_class(6);
                    report_class(5);
                    report_class(2);
                end
                6: begin
                    $display("decisions with P at zero: reserve %0d, pool %0d, headroom %0d, drop %0d; %0d of them with pool cells held",
                             zero_pool[0], zero_pool[1], zero_pool[2], zero_pool[3], zero_pool_used);
                    require(zero_pool[0], "reserve admission with P at zero");
                    require(zero_pool[2], "headroom admission with P at zero");
                    require(zero_pool[3], "drop with P at zero");
                    require(zero_pool_used, "decision with P at zero under a used pool");
                end
                7: begin
                    $display("decisions of a class with G at zero: reserve %0d, pool %0d, headroom %0d, drop %0d; G fell to zero under reserve use %0d times",
                             zero_reserve[0], zero_reserve[1], zero_reserve[2], zero_reserve[3], reserve_to_pool);
                    require(zero_reserve[1], "pool admission with G at zero");
                    require(zero_reserve[2], "headroom admission with G at zero");
                    require(zero_reserve[3], "drop with G at zero");
                    require(reserve_to_pool, "G falling to zero under reserve use");
                end
                8: begin
                    $display("decisions with a departure of their class: reserve %0d, pool %0d, headroom %0d, drop %0d; %0d into a region full at the start of the cycle",
                             same_departure[0], same_departure[1], same_departure[2], same_departure[3],
                             same_departure_full);
                    require(same_departure[0], "reserve admission beside a departure of its class");
                    require(same_departure[2], "headroom admission beside a departure of its class");
                    require(same_departure_full, "admission into a region full at the cycle start");
                end
                9: begin
                    $display("register writes in a burst of four, by its arrivals decided before: 0: %0d, 1: %0d, 2: %0d, 3: %0d",
                             writes_in_burst[0], writes_in_burst[1], writes_in_burst[2], writes_in_burst[3]);
                    for (s = 0; s < 4; s = s + 1)
                        require(writes_in_burst[s], "write in every cycle of a burst");
                    require(writes_exact, "writes at the least spacing");
                    require(writes_in_hold, "write arriving in a hold");
                    require(holds_close, "holds two cycles apart");
                    require(picks_in_hold, "pick meeting a hold");
                end
                10: begin
                    $display("decisions after another class's pool admission in the cycle before: reserve %0d, pool %0d, headroom %0d, drop %0d; %0d pool refusals caused by it",
                             other_pool_before[0], other_pool_before[1], other_pool_before[2], other_pool_before[3],
                             closed_by_other);
                    require(other_pool_before[1], "pool admission after another class's pool admission");
                    require(other_pool_before[2], "headroom admission after another class's pool admission");
                    require(other_pool_before[3], "drop after another class's pool admission");
                    require(closed_by_other, "pool closed by another class's admission");
                end
                11: begin
                    $display("arrivals shown ahead of the pick in its decision cycle %0d, picked in that cycle %0d",
                             appeared_ahead, appeared_picked);
                    require(appeared_ahead, "arrival shown ahead of the pick");
                    require(appeared_picked, "arrival picked in the cycle it appears");
                end
                25: begin
                    for (s = 4; s < 8; s = s + 1)
                        require(reset_in_hold[s], "core reset in each of hold cycles 4 to 7");
                    for (s = 0; s < 3; s = s + 1)
                        require(reset_with_use[s], "core reset with reserve, pool and headroom use");
                    require(reset_alpha_low, "core reset with a pool factor below 1");
                    require(reset_alpha_high, "core reset with a pool factor above 1");
                    require(reset_G_set * reset_H_set * reset_P_set, "core reset with G, H and P set");
                    require(reset_hyst_set, "core reset with the hysteresis set");
                    if (pending_reset)
                        require(reset_pending_kept, "core reset with a pending rise");
                end
                default: ;
            endcase
        end
    endtask

    // KEPT CONSTANTS, see the declarations above

    function integer kept_field;
        input integer field;
        kept_field = field < 8 ? kept_G[field] : field < 16 ? kept_H[field - 8] : kept_P;
    endfunction

    // a value applied to a field of the bench's copy
    task keep_field;
        input integer field;
        input integer value;
        begin
            if (field < 8) kept_G[field] = value;
            else if (field < 16) kept_H[field - 8] = value;
            else kept_P = value;
        end
    endtask

    // sum(G) + max(P, pool) + sum(max(H[c], h[c])) with one field replaced by a value
    function integer committed_with;
        input integer field;
        input integer value;
        integer index, value_of;
        begin
            committed_with = 0;
            for (index = 0; index < 17; index = index + 1) begin
                value_of = index == field ? value : kept_field(index);
                if (index < 8)
                    committed_with = committed_with + value_of;
                else if (index < 16)
                    committed_with = committed_with + (value_of > h_of(index - 8) ? value_of : h_of(index - 8));
                else
                    committed_with = committed_with + (value_of > pool_total ? value_of : pool_total);
            end
        end
    endfunction

    // the pool factor shift as admission applies it, -7 .. +3
    function integer alpha_clamped;
        input [3:0] shift;
        alpha_clamped = $signed(shift) > 3 ? 3 : $signed(shift) < -7 ? -7 : $signed(shift);
    endfunction

    // called before the edge of every cycle outside a core reset
    task track_constants;
        integer index, own, order, field;
        reg     found;
        begin
            bench_hold = !admission_hold ? 0 : hold_last ? bench_hold + 1 : 1;
            if (config_write) begin
                index = queued[0] ? 1 : 0;
                if (queued[1]) fail("bench: a third register write waiting for a hold");
                queued[index] = 1'b1;
                queued_field[index] = config_field;
                queued_value[index] = config_value;
                queued_at[index] = cycle;
            end
            // a hold applies the write presented in the cycle of its request, two cycles
            // before its first, or one waiting from before
            if (bench_hold == 1) begin
                hold_write = queued[0] && queued_at[0] <= cycle - 2;
                if (hold_write) begin
                    hold_field = queued_field[0];
                    hold_value = queued_value[0];
                    queued[0] = queued[1];
                    queued_field[0] = queued_field[1];
                    queued_value[0] = queued_value[1];
                    queued_at[0] = queued_at[1];
                    queued[1] = 1'b0;
                end
            end
            // end of hold cycle 2: the write is refused on its own values, a fall applies and
            // drops a pending value of its field, a rise becomes pending; the class settings
            // take the values of this cycle
            if (bench_hold == 2) begin
                if (hold_write && hold_field <= 16) begin
                    own = 0;
                    for (index = 0; index < 17; index = index + 1)
                        own = own + (index == hold_field ? hold_value : kept_field(index));
                    if (own <= 3072 && hold_value <= kept_field(hold_field)) begin
                        keep_field(hold_field, hold_value);
                        kept_pending[hold_field] = 1'b0;
                    end else if (own <= 3072) begin
                        kept_pending[hold_field] = 1'b1;
                        kept_pending_value[hold_field] = hold_value;
                    end
                end
                hold_write = 1'b0;
                for (index = 0; index < 8; index = index + 1)
                    kept_alpha[index] = alpha_clamped(alpha_shift[4*index +: 4]);
                kept_hyst = hysteresis;
            end
            // end of hold cycle 5: the first pending rise, G[0] to G[7], P, H[0] to H[7], for
            // which the sum holds with the new value, on the counters frozen in the hold
            if (bench_hold == 5) begin
                found = 1'b0;
                for (order = 0; order < 17; order = order + 1) begin
                    field = order < 8 ? order : order == 8 ? 16 : order - 1;
                    if (!found && kept_pending[field] &&
                        committed_with(field, kept_pending_value[field]) <= 3072) begin
                        found = 1'b1;
                        keep_field(field, kept_pending_value[field]);
                        kept_pending[field] = 1'b0;
                    end
                end
            end
        end
    endtask

    // in the first cycle after a core reset
    task check_reset_state;
        integer index, margin, floor;
        reg     bad;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                margin = (kept_alpha[index] >= 0 ? kept_P * (1 << kept_alpha[index]) : kept_P) - 1;
                floor = kept_hyst < kept_G[index] ? kept_hyst : kept_G[index];
                bad = $signed(state_margin[20*index +: 20]) != margin ||
                      $signed(state_room[13*index +: 13]) != kept_G[index] - 1 ||
                      $signed(state_hyst[13*index +: 13]) != kept_G[index] - floor ||
                      $signed(state_headroom[13*index +: 13]) != kept_H[index] - 1 ||
                      $signed(state_used[13*index +: 13]) != -1;
                if (bad) begin
                    reset_mismatches = reset_mismatches + 1;
                    if (reset_mismatches <= 8)
                        $display("reset %0d class %0d: m-1, G-g-1, G-g-min(hyst,G), H-h-1, h-1 expected %0d %0d %0d %0d -1, state %0d %0d %0d %0d %0d (G %0d H %0d P %0d a %0d hyst %0d)",
                                 resets, index, margin, kept_G[index] - 1, kept_G[index] - floor,
                                 kept_H[index] - 1,
                                 $signed(state_margin[20*index +: 20]), $signed(state_room[13*index +: 13]),
                                 $signed(state_hyst[13*index +: 13]), $signed(state_headroom[13*index +: 13]),
                                 $signed(state_used[13*index +: 13]),
                                 kept_G[index], kept_H[index], kept_P, kept_alpha[index], kept_hyst);
                    fail("class state after a core reset differs from kept constants, empty counters");
                end
                if (g_of(index) != 0 || p_of(index) != 0 || h_of(index) != 0)
                    fail("occupancy counters not empty after a core reset");
                if (G_of(index) != kept_G[index] || H_of(index) != kept_H[index])
                    fail("G or H read back after a core reset differs from the kept value");
            end
            if (pool_total != 0) fail("pool total not empty after a core reset");
            if (config_effective[12*16 +: 12] != kept_P) fail("P read back after a core reset differs from the kept value");
            if (config_pending !== kept_pending) fail("pending bits after a core reset differ from the kept ones");
            reset_checks = reset_checks + 1;
        end
    endtask

    // what a core reset meets, in its first cycle
    task record_reset;
        integer index, met;
        begin
            index = hold_last && bench_hold < 8 ? bench_hold + 1 : 0;
            reset_in_hold[index] = reset_in_hold[index] + 1;
            if (use_reserve != 96'd0) reset_with_use[0] = reset_with_use[0] + 1;
            if (use_pool != 96'd0) reset_with_use[1] = reset_with_use[1] + 1;
            if (use_headroom != 96'd0) reset_with_use[2] = reset_with_use[2] + 1;
            met = 0;
            for (index = 0; index < 8; index = index + 1) begin
                if (kept_alpha[index] < 0) met = met | 1;
                if (kept_alpha[index] > 0) met = met | 2;
                if (kept_G[index] != 64) met = met | 4;
                if (kept_H[index] != (index >= 4 ? 40 : 0)) met = met | 8;
            end
            if (met & 1) reset_alpha_low = reset_alpha_low + 1;
            if (met & 2) reset_alpha_high = reset_alpha_high + 1;
            if (met & 4) reset_G_set = reset_G_set + 1;
            if (met & 8) reset_H_set = reset_H_set + 1;
            if (kept_P != 2400) reset_P_set = reset_P_set + 1;
            if (kept_hyst != 8) reset_hyst_set = reset_hyst_set + 1;
            if (kept_pending != 17'd0) reset_pending_kept = reset_pending_kept + 1;
            // the reset drops a hold requested or under way with its write, and a write waiting
            queued[0] = 1'b0;
            queued[1] = 1'b0;
            hold_write = 1'b0;
            bench_hold = 0;
        end
    endtask

    // CORE RESET
    // The unit and the class queues lose every cell, and the planes go through their
    // handshake, so no header, arrival or departure is shown until the reset ends. The model
    // starts a new core at the mark in the dump.
    task core_reset;
        begin
            rst = 1'b1;
            arrival_valid = 4'd0;
            header_valid = 4'd0;
            departure_valid = 1'b0;
            departure_next_valid = 1'b0;
            config_write = 1'b0;
            source_use_read = 1'b0;
            record_reset;
            r_side = $random(side_seed);
            if (reset_length > 0 && reset_length < 3)
                reset_short = reset_short + 1;
            repeat (reset_length > 0 ? reset_length : 3 + r_side[1:0]) @(posedge clk);
            #1 rst = 1'b0;
            resets = resets + 1;
            check_reset_state;
            if (dump) $fwrite(dump_file, "reset %0d\n", cycle);

            for (s = 0; s < 4096; s = s + 1) begin
                in_use[s] = 1'b0;
                leaving[s] = 1'b0;
            end
            for (s = 0; s < 256; s = s + 1)
                held[s] = 0;
            for (s = 0; s < 8; s = s + 1)
                stored_by_class[s] = 0;
            stored = 0;
            departed_last = -1;
            taken_last = 4'd0;
            valid_last = 4'd0;
            header_last = 4'd0;
            hold_last = 1'b0;
            block_last = 1'b0;
            priority_pointer = 2'd0;
            picked_now = -1;
            read_asked_at = -1;
            next_read_at = cycle;
            pool_class_last = -1;
            burst_active = 1'b0;
            for (s = 0; s < 4; s = s + 1) begin
                presented_at[s] = -1;
                last_take[s] = -100;
                waits_met[s] = 0;
                holds_met[s] = 0;
                late_clear[s] = 1'b0;
                late_held[s] = 1'b0;
                next_cell(s, cycle);
            end
            reset_ended = 1'b1;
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
        if ($value$plusargs("capshift=%d", cap_shift)) ;
        if ($value$plusargs("resetlen=%d", reset_length)) ;
        if ($value$plusargs("pendingreset=%d", pending_reset)) ;
        least_lead = HEADER_LEAD;
        if ($value$plusargs("lead=%d", least_lead)) ;
        random_run = scenario == 0 || scenario == 13 || scenario == 14 || scenario == 15 || scenario == 22;
        burst_run = scenario >= 4 && scenario <= 12;
        directed = scenario >= 4 && !random_run;
        side_seed = 32'h5EED_0000 ^ (seed * 7919);
        case (scenario)
            13: begin source_count = 6; heavy_percent = 25; end
            14: begin source_count = 4; heavy_percent = 40; end
            15: begin source_count = 5; heavy_percent = 30; cap_per_mille = 30; end
            16, 17: heavy_percent = 100;
            19, 20: begin source_count = 4; heavy_percent = 70; end
            21: begin source_count = 6; heavy_percent = 60; reset_period = 1000;
                      cap = 32'h00F0_0F00; end
            22: begin source_count = 32; heavy_percent = 80; cap_per_mille = 20; end
            24: reset_period = 800;
            25: begin
                // pool factors on both sides of 1 and a hysteresis apart from the default,
                // applied in the first hold
                alpha_shift = {4'hE, 4'd2, 4'hF, 4'hD, 4'h9, 4'd3, 4'hE, 4'd1};   // classes 7 to 0
                hysteresis = 8'd12;
            end
            default: ;
        endcase
        if (cap_shift >= 0)
            cap = {8{1'b1, cap_shift[2:0]}};
        if ($value$plusargs("sources=%d", source_count)) ;
        if ($value$plusargs("heavy=%d", heavy_percent)) ;
        if ($value$plusargs("caps=%d", cap_per_mille)) ;
        if (random_run) begin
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
            stored_source[s] = 5'd0;
        end
        for (s = 0; s < 256; s = s + 1)
            held[s] = 0;
        for (s = 0; s < 4; s = s + 1) begin
            region_count[s] = 0;
            class_shown[s] = 3'd0;
            source_shown[s] = 5'd0;
            risen_at[s] = -100;
        end
        for (s = 0; s < 8; s = s + 1) begin
            kept_G[s] = 64;
            kept_H[s] = s >= 4 ? 40 : 0;
            kept_alpha[s] = 0;
        end
        for (s = 0; s < 9; s = s + 1)
            reset_in_hold[s] = 0;
        for (s = 0; s < 3; s = s + 1)
            reset_with_use[s] = 0;
        queued[0] = 1'b0;
        queued[1] = 1'b0;
        for (s = 0; s < 8; s = s + 1) begin
            stored_by_class[s] = 0;
            last_region[s] = -1;
            previous_G[s] = 64;
            previous_g[s] = 0;
        end
        for (s = 0; s < 4; s = s + 1) begin
            waits_met[s] = 0;
            holds_met[s] = 0;
            stagger_at[s] = -1;
            other_pool_before[s] = 0;
            presented_at[s] = -1;
            last_take[s] = -100;
            writes_in_burst[s] = 0;
            zero_pool[s] = 0;
            zero_reserve[s] = 0;
            same_departure[s] = 0;
        end
        for (s = 0; s < 128; s = s + 1) begin
            if (s < 16) burst_cross[s] = 0;
            if (s < 32) class_region[s] = 0;
            class_cross[s] = 0;
        end
        if (scenario >= 4)
            round_length = scenario == 4 ? 480 : scenario == 5 ? 2400 : scenario == 8 ? 700 :
                           scenario == 9 ? 18 * WRITE_GAP : scenario == 11 ? 1000 : scenario == 12 ? 32'h7FFF_FFFF :
                           scenario == 16 ? 2000 : scenario == 17 ? 1500 : scenario == 18 ? 2600 :
                           scenario == 19 ? 1800 : scenario == 20 ? 1600 : scenario == 24 ? reset_period : scenario == 25 ? 4 * WRITE_GAP :
                           scenario == 21 || scenario == 23 ? 32'h7FFF_FFFF : 1200;
        for (s = 0; s < 4; s = s + 1)
            next_cell(s, 1 + s);

        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        keep_rst = 1'b0;
        alpha_last = alpha_shift;
        lossless_last = lossless;
        hysteresis_last = hysteresis;
        cap_last = cap;
        next_inputs;

        while (cycle < cycles || (stored != 0 && cycle < cycles + 4000) || (drain_wait < 12 && cycle < cycles + 4012)) begin
            if (cycle == cycles) draining = 1'b1;
            if (draining && stored == 0) drain_wait = drain_wait + 1;
            // a stretch without departures and with the widest pool share lets
            // the buffer fill to the brim, so targets run out
            stall_departures = scenario == 1 ? (cycle % 5000) >= 200 && (cycle % 5000) < 3000 :
                               (cycle % 1500) >= 600 && (cycle % 1500) < 700;
            #1;
            check_state;
            check_decisions;
            track_decisions;
            track_constants;
            if (dump) dump_cycle;
            taken_last = arrival_taken;
            hold_last = admission_hold;
            block_last = departure_block;
            for (pl = 0; pl < 4; pl = pl + 1) begin
                class_shown[pl] = arrival_class[3*pl +: 3];
                source_shown[pl] = arrival_source[5*pl +: 5];
            end
            header_last = header_valid;
            @(posedge clk);
            // account the decisions of the cycle that just ended
            for (pl = 0; pl < 4; pl = pl + 1) begin
                if (arrival_admitted[pl]) begin
                    pointer = target_pointer[12*pl +: 12];
                    in_use[pointer] = 1'b1;
                    stored_class[pointer] = arrival_class[3*pl +: 3];
                    stored_source[pointer] = arrival_source[5*pl +: 5];
                    held[{arrival_source[5*pl +: 5], arrival_class[3*pl +: 3]}] =
                        held[{arrival_source[5*pl +: 5], arrival_class[3*pl +: 3]}] + 1;
                    stored = stored + 1;
                    stored_by_class[arrival_class[3*pl +: 3]] = stored_by_class[arrival_class[3*pl +: 3]] + 1;
                    admitted_count = admitted_count + 1;
                    region_count[arrival_region[2*pl +: 2]] = region_count[arrival_region[2*pl +: 2]] + 1;
                end else if (arrival_taken[pl]) begin
                    dropped_count = dropped_count + 1;
                    region_count[3] = region_count[3] + 1;
                end
            end
            departed_last = departure_valid ? departure_class : -1;
            if (departure_valid) begin
                in_use[departure_pointer] = 1'b0;
                leaving[departure_pointer] = 1'b0;
                stored = stored - 1;
                stored_by_class[departure_class] = stored_by_class[departure_class] - 1;
                held[{departure_source, departure_class}] = held[{departure_source, departure_class}] - 1;
                if (held[{departure_source, departure_class}] < 0)
                    fail("departure of a source and class that holds no cell");
                departed_count = departed_count + 1;
            end
            if (xoff != 8'd0) xoff_cycles = xoff_cycles + 1;
            if (config_refused) refused_count = refused_count + 1;
            if (config_pending != 17'd0) pending_cycles = pending_cycles + 1;
            if (dut.configuration.hold_count == 4'd1) holds = holds + 1;
            cycle = cycle + 1;
            priority_pointer = priority_pointer + 2'd1;
            picked_now = picked_next;
            #1;
            if (reset_period > 0 && !draining && cycle % reset_period == 0)
                core_reset;
            else if (cycle == hold_reset_at && !draining)
                core_reset;
            next_inputs;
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

        $display("cycles %0d admitted %0d (reserve %0d pool %0d headroom %0d) dropped %0d target waits %0d deferred %0d holds %0d departed %0d",
                 cycle, admitted_count, region_count[0], region_count[1], region_count[2],
                 dropped_count, wait_count, deferred_count, hold_count, departed_count);
        $display("xoff cycles %0d, admission holds %0d, refused writes %0d, cycles with a pending rise %0d",
                 xoff_cycles, holds, refused_count, pending_cycles);
        $display("longest time to decision %0d cycles without holds and waits, %0d with holds (target waits not counted), %0d arrivals late, bursts of four %0d (%0d of one class)",
                 longest_clear, longest_held, late_count, bursts, bursts_one_class);
        $display("picks meeting a hold %0d, decisions after a target wait %0d, arrivals shown ahead of the pick %0d (%0d picked at once), writes %0d cycles apart %0d, writes in a hold %0d, holds two cycles apart %0d",
                 picks_in_hold, waited_decided, appeared_ahead, appeared_picked, WRITE_GAP, writes_exact,
                 writes_in_hold, holds_close);
        $display("headers: cells led by exactly %0d cycles %0d, by more %0d, stale headers redrawn %0d; picks and decisions with the count ready %0d; host reads %0d (%0d at the least spacing); cap changes %0d, core resets %0d",
                 HEADER_LEAD, leads_exact, leads_longer, redraws, ready_checked, reads, reads_exact,
                 cap_changes, resets);
        if (resets > 0 || reset_period > 0 || scenario == 25)
            $display("core reset checks %0d of %0d resets (8 classes each, %0d classes differed); first reset cycle in hold cycle 4: %0d, 5: %0d, 6: %0d, 7: %0d, elsewhere %0d; resets with reserve use %0d, pool use %0d, headroom use %0d; with a below 0 %0d, above 0 %0d, G set %0d, H set %0d, P set %0d, hyst set %0d, a pending rise %0d; resets shorter than three cycles %0d",
                     reset_checks, resets, reset_mismatches, reset_in_hold[4], reset_in_hold[5], reset_in_hold[6],
                     reset_in_hold[7], reset_in_hold[0] + reset_in_hold[1] + reset_in_hold[2] + reset_in_hold[3] +
                     reset_in_hold[8], reset_with_use[0], reset_with_use[1], reset_with_use[2],
                     reset_alpha_low, reset_alpha_high, reset_G_set, reset_H_set, reset_P_set, reset_hyst_set,
                     reset_pending_kept, reset_short);
        if ((resets > 0 || reset_period > 0 || scenario == 25) && reset_checks == 0)
            fail("scenario with core resets made no check of the class state after a reset");
        if (reset_checks != resets) fail("core reset without a check of the class state");
        // a burst waits for its slowest plane, so its headers lead by more
        if (!burst_run)
            require(leads_exact, "cell led by its header by exactly eight cycles");
        require(leads_longer, "cell led by its header by more than eight cycles");
        require(reads, "host read");
        report_directed;
        if (dump) $fclose(dump_file);
        if (errors == 0) $display("PASS tb_admit seed %0d", first_seed);
        else $display("FAIL tb_admit seed %0d: %0d errors", first_seed, errors);
        $finish;
    end

endmodule
