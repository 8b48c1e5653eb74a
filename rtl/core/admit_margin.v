`default_nettype none
// Pool margin of one class, kept as rows of the last cycle and its step counts, and its compare grid.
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

    // m - u*C_all - v*C_own > 0 and the same less T, at the start of the cycle;
    // bit 10(u+1) + v+1 for u, v -1..8, zero where v > u + 1
    output reg  [99:0] grid,
    output reg  [99:0] grid_hyst,
    // the last cycle's pool steps of all classes and of this class, codes 0..5 for -1..4
    output wire [2:0]  all_step,
    output wire [2:0]  own_step
);

    localparam [19:0] RESET_MARGIN = 20'd2400;
    localparam [19:0] RESET_MARGIN_HYST = 20'd2392;

    integer r, code, b;

    // STATE
    // The last cycle's rows -1..4 and its step counts are registered; the margin of this cycle
    // is the row of the large count, m = margin - small, and row r = m - r * C_large.
    reg  [19:0] held [0:5];
    reg  [19:0] held_hyst [0:5];
    reg  [2:0]  large_code;                 // codes 0..5 for -1..4
    reg  [2:0]  small_code;

    reg  [19:0] margin, margin_hyst;

    function [10:0] row_offset;
        input integer row_number;
        input integer steps;
        input integer small_steps;
        // verilator lint_off UNUSEDSIGNAL
        reg   [31:0] value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            value = row_number * (1 << steps) + small_steps;
            row_offset = value[10:0];
        end
    endfunction
    reg  [10:0] offset [0:9];               // rows -1..8: (r << shift) + small

    always @* begin
        margin = held[0];
        margin_hyst = held_hyst[0];
        for (code = 1; code < 6; code = code + 1)
            if (large_code == code[2:0]) begin
                margin = held[code];
                margin_hyst = held_hyst[code];
            end
        // a table of the two small inputs, so no adder precedes the rows
        for (r = 0; r < 10; r = r + 1) begin
            offset[r] = 11'd0;
            for (b = 0; b < 8; b = b + 1)
                for (code = 0; code < 6; code = code + 1)
                    if (shift == b[2:0] && small_code == code[2:0])
                        offset[r] = row_offset(r - 1, b, code - 1);
        end
    end

    // ROWS
    reg  [19:0] row [0:9];
    reg  [19:0] row_hyst [0:9];

    always @* begin
        for (r = 0; r < 10; r = r + 1) begin
            row[r] = margin - {{9{offset[r][10]}}, offset[r]};
            row_hyst[r] = margin_hyst - {{9{offset[r][10]}}, offset[r]};
        end
    end

    // value > k for k -1..15, in logic rather than a carry chain
    function above;
        input [19:0]  value;
        input integer k;
        reg   [15:0]  greater;
        begin
            greater = 16'hFFFF << (k + 1);
            above = !value[19] && (|value[18:4] || greater[value[3:0]]);
        end
    endfunction

    // GRID
    // Bit (u, v) reads row u against v when the all-class step is the large one, else row v
    // against u.
    integer u, v;

    always @* begin
        grid = 100'd0;
        grid_hyst = 100'd0;
        for (u = -1; u < 9; u = u + 1)
            for (v = -1; v < 9; v = v + 1)
                if (v <= u + 1) begin
                    grid[10*(u+1) + v+1] = own_large ? above(row[v + 1], u) : above(row[u + 1], v);
                    grid_hyst[10*(u+1) + v+1] = own_large ? above(row_hyst[v + 1], u) : above(row_hyst[u + 1], v);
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

    wire [2:0] all_code = step_code(ones(pool_admit), depart_pool);
    wire [2:0] own_code = step_code(ones(pool_admit & own_slot), depart_own);

    always @(posedge clk) begin : registers_1
        integer rr;
        if (rst) begin
            for (rr = 0; rr < 6; rr = rr + 1) begin
                held[rr] <= RESET_MARGIN;
                held_hyst[rr] <= RESET_MARGIN_HYST;
            end
            large_code <= 3'd1;
            small_code <= 3'd1;
        end else if (load) begin
            for (rr = 0; rr < 6; rr = rr + 1) begin
                held[rr] <= load_margin;
                held_hyst[rr] <= load_margin_hyst;
            end
            large_code <= 3'd1;
            small_code <= 3'd1;
        end else begin
            for (rr = 0; rr < 6; rr = rr + 1) begin
                held[rr] <= row[rr];
                held_hyst[rr] <= row_hyst[rr];
            end
            large_code <= own_large ? own_code : all_code;
            small_code <= own_large ? all_code : own_code;
        end
    end

    assign all_step = own_large ? small_code : large_code;
    assign own_step = own_large ? large_code : small_code;

endmodule

`default_nettype wire
