`default_nettype none
// Reorder engine: 256 contexts, 128-entry windows, plane frontiers and timers.
module reorder (
    input  wire             clk,
    input  wire             rst,

    // events from admission, in decision order
    input  wire [3:0]       event_valid,
    input  wire [4*39-1:0]  event_data,         // {hole, plane, pointer, class, source, seq}

    // plane status and configuration
    input  wire [3:0]       plane_up,
    input  wire [2:0]       gap_timeout,        // microseconds
    input  wire [2:0]       plane_down_timeout, // microseconds
    input  wire [7:0]       lossless,

    // results in R5
    output wire             release_valid,
    output wire [2:0]       release_class,
    output wire [11:0]      release_pointer,
    output wire             discard_valid,
    output wire [2:0]       discard_class,
    output wire [11:0]      discard_pointer,
    output wire [1:0]       discard_reason,     // 0 late, 1 duplicate, 2 overrun
    output wire [7:0]       result_context,
    output wire [15:0]      step_seq,
    output wire [15:0]      discard_seq,
    output wire [10:0]      counter_event,

    // window term and span
    output reg  [7:0]       window_term,
    output reg              window_span_valid,
    output reg  [2:0]       window_span_class,
    output reg  [6:0]       window_span,

    // plane state
    output wire [7:0]       plane_epoch,
    output wire [3:0]       plane_excluded,
    output wire             arrival_overflow
);

    // CONTEXT RECORD LAYOUT
    // The window bitmap is kept apart from the rest of the record, which the
    // step sees with the bitmap put back in at REC_BITMAP.
    localparam integer RECORD_BITS = 113;
    localparam integer REC_BITMAP = 18;
    localparam integer REC_FRONT = 18;
    localparam integer REC_PENDING = 58;
    localparam integer REC_GAP_RUNNING = 59;
    localparam integer REC_GAP_SKIP = 60;
    localparam integer REC_STRAY_RUNNING = 69;
    localparam integer REC_HELD = 111;
    localparam [RECORD_BITS-1:0] CLEAN_RECORD = {{(RECORD_BITS-REC_FRONT-32){1'b0}}, 32'hFFFF_FFFF,
                                                 {REC_FRONT{1'b0}}};
    localparam integer DERIVED_BITS = 20;

    // counter_event bits; 0 to 6 follow the register map
    localparam integer COUNT_PASSED = 0;
    localparam integer COUNT_TIMEOUT = 1;
    localparam integer COUNT_EXCLUDED = 2;
    localparam integer COUNT_LATE = 3;
    localparam integer COUNT_DUPLICATE = 4;
    localparam integer COUNT_OVERRUN = 5;
    localparam integer COUNT_RELEARN = 6;
    localparam integer COUNT_RELEASE = 7;
    localparam integer COUNT_HOLE = 8;
    localparam integer COUNT_FLUSH = 9;
    localparam integer COUNT_LOSSLESS = 10;

    localparam [6:0] CYCLES_PER_TICK = 7'd90;

    // TICK
    // Three copies run one, two and three cycles ahead, for the tests made in
    // R3, R2 and R1 on behalf of the decision in R4. A fourth runs 11 cycles
    // behind and stamps the gap timer, so a gap is timed from before the
    // admission of every event decided after the one that starts it, whatever
    // the issue waits. It reads 255 until its first tick.
    localparam [6:0] GAP_STAMP_LAG = 7'd11;

    reg  [6:0]  prescale, prescale_next, prescale_ahead, prescale_far, prescale_stamp;
    reg  [7:0]  now, now_next, now_ahead, now_far, now_stamp;

    always @(posedge clk) begin
        if (rst) begin
            prescale <= 7'd0;
            prescale_next <= 7'd1;
            prescale_ahead <= 7'd2;
            prescale_far <= 7'd3;
            prescale_stamp <= CYCLES_PER_TICK - GAP_STAMP_LAG;
            now <= 8'd0;
            now_next <= 8'd0;
            now_ahead <= 8'd0;
            now_far <= 8'd0;
            now_stamp <= 8'hFF;
        end else begin
            prescale <= prescale == CYCLES_PER_TICK - 7'd1 ? 7'd0 : prescale + 7'd1;
            prescale_next <= prescale_next == CYCLES_PER_TICK - 7'd1 ? 7'd0 : prescale_next + 7'd1;
            prescale_ahead <= prescale_ahead == CYCLES_PER_TICK - 7'd1 ? 7'd0 : prescale_ahead + 7'd1;
            prescale_far <= prescale_far == CYCLES_PER_TICK - 7'd1 ? 7'd0 : prescale_far + 7'd1;
            prescale_stamp <= prescale_stamp == CYCLES_PER_TICK - 7'd1 ? 7'd0 : prescale_stamp + 7'd1;
            now <= now + {7'd0, prescale == CYCLES_PER_TICK - 7'd1};
            now_next <= now_next + {7'd0, prescale_next == CYCLES_PER_TICK - 7'd1};
            now_ahead <= now_ahead + {7'd0, prescale_ahead == CYCLES_PER_TICK - 7'd1};
            now_far <= now_far + {7'd0, prescale_far == CYCLES_PER_TICK - 7'd1};
            now_stamp <= now_stamp + {7'd0, prescale_stamp == CYCLES_PER_TICK - 7'd1};
        end
    end

    // PLANES
    wire [7:0]  epoch_last;

    reorder_planes planes (
        .clk(clk),
        .rst(rst),
        .plane_up(plane_up),
        .plane_down_timeout(plane_down_timeout),
        .epoch(plane_epoch),
        .epoch_last(epoch_last),
        .excluded(plane_excluded)
    );

    // ARRIVAL QUEUE
    // Each event is tagged with its plane's epoch from the cycle admission
    // decided it, which is the cycle before it reaches this port.
    reg  [4*41-1:0] tagged_events;
    integer k;

    always @* begin
        for (k = 0; k < 4; k = k + 1)
            tagged_events[41*k +: 41] = {epoch_last[2*event_data[39*k+36 +: 2] +: 2], event_data[39*k +: 39]};
    end

    wire        arrival_valid, arrival_unheld;
    wire [40:0] arrival;
    wire        issue_arrival;
    reg         r1_valid, r1_arrival;
    reg  [7:0]  r1_context;

    reorder_arrival_queue #(.WIDTH(41)) arrivals (
        .clk(clk),
        .rst(rst),
        .in_valid(event_valid),
        .in_data(tagged_events),
        .pop(issue_arrival),
        .held_key(r1_context),
        .held_popped(r1_arrival),
        .head_valid(arrival_valid),
        .head_free(arrival_unheld),
        .head_data(arrival),
        .overflow(arrival_overflow)
    );

    // PENDING QUEUE AND SCANNER
    wire        pending_valid, pending_unheld;
    wire [7:0]  pending_context;
    wire        pushed;
    wire        issue_pending, issue_scan;
    reg  [7:0]  scan;
    reg         r4_valid;
    reg  [7:0]  r4_context, r5_context;

    reorder_pending_queue pendings (
        .clk(clk),
        .rst(rst),
        .pushed(pushed),
        .pushed_context(r5_context),
        .pop(issue_pending),
        .held_context(r1_context),
        .head_valid(pending_valid),
        .head_context(pending_context),
        .head_free(pending_unheld)
    );

    // R0 ISSUE
    // The context issued in the last cycle, now in R1, is never issued again
    // at once, because its tests in R3 could not see its own decision in R4.
    // The next source in the issue order takes the slot, or it stays empty.
    wire        arrival_free = !r1_valid || arrival_unheld;
    wire        pending_free = !r1_valid || pending_unheld;
    wire        scan_free = !r1_valid || scan != r1_context;

    assign issue_arrival = arrival_valid && arrival_free;
    assign issue_pending = !issue_arrival && pending_valid && pending_free;
    assign issue_scan = !issue_arrival && !issue_pending && scan_free;

    // The pending and scan choice is settled before the arrival's, which
    // comes last from the queue RAM.
    wire        issue = issue_arrival || issue_pending || issue_scan;
    wire [7:0]  other_context = pending_valid && pending_free ? pending_context : scan;
    wire [7:0]  r0_context = issue_arrival ? arrival[23:16] : other_context;

    always @(posedge clk) begin
        if (rst)
            scan <= 8'd0;
        else if (issue_scan)
            scan <= scan + 8'd1;
    end

    // CONTEXT RAM AND INITIAL FLAGS
    // A context not written since reset reads as the clean record, so the RAM
    // needs no clearing pass. The read data is registered once more before
    // any test is made on it. The flag is read a cycle after the RAM, off the
    // issue path. It then also sees the write-back on the edge of the RAM
    // read, but that event is five ahead and R2 takes its record instead.
    wire                   r5_write;
    reg  [RECORD_BITS-1:0] r5_record;
    wire [RECORD_BITS-1:0] ram_record;
    reg  [RECORD_BITS-1:0] ram_output;
    reg  [255:0]           written;
    reg                    r2_written;

    reorder_ram #(.WIDTH(RECORD_BITS), .ADDRESS_BITS(8)) context_ram (
        .clk(clk),
        .write(r5_write),
        .write_address(r5_context),
        .write_data(r5_record),
        .read_address(r0_context),
        .read_data(ram_record)
    );

    always @(posedge clk) begin
        if (rst)
            written <= 256'd0;
        else if (r5_write)
            written[r5_context] <= 1'b1;
        r2_written <= written[r1_context];
        ram_output <= ram_record;
    end

    // R1
    reg         r1_pending;
    reg  [32:0] r1_event;             // {epoch, hole, plane, pointer, seq}

    always @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r1_arrival <= 1'b0;
            r1_pending <= 1'b0;
        end else begin
            r1_valid <= issue;
            r1_arrival <= issue_arrival;
            r1_pending <= issue_pending;
        end
        r1_context <= r0_context;
        r1_event <= {arrival[40:24], arrival[15:0]};
    end

    // R2
    reg         r2_valid, r2_arrival, r2_pending;
    reg  [7:0]  r2_context;
    reg  [32:0] r2_event;

    always @(posedge clk) begin
        if (rst) begin
            r2_valid <= 1'b0;
            r2_arrival <= 1'b0;
            r2_pending <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
            r2_arrival <= r1_valid && r1_arrival;
            r2_pending <= r1_valid && r1_pending;
        end
        r2_context <= r1_context;
        r2_event <= r1_event;
    end

    // R2 TESTS
    // The record an event needs is the RAM word or the result of one of the
    // four events issued before it, other than the one just ahead, newest
    // first. Three of them are written back already, in R5 and the two
    // holding registers, and are chosen here. The event two ahead is in R4,
    // so its result is taken in R3. Each match is found a cycle early, while
    // the event is in R1 and the others one stage behind, and the selects
    // are copied per quarter of the record to cut their fan-out.
    reg         r3_valid, r5_valid, h1_valid;
    reg  [7:0]  r3_context, h1_context;
    reg  [RECORD_BITS-1:0] h1_record, h2_record;
    reg         match_r4;
    (* keep *) reg [3:0] pick_r5, pick_h1, pick_h2, pick_held;
    reg  [RECORD_BITS-1:0]  held_record, fetched_record;
    integer held_bit;

    always @(posedge clk) begin
        if (rst) begin
            match_r4 <= 1'b0;
            pick_r5 <= 4'd0;
            pick_h1 <= 4'd0;
            pick_h2 <= 4'd0;
            pick_held <= 4'd0;
        end else begin
            match_r4 <= r3_valid && r3_context == r1_context;
            pick_r5 <= {4{r4_valid && r4_context == r1_context}};
            pick_h1 <= {4{!(r4_valid && r4_context == r1_context) && r5_valid && r5_context == r1_context}};
            pick_h2 <= {4{!(r4_valid && r4_context == r1_context) && !(r5_valid && r5_context == r1_context) &&
                          h1_valid && h1_context == r1_context}};
            pick_held <= {4{(r4_valid && r4_context == r1_context) || (r5_valid && r5_context == r1_context) ||
                            (h1_valid && h1_context == r1_context)}};
        end
    end

    wire [DERIVED_BITS-1:0] ram_derived, clean_derived, r5_derived, early_h1_derived, early_h2_derived;
    reg  [DERIVED_BITS-1:0] h1_derived, h2_derived, held_derived;

    always @*
        for (held_bit = 0; held_bit < RECORD_BITS; held_bit = held_bit + 1) begin
            held_record[held_bit] = (pick_r5[held_bit * 4 / RECORD_BITS] && r5_record[held_bit]) ||
                                    (pick_h1[held_bit * 4 / RECORD_BITS] && h1_record[held_bit]) ||
                                    (pick_h2[held_bit * 4 / RECORD_BITS] && h2_record[held_bit]);
            fetched_record[held_bit] = pick_held[held_bit * 4 / RECORD_BITS] ? held_record[held_bit] :
                                       r2_written ? ram_output[held_bit] : CLEAN_RECORD[held_bit];
        end

    // Each candidate is tested on its own and only the results are chosen.
    reorder_derive derive_ram (
        .record(ram_output),
        .event_seq(r2_event[15:0]),
        .now(now_ahead),
        .gap_timeout(gap_timeout),
        .derived(ram_derived)
    );

    reorder_derive derive_clean (
        .record(CLEAN_RECORD),
        .event_seq(r2_event[15:0]),
        .now(now_ahead),
        .gap_timeout(gap_timeout),
        .derived(clean_derived)
    );

    reorder_derive derive_r5 (
        .record(r5_record),
        .event_seq(r2_event[15:0]),
        .now(now_ahead),
        .gap_timeout(gap_timeout),
        .derived(r5_derived)
    );

    // The two holding registers are tested a cycle early, while the event is
    // in R1 and their records are still in R5 and the first holding register.
    reorder_derive derive_h1 (
        .record(r5_record),
        .event_seq(r1_event[15:0]),
        .now(now_far),
        .gap_timeout(gap_timeout),
        .derived(early_h1_derived)
    );

    reorder_derive derive_h2 (
        .record(h1_record),
        .event_seq(r1_event[15:0]),
        .now(now_far),
        .gap_timeout(gap_timeout),
        .derived(early_h2_derived)
    );

    always @(posedge clk) begin
        h1_derived <= early_h1_derived;
        h2_derived <= early_h2_derived;
    end

    always @*
        held_derived = ({DERIVED_BITS{pick_r5[0]}} & r5_derived) |
                       ({DERIVED_BITS{pick_h1[1]}} & h1_derived) |
                       ({DERIVED_BITS{pick_h2[2]}} & h2_derived);

    // R3
    reg         r3_arrival, r3_pending, r3_forward;
    reg  [32:0] r3_event;
    reg  [6:0]  r3_slot, r3_slot_arrival;     // slot copies for the entry tests
    reg  [RECORD_BITS-1:0]  r3_record;
    reg  [DERIVED_BITS-1:0] r3_derived;

    always @(posedge clk) begin
        if (rst) begin
            r3_valid <= 1'b0;
            r3_arrival <= 1'b0;
            r3_pending <= 1'b0;
            r3_forward <= 1'b0;
        end else begin
            r3_valid <= r2_valid;
            r3_arrival <= r2_valid && r2_arrival;
            r3_pending <= r2_valid && r2_pending;
            r3_forward <= r2_valid && match_r4;
        end
        r3_context <= r2_context;
        r3_event <= r2_event;
        if (r2_valid)
            r3_slot <= r2_event[6:0];
        if (r2_arrival)
            r3_slot_arrival <= r2_event[6:0];
        r3_record <= fetched_record;
        r3_derived <= pick_held[3] ? held_derived : r2_written ? ram_derived : clean_derived;
    end

    // R3 TESTS
    // The event two ahead has just left R4. Its record is tested again here
    // from the R5 register, so the loop through a context is two stages long.
    // These tests read a copy of the R5 result that loads only when R4 holds
    // an event, which keeps it apart from r5_result and its other loads.
    (* keep *) reg [3:0] forward_copy;  // r3_forward for each quarter of the record, to cut its fan-out
    reg  [REC_HELD-1:0]     r5_copy;
    wire [DERIVED_BITS-1:0] forward_derived;

    reorder_derive derive_forward (
        .record({r5_record[RECORD_BITS-1:REC_HELD], r5_copy}),
        .event_seq(r3_event[15:0]),
        .now(now_next),
        .gap_timeout(gap_timeout),
        .derived(forward_derived)
    );

    always @(posedge clk) begin
        if (rst)
            forward_copy <= 4'd0;
        else
            forward_copy <= {4{r2_valid && match_r4}};
    end

    reg  [RECORD_BITS-1:0] fetched;
    integer bit_index;

    always @*
        for (bit_index = 0; bit_index < RECORD_BITS; bit_index = bit_index + 1)
            fetched[bit_index] = forward_copy[bit_index * 4 / RECORD_BITS] ? r5_record[bit_index] : r3_record[bit_index];

    // WINDOW BITMAP
    // The bitmap has a RAM of its own, addressed in R1 from the registered
    // context, so the context RAM address fans out to fewer blocks. Its word
    // is ready in R3, where the entry tests are made. That read sees every
    // write-back up to the event five ahead, so the events two, three and four
    // ahead are forwarded from R5 and the two holding registers, newest first,
    // and the event one ahead is never of the same context. The entry two
    // past expected is taken with the expected number of the same record.
    wire [127:0] bitmap_read;
    reg  [127:0] bitmap_output, r5_bitmap, h1_bitmap, h2_bitmap;
    reg  [127:0] fetched_bitmap, r5_bitmap_new;
    reg          r5_store, r5_clear;
    reg  [6:0]   r5_store_slot;
    reg  [15:0]  r5_take_seq;
    reg  [3:0]   r5_set_hit, r5_clear_hit, r5_bits;
    wire [6:0]   r5_after = r5_copy[8:2] + 7'd2;
    integer      entry;
    reg          bitmap_from_r5, bitmap_from_h1, bitmap_from_h2, bitmap_from_ram;
    wire [3:0]   ram_bits, r5_bits_before, h1_bits, h2_bits;
    reg  [3:0]   bitmap_bits;

    reorder_ram #(.WIDTH(128), .ADDRESS_BITS(8)) bitmap_ram (
        .clk(clk),
        .write(r5_write),
        .write_address(r5_context),
        .write_data(r5_bitmap_new),
        .read_address(r1_context),
        .read_data(bitmap_read)
    );

    always @(posedge clk) begin
        if (rst) begin
            bitmap_from_r5 <= 1'b0;
            bitmap_from_h1 <= 1'b0;
            bitmap_from_h2 <= 1'b0;
            bitmap_from_ram <= 1'b0;
        end else begin
            bitmap_from_r5 <= match_r4;
            bitmap_from_h1 <= !match_r4 && pick_r5[0];
            bitmap_from_h2 <= !match_r4 && pick_h1[0];
            bitmap_from_ram <= !match_r4 && !pick_r5[0] && !pick_h1[0] && r2_written;
        end
        bitmap_output <= bitmap_read;
    end

    reorder_window_bits bits_ram (
        .bitmap(bitmap_output),
        .slot(r3_slot),
        .head(r3_record[8:2]),
        .bits(ram_bits)
    );

    // R4 only decides the store and the take, and they are applied to the
    // bitmap in R5, so the decision does not fan out to all 128 entries.
    // The event two ahead is tested on its bitmap from before the step, and
    // the four entries are then corrected for its store and take.
    reorder_window_bits bits_r5 (
        .bitmap(r5_bitmap),
        .slot(r3_slot_arrival),
        .head(r5_copy[8:2]),
        .bits(r5_bits_before)
    );

    always @* begin
        for (entry = 0; entry < 128; entry = entry + 1)
            r5_bitmap_new[entry] = (r5_bitmap[entry] || (r5_store && r5_store_slot == entry[6:0])) &&
                                   !(r5_clear && r5_take_seq[6:0] == entry[6:0]);
        r5_set_hit = {r5_store_slot == r5_after, r5_store_slot == r3_slot_arrival + 7'd2,
                      r5_store_slot == r3_slot_arrival + 7'd1, r5_store_slot == r3_slot_arrival};
        r5_clear_hit = {r5_take_seq[6:0] == r5_after, r5_take_seq[6:0] == r3_slot_arrival + 7'd2,
                        r5_take_seq[6:0] == r3_slot_arrival + 7'd1, r5_take_seq[6:0] == r3_slot_arrival};
        r5_bits = (r5_bits_before | ({4{r5_store}} & r5_set_hit)) & ~({4{r5_clear}} & r5_clear_hit);
    end

    reorder_window_bits bits_h1 (
        .bitmap(h1_bitmap),
        .slot(r3_slot),
        .head(r3_record[8:2]),
        .bits(h1_bits)
    );

    reorder_window_bits bits_h2 (
        .bitmap(h2_bitmap),
        .slot(r3_event[6:0]),
        .head(r3_record[8:2]),
        .bits(h2_bits)
    );

    always @* begin
        fetched_bitmap = ({128{bitmap_from_r5}} & r5_bitmap_new) | ({128{bitmap_from_h1}} & h1_bitmap) |
                         ({128{bitmap_from_h2}} & h2_bitmap) | ({128{bitmap_from_ram}} & bitmap_output);
        bitmap_bits = ({4{bitmap_from_r5}} & r5_bits) | ({4{bitmap_from_h1}} & h1_bits) |
                      ({4{bitmap_from_h2}} & h2_bits) | ({4{bitmap_from_ram}} & ram_bits);
    end

    // R4
    reg         r4_arrival, r4_pending;
    reg  [32:0] r4_event;
    reg  [RECORD_BITS-1:0]  r4_record;
    reg  [DERIVED_BITS-1:0] r4_tests;
    reg  [3:0]              r4_bits;
    reg  [127:0]            r4_bitmap;

    // tests in the order the step takes them
    wire [23:0] r4_derived = {r4_bits[3:2], r4_tests[19:12], r4_bits[1:0], r4_tests[11:0]};

    always @(posedge clk) begin
        if (rst) begin
            r4_valid <= 1'b0;
            r4_arrival <= 1'b0;
            r4_pending <= 1'b0;
        end else begin
            r4_valid <= r3_valid;
            r4_arrival <= r3_valid && r3_arrival;
            r4_pending <= r3_valid && r3_pending;
        end
        r4_context <= r3_context;
        r4_event <= r3_event;
        r4_record <= fetched;
        r4_tests <= r3_forward ? forward_derived : r3_derived;
        r4_bits <= bitmap_bits;
        r4_bitmap <= fetched_bitmap;
    end

    // R4 DECISION
    wire [15:0] r4_seq = r4_event[15:0];
    wire [11:0] r4_pointer = r4_event[27:16];
    wire [1:0]  r4_plane = r4_event[29:28];
    wire        r4_hole = r4_event[30];
    wire [1:0]  r4_epoch = r4_event[32:31];

    wire [RECORD_BITS+127:0] computed;
    wire        store, take, skip_passed, skip_excluded, skip_timeout, skip_flush;
    wire        discard, relearn, advance, push_step, push_stay, term_alive, term_step_any, term_stay_any;
    wire [5:0]  late_step, late_stay;
    wire [15:0] take_seq;
    wire [1:0]  reason;

    reorder_step step (
        .event_arrival(r4_arrival),
        .event_pending(r4_pending),
        .event_seq(r4_seq),
        .event_hole(r4_hole),
        .event_plane(r4_plane),
        .event_epoch(r4_epoch),
        .record_in({r4_record[RECORD_BITS-1:REC_BITMAP], r4_bitmap, r4_record[REC_BITMAP-1:0]}),
        .derived(r4_derived),
        .now(now),
        .gap_stamp(now_stamp),
        .epoch_current(plane_epoch),
        .excluded(plane_excluded),
        .record_out(computed),
        .store(store),
        .take(take),
        .take_seq(take_seq),
        .skip_passed(skip_passed),
        .skip_excluded(skip_excluded),
        .skip_timeout(skip_timeout),
        .skip_flush(skip_flush),
        .discard(discard),
        .discard_reason(reason),
        .relearn(relearn),
        .advance(advance),
        .late_step(late_step),
        .late_stay(late_stay),
        .push_step(push_step),
        .push_stay(push_stay),
        .term_alive(term_alive),
        .term_step_any(term_step_any),
        .term_stay_any(term_stay_any)
    );

    // WINDOW POINTER RAM
    // The release read is addressed in R4. A store of the same context is
    // written two cycles ahead at the latest and is read back normally, so
    // only the event's own store is forwarded. The RAM is split by the top
    // context bit, so that each pointer bit of a release comes from a single
    // block and the hole test follows the block outputs directly.
    reg  [11:0] r5_store_pointer;
    wire [11:0] window_low, window_high;
    wire        forward_own = store && r4_seq[6:0] == take_seq[6:0];

    reorder_ram #(.WIDTH(12), .ADDRESS_BITS(14)) window_ram_low (
        .clk(clk),
        .write(r5_store && !r5_context[7]),
        .write_address({r5_context[6:0], r5_store_slot}),
        .write_data(r5_store_pointer),
        .read_address({r4_context[6:0], take_seq[6:0]}),
        .read_data(window_low)
    );

    reorder_ram #(.WIDTH(12), .ADDRESS_BITS(14)) window_ram_high (
        .clk(clk),
        .write(r5_store && r5_context[7]),
        .write_address({r5_context[6:0], r5_store_slot}),
        .write_data(r5_store_pointer),
        .read_address({r4_context[6:0], take_seq[6:0]}),
        .read_data(window_high)
    );

    // R5
    reg         r5_forward, r5_advance, r5_push_step, r5_push_stay;
    reg         r5_take_own, r5_take_low, r5_take_high, r5_own_hole;
    reg  [RECORD_BITS-1:0] r5_result;
    reg  [5:0]  r5_late_step, r5_late_stay;
    reg  [15:0] r5_seq;
    reg         r5_discard, r5_lossless;
    reg  [1:0]  r5_reason;
    reg  [11:0] r5_pointer;
    reg  [10:0] r5_count;

    always @(posedge clk) begin
        if (rst) begin
            r5_valid <= 1'b0;
            r5_store <= 1'b0;
            r5_discard <= 1'b0;
            r5_clear <= 1'b0;
            r5_take_own <= 1'b0;
            r5_take_low <= 1'b0;
            r5_take_high <= 1'b0;
            r5_push_step <= 1'b0;
            r5_push_stay <= 1'b0;
            r5_count <= 11'd0;
        end else begin
            r5_valid <= r4_valid;
            r5_store <= r4_valid && store;
            r5_discard <= r4_valid && discard;
            r5_clear <= r4_valid && take;
            r5_take_own <= r4_valid && take && forward_own;
            r5_take_low <= r4_valid && take && !forward_own && !r4_context[7];
            r5_take_high <= r4_valid && take && !forward_own && r4_context[7];
            r5_push_step <= r4_valid && push_step;
            r5_push_stay <= r4_valid && push_stay;
            r5_count <= 11'd0;
            r5_count[COUNT_PASSED] <= r4_valid && skip_passed;
            r5_count[COUNT_TIMEOUT] <= r4_valid && skip_timeout;
            r5_count[COUNT_EXCLUDED] <= r4_valid && skip_excluded;
            r5_count[COUNT_LATE] <= r4_valid && discard && reason == 2'd0;
            r5_count[COUNT_DUPLICATE] <= r4_valid && discard && reason == 2'd1;
            r5_count[COUNT_OVERRUN] <= r4_valid && discard && reason == 2'd2;
            r5_count[COUNT_RELEARN] <= r4_valid && relearn;
            r5_count[COUNT_FLUSH] <= r4_valid && skip_flush;
        end
        r5_context <= r4_context;
        r5_advance <= advance;
        r5_result <= {computed[RECORD_BITS+127:REC_BITMAP+128], computed[REC_BITMAP-1:0]};
        if (r4_valid)
            r5_copy <= {computed[REC_HELD+127:REC_BITMAP+128], computed[REC_BITMAP-1:0]};
        r5_late_step <= late_step;
        r5_late_stay <= late_stay;
        r5_bitmap <= computed[REC_BITMAP +: 128];     // unchanged by the step
        r5_store_slot <= r4_seq[6:0];
        r5_store_pointer <= r4_pointer;
        r5_forward <= forward_own;
        r5_own_hole <= r4_pointer[11:9] == 3'd7;
        r5_take_seq <= take_seq;
        r5_seq <= r4_seq;
        r5_pointer <= r4_pointer;
        r5_reason <= reason;
        r5_lossless <= r4_valid && discard && reason != 2'd1 && lossless[r4_context[7:5]];
    end

    assign r5_write = r5_valid;

    // The push and the record fields that the tests pass along or do not
    // read are registered with and without a step and chosen after the
    // register, which keeps the last select of the decision out of R4.
    wire [5:0]             r5_late = r5_advance ? r5_late_step : r5_late_stay;

    assign pushed = r5_advance ? r5_push_step : r5_push_stay;

    always @* begin
        r5_record = r5_result;
        r5_record[REC_GAP_RUNNING] = r5_late[0];
        r5_record[REC_GAP_SKIP] = r5_late[1];
        r5_record[REC_PENDING] = r5_late[2];
        r5_record[REC_STRAY_RUNNING] = r5_late[3];
        r5_record[REC_HELD +: 2] = r5_late[5:4];
    end

    // Holes are told apart from cells by bank code 7 in the stored pointer.
    wire [11:0] taken = r5_forward ? r5_pointer : r5_context[7] ? window_high : window_low;
    wire        took_cell = (r5_take_own && !r5_own_hole) || (r5_take_low && window_low[11:9] != 3'd7) ||
                            (r5_take_high && window_high[11:9] != 3'd7);
    wire        took_hole = (r5_take_own && r5_own_hole) || (r5_take_low && window_low[11:9] == 3'd7) ||
                            (r5_take_high && window_high[11:9] == 3'd7);

    assign release_valid = took_cell;
    assign release_class = r5_context[7:5];
    assign release_pointer = taken;
    assign discard_valid = r5_discard;
    assign discard_class = r5_context[7:5];
    assign discard_pointer = r5_pointer;
    assign discard_reason = r5_reason;
    assign result_context = r5_context;
    assign step_seq = r5_take_seq;
    assign discard_seq = r5_seq;
    assign counter_event = r5_count | ({10'd0, r5_lossless} << COUNT_LOSSLESS) |
                           ({10'd0, took_cell} << COUNT_RELEASE) |
                           ({10'd0, took_hole} << COUNT_HOLE);

    // WRITE-BACK HOLDING REGISTERS
    always @(posedge clk) begin
        if (rst)
            h1_valid <= 1'b0;
        else
            h1_valid <= r5_valid;
        h1_context <= r5_context;
        h1_record <= r5_record;
        h2_record <= h1_record;
        h1_bitmap <= r5_bitmap_new;
        h2_bitmap <= h1_bitmap;
    end

    // WINDOW TERM
    // Flags are written from R5, and the class level is registered from the
    // flags and the R5 result, so XOFF sees an event's term in the cycle
    // after R5. The R4 decision then ends at r5_term rather than at the
    // flag array. The context is registered in R5 as class and source
    // one-hot bits, so each flag's select is a single gate.
    reg  [255:0] term_flag;
    reg          r5_term_alive, r5_term_step, r5_term_stay;
    wire         r5_term = r5_term_alive && (r5_advance ? r5_term_step : r5_term_stay);
    reg  [7:0]   r5_class_hot;
    reg  [31:0]  r5_source_hot;
    reg  [255:0] term_kept;
    reg  [7:0]   term_class;
    integer      c, s;

    always @* begin
        for (c = 0; c < 8; c = c + 1)
            for (s = 0; s < 32; s = s + 1)
                term_kept[32*c + s] = r5_class_hot[c] && r5_source_hot[s] ? r5_term : term_flag[32*c + s];
        for (c = 0; c < 8; c = c + 1)
            term_class[c] = |term_kept[32*c +: 32];
    end

    always @(posedge clk) begin
        if (rst) begin
            term_flag <= 256'd0;
            r5_term_alive <= 1'b0;
            r5_class_hot <= 8'd0;
            window_term <= 8'd0;
        end else begin
            term_flag <= term_kept;
            r5_term_alive <= term_alive;
            r5_class_hot <= r4_valid ? 8'd1 << r4_context[7:5] : 8'd0;
            window_term <= term_class;
        end
        r5_source_hot <= 32'd1 << r4_context[4:0];
        r5_term_step <= term_step_any;
        r5_term_stay <= term_stay_any;
    end

    // WINDOW SPAN
    // The largest frontier is taken from the R5 register, so the report
    // keeps R5 timing without a maximum in the R4 decision. All six pairs are
    // compared at once and the first plane ahead of or level with every
    // other is chosen.
    reg  [7:0]  span_front [0:3];
    reg  [3:0]  span_top, span_taken;
    reg  [6:0]  span_value;
    integer     plane, other;

    always @* begin
        for (plane = 0; plane < 4; plane = plane + 1)
            span_front[plane] = r5_record[REC_FRONT + 8*plane +: 8];
        for (plane = 0; plane < 4; plane = plane + 1) begin
            span_top[plane] = 1'b1;
            for (other = 0; other < 4; other = other + 1)
                if (other != plane && $signed(span_front[other]) > $signed(span_front[plane]))
                    span_top[plane] = 1'b0;
        end
        span_taken = span_top & ~{span_top[2:0], 1'b0} & ~{span_top[1:0], 2'b0} & ~{span_top[0], 3'b0};
        span_value = 7'd0;
        for (plane = 0; plane < 4; plane = plane + 1)
            if (span_taken[plane])
                span_value = span_value | span_front[plane][6:0];
        window_span_valid = r5_valid && r5_record[1:0] != 2'd0 &&
                            !(span_front[0][7] && span_front[1][7] && span_front[2][7] && span_front[3][7]);
        window_span_class = r5_context[7:5];
        window_span = span_value;
    end

endmodule
