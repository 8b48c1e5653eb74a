`default_nettype none
// Fabric receive plane: lane training, alignment, framing, CRC check and cell write.
module plane_rx #(
    parameter [1:0] PLANE = 2'd0,
    parameter       SETTLE_CYCLES = 16,
    parameter       WINDOW_CYCLES = 160,       // four idle frames
    parameter       MAX_FAILS = 24,            // six non-idle words a frame
    parameter       MIN_EYE = 26               // taps, 505 ps left after training at 20 ps a tap
) (
    input  wire        clk,
    input  wire        rst,

    // I/O WRAPPER
    input  wire [15:0] lane_nibbles,
    output reg  [3:0]  delay_loadn,
    output reg  [3:0]  delay_move,
    output reg  [3:0]  delay_direction,
    input  wire [3:0]  delay_limit,
    output wire [3:0]  align_word,

    // CROSSING FIFO
    input  wire        wr_ready,
    input  wire        wr_hold,
    output reg         wr_en,
    output reg  [3:0]  wr_word,
    output reg  [71:0] wr_data,
    output reg         wr_commit,

    // STATUS
    output reg         locked,
    output reg         heartbeat,
    output reg  [15:0] crc_errors,
    output reg  [15:0] sync_errors,
    output reg  [15:0] plane_errors,
    output reg  [15:0] full_drops,
    output reg  [15:0] reset_drops,
    output reg  [15:0] lock_losses
);

    localparam [3:0] T_LOAD    = 4'd0;
    localparam [3:0] T_SETTLE  = 4'd1;
    localparam [3:0] T_MEASURE = 4'd2;
    localparam [3:0] T_EVAL    = 4'd3;
    localparam [3:0] T_CENTRE  = 4'd4;
    localparam [3:0] T_BACK    = 4'd5;
    localparam [3:0] T_ALIGN   = 4'd6;
    localparam [3:0] T_DESKEW  = 4'd7;
    localparam [3:0] T_HUNT    = 4'd8;
    localparam [3:0] T_ACQUIRE = 4'd9;
    localparam [3:0] T_LOCKED  = 4'd10;

    localparam [15:0] SYNC_WORD = 16'hCCCC;
    localparam [1:0]  TYPE_CELL = 2'b01;

    // Word positions as masks over word_index, which map to one LUT level
    // where a range compare would take a carry chain
    localparam [63:0] CRC_WORDS = 64'h0000_003F_FFFF_FFFE;     // 1 to 37
    localparam [63:0] STORE_WORDS = 64'h0000_0022_2222_2220;   // 5, 9, .. 37
    localparam [63:0] STORE_AHEAD = STORE_WORDS >> 1;            // one word before each

    function [31:0] crc_step;
        input [31:0] crc;
        input [15:0] data;
        integer i;
        begin
            crc_step = crc;
            for (i = 15; i >= 0; i = i - 1)
                crc_step = {crc_step[30:0], 1'b0} ^ ((crc_step[31] ^ data[i]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    // Taps of one CRC output bit on the word and on the state, for a
    // balanced XOR tree in place of the bit-serial chain
    function [15:0] data_taps;
        input [4:0] position;
        integer i;
        reg [31:0] unit;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                unit = crc_step(32'd0, 16'd1 << i);
                data_taps[i] = unit[position];
            end
        end
    endfunction

    function [31:0] state_taps;
        input [4:0] position;
        integer i;
        reg [31:0] unit;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                unit = crc_step(32'd1 << i, 16'd0);
                state_taps[i] = unit[position];
            end
        end
    endfunction

    // The timer restarts from zero in every state, so a terminal count only
    // needs the bits that are set in it. Each count is taken a cycle early
    // into a flag of its own, which keeps the compares off the state and
    // timer logic.
    function reached;
        input [11:0] value;
        input [11:0] count;
        reached = (value & count) == count;
    endfunction

    // Bit alignment is a rotation in logic, so ALIGNWD stays low
    assign align_word = 4'd0;

    // LOCAL RESETS
    // As one net the domain reset was the longest rx path in the full device.
    // Each group of registers takes its own registered copy, which the placer
    // can put beside it, so the receiver enters and leaves reset a cycle after
    // the domain. The crossing FIFO follows the domain reset itself and takes
    // no write while in reset, so the extra cycle loses nothing.
    (* keep *) reg reset_training;
    (* keep *) reg reset_counts;

    always @(posedge clk) begin
        reset_training <= rst;
        reset_counts <= rst;
    end

    // T_LOAD a cycle late, one copy per lane
    (* keep *) reg [3:0] loading;

    // LANE HISTORY
    reg  [15:0] lanes;
    reg  [11:0] history [0:3];                 // three earlier nibbles, oldest first
    reg  [15:0] window [0:3];
    reg  [3:0]  idle_fail;
    reg  [3:0]  idle_fail_seen;                // a cycle late
    reg  [3:0]  pattern [0:3];                 // one bit per rotation
    reg  [3:0]  rotated [0:3];
    integer     l, r;
    integer     sample_lane, train_lane;  // one loop index per clocked block

    // TRAINING AND ALIGNMENT STATE
    reg  [3:0]  state;
    reg  [11:0] timer;
    wire        timer_clear;
    reg         load_done;
    reg         settle_done;
    reg         window_done;
    reg         align_timeout;
    reg         hunt_timeout;
    reg         eval_second;                   // second cycle of T_EVAL
    reg         centre_done;                   // third and last cycle of T_CENTRE
    reg         back_step;                     // T_BACK with timer[1:0] at 3
    reg         deskew_done;                   // last step of T_DESKEW
    reg         all_confirmed;                 // every lane aligned, a cycle late
    reg  [3:0]  eye_short;
    reg         eye_bad;                       // an eye under MIN_EYE taps, a cycle later
    reg         second_half;
    reg  [6:0]  tap;
    reg  [7:0]  fails_first [0:3];
    reg  [7:0]  fails_second [0:3];
    reg  [6:0]  run_start [0:3];
    reg  [7:0]  run_length [0:3];
    reg  [6:0]  best_start [0:3];
    reg  [7:0]  best_length [0:3];
    reg  [6:0]  centre [0:3];
    reg  [3:0]  pattern_seen [0:3];
    reg  [5:0]  frame_phase;
    reg  [3:0]  found;
    reg  [3:0]  confirmed;
    reg  [1:0]  rotation [0:3];
    reg  [5:0]  phase [0:3];
    reg  [1:0]  sightings [0:3];
    reg  [6:0]  offset [0:3];                  // signed, against lane 0
    reg  [3:0]  wrap_down;
    reg  [3:0]  wrap_up;
    reg         low_later;                     // lane 1 after lane 0
    reg         high_later;                    // lane 3 after lane 2
    reg         high_wins;
    reg  [6:0]  latest_low;
    reg  [6:0]  latest_high;
    reg  [6:0]  latest;
    reg  [1:0]  skew [0:3];
    reg  [15:0] delay_line [0:3];
    reg  [3:0]  sync_line [0:3];               // nibbles of delay_line equal to 4'hC
    reg  [3:0]  sync_lane;
    reg  [15:0] word_next;
    reg  [15:0] word;
    reg         word_is_sync;

    reg  [3:0]  pass;
    reg  [3:0]  longer;                        // this run at least the best so far
    reg  [7:0]  length_next [0:3];
    reg  [6:0]  start_next [0:3];
    reg  [6:0]  skew_needed [0:3];
    reg         skew_bad;
    reg  [3:0]  above;                        // tap above centre, a cycle late
    reg  [3:0]  moving;                       // the same, two cycles late
    reg         moving_any;
    reg         sweep_end;                    // a cycle late
    reg  [5:0]  seen_phase;
    reg  [3:0]  phase_hit;

    always @(*) begin
        for (l = 0; l < 4; l = l + 1) begin
            length_next[l] = run_length[l] + 8'd1;
            start_next[l] = (run_length[l] == 8'd0) ? tap : run_start[l];
        end
    end

    // FRAME STATE
    reg  [5:0]  word_index;
    reg  [1:0]  good_frames;
    reg  [1:0]  bad_frames;                    // bad sync or bad CRC, running
    reg         sync_ok;
    reg  [1:0]  frame_type;
    reg         plane_ok;
    reg  [31:0] crc;
    reg  [31:0] crc_data;                      // data term of the previous word
    wire [31:0] data_term;
    wire [31:0] crc_next;
    reg         crc_run;
    reg  [15:0] crc_high;
    reg         crc_high_ok;
    reg         crc_low_ok;
    wire        crc_ok = crc_high_ok && crc_low_ok;
    reg         acquire_last;                  // fourth good frame of the acquisition
    reg         bad_last;                      // fourth bad frame running
    reg         frame_end;
    reg         accepted;
    reg         refused_full;
    reg         keep_cell;                     // accepted and no hold seen since
    reg         cell_ready;                    // locked, sync, cell type and own plane
    wire        accept = state == T_LOCKED && sync_ok && frame_type == TYPE_CELL && plane_ok && wr_ready;
    reg  [47:0] cell_shift;
    reg         store_word;                    // STORE_WORDS[word_index], a cycle ahead
    reg  [63:0] encode_data;
    reg  [3:0]  encode_word;
    reg         encode_valid;
    // verilator lint_off UNUSEDSIGNAL
    wire [71:0] encoded_high;                  // only the check bits are taken
    wire [71:0] encoded_low;
    // verilator lint_on UNUSEDSIGNAL
    reg  [63:0] check_data;
    reg  [7:0]  check_high;
    reg  [7:0]  check_low;
    reg  [3:0]  check_word;
    reg         check_valid;

    // FRAME END EVENTS
    reg         acquire_done;
    reg         acquire_fail;
    reg         lock_fail;
    reg         count_sync;
    reg         count_crc;
    reg         count_plane;
    reg         count_full;
    reg         count_reset;
    reg         cell_dropped;                  // a good cell frame left uncommitted, a cycle late

    always @(*) begin
        for (l = 0; l < 4; l = l + 1) begin
            window[l] = {history[l], lanes[4 * l +: 4]};
            idle_fail[l] = !((window[l][3:0] == 4'b0101 || window[l][3:0] == 4'b1010) &&
                             window[l][3:0] == window[l][7:4]);
            for (r = 0; r < 4; r = r + 1)
                pattern[l][r] = window[l][15 - r -: 4] == 4'b1100 &&
                                window[l][11 - r -: 2] == 2'b00 &&
                                window[l][7 - r -: 4] == 4'b0101;
            case (rotation[l])
                2'd0:    rotated[l] = window[l][7:4];
                2'd1:    rotated[l] = window[l][6:3];
                2'd2:    rotated[l] = window[l][5:2];
                default: rotated[l] = window[l][4:1];
            endcase
            word_next[4 * l +: 4] = delay_line[l][4 * skew[l] +: 4];
            sync_lane[l] = sync_line[l][skew[l]];
        end
    end

    // The check bits are linear in the data, so each half is encoded alone
    // and the halves are combined a cycle later. That splits the XOR trees
    // across two register stages.
    hsiao_encode encoder_high (
        .data ({encode_data[63:32], 32'd0}),
        .word (encoded_high)
    );

    hsiao_encode encoder_low (
        .data ({32'd0, encode_data[31:0]}),
        .word (encoded_low)
    );

    // LANE PIPELINE
    always @(posedge clk) begin
        lanes <= lane_nibbles;
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
            history[sample_lane] <= window[sample_lane][11:0];
            delay_line[sample_lane] <= {delay_line[sample_lane][11:0], rotated[sample_lane]};
            sync_line[sample_lane] <= {sync_line[sample_lane][2:0], rotated[sample_lane] == SYNC_WORD[3:0]};
        end
        word <= word_next;
        word_is_sync <= sync_lane == 4'hF;     // word_next == SYNC_WORD, a lane at a time
        idle_fail_seen <= idle_fail;
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
            pattern_seen[sample_lane] <= pattern[sample_lane];
            phase_hit[sample_lane] <= frame_phase == phase[sample_lane];
            above[sample_lane] <= tap > centre[sample_lane];
        end
        moving <= above;
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
            pass[sample_lane] <= fails_first[sample_lane] == fails_second[sample_lane] &&
                                 fails_first[sample_lane] <= MAX_FAILS;
            longer[sample_lane] <= run_length[sample_lane] >= best_length[sample_lane];
            centre[sample_lane] <= best_start[sample_lane] + best_length[sample_lane][7:1];
        end
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1)
            eye_short[sample_lane] <= best_length[sample_lane] < MIN_EYE;
        eye_bad <= eye_short != 4'd0;
        moving_any <= moving != 4'd0;        // three cycles late, settled by the next step
        seen_phase <= frame_phase;
        sweep_end <= tap == 7'd127 || delay_limit != 4'd0;
    end

    // TIMER
    // A flag is set when the timer will reach its state's terminal count in
    // the next cycle. A state whose only way out is its own flag clears the
    // flag as it leaves, so the flag implies the state. The two time-outs
    // can outlive a state that left on another condition, so their uses are
    // qualified by the state. The clear must match the transitions below.
    always @(posedge clk) begin
        load_done <= state == T_LOAD && reached(timer, 12'd2) && !load_done && !reset_training;
        settle_done <= state == T_SETTLE && reached(timer, SETTLE_CYCLES - 2) && !settle_done &&
                       !reset_training;
        window_done <= state == T_MEASURE && reached(timer, WINDOW_CYCLES - 2) && !window_done &&
                       !reset_training;
        align_timeout <= state == T_ALIGN && reached(timer, 12'd2558);
        hunt_timeout <= state == T_HUNT && reached(timer, 12'd126);
        eval_second <= state == T_EVAL && !timer[0] && !reset_training;
        loading <= {4{state == T_LOAD}};
        centre_done <= state == T_CENTRE && timer[1:0] == 2'd1 && !reset_training;
        back_step <= state == T_BACK && timer[1:0] == 2'd2 && !reset_training;
        deskew_done <= state == T_DESKEW && timer[3:0] == 4'd8 && !reset_training;
        all_confirmed <= state == T_ALIGN && confirmed == 4'hF && !reset_training;
    end

    assign timer_clear = reset_training || acquire_fail || lock_fail ||
                         load_done || settle_done || window_done ||
                         eval_second || centre_done ||
                         (back_step && !moving_any) ||
                         all_confirmed || (state == T_ALIGN && align_timeout) ||
                         deskew_done ||
                         (state == T_HUNT && hunt_timeout && !word_is_sync);

    always @(posedge clk)
        timer <= timer_clear ? 12'd0 : timer + 12'd1;

    // TRAINING, ALIGNMENT AND FRAMING
    always @(posedge clk) begin
        delay_loadn <= 4'hF;
        delay_move <= 4'h0;
        wr_commit <= 1'b0;
        frame_end <= 1'b0;
        frame_phase <= (frame_phase == 6'd39) ? 6'd0 : frame_phase + 6'd1;

        case (state)
            T_LOAD: begin
                delay_loadn <= 4'h0;
                delay_direction <= 4'h0;
                tap <= 7'd0;
                locked <= 1'b0;
                if (load_done)
                    state <= T_SETTLE;
            end

            // The counts are cleared all through the settling time, which
            // keeps its terminal count off their resets
            T_SETTLE: begin
                second_half <= 1'b0;
                for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                    fails_first[train_lane] <= 8'd0;
                    fails_second[train_lane] <= 8'd0;
                end
                if (settle_done)
                    state <= T_MEASURE;
            end

            // Two windows of four idle frames. A clean sampling point gives
            // the same small count in both, because idle frames repeat exactly.
            T_MEASURE: begin
                for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                    if (second_half)
                        fails_second[train_lane] <= fails_second[train_lane] + {7'd0, idle_fail_seen[train_lane]};
                    else
                        fails_first[train_lane] <= fails_first[train_lane] + {7'd0, idle_fail_seen[train_lane]};
                if (window_done) begin
                    second_half <= 1'b1;
                    if (second_half)
                        state <= T_EVAL;
                end
            end

            // T_EVAL, T_CENTRE and T_BACK act on their step flags below

            // Each train_lane looks for sync, control and idle nibbles at one
            // rotation and must see them again at the same frame phase.
            T_ALIGN: begin
                for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                    if (!found[train_lane]) begin
                        if (pattern_seen[train_lane] != 4'd0) begin
                            found[train_lane] <= 1'b1;
                            phase[train_lane] <= seen_phase;
                            sightings[train_lane] <= 2'd0;
                            rotation[train_lane] <= pattern_seen[train_lane][0] ? 2'd0 :
                                           pattern_seen[train_lane][1] ? 2'd1 :
                                           pattern_seen[train_lane][2] ? 2'd2 : 2'd3;
                        end
                    end else if (!confirmed[train_lane] && phase_hit[train_lane]) begin
                        if (pattern_seen[train_lane][rotation[train_lane]]) begin
                            sightings[train_lane] <= sightings[train_lane] + 2'd1;
                            if (sightings[train_lane] == 2'd2)
                                confirmed[train_lane] <= 1'b1;
                        end else begin
                            found[train_lane] <= 1'b0;
                        end
                    end
                end
                if (all_confirmed)
                    state <= T_DESKEW;
                else if (align_timeout)
                    state <= T_LOAD;
            end

            // Phases are taken modulo a frame and against lane 0. The lane
            // seen last sets the common word boundary. One compare or add a step.
            T_DESKEW:
                case (timer[3:0])
                    4'd0:
                        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                            offset[train_lane] <= {1'b0, phase[train_lane]} - {1'b0, phase[0]};
                    4'd1:
                        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                            wrap_down[train_lane] <= $signed(offset[train_lane]) > 7'sd19;
                            wrap_up[train_lane] <= $signed(offset[train_lane]) < -7'sd20;
                        end
                    4'd2:
                        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                            if (wrap_down[train_lane])
                                offset[train_lane] <= offset[train_lane] - 7'd40;
                            else if (wrap_up[train_lane])
                                offset[train_lane] <= offset[train_lane] + 7'd40;
                    4'd3: begin
                        low_later <= $signed(offset[1]) > $signed(offset[0]);
                        high_later <= $signed(offset[3]) > $signed(offset[2]);
                    end
                    4'd4: begin
                        latest_low <= low_later ? offset[1] : offset[0];
                        latest_high <= high_later ? offset[3] : offset[2];
                    end
                    4'd5:
                        high_wins <= $signed(latest_high) > $signed(latest_low);
                    4'd6:
                        latest <= high_wins ? latest_high : latest_low;
                    4'd7:
                        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                            skew_needed[train_lane] <= latest - offset[train_lane];
                    4'd8: begin
                        skew_bad <= skew_needed[0] > 7'd3 || skew_needed[1] > 7'd3 ||
                                    skew_needed[2] > 7'd3 || skew_needed[3] > 7'd3;
                        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                            skew[train_lane] <= skew_needed[train_lane][1:0];
                    end
                    default: ;
                endcase

            T_HUNT:
                if (word_is_sync) begin
                    state <= T_ACQUIRE;
                    good_frames <= 2'd0;
                end else if (hunt_timeout) begin
                    state <= T_LOAD;
                end

            default: ;
        endcase

        // The second cycle of the sweep evaluation. Its compares are taken in
        // every cycle and are steady in T_EVAL.
        if (eval_second) begin
            for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                if (pass[train_lane]) begin
                    run_length[train_lane] <= length_next[train_lane];
                    run_start[train_lane] <= start_next[train_lane];
                    if (longer[train_lane]) begin
                        best_length[train_lane] <= length_next[train_lane];
                        best_start[train_lane] <= start_next[train_lane];
                    end
                end else begin
                    run_length[train_lane] <= 8'd0;
                end
            end
            if (sweep_end) begin
                state <= T_CENTRE;
            end else begin
                delay_move <= 4'hF;
                tap <= tap + 7'd1;
                state <= T_SETTLE;
            end
        end

        if (deskew_done)
            state <= skew_bad ? T_LOAD : T_HUNT;

        // T_CENTRE takes three cycles, two for the eye check to settle
        if (centre_done) begin
            delay_direction <= 4'hF;
            state <= eye_bad ? T_LOAD : T_BACK;
        end

        // The lane registers are cleared from the second cycle of T_LOAD to
        // the first of T_SETTLE, each lane by its own copy of the state, which
        // keeps the state register's fan-out down. Nothing reads them then.
        for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
            if (loading[train_lane]) begin
                run_length[train_lane] <= 8'd0;
                best_length[train_lane] <= 8'd0;
                best_start[train_lane] <= 7'd0;
                skew[train_lane] <= 2'd0;
                rotation[train_lane] <= 2'd0;
            end

        // Step the delays back down, each lane stopping at its centre
        if (back_step) begin
            delay_move <= moving;
            if (moving_any) begin
                tap <= tap - 7'd1;
            end else begin
                state <= T_ALIGN;
                found <= 4'd0;
                confirmed <= 4'd0;
            end
        end

        // Frame checks once the frame is found
        if (state == T_HUNT) begin
            word_index <= 6'd1;
            sync_ok <= 1'b1;
            accepted <= 1'b0;
        end else if (state == T_ACQUIRE || state == T_LOCKED) begin
            word_index <= (word_index == 6'd39) ? 6'd0 : word_index + 6'd1;

            if (word_index == 6'd0)
                sync_ok <= word_is_sync;

            if (word_index == 6'd39)
                frame_end <= 1'b1;

            // The previous commit has reached wr_ready by word 4
            if (word_index == 6'd4) begin
                accepted <= accept;
                keep_cell <= accept;
                refused_full <= !accept && !wr_hold;
            end else if (wr_hold) begin
                keep_cell <= 1'b0;
            end
        end else begin
            accepted <= 1'b0;
            keep_cell <= 1'b0;
        end
        cell_ready <= state == T_LOCKED && sync_ok && frame_type == TYPE_CELL && plane_ok;

        // The run lengths change only at a frame end, so their limits are
        // taken a cycle late
        acquire_last <= good_frames == 2'd3;
        bad_last <= bad_frames == 2'd3;

        // Frame end, one cycle after word 39. The verdict is registered here
        // and acted on a cycle later, which keeps the counters and the state
        // register off the compare cone.
        acquire_done <= 1'b0;
        acquire_fail <= 1'b0;
        lock_fail <= 1'b0;
        count_sync <= 1'b0;
        count_crc <= 1'b0;
        count_plane <= 1'b0;
        // A drop is counted a cycle after the verdict, from the state that
        // refused_full keeps until word 4 of the next frame
        cell_dropped <= frame_end && crc_ok && cell_ready && !keep_cell;
        count_full <= cell_dropped && refused_full;
        count_reset <= (cell_dropped && !refused_full) ||
                       (wr_commit && wr_hold);   // refused by the FIFO at the start of a handshake

        if (frame_end && state == T_ACQUIRE) begin
            if (sync_ok && crc_ok) begin
                good_frames <= good_frames + 2'd1;
                if (acquire_last) begin
                    acquire_done <= 1'b1;
                    bad_frames <= 2'd0;
                end
            end else begin
                acquire_fail <= 1'b1;
            end
        end

        // Error counts and the run of bad frames of either kind
        if (frame_end && state == T_LOCKED) begin
            if (!sync_ok)
                count_sync <= 1'b1;
            else if (!crc_ok)
                count_crc <= 1'b1;
            else if (!plane_ok)
                count_plane <= 1'b1;

            if (!sync_ok || !crc_ok) begin
                bad_frames <= bad_frames + 2'd1;
                if (bad_last)
                    lock_fail <= 1'b1;
            end else begin
                bad_frames <= 2'd0;
            end
        end

        // A hold that rises in the cycle of the verdict is caught by the
        // FIFO, which refuses the commit and has it counted as a reset drop
        if (frame_end && crc_ok && cell_ready && keep_cell)
            wr_commit <= 1'b1;

        if (acquire_done) begin
            state <= T_LOCKED;
            locked <= 1'b1;
        end
        if (acquire_fail || lock_fail) begin
            state <= T_LOAD;
            locked <= 1'b0;
        end

        if (reset_training) begin
            state <= T_LOAD;
            frame_phase <= 6'd0;
            locked <= 1'b0;
            accepted <= 1'b0;
            keep_cell <= 1'b0;
            frame_end <= 1'b0;
            acquire_done <= 1'b0;
            acquire_fail <= 1'b0;
            lock_fail <= 1'b0;
            count_sync <= 1'b0;
            count_crc <= 1'b0;
            count_plane <= 1'b0;
            count_full <= 1'b0;
            count_reset <= 1'b0;
            cell_dropped <= 1'b0;
        end
    end

    // COUNTERS
    // A count wraps from 16'hFFFF to 1, so it reads zero only after a reset.
    // The crossing FIFO tells a step from a reset by that alone.
    function [15:0] counted;
        input [15:0] count;
        counted = (count == 16'hFFFF) ? 16'd1 : count + 16'd1;
    endfunction

    always @(posedge clk) begin
        if (count_sync)
            sync_errors <= counted(sync_errors);
        if (count_crc)
            crc_errors <= counted(crc_errors);
        if (count_plane)
            plane_errors <= counted(plane_errors);
        if (count_full)
            full_drops <= counted(full_drops);
        if (count_reset)
            reset_drops <= counted(reset_drops);
        if (lock_fail)
            lock_losses <= counted(lock_losses);

        if (reset_counts) begin
            crc_errors <= 16'd0;
            sync_errors <= 16'd0;
            plane_errors <= 16'd0;
            full_drops <= 16'd0;
            reset_drops <= 16'd0;
            lock_losses <= 16'd0;
        end
    end

    // CRC AND FRAME FIELDS
    // The CRC is split into a data term registered from the previous word and
    // a state term, so the state loop is one XOR tree. It runs a word behind,
    // and its last step lands with word 38. The fields are taken in every
    // state, which keeps the state decode off their enables, because they are
    // read only at the end of a found frame.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : crc_bits
            localparam [15:0] DATA_TAPS = data_taps(bit_index);
            localparam [31:0] STATE_TAPS = state_taps(bit_index);
            assign data_term[bit_index] = ^(word & DATA_TAPS);
            assign crc_next[bit_index] = ^(crc & STATE_TAPS) ^ crc_data[bit_index];
        end
    endgenerate

    always @(posedge clk) begin
        crc_data <= data_term;
        crc_run <= CRC_WORDS[word_index];
        if (word_index == 6'd1)
            crc <= 32'hFFFFFFFF;
        else if (crc_run)
            crc <= crc_next;

        if (word_index == 6'd1) begin
            frame_type <= word[15:14];
            plane_ok <= word[13:12] == PLANE;
        end
        if (word_index == 6'd38)
            crc_high <= word;
        crc_high_ok <= crc_high == crc[31:16];  // read after word 39 only
        crc_low_ok <= word == crc[15:0];
    end

    // CELL WORDS
    // Words 2 to 37 carry the cell, four plane words to a stored word. The
    // last word is written with word 0 of the next frame, a cycle before the
    // commit moves the write pointer.
    always @(posedge clk) begin
        encode_valid <= 1'b0;

        cell_shift <= {cell_shift[31:0], word};

        // Stored word k ends on plane word 4k + 5. The flag is taken from the
        // word before, which holds while the frame runs; outside a frame
        // word_index stands still and nothing is accepted.
        store_word <= STORE_AHEAD[word_index];
        if (store_word) begin
            encode_data <= {cell_shift, word};
            encode_word <= word_index[5:2] - 4'd1;
            encode_valid <= accepted;
        end

        check_data <= encode_data;
        check_high <= encoded_high[71:64];
        check_low <= encoded_low[71:64];
        check_word <= encode_word;
        check_valid <= encode_valid;

        wr_data <= {check_high ^ check_low, check_data};
        wr_word <= check_word;
        wr_en <= check_valid;
    end

    // HEARTBEAT
    reg [2:0] heartbeat_count;

    always @(posedge clk) begin
        heartbeat_count <= heartbeat_count + 3'd1;
        if (heartbeat_count == 3'd7)
            heartbeat <= ~heartbeat;
        if (reset_counts) begin
            heartbeat_count <= 3'd0;
            heartbeat <= 1'b0;
        end
    end

endmodule
