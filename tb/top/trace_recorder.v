`timescale 1ns / 1ps
// Core boundary recorder: one trace and one result per core reset segment, for the reference model.
module trace_recorder (
    input wire        clk,
    input wire        rst,

    input wire [3:0]  arrival_valid,
    input wire [19:0] arrival_source,
    input wire [11:0] arrival_class,
    input wire [63:0] arrival_seq,
    input wire        line_ready,
    input wire [3:0]  plane_status_up,
    input wire        config_write,
    input wire [4:0]  config_field,
    input wire [11:0] config_value,
    input wire [203:0] config_effective,        // G, H and P in force, 12 bits each
    input wire [31:0] class_alpha_shift,
    input wire [7:0]  class_lossless,
    input wire [7:0]  class_strict,
    input wire [63:0] class_quantum,
    input wire [31:0] class_cap,                // class c: [4c+3:4c], {on, k}
    input wire [7:0]  hysteresis,
    input wire [2:0]  gap_timeout,
    input wire [2:0]  plane_down_timeout,

    input wire [3:0]  arrival_taken,
    input wire [3:0]  arrival_waiting,          // decided in the cycle, held for a target
    input wire        admission_hold,           // no arrival is decided in the cycle
    input wire [7:0]  admission_lossless,       // lossless flags as admission applies them
    input wire [3:0]  arrival_admitted,
    input wire [7:0]  arrival_region,           // plane p at [2p+1:2p]: reserve, pool, headroom
    input wire [47:0] arrival_pointer,
    input wire [7:0]  xoff,
    input wire [3:0]  target_valid,
    input wire        release_valid,
    input wire [7:0]  release_context,
    input wire [15:0] release_seq,
    input wire [11:0] release_pointer,
    input wire [10:0] step_event,               // reorder counter events, bits as in reorder
    input wire        discard_valid,
    input wire [1:0]  discard_reason,           // 0 late, 1 duplicate, 2 overrun
    input wire [15:0] discard_seq,
    input wire [11:0] discard_pointer,
    input wire        departure_valid,
    input wire        departure_kind,           // 0 line, 1 discard
    input wire [2:0]  departure_class,
    input wire [4:0]  departure_source,
    input wire [11:0] departure_pointer,

    input wire        config_refused,
    input wire [95:0] use_reserve,
    input wire [95:0] use_pool,
    input wire [95:0] use_headroom,
    input wire [11:0] pool_total,
    input wire        window_span_valid,
    input wire [2:0]  window_span_class,
    input wire [6:0]  window_span,
    input wire [3:0]  event_valid,              // admission events entering the arrival queue
    input wire [6:0]  arrival_queue_count,
    input wire [8:0]  pending_queue_count,
    input wire        pending_pushed,
    input wire        pending_front
);

    // STEP EVENT BITS
    localparam integer STEP_PASSED = 0;
    localparam integer STEP_TIMEOUT = 1;
    localparam integer STEP_RELEARN = 6;
    localparam integer STEP_RELEASE = 7;
    localparam integer STEP_HOLE = 8;
    localparam integer STEP_FLUSH = 9;
    localparam integer STEP_LOSSLESS = 10;

    // CONFIGURATION
    // The head of a segment takes the values in force from the core. A later
    // change of a register output is a write in the first cycle it is seen,
    // since every unit uses it from the next cycle.
    reg [31:0] seen_alpha_shift;
    reg [7:0]  seen_lossless, seen_strict;
    reg [63:0] seen_quantum;
    reg [31:0] seen_cap;
    reg [7:0]  seen_hysteresis;
    reg [2:0]  seen_gap_timeout, seen_plane_down_timeout;

    // SEGMENT FILES
    // A segment is written as head, body and cycle count; the make rule joins
    // them, because the cycles line must come before the first cycle.
    reg [8*200-1:0] base;
    integer segment = 0;
    integer trace_head, trace_body, result_head, result_body, count_file;
    reg     open = 1'b0;
    integer cycle;
    reg [3:0] last_up;
    reg       last_line;
    reg       line_before;                  // line_ready of the cycle before
    reg [7:0] last_xoff;

    initial
        if (!$value$plusargs("trace=%s", base))
            base = "build/toptb/trace";

    // A cap is written as its shift, or 8 when it is off
    function automatic integer cap_value;
        input [3:0] setting;
        cap_value = setting[3] ? setting[2:0] : 8;
    endfunction

    // The trace has no shift for a cap that is off, so a change of k alone is no change
    function automatic caps_differ;
        input [31:0] later;
        input [31:0] earlier;
        integer c;
        begin
            caps_differ = 1'b0;
            for (c = 0; c < 8; c = c + 1)
                if (cap_value(later[4 * c +: 4]) != cap_value(earlier[4 * c +: 4]))
                    caps_differ = 1'b1;
        end
    endfunction

    task automatic write_per_class;
        input integer handle;
        input [8*16-1:0] name;
        input integer which;
        integer k;
        begin
            $fwrite(handle, "config %0s", name);
            for (k = 0; k < 8; k = k + 1)
                case (which)
                    0: $fwrite(handle, " %0d", config_effective[12 * k +: 12]);
                    1: $fwrite(handle, " %0d", config_effective[12 * (8 + k) +: 12]);
                    2: $fwrite(handle, " %0d", $signed(class_alpha_shift[4 * k +: 4]));
                    3: $fwrite(handle, " %0d", class_lossless[k]);
                    4: $fwrite(handle, " %0d", class_strict[k]);
                    5: $fwrite(handle, " %0d", class_quantum[8 * k +: 8]);
                    default: $fwrite(handle, " %0d", cap_value(class_cap[4 * k +: 4]));
                endcase
            $fwrite(handle, "\n");
        end
    endtask

    // Register outputs that changed since the last cycle, as write tokens
    task automatic write_changes;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                if (class_alpha_shift[4 * k +: 4] !== seen_alpha_shift[4 * k +: 4])
                    $fwrite(trace_body, " w=alpha_shift%0d:%0d", k, $signed(class_alpha_shift[4 * k +: 4]));
                if (class_lossless[k] !== seen_lossless[k])
                    $fwrite(trace_body, " w=lossless%0d:%0d", k, class_lossless[k]);
                if (class_strict[k] !== seen_strict[k])
                    $fwrite(trace_body, " w=strict%0d:%0d", k, class_strict[k]);
                if (class_quantum[8 * k +: 8] !== seen_quantum[8 * k +: 8])
                    $fwrite(trace_body, " w=quantum%0d:%0d", k, class_quantum[8 * k +: 8]);
                if (cap_value(class_cap[4 * k +: 4]) != cap_value(seen_cap[4 * k +: 4]))
                    $fwrite(trace_body, " w=cap%0d:%0d", k, cap_value(class_cap[4 * k +: 4]));
            end
            if (hysteresis !== seen_hysteresis)
                $fwrite(trace_body, " w=hyst:%0d", hysteresis);
            if (gap_timeout !== seen_gap_timeout)
                $fwrite(trace_body, " w=gap_timeout_us:%0d", gap_timeout);
            if (plane_down_timeout !== seen_plane_down_timeout)
                $fwrite(trace_body, " w=plane_down_timeout_us:%0d", plane_down_timeout);
        end
    endtask

    task automatic take_configuration;
        begin
            seen_alpha_shift = class_alpha_shift;
            seen_lossless = class_lossless;
            seen_strict = class_strict;
            seen_quantum = class_quantum;
            seen_cap = class_cap;
            seen_hysteresis = hysteresis;
            seen_gap_timeout = gap_timeout;
            seen_plane_down_timeout = plane_down_timeout;
        end
    endtask

    task automatic open_segment;
        begin
            trace_head = $fopen($sformatf("%0s.%0d.trace.head", base, segment), "w");
            trace_body = $fopen($sformatf("%0s.%0d.trace.body", base, segment), "w");
            result_head = $fopen($sformatf("%0s.%0d.result.head", base, segment), "w");
            result_body = $fopen($sformatf("%0s.%0d.result.body", base, segment), "w");
            $fwrite(trace_head, "fic-trace 1\n");
            write_per_class(trace_head, "G", 0);
            write_per_class(trace_head, "H", 1);
            write_per_class(trace_head, "alpha_shift", 2);
            write_per_class(trace_head, "lossless", 3);
            write_per_class(trace_head, "strict", 4);
            write_per_class(trace_head, "quantum", 5);
            write_per_class(trace_head, "cap", 6);
            $fwrite(trace_head, "config P %0d\nconfig hyst %0d\n", config_effective[12 * 16 +: 12], hysteresis);
            $fwrite(trace_head, "config gap_timeout_us %0d\nconfig plane_down_timeout_us %0d\n",
                    gap_timeout, plane_down_timeout);
            take_configuration;
            $fwrite(result_head, "fic-result 1\nfields d tgt xoff rel skip dis dep\n");
            $fclose(trace_head);
            $fclose(result_head);
            cycle = 0;
            last_up = 4'hF;
            last_line = 1'b1;
            line_before = 1'b1;
            clear_counters;
            open = 1'b1;
        end
    endtask

    task automatic close_segment;
        begin
            write_counters;
            $fclose(trace_body);
            $fclose(result_body);
            count_file = $fopen($sformatf("%0s.%0d.cycles", base, segment), "w");
            $fwrite(count_file, "%0d\n", cycle);
            $fclose(count_file);
            segment = segment + 1;
            open = 1'b0;
        end
    endtask

    // The last host read can end on a core edge, so a finished recorder
    // must not open another segment before the simulator stops
    reg finished = 1'b0;

    task automatic finish;
        begin
            if (open)
                close_segment;
            finished = 1'b1;
        end
    endtask

    // COUNTERS
    integer drop;
    integer drop_class [0:7];
    integer drop_source [0:31];
    integer lossless_loss;
    integer waits;
    integer late, duplicate, overrun;
    integer late_class [0:7];
    integer duplicate_class [0:7];
    integer overrun_class [0:7];
    integer releases;
    integer skip_hole, skip_passed, skip_timeout, skip_flush;
    integer relearn;
    integer depart_line;
    integer depart_discard;
    integer write_refused;
    integer hwm_headroom [0:7];
    integer hwm_use [0:7];
    integer hwm_pool;
    integer hwm_window [0:7];
    integer hwm_arrival_queue, hwm_pending_queue;

    // Run totals over every segment, for the host counters, which a core
    // reset leaves alone
    integer total_drop = 0;
    integer total_lossless_loss = 0;
    integer total_late = 0;
    integer total_duplicate = 0;
    integer total_overrun = 0;
    integer total_skip_passed = 0;
    integer total_skip_timeout = 0;
    integer total_relearn = 0;

    task automatic clear_counters;
        integer k;
        begin
            drop = 0;
            lossless_loss = 0;
            waits = 0;
            late = 0;
            duplicate = 0;
            overrun = 0;
            releases = 0;
            skip_hole = 0;
            skip_passed = 0;
            skip_timeout = 0;
            skip_flush = 0;
            relearn = 0;
            depart_line = 0;
            depart_discard = 0;
            write_refused = 0;
            hwm_pool = 0;
            hwm_arrival_queue = 0;
            hwm_pending_queue = 0;
            for (k = 0; k < 32; k = k + 1) begin
                drop_source[k] = 0;
                if (k < 8) begin
                    drop_class[k] = 0;
                    late_class[k] = 0;
                    duplicate_class[k] = 0;
                    overrun_class[k] = 0;
                    hwm_headroom[k] = 0;
                    hwm_use[k] = 0;
                    hwm_window[k] = 0;
                end
            end
        end
    endtask

    task automatic write_list;
        input [8*24-1:0] name;
        input integer which;
        integer k;
        integer length;
        begin
            length = which == 1 ? 32 : 8;
            $fwrite(result_body, " %0s=", name);
            for (k = 0; k < length; k = k + 1) begin
                case (which)
                    0: $fwrite(result_body, "%0d", drop_class[k]);
                    1: $fwrite(result_body, "%0d", drop_source[k]);
                    2: $fwrite(result_body, "%0d", late_class[k]);
                    3: $fwrite(result_body, "%0d", duplicate_class[k]);
                    4: $fwrite(result_body, "%0d", overrun_class[k]);
                    5: $fwrite(result_body, "%0d", hwm_headroom[k]);
                    6: $fwrite(result_body, "%0d", hwm_use[k]);
                    default: $fwrite(result_body, "%0d", hwm_window[k]);
                endcase
                if (k < length - 1)
                    $fwrite(result_body, ",");
            end
        end
    endtask

    task automatic write_counters;
        begin
            $fwrite(result_body, "counters drop=%0d", drop);
            write_list("drop_class", 0);
            write_list("drop_source", 1);
            $fwrite(result_body, " lossless_loss=%0d wait=%0d late=%0d duplicate=%0d overrun=%0d",
                    lossless_loss, waits, late, duplicate, overrun);
            write_list("late_class", 2);
            write_list("duplicate_class", 3);
            write_list("overrun_class", 4);
            $fwrite(result_body, " release=%0d skip_hole=%0d skip_passed=%0d skip_timeout=%0d skip_flush=%0d",
                    releases, skip_hole, skip_passed, skip_timeout, skip_flush);
            $fwrite(result_body, " relearn=%0d depart_line=%0d depart_discard=%0d write_refused=%0d",
                    relearn, depart_line, depart_discard, write_refused);
            write_list("hwm_headroom", 5);
            write_list("hwm_use", 6);
            $fwrite(result_body, " hwm_pool=%0d", hwm_pool);
            write_list("hwm_window", 7);
            $fwrite(result_body, " hwm_arrival_queue=%0d hwm_pending_queue=%0d\n",
                    hwm_arrival_queue, hwm_pending_queue);
        end
    endtask

    integer errors = 0;

    // POINTER MAP
    // A departure names only its pointer, so source and sequence number come
    // from the admission that gave the pointer out.
    reg [4:0]  pointer_source [0:4095];
    reg [15:0] pointer_seq [0:4095];

    // CYCLES
    // Inputs and events are taken on the edge that ends the cycle, before it
    // updates anything. Levels and queue depths are taken just after it.
    integer    p;
    integer    k;
    reg        trace_tokens, result_tokens;
    reg        line_changed, up_changed, config_changed;
    reg [4:0]  source;
    reg [2:0]  class_id;
    reg [15:0] seq;
    reg [11:0] pointer;
    reg [1:0]  region;
    reg [3:0]  last_target_valid;
    reg [47:0] last_target;
    integer    depth;

    task automatic write_targets;
        begin
            $fwrite(result_body, " tgt=");
            for (k = 0; k < 4; k = k + 1) begin
                if (target_valid[k])
                    $fwrite(result_body, "%0d", arrival_pointer[12 * k +: 12]);
                else
                    $fwrite(result_body, "-");
                if (k < 3)
                    $fwrite(result_body, ".");
            end
        end
    endtask

    // An unknown reset at start-up counts as reset
    always @(posedge clk) if (!finished) begin
        if (rst !== 1'b0) begin
            if (open)
                close_segment;
        end else begin
            if (!open)
                open_segment;
            // The departure slot registers its choice, so line_ready of one
            // cycle governs the departure of the next, which is the model's
            // line_ready of that next cycle.
            line_changed = line_before !== last_line;
            up_changed = plane_status_up !== last_up;
            config_changed = class_alpha_shift !== seen_alpha_shift || class_lossless !== seen_lossless ||
                             class_strict !== seen_strict || class_quantum !== seen_quantum ||
                             caps_differ(class_cap, seen_cap) || hysteresis !== seen_hysteresis || gap_timeout !== seen_gap_timeout ||
                             plane_down_timeout !== seen_plane_down_timeout;
            trace_tokens = arrival_valid != 4'd0 || line_changed || up_changed || config_write || config_changed;
            result_tokens = arrival_valid != 4'd0 || release_valid || departure_valid || discard_valid ||
                            step_event[STEP_HOLE] || step_event[STEP_PASSED] || step_event[STEP_TIMEOUT] ||
                            step_event[STEP_FLUSH];

            // TRACE LINE
            if (trace_tokens)
                $fwrite(trace_body, "%0d", cycle);
            for (p = 0; p < 4; p = p + 1)
                if (arrival_valid[p])
                    $fwrite(trace_body, " a%0d=%0d.%0d.%0d", p, arrival_source[5 * p +: 5],
                            arrival_class[3 * p +: 3], arrival_seq[16 * p +: 16]);
            if (line_changed)
                $fwrite(trace_body, " line=%0d", line_before);
            if (up_changed)
                $fwrite(trace_body, " up=%b%b%b%b", plane_status_up[0], plane_status_up[1],
                        plane_status_up[2], plane_status_up[3]);
            if (config_write && config_field < 16)
                $fwrite(trace_body, " w=%0s%0d:%0d", config_field < 8 ? "G" : "H", config_field % 8,
                        config_value);
            else if (config_write)
                $fwrite(trace_body, " w=P:%0d", config_value);
            if (config_changed) begin
                write_changes;
                take_configuration;
            end
            if (trace_tokens)
                $fwrite(trace_body, "\n");
            last_line = line_before;
            line_before = line_ready;
            last_up = plane_status_up;

            // DECISIONS
            if (result_tokens)
                $fwrite(result_body, "%0d", cycle);
            for (p = 0; p < 4; p = p + 1)
                if (arrival_valid[p]) begin
                    source = arrival_source[5 * p +: 5];
                    class_id = arrival_class[3 * p +: 3];
                    seq = arrival_seq[16 * p +: 16];
                    pointer = arrival_pointer[12 * p +: 12];
                    region = arrival_region[2 * p +: 2];
                    if (!arrival_taken[p] && admission_hold) begin
                        $fwrite(result_body, " d%0d=hold", p);
                    end else if (!arrival_taken[p]) begin
                        $fwrite(result_body, " d%0d=wait", p);
                        if (arrival_waiting[p])
                            waits = waits + 1;
                    end else if (!arrival_admitted[p]) begin
                        $fwrite(result_body, " d%0d=drop", p);
                        drop = drop + 1;
                        total_drop = total_drop + 1;
                        drop_class[class_id] = drop_class[class_id] + 1;
                        drop_source[source] = drop_source[source] + 1;
                        if (admission_lossless[class_id]) begin
                            lossless_loss = lossless_loss + 1;
                            total_lossless_loss = total_lossless_loss + 1;
                        end
                    end else begin
                        $fwrite(result_body, " d%0d=%0s.%0d", p,
                                region == 2'd0 ? "reserve" : region == 2'd1 ? "pool" : "headroom", pointer);
                        pointer_source[pointer] = source;
                        pointer_seq[pointer] = seq;
                    end
                end

            // REORDER RESULTS IN R3
            // A hole skip has no release strobe, only its event bit.
            if (step_event[STEP_HOLE]) begin
                $fwrite(result_body, " rel=%0d.%0d.hole", release_context, release_seq);
                skip_hole = skip_hole + 1;
            end
            if (release_valid) begin
                $fwrite(result_body, " rel=%0d.%0d.%0d", release_context, release_seq, release_pointer);
                releases = releases + 1;
            end
            if (step_event[STEP_PASSED]) begin
                $fwrite(result_body, " skip=%0d.%0d.passed", release_context, release_seq);
                skip_passed = skip_passed + 1;
                total_skip_passed = total_skip_passed + 1;
            end
            if (step_event[STEP_TIMEOUT]) begin
                $fwrite(result_body, " skip=%0d.%0d.timeout", release_context, release_seq);
                skip_timeout = skip_timeout + 1;
                total_skip_timeout = total_skip_timeout + 1;
            end
            if (step_event[STEP_FLUSH]) begin
                $fwrite(result_body, " skip=%0d.%0d.flush", release_context, release_seq);
                skip_flush = skip_flush + 1;
            end
            if (discard_valid) begin
                class_id = release_context[7:5];
                $fwrite(result_body, " dis=%0d.%0d.%0d.%0s", release_context, discard_seq, discard_pointer,
                        discard_reason == 2'd0 ? "late" : discard_reason == 2'd1 ? "duplicate" : "overrun");
                case (discard_reason)
                    2'd0: begin
                        late = late + 1;
                        total_late = total_late + 1;
                        late_class[class_id] = late_class[class_id] + 1;
                    end
                    2'd1: begin
                        duplicate = duplicate + 1;
                        total_duplicate = total_duplicate + 1;
                        duplicate_class[class_id] = duplicate_class[class_id] + 1;
                    end
                    default: begin
                        overrun = overrun + 1;
                        total_overrun = total_overrun + 1;
                        overrun_class[class_id] = overrun_class[class_id] + 1;
                    end
                endcase
            end
            if (step_event[STEP_LOSSLESS]) begin
                lossless_loss = lossless_loss + 1;
                total_lossless_loss = total_lossless_loss + 1;
            end
            if (step_event[STEP_RELEARN]) begin
                relearn = relearn + 1;
                total_relearn = total_relearn + 1;
            end
            if (config_refused)
                write_refused = write_refused + 1;

            // DEPARTURE
            // The class queues keep the source of every cell, and admission counts its
            // departure by that source, so it must be the one recorded for the pointer.
            if (departure_valid && departure_source !== pointer_source[departure_pointer]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("FAIL recorder: departure source %0d of pointer %0d in core cycle %0d, recorded source %0d",
                             departure_source, departure_pointer, cycle, pointer_source[departure_pointer]);
            end
            if (departure_valid) begin
                $fwrite(result_body, " dep=%0s.%0d.%0d.%0d.%0d", departure_kind ? "discard" : "line",
                        departure_class, pointer_source[departure_pointer], pointer_seq[departure_pointer],
                        departure_pointer);
                if (departure_kind)
                    depart_discard = depart_discard + 1;
                else
                    depart_line = depart_line + 1;
            end


            // HIGH-WATER MARKS
            if (window_span_valid && window_span > hwm_window[window_span_class])
                hwm_window[window_span_class] = window_span;

            // LEVELS AT THE END OF THE CYCLE
            #0.001;
            if (cycle == 0 || target_valid !== last_target_valid || arrival_pointer !== last_target) begin
                if (!result_tokens)
                    $fwrite(result_body, "%0d", cycle);
                write_targets;
                result_tokens = 1'b1;
                last_target_valid = target_valid;
                last_target = arrival_pointer;
            end
            if (cycle == 0 || xoff !== last_xoff) begin
                if (!result_tokens)
                    $fwrite(result_body, "%0d", cycle);
                $fwrite(result_body, " xoff=%02x", xoff);
                result_tokens = 1'b1;
                last_xoff = xoff;
            end
            if (result_tokens)
                $fwrite(result_body, "\n");

            for (k = 0; k < 8; k = k + 1) begin
                if (use_headroom[12 * k +: 12] > hwm_headroom[k])
                    hwm_headroom[k] = use_headroom[12 * k +: 12];
                if (use_reserve[12 * k +: 12] + use_pool[12 * k +: 12] + use_headroom[12 * k +: 12] > hwm_use[k])
                    hwm_use[k] = use_reserve[12 * k +: 12] + use_pool[12 * k +: 12] + use_headroom[12 * k +: 12];
            end
            if (pool_total > hwm_pool)
                hwm_pool = pool_total;

            // The events that admission registered in this cycle enter the
            // queue in the next, but the model counts them at once.
            depth = arrival_queue_count + event_valid[0] + event_valid[1] + event_valid[2] + event_valid[3];
            if (depth > hwm_arrival_queue)
                hwm_arrival_queue = depth;
            // The queue keeps its oldest entry in a register ahead of the RAM
            // count, and a push reaches the queue a cycle late.
            depth = pending_queue_count + pending_front + pending_pushed;
            if (depth > hwm_pending_queue)
                hwm_pending_queue = depth;
            cycle = cycle + 1;
        end
    end

endmodule
