`timescale 1ns / 1ps
// Fabric plane transmitter: 300 MHz DDR clock, four lanes, 40-word frames and the pause decoder.
module plane_tx #(
    parameter [1:0]   PLANE = 2'd0,
    parameter integer LEAD = 16                 // words generated ahead of the pins
) (
    output reg        clock_pad,
    output reg  [3:0] lane_pad,
    input  wire       pause_pad,
    input  wire       pause_clock_pad,

    output reg        taking,                   // valid pause frames within the last 400 ns
    output reg  [7:0] xoff,                     // XOFF byte of the latest valid frame
    output reg        slot_toggle               // every frame start
);

    localparam real    BIT_NS = 1000.0 / 600.0;
    localparam integer RING = 64;
    localparam integer DEPTH = 64;              // cells on the way through the plane
    localparam real    PAUSE_TIMEOUT_NS = 400.0;

    `include "cell_format.vh"

    // CONTROL
    // Set through the tasks below. The clock and every lane keep their own
    // times from one epoch start, so drift and skew never accumulate rounding.
    real    drift_ppm = 0.0;
    real    start_ns = 0.0;
    real    lane_skew_ns [0:3];
    real    plane_skew_ns = 0.0;
    real    bit_ns;
    real    epoch_start;
    integer epoch = 0;
    reg     stopped = 1'b0;
    reg     corrupt_next = 1'b0;
    reg [15:0] damage = 16'd0;                  // kinds of the next frames to damage, two bits each
    integer damage_left = 0;
    reg     damage_marked = 1'b1;               // the first damaged frame of the run has been marked
    real    damage_started = -1.0;              // pin time of word 0 of that frame
    event   restart;

    integer l;

    initial begin
        for (l = 0; l < 4; l = l + 1)
            lane_skew_ns[l] = 0.0;
        clock_pad = 1'b0;
        lane_pad = 4'd0;
        taking = 1'b0;
        xoff = 8'd0;
        slot_toggle = 1'b0;
    end

    task automatic set_timing;
        input real ppm;
        input real phase_ns;
        begin
            drift_ppm = ppm;
            start_ns = phase_ns;
        end
    endtask

    task automatic set_lane_skew;
        input integer lane;
        input real skew_ns;
        lane_skew_ns[lane] = skew_ns;
    endtask

    task automatic set_plane_skew;
        input real skew_ns;
        plane_skew_ns = skew_ns;
    endtask

    task automatic corrupt_next_cell;
        corrupt_next = 1'b1;
    endtask

    // Damage the next frames, cell or idle alike: kind 1 a bad CRC, 2 a bad
    // sync word, 3 both, taken from the low bits first
    task automatic damage_frames;
        input integer count;
        input [15:0] kinds;
        begin
            damage = kinds;
            damage_left = count;
            damage_marked = 1'b0;
            damage_started = -1.0;
        end
    endtask

    task automatic stop_clock;
        stopped = 1'b1;
    endtask

    task automatic start_clock;
        input real phase_ns;
        begin
            start_ns = phase_ns;
            stopped = 1'b0;
            -> restart;
        end
    endtask

    // CELL QUEUE
    // A cell pushed at t may be framed from t + plane_skew_ns, in push order.
    reg  [63:0] queue_header [0:DEPTH-1];
    reg  [31:0] queue_serial [0:DEPTH-1];
    real        queue_ready [0:DEPTH-1];
    integer     queue_head = 0;
    integer     queue_count = 0;

    task automatic push_cell;
        input [63:0] header;
        input [31:0] serial;
        integer slot;
        begin
            if (queue_count == DEPTH) begin
                $display("ERROR plane_tx %0d: cell queue overflow", PLANE);
                $finish;
            end
            slot = (queue_head + queue_count) % DEPTH;
            queue_header[slot] = header;
            queue_serial[slot] = serial;
            queue_ready[slot] = $realtime + plane_skew_ns;
            queue_count = queue_count + 1;
        end
    endtask

    // FRAME GENERATOR
    // Words are written into a ring LEAD words ahead of the pins, together
    // with the cell they end, if any.
    reg  [15:0] ring_word [0:RING-1];
    reg         ring_end [0:RING-1];
    reg         ring_start [0:RING-1];
    reg  [31:0] ring_serial [0:RING-1];
    reg  [63:0] ring_header [0:RING-1];
    reg         ring_corrupt [0:RING-1];
    reg         ring_damage_start [0:RING-1];

    integer     position;
    reg         frame_cell;
    reg         frame_corrupt;
    reg  [1:0]  frame_damage;
    reg         frame_first_damage;
    reg  [63:0] frame_header;
    reg  [31:0] frame_serial;
    reg  [31:0] crc;
    reg  [15:0] word;

    task automatic generate_word;
        input integer index;
        integer slot;
        begin
            slot = index % RING;
            if (position == 0) begin
                frame_cell = queue_count > 0 && queue_ready[queue_head] <= $realtime;
                frame_corrupt = 1'b0;
                if (frame_cell) begin
                    frame_header = queue_header[queue_head];
                    frame_serial = queue_serial[queue_head];
                    frame_corrupt = corrupt_next;
                    corrupt_next = 1'b0;
                    queue_head = (queue_head + 1) % DEPTH;
                    queue_count = queue_count - 1;
                end
                frame_damage = damage_left > 0 ? damage[1:0] : 2'd0;
                frame_first_damage = damage_left > 0 && !damage_marked;
                if (damage_left > 0) begin
                    damage = damage >> 2;
                    damage_left = damage_left - 1;
                    damage_marked = 1'b1;
                end
                slot_toggle = ~slot_toggle;
            end

            if (position == 0)
                word = frame_damage[1] ? 16'hCCCC ^ 16'h0100 : 16'hCCCC;
            else if (position == 1)
                word = {frame_cell ? 2'b01 : 2'b00, PLANE, 12'h000};
            else if (position <= 37)
                word = frame_cell ? cell_word(frame_header, position - 2) : 16'h5555;
            else if (position == 38)
                word = crc[31:16];
            else
                word = crc[15:0] ^ {15'd0, frame_corrupt || frame_damage[0]};

            if (position == 1)
                crc = crc32_word(32'hFFFF_FFFF, word);
            else if (position >= 2 && position <= 37)
                crc = crc32_word(crc, word);

            ring_word[slot] = word;
            ring_end[slot] = frame_cell && position == 39;
            ring_start[slot] = frame_cell && position == 0;
            ring_serial[slot] = frame_serial;
            ring_header[slot] = frame_header;
            ring_corrupt[slot] = frame_corrupt || frame_damage != 2'd0;
            ring_damage_start[slot] = frame_first_damage && position == 0;
            position = (position + 1) % 40;
        end
    endtask

    integer bit_index = 0;
    integer generated = 0;
    integer end_slot;

    // Cells whose frame had not left the pins when the clock stopped
    integer unsent;

    task automatic lose_unsent;
        begin
            for (unsent = bit_index / 4; unsent < generated; unsent = unsent + 1)
                if (ring_end[unsent % RING])
                    `SCOREBOARD.plane_lost(PLANE, ring_serial[unsent % RING], ring_header[unsent % RING]);
            if (frame_cell && position != 0)
                `SCOREBOARD.plane_lost(PLANE, frame_serial, frame_header);
            frame_cell = 1'b0;
            generated = 0;
            bit_index = 0;
        end
    endtask

    // CLOCK AND WORDS
    // Clock edges fall on bit boundaries (edge aligned), rising at even bits.

    initial begin
        forever begin
            if (stopped) begin
                clock_pad = 1'b0;
                lose_unsent;
                @(restart);
            end
            bit_ns = BIT_NS * (1.0 + drift_ppm * 1.0e-6);
            epoch_start = $realtime + start_ns;
            epoch = epoch + 1;
            position = 0;
            frame_cell = 1'b0;
            for (generated = 0; generated < LEAD; generated = generated + 1)
                generate_word(generated);
            bit_index = 0;
            while (!stopped) begin
                if (epoch_start + bit_index * bit_ns > $realtime)
                    #(epoch_start + bit_index * bit_ns - $realtime);
                if (!stopped) begin
                    clock_pad = bit_index % 2 == 0;
                    if (bit_index % 4 == 0 && ring_damage_start[(bit_index / 4) % RING])
                        damage_started = $realtime;
                    if (bit_index % 4 == 0 && ring_start[(bit_index / 4) % RING])
                        `SCOREBOARD.plane_started(PLANE, ring_header[(bit_index / 4) % RING],
                                                  ring_corrupt[(bit_index / 4) % RING]);
                    if (bit_index % 4 == 3) begin
                        end_slot = (bit_index / 4) % RING;
                        if (ring_end[end_slot])
                            `SCOREBOARD.plane_sent(PLANE, ring_serial[end_slot], ring_header[end_slot],
                                                   ring_corrupt[end_slot]);
                        generate_word(generated);
                        generated = generated + 1;
                    end
                    bit_index = bit_index + 1;
                end
            end
        end
    end

    // One process per lane, each bit at its own skewed time
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lanes
            integer lane_bit;
            integer lane_epoch;
            initial begin
                lane_epoch = 0;
                forever begin
                    if (stopped || lane_epoch == epoch)
                        @(restart or epoch);
                    if (!stopped && lane_epoch != epoch) begin
                        lane_epoch = epoch;
                        lane_bit = 0;
                        while (!stopped && lane_epoch == epoch) begin
                            if (epoch_start + lane_bit * bit_ns + lane_skew_ns[g] > $realtime)
                                #(epoch_start + lane_bit * bit_ns + lane_skew_ns[g] - $realtime);
                            if (!stopped && lane_epoch == epoch)
                                lane_pad[g] = ring_word[(lane_bit / 4) % RING][4 * g + 3 - lane_bit % 4];
                            lane_bit = lane_bit + 1;
                        end
                    end
                end
            end
        end
    endgenerate

    // PAUSE DECODER
    // Bits are sampled a quarter of the 150 MHz period after each clock edge,
    // in the middle of the bit. The decoder locks on two frames running with
    // good sync and CRC and leaves lock after four bad frames running.
    localparam real PAUSE_SAMPLE_NS = 1000.0 / 150.0 / 4.0;

    reg  [23:0] pause_shift = 24'd0;
    real        pause_time [0:23];              // pin time of each bit in the shift register
    integer     pause_count = 0;
    integer     pause_bad = 0;
    reg         pause_locked = 1'b0;
    reg         pause_candidate = 1'b0;
    real        last_valid = -1.0e9;
    real        edge_time;
    integer     t;

    function automatic frame_good;
        input [23:0] frame;
        frame_good = frame[23:16] == 8'h7E && frame[7:0] == crc8(frame[15:8]);
    endfunction

    always @(posedge pause_clock_pad or negedge pause_clock_pad) begin
        edge_time = $realtime;
        #(PAUSE_SAMPLE_NS);
        pause_shift = {pause_shift[22:0], pause_pad === 1'b1};
        for (t = 23; t > 0; t = t - 1)
            pause_time[t] = pause_time[t - 1];
        pause_time[0] = edge_time;
        pause_count = pause_count + 1;
        if (!pause_locked) begin
            if (pause_candidate && pause_count == 24) begin
                pause_candidate = frame_good(pause_shift);
                pause_locked = pause_candidate;
                pause_count = 0;
                pause_bad = 0;
            end else if (!pause_candidate && frame_good(pause_shift)) begin
                pause_candidate = 1'b1;
                pause_count = 0;
            end else if (pause_count > 24) begin
                pause_candidate = 1'b0;
            end
            if (pause_locked)
                accept_pause;
        end else if (pause_count == 24) begin
            pause_count = 0;
            if (frame_good(pause_shift)) begin
                pause_bad = 0;
                accept_pause;
            end else begin
                pause_bad = pause_bad + 1;
                if (pause_bad == 4) begin
                    pause_locked = 1'b0;
                    pause_candidate = 1'b0;
                end
            end
        end
    end

    task automatic accept_pause;
        begin
            last_valid = $realtime;
            xoff = pause_shift[15:8];
            `SCOREBOARD.pause_frame(PLANE, pause_shift[15:8], pause_time[23]);
            update_taking;
        end
    endtask

    // TAKING CELLS
    // Without a valid pause frame for 400 ns the plane takes no more cells.
    // Cells already sprayed onto it are still sent, as the pause contract asks.
    task automatic update_taking;
        begin
            if (taking && $realtime - last_valid > PAUSE_TIMEOUT_NS) begin
                taking = 1'b0;
            end else if (!taking && $realtime - last_valid <= PAUSE_TIMEOUT_NS) begin
                taking = 1'b1;
            end
        end
    endtask

    always #10 update_taking;

endmodule
