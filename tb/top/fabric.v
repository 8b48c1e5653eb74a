`timescale 1ns / 1ps
// Fabric model: per-ctx next_seq numbers, spray over four planes and the pause contract.
module fabric #(
    parameter integer SERIAL_BASE = 0
) (
    output wire [3:0]  clock_pad,
    output wire [15:0] lane_pad,
    input  wire [3:0]  pause_pad,
    input  wire [3:0]  pause_clock_pad,
    output wire [3:0]  taking,
    output reg  [7:0]  paused                   // classes the sources have stopped
);

    localparam real FRAME_NS = 40.0 * 1000.0 / 150.0;
    localparam real QUIET_NS = 400.0;
    localparam integer QUEUE = 1;               // ready cells a plane may hold beyond its skew

    `include "cell_format.vh"

    wire [3:0] slot;

    plane_tx #(.PLANE(2'd0)) plane0 (.clock_pad(clock_pad[0]), .lane_pad(lane_pad[3:0]),
        .pause_pad(pause_pad[0]), .pause_clock_pad(pause_clock_pad[0]), .taking(taking[0]),
        .xoff(), .slot_toggle(slot[0]));
    plane_tx #(.PLANE(2'd1)) plane1 (.clock_pad(clock_pad[1]), .lane_pad(lane_pad[7:4]),
        .pause_pad(pause_pad[1]), .pause_clock_pad(pause_clock_pad[1]), .taking(taking[1]),
        .xoff(), .slot_toggle(slot[1]));
    plane_tx #(.PLANE(2'd2)) plane2 (.clock_pad(clock_pad[2]), .lane_pad(lane_pad[11:8]),
        .pause_pad(pause_pad[2]), .pause_clock_pad(pause_clock_pad[2]), .taking(taking[2]),
        .xoff(), .slot_toggle(slot[2]));
    plane_tx #(.PLANE(2'd3)) plane3 (.clock_pad(clock_pad[3]), .lane_pad(lane_pad[15:12]),
        .pause_pad(pause_pad[3]), .pause_clock_pad(pause_clock_pad[3]), .taking(taking[3]),
        .xoff(), .slot_toggle(slot[3]));

    // TRAFFIC
    // Each ctx earns credit at its rate (cells per microsecond) and may
    // hold up to BURST cells of credit. Contexts are served round robin.
    real    rate [0:255];
    real    credit [0:255];
    real    burst = 2.0;
    real    last_update = 0.0;
    reg [15:0] next_seq [0:255];
    integer class_sprayed [0:7];
    integer next_context = 0;
    integer serial;
    integer c;

    real    round_trip_ns = 1500.0;
    real    reaction_ns;
    real    skew_ns [0:3];
    reg     running = 1'b0;
    real    xoff_since [0:7];
    real    quiet_since = 0.0;
    reg [7:0] xoff_seen;
    reg     keep_pause = 1'b0;                 // planted fault: keep the last pause state through silence

    initial begin
        serial = SERIAL_BASE;
        for (c = 0; c < 256; c = c + 1) begin
            rate[c] = 0.0;
            credit[c] = 0.0;
            next_seq[c] = 16'd0;
        end
        for (c = 0; c < 8; c = c + 1)
            xoff_since[c] = 0.0;
        for (c = 0; c < 4; c = c + 1)
            skew_ns[c] = 0.0;
        for (c = 0; c < 8; c = c + 1)
            class_sprayed[c] = 0;
        paused = 8'h00;
        xoff_seen = 8'h00;
        update_reaction;
    end

    task automatic set_rate;
        input integer ctx;
        input real cells_per_us;
        rate[ctx] = cells_per_us;
    endtask

    task automatic set_all_rates;
        input real cells_per_us;
        for (c = 0; c < 256; c = c + 1)
            rate[c] = cells_per_us;
    endtask

    // Credit held now, so a context can send before it has earned any
    task automatic set_credit;
        input integer ctx;
        input real cells;
        credit[ctx] = cells;
    endtask

    task automatic set_sequence;
        input integer ctx;
        input [15:0] value;
        next_seq[ctx] = value;
    endtask

    // One cell with a chosen number on a chosen plane, outside the spray,
    // queued behind the cells that plane already holds
    task automatic inject;
        input integer plane;
        input integer ctx;
        input [15:0] seq;
        input wanted;                           // the device must deliver it
        reg [63:0] header;
        begin
            header = make_header(ctx % 32, ctx / 32, seq, serial[30:0]);
            serial = serial + 1;
            if (wanted)
                `SCOREBOARD.fabric_sprayed(plane, header);
            else
                `SCOREBOARD.fabric_injected(plane, header);
            case (plane)
                0: plane0.push_cell(header, header[30:0]);
                1: plane1.push_cell(header, header[30:0]);
                2: plane2.push_cell(header, header[30:0]);
                default: plane3.push_cell(header, header[30:0]);
            endcase
        end
    endtask

    task automatic start;
        begin
            last_update = $realtime;
            running = 1'b1;
        end
    endtask

    task automatic stop;
        running = 1'b0;
    endtask

    // The sources stop a class this long after its XOFF reaches the pins,
    // so that the last cell sprayed arrives within the round trip.
    task automatic update_reaction;
        real slowest;
        begin
            slowest = 0.0;
            for (c = 0; c < 4; c = c + 1)
                if (skew_ns[c] > slowest)
                    slowest = skew_ns[c];
            reaction_ns = round_trip_ns - slowest - (QUEUE + 2) * FRAME_NS - 107.0;
            if (reaction_ns < 0.0) begin
                $display("NOTE fabric: plane skew %0.0f ns leaves no reaction time in a %0.0f ns round trip",
                         slowest, round_trip_ns);
                reaction_ns = 0.0;
            end
        end
    endtask

    task automatic set_round_trip;
        input real value_ns;
        begin
            round_trip_ns = value_ns;
            update_reaction;
        end
    endtask

    task automatic set_plane_skew;
        input integer plane;
        input real value_ns;
        begin
            skew_ns[plane] = value_ns;
            case (plane)
                0: plane0.set_plane_skew(value_ns);
                1: plane1.set_plane_skew(value_ns);
                2: plane2.set_plane_skew(value_ns);
                default: plane3.set_plane_skew(value_ns);
            endcase
            update_reaction;
        end
    endtask

    // PAUSE CONTRACT
    // XOFF is the xoff_union over the planes that deliver valid pause frames.
    // A class stops reaction_ns after its XOFF is first seen and restarts at
    // once on XON. With no valid pause frame on any plane every class stops.
    task automatic update_pause;
        reg [7:0] xoff_union;
        begin
            xoff_union = (taking[0] ? plane0.xoff : 8'h00) | (taking[1] ? plane1.xoff : 8'h00) |
                    (taking[2] ? plane2.xoff : 8'h00) | (taking[3] ? plane3.xoff : 8'h00);
            if (keep_pause && taking == 4'd0)
                xoff_union = xoff_seen;
            if (taking != 4'd0 || keep_pause)
                quiet_since = $realtime;
            for (c = 0; c < 8; c = c + 1) begin
                if (xoff_union[c] && !xoff_seen[c])
                    xoff_since[c] = $realtime;
                paused[c] = (xoff_union[c] && $realtime - xoff_since[c] >= reaction_ns) ||
                            $realtime - quiet_since >= QUIET_NS;
            end
            xoff_seen = xoff_union;
        end
    endtask

    always #5 update_pause;

    // SPRAY
    // A plane asks for a cell at every frame start, and gets one while it
    // holds fewer than its skew and the queue allow.
    task automatic earn;
        real elapsed;
        begin
            elapsed = ($realtime - last_update) / 1000.0;
            last_update = $realtime;
            for (c = 0; c < 256; c = c + 1)
                if (rate[c] > 0.0) begin
                    credit[c] = credit[c] + rate[c] * elapsed;
                    if (credit[c] > burst)
                        credit[c] = burst;
                end
        end
    endtask

    task automatic spray;
        input integer plane;
        integer tries;
        integer ctx;
        integer limit;
        integer held;
        reg [63:0] header;
        begin
            limit = QUEUE + 1 + $rtoi(skew_ns[plane] / FRAME_NS);
            case (plane)
                0: held = plane0.queue_count;
                1: held = plane1.queue_count;
                2: held = plane2.queue_count;
                default: held = plane3.queue_count;
            endcase
            if (running && (taking[plane] || keep_pause) && held < limit) begin
                update_pause;
                earn;
                ctx = -1;
                for (tries = 0; tries < 256 && ctx < 0; tries = tries + 1) begin
                    if (credit[next_context] >= 1.0 && !paused[next_context / 32])
                        ctx = next_context;
                    next_context = (next_context + 1) % 256;
                end
                if (ctx >= 0) begin
                    credit[ctx] = credit[ctx] - 1.0;
                    class_sprayed[ctx / 32] = class_sprayed[ctx / 32] + 1;
                    header = make_header(ctx % 32, ctx / 32, next_seq[ctx], serial[30:0]);
                    next_seq[ctx] = next_seq[ctx] + 16'd1;
                    serial = serial + 1;
                    `SCOREBOARD.fabric_sprayed(plane, header);
                    case (plane)
                        0: plane0.push_cell(header, header[30:0]);
                        1: plane1.push_cell(header, header[30:0]);
                        2: plane2.push_cell(header, header[30:0]);
                        default: plane3.push_cell(header, header[30:0]);
                    endcase
                end
            end
        end
    endtask

    always @(slot[0]) spray(0);
    always @(slot[1]) spray(1);
    always @(slot[2]) spray(2);
    always @(slot[3]) spray(3);

endmodule
