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

    integer p;

    // SHARE STATE
    // One pipeline forms the count limit of one plane a cycle, in turn from plane 0 in the
    // first cycle after reset. Its first stage registers the free pool space, the class
    // settings and the plane's class, all as they stood at the end of the cycle before.
    reg  [1:0]  turn;
    reg  [1:0]  plane_a, plane_b;
    reg signed [12:0] free_a;
    reg  [11:0] g_a;
    reg         small_a;
    reg  [2:0]  shift_a;
    reg  [3:0]  cap_a;
    reg  [2:0]  turn_class;

    always @* begin
        turn_class = 3'd0;
        for (p = 0; p < 4; p = p + 1)
            if (turn == p[1:0])
                turn_class = plane_class[3*p +: 3];
    end

    always @(posedge clk) begin : share_state
        integer cc;
        turn <= rst ? 2'd0 : turn + 2'd1;
        plane_a <= turn;
        free_a <= $signed({1'b0, pool_size}) - $signed({1'b0, pool_total});
        for (cc = 0; cc < 8; cc = cc + 1)
            if (turn_class == cc[2:0]) begin
                g_a <= reserve_size[12*cc +: 12];
                small_a <= own_large[cc];
                shift_a <= shift[3*cc +: 3];
                cap_a <= cap_applied[4*cc +: 4];
            end
    end

    // SCALED SHARE
    // G << -a + max(F, 0) << a, with the count side scaled by k - a to match.
    reg  [19:0] share_b;
    reg  [3:0]  scale_b;
    reg         on_b;
    wire [11:0] free_positive = free_a[12] ? 12'd0 : free_a[11:0];

    always @(posedge clk) begin
        plane_b <= plane_a;
        on_b <= cap_a[3];
        if (small_a) begin
            share_b <= ({8'd0, g_a} << shift_a) + {8'd0, free_positive};
            scale_b <= {1'b0, cap_a[2:0]} + {1'b0, shift_a};
        end else begin
            share_b <= {8'd0, g_a} + ({8'd0, free_positive} << shift_a[1:0]);
            scale_b <= {1'b0, cap_a[2:0]};
        end
    end

    // COUNT LIMIT
    // The least count that fails: the share divided by 2^scale, rounded up.
    reg  [11:0] limit [0:3];
    wire [20:0] rounded = {1'b0, share_b} + ((21'd1 << scale_b) - 21'd1);
    wire [20:0] quotient = rounded >> scale_b;

    always @(posedge clk) begin : limit_registers
        integer plane;
        if (rst) begin
            cap_on <= 4'd0;
            for (plane = 0; plane < 4; plane = plane + 1)
                limit[plane] <= 12'hFFF;
        end else begin
            cap_on[plane_b] <= on_b;
            limit[plane_b] <= |quotient[20:12] ? 12'hFFF : quotient[11:0];
        end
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
