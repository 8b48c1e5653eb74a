`default_nettype none
// Admission of one arrival a cycle against per-class reserve, pool and headroom, with the pause level.
module admit (
    input  wire             clk,
    input  wire             rst,
    input  wire             keep_rst,           // register reset, for the constants alone

    // arrivals, one per plane, held until taken
    input  wire [3:0]       arrival_valid,
    input  wire [19:0]      arrival_source,     // plane p: [5p+4:5p]
    input  wire [11:0]      arrival_class,      // plane p: [3p+2:3p]
    input  wire [63:0]      arrival_seq,        // plane p: [16p+15:16p]
    input  wire [3:0]       header_valid,       // the arrival's source and class hold from its header word on
    output reg  [3:0]       arrival_taken,
    output reg  [3:0]       arrival_admitted,
    output reg  [7:0]       arrival_region,     // plane p: [2p+1:2p], 0 reserve 1 pool 2 headroom 3 drop
    output wire             admission_hold,     // no arrival is decided in this cycle

    // departures: the one the class queues make in this cycle, and the one they register at its end
    input  wire             departure_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]       departure_class,    // the same as the copy kept here
    // verilator lint_on UNUSEDSIGNAL
    input  wire [11:0]      departure_pointer,
    input  wire             departure_next_valid,
    input  wire [2:0]       departure_next_class,
    input  wire [4:0]       departure_next_source,
    output reg              departure_block,    // the class queues register no departure

    // targets
    output wire [3:0]       target_valid,
    output wire [47:0]      target_pointer,     // plane p: [12p+11:12p]

    // bank writes
    output wire [5:0]       bank_write,
    output wire [11:0]      bank_plane,         // bank b: [2b+1:2b]
    output wire [53:0]      bank_address,       // bank b: [9b+8:9b]

    // reorder events
    output wire [3:0]       event_valid,        // slot 0 only
    output wire [4*39-1:0]  event_data,         // {hole, plane, pointer, class, source, seq}

    // pause
    input  wire [7:0]       window_term,
    output reg  [7:0]       xoff,

    // configuration
    input  wire [7:0]       lossless,
    input  wire [31:0]      alpha_shift,        // class c: [4c+3:4c], signed
    input  wire [7:0]       hysteresis,
    input  wire [31:0]      cap,                // class c: [4c+3:4c], {on, k}
    input  wire             config_write,
    input  wire [4:0]       config_field,       // 0..7 G[c], 8..15 H[c], 16 P
    input  wire [11:0]      config_value,
    output wire [16:0]      config_pending,
    output wire             config_refused,
    output wire             config_dropped,     // a write met the reset and was not taken
    output wire [17*12-1:0] config_effective,

    // occupancy and drops
    output wire [8*12-1:0]  use_reserve,
    output wire [8*12-1:0]  use_pool,
    output wire [8*12-1:0]  use_headroom,
    output wire [11:0]      pool_total,
    output reg  [3:0]       drop_valid,
    output reg  [3:0]       drop_lossless,
    output wire [59:0]      free_count,         // bank b: [10b+9:10b]

    // source counts
    input  wire             source_use_read,
    input  wire [7:0]       source_use_address,
    output wire             source_use_valid,
    output wire [11:0]      source_use_data
);

    localparam [1:0] RESERVE = 2'd0;
    localparam [1:0] POOL = 2'd1;
    localparam [1:0] HEADROOM = 2'd2;
    localparam [1:0] DROP = 2'd3;

    integer c, k;

    // count of 0..4 and a departure as a step code 0..5 for -1..4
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

    // CONFIGURATION AND COUNTERS
    wire [3:0]       hold_count;
    wire             hold_start, hold_in_two;
    wire             rebuild;
    wire [8*12-1:0]  reserve_size, headroom_size;
    wire [11:0]      pool_size;
    wire [7:0]       own_large, lossless_applied, hysteresis_applied;
    wire [31:0]      cap_applied;
    wire [23:0]      shift;
    wire [8*20-1:0]  rebuild_margin;
    wire [8*13-1:0]  rebuild_room, rebuild_room_hyst, rebuild_headroom;
    wire [8*12-1:0]  rebuild_used;

    reg  [23:0]      reserve_step, pool_step, headroom_step;
    reg  [2:0]       pool_total_step;
    reg  [7:0]       depart_reserve, depart_pool_class;

    admit_config configuration (
        .clk(clk),
        .rst(rst),
        .keep_rst(keep_rst),
        .config_write(config_write),
        .config_field(config_field),
        .config_value(config_value),
        .alpha_shift(alpha_shift),
        .lossless(lossless),
        .hysteresis(hysteresis),
        .cap(cap),
        .reserve_step(reserve_step),
        .pool_step(pool_step),
        .headroom_step(headroom_step),
        .pool_total_step(pool_total_step),
        .depart_reserve(depart_reserve),
        .depart_pool(depart_pool_class),
        .hold_count(hold_count),
        .hold_start(hold_start),
        .hold_in_two(hold_in_two),
        .rebuild(rebuild),
        .reserve_size(reserve_size),
        .headroom_size(headroom_size),
        .pool_size(pool_size),
        .own_large(own_large),
        .shift(shift),
        .lossless_applied(lossless_applied),
        .hysteresis_applied(hysteresis_applied),
        .cap_applied(cap_applied),
        .use_reserve(use_reserve),
        .use_pool(use_pool),
        .use_headroom(use_headroom),
        .pool_total(pool_total),
        .rebuild_margin(rebuild_margin),
        .rebuild_room(rebuild_room),
        .rebuild_room_hyst(rebuild_room_hyst),
        .rebuild_headroom(rebuild_headroom),
        .rebuild_used(rebuild_used),
        .pending(config_pending),
        .refused(config_refused),
        .dropped(config_dropped)
    );

    wire hold = hold_count != 4'd0;
    wire hold_next = hold_start || (hold && hold_count != 4'd8);
    assign admission_hold = hold;

    always @(posedge clk)
        departure_block <= !rst && hold_in_two;

    genvar field;
    generate
        for (field = 0; field < 8; field = field + 1) begin : effective
            assign config_effective[12*field +: 12] = reserve_size[12*field +: 12];
            assign config_effective[12*(8+field) +: 12] = headroom_size[12*field +: 12];
        end
    endgenerate
    assign config_effective[12*16 +: 12] = pool_size;

    // PICK
    // The arrival decided in the next cycle is the first presented from the pointer, other
    // than the plane in flight, so the pick reads nothing of this cycle's decision.
    reg  [1:0]  first_plane;
    reg  [3:0]  picked;                     // plane decided in this cycle
    reg  [3:0]  eligible, pick_next;
    reg  [1:0]  plane_index;
    reg  [1:0]  pick_next_plane;

    always @* begin
        eligible = arrival_valid & ~picked;
        pick_next = 4'd0;
        pick_next_plane = first_plane;
        for (k = 3; k >= 0; k = k - 1) begin
            plane_index = first_plane + k[1:0];
            if (eligible[plane_index]) begin
                pick_next = 4'd1 << plane_index;
                pick_next_plane = plane_index;
            end
        end
    end

    // class of every plane, one-hot
    reg  [7:0]  plane_class_bits [0:3];
    reg  [7:0]  pick_next_class;
    reg  [3:0]  same_as_picked, same_source_as_picked;

    always @* begin
        pick_next_class = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            plane_class_bits[k] = 8'd1 << arrival_class[3*k +: 3];
            if (pick_next[k])
                pick_next_class = pick_next_class | plane_class_bits[k];
        end
    end

    // CLASS STATE
    // Each class forms the sign bits its next decision can read, one for each outcome of this
    // cycle's decision, with the next departure already applied.
    reg  [7:0]  next_reserve, next_pool_own, next_headroom;   // departure of the next cycle
    reg         next_pool_any;
    wire [55:0] margin_signs;               // class c: [7c+6:7c]
    wire [23:0] room_signs, headroom_signs; // class c: [3c+2:3c]
    wire [39:0] set_term, clear_term;       // class c: [5c+4:5c], none, other pool, own pool, own reserve, own headroom

    // DECISION BLOCK
    // The picked class's sign bits, registered at the pick. The decision selects among them
    // by the registered outcome of the last decision.
    reg         picked_valid;
    reg  [7:0]  picked_class;               // one-hot
    reg  [2:0]  picked_class_index;
    reg  [1:0]  picked_plane;
    reg  [4:0]  picked_source;
    reg  [15:0] picked_seq;
    reg         picked_target;              // its plane holds a target in the decision cycle
    reg         picked_lossless;
    reg         sign_pool_none, sign_pool_other, sign_pool_own;
    reg         sign_room_none, sign_room_own, sign_headroom_none, sign_headroom_own;
    reg         same_class;                 // picked class equals the last decided class
    reg         same_source_class;          // and so does its source
    reg         sign_cap, sign_cap_more, picked_cap_on;
    reg         last_pool, last_reserve, last_headroom;
    wire [3:0]  target_valid_early;

    // Every plane's class sign bits, with the next departure applied, for each outcome of
    // this cycle's decision: none, a pool cell of another class, a pool cell of its own. Each
    // plane selects by its own registered class, so the pick only chooses among four.
    reg  [6:0]  plane_margin;
    reg  [2:0]  plane_room, plane_headroom;
    reg         departure_pool_own, departure_reserve, departure_headroom;
    reg  [6:0]  plane_signs [0:3];          // pool none, other, own, room none, own, headroom none, own
    reg  [6:0]  picked_signs;
    reg  [3:0]  plane_lossless;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            plane_margin = 7'd0;
            plane_room = 3'd0;
            plane_headroom = 3'd0;
            for (c = 0; c < 8; c = c + 1)
                if (plane_class_bits[k][c]) begin
                    plane_margin = plane_margin | margin_signs[7*c +: 7];
                    plane_room = plane_room | room_signs[3*c +: 3];
                    plane_headroom = plane_headroom | headroom_signs[3*c +: 3];
                end
            departure_pool_own = |(next_pool_own & plane_class_bits[k]);
            departure_reserve = |(next_reserve & plane_class_bits[k]);
            departure_headroom = |(next_headroom & plane_class_bits[k]);
            plane_lossless[k] = |(lossless_applied & plane_class_bits[k]);

            // same 0, up large 1, up both 2, up own 3, down large 4, down both 5, down own 6
            plane_signs[k][0] = departure_pool_own ? plane_margin[2] : next_pool_any ? plane_margin[1] : plane_margin[0];
            plane_signs[k][1] = departure_pool_own ? plane_margin[3] : next_pool_any ? plane_margin[0] : plane_margin[4];
            plane_signs[k][2] = departure_pool_own ? plane_margin[0] : next_pool_any ? plane_margin[6] : plane_margin[5];
            plane_signs[k][3] = departure_reserve ? plane_room[1] : plane_room[0];
            plane_signs[k][4] = departure_reserve ? plane_room[0] : plane_room[2];
            plane_signs[k][5] = departure_headroom ? plane_headroom[1] : plane_headroom[0];
            plane_signs[k][6] = departure_headroom ? plane_headroom[0] : plane_headroom[2];
        end
        picked_signs = 7'd0;
        for (k = 0; k < 4; k = k + 1)
            if (pick_next[k])
                picked_signs = picked_signs | plane_signs[k];
    end

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            same_as_picked[k] = arrival_class[3*k +: 3] == picked_class_index;
            same_source_as_picked[k] = arrival_source[5*k +: 5] == picked_source;
        end
    end

    // FAIRNESS CAP
    // Every plane keeps the count of its cell's source and class and the count limit of its
    // class, and gives the cap bits of the next decision for both outcomes of this one.
    // A plane's count is ready eight cycles before its cell can be picked, which the
    // testbenches assert, so nothing here waits for it.
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]  use_ready;
    // verilator lint_on UNUSEDSIGNAL
    wire [3:0]  use_admitted_last, cap_on, cap_pass, cap_pass_one_more;
    wire [47:0] use_count;
    reg  [3:0]  depart_match;
    reg         next_valid;
    reg  [2:0]  next_class;
    reg  [4:0]  next_source;

    always @* begin
        for (k = 0; k < 4; k = k + 1)
            depart_match[k] = next_valid && next_class == arrival_class[3*k +: 3] &&
                              next_source == arrival_source[5*k +: 5];
    end

    admit_cap caps (
        .clk(clk),
        .rst(rst),
        .plane_class(arrival_class),
        .reserve_size(reserve_size),
        .own_large(own_large),
        .shift(shift),
        .cap_applied(cap_applied),
        .pool_size(pool_size),
        .pool_total(pool_total),
        .use_count(use_count),
        .use_admitted_last(use_admitted_last),
        .depart_match(depart_match),
        .cap_on(cap_on),
        .cap_pass(cap_pass),
        .cap_pass_one_more(cap_pass_one_more)
    );

    always @(posedge clk) begin
        if (rst) begin
            picked <= 4'd0;
            picked_valid <= 1'b0;
        end else begin
            picked <= pick_next;
            picked_valid <= |pick_next;
        end
        picked_class <= pick_next_class;
        picked_plane <= pick_next_plane;
        picked_class_index <= arrival_class[3*pick_next_plane +: 3];
        picked_source <= arrival_source[5*pick_next_plane +: 5];
        picked_seq <= arrival_seq[16*pick_next_plane +: 16];
        picked_target <= |(target_valid_early & pick_next);
        picked_lossless <= |(plane_lossless & pick_next);
        sign_pool_none <= picked_signs[0];
        sign_pool_other <= picked_signs[1];
        sign_pool_own <= picked_signs[2];
        sign_room_none <= picked_signs[3];
        sign_room_own <= picked_signs[4];
        sign_headroom_none <= picked_signs[5];
        sign_headroom_own <= picked_signs[6];
        same_class <= |(same_as_picked & pick_next);
        same_source_class <= |(same_as_picked & same_source_as_picked & pick_next);
        sign_cap <= |(cap_pass & pick_next);
        sign_cap_more <= |(cap_pass_one_more & pick_next);
    end

    always @(posedge clk)
        if (rst)
            picked_cap_on <= 1'b0;
        else
            picked_cap_on <= |(cap_on & pick_next);

    // DECISION
    reg         deciding;                   // not a hold cycle
    reg         decide, room_open, pool_open, headroom_open, cap_open;
    reg         admit_any, drop_now, wait_now, reserve_now, pool_now, headroom_now;
    reg  [1:0]  region;
    reg  [3:0]  admitted, dropped, waited_now;
    reg  [7:0]  reserve_admit, pool_admit, headroom_admit;
    reg         pool_any;

    always @* begin
        decide = picked_valid && deciding;

        // an arrival over its cap takes only headroom
        cap_open = !picked_cap_on ||
                   ((last_reserve || last_pool || last_headroom) && same_source_class ? sign_cap_more : sign_cap);
        room_open = cap_open && (last_reserve && same_class ? sign_room_own : sign_room_none);
        pool_open = cap_open && (last_pool ? (same_class ? sign_pool_own : sign_pool_other) : sign_pool_none);
        headroom_open = picked_lossless && (last_headroom && same_class ? sign_headroom_own : sign_headroom_none);
        region = room_open ? RESERVE : pool_open ? POOL : headroom_open ? HEADROOM : DROP;
        reserve_now = decide && picked_target && room_open;
        pool_now = decide && picked_target && !room_open && pool_open;
        headroom_now = decide && picked_target && !room_open && !pool_open && headroom_open;
        admit_any = decide && picked_target && (room_open || pool_open || headroom_open);
        drop_now = decide && !room_open && !pool_open && !headroom_open;
        wait_now = decide && !picked_target && (room_open || pool_open || headroom_open);

        admitted = admit_any ? picked : 4'd0;
        dropped = drop_now ? picked : 4'd0;
        waited_now = wait_now ? picked : 4'd0;
        arrival_taken = admitted | dropped;
        arrival_admitted = admitted;
        for (k = 0; k < 4; k = k + 1)
            arrival_region[2*k +: 2] = region;

        reserve_admit = reserve_now ? picked_class : 8'd0;
        pool_admit = pool_now ? picked_class : 8'd0;
        headroom_admit = headroom_now ? picked_class : 8'd0;
        pool_any = pool_now;
    end

    always @(posedge clk)
        if (rst) begin
            last_pool <= 1'b0;
            last_reserve <= 1'b0;
            last_headroom <= 1'b0;
        end else begin
            last_pool <= pool_now;
            last_reserve <= reserve_now;
            last_headroom <= headroom_now;
        end

    // DEPARTURE REGION
    // Admission applies each departure a cycle after the class queues make it, so the next
    // departure comes from their registers and this cycle's is a copy of it. The next one
    // leaves headroom, pool or reserve by the counters at the start of this cycle less this
    // cycle's departure.
    // The class queues' departure registers lie beside the queues, so admission keeps its
    // own copy of them, registered from the same inputs.
    reg         depart_valid;                 // this cycle's departure
    reg  [2:0]  depart_class;
    reg  [4:0]  depart_source;
    reg  [1:0]  depart_region;

    always @(posedge clk) begin
        next_valid <= !rst && departure_next_valid;
        next_class <= departure_next_class;
        next_source <= departure_next_source;
        depart_valid <= !rst && next_valid;
        depart_class <= next_class;
        depart_source <= next_source;
    end

    admit_source_use source_counts (
        .clk(clk),
        .rst(rst),
        .header_valid(header_valid),
        .header_source(arrival_source),
        .header_class(arrival_class),
        .admit_valid(admit_any),
        .admit_plane(picked),
        .depart_valid(depart_valid),
        .depart_source(depart_source),
        .depart_class(depart_class),
        .depart_next_valid(next_valid),
        .depart_next_source(next_source),
        .depart_next_class(next_class),
        .use_ready(use_ready),
        .use_count(use_count),
        .use_admitted_last(use_admitted_last),
        .source_use_read(source_use_read),
        .source_use_address(source_use_address),
        .source_use_valid(source_use_valid),
        .source_use_data(source_use_data)
    );
    reg  [7:0]  headroom_one, headroom_two, pool_one, pool_two;   // counters at least 1, 2
    reg  [1:0]  next_region;
    reg         same_departure;

    always @* begin
        same_departure = depart_valid && depart_class == next_class;
        if (same_departure && depart_region == HEADROOM ? headroom_two[next_class] :
                                                      headroom_one[next_class])
            next_region = HEADROOM;
        else if (same_departure && depart_region == POOL ? pool_two[next_class] :
                                                       pool_one[next_class])
            next_region = POOL;
        else
            next_region = RESERVE;
    end

    always @(posedge clk)
        depart_region <= next_region;

    // COUNTER STEPS
    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            depart_reserve[c] = depart_valid && depart_class == c[2:0] && depart_region == RESERVE;
            depart_pool_class[c] = depart_valid && depart_class == c[2:0] && depart_region == POOL;
            reserve_step[3*c +: 3] = code_of({2'd0, reserve_admit[c]}, depart_reserve[c]);
            pool_step[3*c +: 3] = code_of({2'd0, pool_admit[c]}, depart_pool_class[c]);
            headroom_step[3*c +: 3] = code_of({2'd0, headroom_admit[c]},
                                              depart_valid && depart_class == c[2:0] && depart_region == HEADROOM);
        end
        pool_total_step = code_of({2'd0, pool_any}, depart_valid && depart_region == POOL);
    end

    // DEPARTURE REGION FLAGS
    // Counters at least 1 and 2 at the start of the next cycle, before its departure.
    wire [11:0] use_h [0:7];
    wire [11:0] use_p [0:7];
    reg  [3:0]  h_at_least [0:7];             // h >= 0..3 at the start of the cycle
    reg  [3:0]  p_at_least [0:7];
    reg  [7:0]  headroom_one_next, headroom_two_next, pool_one_next, pool_two_next;
    reg  [2:0]  h_step, p_step;

    genvar class_index;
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

    // The flags are formed with and without this cycle's admission into the class, and the
    // admission selects between them last, because it comes from the decision late in the
    // cycle and the compares and step codes do not need it.
    reg  [2:0]  h_step_admitted, p_step_admitted;
    reg  [3:0]  flags_kept [0:7];              // headroom one, two, pool one, two
    reg  [3:0]  flags_admitted [0:7];

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                h_at_least[c][k] = above({1'b0, use_h[c]}, k - 1);
                p_at_least[c][k] = above({1'b0, use_p[c]}, k - 1);
            end
            h_step = code_of(3'd0, depart_valid && depart_class == c[2:0] && depart_region == HEADROOM);
            p_step = code_of(3'd0, depart_pool_class[c]);
            h_step_admitted = code_of(3'd1, depart_valid && depart_class == c[2:0] && depart_region == HEADROOM);
            p_step_admitted = code_of(3'd1, depart_pool_class[c]);
            flags_kept[c] = {reaches(p_at_least[c], p_step, 2), reaches(p_at_least[c], p_step, 1),
                             reaches(h_at_least[c], h_step, 2), reaches(h_at_least[c], h_step, 1)};
            flags_admitted[c] = {reaches(p_at_least[c], p_step_admitted, 2), reaches(p_at_least[c], p_step_admitted, 1),
                                 reaches(h_at_least[c], h_step_admitted, 2), reaches(h_at_least[c], h_step_admitted, 1)};
            headroom_one_next[c] = headroom_admit[c] ? flags_admitted[c][0] : flags_kept[c][0];
            headroom_two_next[c] = headroom_admit[c] ? flags_admitted[c][1] : flags_kept[c][1];
            pool_one_next[c] = pool_admit[c] ? flags_admitted[c][2] : flags_kept[c][2];
            pool_two_next[c] = pool_admit[c] ? flags_admitted[c][3] : flags_kept[c][3];
        end
    end

    always @(posedge clk)
        if (rst) begin
            headroom_one <= 8'd0;
            headroom_two <= 8'd0;
            pool_one <= 8'd0;
            pool_two <= 8'd0;
        end else begin
            headroom_one <= headroom_one_next;
            headroom_two <= headroom_two_next;
            pool_one <= pool_one_next;
            pool_two <= pool_two_next;
        end

    // NEXT DEPARTURE
    // Each class judges the region as if the next departure were its own, so the class of
    // the departure only enables. Both the class of the next departure and whether this
    // cycle's departure of the class takes a second headroom or pool cell are registered
    // a cycle ahead, so each test is a select of registered flags.
    reg  [7:0]  next_own, second_headroom, second_pool;
    reg         from_headroom, from_pool;

    always @(posedge clk) begin : next_flags
        integer cc;
        if (rst) begin
            next_own <= 8'd0;
            second_headroom <= 8'd0;
            second_pool <= 8'd0;
        end else
            for (cc = 0; cc < 8; cc = cc + 1) begin
                next_own[cc] <= departure_next_valid && departure_next_class == cc[2:0];
                second_headroom[cc] <= next_own[cc] && next_region == HEADROOM;
                second_pool[cc] <= next_own[cc] && next_region == POOL;
            end
    end

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            from_headroom = second_headroom[c] ? headroom_two[c] : headroom_one[c];
            from_pool = second_pool[c] ? pool_two[c] : pool_one[c];
            next_headroom[c] = next_own[c] && from_headroom;
            next_pool_own[c] = next_own[c] && !from_headroom && from_pool;
            next_reserve[c] = next_own[c] && !from_headroom && !from_pool;
        end
        next_pool_any = |next_pool_own;
    end

    generate
        for (class_index = 0; class_index < 8; class_index = class_index + 1) begin : classes
            admit_class state (
                .clk(clk),
                .rst(rst),
                .own_large(own_large[class_index]),
                .shift(shift[3*class_index +: 3]),
                .hysteresis(hysteresis_applied),
                .load(rebuild),
                .load_margin(rebuild_margin[20*class_index +: 20]),
                .load_room(rebuild_room[13*class_index +: 13]),
                .load_room_hyst(rebuild_room_hyst[13*class_index +: 13]),
                .load_headroom(rebuild_headroom[13*class_index +: 13]),
                .load_used(rebuild_used[12*class_index +: 12]),

                .next_pool_any(next_pool_any),
                .next_pool_own(next_pool_own[class_index]),
                .next_reserve(next_reserve[class_index]),
                .next_headroom(next_headroom[class_index]),
                .pool_any(pool_any),
                .pool_own(pool_admit[class_index]),
                .reserve_admit(reserve_admit[class_index]),
                .headroom_admit(headroom_admit[class_index]),
                .margin_signs(margin_signs[7*class_index +: 7]),
                .room_signs(room_signs[3*class_index +: 3]),
                .headroom_signs(headroom_signs[3*class_index +: 3]),
                .set_term(set_term[5*class_index +: 5]),
                .clear_term(clear_term[5*class_index +: 5])
            );
        end
    endgenerate

    // PAUSE
    // Each class gives its set and clear terms for every outcome of this cycle's decision.
    // The next level is formed for each outcome ahead of the decision, which selects last,
    // beside the XOFF register.
    reg  [7:0]  xoff_next;
    reg  [4:0]  set_class, clear_class, level;   // none, other pool, own pool, own reserve, own headroom
    reg         keep_level, admit_target;

    always @* begin
        keep_level = hold && hold_count != 4'd8;
        admit_target = decide && picked_target;
        for (c = 0; c < 8; c = c + 1) begin
            set_class = set_term[5*c +: 5];
            clear_class = clear_term[5*c +: 5];
            for (k = 0; k < 5; k = k + 1)
                level[k] = keep_level ? xoff[c] || (window_term[c] && lossless_applied[c]) :
                           lossless_applied[c] && (set_class[k] || window_term[c] ||
                                                   (xoff[c] && !(clear_class[k] && !window_term[c])));
            if (admit_target && room_open)
                xoff_next[c] = picked_class[c] ? level[3] : level[0];
            else if (admit_target && pool_open)
                xoff_next[c] = picked_class[c] ? level[2] : level[1];
            else if (admit_target && headroom_open && picked_class[c])
                xoff_next[c] = level[4];
            else
                xoff_next[c] = level[0];
        end
    end

    always @(posedge clk)
        if (rst)
            xoff <= 8'd0;
        else
            xoff <= xoff_next;

    // TARGETS
    reg  [3:0]  waited;                       // waited for a target in the last cycle
    wire [47:0] target_pointer_kept;
    reg         freed_valid;
    reg  [11:0] freed_pointer;

    admit_targets targets (
        .clk(clk),
        .rst(rst),
        .arrival_valid(arrival_valid),
        .waited(waited),
        .used(admitted),
        .freed_valid(freed_valid),
        .freed_pointer(freed_pointer),
        .target_valid(target_valid),
        .target_valid_early(target_valid_early),
        .target_pointer(target_pointer),
        .target_pointer_kept(target_pointer_kept),
        .bank_write(bank_write),
        .bank_plane(bank_plane),
        .bank_address(bank_address),
        .free_count(free_count)
    );

    always @(posedge clk) begin
        if (rst) begin
            waited <= 4'd0;
            freed_valid <= 1'b0;
            first_plane <= 2'd0;
            deciding <= 1'b1;
        end else begin
            deciding <= !hold_next;
            waited <= waited_now;
            freed_valid <= departure_valid;
            first_plane <= first_plane + 2'd1;
        end
        freed_pointer <= departure_pointer;
    end

    // EVENTS AND DROPS
    // One event a cycle, always in slot 0. A drop replaces the pointer behind the register.
    // The pointer comes from the kept heads: the last decision used another bank, so the
    // picked plane's bank has no pop in this cycle and its head is the kept one.
    // Slots 1 to 3 are tied off rather than registered, so they are no registers without
    // a reset in the four-state listing.
    reg         event_slot;
    reg         event_hole;
    reg  [1:0]  event_plane;
    reg  [11:0] event_pointer;
    reg  [23:0] event_arrival;

    always @(posedge clk) begin
        if (rst) begin
            event_slot <= 1'b0;
            drop_valid <= 4'd0;
            drop_lossless <= 4'd0;
        end else begin
            event_slot <= admit_any || drop_now;
            drop_valid <= dropped;
            drop_lossless <= drop_now && picked_lossless ? picked : 4'd0;
        end
        event_hole <= drop_now;
        event_plane <= picked_plane;
        event_pointer <= target_pointer_kept[12*picked_plane +: 12];
        event_arrival <= {picked_class_index, picked_source, picked_seq};
    end

    assign event_valid = {3'd0, event_slot};
    assign event_data = {117'd0, event_hole, event_plane, event_hole ? 12'hE00 : event_pointer, event_arrival};

endmodule

`default_nettype wire
