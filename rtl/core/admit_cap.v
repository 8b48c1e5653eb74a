`default_nettype none
// Fairness cap of every plane's cell: the count limit of its class and the cap bits for the pick.
module admit_cap (
    input  wire             clk,
    input  wire             rst,

    input  wire [11:0]      plane_class,         // plane p: [3p+2:3p], the header's class
    input  wire [8*12-1:0]  reserve_size,
    input  wire [7:0]       own_large,           // a < 0
    input  wire [23:0]      shift,               // |a|
    input  wire [31:0]      cap_applied,         // class c: [4c+3:4c], {on, k}
    input  wire [11:0]      pool_size,
    input  wire [11:0]      pool_total,

    input  wire [47:0]      use_count,           // plane p: [12p+11:12p]
    input  wire [3:0]       use_admitted_last,
    input  wire [3:0]       depart_match,        // the departure applied in the next cycle is of the plane's cell

    output reg  [3:0]       cap_on,
    output reg  [3:0]       cap_pass,            // passes at the count of the next decision
    output reg  [3:0]       cap_pass_one_more    // passes with one more cell of its own
);

    integer p, c;

    // FREE POOL SPACE
    reg signed [12:0] free_space;

    always @(posedge clk)
        free_space <= $signed({1'b0, pool_size}) - $signed({1'b0, pool_total});

    wire [11:0] free_positive = free_space[12] ? 12'd0 : free_space[11:0];

    // SCALED SHARE
    // G << -a + max(F, 0) << a, with the count side scaled by k - a to match.
    reg  [19:0] share [0:3];
    reg  [3:0]  scale [0:3];
    reg  [3:0]  on_share;
    reg  [19:0] share_next [0:3];
    reg  [3:0]  scale_next [0:3];
    reg  [3:0]  on_next;
    reg  [11:0] class_g;
    reg         class_small;
    reg  [2:0]  class_shift;
    reg  [3:0]  class_cap;

    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            class_g = 12'd0;
            class_small = 1'b0;
            class_shift = 3'd0;
            class_cap = 4'd0;
            for (c = 0; c < 8; c = c + 1)
                if (plane_class[3*p +: 3] == c[2:0]) begin
                    class_g = reserve_size[12*c +: 12];
                    class_small = own_large[c];
                    class_shift = shift[3*c +: 3];
                    class_cap = cap_applied[4*c +: 4];
                end
            if (class_small) begin
                share_next[p] = ({8'd0, class_g} << class_shift) + {8'd0, free_positive};
                scale_next[p] = {1'b0, class_cap[2:0]} + {1'b0, class_shift};
            end else begin
                share_next[p] = {8'd0, class_g} + ({8'd0, free_positive} << class_shift[1:0]);
                scale_next[p] = {1'b0, class_cap[2:0]};
            end
            on_next[p] = class_cap[3];
        end
    end

    always @(posedge clk) begin : share_registers
        integer plane;
        for (plane = 0; plane < 4; plane = plane + 1) begin
            share[plane] <= share_next[plane];
            scale[plane] <= scale_next[plane];
        end
        on_share <= on_next;
    end

    // COUNT LIMIT
    // The least count that fails: the share divided by 2^scale, rounded up.
    reg  [11:0] limit [0:3];
    reg  [11:0] limit_next [0:3];
    reg  [20:0] rounded, quotient;

    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            rounded = {1'b0, share[p]} + ((21'd1 << scale[p]) - 21'd1);
            quotient = rounded >> scale[p];
            limit_next[p] = |quotient[20:12] ? 12'hFFF : quotient[11:0];
        end
    end

    always @(posedge clk) begin : limit_registers
        integer plane;
        for (plane = 0; plane < 4; plane = plane + 1)
            limit[plane] <= limit_next[plane];
        if (rst)
            cap_on <= 4'd0;
        else
            cap_on <= on_share;
    end

    // CAP BITS
    // The count of the next decision is the live count, plus the admission of the last
    // cycle, less the departure of the next one. Each is one of four offsets of a single
    // difference, so only one carry chain lies between the count and the bits.
    reg  [12:0] over;
    reg         upper_ones, at_most_zero, below_zero, below_one, below_two;

    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            over = {1'b0, use_count[12*p +: 12]} - {1'b0, limit[p]};
            upper_ones = &over[12:1];
            below_zero = over[12];
            at_most_zero = over[12] || over == 13'd0;
            below_one = over[12] && !(upper_ones && over[0]);
            below_two = below_one && !upper_ones;
            case ({use_admitted_last[p], depart_match[p]})
                2'b01: begin
                    cap_pass[p] = at_most_zero;
                    cap_pass_one_more[p] = below_zero;
                end
                2'b10: begin
                    cap_pass[p] = below_one;
                    cap_pass_one_more[p] = below_two;
                end
                default: begin
                    cap_pass[p] = below_zero;
                    cap_pass_one_more[p] = below_one;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
