`timescale 1ns / 1ps
module tb_plane_fifo_overlap;

    // CLOCKS AND RESETS
    reg wclk = 1'b0;
    reg clk = 1'b0;
    reg wrst = 1'b0;
    reg rst = 1'b0;

    always #3.333 wclk = ~wclk;
    always #5.556 clk = ~clk;

    // DEVICE
    wire         wr_ready, wr_hold;
    reg          wr_en = 1'b0;
    reg  [3:0]   wr_word = 4'd0;
    reg  [71:0]  wr_data = 72'd0;
    reg          wr_commit = 1'b0;
    wire         cell_valid;
    wire [647:0] cell_data;
    reg          cell_taken = 1'b0;
    wire [71:0]  write_word;
    wire         cells_discarded_event, rx_in_reset, rx_locked, rx_heartbeat;
    wire [95:0]  rx_status;

    plane_fifo fifo (
        .wclk(wclk), .wrst(wrst), .wr_ready(wr_ready), .wr_hold(wr_hold), .wr_en(wr_en), .wr_word(wr_word),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_locked(1'b1), .wr_heartbeat(1'b0), .wr_status(96'd0),
        .clk(clk), .rst(rst), .status_rst(rst), .cell_valid(cell_valid), .header_valid(), .cell_data(cell_data), .cell_taken(cell_taken),
        .write_word(write_word), .cells_discarded_event(cells_discarded_event), .rx_in_reset(rx_in_reset),
        .rx_locked(rx_locked), .rx_heartbeat(rx_heartbeat), .rx_status(rx_status)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
            if (errors == 20) begin
                $display("FAIL tb_plane_fifo_overlap: stopped after 20 errors");
                $finish;
            end
        end
    endtask

    // Word k of cell n carries n and k, so a cell assembled from two cells or
    // shifted by a word is seen at once.
    function [71:0] stored_word;
        input [31:0] number;
        input [3:0]  word;
        stored_word = {4'hA, word, number, ~number};
    endfunction

    // WRITER
    // Frames of 40 rx cycles as the receiver makes them: the FIFO is asked at
    // word 4, the nine words follow every fourth cycle, and the commit comes
    // at the frame end only when the FIFO held nothing back in between.
    integer frame_slot = 0;
    integer next_cell = 0;
    integer writing_cell = 0;
    reg     accepted = 1'b0;
    reg     hold_seen = 1'b0;
    integer committed = 0;
    integer writes_refused = 0;

    always @(posedge wclk) begin
        wr_en <= 1'b0;
        wr_commit <= 1'b0;
        frame_slot <= frame_slot == 39 ? 0 : frame_slot + 1;

        if (wrst) begin
            accepted <= 1'b0;
        end else begin
            if (frame_slot == 4) begin
                accepted <= wr_ready;
                hold_seen <= 1'b0;
                writing_cell <= next_cell;
                if (!wr_ready)
                    writes_refused = writes_refused + 1;
            end else if (accepted && wr_hold) begin
                hold_seen <= 1'b1;
            end
            if (accepted && frame_slot >= 6 && frame_slot <= 38 && (frame_slot - 6) % 4 == 0) begin
                wr_en <= 1'b1;
                wr_word <= (frame_slot - 6) / 4;
                wr_data <= stored_word(writing_cell, (frame_slot - 6) / 4);
            end
            if (frame_slot == 39 && accepted) begin
                if (!hold_seen && !wr_hold) begin
                    wr_commit <= 1'b1;
                    committed = committed + 1;
                end
                next_cell <= next_cell + 1;
            end
        end
    end

    // No transfer is accepted while the rx side is in reset
    always @(posedge wclk)
        if (wrst && wr_ready)
            fail("FIFO ready while its rx side is in reset");

    // READER
    // Takes a waiting cell after 0 to 3 cycles and checks it, then its nine
    // words on the write bus two cycles after the take.
    integer last_cell = -1;
    integer delivered = 0;
    integer discarded = 0;
    integer lost = 0;
    reg     reset_since_last = 1'b0;
    reg     rst_seen = 1'b0;
    integer wait_cycles = 0;
    reg [647:0] taken_data;
    integer out_index = -1;
    integer k;
    reg [31:0] cell_number;

    always @(posedge clk) begin
        cell_taken <= 1'b0;
        if (cells_discarded_event)
            discarded = discarded + 1;

        // cell_valid falls on the first reset edge, so it must be low from the next
        if (rst_seen && cell_valid)
            fail("cell offered to core while core is in reset");
        rst_seen <= rst;

        if (cell_valid && !cell_taken && !rst) begin
            if (wait_cycles == 0) begin
                cell_taken <= 1'b1;
                taken_data = cell_data;
                cell_number = cell_data[63:32];
                for (k = 0; k < 9; k = k + 1)
                    if (cell_data[72 * k +: 72] !== stored_word(cell_number, k))
                        fail("cell assembled from words of different cells or slots");
                if ($signed(cell_number) <= last_cell)
                    fail("cell delivered twice or out of order");
                else if (cell_number != last_cell + 1) begin
                    if (!reset_since_last)
                        fail("cell lost with no reset since the last delivery");
                    lost = lost + cell_number - last_cell - 1;
                end
                last_cell = cell_number;
                delivered = delivered + 1;
                reset_since_last = wrst || rst || rx_in_reset;
                wait_cycles = $urandom % 4;
            end else begin
                wait_cycles = wait_cycles - 1;
            end
        end

        // write-out: word k of a cell taken in cycle t leaves in t + 2 + k
        if (rst)
            out_index <= -1;
        else if (cell_taken)
            out_index <= 0;
        else if (out_index >= 0 && out_index < 10)
            out_index <= out_index + 1;
        if (out_index >= 1 && out_index <= 9 && write_word !== taken_data[72 * (out_index - 1) +: 72])
            fail("write bus word differs from the taken cell");
        if (out_index == 9 && !cell_taken)
            out_index <= -1;
    end

    // A loss is allowed only across a reset or a handshake still running
    always @(posedge wrst or posedge rst)
        reset_since_last = 1'b1;

    always @(posedge clk)
        if (rx_in_reset)
            reset_since_last = 1'b1;

    // SCENARIO
    // An rx reset and then a core reset, or the other way round, with the
    // second starting 0 to 63 core cycles after the first ends, so the second
    // request meets every state of the first one's handshake.
    integer gap, order, start_count;
    integer gaps = 64;

    // Resets change 1 ns after a clock edge, as from their synchronizers
    task rx_reset;
        begin
            @(posedge wclk) #1 wrst = 1'b1;
            repeat (6) @(posedge wclk);
            #1 wrst = 1'b0;
        end
    endtask

    task core_reset;
        begin
            @(posedge clk) #1 rst = 1'b1;
            repeat (4) @(posedge clk);
            #1 rst = 1'b0;
        end
    endtask

    task traffic_until_delivered;
        input integer count;
        input integer limit;
        begin
            start_count = delivered;
            repeat (limit) @(posedge clk);
            if (delivered - start_count < count)
                fail("traffic did not resume after the resets");
        end
    endtask

    // Both resets rise after time zero, so the asynchronous assertion sees an edge
    initial begin
        if ($value$plusargs("gaps=%d", gaps))
            ;
        #1 wrst = 1'b1;
        rst = 1'b1;
        repeat (8) @(posedge wclk);
        #1 wrst = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        traffic_until_delivered(20, 1500);

        for (order = 0; order < 2; order = order + 1)
            for (gap = 0; gap < gaps; gap = gap + 1) begin
                repeat ($urandom % 40) @(posedge clk);
                if (order == 0) begin
                    rx_reset;
                    repeat (gap) @(posedge clk);
                    core_reset;
                end else begin
                    core_reset;
                    repeat (gap) @(posedge clk);
                    rx_reset;
                end
                traffic_until_delivered(3, 600);
                if (rx_in_reset)
                    fail("core still sees the rx side in reset after both handshakes");
            end

        $display("INFO tb_plane_fifo_overlap: %0d trials, %0d cells committed, %0d delivered, %0d lost in resets, %0d discarded, %0d frames refused",
                 2 * gaps, committed, delivered, lost, discarded, writes_refused);
        if (delivered < 500)
            fail("too few cells delivered");
        if (errors == 0)
            $display("PASS tb_plane_fifo_overlap");
        else
            $display("FAIL tb_plane_fifo_overlap: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_plane_fifo_overlap: time-out");
        $finish;
    end

endmodule
