`default_nettype none
// Occupancy counters, class constants and the admission hold in which register writes and pending rises apply.
module admit_config (
    input  wire             clk,
    input  wire             rst,
    input  wire             keep_rst,            // register reset: the constants and settings only

    // host side
    input  wire             config_write,
    input  wire [4:0]       config_field,        // 0..7 G[c], 8..15 H[c], 16 P
    input  wire [11:0]      config_value,
    input  wire [31:0]      alpha_shift,         // class c: [4c+3:4c], signed
    input  wire [7:0]       lossless,
    input  wire [7:0]       hysteresis,
    input  wire [31:0]      cap,                 // class c: [4c+3:4c], {on, k}

    // counter steps of the cycle, codes 0..5 for -1..4
    input  wire [23:0]      reserve_step,        // class c: [3c+2:3c]
    input  wire [23:0]      pool_step,
    input  wire [23:0]      headroom_step,
    input  wire [2:0]       pool_total_step,
    input  wire [7:0]       depart_reserve,      // this cycle's departure leaves the reserve of class c
    input  wire [7:0]       depart_pool,         // or the pool

    // hold
    output reg  [3:0]       hold_count,          // hold cycle 1..8 of this cycle, 0 outside a hold
    output wire             hold_start,          // a hold begins with the next cycle
    output wire             hold_in_two,         // the cycle after the next is a hold cycle
    output reg              rebuild,             // end of hold cycle 7: margins and rooms are reloaded

    // applied constants
    output wire [8*12-1:0]  reserve_size,
    output wire [8*12-1:0]  headroom_size,
    output wire [11:0]      pool_size,
    output reg  [7:0]       own_large,
    output reg  [23:0]      shift,
    output reg  [7:0]       lossless_applied,
    output reg  [7:0]       hysteresis_applied,
    output reg  [31:0]      cap_applied,

    // counters at the start of the cycle
    output wire [8*12-1:0]  use_reserve,
    output wire [8*12-1:0]  use_pool,
    output wire [8*12-1:0]  use_headroom,
    output wire [11:0]      pool_total,

    // values loaded by the rebuild
    output reg  [8*20-1:0]  rebuild_margin,
    output reg  [8*13-1:0]  rebuild_room,
    output wire [8*13-1:0]  rebuild_room_hyst,
    output reg  [8*13-1:0]  rebuild_headroom,
    output reg  [8*12-1:0]  rebuild_used,

    output reg  [16:0]      pending,
    output reg              refused,
    output reg              dropped              // a write strobe met the reset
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
    reg  signed [12:0] rise_limit [0:16];        // 3072 - pending G + G, 3072 - pending H, 3072 - pending P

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

    // Compares are written as a difference and its sign, which is the end of a carry chain.
    // verilator lint_off UNUSEDSIGNAL
    function below;                              // a < b
        input [11:0] a, b;
        reg   [12:0] difference;
        begin
            difference = {1'b0, a} - {1'b0, b};
            below = difference[12];
        end
    endfunction

    function short_of;                           // limit < sum
        input signed [13:0] limit;
        input        [11:0] sum;
        reg   signed [14:0] difference;
        begin
            difference = {limit[13], limit} - $signed({3'b0, sum});
            short_of = difference[14];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // A class with its cap off keeps no shift, so a shift written while it is off asks for no hold.
    reg  [31:0] cap_setting;

    always @* begin
        for (c = 0; c < 8; c = c + 1)
            cap_setting[4*c +: 4] = cap[4*c + 3] ? cap[4*c +: 4] : 4'd0;
        inputs_differ = lossless != lossless_applied || hysteresis != hysteresis_applied ||
                        cap_setting != cap_applied;
        for (c = 0; c < 8; c = c + 1)
            if (alpha_clamp(alpha_shift[4*c +: 4]) != alpha_applied[c])
                inputs_differ = 1'b1;
    end

    // The rise check waits for eight deciding cycles after a hold, because one write can
    // release a pending rise in every hold that follows and admission needs cycles between.
    // After a core reset it waits three cycles, so that its first request, at the end of the
    // fourth cycle, reads the state of the first (its pipeline holds nothing older).
    reg  [3:0]  quiet;
    reg         quiet_done;                 // quiet at 7 or more
    reg  [16:0] fits, fits_registered;

    // The keep holds the request to three short terms, so the hold start stays a few levels
    // from its registers.
    (* keep *) wire rise_request = |(pending & fits_registered) && quiet_done;
    (* keep *) wire setting_request = inputs_differ;
    wire request = config_write || buffer_valid || setting_request || rise_request;
    // A request is registered for one cycle before its hold starts, and that cycle still
    // decides. The class queues see the hold two cycles ahead, so the departure they make
    // in the cycle before the hold is the last that admission applies, in hold cycle 1.
    reg         pre_hold;
    wire start = !in_hold && !pre_hold && request;
    assign hold_start = pre_hold;
    assign hold_in_two = start || pre_hold || (in_hold && hold_count <= 4'd6);

    // A write is not taken in reset, so the register block is told to refuse it.
    always @(posedge clk)
        dropped <= config_write && rst;

    always @(posedge clk) begin
        if (rst) begin
            hold_count <= 4'd0;
            pre_hold <= 1'b0;
            buffer_valid <= 1'b0;
            write_valid <= 1'b0;
            quiet <= 4'd4;
            quiet_done <= 1'b0;
        end else begin
            if (in_hold)
                quiet <= 4'd0;
            else if (quiet != 4'd8)
                quiet <= quiet + 4'd1;
            quiet_done <= !in_hold && quiet >= 4'd6;

            pre_hold <= start;
            if (pre_hold)
                hold_count <= 4'd1;
            else if (in_hold)
                hold_count <= hold_count == 4'd8 ? 4'd0 : hold_count + 4'd1;

            // A write while a hold is requested or runs waits for the next one. Outside a hold
            // a write or a buffered one always requests, so the write is taken without the
            // rest of the request.
            if (!in_hold && !pre_hold) begin
                write_valid <= config_write || buffer_valid;
                if (!config_write && buffer_valid)
                    buffer_valid <= 1'b0;
            end else if (config_write) begin
                buffer_valid <= 1'b1;
            end
        end
        if (!in_hold && !pre_hold && (config_write || buffer_valid)) begin
            write_field <= config_write ? config_field : buffer_field;
            write_value <= config_write ? config_value : buffer_value;
        end
        if ((in_hold || pre_hold) && config_write) begin
            buffer_field <= config_field;
            buffer_value <= config_value;
        end
    end

    // STATIC SUMS
    // Every sum here is at most 3072, because the applied constants always fit the memory.
    // sum(G) is corrected at the end of hold cycle 2 when G falls, so that the rise check of
    // hold cycle 4 sees the constants after the write.
    reg  [11:0] sum_reserve, sum_headroom, sum_fixed, sum_fixed_part;
    reg  [11:0] sum_stage_g, sum_stage_h;

    always @* begin
        sum_stage_g = 12'd0;
        sum_stage_h = 12'd0;
        for (c = 0; c < 8; c = c + 1) begin
            sum_stage_g = sum_stage_g + G[c];
            sum_stage_h = sum_stage_h + H[c];
        end
    end

    // HOLD CYCLES 1 AND 2: THE WRITE
    // The write's own values are judged with the counters taken as zero. The counters that
    // a G fall moves are taken at the start of hold cycle 2, after the last departure.
    reg  [11:0] current_value;
    reg         over_cells;                      // the write takes the sum beyond 3072
    reg  signed [12:0] write_change;             // written value less the current one
    reg  [11:0] frozen_p, frozen_pool;
    reg  [12:0] excess;                          // g after hold cycle 1 less the written G
    reg  [11:0] fall_pool;
    wire [2:0]  write_class = write_field[2:0];
    wire        write_ok = write_valid && write_field <= 5'd16;
    wire        write_falls = write_change[12] || write_change == 13'd0;
    // Hold cycle 1 decides no arrival, so only its departure moves the counters, and the
    // late admission steps stay out of these sums.
    wire [11:0] frozen_g_step = {12{depart_reserve[write_class]}};
    wire [11:0] frozen_p_step = {12{depart_pool[write_class]}};
    wire [11:0] frozen_pool_step = {12{|depart_pool}};

    // The constants change only in hold cycles 2 and 5, so the current value of the written
    // field is taken in the cycle before the hold, a stage ahead of its sums.
    always @(posedge clk)
        if (pre_hold) begin
            if (write_field < 5'd8)
                current_value <= G[write_class];
            else if (write_field < 5'd16)
                current_value <= H[write_class];
            else
                current_value <= P;
        end

    // The write value and field stay fixed through the hold, so the refusal and the
    // excess of a falling G are formed in hold cycle 1 for the decisions of hold cycle 2.
    wire [11:0] sum_others = sum_fixed - current_value;   // sum(G) + P + sum(H) less the written field
    wire [11:0] frozen_g = g_now[write_class] + frozen_g_step;

    always @(posedge clk) begin
        if (hold_count == 4'd1) begin
            over_cells <= {1'b0, sum_others} + {1'b0, write_value} > {1'b0, CELLS};
            write_change <= $signed({1'b0, write_value}) - $signed({1'b0, current_value});
            excess <= {1'b0, frozen_g} - {1'b0, write_value};
            frozen_p <= p_now[write_class] + frozen_p_step;
            frozen_pool <= pool_now + frozen_pool_step;
        end
    end

    always @*
        fall_pool = frozen_pool + excess[11:0];

    wire write_refused = write_ok && over_cells;

    wire apply_write = hold_count == 4'd2 && write_ok && !write_refused;
    wire reserve_write = write_field < 5'd8;
    wire reserve_fall = apply_write && write_falls && reserve_write && !excess[12] && excess != 13'd0;
    wire headroom_fall = apply_write && write_falls && write_field[4:3] == 2'b01;
    wire pool_fall = apply_write && write_falls && write_field[4];

    // threshold of a new pending rise, see the rise check
    wire signed [12:0] new_rise_limit = $signed({1'b0, CELLS}) -
                                        (reserve_write ? write_change : $signed({1'b0, write_value}));

    always @(posedge clk) begin
        sum_reserve <= apply_write && write_falls && reserve_write ? sum_reserve + write_change[11:0] :
                       sum_stage_g;
        sum_headroom <= sum_stage_h;
        sum_fixed_part <= sum_headroom + P;
        sum_fixed <= sum_reserve + sum_fixed_part;
    end

    // RISE CHECK
    // The request at the end of cycle t reads the counters at the start of cycle t - 3. Stale
    // is safe: outside a hold the sum only falls. With T the committed sum
    // sum(G) + max(P, pool) + sum(max(H, h)), a pending rise fits when
    //   G[c]: T <= 3072 - pending G[c] + G[c],
    //   H[c]: T <= 3072 - pending H[c] + max(H[c], h[c]),
    //   P:    T <= 3072 - pending P + max(P, pool).
    // The last two equal the sum with the new value only because T <= 3072 always holds.
    // The first stage registers h > H and pool > P, the second T and the limits. The first
    // stage of hold cycle 2 compares against the write's new values, so the check that ends
    // in hold cycle 4 reads the state of hold cycle 3 and the rise is registered a cycle early.
    reg  [7:0]  headroom_over;                   // h > H
    reg         pool_over;                       // pool > P
    reg  [11:0] headroom_max [0:7];
    reg  [11:0] pool_max;
    reg  [11:0] committed;
    reg  signed [13:0] headroom_limit [0:7];
    reg  signed [13:0] pool_limit;
    reg  [11:0] stage_sum;

    reg  [7:0]  headroom_over_next;
    reg         pool_over_next;

    always @* begin
        for (c = 0; c < 8; c = c + 1)
            headroom_over_next[c] = below(headroom_fall && write_class == c[2:0] ? write_value : H[c], h_now[c]);
        pool_over_next = below(pool_fall ? write_value : P, reserve_fall ? fall_pool : pool_now);
    end

    always @(posedge clk) begin
        headroom_over <= headroom_over_next;
        pool_over <= pool_over_next;
    end

    always @* begin
        for (c = 0; c < 8; c = c + 1)
            headroom_max[c] = headroom_over[c] ? h_base[c] : H[c];
        pool_max = pool_over ? pool_base : P;
        stage_sum = ((headroom_max[0] + headroom_max[1]) + (headroom_max[2] + headroom_max[3])) +
                    (((headroom_max[4] + headroom_max[5]) + (headroom_max[6] + headroom_max[7])) +
                     (pool_max + sum_reserve));
    end

    always @(posedge clk) begin : registers_2
        integer cc;
        committed <= stage_sum;
        for (cc = 0; cc < 8; cc = cc + 1)
            headroom_limit[cc] <= rise_limit[8+cc] + $signed({2'b0, headroom_max[cc]});
        pool_limit <= rise_limit[16] + $signed({2'b0, pool_max});
    end

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            fits[c] = !short_of({rise_limit[c][12], rise_limit[c]}, committed);
            fits[8+c] = !short_of(headroom_limit[c], committed);
        end
        fits[16] = !short_of(pool_limit, committed);
    end

    // The request reads the fits a cycle late, so the compares stay off the hold start. The
    // pending values and the limits change only in a hold, and the request waits seven
    // cycles after one, so the late fits always belong to the pending values they meet.
    always @(posedge clk)
        fits_registered <= fits;

    // HOLD CYCLES 4 AND 5: THE RISE
    // Hold cycle 5 applies the first pending rise that fits, in the order G0..G7, P, H0..H7,
    // with the fits of hold cycle 4, which read the state of hold cycle 3. The pick is made
    // from the fits of every cycle and registered, so hold cycle 5 starts with it, because
    // the pick followed by the select of the moved counters did not fit one cycle. The
    // pending bits change only in hold cycles 2 and 5, so the pick of hold cycle 4 is the
    // one for the pending bits of hold cycle 5. The moved counters of every class are formed
    // in hold cycle 4, so hold cycle 5 only selects them:
    // g = min(G, g + p + h), p = max(0, g + p - G), h the rest.
    reg  [16:0] rise_next, rise;

    always @* begin
        rise_next = 17'd0;
        rise_found = 1'b0;
        for (k = 0; k < 8; k = k + 1)
            if (!rise_found && pending[k] && fits[k]) begin
                rise_next[k] = 1'b1;
                rise_found = 1'b1;
            end
        if (!rise_found && pending[16] && fits[16]) begin
            rise_next[16] = 1'b1;
            rise_found = 1'b1;
        end
        for (k = 8; k < 16; k = k + 1)
            if (!rise_found && pending[k] && fits[k]) begin
                rise_next[k] = 1'b1;
                rise_found = 1'b1;
            end
    end

    always @(posedge clk)
        rise <= rise_next;

    reg  [11:0] class_rise_g [0:7];
    reg  [11:0] class_rise_p [0:7];
    reg  [11:0] class_rise_h [0:7];
    reg  [11:0] class_rise_pool [0:7];
    reg  [11:0] rise_g, rise_p, rise_h, rise_pool;

    always @(posedge clk) begin : rise_values
        integer cc;
        reg signed [13:0] need;                  // G - g
        reg signed [13:0] left;                  // p - (G - g)
        reg signed [13:0] left_all;              // p + h - (G - g)
        for (cc = 0; cc < 8; cc = cc + 1) begin
            need = $signed({2'b0, pending_value[cc]}) - $signed({2'b0, g_base[cc]});
            left = $signed({2'b0, p_base[cc]}) - need;
            left_all = $signed({2'b0, p_base[cc]}) + $signed({2'b0, h_base[cc]}) - need;
            class_rise_g[cc] <= left_all < 0 ? g_base[cc] + p_base[cc] + h_base[cc] : pending_value[cc];
            class_rise_p[cc] <= left > 0 ? left[11:0] : 12'd0;
            class_rise_h[cc] <= !left[13] ? h_base[cc] : left_all > 0 ? left_all[11:0] : 12'd0;
            class_rise_pool[cc] <= !left[13] ? pool_base - need[11:0] : pool_base - p_base[cc];
        end
    end

    always @* begin
        rise_g = 12'd0;
        rise_p = 12'd0;
        rise_h = 12'd0;
        rise_pool = 12'd0;
        for (k = 0; k < 8; k = k + 1)
            if (rise[k]) begin
                rise_g = rise_g | class_rise_g[k];
                rise_p = rise_p | class_rise_p[k];
                rise_h = rise_h | class_rise_h[k];
                rise_pool = rise_pool | class_rise_pool[k];
            end
    end

    wire apply_rise = hold_count == 4'd5;

    // A G fall in hold cycle 2 and a G rise in hold cycle 5 load the same registers, so they
    // share one set of values.
    wire [7:0]  moved = reserve_fall ? 8'd1 << write_class : apply_rise ? rise[7:0] : 8'd0;
    wire [11:0] moved_g = apply_rise ? rise_g : write_value;
    wire [11:0] moved_p = apply_rise ? rise_p : frozen_p + excess[11:0];
    wire [11:0] moved_pool = apply_rise ? rise_pool : fall_pool;

    // CONSTANTS AND COUNTERS
    always @(posedge clk) begin : registers_3
        integer cc;
        if (rst) begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                g_base[cc] <= 12'd0;
                p_base[cc] <= 12'd0;
                h_base[cc] <= 12'd0;
                g_code[cc] <= 4'd0;
                p_code[cc] <= 4'd0;
                h_code[cc] <= 4'd0;
            end
            pool_base <= 12'd0;
            pool_code <= 4'd0;
            refused <= 1'b0;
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
                cap_applied <= cap_setting;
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
            for (cc = 0; cc < 8; cc = cc + 1)
                if (moved[cc]) begin
                    g_base[cc] <= moved_g;
                    p_base[cc] <= moved_p;
                end
            if (reserve_fall || apply_rise && |rise[7:0])
                pool_base <= moved_pool;
            if (reserve_fall) begin
                g_code[write_class] <= 4'd0;
                p_code[write_class] <= 4'd0;
                pool_code <= 4'd0;
            end

            if (apply_rise) begin
                for (cc = 0; cc < 8; cc = cc + 1) begin
                    if (rise[cc]) begin
                        G[cc] <= pending_value[cc];
                        h_base[cc] <= rise_h;
                    end
                    if (rise[8+cc])
                        H[cc] <= pending_value[8+cc];
                end
                if (rise[16])
                    P <= pending_value[16];
                pending <= pending & ~rise;
            end
        end

        // A core reset keeps the constants, the pending rises and the applied settings, as the
        // register block keeps the values they came from. Only the register reset clears them.
        if (keep_rst) begin
            for (cc = 0; cc < 8; cc = cc + 1) begin
                G[cc] <= RESET_G;
                H[cc] <= RESET_LOSSLESS[cc] ? RESET_H : 12'd0;
                alpha_applied[cc] <= 4'd0;
            end
            P <= RESET_P;
            pending <= 17'd0;
            lossless_applied <= RESET_LOSSLESS;
            hysteresis_applied <= 8'd8;
            cap_applied <= 32'd0;
        end
    end

    always @(posedge clk)
        if (apply_write && !write_falls) begin
            pending_value[write_field] <= write_value;
            rise_limit[write_field] <= new_rise_limit;
        end

    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            own_large[c] = alpha_applied[c][3];
            shift[3*c +: 3] = alpha_applied[c][3] ? 3'd0 - alpha_applied[c][2:0] : alpha_applied[c][2:0];
        end
    end

    // REBUILD
    // The constants and counters are final from the end of hold cycle 5. Margins and rooms are
    // formed from them in hold cycle 6 and registered, and admission loads them at the end of
    // hold cycle 7, so the pause of hold cycle 8 reads them.
    // Only one operand of each margin is shifted: F << a for a >= 0, p << -a below.
    reg  signed [19:0] free_space;                // P - pool
    reg  signed [19:0] free_shifted [0:7];
    reg  [19:0] pool_shifted [0:7];
    reg  signed [12:0] reserve_room [0:7];        // G - g
    reg  [11:0] hyst_floor [0:7];                 // min(hyst, G)

    always @* begin
        rebuild = hold_count == 4'd7;
        free_space = $signed({8'd0, P}) - $signed({8'd0, pool_base});
        for (c = 0; c < 8; c = c + 1) begin
            free_shifted[c] = own_large[c] ? free_space : free_space <<< shift[3*c +: 2];
            pool_shifted[c] = own_large[c] ? {8'd0, p_base[c]} << shift[3*c +: 3] : {8'd0, p_base[c]};
            reserve_room[c] = {1'b0, G[c]} - {1'b0, g_base[c]};
            hyst_floor[c] = below({4'd0, hysteresis_applied}, G[c]) ? {4'd0, hysteresis_applied} : G[c];
        end
    end

    // The hysteresis floor is registered apart and subtracted in hold cycle 7, because the
    // applied hysteresis fans out across the unit.
    reg  [11:0] floor_held [0:7];

    genvar floor_index;
    generate
        for (floor_index = 0; floor_index < 8; floor_index = floor_index + 1) begin : room_hyst
            assign rebuild_room_hyst[13*floor_index +: 13] = rebuild_room[13*floor_index +: 13] -
                                                             {1'b0, floor_held[floor_index]};
        end
    endgenerate

    // A core reset keeps the constants and clears the bases, so the values formed in hold
    // cycle 6 are then those of the kept constants with empty counters, and the classes load
    // them in every cycle of the reset, through the path of the rebuild. The load is enabled
    // by a register of this block (hold cycle 5 or the reset, a cycle late), one for each
    // class, so neither the shared reset net nor the hold count reaches the rebuild registers.
    // The class state is loaded in the last cycle of a reset from the rebuild registers of
    // the cycle before, which hold the reset values only when the reset lasts three cycles
    // or more. The reset synchronizer gives three after the shortest input pulse, and four
    // after a soft reset.
    // The keep stops synthesis from merging the copies.
    reg  [7:0] rebuild_load;

    genvar load_index;
    generate
        for (load_index = 0; load_index < 8; load_index = load_index + 1) begin : rebuild_enable
            (* keep *)
            always @(posedge clk)
                rebuild_load[load_index] <= rst || hold_count == 4'd5;
        end
    endgenerate

    always @(posedge clk) begin : rebuild_values
        integer cc;
        for (cc = 0; cc < 8; cc = cc + 1)
            if (rebuild_load[cc]) begin
                rebuild_margin[20*cc +: 20] <= free_shifted[cc] - pool_shifted[cc];
                rebuild_room[13*cc +: 13] <= reserve_room[cc];
                floor_held[cc] <= hyst_floor[cc];
                rebuild_headroom[13*cc +: 13] <= {1'b0, H[cc]} - {1'b0, h_base[cc]};
                rebuild_used[12*cc +: 12] <= h_base[cc];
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
