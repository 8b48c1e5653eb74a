`default_nettype none
// Reserve room, pool margin and headroom of one class, with the sign bits that admission and pause read.
module admit_class #(
    parameter signed [12:0] RESET_HEADROOM = 13'sd39
) (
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

    // departure of this cycle, registered
    input  wire        depart_pool_any,
    input  wire        depart_pool_own,
    input  wire        depart_reserve,
    input  wire        depart_headroom,

    // decision of this cycle, late
    input  wire        pool_any,
    input  wire        pool_own,
    input  wire        reserve_admit,
    input  wire        headroom_admit,

    // at the start of this cycle, with its departure
    output wire        room_open,
    output wire        pool_open,
    output wire        headroom_open,

    // pause terms after this cycle
    output wire        headroom_after,
    output wire        room_full,
    output wire        room_clear,
    output wire        pool_empty,
    output wire        pool_clear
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
    // Each value is registered for every departure this cycle can bring, less one, so the
    // departure only picks a register and every test is a sign bit. The departure is
    // registered beside admission a cycle ahead.
    reg  signed [19:0] margin_stay, margin_other_left, margin_own_left;
    reg  signed [12:0] room_stay, room_left, hyst_stay, hyst_left;
    reg  signed [12:0] headroom_stay, headroom_left, used_stay, used_left;
    reg  [2:0]  pool_sign;                  // open for no pool departure, another's, its own
    reg  [1:0]  room_sign, headroom_sign;   // open without and with its own departure

    reg  signed [19:0] margin_now;          // m - 1
    reg  signed [12:0] room_now;            // G - g - 1
    reg  signed [12:0] hyst_now;            // G - g - min(hyst, G)
    reg  signed [12:0] headroom_now;        // H - h - 1
    reg  signed [12:0] used_now;            // h - 1

    always @* begin
        margin_now = depart_pool_own ? margin_own_left : depart_pool_any ? margin_other_left : margin_stay;
        room_now = depart_reserve ? room_left : room_stay;
        hyst_now = depart_reserve ? hyst_left : hyst_stay;
        headroom_now = depart_headroom ? headroom_left : headroom_stay;
        used_now = depart_headroom ? used_left : used_stay;
    end

    assign pool_open = depart_pool_own ? pool_sign[2] : depart_pool_any ? pool_sign[1] : pool_sign[0];
    assign room_open = depart_reserve ? room_sign[1] : room_sign[0];
    assign headroom_open = depart_headroom ? headroom_sign[1] : headroom_sign[0];

    // NEXT CYCLE
    // Every sum that this decision and the next departure can ask for is formed from the
    // value of this cycle, and the decision selects, late, one for each departure.
    reg  signed [19:0] margin_up_large, margin_up_both, margin_up_own;
    reg  signed [19:0] margin_down_large, margin_down_both, margin_down_own;
    reg  signed [19:0] margin_stay_next, margin_other_next, margin_own_next;
    reg  signed [12:0] room_stay_next, room_left_next, hyst_stay_next, hyst_left_next;
    reg  signed [12:0] headroom_stay_next, headroom_left_next, used_stay_next, used_left_next;

    always @* begin
        margin_up_large = margin_now + large_step;
        margin_up_both = margin_now + both_steps;
        margin_up_own = margin_now + own_step;
        margin_down_large = margin_now - large_step;
        margin_down_both = margin_now - both_steps;
        margin_down_own = margin_now - own_step;
        margin_stay_next = pool_own ? margin_down_both : pool_any ? margin_down_large : margin_now;
        margin_other_next = pool_own ? margin_down_own : pool_any ? margin_now : margin_up_large;
        margin_own_next = pool_own ? margin_now : pool_any ? margin_up_own : margin_up_both;

        room_stay_next = reserve_admit ? room_now - 13'sd1 : room_now;
        room_left_next = reserve_admit ? room_now : room_now + 13'sd1;
        hyst_stay_next = reserve_admit ? hyst_now - 13'sd1 : hyst_now;
        hyst_left_next = reserve_admit ? hyst_now : hyst_now + 13'sd1;
        headroom_stay_next = headroom_admit ? headroom_now - 13'sd1 : headroom_now;
        headroom_left_next = headroom_admit ? headroom_now : headroom_now + 13'sd1;
        used_stay_next = headroom_admit ? used_now + 13'sd1 : used_now;
        used_left_next = headroom_admit ? used_now : used_now - 13'sd1;
    end

    always @(posedge clk) begin
        if (rst_local) begin
            margin_stay <= 20'sd2399;
            margin_other_left <= 20'sd2399;
            margin_own_left <= 20'sd2399;
            room_stay <= 13'sd63;
            room_left <= 13'sd63;
            hyst_stay <= 13'sd56;
            hyst_left <= 13'sd56;
            headroom_stay <= RESET_HEADROOM;
            headroom_left <= RESET_HEADROOM;
            used_stay <= -13'sd1;
            used_left <= -13'sd1;
            pool_sign <= 3'b111;
            room_sign <= 2'b11;
            headroom_sign <= {2{!RESET_HEADROOM[12]}};
        end else if (load) begin
            margin_stay <= $signed(load_margin) - 20'sd1;
            margin_other_left <= $signed(load_margin) - 20'sd1;
            margin_own_left <= $signed(load_margin) - 20'sd1;
            room_stay <= $signed(load_room) - 13'sd1;
            room_left <= $signed(load_room) - 13'sd1;
            hyst_stay <= load_room_hyst;
            hyst_left <= load_room_hyst;
            headroom_stay <= $signed(load_headroom) - 13'sd1;
            headroom_left <= $signed(load_headroom) - 13'sd1;
            used_stay <= $signed({1'b0, load_used}) - 13'sd1;
            used_left <= $signed({1'b0, load_used}) - 13'sd1;
            pool_sign <= {3{$signed(load_margin) > 20'sd0}};
            room_sign <= {2{$signed(load_room) > 13'sd0}};
            headroom_sign <= {2{$signed(load_headroom) > 13'sd0}};
        end else begin
            margin_stay <= margin_stay_next;
            margin_other_left <= margin_other_next;
            margin_own_left <= margin_own_next;
            room_stay <= room_stay_next;
            room_left <= room_left_next;
            hyst_stay <= hyst_stay_next;
            hyst_left <= hyst_left_next;
            headroom_stay <= headroom_stay_next;
            headroom_left <= headroom_left_next;
            used_stay <= used_stay_next;
            used_left <= used_left_next;
            pool_sign <= {!margin_own_next[19], !margin_other_next[19], !margin_stay_next[19]};
            room_sign <= {!room_left_next[12], !room_stay_next[12]};
            headroom_sign <= {!headroom_left_next[12], !headroom_stay_next[12]};
        end
    end

    // PAUSE TERMS
    // The state after the cycle is this cycle's value less the decision. Only the signs
    // of the differences are read.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [19:0] clear_none = margin_now - hyst_step;
    wire signed [19:0] clear_other = margin_now - hyst_large;
    wire signed [19:0] clear_own = margin_now - hyst_both;
    // verilator lint_on UNUSEDSIGNAL

    assign headroom_after = headroom_admit || !used_now[12];
    assign room_full = reserve_admit ? room_now < 13'sd1 : room_now[12];
    assign room_clear = reserve_admit ? hyst_now > 13'sd0 : !hyst_now[12];
    assign pool_empty = pool_own ? margin_down_both[19] : pool_any ? margin_down_large[19] : margin_now[19];
    assign pool_clear = pool_own ? !clear_own[19] : pool_any ? !clear_other[19] : !clear_none[19];

endmodule

`default_nettype wire
