`default_nettype none
// One reorder event applied whole to a context record, the R4 decision.
module reorder_step (
    input  wire         event_arrival,
    input  wire         event_pending,
    input  wire [15:0]  event_seq,
    input  wire         event_hole,
    input  wire [1:0]   event_plane,
    input  wire [1:0]   event_epoch,

    input  wire [240:0] record_in,
    input  wire [23:0]  derived,            // from reorder_derive

    input  wire [7:0]   now,
    input  wire [7:0]   gap_stamp,          // now as it was 11 cycles before
    input  wire [7:0]   epoch_current,      // plane p in [2p+1:2p]
    input  wire [3:0]   excluded,

    output reg  [240:0] record_out,
    output reg          store,              // at event_seq[6:0]
    output reg          take,               // at take_seq[6:0]
    output reg  [15:0]  take_seq,
    output reg          skip_passed,
    output reg          skip_excluded,
    output reg          skip_timeout,
    output reg          skip_flush,
    output reg          discard,
    output reg  [1:0]   discard_reason,     // 0 late, 1 duplicate, 2 overrun
    output reg          relearn,
    output reg          advance,
    output reg  [5:0]   late_step,          // {held next, held, stray, pending, gap skip, gap running}
    output reg  [5:0]   late_stay,          // with and without a step
    output reg          push_step,          // push, with and without a step
    output reg          push_stay,
    output reg          term_alive,         // term, when the frontiers allow it
    output reg          term_step_any,
    output reg          term_stay_any
);

    // CONTEXT RECORD LAYOUT
    // The window bitmap in bits 18 to 145 passes through unchanged. The
    // engine sets and clears its entries from store and take after R4.
    localparam integer REC_STATE = 0;           // 0 unlearned, 1 learning, 2 learned, 3 flushing
    localparam integer REC_EXPECTED = 2;
    localparam integer REC_FRONT = 146;         // plane p at +8p, -1 to 127
    localparam integer REC_EPOCH = 178;         // plane p at +2p
    localparam integer REC_PENDING = 186;
    localparam integer REC_GAP_RUNNING = 187;
    localparam integer REC_GAP_SKIP = 188;
    localparam integer REC_GAP_START = 189;
    localparam integer REC_STRAY_RUNNING = 197;
    localparam integer REC_STRAY_START = 198;
    localparam integer REC_LEARN_START = 206;
    localparam integer REC_FLOOR_VALID = 214;
    localparam integer REC_FLOOR = 215;
    localparam integer REC_COUNT = 231;
    localparam integer REC_HELD = 239;           // bitmap at expected and expected + 1

    localparam [1:0] UNLEARNED = 2'd0;
    localparam [1:0] LEARNING  = 2'd1;
    localparam [1:0] LEARNED   = 2'd2;
    localparam [1:0] FLUSHING  = 2'd3;

    localparam [6:0] TERM_DISTANCE = 7'd86;

    localparam [1:0] REASON_LATE = 2'd0;
    localparam [1:0] REASON_DUPLICATE = 2'd1;
    localparam [1:0] REASON_OVERRUN = 2'd2;

    // derived bits
    wire        in_window_d = derived[0];
    wire        overrun_d = derived[1];
    wire        late_d = derived[2];
    wire [7:0]  distance_low = derived[10:3];
    wire [6:0]  offset_d = derived[9:3];
    wire        floor_hit = derived[11];
    wire        bit_slot = derived[12];
    wire        bit_slot_next = derived[13];
    wire        bit_expected = derived[14];
    wire        bit_expected_next = derived[15];
    wire        count_zero = derived[16];
    wire        count_one = derived[17];
    wire        learn_expired = derived[18];
    wire        gap_expired = derived[19];
    wire        stray_expired = derived[20];
    wire        move_able = derived[21];
    wire        bit_slot_after = derived[22];
    wire        bit_expected_after = derived[23];

    // record fields
    wire [1:0]   state_in = record_in[REC_STATE +: 2];
    wire [15:0]  expected_in = record_in[REC_EXPECTED +: 16];
    wire         pending_in = record_in[REC_PENDING];
    wire         gap_running_in = record_in[REC_GAP_RUNNING];
    wire         gap_skip_in = record_in[REC_GAP_SKIP];
    wire [7:0]   gap_start_in = record_in[REC_GAP_START +: 8];
    wire         stray_running_in = record_in[REC_STRAY_RUNNING];
    wire [7:0]   stray_start_in = record_in[REC_STRAY_START +: 8];
    wire [7:0]   learn_start_in = record_in[REC_LEARN_START +: 8];
    wire         floor_valid_in = record_in[REC_FLOOR_VALID];
    wire [15:0]  floor_in = record_in[REC_FLOOR +: 16];
    wire [7:0]   count_in = record_in[REC_COUNT +: 8];

    wire [6:0]   slot = event_seq[6:0];
    wire [6:0]   head = expected_in[6:0];

    // Each field is a select among values formed beside the decisions,
    // mostly by advance, and the decisions are flat terms of the inputs, which
    // keeps the step shallow enough for its single cycle.
    reg         unlearned, learning, learned_in, flushing_in;
    reg         live, start, move, jump, in_window, duplicate, overrun, late;
    reg         at_zero, at_one;
    reg         held, any_before, stray_check, flush_start, learning_ended;
    reg         learned, flushing, gap_kept, count_empty, flush_end;
    reg         held_next, held_after_step, updated_any;
    reg         gap_skip_stay;
    reg         gap_stamped, stray_running_out;
    reg [1:0]   state;
    reg [15:0]  kept_next, seq_next;
    reg [7:0]   offset_less;
    reg [3:0]   own, updated, differ, older, original_low, above;
    reg [3:0]   stale_stay, ahead_ok, mismatch;
    reg [3:0]   term_stay, term_step, behind_stay, behind_step;
    reg [7:0]   front_stay [0:3], front_step [0:3], front_in [0:3], raised [0:3], raised_less [0:3], lowered [0:3];
    reg [1:0]   epoch_in [0:3], epoch_out [0:3], current [0:3];
    reg         passed_stay, passed_updated, passed, passed_after_stay, passed_after_step;
    reg         excluded_hit;
    reg [7:0]   front_out [0:3];
    integer     p;

    always @* begin
        // UNPACK
        for (p = 0; p < 4; p = p + 1) begin
            front_in[p] = record_in[REC_FRONT + 8*p +: 8];
            epoch_in[p] = record_in[REC_EPOCH + 2*p +: 2];
            current[p] = epoch_current[2*p +: 2];
            own[p] = event_plane == p[1:0];
        end
        unlearned = state_in == UNLEARNED;
        learning = state_in == LEARNING;
        learned_in = state_in == LEARNED;
        flushing_in = state_in == FLUSHING;
        kept_next = expected_in + 16'd1;
        seq_next = event_seq + 16'd1;
        at_zero = offset_d == 7'd0;
        at_one = offset_d == 7'd1;

        // ARRIVAL
        // An unlearned record is always clean (empty bitmap, frontiers at -1),
        // so starting to learn only sets the fields below. Learning moves
        // expected down when the frontiers stay in the window.
        live = event_arrival && !floor_hit;
        start = live && unlearned;
        move = live && learning && move_able;
        jump = start || move;
        in_window = live && (unlearned || move || in_window_d);
        duplicate = in_window && !unlearned && bit_slot;
        store = live && (unlearned || ((move || in_window_d) && !bit_slot));
        overrun = live && !in_window && overrun_d;
        late = event_arrival && (floor_hit || (live && !in_window && late_d));
        discard = !event_hole && (duplicate || overrun || late);
        discard_reason = duplicate ? REASON_DUPLICATE : overrun ? REASON_OVERRUN : REASON_LATE;

        // a duplicate hole leaves no trace at all, not even on its frontier
        updated_any = in_window && !(duplicate && event_hole);
        for (p = 0; p < 4; p = p + 1) begin
            updated[p] = updated_any && own[p];
            differ[p] = (start ? current[p] : epoch_in[p]) != event_epoch;
        end

        // TIMERS
        // stray timer, run only by a late or beyond-window cell
        stray_check = !event_hole && live && !in_window && (overrun_d || late_d) && learned_in;
        flush_start = stray_check && stray_running_in && stray_expired;
        relearn = flush_start;
        learning_ended = learning && learn_expired;
        learned = (learned_in && !flush_start) || learning_ended;
        flushing = flushing_in || flush_start;

        held = jump || bit_expected || (store && at_zero);
        any_before = !count_zero || store;

        // gap timer before the step; it keeps running while the gap is open
        gap_kept = any_before && !held;
        gap_skip_stay = gap_kept && (gap_skip_in || (gap_running_in && gap_expired));

        // FRONTIER TEST
        // Only the event's own plane can be updated, so the test is formed
        // for both outcomes of that update and chosen by it.
        for (p = 0; p < 4; p = p + 1) begin
            stale_stay[p] = front_in[p][7] || (!start && epoch_in[p] != current[p]);
            ahead_ok[p] = event_epoch == current[p];
        end
        passed_stay = 1'b1;
        passed_updated = 1'b1;
        excluded_hit = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            mismatch[p] = own[p] && updated_any ? !ahead_ok[p] : stale_stay[p];
            if (!excluded[p] && stale_stay[p])
                passed_stay = 1'b0;
            if (!excluded[p] && (own[p] ? !ahead_ok[p] : stale_stay[p]))
                passed_updated = 1'b0;
            if (excluded[p] && mismatch[p])
                excluded_hit = 1'b1;
        end
        passed = updated_any ? passed_updated : passed_stay;

        // STEP
        take = any_before && held && (flushing || learned);
        advance = any_before && (flushing || (learned && (held || passed || gap_skip_stay)));
        skip_flush = any_before && flushing && !held;
        skip_passed = any_before && learned && !held && passed;
        skip_excluded = skip_passed && excluded_hit;
        skip_timeout = any_before && learned && !held && !passed && gap_skip_stay;
        take_seq = jump ? event_seq : expected_in;

        // entries one and two past the expected number after a step
        held_next = move ? bit_slot_next : (bit_expected_next && !start) || (store && !jump && at_one);
        held_after_step = jump ? bit_slot_after : bit_expected_after || (store && slot == head + 7'd2);

        count_empty = (count_zero && store == take) || (count_one && !store && take);
        flush_end = flushing && count_empty;

        // gap timer stamp, before or after the step
        gap_stamped = advance ? learned && ((gap_kept && !gap_running_in) || (!count_empty && !held_next)) :
                                learned && gap_kept && !gap_running_in;

        // FRONTIERS AFTER THE EVENT
        for (p = 0; p < 4; p = p + 1) begin
            original_low[p] = front_in[p][7];
            raised[p] = front_in[p] - distance_low;
            raised_less[p] = front_in[p] + ~distance_low;
            lowered[p] = front_in[p] - 8'd1;
            above[p] = $signed({1'b0, offset_d}) > $signed(front_in[p]);
            older[p] = start || above[p];
        end
        offset_less = {1'b0, offset_d} - 8'd1;

        for (p = 0; p < 4; p = p + 1) begin
            if (updated[p] && move) begin
                front_stay[p] = differ[p] || original_low[p] ? 8'd0 : raised[p];
                front_step[p] = differ[p] || original_low[p] ? 8'hFF : raised_less[p];
                term_stay[p] = !(differ[p] || original_low[p]) && raised[p][6:0] >= TERM_DISTANCE;
                term_step[p] = !(differ[p] || original_low[p]) && raised[p][6:0] > TERM_DISTANCE;
                behind_stay[p] = !(differ[p] || original_low[p]) && raised[p][7];
                behind_step[p] = differ[p] || original_low[p] || raised_less[p][7];
            end else if (updated[p] && (differ[p] || older[p])) begin
                front_stay[p] = start ? 8'd0 : {1'b0, offset_d};
                front_step[p] = start ? 8'hFF : offset_less;
                term_stay[p] = !start && offset_d >= TERM_DISTANCE;
                term_step[p] = !start && offset_d > TERM_DISTANCE;
                behind_stay[p] = 1'b0;
                behind_step[p] = start || offset_less[7];
            end else if (original_low[p]) begin
                front_stay[p] = 8'hFF;
                front_step[p] = 8'hFF;
                term_stay[p] = 1'b0;
                term_step[p] = 1'b0;
                behind_stay[p] = 1'b1;
                behind_step[p] = 1'b1;
            end else if (move) begin
                front_stay[p] = raised[p];
                front_step[p] = raised_less[p];
                term_stay[p] = raised[p][6:0] >= TERM_DISTANCE;
                term_step[p] = raised[p][6:0] > TERM_DISTANCE;
                behind_stay[p] = raised[p][7];
                behind_step[p] = raised_less[p][7];
            end else begin
                front_stay[p] = front_in[p];
                front_step[p] = lowered[p];
                term_stay[p] = front_in[p][6:0] >= TERM_DISTANCE;
                term_step[p] = front_in[p][6:0] > TERM_DISTANCE;
                behind_stay[p] = front_in[p][7];
                behind_step[p] = lowered[p][7];
            end
            epoch_out[p] = updated[p] ? event_epoch : start ? current[p] : epoch_in[p];
            front_out[p] = flush_end ? 8'hFF : advance ? front_step[p] : front_stay[p];
        end

        // PENDING RULE
        // The frontier signs are taken from the flags formed beside the
        // values, with and without a step, so the step decision comes last.
        passed_after_stay = 1'b1;
        passed_after_step = 1'b1;
        for (p = 0; p < 4; p = p + 1) begin
            if (!excluded[p] && (epoch_out[p] != current[p] || behind_stay[p]))
                passed_after_stay = 1'b0;
            if (!excluded[p] && (epoch_out[p] != current[p] || behind_step[p]))
                passed_after_step = 1'b0;
        end
        push_step = !(pending_in && !event_pending) && !count_empty &&
                    (flushing || (learned && (held_next || gap_skip_stay || passed_after_step)));
        push_stay = !(pending_in && !event_pending) && !count_empty &&
                    (flushing || (learned && (held || gap_skip_stay || passed_after_stay)));

        // WINDOW TERM
        // A context meets the term when any frontier is TERM_DISTANCE or more ahead.
        term_alive = (start || !unlearned) && !flush_end;
        term_step_any = term_step != 4'd0;
        term_stay_any = term_stay != 4'd0;

        state = flush_end ? UNLEARNED : start ? LEARNING : learning_ended ? LEARNED :
                flush_start ? FLUSHING : state_in;

        stray_running_out = !flush_end && !store && !flush_start && (stray_running_in || stray_check);

        // LATE FIELDS
        // Fields that the tests pass along or do not read at all are also
        // given with and without a step, so the engine can make the last
        // select after its R5 register.
        late_step = {!flush_end && held_after_step, !flush_end && held_next,
                     stray_running_out,
                     push_step || (pending_in && !event_pending),
                     learned ? !count_empty && !held_next && gap_skip_stay : gap_skip_in && !flush_start && !flush_end,
                     learned ? !count_empty && !held_next : gap_running_in && !flush_start && !flush_end};
        late_stay = {!flush_end && held_next, !flush_end && held,
                     stray_running_out,
                     push_stay || (pending_in && !event_pending),
                     learned ? gap_skip_stay : gap_skip_in && !flush_start && !flush_end,
                     learned ? gap_kept : gap_running_in && !flush_start && !flush_end};

        // PACK
        record_out = record_in;
        record_out[REC_STATE +: 2] = state;
        record_out[REC_EXPECTED +: 16] = flush_end ? 16'd0 : advance ? (jump ? seq_next : kept_next) :
                                         jump ? event_seq : expected_in;
        for (p = 0; p < 4; p = p + 1) begin
            record_out[REC_FRONT + 8*p +: 8] = front_out[p];
            record_out[REC_EPOCH + 2*p +: 2] = flush_end ? 2'd0 : epoch_out[p];
        end
        record_out[REC_PENDING] = advance ? late_step[2] : late_stay[2];
        record_out[REC_GAP_RUNNING] = advance ? late_step[0] : late_stay[0];
        record_out[REC_GAP_SKIP] = advance ? late_step[1] : late_stay[1];
        record_out[REC_GAP_START +: 8] = flush_end ? 8'd0 : gap_stamped ? gap_stamp : gap_start_in;
        record_out[REC_STRAY_RUNNING] = late_stay[3];
        record_out[REC_STRAY_START +: 8] = flush_end ? 8'd0 :
                                           stray_check && !stray_running_in ? now : stray_start_in;
        record_out[REC_LEARN_START +: 8] = flush_end ? 8'd0 : start ? now : learn_start_in;
        record_out[REC_FLOOR_VALID] = flush_end || (floor_valid_in && !learning_ended);
        record_out[REC_FLOOR +: 16] = flush_end ? (any_before ? kept_next : expected_in) : floor_in;
        record_out[REC_COUNT +: 8] = store == take ? count_in : store ? count_in + 8'd1 : count_in - 8'd1;
        record_out[REC_HELD] = advance ? late_step[4] : late_stay[4];
        record_out[REC_HELD + 1] = advance ? late_step[5] : late_stay[5];
    end

endmodule
