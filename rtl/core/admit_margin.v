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
    reg  [2:0]  large_code;                 // the last cycle's step counts, codes 0..5 for -1..4
    reg  [2:0]  small_code;
    reg  signed [11:0] multiple [0:5];      // (q - 1) * 2^|a|
    reg  [10:0] charge [0:11];              // j * w
    reg  [11:0] above_held;                 // the last cycle's margin > j * w, j 0..11
    reg  [2:0]  last_count;                 // the last cycle's pool admissions of all classes

    // MARGIN OF THIS CYCLE
    // The large step is a registered multiple picked by the last cycle's code, so the
    // three-input sums below read registers through one mux.
    reg  signed [3:0]  small_step;
    reg  signed [11:0] large_step;
    reg  signed [19:0] margin, margin_hyst;

    always @* begin
        small_step = $signed({1'b0, small_code}) - 4'sd1;
        large_step = multiple[0];
        for (j = 1; j < 6; j = j + 1)
            if (large_code == j[2:0])
                large_step = multiple[j];
        margin = held - $signed({{8{large_step[11]}}, large_step}) - $signed({{16{small_step[3]}}, small_step});
        margin_hyst = held_hyst - $signed({{8{large_step[11]}}, large_step}) -
                      $signed({{16{small_step[3]}}, small_step});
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
    // Row r is the margin of this cycle less r large steps, taken from the held margin in one
    // sum of four inputs on 14 bits: a held margin outside -4096..4095 decides by its sign,
    // because the steps of two cycles stay below 1100. The small steps are single units and
    // are compared in logic. The large steps are registered constants, since a shift here
    // is shared by synthesis across rows and classes behind the late counts.
    integer r, x, y;
    reg  [9:0]  row_step [0:4];             // r * 2^|a|
    reg  signed [13:0] row [0:4];
    reg  signed [13:0] row_hyst [0:4];
    reg         wide, wide_hyst;

    function small_above;
        input signed [13:0] value;
        input integer       limit;
        begin
            small_above = !value[13] && (|value[12:3] || {29'd0, value[2:0]} > limit);
        end
    endfunction

    always @* begin
        wide = !(&held[19:12] || !(|held[19:12]));
        wide_hyst = !(&held_hyst[19:12] || !(|held_hyst[19:12]));
        for (r = 0; r < 5; r = r + 1) begin
            row[r] = $signed({held[12], held[12:0]}) - $signed({{2{large_step[11]}}, large_step}) -
                     $signed({{10{small_step[3]}}, small_step}) - $signed({4'd0, row_step[r]});
            row_hyst[r] = $signed({held_hyst[12], held_hyst[12:0]}) - $signed({{2{large_step[11]}}, large_step}) -
                          $signed({{10{small_step[3]}}, small_step}) - $signed({4'd0, row_step[r]});
        end
        pause_zero = 15'd0;
        pause_hyst = 15'd0;
        for (x = 0; x < 5; x = x + 1)
            for (y = 0; y <= x; y = y + 1) begin
                pause_zero[x*(x+1)/2 + y] = wide ? !held[19] :
                    own_large ? small_above(row[y], x) : small_above(row[x], y);
                pause_hyst[x*(x+1)/2 + y] = wide_hyst ? !held_hyst[19] :
                    own_large ? small_above(row_hyst[y], x) : small_above(row_hyst[x], y);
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

    wire [2:0] all_code_now = step_code(ones(pool_admit), depart_pool);
    wire [2:0] own_code_now = step_code(ones(pool_admit & own_slot), depart_own);

    always @(posedge clk) begin : registers_1
        integer jj;
        for (jj = 0; jj < 12; jj = jj + 1)
            charge[jj] <= (jj[10:0] << shift) + jj[10:0];
        for (jj = 0; jj < 6; jj = jj + 1)
            multiple[jj] <= (jj[11:0] - 12'd1) << shift;
        for (jj = 0; jj < 5; jj = jj + 1)
            row_step[jj] <= jj[9:0] << shift;
        above_held <= above_now;
        if (rst) begin
            held <= RESET_MARGIN;
            held_hyst <= RESET_MARGIN_HYST;
            large_code <= 3'd1;
            small_code <= 3'd1;
            last_count <= 3'd0;
        end else if (load) begin
            held <= load_margin;
            held_hyst <= load_margin_hyst;
            large_code <= 3'd1;
            small_code <= 3'd1;
            last_count <= 3'd0;
        end else begin
            held <= margin;
            held_hyst <= margin_hyst;
            large_code <= own_large ? own_code_now : all_code_now;
            small_code <= own_large ? all_code_now : own_code_now;
            last_count <= ones(pool_admit);
        end
    end

endmodule

`default_nettype wire
