`default_nettype none
// Reserve room, pool margin and headroom of one class, with the sign bits that admission and pause read.
module admit_class (
    input  wire        clk,
    input  wire        rst,

    // constants, changed only in an admission hold
    input  wire        own_large,           // alpha below 1: the class's own step is the large one
    input  wire [2:0]  shift,               // |a|
    input  wire [7:0]  hysteresis,
    input  wire        load,
    input  wire [19:0] load_margin,         // m
    input  wire [12:0] load_room,           // G - g
    input  wire [12:0] load_room_hyst,      // G - g - min(hyst, G)
    input  wire [12:0] load_headroom,       // H - h
    input  wire [11:0] load_used,           // h

    // departure of the next cycle
    input  wire        next_pool_any,
    input  wire        next_pool_own,
    input  wire        next_reserve,
    input  wire        next_headroom,

    // decision of this cycle, late
    input  wire        pool_any,
    input  wire        pool_own,
    input  wire        reserve_admit,
    input  wire        headroom_admit,

    // sign bits of the next cycle's values for every pair of this cycle's decision and the
    // next departure: same, up large, up both, up own, down large, down both, down own
    output wire [6:0]  margin_signs,
    output wire [2:0]  room_signs,          // same, up, down
    output wire [2:0]  headroom_signs,

    // pause terms after this cycle, for each outcome: none, other pool, own pool, own reserve, own headroom
    output wire [4:0]  set_term,
    output wire [4:0]  clear_term
);

    // LOCAL RESET
    // A reset register for each class, so the shared reset net reaches only these. The keep
    // stops synthesis from merging the copies. Nothing moves the class state in the first
    // cycle after a reset, because no arrival is presented and no plane holds a target.
    reg         rst_local;

    (* keep *)
    always @(posedge clk)
        rst_local <= rst;

    // STEPS
    // A pool admission or departure of another class moves the margin by the large step,
    // one of the class itself by both steps (2^|a| + 1).
    reg  signed [19:0] large_step, both_steps, own_step;
    reg  signed [19:0] hyst_step, hyst_large, hyst_both;

    always @(posedge clk) begin : steps
        reg signed [19:0] power, scaled;
        power = 20'sd1 <<< shift;
        scaled = $signed({12'd0, hysteresis}) <<< (own_large ? shift : 3'd0);
        large_step <= own_large ? 20'sd1 : power;
        own_step <= own_large ? power : 20'sd1;
        both_steps <= power + 20'sd1;
        hyst_step <= scaled;
        hyst_large <= scaled + (own_large ? 20'sd1 : power);
        hyst_both <= scaled + power + 20'sd1;
    end

    // VALUES OF THIS CYCLE
    // Each value is registered less one, with this cycle's departure already applied, so
    // every test is a sign bit. The late decision only selects among sums formed early.
    reg  signed [19:0] margin_now;          // m - 1
    reg  signed [12:0] room_now;            // G - g - 1
    reg  signed [12:0] hyst_now;            // G - g - min(hyst, G)
    reg  signed [12:0] headroom_now;        // H - h - 1
    reg  signed [12:0] used_now;            // h - 1

    // Every sum that this cycle's decision and the next departure can ask for.
    reg  signed [19:0] next_up_large, next_up_both, next_up_own;
    reg  signed [19:0] next_down_large, next_down_both, next_down_own;

    always @* begin
        next_up_large = margin_now + large_step;
        next_up_both = margin_now + both_steps;
        next_up_own = margin_now + own_step;
        next_down_large = margin_now - large_step;
        next_down_both = margin_now - both_steps;
        next_down_own = margin_now - own_step;
    end

    wire signed [12:0] room_now_down = room_now - 13'sd1;
    wire signed [12:0] room_now_up = room_now + 13'sd1;
    wire signed [12:0] hyst_now_down = hyst_now - 13'sd1;
    wire signed [12:0] hyst_now_up = hyst_now + 13'sd1;
    wire signed [12:0] headroom_now_down = headroom_now - 13'sd1;
    wire signed [12:0] headroom_now_up = headroom_now + 13'sd1;
    wire signed [12:0] used_now_down = used_now - 13'sd1;
    wire signed [12:0] used_now_up = used_now + 13'sd1;

    // NEXT VALUES
    // The next departure selects first, for each outcome of this cycle's decision, and the
    // late decision selects last. A pool decision takes the margin down and a pool
    // departure brings it up, so a pair of the same kind leaves it where it was.
    reg  signed [19:0] margin_none, margin_other, margin_self, margin_next;
    reg  signed [12:0] room_sum_none, room_sum_self, hyst_none, hyst_self;
    reg  signed [12:0] headroom_sum_none, headroom_sum_self, used_none, used_self;
    reg  signed [12:0] room_next, hyst_next, headroom_next, used_next;

    always @* begin
        margin_none = next_pool_own ? next_up_both : next_pool_any ? next_up_large : margin_now;
        margin_other = next_pool_own ? next_up_own : next_pool_any ? margin_now : next_down_large;
        margin_self = next_pool_own ? margin_now : next_pool_any ? next_down_own : next_down_both;
        room_sum_none = next_reserve ? room_now_up : room_now;
        room_sum_self = next_reserve ? room_now : room_now_down;
        hyst_none = next_reserve ? hyst_now_up : hyst_now;
        hyst_self = next_reserve ? hyst_now : hyst_now_down;
        headroom_sum_none = next_headroom ? headroom_now_up : headroom_now;
        headroom_sum_self = next_headroom ? headroom_now : headroom_now_down;
        used_none = next_headroom ? used_now_down : used_now;
        used_self = next_headroom ? used_now : used_now_up;

        margin_next = pool_own ? margin_self : pool_any ? margin_other : margin_none;
        room_next = reserve_admit ? room_sum_self : room_sum_none;
        hyst_next = reserve_admit ? hyst_self : hyst_none;
        headroom_next = headroom_admit ? headroom_sum_self : headroom_sum_none;
        used_next = headroom_admit ? used_self : used_none;
    end

    always @(posedge clk)
        // In a reset the load values are those of the kept constants with empty counters.
        if (rst_local || load) begin
            margin_now <= $signed(load_margin) - 20'sd1;
            room_now <= $signed(load_room) - 13'sd1;
            hyst_now <= load_room_hyst;
            headroom_now <= $signed(load_headroom) - 13'sd1;
            used_now <= $signed({1'b0, load_used}) - 13'sd1;
        end else begin
            margin_now <= margin_next;
            room_now <= room_next;
            hyst_now <= hyst_next;
            headroom_now <= headroom_next;
            used_now <= used_next;
        end

    // NEXT DECISION
    assign margin_signs = {!next_down_own[19], !next_down_both[19], !next_down_large[19], !next_up_own[19],
                           !next_up_both[19], !next_up_large[19], !margin_now[19]};
    assign room_signs = {!room_now_down[12], !room_now_up[12], !room_now[12]};
    assign headroom_signs = {!headroom_now_down[12], !headroom_now_up[12], !headroom_now[12]};

    // PAUSE TERMS
    // The state after the cycle is this cycle's value less the decision. Only the signs
    // of the differences are read.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [19:0] clear_none = margin_now - hyst_step;
    wire signed [19:0] clear_other = margin_now - hyst_large;
    wire signed [19:0] clear_own = margin_now - hyst_both;
    // verilator lint_on UNUSEDSIGNAL

    wire headroom_used = !used_now[12];
    wire room_full = room_now[12];
    wire room_full_own = room_now < 13'sd1;
    wire room_clear = !hyst_now[12];
    wire room_clear_own = hyst_now > 13'sd0;
    wire pool_full = margin_now[19];
    wire pool_full_other = next_down_large[19];
    wire pool_full_own = next_down_both[19];
    wire pool_clear = !clear_none[19];
    wire pool_clear_other = !clear_other[19];
    wire pool_clear_own = !clear_own[19];

    assign set_term = {1'b1,
                       headroom_used || (room_full_own && pool_full),
                       headroom_used || (room_full && pool_full_own),
                       headroom_used || (room_full && pool_full_other),
                       headroom_used || (room_full && pool_full)};
    assign clear_term = {1'b0,
                         !headroom_used && (room_clear_own || pool_clear),
                         !headroom_used && (room_clear || pool_clear_own),
                         !headroom_used && (room_clear || pool_clear_other),
                         !headroom_used && (room_clear || pool_clear)};

endmodule

`default_nettype wire
