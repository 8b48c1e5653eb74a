`timescale 1ns / 1fs
// Line FIFO, framer and ODDRX2F front end under tx resets swept across a frame, scored at the pins.
`default_nettype none

module tb_pins;

    localparam integer SLOTS = 8;
    localparam integer READ_LATENCY = 5;
    localparam real    CORE_PERIOD = 1000.0 / 90.0;
    localparam real    ECLK_PERIOD = 1000.0 / 300.0;
    localparam real    FRAME_NS = 20.0 * 2.0 * ECLK_PERIOD;
    localparam real    SAMPLE_NS = ECLK_PERIOD / 4.0;

    integer resets_wanted = 267;                // half a ns apart over one frame
    real    step_ns = 0.5;

    // CLOCKS
    // SCLK comes from the CLKDIVF model, 100 ps after the edge clock as in
    // the device.
    reg  core_clk = 1'b0;
    reg  tx_eclk = 1'b0;
    wire tx_sclk;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(ECLK_PERIOD / 2.0) tx_eclk = ~tx_eclk;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

    // RESETS
    reg  core_reset_in = 1'b1;
    reg  tx_reset_in = 1'b1;
    wire core_rst, tx_rst;

    reset_sync core_reset (.clk(core_clk), .reset_in(core_reset_in), .rst(core_rst));
    reset_sync tx_reset (.clk(tx_sclk), .reset_in(tx_reset_in), .rst(tx_rst));

    // DEVICE
    reg         cell_start = 1'b0;
    wire        can_accept_cell;
    reg         word_valid = 1'b0;
    reg  [63:0] word_data = 64'd0;
    reg         word_last = 1'b0;
    wire        cell_available, head_uncorrectable, take, release_cell, running;
    wire [3:0]  read_word;
    wire [63:0] read_data;
    wire [31:0] line_word;
    wire        line_up;
    wire [7:0]  pad_data;
    wire        pad_clock;

    line_fifo #(.SLOTS(SLOTS)) fifo (
        .core_clk(core_clk), .core_rst(core_rst),
        .cell_start(cell_start), .can_accept_cell(can_accept_cell),
        .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .cell_uncorrectable(1'b0),
        .tx_clk(tx_sclk), .tx_rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running)
    );

    line_tx framer (
        .clk(tx_sclk), .rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running),
        .line_word(line_word), .line_up(line_up)
    );

    line_tx_io front_end (
        .eclk(tx_eclk), .sclk(tx_sclk), .rst(tx_rst), .word(line_word),
        .pad_data(pad_data), .pad_clock(pad_clock)
    );

    // CORE SIDE SOURCE
    // Departures follow can_accept_cell with the line gap of the class
    // queues, so the line FIFO stays full and every frame carries a cell. A
    // cell carries its number in its first word, and the rest follows from it.
    integer accepted = 0;
    integer cycle = 0;
    integer plan_cell [0:31];
    integer plan_word [0:31];
    reg [3:0] line_wait = 4'd0;
    reg       decide;
    integer   k;

    function [63:0] cell_word;
        input integer number;
        input integer index;
        cell_word = index == 0 ? {32'hCE11_0000, number[31:0]} :
                                 {number[31:0] ^ 32'h5A5A_0000, index[31:0] * 32'h0101_0101};
    endfunction

    initial
        for (k = 0; k < 32; k = k + 1)
            plan_cell[k] = -1;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (core_rst) begin
            cell_start <= 1'b0;
            word_valid <= 1'b0;
            word_last <= 1'b0;
        end else begin
            if (cell_start) begin
                for (k = 0; k < 9; k = k + 1) begin
                    plan_cell[(cycle + READ_LATENCY + k) % 32] = accepted;
                    plan_word[(cycle + READ_LATENCY + k) % 32] = k;
                end
                accepted = accepted + 1;
            end
            decide = can_accept_cell && line_wait == 4'd0;
            cell_start <= decide;
            if (decide)
                line_wait <= 4'd8;
            else if (line_wait != 4'd0)
                line_wait <= line_wait - 4'd1;
            word_valid <= 1'b0;
            word_last <= 1'b0;
            if (plan_cell[cycle % 32] != -1) begin
                word_valid <= 1'b1;
                word_data <= cell_word(plan_cell[cycle % 32], plan_word[cycle % 32]);
                word_last <= plan_word[cycle % 32] == 8;
                plan_cell[cycle % 32] = -1;
            end
        end
    end

    // PIN RECEIVER
    // Bits are taken a quarter clock period after each edge of the forwarded
    // clock, words on the nibble phase of the last sync word found.
    function [31:0] crc32;
        input [31:0] crc;
        input [31:0] data;
        integer i;
        begin
            crc32 = crc;
            for (i = 31; i >= 0; i = i - 1)
                crc32 = {crc32[30:0], 1'b0} ^ ((crc32[31] ^ data[i]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    reg  [3:0]  nibble [0:7];
    reg  [31:0] word;
    reg  [31:0] frame [0:19];
    integer     bits = 0;
    integer     phase = -1;
    integer     word_index = 0;
    integer     lane;
    integer     w;
    reg  [31:0] crc;
    integer     errors = 0;
    integer     next_expected = 0;
    integer     cell_frames = 0;
    integer     cut_frames = 0;
    integer     cut_this_reset = 0;
    reg         break_allowed = 1'b1;
    reg         reset_done = 1'b1;             // tx reset over, so a good frame ends the break
    real        offset = 0.0;                  // of the last reset, from the end of position 0

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t ERROR %0s", $realtime, message);
        end
    endtask

    task fail_at_offset;
        input [8*32-1:0] message;
        input integer    number;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t ERROR %0s, cell %0d, reset %0.2f ns into the frame", $realtime, message,
                         number, offset);
        end
    endtask

    task check_frame;
        integer number;
        begin
            crc = 32'hFFFF_FFFF;
            for (w = 0; w < 19; w = w + 1)
                crc = crc32(crc, frame[w]);
            if (frame[0][31:16] != 16'hC33C || crc != frame[19]) begin
                cut_frames = cut_frames + 1;
                cut_this_reset = cut_this_reset + 1;
                if (!break_allowed)
                    fail("bad frame at the pins outside a tx reset");
                phase = -1;
            end else begin
                if (reset_done)
                    break_allowed = 1'b0;
                if (frame[0][15:8] == 8'h01) begin
                    cell_frames = cell_frames + 1;
                    number = frame[2];
                    if (frame[1] != 32'hCE11_0000)
                        fail("cell frame without a numbered first word");
                    else if (number < next_expected)
                        fail_at_offset("cell sent twice", number);
                    else if (number > next_expected)
                        fail_at_offset("cell lost", next_expected);
                    for (w = 1; w < 9; w = w + 1)
                        if ({frame[2 * w + 1], frame[2 * w + 2]} != cell_word(number, w))
                            fail("cell content differs");
                    if (number >= next_expected)
                        next_expected = number + 1;
                end
            end
        end
    endtask

    always @(posedge pad_clock or negedge pad_clock) begin
        #(SAMPLE_NS);
        for (lane = 0; lane < 8; lane = lane + 1)
            nibble[lane] = {nibble[lane][2:0], pad_data[lane] === 1'b1};
        bits = bits + 1;
        for (lane = 0; lane < 8; lane = lane + 1)
            word[4 * lane +: 4] = nibble[lane];
        if (phase < 0) begin
            if (word[31:16] == 16'hC33C) begin
                phase = bits % 4;
                frame[0] = word;
                word_index = 1;
            end
        end else if (bits % 4 == phase) begin
            frame[word_index] = word;
            word_index = word_index + 1;
            if (word_index == 20) begin
                word_index = 0;
                check_frame;
            end
        end
    end

    // The clock pin stops while tx is in reset, which ends any frame in progress
    real last_edge = -1.0;

    always @(posedge pad_clock or negedge pad_clock) begin
        if (last_edge >= 0.0 && $realtime - last_edge > 4.0 * SAMPLE_NS && phase >= 0 && word_index != 0) begin
            cut_frames = cut_frames + 1;
            cut_this_reset = cut_this_reset + 1;
            if (!break_allowed)
                fail("frame cut outside a tx reset");
            phase = -1;
        end
        last_edge = $realtime;
    end

    // SWEEP
    // Each reset begins half a ns later than the one before, counted from the
    // SCLK edge that ends position 0 of the frame after a cell frame, until a
    // whole frame time is covered. The CRC of the cell frame is loaded into
    // line_word 13.3 ns after that edge and its last bit leaves the pins
    // 28.2 ns after it.
    integer r;
    integer worst_cuts = 0;
    integer plusarg;

    initial begin
        $timeformat(-9, 2, " ns", 12);
        if ($value$plusargs("resets=%d", plusarg))
            resets_wanted = plusarg;
        if ($value$plusargs("step_ps=%d", plusarg))
            step_ns = plusarg / 1000.0;
        #200;
        core_reset_in = 1'b0;
        #300;
        tx_reset_in = 1'b0;
        wait (line_up);
        #2000;

        for (r = 0; r < resets_wanted; r = r + 1) begin
            offset = step_ns * r;
            while (offset >= FRAME_NS)
                offset = offset - FRAME_NS;
            @(posedge tx_sclk);
            while (!(framer.position == 5'd0 && framer.frame_cell))
                @(posedge tx_sclk);
            #(offset);
            break_allowed = 1'b1;
            reset_done = 1'b0;
            cut_this_reset = 0;
            tx_reset_in = 1'b1;
            #(3.0 * ECLK_PERIOD);
            tx_reset_in = 1'b0;
            @(negedge tx_rst);
            reset_done = 1'b1;
            wait (!break_allowed);
            if (cut_this_reset > worst_cuts)
                worst_cuts = cut_this_reset;
            #(2.0 * FRAME_NS);
        end

        // Drain
        @(posedge core_clk);
        force can_accept_cell = 1'b0;
        #(4.0 * SLOTS * FRAME_NS);
        release can_accept_cell;

        $display("%0d tx resets from 0 to %0.2f ns into a frame, %0d cells accepted, %0d cell frames, %0d cut frames, at most %0d per reset",
                 resets_wanted, step_ns * (resets_wanted - 1), accepted, cell_frames, cut_frames, worst_cuts);
        if (next_expected != accepted)
            fail("cells missing at the end");
        if (worst_cuts > 1)
            fail("more than one frame cut by a tx reset");
        if (cut_frames == 0)
            fail("no frame was cut");
        if (errors == 0)
            $display("PASS tb_pins");
        else
            $display("FAIL tb_pins: %0d errors", errors);
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL tb_pins: time-out");
        $finish;
    end

endmodule

`default_nettype wire
