`default_nettype none
// Fabric receive plane: lane training, alignment, framing, CRC check and cell write.
module plane_rx #(
    parameter [1:0] PLANE = 2'd0,
    parameter       SETTLE_CYCLES = 16,
    parameter       WINDOW_CYCLES = 160,       // four idle frames
    parameter       MAX_FAILS = 24,            // six non-idle words a frame
    parameter       MIN_EYE = 8                // taps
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
    // needs the bits that are set in it.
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
    reg         second_half;
    reg  [6:0]  tap;
    reg  [7:0]  fails_first [0:3];
    reg  [7:0]  fails_second [0:3];
    reg  [6:0]  run_start [0:3];
    reg  [7:0]  run_length [0:3];
    reg  [6:0]  best_start [0:3];
    reg  [7:0]  best_length [0:3];
    reg  [6:0]  centre [0:3];
    reg  [3:0]  eye_short;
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
    reg  [15:0] word_next;
    reg  [15:0] word;
    reg         word_is_sync;

    reg  [3:0]  pass;
    reg  [3:0]  longer;                        // this run at least the best so far
    reg  [7:0]  length_next [0:3];
    reg  [6:0]  start_next [0:3];
    reg  [6:0]  skew_needed [0:3];
    reg         skew_bad;
    reg  [3:0]  moving;                       // tap above centre, a cycle late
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
    reg  [1:0]  bad_sync_run;
    reg  [3:0]  bad_crc_run;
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
    reg         frame_end;
    reg         accepted;
    reg         refused_full;
    reg         hold_seen;
    reg  [47:0] cell_shift;
    reg  [3:0]  cell_word;
    reg  [63:0] encode_data;
    reg  [3:0]  encode_word;
    reg         encode_valid;
    wire [71:0] encoded;

    // FRAME END EVENTS
    reg         acquire_done;
    reg         acquire_fail;
    reg         lock_fail;
    reg         count_sync;
    reg         count_crc;
    reg         count_plane;
    reg         count_full;
    reg         count_reset;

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
        end
    end

    hsiao_encode encoder (
        .data (encode_data),
        .word (encoded)
    );

    // LANE PIPELINE
    always @(posedge clk) begin
        lanes <= lane_nibbles;
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
            history[sample_lane] <= window[sample_lane][11:0];
            delay_line[sample_lane] <= {delay_line[sample_lane][11:0], rotated[sample_lane]};
        end
        word <= word_next;
        word_is_sync <= word_next == SYNC_WORD;
        idle_fail_seen <= idle_fail;
        for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
            pattern_seen[sample_lane] <= pattern[sample_lane];
            phase_hit[sample_lane] <= frame_phase == phase[sample_lane];
            moving[sample_lane] <= tap > centre[sample_lane];
        end
        moving_any <= moving != 4'd0;        // two cycles late, settled by the next step
        seen_phase <= frame_phase;
        sweep_end <= tap == 7'd127 || delay_limit != 4'd0;
    end

    // TRAINING, ALIGNMENT AND FRAMING
    always @(posedge clk) begin
        delay_loadn <= 4'hF;
        delay_move <= 4'h0;
        wr_commit <= 1'b0;
        frame_end <= 1'b0;
        timer <= timer + 12'd1;
        frame_phase <= (frame_phase == 6'd39) ? 6'd0 : frame_phase + 6'd1;

        case (state)
            T_LOAD: begin
                delay_loadn <= 4'h0;
                delay_direction <= 4'h0;
                tap <= 7'd0;
                locked <= 1'b0;
                for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                    run_length[train_lane] <= 8'd0;
                    best_length[train_lane] <= 8'd0;
                    best_start[train_lane] <= 7'd0;
                    skew[train_lane] <= 2'd0;
                    rotation[train_lane] <= 2'd0;
                end
                if (reached(timer, 12'd3)) begin
                    state <= T_SETTLE;
                    timer <= 12'd0;
                end
            end

            T_SETTLE:
                if (reached(timer, SETTLE_CYCLES - 1)) begin
                    state <= T_MEASURE;
                    timer <= 12'd0;
                    second_half <= 1'b0;
                    for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                        fails_first[train_lane] <= 8'd0;
                        fails_second[train_lane] <= 8'd0;
                    end
                end

            // Two windows of four idle frames. A clean sampling point gives
            // the same small count in both, because idle frames repeat exactly.
            T_MEASURE: begin
                for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1)
                    if (second_half)
                        fails_second[train_lane] <= fails_second[train_lane] + {7'd0, idle_fail_seen[train_lane]};
                    else
                        fails_first[train_lane] <= fails_first[train_lane] + {7'd0, idle_fail_seen[train_lane]};
                if (reached(timer, WINDOW_CYCLES - 1)) begin
                    timer <= 12'd0;
                    second_half <= 1'b1;
                    if (second_half)
                        state <= T_EVAL;
                end
            end

            T_EVAL:
                if (!timer[0]) begin
                    for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                        pass[train_lane] <= fails_first[train_lane] == fails_second[train_lane] && fails_first[train_lane] <= MAX_FAILS;
                        longer[train_lane] <= run_length[train_lane] >= best_length[train_lane];
                    end
                end else begin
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
                    timer <= 12'd0;
                    if (sweep_end) begin
                        state <= T_CENTRE;
                    end else begin
                        delay_move <= 4'hF;
                        tap <= tap + 7'd1;
                        state <= T_SETTLE;
                    end
                end

            T_CENTRE:
                if (!timer[0]) begin
                    for (train_lane = 0; train_lane < 4; train_lane = train_lane + 1) begin
                        centre[train_lane] <= best_start[train_lane] + best_length[train_lane][7:1];
                        eye_short[train_lane] <= best_length[train_lane] < MIN_EYE;
                    end
                end else begin
                    delay_direction <= 4'hF;
                    timer <= 12'd0;
                    state <= (eye_short != 4'd0) ? T_LOAD : T_BACK;
                end

            // Step the delays back down, each train_lane stopping at its centre
            T_BACK:
                if (timer[1:0] == 2'd3) begin
                    delay_move <= moving;
                    if (moving_any) begin
                        tap <= tap - 7'd1;
                    end else begin
                        state <= T_ALIGN;
                        timer <= 12'd0;
                        found <= 4'd0;
                        confirmed <= 4'd0;
                    end
                end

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
                if (confirmed == 4'hF) begin
                    state <= T_DESKEW;
                    timer <= 12'd0;
                end else if (reached(timer, 12'd2559)) begin
                    state <= T_LOAD;
                    timer <= 12'd0;
                end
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
                    default: begin
                        timer <= 12'd0;
                        state <= skew_bad ? T_LOAD : T_HUNT;
                    end
                endcase

            T_HUNT:
                if (word_is_sync) begin
                    state <= T_ACQUIRE;
                    good_frames <= 2'd0;
                end else if (reached(timer, 12'd127)) begin
                    state <= T_LOAD;
                    timer <= 12'd0;
                end

            default: ;
        endcase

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
                accepted <= state == T_LOCKED && sync_ok && frame_type == TYPE_CELL && plane_ok &&
                            wr_ready;
                refused_full <= !wr_hold;
                hold_seen <= 1'b0;
            end else if (accepted && wr_hold) begin
                hold_seen <= 1'b1;
            end
        end else begin
            accepted <= 1'b0;
        end

        // Frame end, one cycle after word 39. The verdict is registered here
        // and acted on a cycle later, which keeps the counters and the state
        // register off the compare cone.
        acquire_done <= 1'b0;
        acquire_fail <= 1'b0;
        lock_fail <= 1'b0;
        count_sync <= 1'b0;
        count_crc <= 1'b0;
        count_plane <= 1'b0;
        count_full <= 1'b0;
        count_reset <= wr_commit && wr_hold;   // refused by the FIFO at the start of a handshake

        if (frame_end && state == T_ACQUIRE) begin
            if (sync_ok && crc_ok) begin
                good_frames <= good_frames + 2'd1;
                if (good_frames == 2'd3) begin
                    acquire_done <= 1'b1;
                    bad_sync_run <= 2'd0;
                    bad_crc_run <= 4'd0;
                end
            end else begin
                acquire_fail <= 1'b1;
            end
        end

        if (frame_end && state == T_LOCKED) begin
            if (!sync_ok) begin
                count_sync <= 1'b1;
                bad_sync_run <= bad_sync_run + 2'd1;
            end else begin
                bad_sync_run <= 2'd0;
                if (!crc_ok) begin
                    count_crc <= 1'b1;
                    bad_crc_run <= bad_crc_run + 4'd1;
                end else begin
                    bad_crc_run <= 4'd0;
                    if (!plane_ok)
                        count_plane <= 1'b1;
                    else if (frame_type == TYPE_CELL) begin
                        if (accepted && !hold_seen && !wr_hold)
                            wr_commit <= 1'b1;
                        else if (!accepted && refused_full)
                            count_full <= 1'b1;
                        else
                            count_reset <= 1'b1;
                    end
                end
            end
            if ((!sync_ok && bad_sync_run == 2'd3) || (sync_ok && !crc_ok && bad_crc_run == 4'd15))
                lock_fail <= 1'b1;
        end

        if (acquire_done) begin
            state <= T_LOCKED;
            locked <= 1'b1;
        end
        if (acquire_fail || lock_fail) begin
            state <= T_LOAD;
            timer <= 12'd0;
            locked <= 1'b0;
        end

        if (reset_training) begin
            state <= T_LOAD;
            timer <= 12'd0;
            frame_phase <= 6'd0;
            locked <= 1'b0;
            accepted <= 1'b0;
            frame_end <= 1'b0;
            acquire_done <= 1'b0;
            acquire_fail <= 1'b0;
            lock_fail <= 1'b0;
            count_sync <= 1'b0;
            count_crc <= 1'b0;
            count_plane <= 1'b0;
            count_full <= 1'b0;
            count_reset <= 1'b0;
        end
    end

    // COUNTERS
    // Every count saturates at 16'hFFFF
    always @(posedge clk) begin
        if (count_sync && sync_errors != 16'hFFFF)
            sync_errors <= sync_errors + 16'd1;
        if (count_crc && crc_errors != 16'hFFFF)
            crc_errors <= crc_errors + 16'd1;
        if (count_plane && plane_errors != 16'hFFFF)
            plane_errors <= plane_errors + 16'd1;
        if (count_full && full_drops != 16'hFFFF)
            full_drops <= full_drops + 16'd1;
        if (count_reset && reset_drops != 16'hFFFF)
            reset_drops <= reset_drops + 16'd1;
        if (lock_fail && lock_losses != 16'hFFFF)
            lock_losses <= lock_losses + 16'd1;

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
        if (word_index == 6'd39) begin
            crc_high_ok <= crc_high == crc[31:16];
            crc_low_ok <= word == crc[15:0];
        end
    end

    // CELL WORDS
    // Words 2 to 37 carry the cell, four plane words to a stored word
    always @(posedge clk) begin
        encode_valid <= 1'b0;
        wr_en <= 1'b0;

        if (word_index == 6'd2)
            cell_word <= 4'd0;
        cell_shift <= {cell_shift[31:0], word};

        if (STORE_WORDS[word_index]) begin
            encode_data <= {cell_shift, word};
            encode_word <= cell_word;
            encode_valid <= accepted;
            cell_word <= cell_word + 4'd1;
        end

        wr_data <= encoded;
        wr_word <= encode_word;
        wr_en <= encode_valid;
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
