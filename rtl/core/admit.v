`default_nettype none
// Admission of up to four arrivals a cycle against per-class reserve, pool and headroom, with the pause level.
module admit (
    input  wire             clk,
    input  wire             rst,

    // arrivals, one per plane; the class stays on its port from eight cycles before the cell
    input  wire [3:0]       arrival_valid,
    input  wire [19:0]      arrival_source,     // plane p: [5p+4:5p]
    input  wire [11:0]      arrival_class,      // plane p: [3p+2:3p]
    input  wire [63:0]      arrival_seq,        // plane p: [16p+15:16p]
    output reg  [3:0]       arrival_taken,
    output reg  [3:0]       arrival_admitted,
    output reg  [7:0]       arrival_region,     // plane p: [2p+1:2p], 0 reserve 1 pool 2 headroom 3 drop
    output wire             admission_hold,     // no arrival is decided in this cycle

    // departures: the one applied in this cycle, and the one the class queues register at its end
    input  wire             departure_valid,
    input  wire [2:0]       departure_class,
    input  wire [11:0]      departure_pointer,
    input  wire             departure_next_valid,
    input  wire [2:0]       departure_next_class,
    output reg              departure_block,    // the class queues register no departure

    // targets
    output wire [3:0]       target_valid,
    output wire [47:0]      target_pointer,     // plane p: [12p+11:12p]

    // bank writes
    output wire [5:0]       bank_write,
    output wire [11:0]      bank_plane,         // bank b: [2b+1:2b]
    output wire [53:0]      bank_address,       // bank b: [9b+8:9b]

    // reorder events
    output reg  [3:0]       event_valid,
    output reg  [4*39-1:0]  event_data,         // {hole, plane, pointer, class, source, seq}

    // pause
    input  wire [7:0]       window_term,
    output reg  [7:0]       xoff,

    // configuration
    input  wire [7:0]       lossless,
    input  wire [31:0]      alpha_shift,        // class c: [4c+3:4c], signed
    input  wire [7:0]       hysteresis,
    input  wire             config_write,
    input  wire [4:0]       config_field,       // 0..7 G[c], 8..15 H[c], 16 P
    input  wire [11:0]      config_value,
    output wire [16:0]      config_pending,
    output wire             config_refused,
    output wire [17*12-1:0] config_effective,

    // occupancy and drops
    output wire [8*12-1:0]  use_reserve,
    output wire [8*12-1:0]  use_pool,
    output wire [8*12-1:0]  use_headroom,
    output wire [11:0]      pool_total,
    output reg  [3:0]       drop_valid,
    output reg  [3:0]       drop_lossless,
    output wire [59:0]      free_count          // bank b: [10b+9:10b]
);

    localparam [1:0] RESERVE = 2'd0;
    localparam [1:0] POOL = 2'd1;
    localparam [1:0] HEADROOM = 2'd2;
    localparam [1:0] DROP = 2'd3;

    integer c, k, j, i, n, a, y;

    // SMALL COUNTS
    // Late counts are built from the decision bits with logic only. A code holds a count
    // of -1..4 as 0..5.
    function [2:0] ones;
        input [3:0] bits;
        begin
            ones[0] = ^bits;
            ones[1] = (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ ((bits[0] ^ bits[1]) & (bits[2] ^ bits[3]));
            ones[2] = &bits;
        end
    endfunction

    function [2:0] code_of;
        input [2:0] count;
        input       depart;
        begin
            case ({count, depart})
                4'b000_1: code_of = 3'd0;
                4'b000_0, 4'b001_1: code_of = 3'd1;
                4'b001_0, 4'b010_1: code_of = 3'd2;
                4'b010_0, 4'b011_1: code_of = 3'd3;
                4'b011_0, 4'b100_1: code_of = 3'd4;
                default: code_of = 3'd5;
            endcase
        end
    endfunction

    // signed value > k for k -1..8, in logic rather than a carry chain
    function above;
        input [12:0]  value;
        input integer limit;
        reg   [15:0]  greater;
        begin
            greater = 16'hFFFF << (limit + 1);
            above = !value[12] && (|value[11:4] || greater[value[3:0]]);
        end
    endfunction

    // count of -1..4 as a signed 4-bit step: plus for a code, minus for a negated code
    function [3:0] step_of;
        input [2:0] code;
        input       negate;
        reg   [3:0] plain;
        begin
            case (code)
                3'd0: plain = 4'b1111;
                3'd1: plain = 4'd0;
                3'd2: plain = 4'd1;
                3'd3: plain = 4'd2;
                3'd4: plain = 4'd3;
                default: plain = 4'd4;
            endcase
            step_of = negate ? 4'd0 - plain : plain;
        end
    endfunction

    // CONFIGURATION AND COUNTERS
    wire [3:0]       hold_count;
    wire             hold_start;
    wire             rebuild;
    wire [8*12-1:0]  reserve_size, headroom_size;
    wire [11:0]      pool_size;
    wire [7:0]       own_large, lossless_applied;
    wire [23:0]      shift;
    wire [8*20-1:0]  rebuild_margin, rebuild_margin_hyst;
    wire [8*13-1:0]  rebuild_room, rebuild_room_hyst, rebuild_headroom;
    reg  [23:0]      reserve_step, pool_step, headroom_step;
    reg  [2:0]       pool_total_step;
    reg  [7:0]       depart_reserve, depart_pool_class;

    admit_config configuration (
        .clk(clk),
        .rst(rst),
        .config_write(config_write),
        .config_field(config_field),
        .config_value(config_value),
        .alpha_shift(alpha_shift),
        .lossless(lossless),
        .hysteresis(hysteresis),
        .reserve_step(reserve_step),
        .pool_step(pool_step),
        .headroom_step(headroom_step),
        .pool_total_step(pool_total_step),
        .depart_reserve(depart_reserve),
        .depart_pool(depart_pool_class),
        .hold_count(hold_count),
        .hold_start(hold_start),
        .rebuild(rebuild),
        .reserve_size(reserve_size),
        .headroom_size(headroom_size),
        .pool_size(pool_size),
        .own_large(own_large),
        .shift(shift),
        .lossless_applied(lossless_applied),
        .use_reserve(use_reserve),
        .use_pool(use_pool),
        .use_headroom(use_headroom),
        .pool_total(pool_total),
        .rebuild_margin(rebuild_margin),
        .rebuild_margin_hyst(rebuild_margin_hyst),
        .rebuild_room(rebuild_room),
        .rebuild_room_hyst(rebuild_room_hyst),
        .rebuild_headroom(rebuild_headroom),
        .pending(config_pending),
        .refused(config_refused)
    );

    wire hold = hold_count != 4'd0;
    wire hold_next = hold_start || (hold && hold_count != 4'd8);
    assign admission_hold = hold;

    always @(posedge clk)
        departure_block <= !rst && hold_next;

    genvar field;
    generate
        for (field = 0; field < 8; field = field + 1) begin : effective
            assign config_effective[12*field +: 12] = reserve_size[12*field +: 12];
            assign config_effective[12*(8+field) +: 12] = headroom_size[12*field +: 12];
        end
    endgenerate
    assign config_effective[12*16 +: 12] = pool_size;

    // SLOTS
    // Slot k of a cycle is plane first_plane + k. Everything a slot reads is registered in
    // the cycle before, selected by the class the plane presents, which its port shows a
    // cycle ahead.
    reg  [1:0]  first_plane;
    reg  [2:0]  slot_class [0:3];
    reg  [3:0]  slot_match [0:3];            // bit j: slot j < k is of the same class
    reg  [3:0]  slot_lossless;
    reg  [15:0] pool_ready [0:3];            // indexed by arrival_valid: has a target and no reserve room
    reg  [15:0] reserve_table [0:3];         // indexed by arrival_valid: reserve room
    reg  [3:0]  slot_pool [0:3];             // charged pool test after 0..3 earlier pool admissions
    reg  [8:0]  headroom_grid [0:3];         // last cycle's headroom room > i, i -1..7
    reg  [2:0]  count_headroom [0:3];        // last cycle's headroom steps of the slot's class
    reg  [1:0]  slot_plane [0:3];
    reg  [3:0]  slot_valid;                  // arrival presented
    reg  [3:0]  slot_enable;                 // not a hold cycle, one copy a slot
    reg  [3:0]  slot_target;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            slot_plane[k] = first_plane + k[1:0];
            slot_valid[k] = arrival_valid[slot_plane[k]];
            slot_target[k] = target_valid[slot_plane[k]];
        end
    end

    // POOL BITS OF THE CYCLE
    // Bit i of slot k is the pool test after the earlier slots set in i reached it, charged
    // one step each whether they passed or not, so no slot waits for another's pool test.
    reg  [7:0]  pool_bits [0:3];
    // verilator lint_off UNUSEDSIGNAL
    reg  [2:0]  all_before;                  // at most 3 for slot 3
    // verilator lint_on UNUSEDSIGNAL

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            pool_bits[k] = 8'd0;
            for (i = 0; i < (1 << k); i = i + 1) begin
                all_before = ones(i[3:0]);
                pool_bits[k][i] = slot_pool[k][all_before[1:0]];
            end
        end
    end

    // DECISIONS
    reg  [3:0]  ready, reserved, pool_pass, pool_admit, valid, headroom_pass;
    reg  [3:0]  admitted, dropped, waited_now;
    reg  [1:0]  region [0:3];
    reg  [2:0]  failed_before;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            ready[k] = pool_ready[k][arrival_valid] && slot_enable[k];
            reserved[k] = reserve_table[k][arrival_valid];
            valid[k] = slot_valid[k] && slot_target[k] && slot_enable[k];
        end
        pool_pass[0] = pool_bits[0][0];
        pool_pass[1] = pool_bits[1][{2'b00, ready[0]}];
        pool_pass[2] = pool_bits[2][{1'b0, ready[1:0]}];
        pool_pass[3] = pool_bits[3][ready[2:0]];
        pool_admit = ready & pool_pass;

        // headroom: the class's earlier arrivals that failed reserve and pool
        for (k = 0; k < 4; k = k + 1) begin
            failed_before = ones(slot_match[k] & valid & ~reserved & ~pool_admit);
            headroom_pass[k] = 1'b0;
            for (n = 0; n < 4; n = n + 1)
                for (y = 0; y < 6; y = y + 1)
                    if (failed_before == n[2:0] && count_headroom[k] == y[2:0] && n + y < 9)
                        headroom_pass[k] = headroom_grid[k][n + y];
            headroom_pass[k] = headroom_pass[k] && slot_lossless[k];

            region[k] = reserved[k] ? RESERVE : pool_pass[k] ? POOL : headroom_pass[k] ? HEADROOM : DROP;
            admitted[k] = valid[k] && region[k] != DROP;
            dropped[k] = slot_valid[k] && slot_enable[k] && region[k] == DROP;
            waited_now[k] = slot_valid[k] && slot_enable[k] && !slot_target[k] && region[k] != DROP;
        end
    end

    // plane view
    always @* begin
        arrival_taken = 4'd0;
        arrival_admitted = 4'd0;
        arrival_region = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            arrival_taken[slot_plane[k]] = admitted[k] || dropped[k];
            arrival_admitted[slot_plane[k]] = admitted[k];
            arrival_region[2*slot_plane[k] +: 2] = region[k];
        end
    end

    // DEPARTURE REGION
    // The departure registered at the end of this cycle leaves headroom, pool or reserve by
    // the counters at the start of this cycle less this cycle's departure.
    wire        depart_valid = departure_valid;   // this cycle's departure, registered last cycle
    wire [2:0]  depart_class = departure_class;
    reg  [1:0]  depart_region;
    reg  [7:0]  headroom_one, headroom_two, pool_one, pool_two;   // counters at least 1, 2
    reg  [1:0]  next_region;
    reg         same_class;

    always @* begin
        same_class = depart_valid && depart_class == departure_next_class;
        if (same_class && depart_region == HEADROOM ? headroom_two[departure_next_class] :
                                                      headroom_one[departure_next_class])
            next_region = HEADROOM;
        else if (same_class && depart_region == POOL ? pool_two[departure_next_class] :
                                                       pool_one[departure_next_class])
            next_region = POOL;
        else
            next_region = RESERVE;
    end

    wire depart_next_pool = departure_next_valid && next_region == POOL;

    always @(posedge clk)
        depart_region <= next_region;

    // PER-CLASS STATE
    reg  signed [12:0] room [0:7];            // G - g after this cycle's departure
    reg  signed [12:0] room_hyst [0:7];       // room - min(hyst, G)
    reg  [12:0] headroom_base [0:7];          // H - h at the start of the last cycle, after its departure
    reg  [3:0]  headroom_code [0:7];          // and its signed change to this cycle
    reg  signed [12:0] headroom_room [0:7];
    reg  [7:0]  own_slot [0:3];               // own_slot[k][c]: slot k is of class c
    wire [7:0]  above_charge [0:7];           // charged pool test after j more admissions, j 0..7
    wire [14:0] pause_zero [0:7];             // exact margin after the cycle > 0, by the cycle's counts
    wire [14:0] pause_hyst [0:7];             // and > T

    always @* begin
        for (c = 0; c < 8; c = c + 1)
            headroom_room[c] = headroom_base[c] + {{9{headroom_code[c][3]}}, headroom_code[c]};
        for (k = 0; k < 4; k = k + 1)
            for (c = 0; c < 8; c = c + 1)
                own_slot[k][c] = slot_class[k] == c[2:0];
    end

    // COUNTS OF THE CYCLE
    reg  [3:0]  class_slots [0:7];           // slots of class c
    reg  [2:0]  reserve_count [0:7];         // reserve admissions
    reg  [2:0]  pool_count [0:7];            // pool admissions
    reg  [2:0]  failed_count [0:7];          // with a target, neither reserve nor pool
    reg  [2:0]  headroom_count [0:7];        // headroom admissions
    reg  [2:0]  all_pool;
    reg  [2:0]  headroom_clamp [0:7];        // headroom room clamped to 0..4
    reg  [3:0]  headroom_free [0:7];        // headroom room > i, from the base and its code without an adder

    // min(a, b) of two counts 0..4, as a table
    function [2:0] smaller;
        input [2:0] first;
        input [2:0] second;
        integer f, s;
        begin
            smaller = 3'd0;
            for (f = 0; f < 5; f = f + 1)
                for (s = 0; s < 5; s = s + 1)
                    if (first == f[2:0] && second == s[2:0])
                        smaller = f < s ? f[2:0] : s[2:0];
        end
    endfunction

    always @* begin
        all_pool = ones(pool_admit);
        for (c = 0; c < 8; c = c + 1) begin
            for (k = 0; k < 4; k = k + 1)
                class_slots[c][k] = own_slot[k][c];
            for (i = 0; i < 4; i = i + 1) begin
                headroom_free[c][i] = 1'b0;
                for (y = -4; y < 2; y = y + 1)
                    if (headroom_code[c] == y[3:0])
                        headroom_free[c][i] = above(headroom_base[c], i - y);
            end
            headroom_clamp[c] = !headroom_free[c][0] ? 3'd0 : !headroom_free[c][1] ? 3'd1 :
                                !headroom_free[c][2] ? 3'd2 : !headroom_free[c][3] ? 3'd3 : 3'd4;
            reserve_count[c] = ones(valid & reserved & class_slots[c]);
            pool_count[c] = ones(pool_admit & class_slots[c]);
            failed_count[c] = ones(valid & ~reserved & ~pool_admit & class_slots[c]);
            headroom_count[c] = lossless_applied[c] ? smaller(headroom_clamp[c], failed_count[c]) : 3'd0;
        end
    end

    // counter steps: the cycle's admissions less its departure
    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            reserve_step[3*c +: 3] = code_of(reserve_count[c], depart_valid && depart_class == c[2:0] && depart_region == RESERVE);
            pool_step[3*c +: 3] = code_of(pool_count[c], depart_valid && depart_class == c[2:0] && depart_region == POOL);
            headroom_step[3*c +: 3] = code_of(headroom_count[c],
                                              depart_valid && depart_class == c[2:0] && depart_region == HEADROOM);
        end
        pool_total_step = code_of(all_pool, depart_valid && depart_region == POOL);
        for (c = 0; c < 8; c = c + 1) begin
            depart_reserve[c] = depart_valid && depart_class == c[2:0] && depart_region == RESERVE;
            depart_pool_class[c] = depart_valid && depart_class == c[2:0] && depart_region == POOL;
        end
    end

    // MARGINS
    genvar class_index;
    generate
        for (class_index = 0; class_index < 8; class_index = class_index + 1) begin : margin
            admit_margin pool_margin (
                .clk(clk),
                .rst(rst),
                .own_large(own_large[class_index]),
                .shift(shift[3*class_index +: 3]),
                .load(rebuild),
                .load_margin(rebuild_margin[20*class_index +: 20]),
                .load_margin_hyst(rebuild_margin_hyst[20*class_index +: 20]),
                .pool_admit(pool_admit),
                .own_slot({own_slot[3][class_index], own_slot[2][class_index],
                           own_slot[1][class_index], own_slot[0][class_index]}),
                .depart_pool(depart_next_pool),
                .depart_own(depart_next_pool && departure_next_class == class_index),
                .above_charge(above_charge[class_index]),
                .pause_zero(pause_zero[class_index]),
                .pause_hyst(pause_hyst[class_index])
            );
        end
    endgenerate

    // ROOM AND FLAGS FOR THE NEXT CYCLE
    wire [11:0] use_h [0:7];
    wire [11:0] use_p [0:7];
    reg  [8:0]  room_above [0:7];             // room > i, i -1..7
    reg  [8:0]  headroom_above [0:7];
    reg  [2:0]  headroom_change [0:7];        // headroom admissions less the next departure, as a code
    reg  [3:0]  headroom_code_next [0:7];
    reg  [3:0]  room_change [0:7];            // next departure less reserve admissions, signed
    reg  [3:0]  h_at_least [0:7];             // h >= 0..3 at the start of the cycle
    reg  [3:0]  p_at_least [0:7];
    reg  [7:0]  headroom_one_next, headroom_two_next, pool_one_next, pool_two_next;
    reg  [2:0]  h_step, p_step;

    generate
        for (class_index = 0; class_index < 8; class_index = class_index + 1) begin : counts
            assign use_h[class_index] = use_headroom[12*class_index +: 12];
            assign use_p[class_index] = use_pool[12*class_index +: 12];
        end
    endgenerate

    // does a counter at least k, 0..3, plus a step code 0..5 reach at least m
    function reaches;
        input [3:0] at_least;
        input [2:0] step;
        input integer m;
        integer need;
        begin
            need = m - ({29'd0, step} - 1);
            reaches = need <= 0 ? 1'b1 : need > 3 ? 1'b0 : at_least[need];
        end
    endfunction

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            for (i = 0; i < 9; i = i + 1) begin
                room_above[c][i] = above(room[c], i - 1);
                headroom_above[c][i] = above(headroom_room[c], i - 1);
            end
            for (i = 0; i < 4; i = i + 1) begin
                h_at_least[c][i] = above({1'b0, use_h[c]}, i - 1);
                p_at_least[c][i] = above({1'b0, use_p[c]}, i - 1);
            end
            h_step = headroom_step[3*c +: 3];
            p_step = pool_step[3*c +: 3];
            headroom_one_next[c] = 1'b0;
            headroom_two_next[c] = 1'b0;
            pool_one_next[c] = 1'b0;
            pool_two_next[c] = 1'b0;
            for (n = 0; n < 6; n = n + 1) begin
                if (h_step == n[2:0]) begin
                    headroom_one_next[c] = reaches(h_at_least[c], n[2:0], 1);
                    headroom_two_next[c] = reaches(h_at_least[c], n[2:0], 2);
                end
                if (p_step == n[2:0]) begin
                    pool_one_next[c] = reaches(p_at_least[c], n[2:0], 1);
                    pool_two_next[c] = reaches(p_at_least[c], n[2:0], 2);
                end
            end
            headroom_change[c] = code_of(headroom_count[c],
                                         departure_next_valid && departure_next_class == c[2:0] && next_region == HEADROOM);
            headroom_code_next[c] = step_of(headroom_change[c], 1'b1);
            room_change[c] = step_of(code_of(reserve_count[c],
                                             departure_next_valid && departure_next_class == c[2:0] && next_region == RESERVE),
                                     1'b1);
        end
    end

    always @(posedge clk) begin : registers_1
        integer cc;
        if (rst) begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                room[cc] <= 13'sd64;
                room_hyst[cc] <= 13'sd56;
                headroom_base[cc] <= cc >= 4 ? 13'd40 : 13'd0;
                headroom_code[cc] <= 4'd0;
            end
            headroom_one <= 8'd0;
            headroom_two <= 8'd0;
            pool_one <= 8'd0;
            pool_two <= 8'd0;
        end else begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                if (rebuild) begin
                    room[cc] <= rebuild_room[13*cc +: 13];
                    room_hyst[cc] <= rebuild_room_hyst[13*cc +: 13];
                    headroom_base[cc] <= rebuild_headroom[13*cc +: 13];
                    headroom_code[cc] <= 4'd0;
                end else begin
                    room[cc] <= room[cc] + {{9{room_change[cc][3]}}, room_change[cc]};
                    room_hyst[cc] <= room_hyst[cc] + {{9{room_change[cc][3]}}, room_change[cc]};
                    headroom_base[cc] <= headroom_room[cc];
                    headroom_code[cc] <= headroom_code_next[cc];
                end
            end
            headroom_one <= headroom_one_next;
            headroom_two <= headroom_two_next;
            pool_one <= pool_one_next;
            pool_two <= pool_two_next;
        end
    end

    // PAUSE
    // The pool terms read the exact margin after the cycle, selected by the cycle's pool
    // admissions of all classes and of the class.
    reg  [7:0]  xoff_next;
    reg         headroom_after, room_full, room_clear, above_zero, above_hyst, set_term, clear_term;

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            room_full = 1'b0;
            room_clear = 1'b0;
            above_zero = 1'b0;
            above_hyst = 1'b0;
            for (n = 0; n < 5; n = n + 1)
                if (reserve_count[c] == n[2:0]) begin
                    room_full = !above(room[c], n);
                    room_clear = above(room_hyst[c], n - 1);
                end
            for (n = 0; n < 5; n = n + 1)
                for (y = 0; y <= n; y = y + 1)
                    if (all_pool == n[2:0] && pool_count[c] == y[2:0]) begin
                        above_zero = pause_zero[c][n*(n+1)/2 + y];
                        above_hyst = pause_hyst[c][n*(n+1)/2 + y];
                    end
            headroom_after = (depart_valid && depart_class == c[2:0] && depart_region == HEADROOM ?
                              headroom_two[c] : headroom_one[c]) || headroom_count[c] != 3'd0;
            set_term = headroom_after || (room_full && !above_zero) || window_term[c];
            clear_term = !headroom_after && (room_clear || above_hyst) && !window_term[c];
            xoff_next[c] = lossless_applied[c] && (set_term || (xoff[c] && !clear_term));
            if (hold && hold_count != 4'd8)
                xoff_next[c] = xoff[c] || (window_term[c] && lossless_applied[c]);
        end
    end

    always @(posedge clk)
        if (rst)
            xoff <= 8'd0;
        else
            xoff <= xoff_next;

    // TARGETS
    reg  [3:0]  waited;                       // waited for a target in the last cycle
    reg  [3:0]  plane_admitted, plane_waited;
    reg         freed_valid;
    reg  [11:0] freed_pointer;
    wire [3:0]  target_valid_early;

    always @* begin
        plane_admitted = 4'd0;
        plane_waited = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            plane_admitted[slot_plane[k]] = admitted[k];
            plane_waited[slot_plane[k]] = waited_now[k];
        end
    end

    admit_targets targets (
        .clk(clk),
        .rst(rst),
        .arrival_valid(arrival_valid),
        .waited(waited),
        .used(plane_admitted),
        .freed_valid(freed_valid),
        .freed_pointer(freed_pointer),
        .target_valid(target_valid),
        .target_valid_early(target_valid_early),
        .target_pointer(target_pointer),
        .bank_write(bank_write),
        .bank_plane(bank_plane),
        .bank_address(bank_address),
        .free_count(free_count)
    );

    always @(posedge clk) begin
        if (rst) begin
            waited <= 4'd0;
            freed_valid <= 1'b0;
        end else begin
            waited <= plane_waited;
            freed_valid <= departure_valid;
        end
        freed_pointer <= departure_pointer;
    end

    // NEXT CYCLE'S SLOTS
    // The tables take the next cycle's targets without clearing those used in this cycle, which
    // are late. That is exact because a plane whose cell is taken presents no cell in the next
    // cycle. The class of a plane's next cell is on its port a cycle before the cell.
    reg  [1:0]  next_plane [0:3];
    reg  [2:0]  next_class [0:3];
    reg  [3:0]  next_match [0:3];
    reg  [3:0]  next_own [0:3];               // this cycle's slots of the next slot's class
    reg  [2:0]  next_reserve [0:3];           // reserve admissions of the next slot's class
    reg  [2:0]  next_failed [0:3];
    reg  [2:0]  next_headroom [0:3];
    reg  [8:0]  next_room [0:3];
    reg  [8:0]  next_headroom_above [0:3];
    reg         next_lossless [0:3];
    reg  [7:0]  next_charge [0:3];
    reg  [3:0]  next_slot_pool [0:3];
    reg  [15:0] next_pool_ready [0:3];
    reg  [15:0] next_reserve_table [0:3];
    reg  [2:0]  next_count_headroom [0:3];
    reg  [3:0]  next_room_above [0:3];
    reg  [3:0]  pattern, ahead_mask;
    // verilator lint_off UNUSEDSIGNAL
    reg  [2:0]  ahead_count;                 // at most 3
    // verilator lint_on UNUSEDSIGNAL
    reg         room_bit, next_depart_reserve, next_depart_headroom;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            next_plane[k] = first_plane + 2'd1 + k[1:0];
            next_class[k] = arrival_class[3*next_plane[k] +: 3];
        end
        for (k = 0; k < 4; k = k + 1) begin
            next_match[k] = 4'd0;
            for (j = 0; j < k; j = j + 1)
                next_match[k][j] = next_class[j] == next_class[k];
            for (j = 0; j < 4; j = j + 1)
                next_own[k][j] = slot_class[j] == next_class[k];
            next_reserve[k] = ones(valid & reserved & next_own[k]);
            next_failed[k] = ones(valid & ~reserved & ~pool_admit & next_own[k]);
            next_room[k] = room_above[next_class[k]];
            next_headroom_above[k] = headroom_above[next_class[k]];
            next_lossless[k] = lossless_applied[next_class[k]];
            next_charge[k] = above_charge[next_class[k]];
            next_slot_pool[k] = 4'd0;
            for (n = 0; n < 5; n = n + 1)
                if (all_pool == n[2:0])
                    next_slot_pool[k] = next_charge[k][n +: 4];
            next_depart_reserve = departure_next_valid && departure_next_class == next_class[k] && next_region == RESERVE;
            next_depart_headroom = departure_next_valid && departure_next_class == next_class[k] && next_region == HEADROOM;
            next_headroom[k] = next_lossless[k] ? smaller(headroom_clamp[next_class[k]], next_failed[k]) : 3'd0;
            next_count_headroom[k] = code_of(next_headroom[k], next_depart_headroom);

            // reserve room of the next cycle above 0..3 earlier arrivals of the class
            for (j = 0; j < 4; j = j + 1) begin
                next_room_above[k][j] = 1'b0;
                for (n = 0; n < 5; n = n + 1)
                    if (next_reserve[k] == n[2:0])
                        next_room_above[k][j] = next_depart_reserve ? next_room[k][n + j] : next_room[k][n + j + 1];
            end
            for (a = 0; a < 16; a = a + 1) begin
                pattern = a[3:0];
                ahead_mask = 4'd0;
                for (j = 0; j < k; j = j + 1)
                    ahead_mask[j] = pattern[next_plane[j]] && target_valid_early[next_plane[j]] && next_match[k][j];
                ahead_count = ones(ahead_mask);
                room_bit = next_room_above[k][ahead_count[1:0]];
                next_reserve_table[k][a] = room_bit;
                next_pool_ready[k][a] = pattern[next_plane[k]] && target_valid_early[next_plane[k]] && !room_bit;
            end
        end
    end

    always @(posedge clk) begin : registers_3
        integer kk;
        if (rst) begin
            first_plane <= 2'd0;
            slot_enable <= 4'hF;
            for (kk = 0; kk < 4; kk = kk + 1) begin
                slot_class[kk] <= 3'd0;
                slot_match[kk] <= 4'd0;
                pool_ready[kk] <= 16'd0;
                reserve_table[kk] <= 16'hFFFF;
                slot_pool[kk] <= 4'hF;
                headroom_grid[kk] <= 9'd0;
                count_headroom[kk] <= 3'd1;
            end
            slot_lossless <= 4'd0;
        end else begin
            first_plane <= first_plane + 2'd1;
            slot_enable <= {4{!hold_next}};
            for (kk = 0; kk < 4; kk = kk + 1) begin
                slot_class[kk] <= next_class[kk];
                slot_match[kk] <= next_match[kk];
                slot_lossless[kk] <= next_lossless[kk];
                pool_ready[kk] <= next_pool_ready[kk];
                reserve_table[kk] <= next_reserve_table[kk];
                slot_pool[kk] <= next_slot_pool[kk];
                headroom_grid[kk] <= next_headroom_above[kk];
                count_headroom[kk] <= next_count_headroom[kk];
            end
        end
    end

    // EVENTS AND DROPS
    always @(posedge clk) begin : registers_4
        integer kk;
        if (rst) begin
            event_valid <= 4'd0;
            drop_valid <= 4'd0;
            drop_lossless <= 4'd0;
        end else begin
            for (kk = 0; kk < 4; kk = kk + 1)
                event_valid[kk] <= admitted[kk] || dropped[kk];
            drop_valid <= 4'd0;
            drop_lossless <= 4'd0;
            for (kk = 0; kk < 4; kk = kk + 1) begin
                drop_valid[slot_plane[kk]] <= dropped[kk];
                drop_lossless[slot_plane[kk]] <= dropped[kk] && slot_lossless[kk];
            end
        end
    end

    always @(posedge clk) begin : registers_5
        integer kk;
        for (kk = 0; kk < 4; kk = kk + 1)
            event_data[39*kk +: 39] <= {dropped[kk], slot_plane[kk],
                                       dropped[kk] ? 12'hE00 : target_pointer[12*slot_plane[kk] +: 12],
                                       slot_class[kk], arrival_source[5*slot_plane[kk] +: 5],
                                       arrival_seq[16*slot_plane[kk] +: 16]};
    end

endmodule

`default_nettype wire
