`default_nettype none
// Admission, occupancy accounting, pause level and free lists of the core domain.
module admit (
    input  wire             clk,
    input  wire             rst,

    // arrivals, one per plane
    input  wire [3:0]       arrival_valid,
    input  wire [19:0]      arrival_source,     // plane p: [5p+4:5p]
    input  wire [11:0]      arrival_class,      // plane p: [3p+2:3p]
    input  wire [63:0]      arrival_seq,        // plane p: [16p+15:16p]
    output reg  [3:0]       arrival_taken,
    output reg  [3:0]       arrival_admitted,
    output reg  [7:0]       arrival_region,     // plane p: [2p+1:2p], 0 reserve 1 pool 2 headroom 3 drop

    // departure
    input  wire             departure_valid,
    input  wire [2:0]       departure_class,
    input  wire [11:0]      departure_pointer,

    // targets
    output reg  [3:0]       target_valid,
    output wire [47:0]      target_pointer,     // plane p: [12p+11:12p]

    // bank writes
    output reg  [5:0]       bank_write,
    output reg  [11:0]      bank_plane,         // bank b: [2b+1:2b]
    output reg  [53:0]      bank_address,       // bank b: [9b+8:9b]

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
    output reg              config_refused,
    output wire [17*12-1:0] config_effective,

    // occupancy and drops
    output wire [8*12-1:0]  use_reserve,
    output wire [8*12-1:0]  use_pool,
    output wire [8*12-1:0]  use_headroom,
    output wire [11:0]      pool_total,
    output reg  [3:0]       drop_valid,
    output reg  [3:0]       drop_lossless
);

    localparam [14:0] CELLS = 15'd3072;
    localparam [11:0] RESET_G = 12'd64;
    localparam [11:0] RESET_H = 12'd40;
    localparam [7:0]  RESET_LOSSLESS = 8'hF0;
    localparam [11:0] RESET_P = 12'd2400;


    // STATE
    reg  [11:0] g [0:7];
    reg  [11:0] p [0:7];
    reg  [11:0] h [0:7];
    reg  [11:0] pool;
    reg  [11:0] G [0:7];
    reg  [11:0] H [0:7];
    reg  [11:0] P;
    reg  [16:0] pending;
    reg  [11:0] pending_value [0:16];
    reg  [3:0]  alpha [0:7];
    reg  [7:0]  lossless_class;
    reg  [7:0]  hyst;
    reg  [1:0]  first_plane;

    reg  [2:0]  target_bank [0:3];
    reg  [2:0]  bank_next;
    reg         freed_valid;
    reg  [11:0] freed_pointer;

    // CONFIGURATION INPUTS
    // Registered here, so a change reaches admission in the same cycle as a
    // config_write presented one cycle after it.
    always @(posedge clk) begin : configuration_inputs
        integer c;
        if (rst) begin
            for (c = 0; c < 8; c = c + 1)
                alpha[c] <= 4'd0;
            lossless_class <= RESET_LOSSLESS;
            hyst <= 8'd8;
        end else begin
            for (c = 0; c < 8; c = c + 1)
                alpha[c] <= alpha_shift[4*c +: 4];
            lossless_class <= lossless;
            hyst <= hysteresis;
        end
    end

    // DEPARTURE
    reg  [7:0]  depart_h, depart_p, depart_g;
    reg  [11:0] g1 [0:7];
    reg  [11:0] p1 [0:7];
    reg  [11:0] h1 [0:7];
    reg  [11:0] pool1;

    always @* begin : departure
        integer c;
        for (c = 0; c < 8; c = c + 1) begin
            depart_h[c] = departure_valid && departure_class == c[2:0] && h[c] != 12'd0;
            depart_p[c] = departure_valid && departure_class == c[2:0] && h[c] == 12'd0 && p[c] != 12'd0;
            depart_g[c] = departure_valid && departure_class == c[2:0] && h[c] == 12'd0 && p[c] == 12'd0;
            g1[c] = g[c] - {11'd0, depart_g[c]};
            p1[c] = p[c] - {11'd0, depart_p[c]};
            h1[c] = h[c] - {11'd0, depart_h[c]};
        end
        pool1 = pool - {11'd0, |depart_p};
    end

    // COMPARE BITS
    // Every comparison an arrival can need is made from registered state: n
    // earlier admissions of its class (0..4), q earlier pool admissions of its
    // class and Q pool admissions of all classes (q <= Q <= 4). The departure
    // only moves the index into these bits.
    //
    // The pool test p + q < limit(pool + Q) is turned into one margin per class
    // and a small threshold, so the limit is never formed. With free = P - pool,
    //   a >= 0:  margin = free - (p >> a),     test: margin > Q + (((p mod 2^a) + q) >> a)
    //   a < 0:   margin = (free >>> -a) - p,   test: margin > q - (((free mod 2^-a) - Q) >>> -a)
    // Both hold for a zero or negative free space, where the limit is zero.
    reg  [4:0]  reserve_room [0:7];      // g1 + n < G
    reg  [4:0]  reserve_hyst [0:7];      // g1 + n + min(hyst, G) <= G
    reg  [3:0]  headroom_room [0:7];     // h1 + n < H
    reg  [24:0] pool_room [0:7];         // p1 + q < limit(pool1 + Q), index 5Q + q
    reg  [24:0] pool_hyst [0:7];         // p1 + q + hyst < limit(pool1 + Q)

    // value > k for a small k, without a carry chain
    function above;
        input [14:0]  value;
        input integer k;
        begin
            if (k >= 0)
                above = !value[14] && (|value[13:4] || value[3:0] > k[3:0]);
            else if (k == -1)
                above = !value[14];
            else
                above = !value[14] || &value[13:0];
        end
    endfunction

    // threshold offset of one margin, -1..8
    function signed [4:0] offset;
        input [3:0]  shift;
        input [6:0]  low;                // low bits of p (a >= 0) or free (a < 0)
        input integer q;                 // q' = q - 1 when a >= 0, Q' when a < 0
        reg   signed [31:0] sum;
        begin
            if (!shift[3]) begin
                sum = $signed({25'd0, low & ((7'd1 << shift[1:0]) - 7'd1)}) + q;
                sum = sum >>> shift[1:0];
                offset = sum[4:0];
            end else begin
                sum = $signed({25'd0, low & ((7'd1 << (~shift[2:0] + 3'd1)) - 7'd1)}) - q;
                sum = -(sum >>> (~shift[2:0] + 3'd1));
                offset = sum[4:0];
            end
        end
    endfunction

    reg  [13:0] free;
    reg  [12:0] reserve_slack [0:7];
    reg  [12:0] hyst_slack [0:7];
    reg  [12:0] headroom_slack [0:7];
    reg  [14:0] margin [0:7];
    reg  [14:0] margin_hyst [0:7];
    reg  [10:0] margin_above [0:7];      // bit k + 2: margin > k, k = -2..8
    reg  [10:0] hyst_above [0:7];

    always @* begin : compare
        integer c, k, q, n, i, t;
        reg [14:0] slack;
        reg [13:0] shifted_free;
        reg [12:0] p_hyst;
        reg signed [4:0] offset_q [0:5];
        reg signed [4:0] offset_h [0:5];
        reg signed [4:0] offset_Q [0:5];
        free = {2'd0, P} - {2'd0, pool};
        for (c = 0; c < 8; c = c + 1) begin
            reserve_slack[c] = {1'b0, G[c]} - {1'b0, g[c]};
            hyst_slack[c] = reserve_slack[c] - {1'b0, ({4'd0, hyst} > G[c] ? G[c] : {4'd0, hyst})};
            headroom_slack[c] = {1'b0, H[c]} - {1'b0, h[c]};
            for (n = 0; n < 5; n = n + 1) begin
                slack = {{2{reserve_slack[c][12]}}, reserve_slack[c]};
                reserve_room[c][n] = depart_g[c] ? above(slack, n - 1) : above(slack, n);
                slack = {{2{hyst_slack[c][12]}}, hyst_slack[c]};
                reserve_hyst[c][n] = depart_g[c] ? above(slack, n - 2) : above(slack, n - 1);
            end
            for (n = 0; n < 4; n = n + 1) begin
                slack = {{2{headroom_slack[c][12]}}, headroom_slack[c]};
                headroom_room[c][n] = depart_h[c] ? above(slack, n - 1) : above(slack, n);
            end

            // margins
            p_hyst = {1'b0, p[c]} + {5'd0, hyst};
            shifted_free = $signed(free) >>> (~alpha[c][2:0] + 3'd1);
            if (!alpha[c][3]) begin
                margin[c] = {free[13], free} - ({3'd0, p[c]} >> alpha[c][1:0]);
                margin_hyst[c] = {free[13], free} - ({2'd0, p_hyst} >> alpha[c][1:0]);
            end else begin
                margin[c] = {shifted_free[13], shifted_free} - {3'd0, p[c]};
                margin_hyst[c] = {shifted_free[13], shifted_free} - {2'd0, p_hyst};
            end
            for (k = 0; k < 11; k = k + 1) begin
                margin_above[c][k] = above(margin[c], k - 2);
                hyst_above[c][k] = above(margin_hyst[c], k - 2);
            end

            // thresholds for q' = q - 1 (own pool departure) and Q' = Q - 1 (any pool departure)
            for (q = 0; q < 6; q = q + 1) begin
                offset_q[q] = offset(alpha[c], p[c][6:0], q - 1);
                offset_h[q] = offset(alpha[c], p_hyst[6:0], q - 1);
                offset_Q[q] = offset(alpha[c], free[6:0], q - 1);
            end
            for (k = 0; k < 5; k = k + 1)
                for (q = 0; q < 5; q = q + 1) begin
                    i = q - depart_p[c];
                    t = k - (|depart_p);
                    // Signed offsets index in integer width on purpose.
                    // verilator lint_off WIDTHEXPAND
                    if (!alpha[c][3]) begin
                        pool_room[c][5*k+q] = q <= k && margin_above[c][t + offset_q[i + 1] + 2];
                        pool_hyst[c][5*k+q] = q <= k && hyst_above[c][t + offset_h[i + 1] + 2];
                    end else begin
                        pool_room[c][5*k+q] = q <= k && margin_above[c][i + offset_Q[t + 1] + 2];
                        pool_hyst[c][5*k+q] = q <= k && hyst_above[c][i + offset_Q[t + 1] + 2];
                    end
                    // verilator lint_on WIDTHEXPAND
                end
        end
    end

    // DECISIONS
    // Arrivals are taken in plane order from the first_plane pointer. Each one reads
    // the compare bit selected by the admissions before it in this cycle.
    reg  [2:0]  added_g [0:7];
    reg  [2:0]  added_p [0:7];
    reg  [2:0]  added_h [0:7];
    reg  [2:0]  added_pool;
    reg  [3:0]  admitted;
    reg  [3:0]  dropped;
    reg  [1:0]  region [0:3];
    reg  [1:0]  order_plane [0:3];
    reg  [2:0]  arrival_c;
    reg  [2:0]  same;

    always @* begin : decision
        integer c, k, i;
        for (c = 0; c < 8; c = c + 1) begin
            added_g[c] = 3'd0;
            added_p[c] = 3'd0;
            added_h[c] = 3'd0;
        end
        added_pool = 3'd0;
        admitted = 4'd0;
        dropped = 4'd0;
        arrival_taken = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            order_plane[k] = first_plane + k[1:0];
            region[k] = 2'd3;
        end
        for (k = 0; k < 4; k = k + 1) begin
            i = {30'd0, order_plane[k]};
            arrival_c = arrival_class[3*i +: 3];
            same = added_g[arrival_c] + added_p[arrival_c] + added_h[arrival_c];
            if (reserve_room[arrival_c][same])
                region[k] = 2'd0;
            else if (pool_room[arrival_c][{added_pool, 2'b00} + {2'b00, added_pool} + {2'b00, added_p[arrival_c]}])
                region[k] = 2'd1;
            else if (lossless_class[arrival_c] && headroom_room[arrival_c][added_h[arrival_c][1:0]])
                region[k] = 2'd2;
            else
                region[k] = 2'd3;
            if (arrival_valid[i]) begin
                if (region[k] == 2'd3) begin
                    dropped[i] = 1'b1;
                    arrival_taken[i] = 1'b1;
                end else if (target_valid[i]) begin
                    admitted[i] = 1'b1;
                    arrival_taken[i] = 1'b1;
                    case (region[k])
                        2'd0: added_g[arrival_c] = added_g[arrival_c] + 3'd1;
                        2'd1: begin
                            added_p[arrival_c] = added_p[arrival_c] + 3'd1;
                            added_pool = added_pool + 3'd1;
                        end
                        default: added_h[arrival_c] = added_h[arrival_c] + 3'd1;
                    endcase
                end
            end
        end
        arrival_admitted = admitted;
        arrival_region = 8'd0;
        for (k = 0; k < 4; k = k + 1)
            arrival_region[2*order_plane[k] +: 2] = region[k];
    end

    // COUNTERS AFTER ARRIVALS
    // Chosen from sums formed at the start of the cycle, so no adder follows
    // the decisions.
    reg  [11:0] g2 [0:7];
    reg  [11:0] p2 [0:7];
    reg  [11:0] h2 [0:7];
    reg  [11:0] pool2;
    reg  [11:0] g_plus [0:7][0:4];
    reg  [11:0] p_plus [0:7][0:4];
    reg  [11:0] h_plus [0:7][0:4];
    reg  [11:0] pool_plus [0:4];

    always @* begin : arrivals
        integer c, k;
        for (c = 0; c < 8; c = c + 1)
            for (k = 0; k < 5; k = k + 1) begin
                g_plus[c][k] = g1[c] + k[11:0];
                p_plus[c][k] = p1[c] + k[11:0];
                h_plus[c][k] = h1[c] + k[11:0];
            end
        for (k = 0; k < 5; k = k + 1)
            pool_plus[k] = pool1 + k[11:0];
        for (c = 0; c < 8; c = c + 1) begin
            g2[c] = g_plus[c][added_g[c]];
            p2[c] = p_plus[c][added_p[c]];
            h2[c] = h_plus[c][added_h[c]];
        end
        pool2 = pool_plus[added_pool];
    end

    // PAUSE
    // The level is taken from the counters after the arrivals, before any
    // register write of the cycle is applied.
    reg  [7:0]  xoff_next;
    reg         full_reserve, over_limit, clear;

    always @* begin : pause
        integer c;
        for (c = 0; c < 8; c = c + 1) begin
            full_reserve = !reserve_room[c][added_g[c]];
            over_limit = !pool_room[c][{added_pool, 2'b00} + {2'b00, added_pool} + {2'b00, added_p[c]}];
            clear = h2[c] == 12'd0 && !window_term[c] &&
                    (reserve_hyst[c][added_g[c]] || pool_hyst[c][{added_pool, 2'b00} + {2'b00, added_pool} + {2'b00, added_p[c]}]);
            xoff_next[c] = lossless_class[c] &&
                           (h2[c] != 12'd0 || (full_reserve && over_limit) || window_term[c] ||
                            (xoff[c] && !clear));
        end
    end

    // REGISTER WRITES
    // The written value is checked alone against the effective registers. A fall
    // applies at the end of this cycle. A rise is held pending, and at most one
    // pending rise, the first in the order G0..G7, P, H0..H7 that fits, applies
    // per cycle.
    //
    // The fit is judged on the counters after the departure and before the
    // arrivals. Arrivals never raise max(P, pool) or max(H, h), since an
    // admission needs pool < P or h < H, so the sum is the one after the
    // arrivals too, except for the excess of a G fall of the same cycle, which
    // is taken here without that cycle's reserve admissions.
    reg  [13:0] sum_g, sum_h;
    reg  [11:0] current_value;
    reg         write_refused, write_applies;
    reg  [11:0] rise_value [0:16];
    reg  [11:0] Gw [0:7];
    reg  [11:0] Hw [0:7];
    reg  [11:0] Pw;
    reg  [16:0] pending_w;
    reg  [12:0] poolw;
    reg  [13:0] sum_gw, sum_hw_used;
    reg  [14:0] base;
    reg  [16:0] fits;
    reg  [16:0] rise;
    reg         rise_found;
    reg  [11:0] G3 [0:7];
    reg  [11:0] H3 [0:7];
    reg  [11:0] P3;
    reg  [7:0]  reserve_change;
    reg  [11:0] reserve_value [0:7];

    always @* begin : register_writes
        integer c, k;
        reg [12:0] excess;
        sum_g = 14'd0;
        sum_h = 14'd0;
        for (c = 0; c < 8; c = c + 1) begin
            sum_g = sum_g + {2'd0, G[c]};
            sum_h = sum_h + {2'd0, H[c]};
        end
        if (config_field < 5'd8)
            current_value = G[config_field[2:0]];
        else if (config_field < 5'd16)
            current_value = H[config_field[2:0]];
        else
            current_value = P;
        write_refused = config_write && config_field <= 5'd16 &&
                        {1'b0, sum_g} + {1'b0, sum_h} + {3'd0, P} - {3'd0, current_value} +
                        {3'd0, config_value} > CELLS;
        write_applies = config_write && config_field <= 5'd16 && !write_refused &&
                        config_value <= current_value;

        // the write
        for (c = 0; c < 8; c = c + 1) begin
            Gw[c] = G[c];
            Hw[c] = H[c];
        end
        Pw = P;
        poolw = {1'b0, pool1};
        pending_w = pending;
        for (k = 0; k < 17; k = k + 1)
            rise_value[k] = pending_value[k];
        if (config_write && config_field <= 5'd16 && !write_refused) begin
            pending_w[config_field] = !write_applies;
            rise_value[config_field] = config_value;
        end
        excess = 13'd0;
        if (write_applies) begin
            if (config_field < 5'd8) begin
                Gw[config_field[2:0]] = config_value;
                if (g1[config_field[2:0]] > config_value)
                    excess = {1'b0, g1[config_field[2:0]]} - {1'b0, config_value};
            end else if (config_field < 5'd16) begin
                Hw[config_field[2:0]] = config_value;
            end else begin
                Pw = config_value;
            end
        end
        poolw = {1'b0, pool1} + excess;

        // pending rises
        sum_gw = 14'd0;
        sum_hw_used = 14'd0;
        for (c = 0; c < 8; c = c + 1) begin
            sum_gw = sum_gw + {2'd0, Gw[c]};
            sum_hw_used = sum_hw_used + {2'd0, (Hw[c] > h1[c] ? Hw[c] : h1[c])};
        end
        base = {1'b0, sum_gw} + {1'b0, sum_hw_used} + {2'd0, ({1'b0, Pw} > poolw ? {1'b0, Pw} : poolw)};
        for (k = 0; k < 8; k = k + 1) begin
            fits[k] = base - {3'd0, Gw[k]} + {3'd0, rise_value[k]} <= CELLS;
            fits[8+k] = base - {3'd0, (Hw[k] > h1[k] ? Hw[k] : h1[k])} +
                        {3'd0, (rise_value[8+k] > h1[k] ? rise_value[8+k] : h1[k])} <= CELLS;
        end
        fits[16] = {1'b0, sum_gw} + {1'b0, sum_hw_used} +
                   {2'd0, ({1'b0, rise_value[16]} > poolw ? {1'b0, rise_value[16]} : poolw)} <= CELLS;

        rise = 17'd0;
        rise_found = 1'b0;
        for (k = 0; k < 8; k = k + 1)
            if (!rise_found && pending_w[k] && fits[k]) begin
                rise[k] = 1'b1;
                rise_found = 1'b1;
            end
        if (!rise_found && pending_w[16] && fits[16]) begin
            rise[16] = 1'b1;
            rise_found = 1'b1;
        end
        for (k = 8; k < 16; k = k + 1)
            if (!rise_found && pending_w[k] && fits[k]) begin
                rise[k] = 1'b1;
                rise_found = 1'b1;
            end

        for (c = 0; c < 8; c = c + 1) begin
            G3[c] = rise[c] ? rise_value[c] : Gw[c];
            H3[c] = rise[8+c] ? rise_value[8+c] : Hw[c];
            reserve_change[c] = rise[c] || (write_applies && config_field == c[4:0]);
            reserve_value[c] = G3[c];
        end
        P3 = rise[16] ? rise_value[16] : Pw;
    end

    // RESERVE MOVES
    // A new G moves use between reserve, pool and headroom:
    //   g = min(G, g + p + h), p = max(0, g + p - G), h = the rest.
    // The sums after the arrivals differ from those before by the class's own
    // admissions (n of all kinds, m of reserve and pool), so each result is
    // picked from five candidates formed early.
    reg  [11:0] g3 [0:7];
    reg  [11:0] p3 [0:7];
    reg  [11:0] h3 [0:7];
    reg  [11:0] pool3;
    reg  [11:0] pool_move [0:7];       // modulo 2^12, added to the pool count

    always @* begin : reserve_moves
        integer c, k;
        reg [12:0] used_all [0:4];
        reg [12:0] used_reserve_pool [0:4];
        reg [2:0]  all_count, reserve_pool_count;
        reg [11:0] move_write, move_rise;
        move_write = 12'd0;
        move_rise = 12'd0;
        for (c = 0; c < 8; c = c + 1) begin
            for (k = 0; k < 5; k = k + 1) begin
                used_all[k] = {1'b0, g1[c]} + {1'b0, p1[c]} + {1'b0, h1[c]} + k[12:0];
                used_reserve_pool[k] = {1'b0, g1[c]} + {1'b0, p1[c]} + k[12:0];
            end
            all_count = added_g[c] + added_p[c] + added_h[c];
            reserve_pool_count = added_g[c] + added_p[c];
            g3[c] = g2[c];
            p3[c] = p2[c];
            h3[c] = h2[c];
            pool_move[c] = 12'd0;
            if (reserve_change[c]) begin
                if (used_all[all_count] <= {1'b0, reserve_value[c]}) begin
                    g3[c] = used_all[all_count][11:0];
                    p3[c] = 12'd0;
                    h3[c] = 12'd0;
                end else begin
                    g3[c] = reserve_value[c];
                    if (used_reserve_pool[reserve_pool_count] >= {1'b0, reserve_value[c]}) begin
                        p3[c] = used_reserve_pool[reserve_pool_count][11:0] - reserve_value[c];
                        h3[c] = h2[c];
                    end else begin
                        p3[c] = 12'd0;
                        h3[c] = used_all[all_count][11:0] - reserve_value[c];
                    end
                end
                pool_move[c] = p3[c] - p2[c];
            end
            // at most one class changes by a write and one by a rise
            if (rise[c])
                move_rise = pool_move[c];
        end
        if (write_applies && config_field < 5'd8)
            move_write = pool_move[config_field[2:0]];
        pool3 = pool2 + move_write + move_rise;
    end

    always @(posedge clk) begin : state
        integer c;
        if (rst) begin
            for (c = 0; c < 8; c = c + 1) begin
                g[c] <= 12'd0;
                p[c] <= 12'd0;
                h[c] <= 12'd0;
                G[c] <= RESET_G;
                H[c] <= RESET_LOSSLESS[c] ? RESET_H : 12'd0;
            end
            pool <= 12'd0;
            P <= RESET_P;
            pending <= 17'd0;
            config_refused <= 1'b0;
            xoff <= 8'd0;
            first_plane <= 2'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                g[c] <= g3[c];
                p[c] <= p3[c];
                h[c] <= h3[c];
                G[c] <= G3[c];
                H[c] <= H3[c];
            end
            pool <= pool3;
            P <= P3;
            pending <= pending_w & ~rise;
            config_refused <= write_refused;
            xoff <= xoff_next;
            first_plane <= first_plane + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (config_write && config_field <= 5'd16 && !write_refused && !write_applies)
            pending_value[config_field] <= config_value;
    end

    // FREE LISTS
    wire [8:0] head [0:5];
    wire [5:0] bank_nonzero, bank_above_one;
    reg  [5:0] bank_pop;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : free_list
            admit_free_list list (
                .clk(clk),
                .rst(rst),
                .pop(bank_pop[bank]),
                .push(freed_valid && freed_pointer[11:9] == bank),
                .push_address(freed_pointer[8:0]),
                .head(head[bank]),
                .count_nonzero(bank_nonzero[bank]),
                .count_above_one(bank_above_one[bank])
            );
        end
    endgenerate

    // TARGETS
    // A target holds the head of its bank, which is popped when the target is
    // used. At the end of a cycle a plane that waited takes the target of the
    // lowest idle plane still holding one, then every plane without a target
    // scans from bank_next, in plane order.
    reg  [5:0]  bank_held;
    reg  [5:0]  bank_free;
    reg  [3:0]  waited;
    reg  [3:0]  donor;
    reg  [3:0]  target_valid_next;
    reg  [2:0]  target_bank_next [0:3];
    reg  [2:0]  bank_next_next;
    reg  [3:0]  scan;
    reg         found;

    always @* begin : targets
        integer k, b, i;
        bank_pop = 6'd0;
        for (i = 0; i < 4; i = i + 1)
            if (admitted[i])
                bank_pop[target_bank[i]] = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            target_valid_next[i] = target_valid[i] && !admitted[i];
            target_bank_next[i] = target_bank[i];
        end

        // handover
        waited = arrival_valid & ~arrival_taken;
        donor = ~arrival_valid & target_valid;
        for (i = 0; i < 4; i = i + 1)
            if (waited[i]) begin
                found = 1'b0;
                for (k = 0; k < 4; k = k + 1)
                    if (!found && donor[k]) begin
                        found = 1'b1;
                        donor[k] = 1'b0;
                        target_valid_next[k] = 1'b0;
                        target_valid_next[i] = 1'b1;
                        target_bank_next[i] = target_bank[k];
                    end
            end

        // scan
        bank_held = 6'd0;
        for (i = 0; i < 4; i = i + 1)
            if (target_valid_next[i])
                bank_held[target_bank_next[i]] = 1'b1;
        for (b = 0; b < 6; b = b + 1)
            bank_free[b] = bank_pop[b] ? bank_above_one[b] : bank_nonzero[b];
        bank_next_next = bank_next;
        scan = 4'd0;
        found = 1'b0;
        k = 0;
        for (i = 0; i < 4; i = i + 1)
            if (!target_valid_next[i]) begin
                found = 1'b0;
                for (k = 0; k < 6; k = k + 1) begin
                    scan = {1'b0, bank_next_next} + k[3:0];
                    if (scan >= 4'd6)
                        scan = scan - 4'd6;
                    if (!found && !bank_held[scan[2:0]] && bank_free[scan[2:0]]) begin
                        found = 1'b1;
                        target_valid_next[i] = 1'b1;
                        target_bank_next[i] = scan[2:0];
                        bank_held[scan[2:0]] = 1'b1;
                    end
                end
                if (found)
                    bank_next_next = target_bank_next[i] == 3'd5 ? 3'd0 : target_bank_next[i] + 3'd1;
            end
    end

    always @(posedge clk) begin : target_state
        integer i;
        if (rst) begin
            target_valid <= 4'b0000;
            for (i = 0; i < 4; i = i + 1)
                target_bank[i] <= 3'd0;
            bank_next <= 3'd0;
            freed_valid <= 1'b0;
            freed_pointer <= 12'd0;
        end else begin
            target_valid <= target_valid_next;
            for (i = 0; i < 4; i = i + 1)
                target_bank[i] <= target_bank_next[i];
            bank_next <= bank_next_next;
            freed_valid <= departure_valid;
            freed_pointer <= departure_pointer;
        end
    end

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : target_view
            assign target_pointer[12*plane +: 12] = {target_bank[plane], head[target_bank[plane]]};
        end
    endgenerate

    // BANK WRITES, EVENTS AND DROPS
    always @(posedge clk) begin : outputs
        integer k, i;
        if (rst) begin
            bank_write <= 6'd0;
            event_valid <= 4'd0;
            drop_valid <= 4'd0;
            drop_lossless <= 4'd0;
        end else begin
            bank_write <= bank_pop;
            for (k = 0; k < 4; k = k + 1) begin
                i = {30'd0, order_plane[k]};
                event_valid[k] <= admitted[i] || dropped[i];
            end
            drop_valid <= dropped;
            for (i = 0; i < 4; i = i + 1)
                drop_lossless[i] <= dropped[i] && lossless_class[arrival_class[3*i +: 3]];
        end
    end

    always @(posedge clk) begin : output_data
        integer k, i;
        for (i = 0; i < 4; i = i + 1)
            if (target_valid[i]) begin
                bank_plane[2*target_bank[i] +: 2] <= i[1:0];
                bank_address[9*target_bank[i] +: 9] <= head[target_bank[i]];
            end
        for (k = 0; k < 4; k = k + 1) begin
            i = {30'd0, order_plane[k]};
            event_data[39*k +: 39] <= {dropped[i], i[1:0],
                                       dropped[i] ? 12'hE00 : target_pointer[12*i +: 12],
                                       arrival_class[3*i +: 3], arrival_source[5*i +: 5],
                                       arrival_seq[16*i +: 16]};
        end
    end

    // READ-BACK
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : read_back
            assign use_reserve[12*index +: 12] = g[index];
            assign use_pool[12*index +: 12] = p[index];
            assign use_headroom[12*index +: 12] = h[index];
            assign config_effective[12*index +: 12] = G[index];
            assign config_effective[12*(8+index) +: 12] = H[index];
        end
    endgenerate
    assign config_effective[12*16 +: 12] = P;
    assign config_pending = pending;
    assign pool_total = pool;

endmodule
