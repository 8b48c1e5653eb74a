`default_nettype none
// Occupancy counters, class constants and the admission hold in which register writes and pending rises apply.
module admit_config (
    input  wire             clk,
    input  wire             rst,

    // host side
    input  wire             config_write,
    input  wire [4:0]       config_field,        // 0..7 G[c], 8..15 H[c], 16 P
    input  wire [11:0]      config_value,
    input  wire [31:0]      alpha_shift,         // class c: [4c+3:4c], signed
    input  wire [7:0]       lossless,
    input  wire [7:0]       hysteresis,

    // counter steps of the cycle, codes 0..5 for -1..4
    input  wire [23:0]      reserve_step,        // class c: [3c+2:3c]
    input  wire [23:0]      pool_step,
    input  wire [23:0]      headroom_step,
    input  wire [2:0]       pool_total_step,

    // hold
    output reg  [3:0]       hold_count,          // hold cycle 1..8 of this cycle, 0 outside a hold
    output wire             hold_start,          // a hold begins with the next cycle
    output reg              rebuild,             // end of hold cycle 6: margins and rooms are reloaded

    // applied constants
    output wire [8*12-1:0]  reserve_size,
    output wire [8*12-1:0]  headroom_size,
    output wire [11:0]      pool_size,
    output reg  [7:0]       own_large,
    output reg  [23:0]      shift,
    output reg  [7:0]       lossless_applied,

    // counters at the start of the cycle
    output wire [8*12-1:0]  use_reserve,
    output wire [8*12-1:0]  use_pool,
    output wire [8*12-1:0]  use_headroom,
    output wire [11:0]      pool_total,

    // values loaded by the rebuild
    output reg  [8*20-1:0]  rebuild_margin,
    output reg  [8*20-1:0]  rebuild_margin_hyst,
    output reg  [8*13-1:0]  rebuild_room,
    output reg  [8*13-1:0]  rebuild_room_hyst,
    output reg  [8*13-1:0]  rebuild_headroom,

    output reg  [16:0]      pending,
    output reg              refused
);

    localparam [11:0] CELLS = 12'd3072;
    localparam [11:0] RESET_G = 12'd64;
    localparam [11:0] RESET_H = 12'd40;
    localparam [11:0] RESET_P = 12'd2400;
    localparam [7:0]  RESET_LOSSLESS = 8'hF0;

    integer c, k;

    // CONSTANTS
    reg  [11:0] G [0:7];
    reg  [11:0] H [0:7];
    reg  [11:0] P;
    reg  [11:0] pending_value [0:16];

    // COUNTERS
    // Each counter is kept as its value at the start of the last cycle and that cycle's step,
    // so the late step is only registered and the add happens in the next cycle.
    reg  [11:0] g_base [0:7];
    reg  [11:0] p_base [0:7];
    reg  [11:0] h_base [0:7];
    reg  [11:0] pool_base;
    reg  [3:0]  g_code [0:7];                    // signed step
    reg  [3:0]  p_code [0:7];
    reg  [3:0]  h_code [0:7];
    reg  [3:0]  pool_code;
    reg  [11:0] g_now [0:7];
    reg  [11:0] p_now [0:7];
    reg  [11:0] h_now [0:7];
    reg  [11:0] pool_now;

    // step code 0..5 to a signed step -1..4
    function [3:0] step_of;
        input [2:0] code;
        begin
            case (code)
                3'd0: step_of = 4'b1111;
                3'd1: step_of = 4'd0;
                3'd2: step_of = 4'd1;
                3'd3: step_of = 4'd2;
                3'd4: step_of = 4'd3;
                default: step_of = 4'd4;
            endcase
        end
    endfunction

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            g_now[c] = g_base[c] + {{8{g_code[c][3]}}, g_code[c]};
            p_now[c] = p_base[c] + {{8{p_code[c][3]}}, p_code[c]};
            h_now[c] = h_base[c] + {{8{h_code[c][3]}}, h_code[c]};
        end
        pool_now = pool_base + {{8{pool_code[3]}}, pool_code};
    end

    // HOLD REQUESTS
    reg         buffer_valid;
    reg  [4:0]  buffer_field;
    reg  [11:0] buffer_value;
    reg         write_valid;                  // the write this hold applies
    reg  [4:0]  write_field;
    reg  [11:0] write_value;
    reg  [3:0]  alpha_applied [0:7];
    reg  [7:0]  hysteresis_applied;
    reg         rise_found;
    wire        in_hold = hold_count != 4'd0;
    reg         inputs_differ;

    function [3:0] alpha_clamp;
        input [3:0] value;
        begin
            if (!value[3] && value > 4'd3)
                alpha_clamp = 4'd3;
            else if (value == 4'b1000)
                alpha_clamp = 4'b1001;
            else
                alpha_clamp = value;
        end
    endfunction

    always @* begin
        inputs_differ = lossless != lossless_applied || hysteresis != hysteresis_applied;
        for (c = 0; c < 8; c = c + 1)
            if (alpha_clamp(alpha_shift[4*c +: 4]) != alpha_applied[c])
                inputs_differ = 1'b1;
    end

    wire request = config_write || buffer_valid || inputs_differ || rise_found;
    wire start = !in_hold && request;
    assign hold_start = start;

    always @(posedge clk) begin
        if (rst) begin
            hold_count <= 4'd0;
            buffer_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            if (start)
                hold_count <= 4'd1;
            else if (in_hold)
                hold_count <= hold_count == 4'd8 ? 4'd0 : hold_count + 4'd1;

            // a write while a hold runs waits for the next one
            if (start) begin
                write_valid <= config_write || buffer_valid;
                if (!config_write && buffer_valid)
                    buffer_valid <= 1'b0;
            end else if (in_hold && config_write) begin
                buffer_valid <= 1'b1;
            end
        end
        if (start) begin
            write_field <= config_write ? config_field : buffer_field;
            write_value <= config_write ? config_value : buffer_value;
        end
        if (in_hold && config_write) begin
            buffer_field <= config_field;
            buffer_value <= config_value;
        end
    end

    // STATIC SUMS
    // The constants change only at the ends of hold cycles 2 and 5, and each sum is read at
    // least one cycle later.
    reg  [14:0] sum_reserve, sum_headroom, sum_fixed, sum_fixed_part;
    reg  [14:0] sum_stage_g, sum_stage_h;

    always @* begin
        sum_stage_g = 15'd0;
        sum_stage_h = 15'd0;
        for (c = 0; c < 8; c = c + 1) begin
            sum_stage_g = sum_stage_g + {3'd0, G[c]};
            sum_stage_h = sum_stage_h + {3'd0, H[c]};
        end
    end

    always @(posedge clk) begin
        sum_reserve <= sum_stage_g;
        sum_headroom <= sum_stage_h;
        sum_fixed_part <= sum_headroom + {3'd0, P};
        sum_fixed <= sum_reserve + sum_fixed_part;
    end

    // RISE CHECK
    // Three stages, the first on the counters at the start of its cycle, so the request at
    // the end of cycle t reads the state of cycle t - 2. Stale is safe: outside a hold the
    // sum only falls, and the stages that straddle a hold end inside it.
    reg  [11:0] headroom_max [0:7];              // max(H, h)
    reg  [11:0] headroom_rise_max [0:7];         // max(pending H, h)
    reg  [11:0] pool_max, pool_rise_max;         // max(P, pool), max(pending P, pool)
    reg  [14:0] headroom_sum;
    reg  [14:0] reserve_limit;                   // 3072 - sum(G)
    wire [14:0] reserve_free = {3'd0, CELLS} - sum_reserve;
    reg  signed [15:0] reserve_rise [0:7];       // pending G - G
    reg  signed [15:0] reserve_rise_limit [0:7]; // 3072 - sum(G) - (pending G - G), can be negative
    reg  [14:0] headroom_limit [0:7];            // 3072 - sum(G) + max(H, h)
    reg  [11:0] headroom_rise_max_2 [0:7];
    reg  [11:0] pool_max_2, pool_rise_max_2;
    reg  [14:0] stage_sum;
    reg  [16:0] fits;
    reg  [14:0] committed, committed_pool_rise;
    reg  [14:0] committed_headroom_rise [0:7];   // committed + max(pending H, h)

    always @(posedge clk) begin : registers_1
        integer cc;
        for (cc = 0; cc < 8; cc = cc + 1) begin
            headroom_max[cc] <= H[cc] > h_now[cc] ? H[cc] : h_now[cc];
            headroom_rise_max[cc] <= pending_value[8+cc] > h_now[cc] ? pending_value[8+cc] : h_now[cc];
            reserve_rise[cc] <= $signed({4'd0, pending_value[cc]}) - $signed({4'd0, G[cc]});
        end
        pool_max <= P > pool_now ? P : pool_now;
        pool_rise_max <= pending_value[16] > pool_now ? pending_value[16] : pool_now;

        for (cc = 0; cc < 8; cc = cc + 1) begin
            reserve_rise_limit[cc] <= $signed({1'b0, reserve_free}) - reserve_rise[cc];
            headroom_limit[cc] <= reserve_free + {3'd0, headroom_max[cc]};
            headroom_rise_max_2[cc] <= headroom_rise_max[cc];
        end
        headroom_sum <= stage_sum;
        reserve_limit <= reserve_free;
        pool_max_2 <= pool_max;
        pool_rise_max_2 <= pool_rise_max;
    end

    always @* begin
        stage_sum = 15'd0;
        for (c = 0; c < 8; c = c + 1)
            stage_sum = stage_sum + {3'd0, headroom_max[c]};
    end

    always @* begin
        committed = headroom_sum + {3'd0, pool_max_2};
        committed_pool_rise = headroom_sum + {3'd0, pool_rise_max_2};
        for (c = 0; c < 8; c = c + 1) begin
            committed_headroom_rise[c] = committed + {3'd0, headroom_rise_max_2[c]};
            fits[c] = $signed({1'b0, committed}) <= reserve_rise_limit[c];
            fits[8+c] = committed_headroom_rise[c] <= headroom_limit[c];
        end
        fits[16] = committed_pool_rise <= reserve_limit;
    end

    // first pending rise that fits, in the order G0..G7, P, H0..H7
    reg  [16:0] rise;

    always @* begin
        rise = 17'd0;
        rise_found = 1'b0;
        for (k = 0; k < 8; k = k + 1)
            if (!rise_found && pending[k] && fits[k]) begin
                rise[k] = 1'b1;
                rise_found = 1'b1;
            end
        if (!rise_found && pending[16] && fits[16]) begin
            rise[16] = 1'b1;
            rise_found = 1'b1;
        end
        for (k = 8; k < 16; k = k + 1)
            if (!rise_found && pending[k] && fits[k]) begin
                rise[k] = 1'b1;
                rise_found = 1'b1;
            end
    end

    // HOLD CYCLES 1 AND 2: THE WRITE
    // The write's own values are judged with the counters taken as zero. The counters that
    // a G fall moves are taken at the start of hold cycle 2, after the last departure.
    reg  [11:0] current_value;
    reg  [14:0] sum_others;                      // sum(G) + P + sum(H) less the written field
    reg         write_falls;
    reg  [11:0] frozen_g, frozen_p, frozen_pool;
    reg  [12:0] excess;
    wire [2:0]  write_class = write_field[2:0];
    wire        write_ok = write_valid && write_field <= 5'd16;
    wire [3:0]  frozen_g_step = step_of(reserve_step[3*write_class +: 3]);
    wire [3:0]  frozen_p_step = step_of(pool_step[3*write_class +: 3]);
    wire [3:0]  frozen_pool_step = step_of(pool_total_step);

    always @* begin
        if (write_field < 5'd8)
            current_value = G[write_class];
        else if (write_field < 5'd16)
            current_value = H[write_class];
        else
            current_value = P;
    end

    always @(posedge clk) begin
        if (hold_count == 4'd1) begin
            sum_others <= sum_fixed - {3'd0, current_value};
            write_falls <= write_value <= current_value;
            frozen_g <= g_now[write_class] + {{8{frozen_g_step[3]}}, frozen_g_step};
            frozen_p <= p_now[write_class] + {{8{frozen_p_step[3]}}, frozen_p_step};
            frozen_pool <= pool_now + {{8{frozen_pool_step[3]}}, frozen_pool_step};
        end
    end

    always @* excess = {1'b0, frozen_g} - {1'b0, write_value};

    wire write_refused = write_ok && sum_others + {3'd0, write_value} > {3'd0, CELLS};

    wire apply_write = hold_count == 4'd2 && write_ok && !write_refused;
    wire reserve_fall = apply_write && write_falls && write_field < 5'd8 && !excess[12] && excess != 13'd0;

    // HOLD CYCLES 3 TO 5: THE RISE
    // A G rise takes pool use and then headroom use of the class back into the reserve:
    // g = min(G, g + p + h), p = max(0, g + p - G), h the rest. The counters are frozen and
    // exact from hold cycle 3, so two stages from there give the moves in cycle 5.
    reg  [12:0] reserve_pool [0:7];               // g + p, from cycle 3
    reg  [12:0] all_use [0:7];                    // g + p + h, from cycle 4
    reg  [11:0] pool_less_own [0:7];              // pool - p
    reg  [11:0] rise_g [0:7];
    reg  [11:0] rise_p [0:7];
    reg  [11:0] rise_h [0:7];
    reg  [11:0] rise_pool [0:7];

    always @(posedge clk) begin : registers_2
        integer cc;
        for (cc = 0; cc < 8; cc = cc + 1) begin
            reserve_pool[cc] <= {1'b0, g_base[cc]} + {1'b0, p_base[cc]};
            all_use[cc] <= reserve_pool[cc] + {1'b0, h_base[cc]};
            pool_less_own[cc] <= pool_base - p_base[cc];
        end
    end

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            rise_g[c] = all_use[c] < {1'b0, pending_value[c]} ? all_use[c][11:0] : pending_value[c];
            rise_p[c] = reserve_pool[c] > {1'b0, pending_value[c]} ? reserve_pool[c][11:0] - pending_value[c] : 12'd0;
            rise_h[c] = reserve_pool[c] >= {1'b0, pending_value[c]} ? h_base[c] :
                        all_use[c] > {1'b0, pending_value[c]} ? all_use[c][11:0] - pending_value[c] : 12'd0;
            rise_pool[c] = pool_less_own[c] + rise_p[c];
        end
    end

    wire apply_rise = hold_count == 4'd5;

    // CONSTANTS AND COUNTERS
    always @(posedge clk) begin : registers_3
        integer cc;
        if (rst) begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                G[cc] <= RESET_G;
                H[cc] <= RESET_LOSSLESS[cc] ? RESET_H : 12'd0;
                alpha_applied[cc] <= 4'd0;
                g_base[cc] <= 12'd0;
                p_base[cc] <= 12'd0;
                h_base[cc] <= 12'd0;
                g_code[cc] <= 4'd0;
                p_code[cc] <= 4'd0;
                h_code[cc] <= 4'd0;
            end
            P <= RESET_P;
            pool_base <= 12'd0;
            pool_code <= 4'd0;
            pending <= 17'd0;
            refused <= 1'b0;
            lossless_applied <= RESET_LOSSLESS;
            hysteresis_applied <= 8'd8;
        end else begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                g_base[cc] <= g_now[cc];
                p_base[cc] <= p_now[cc];
                h_base[cc] <= h_now[cc];
                g_code[cc] <= step_of(reserve_step[3*cc +: 3]);
                p_code[cc] <= step_of(pool_step[3*cc +: 3]);
                h_code[cc] <= step_of(headroom_step[3*cc +: 3]);
            end
            pool_base <= pool_now;
            pool_code <= step_of(pool_total_step);
            refused <= hold_count == 4'd2 && write_ok && write_refused;

            if (hold_count == 4'd2) begin
                for (cc = 0; cc < 8; cc = cc + 1)
                    alpha_applied[cc] <= alpha_clamp(alpha_shift[4*cc +: 4]);
                lossless_applied <= lossless;
                hysteresis_applied <= hysteresis;
            end

            if (apply_write) begin
                if (write_falls) begin
                    pending[write_field] <= 1'b0;
                    if (write_field < 5'd8)
                        G[write_class] <= write_value;
                    else if (write_field < 5'd16)
                        H[write_class] <= write_value;
                    else
                        P <= write_value;
                end else begin
                    pending[write_field] <= 1'b1;
                end
            end
            if (reserve_fall) begin
                g_base[write_class] <= write_value;
                p_base[write_class] <= frozen_p + excess[11:0];
                pool_base <= frozen_pool + excess[11:0];
                g_code[write_class] <= 4'd0;
                p_code[write_class] <= 4'd0;
                pool_code <= 4'd0;
            end

            if (apply_rise) begin
                for (cc = 0; cc < 8; cc = cc + 1) begin
                    if (rise[cc]) begin
                        G[cc] <= pending_value[cc];
                        g_base[cc] <= rise_g[cc];
                        p_base[cc] <= rise_p[cc];
                        h_base[cc] <= rise_h[cc];
                        pool_base <= rise_pool[cc];
                    end
                    if (rise[8+cc])
                        H[cc] <= pending_value[8+cc];
                end
                if (rise[16])
                    P <= pending_value[16];
                pending <= pending & ~rise;
            end
        end
    end

    always @(posedge clk)
        if (apply_write && !write_falls)
            pending_value[write_field] <= write_value;

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            own_large[c] = alpha_applied[c][3];
            shift[3*c +: 3] = alpha_applied[c][3] ? 3'd0 - alpha_applied[c][2:0] : alpha_applied[c][2:0];
        end
    end

    // REBUILD, HOLD CYCLE 6
    // The constants and counters are final from the end of hold cycle 5. Margins and rooms are
    // formed from them in cycle 6, so the grid of cycle 7 and the pause of cycle 8 read them.
    reg  signed [12:0] free_space;                // P - pool
    reg  [11:0] pool_plus_hyst [0:7];             // p + hyst
    reg  signed [12:0] reserve_room [0:7];        // G - g
    reg  [11:0] hyst_floor [0:7];                 // min(hyst, G)

    function signed [19:0] margin_of;
        input signed [12:0] free;
        input        [11:0] occupied;
        input               large_own;
        input        [2:0]  steps;
        begin
            if (large_own)
                margin_of = {{7{free[12]}}, free} - ({8'd0, occupied} << steps);
            else
                margin_of = ({{7{free[12]}}, free} << steps) - {8'd0, occupied};
        end
    endfunction

    always @* begin
        rebuild = hold_count == 4'd6;
        free_space = {1'b0, P} - {1'b0, pool_base};
        for (c = 0; c < 8; c = c + 1) begin
            pool_plus_hyst[c] = p_base[c] + {4'd0, hysteresis_applied};
            reserve_room[c] = {1'b0, G[c]} - {1'b0, g_base[c]};
            hyst_floor[c] = {4'd0, hysteresis_applied} < G[c] ? {4'd0, hysteresis_applied} : G[c];
            rebuild_margin[20*c +: 20] = margin_of(free_space, p_base[c], own_large[c], shift[3*c +: 3]);
            rebuild_margin_hyst[20*c +: 20] = margin_of(free_space, pool_plus_hyst[c], own_large[c],
                                                        shift[3*c +: 3]);
            rebuild_room[13*c +: 13] = reserve_room[c];
            rebuild_room_hyst[13*c +: 13] = reserve_room[c] - {1'b0, hyst_floor[c]};
            rebuild_headroom[13*c +: 13] = {1'b0, H[c]} - {1'b0, h_base[c]};
        end
    end

    // READ-BACK
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : read_back
            assign use_reserve[12*index +: 12] = g_now[index];
            assign use_pool[12*index +: 12] = p_now[index];
            assign use_headroom[12*index +: 12] = h_now[index];
            assign reserve_size[12*index +: 12] = G[index];
            assign headroom_size[12*index +: 12] = H[index];
        end
    endgenerate
    assign pool_size = P;
    assign pool_total = pool_now;

endmodule

`default_nettype wire
