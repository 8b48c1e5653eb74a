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

    // departure of the next cycle, known early
    input  wire        next_pool_any,
    input  wire        next_pool_own,
    input  wire        next_reserve,
    input  wire        next_headroom,

    // decision of this cycle, late
    input  wire        pool_any,
    input  wire        pool_own,
    input  wire        reserve_admit,
    input  wire        headroom_admit,

    // at the start of this cycle, with its departure
    output reg         room_open,
    output reg         pool_open,
    output reg         headroom_open,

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
    // Each value is registered for every outcome of the last cycle's decision, less one, so
    // the decision only picks a register and every test is a sign bit.
    reg  signed [19:0] margin_after_none, margin_after_other, margin_after_own;
    reg  signed [12:0] room_after_none, room_after_admit;
    reg  signed [12:0] hyst_after_none, hyst_after_admit;
    reg  signed [12:0] headroom_after_none, headroom_after_admit;
    reg  signed [12:0] used_after_none, used_after_admit;
    reg  [1:0]  pool_last;                  // 0 none, 1 another class, 2 own
    reg         reserve_last, headroom_last;

    reg  signed [19:0] margin_now;          // m - 1
    reg  signed [12:0] room_now;            // G - g - 1
    reg  signed [12:0] hyst_now;            // G - g - min(hyst, G)
    reg  signed [12:0] headroom_now;        // H - h - 1
    reg  signed [12:0] used_now;            // h - 1

    always @* begin
        margin_now = pool_last == 2'd2 ? margin_after_own : pool_last == 2'd1 ? margin_after_other :
                     margin_after_none;
        room_now = reserve_last ? room_after_admit : room_after_none;
        hyst_now = reserve_last ? hyst_after_admit : hyst_after_none;
        headroom_now = headroom_last ? headroom_after_admit : headroom_after_none;
        used_now = headroom_last ? used_after_admit : used_after_none;
    end

    // NEXT CYCLE
    // Every sum the next departure and this decision can ask for is formed from the value of
    // this cycle, so both only select: the departure first, the decision last.
    reg  signed [19:0] margin_up_large, margin_up_both, margin_up_own;
    reg  signed [19:0] margin_down_large, margin_down_both, margin_down_own;
    reg  signed [19:0] margin_none, margin_other, margin_own;
    reg  signed [12:0] room_none, room_admit, hyst_none, hyst_admit;
    reg  signed [12:0] headroom_none, headroom_admit_next, used_none, used_admit;

    always @* begin
        margin_up_large = margin_now + large_step;
        margin_up_both = margin_now + both_steps;
        margin_up_own = margin_now + own_step;
        margin_down_large = margin_now - large_step;
        margin_down_both = margin_now - both_steps;
        margin_down_own = margin_now - own_step;
        margin_none = next_pool_own ? margin_up_both : next_pool_any ? margin_up_large : margin_now;
        margin_other = next_pool_own ? margin_up_own : next_pool_any ? margin_now : margin_down_large;
        margin_own = next_pool_own ? margin_now : next_pool_any ? margin_down_own : margin_down_both;

        room_none = next_reserve ? room_now + 13'sd1 : room_now;
        room_admit = next_reserve ? room_now : room_now - 13'sd1;
        hyst_none = next_reserve ? hyst_now + 13'sd1 : hyst_now;
        hyst_admit = next_reserve ? hyst_now : hyst_now - 13'sd1;
        headroom_none = next_headroom ? headroom_now + 13'sd1 : headroom_now;
        headroom_admit_next = next_headroom ? headroom_now : headroom_now - 13'sd1;
        used_none = next_headroom ? used_now - 13'sd1 : used_now;
        used_admit = next_headroom ? used_now : used_now + 13'sd1;
    end

    always @(posedge clk) begin
        if (rst_local) begin
            margin_after_none <= 20'sd2399;
            margin_after_other <= 20'sd2399;
            margin_after_own <= 20'sd2399;
            room_after_none <= 13'sd63;
            room_after_admit <= 13'sd63;
            hyst_after_none <= 13'sd56;
            hyst_after_admit <= 13'sd56;
            headroom_after_none <= RESET_HEADROOM;
            headroom_after_admit <= RESET_HEADROOM;
            used_after_none <= -13'sd1;
            used_after_admit <= -13'sd1;
            pool_last <= 2'd0;
            reserve_last <= 1'b0;
            headroom_last <= 1'b0;
            room_open <= 1'b1;
            pool_open <= 1'b1;
            headroom_open <= !RESET_HEADROOM[12];
        end else if (load) begin
            margin_after_none <= $signed(load_margin) - 20'sd1;
            margin_after_other <= $signed(load_margin) - 20'sd1;
            margin_after_own <= $signed(load_margin) - 20'sd1;
            room_after_none <= $signed(load_room) - 13'sd1;
            room_after_admit <= $signed(load_room) - 13'sd1;
            hyst_after_none <= load_room_hyst;
            hyst_after_admit <= load_room_hyst;
            headroom_after_none <= $signed(load_headroom) - 13'sd1;
            headroom_after_admit <= $signed(load_headroom) - 13'sd1;
            used_after_none <= $signed({1'b0, load_used}) - 13'sd1;
            used_after_admit <= $signed({1'b0, load_used}) - 13'sd1;
            pool_last <= 2'd0;
            reserve_last <= 1'b0;
            headroom_last <= 1'b0;
            room_open <= $signed(load_room) > 13'sd0;
            pool_open <= $signed(load_margin) > 20'sd0;
            headroom_open <= $signed(load_headroom) > 13'sd0;
        end else begin
            margin_after_none <= margin_none;
            margin_after_other <= margin_other;
            margin_after_own <= margin_own;
            room_after_none <= room_none;
            room_after_admit <= room_admit;
            hyst_after_none <= hyst_none;
            hyst_after_admit <= hyst_admit;
            headroom_after_none <= headroom_none;
            headroom_after_admit <= headroom_admit_next;
            used_after_none <= used_none;
            used_after_admit <= used_admit;
            pool_last <= pool_own ? 2'd2 : pool_any ? 2'd1 : 2'd0;
            reserve_last <= reserve_admit;
            headroom_last <= headroom_admit;
            room_open <= reserve_admit ? !room_admit[12] : !room_none[12];
            pool_open <= pool_own ? !margin_own[19] : pool_any ? !margin_other[19] : !margin_none[19];
            headroom_open <= headroom_admit ? !headroom_admit_next[12] : !headroom_none[12];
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
