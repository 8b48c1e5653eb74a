`timescale 1ns / 1ps
// Scoreboard: order, loss, payload, drop accounting, headroom marks and pause latency.
module scoreboard #(
    parameter integer CELLS = 1 << 18,          // serial numbers kept
    parameter integer WINDOWS = 64
) (
    input wire [7:0] core_xoff,                 // XOFF level in core, sampled at its edges
    input wire [7:0] lossless                   // classes checked for zero loss
);

    `include "cell_format.vh"

    localparam [2:0] NONE = 3'd0;
    localparam [2:0] SPRAYED = 3'd1;
    localparam [2:0] SENT = 3'd2;
    localparam [2:0] CORRUPT = 3'd3;
    localparam [2:0] LOST = 3'd4;

    reg  [2:0]  state [0:CELLS-1];
    reg         delivered [0:CELLS-1];
    reg         discard_wanted [0:CELLS-1];     // sent to be discarded: late, duplicate or beyond the window
    reg  [1:0]  plane_of [0:CELLS-1];
    reg  [63:0] header_of [0:CELLS-1];
    real        sent_at [0:CELLS-1];
    real        delivered_at [0:CELLS-1];
    integer     serial_high = 0;
    integer     sprayed_cells = 0;
    integer     good_at_pins [0:3];             // cells sent with a good CRC, by plane

    integer errors = 0;
    reg     check_order = 1'b1;
    integer i;
    integer c;

    initial begin
        for (i = 0; i < CELLS; i = i + 1) begin
            state[i] = NONE;
            delivered[i] = 1'b0;
            discard_wanted[i] = 1'b0;
        end
        for (i = 0; i < 4; i = i + 1)
            good_at_pins[i] = 0;
    end

    task automatic fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL scoreboard at %0.1f ns: %0s", $realtime, text);
        end
    endtask

    // FABRIC SIDE
    task automatic fabric_sprayed;
        input integer plane;
        input [63:0] header;
        integer serial;
        begin
            serial = header[30:0] % CELLS;
            state[serial] = SPRAYED;
            plane_of[serial] = plane;
            header_of[serial] = header;
            delivered[serial] = 1'b0;
            discard_wanted[serial] = 1'b0;
            sprayed_cells = sprayed_cells + 1;
            if (header[30:0] + 1 > serial_high)
                serial_high = header[30:0] + 1;
        end
    endtask

    // A cell put on a plane by the testbench, outside the spray, that the
    // device must discard
    task automatic fabric_injected;
        input integer plane;
        input [63:0] header;
        begin
            fabric_sprayed(plane, header);
            discard_wanted[header[30:0] % CELLS] = 1'b1;
        end
    endtask

    task automatic plane_sent;
        input integer plane;
        input [31:0] serial_in;
        input [63:0] header;
        input corrupt;
        integer serial;
        begin
            serial = serial_in % CELLS;
            if (state[serial] != SPRAYED || header_of[serial] != header)
                fail("plane sent a cell the fabric never sprayed");
            state[serial] = corrupt ? CORRUPT : SENT;
            sent_at[serial] = $realtime;
            if (!corrupt)
                good_at_pins[plane] = good_at_pins[plane] + 1;
        end
    endtask

    // Cells whose frame has started at the pins, by plane, for the in-flight check of the
    // top bench. A frame sent with a bad CRC is left out, because the receiver drops it.
    localparam integer STARTS = 256;
    reg  [63:0] start_header [0:4*STARTS-1];
    real        start_time [0:4*STARTS-1];
    integer     start_count [0:3];
    integer     starts_kept = STARTS;
    integer     start_plane;

    initial
        for (start_plane = 0; start_plane < 4; start_plane = start_plane + 1)
            start_count[start_plane] = 0;

    task automatic plane_started;
        input integer plane;
        input [63:0] header;
        input corrupt;
        integer slot;
        begin
            if (!corrupt) begin
                slot = plane * STARTS + start_count[plane] % STARTS;
                start_header[slot] = header;
                start_time[slot] = $realtime;
                start_count[plane] = start_count[plane] + 1;
            end
        end
    endtask

    function automatic [63:0] started_header;
        input integer plane;
        input integer index;
        started_header = start_header[plane * STARTS + index % STARTS];
    endfunction

    function automatic real started_time;
        input integer plane;
        input integer index;
        started_time = start_time[plane * STARTS + index % STARTS];
    endfunction

    task automatic plane_lost;
        input integer plane;
        input [31:0] serial_in;
        input [63:0] header;
        state[serial_in % CELLS] = LOST;
    endtask

    reg  [15:0] last_seq [0:255];
    reg         has_last [0:255];
    reg  [15:0] latest_seq [0:255];             // kept through core resets
    reg         has_latest [0:255];

    // DISTURBANCES
    // A cell sent on a plane inside one of its windows may be lost with the
    // plane. Plane 4 stands for every plane (a core reset).
    real    window_from [0:WINDOWS-1];
    real    window_to [0:WINDOWS-1];
    integer window_plane [0:WINDOWS-1];
    integer windows = 0;
    real    tx_resets [0:WINDOWS-1];
    integer tx_reset_count = 0;
    integer core_reset_count = 0;
    integer window_reset [0:WINDOWS-1];         // core reset of a plane 4 window

    // Last cell delivered in each ctx when each core reset began. A cell at
    // or before it was not in the device at the reset, so the reset does not
    // excuse it.
    localparam integer RESETS = 16;
    reg  [15:0] reset_last_seq [0:RESETS*256-1];
    reg         reset_has_last [0:RESETS*256-1];

    task automatic excuse;
        input integer plane;
        input real from_ns;
        input real to_ns;
        begin
            window_from[windows] = from_ns;
            window_to[windows] = to_ns;
            window_plane[windows] = plane;
            window_reset[windows] = core_reset_count - 1;
            windows = windows + 1;
        end
    endtask

    // The ctx order starts again after a core reset, since every ctx relearns
    task automatic core_reset;
        begin
            for (c = 0; c < 256; c = c + 1) begin
                reset_last_seq[(core_reset_count % RESETS) * 256 + c] = latest_seq[c];
                reset_has_last[(core_reset_count % RESETS) * 256 + c] = has_latest[c];
                has_last[c] = 1'b0;
            end
            core_reset_count = core_reset_count + 1;
        end
    endtask

    task automatic tx_reset;
        begin
            tx_resets[tx_reset_count] = $realtime;
            tx_reset_count = tx_reset_count + 1;
        end
    endtask

    function automatic excused;
        input integer serial;
        integer w;
        integer slot;
        reg [15:0] distance;
        begin
            excused = state[serial] == CORRUPT || state[serial] == LOST;
            for (w = 0; w < windows; w = w + 1)
                if ((window_plane[w] == plane_of[serial] || window_plane[w] == 4) &&
                    sent_at[serial] >= window_from[w] && sent_at[serial] <= window_to[w]) begin
                    if (window_plane[w] != 4) begin
                        excused = 1'b1;
                    end else begin
                        slot = (window_reset[w] % RESETS) * 256 + header_of[serial][58:56] * 32 +
                               header_of[serial][63:59];
                        distance = header_of[serial][55:40] - reset_last_seq[slot];
                        if (!reset_has_last[slot] || (distance != 16'd0 && !distance[15]))
                            excused = 1'b1;
                    end
                end
        end
    endfunction

    // LINE SIDE
    integer     delivered_cells = 0;
    integer     resent_cells = 0;
    integer     class_delivered [0:7];

    initial
        for (c = 0; c < 256; c = c + 1) begin
            has_last[c] = 1'b0;
            has_latest[c] = 1'b0;
            if (c < 8)
                class_delivered[c] = 0;
        end

    function automatic tx_reset_between;
        input real from_ns;
        integer r;
        begin
            tx_reset_between = 1'b0;
            for (r = 0; r < tx_reset_count; r = r + 1)
                if (tx_resets[r] >= from_ns)
                    tx_reset_between = 1'b1;
        end
    endfunction

    task automatic line_cell;
        input [7:0] kind;
        input [63:0] header;
        input [511:0] payload;
        integer serial;
        integer ctx;
        reg [15:0] distance;
        begin
            serial = header[30:0] % CELLS;
            ctx = header[58:56] * 32 + header[63:59];
            if (kind != 8'h01)
                fail("line frame with an uncorrectable memory error");
            if (payload != payload_of(header))
                fail("payload differs from the cell sent");
            if (discard_wanted[serial] && header_of[serial] == header) begin
                fail("line delivered a cell that the device had to discard");
                $display("     source %0d, class %0d, seq %0d", header[63:59], header[58:56], header[55:40]);
            end else if (state[serial] == NONE || state[serial] == SPRAYED || header_of[serial] != header) begin
                fail("line delivered a cell that was never sent");
            end else if (state[serial] == CORRUPT) begin
                fail("line delivered a cell sent with a bad CRC");
            end else if (delivered[serial]) begin
                // a frame cut by a tx reset is sent again whole
                if (tx_reset_between(delivered_at[serial]))
                    resent_cells = resent_cells + 1;
                else begin
                    fail("cell delivered twice");
                    if (errors <= 20)
                        $display("     serial %0d, first at %0.1f ns", serial, delivered_at[serial]);
                end
            end else begin
                delivered[serial] = 1'b1;
                delivered_at[serial] = $realtime;
                delivered_cells = delivered_cells + 1;
                class_delivered[header[58:56]] = class_delivered[header[58:56]] + 1;
                if (check_order && has_last[ctx]) begin
                    distance = header[55:40] - last_seq[ctx];
                    if (distance == 16'd0 || distance[15])
                        fail("cell out of order in its source and class");
                end
                has_last[ctx] = 1'b1;
                last_seq[ctx] = header[55:40];
                has_latest[ctx] = 1'b1;
                latest_seq[ctx] = header[55:40];
            end
        end
    endtask

    // PAUSE LATENCY
    // Each XOFF rise in core is timed to the first pause frame carrying it
    // on every plane. An XOFF that falls before the budget has run out and was
    // not carried is only counted, since a frame may not have started meanwhile.
    localparam real PAUSE_LIMIT_NS = 500.0;

    real    xoff_rise [0:7];
    reg [7:0] xoff_pending = 8'h00;
    reg [3:0] xoff_reached [0:7];
    real    xoff_worst [0:7];
    real    xoff_fell [0:7];
    real    worst_latency = 0.0;
    integer xoff_edges = 0;
    integer xoff_short = 0;
    integer xoff_excused = 0;
    real    pause_quiet_until = 0.0;        // tx resets and start-up: no frames expected
    reg [7:0] xoff_last = 8'h00;

    always @(core_xoff) begin
        for (c = 0; c < 8; c = c + 1) begin
            if (core_xoff[c] === 1'b1 && xoff_last[c] !== 1'b1 && !xoff_pending[c]) begin
                xoff_pending[c] = 1'b1;
                xoff_rise[c] = $realtime;
                xoff_fell[c] = -1.0;
                xoff_reached[c] = 4'd0;
                xoff_worst[c] = 0.0;
                xoff_edges = xoff_edges + 1;
            end
            if (core_xoff[c] !== 1'b1 && xoff_last[c] === 1'b1 && xoff_pending[c] && xoff_fell[c] < 0.0)
                xoff_fell[c] = $realtime;
        end
        xoff_last = core_xoff;
    end

    task automatic pause_frame;
        input integer plane;
        input [7:0] xoff;
        input real start_ns;
        begin
            for (c = 0; c < 8; c = c + 1)
                if (xoff_pending[c] && xoff[c] && start_ns >= xoff_rise[c] && !xoff_reached[c][plane]) begin
                    xoff_reached[c][plane] = 1'b1;
                    if (start_ns - xoff_rise[c] > xoff_worst[c])
                        xoff_worst[c] = start_ns - xoff_rise[c];
                    if (xoff_reached[c] == 4'hF) begin
                        xoff_pending[c] = 1'b0;
                        if (xoff_worst[c] > worst_latency)
                            worst_latency = xoff_worst[c];
                        if (xoff_worst[c] > PAUSE_LIMIT_NS)
                            fail("pause latency above 500 ns");
                    end
                end
        end
    endtask

    task automatic quiet_pause;
        input real until_ns;
        pause_quiet_until = until_ns;
    endtask

    always #20
        for (c = 0; c < 8; c = c + 1)
            if (xoff_pending[c] && $realtime - xoff_rise[c] > PAUSE_LIMIT_NS) begin
                xoff_pending[c] = 1'b0;
                if (xoff_rise[c] <= pause_quiet_until)
                    xoff_excused = xoff_excused + 1;
                else if (xoff_fell[c] >= 0.0 && xoff_fell[c] - xoff_rise[c] < PAUSE_LIMIT_NS)
                    xoff_short = xoff_short + 1;
                else begin
                    $display("FAIL scoreboard: XOFF of class %0d at %0.1f ns reached planes %b only",
                             c, xoff_rise[c], xoff_reached[c]);
                    errors = errors + 1;
                end
            end

    // FINAL CHECKS
    integer lost_class [0:7];                   // sent, not excused, never delivered
    integer excused_class [0:7];                // excused and never delivered
    integer lost_source [0:31];
    integer sent_cells;
    integer excused_cells;
    integer discarded_cells;                    // injected cells not delivered
    integer lost_shown;
    reg     lost_listed = 1'b0;

    task automatic tally;
        integer serial;
        integer k;
        begin
            sent_cells = 0;
            excused_cells = 0;
            discarded_cells = 0;
            lost_shown = 0;
            for (k = 0; k < 8; k = k + 1) begin
                lost_class[k] = 0;
                excused_class[k] = 0;
            end
            for (k = 0; k < 32; k = k + 1)
                lost_source[k] = 0;
            for (serial = 0; serial < serial_high && serial < CELLS; serial = serial + 1)
                if (state[serial] != NONE) begin
                    if (state[serial] == SENT)
                        sent_cells = sent_cells + 1;
                    if (state[serial] == SPRAYED)
                        fail("a sprayed cell never left its plane");
                    else if (!delivered[serial] && discard_wanted[serial]) begin
                        discarded_cells = discarded_cells + 1;
                        excused_cells = excused_cells + 1;
                        excused_class[header_of[serial][58:56]] = excused_class[header_of[serial][58:56]] + 1;
                    end else if (!delivered[serial]) begin
                        if (excused(serial)) begin
                            excused_cells = excused_cells + 1;
                            if (state[serial] == SENT)
                                excused_class[header_of[serial][58:56]] = excused_class[header_of[serial][58:56]] + 1;
                        end else begin
                            if (lost_shown < 10 && !lost_listed)
                                $display("INFO undelivered cell: serial %0d, source %0d, class %0d, seq %0d, plane %0d, state %0d, at pins %0.1f ns",
                                         serial, header_of[serial][63:59], header_of[serial][58:56],
                                         header_of[serial][55:40], plane_of[serial], state[serial], sent_at[serial]);
                            lost_shown = lost_shown + 1;
                            lost_class[header_of[serial][58:56]] = lost_class[header_of[serial][58:56]] + 1;
                            lost_source[header_of[serial][63:59]] = lost_source[header_of[serial][63:59]] + 1;
                        end
                    end
                end
            lost_listed = 1'b1;
        end
    endtask

    // Late and beyond-window cells sent on purpose in a lossless class
    integer expected_lossless_loss = 0;

    // Every undelivered cell of a lossy class is a counted drop or discard,
    // and no lossless cell is lost. discards is late + duplicate + overrun.
    task automatic check_counts;
        input [8*32-1:0] drops_by_class;        // class c in [32c+31:32c]
        input [31:0] discards;
        input [31:0] lossless_loss;
        input [32*32-1:0] drops_by_source;
        integer k;
        integer lost_total;
        integer excused_total;
        integer drop_total;
        integer source_total;
        integer drops;
        begin
            tally;
            lost_total = 0;
            excused_total = 0;
            drop_total = 0;
            source_total = 0;
            for (k = 0; k < 8; k = k + 1) begin
                drops = drops_by_class[32 * k +: 32];
                lost_total = lost_total + lost_class[k];
                excused_total = excused_total + excused_class[k];
                drop_total = drop_total + drops;
                if (lossless[k] && lost_class[k] != 0) begin
                    $display("FAIL scoreboard: class %0d is lossless and lost %0d cells", k, lost_class[k]);
                    errors = errors + 1;
                end
                if (lossless[k] && drops != 0) begin
                    $display("FAIL scoreboard: class %0d is lossless and the device dropped %0d cells", k, drops);
                    errors = errors + 1;
                end
                if (drops > lost_class[k] + excused_class[k]) begin
                    $display("FAIL scoreboard: class %0d counts %0d drops, only %0d cells missing",
                             k, drops, lost_class[k] + excused_class[k]);
                    errors = errors + 1;
                end
                if (!lossless[k] && lost_class[k] > drops + discards) begin
                    $display("FAIL scoreboard: class %0d lost %0d cells, counters account for %0d",
                             k, lost_class[k], drops + discards);
                    errors = errors + 1;
                end
                $display("INFO class %0d: delivered %0d, lost %0d, excused %0d, drops counted %0d",
                         k, class_delivered[k], lost_class[k], excused_class[k], drops);
            end
            for (k = 0; k < 32; k = k + 1)
                source_total = source_total + drops_by_source[32 * k +: 32];
            if (source_total != drop_total) begin
                $display("FAIL scoreboard: drops by source sum to %0d, by class to %0d", source_total, drop_total);
                errors = errors + 1;
            end
            if (lost_total > drop_total + discards || drop_total + discards > lost_total + excused_total) begin
                $display("FAIL scoreboard: %0d cells lost and %0d excused, counters give %0d drops and %0d discards",
                         lost_total, excused_total, drop_total, discards);
                errors = errors + 1;
            end
            if (lossless_loss != expected_lossless_loss) begin
                $display("FAIL scoreboard: lossless loss counter reads %0d, expected %0d", lossless_loss,
                         expected_lossless_loss);
                errors = errors + 1;
            end
        end
    endtask

    // Lossless cells that never reached the line although a later number of
    // their context did: each is a number the reorder engine skipped.
    task automatic count_skipped_lossless;
        output integer skipped;
        integer serial;
        integer ctx;
        reg [15:0] distance;
        begin
            skipped = 0;
            for (serial = 0; serial < serial_high && serial < CELLS; serial = serial + 1)
                if ((state[serial] == SENT || state[serial] == LOST) && !delivered[serial] &&
                    !discard_wanted[serial] && lossless[header_of[serial][58:56]]) begin
                    ctx = header_of[serial][58:56] * 32 + header_of[serial][63:59];
                    distance = latest_seq[ctx] - header_of[serial][55:40];
                    if (has_latest[ctx] && distance != 16'd0 && !distance[15])
                        skipped = skipped + 1;
                end
        end
    endtask

    task automatic check_headroom;
        input integer class_id;
        input [31:0] mark;
        if (lossless[class_id] && mark > 38) begin
            $display("FAIL scoreboard: class %0d headroom high-water mark %0d above 38", class_id, mark);
            errors = errors + 1;
        end else
            $display("INFO class %0d headroom high-water mark %0d", class_id, mark);
    endtask

    // Without counters (no core), every sent cell must arrive
    task automatic check_complete;
        integer k;
        begin
            tally;
            for (k = 0; k < 8; k = k + 1)
                if (lost_class[k] != 0) begin
                    $display("FAIL scoreboard: class %0d lost %0d cells", k, lost_class[k]);
                    errors = errors + 1;
                end
        end
    endtask

    task automatic report;
        begin
            $display("INFO scoreboard: %0d cells sprayed, %0d sent, %0d delivered, %0d resent after a tx reset, %0d excused, %0d discarded on purpose",
                     sprayed_cells, sent_cells, delivered_cells, resent_cells, excused_cells, discarded_cells);
            $display("INFO pause: %0d XOFF edges, worst latency %0.1f ns, %0d short, %0d during tx reset",
                     xoff_edges, worst_latency, xoff_short, xoff_excused);
        end
    endtask

endmodule
