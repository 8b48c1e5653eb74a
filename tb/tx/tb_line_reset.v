`timescale 1ns / 1fs
// Line FIFO, framer and serializers at full rate, with a tx reset at every phase of the line frame.
`default_nettype none

module tb_line_reset;

    `include "cell_format.vh"

    localparam integer READ_LATENCY = 5;       // core cycles from start to the first word
    localparam integer LINE_GAP = 8;
    localparam real    CORE_PERIOD = 1000.0 / 90.0;
    localparam real    ECLK_PERIOD = 1000.0 / 300.0;
    localparam real    DRIFT_PPM = 100.0;
    localparam real    DRIFT_CYCLE = 20000.0;
    localparam integer PHASES = 20;            // tx cycles in a line frame
    localparam integer PASSES = 4;             // each at another quarter of the cycle
    localparam real    HOLD_MIN = 200.0;
    localparam real    HOLD_MAX = 600.0;

    // CLOCKS
    // The line edge clock sweeps between -100 ppm and +100 ppm against core,
    // and SCLK is divided from it as in the device.
    reg  core_clk = 1'b0;
    reg  eclk = 1'b0;
    wire sclk;
    real eclk_ppm;
    real drift_phase;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    always begin
        drift_phase = $realtime / DRIFT_CYCLE - $floor($realtime / DRIFT_CYCLE);
        eclk_ppm = DRIFT_PPM * (drift_phase < 0.5 ? 4.0 * drift_phase - 1.0 : 3.0 - 4.0 * drift_phase);
        #(ECLK_PERIOD * (1.0 + eclk_ppm * 1.0e-6) / 2.0) eclk = ~eclk;
    end

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    // RESETS
    reg  core_reset_in = 1'b1;
    reg  tx_reset_in = 1'b1;
    wire core_rst, tx_rst;

    reset_sync core_reset (.clk(core_clk), .reset_in(core_reset_in), .rst(core_rst));
    reset_sync tx_reset (.clk(sclk), .reset_in(tx_reset_in), .rst(tx_rst));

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
    wire [7:0]  line_data;
    wire        line_clk;

    line_fifo fifo (
        .core_clk(core_clk), .core_rst(core_rst),
        .cell_start(cell_start), .can_accept_cell(can_accept_cell),
        .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .cell_uncorrectable(1'b0),
        .tx_clk(sclk), .tx_rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running)
    );

    line_tx framer (
        .clk(sclk), .rst(tx_rst),
        .cell_available(cell_available), .head_uncorrectable(head_uncorrectable),
        .take(take), .read_word(read_word), .read_data(read_data),
        .release_cell(release_cell), .running(running),
        .line_word(line_word), .line_up(line_up)
    );

    line_tx_io front_end (
        .eclk(eclk), .sclk(sclk), .rst(tx_rst), .word(line_word),
        .pad_data(line_data), .pad_clock(line_clk)
    );

    line_rx receiver (.data_pad(line_data), .clock_pad(line_clk));

    // CORE SIDE SOURCE
    // Departures as from the class queues: decided on can_accept_cell, the
    // start a cycle later, nine words from READ_LATENCY cycles after it, and
    // no decision in the LINE_GAP cycles that follow. Cell n carries serial n
    // in a lossless class.
    integer errors = 0;
    integer written = 0;
    integer cycle = 0;
    integer plan_cell [0:31];
    integer plan_word [0:31];
    integer line_wait = 0;
    reg     stopped = 1'b0;
    reg     decide;
    integer k;

    initial
        for (k = 0; k < 32; k = k + 1)
            plan_cell[k] = -1;

    function automatic [63:0] header_of;
        input integer serial;
        header_of = make_header(serial % 32, 4 + serial % 4, serial / 32, serial);
    endfunction

    function automatic [63:0] stored_word;
        input integer serial;
        input integer index;
        stored_word = index == 0 ? header_of(serial) : payload_word(header_of(serial), index - 1);
    endfunction

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (core_rst) begin
            cell_start <= 1'b0;
            word_valid <= 1'b0;
            word_last <= 1'b0;
            line_wait = 0;
        end else begin
            if (cell_start) begin
                for (k = 0; k < 9; k = k + 1) begin
                    if (plan_cell[(cycle + READ_LATENCY + k) % 32] != -1) begin
                        $display("ERROR %0t: departure reads overlap", $time);
                        errors = errors + 1;
                    end
                    plan_cell[(cycle + READ_LATENCY + k) % 32] = written;
                    plan_word[(cycle + READ_LATENCY + k) % 32] = k;
                end
                written = written + 1;
            end

            decide = !stopped && can_accept_cell && line_wait == 0;
            cell_start <= decide;
            line_wait = decide ? LINE_GAP : (line_wait > 0 ? line_wait - 1 : 0);

            word_valid <= plan_cell[cycle % 32] != -1;
            word_last <= plan_cell[cycle % 32] != -1 && plan_word[cycle % 32] == 8;
            if (plan_cell[cycle % 32] != -1)
                word_data <= stored_word(plan_cell[cycle % 32], plan_word[cycle % 32]);
            plan_cell[cycle % 32] = -1;
        end
    end

    // LINE CELLS
    // The pin receiver hands over every frame with a good sync word and CRC.
    // Cells must arrive in serial order, each exactly once: a frame cut at
    // the pins is allowed, but its cell must follow whole after the reset, and
    // a frame that reached the pins whole must not be sent again.
    integer received = 0;
    integer next_serial = 0;
    integer lost = 0;
    integer repeated = 0;
    integer serial;

    task automatic line_cell;
        input [7:0]   kind;
        input [63:0]  header;
        input [511:0] payload;
        begin
            serial = header[30:0];
            received = received + 1;
            if (kind != 8'h01 || header != header_of(serial) || payload != payload_of(header)) begin
                $display("ERROR %0t: cell %0d arrived with type %02x or a changed header or payload", $time,
                         serial, kind);
                errors = errors + 1;
            end
            if (serial < next_serial) begin
                $display("ERROR %0t: cell %0d sent whole a second time, after cell %0d", $time, serial,
                         next_serial - 1);
                errors = errors + 1;
                repeated = repeated + 1;
            end else begin
                if (serial > next_serial) begin
                    $display("ERROR %0t: cells %0d to %0d never reached the line, cell %0d followed",
                             $time, next_serial, serial - 1, serial);
                    errors = errors + 1;
                    lost = lost + serial - next_serial;
                end
                next_serial = serial + 1;
            end
        end
    endtask

    // FRAME PHASE
    // Tx cycles since word 0 of the current frame left the framer. Frames
    // follow each other without a gap, so only the first sync word after a
    // reset is looked for, and a payload word never restarts the count.
    integer phase = -1;

    always @(posedge sclk)
        if (tx_rst)
            phase = -1;
        else if (phase >= 0)
            phase = (phase + 1) % PHASES;
        else if (line_word[31:16] == 16'hC33C)
            phase = 0;

    // SWEEP
    integer pass, aim, resets;
    real    hold, offset;
    integer seed = 5;

    task automatic wait_sclk;
        input integer count;
        repeat (count) @(posedge sclk);
    endtask

    task automatic wait_frames;
        input integer count;
        integer target;
        begin
            target = receiver.frames + count;
            while (receiver.frames < target)
                wait_sclk(1);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        receiver.allow_break(1.0e12);
        #200 core_reset_in = 1'b0;
        #300 tx_reset_in = 1'b0;
        wait (line_up);
        wait_frames(2);
        receiver.allow_break($realtime);
        wait_frames(40);
        if (received == 0) begin
            $display("ERROR: no cell on the line after power-up");
            errors = errors + 1;
        end

        // Every phase of the frame, each pass at another point of the cycle.
        // The phase is read between edges, where it is settled.
        resets = 0;
        for (pass = 0; pass < PASSES; pass = pass + 1)
            for (aim = 0; aim < PHASES; aim = aim + 1) begin
                @(negedge sclk);
                while (phase != aim)
                    @(negedge sclk);
                @(posedge sclk);
                offset = (pass + 0.5) / PASSES * 2.0 * ECLK_PERIOD;
                hold = HOLD_MIN + (HOLD_MAX - HOLD_MIN) * (($urandom(seed) % 1000) / 999.0);
                #(offset);
                if (written - next_serial < 2) begin
                    $display("ERROR %0t: line FIFO nearly empty at the tx reset of phase %0d", $time, aim);
                    errors = errors + 1;
                end
                receiver.allow_break($realtime + hold + 1000.0);
                tx_reset_in = 1'b1;
                #(hold);
                tx_reset_in = 1'b0;
                resets = resets + 1;
                @(negedge tx_rst);
                wait_frames(6);
                $display("tb_line_reset: tx reset %0d at phase %0d + %0.2f ns, held %0.1f ns, %0d cells received, %0d lost, %0d sent twice",
                         resets, aim, offset, hold, received, lost, repeated);
            end

        // Drain
        stopped = 1'b1;
        wait_frames(20);
        $display("tb_line_reset: %0d tx resets over %0d phases, %0d cells written, %0d received, %0d lost, %0d sent twice",
                 resets, PHASES, written, received, lost, repeated);
        $display("tb_line_reset: %0d good line frames at the pins, %0d pin receiver errors", receiver.frames,
                 receiver.errors);
        if (next_serial != written) begin
            $display("ERROR: %0d cells written, the line ended at cell %0d", written, next_serial - 1);
            errors = errors + 1;
        end
        errors = errors + receiver.errors;
        if (errors == 0)
            $display("PASS tb_line_reset");
        else
            $display("FAIL tb_line_reset: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_line_reset: time-out");
        $finish;
    end

endmodule

`default_nettype wire
