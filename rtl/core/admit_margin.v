`default_nettype none
// Pool margin of one class, one cycle behind, and its charged compare bits.
module admit_margin (
    input  wire        clk,
    input  wire        rst,

    // constants, changed only in an admission hold
    input  wire        own_large,          // alpha below 1: the class's own step is the large one
    input  wire [2:0]  shift,              // |a|
    input  wire        load,
    input  wire [19:0] load_margin,        // m
    input  wire [19:0] load_margin_hyst,   // m - T

    // the cycle's pool admissions, in slot order, and the next departure
    input  wire [3:0]  pool_admit,
    input  wire [3:0]  own_slot,
    input  wire        depart_pool,
    input  wire        depart_own,

    // m > (n + j) * w for the margin m at the start of the last cycle with its departure
    // applied, n the last cycle's pool admissions and w = 2^|a| + 1
    output reg  [7:0]  above_charge,       // j 0..7

    // the exact margin after this cycle > 0, and > T, for x pool admissions of all classes
    // and y of this class in the cycle, bit x(x+1)/2 + y
    output reg  [14:0] pause_zero,
    output reg  [14:0] pause_hyst
);

    localparam [19:0] RESET_MARGIN = 20'd2400;
    localparam [19:0] RESET_MARGIN_HYST = 20'd2392;

    integer j;

    // STATE
    // The margin of the last cycle and that cycle's step counts are registered, so the
    // subtraction below reads registers only.
    reg  signed [19:0] held;
    reg  signed [19:0] held_hyst;
    reg  [2:0]  all_code;                   // codes 0..5 for -1..4
    reg  [2:0]  own_code;
    reg  [10:0] charge [0:11];              // j * w
    reg  [11:0] above_held;                 // the last cycle's margin > j * w, j 0..11
    reg  [2:0]  last_count;                 // the last cycle's pool admissions of all classes

    // MARGIN OF THIS CYCLE
    reg  signed [3:0]  all_count, own_count, large_count, small_count;
    reg  signed [11:0] step;
    reg  signed [19:0] margin, margin_hyst;

    always @* begin
        all_count = $signed({1'b0, all_code}) - 4'sd1;
        own_count = $signed({1'b0, own_code}) - 4'sd1;
        large_count = own_large ? own_count : all_count;
        small_count = own_large ? all_count : own_count;
        step = ($signed({{8{large_count[3]}}, large_count}) <<< shift) +
               $signed({{8{small_count[3]}}, small_count});
        margin = held - $signed({{8{step[11]}}, step});
        margin_hyst = held_hyst - $signed({{8{step[11]}}, step});
    end

    // CHARGED COMPARES
    // Every j * w is below 2048, so a margin at or above 2048 passes without a compare.
    // The compares are registered and then read a cycle late, charged with that cycle's
    // pool admissions too.
    reg  [11:0] above_now;

    always @* begin
        for (j = 0; j < 12; j = j + 1)
            above_now[j] = !margin[19] && (|margin[18:11] || margin[10:0] > charge[j]);
        above_charge = 8'd0;
        for (j = 0; j < 5; j = j + 1)
            if (last_count == j[2:0])
                above_charge = above_held[j +: 8];
    end

    // PAUSE TERMS
    // Row r is the margin less r large steps, on the low bits only: every step of a cycle is
    // below 1024, so a margin at or above 1024 passes and a negative one fails. The small
    // steps are compared in logic. The large steps are registered constants, because a shift
    // here is shared by synthesis across rows and classes behind the late counts.
    integer r, x, y;
    reg  [9:0]  large_step [0:4];           // r * 2^|a|
    reg  signed [11:0] row [0:4];
    reg  signed [11:0] row_hyst [0:4];
    reg         high, high_hyst;

    function small_above;
        input signed [11:0] value;
        input integer       limit;
        begin
            small_above = !value[11] && (|value[10:3] || {29'd0, value[2:0]} > limit);
        end
    endfunction

    always @* begin
        high = !margin[19] && |margin[18:10];
        high_hyst = !margin_hyst[19] && |margin_hyst[18:10];
        for (r = 0; r < 5; r = r + 1) begin
            row[r] = $signed({2'b00, margin[9:0]}) - $signed({2'b00, large_step[r]});
            row_hyst[r] = $signed({2'b00, margin_hyst[9:0]}) - $signed({2'b00, large_step[r]});
        end
        pause_zero = 15'd0;
        pause_hyst = 15'd0;
        for (x = 0; x < 5; x = x + 1)
            for (y = 0; y <= x; y = y + 1) begin
                pause_zero[x*(x+1)/2 + y] = !margin[19] &&
                    (high || (own_large ? small_above(row[y], x) : small_above(row[x], y)));
                pause_hyst[x*(x+1)/2 + y] = !margin_hyst[19] &&
                    (high_hyst || (own_large ? small_above(row_hyst[y], x) : small_above(row_hyst[x], y)));
            end
    end

    // STEPS OF THE CYCLE
    // Counts are codes 0..5 for -1..4, built from the admission bits without adders.
    function [2:0] ones;
        input [3:0] bits;
        begin
            ones[0] = ^bits;
            ones[1] = (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ ((bits[0] ^ bits[1]) & (bits[2] ^ bits[3]));
            ones[2] = &bits;
        end
    endfunction

    function [2:0] step_code;
        input [2:0] count;
        input       depart;
        begin
            case ({count, depart})
                4'b000_1: step_code = 3'd0;
                4'b000_0, 4'b001_1: step_code = 3'd1;
                4'b001_0, 4'b010_1: step_code = 3'd2;
                4'b010_0, 4'b011_1: step_code = 3'd3;
                4'b011_0, 4'b100_1: step_code = 3'd4;
                default: step_code = 3'd5;
            endcase
        end
    endfunction

    always @(posedge clk) begin : registers_1
        integer jj;
        for (jj = 0; jj < 12; jj = jj + 1)
            charge[jj] <= jj[10:0] * ((11'd1 << shift) + 11'd1);
        for (jj = 0; jj < 5; jj = jj + 1)
            large_step[jj] <= jj[9:0] << shift;
        above_held <= above_now;
        if (rst) begin
            held <= RESET_MARGIN;
            held_hyst <= RESET_MARGIN_HYST;
            all_code <= 3'd1;
            own_code <= 3'd1;
            last_count <= 3'd0;
        end else if (load) begin
            held <= load_margin;
            held_hyst <= load_margin_hyst;
            all_code <= 3'd1;
            own_code <= 3'd1;
            last_count <= 3'd0;
        end else begin
            held <= margin;
            held_hyst <= margin_hyst;
            all_code <= step_code(ones(pool_admit), depart_pool);
            own_code <= step_code(ones(pool_admit & own_slot), depart_own);
            last_count <= ones(pool_admit);
        end
    end

endmodule

`default_nettype wire
