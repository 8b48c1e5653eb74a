// Cells with planted bit errors read through cell_read from a model of the six banks.
`timescale 1ns / 1ps
`default_nettype none

module tb_cell_read;

    localparam integer BANKS = 6;
    localparam integer CELL = 648;

    reg  [CELL-1:0] stored_cell [0:4095];     // as the block RAMs hold it, errors included

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // DESIGN
    wire [BANKS-1:0]    bank_read_enable;
    wire [8:0]          bank_read_address;
    reg  [72*BANKS-1:0] bank_read_word;

    reg         start;
    reg  [11:0] pointer;
    wire        busy;
    wire        word_valid;
    wire [63:0] word_data;
    wire        word_last;
    wire        cell_uncorrectable;
    wire [5:0]  corrected_event;
    wire [5:0]  uncorrectable_event;
    wire [11:0] last_corrected_pointer;
    wire [3:0]  last_corrected_word;
    wire [11:0] last_uncorrectable_pointer;
    wire [3:0]  last_uncorrectable_word;

    cell_read dut (
        .clk(clk), .rst(rst),
        .start(start), .pointer(pointer), .busy(busy),
        .bank_read_enable(bank_read_enable),
        .bank_read_address(bank_read_address),
        .bank_read_word(bank_read_word),
        .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .cell_uncorrectable(cell_uncorrectable),
        .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event),
        .last_corrected_pointer(last_corrected_pointer), .last_corrected_word(last_corrected_word),
        .last_uncorrectable_pointer(last_uncorrectable_pointer),
        .last_uncorrectable_word(last_uncorrectable_word)
    );

    // CELL ENCODING
    reg  [575:0] payload;
    wire [647:0] encoded;

    genvar w;
    generate
        for (w = 0; w < 9; w = w + 1) begin : encode
            hsiao_encode word_encoder (.data(payload[64*w +: 64]), .word(encoded[72*w +: 72]));
        end
    endgenerate

    // STORED CELLS
    // Errors are planted in the stored copy, as an upset in the block RAM
    // would leave them, so the RTL carries no injection hook.
    localparam [1:0] CLEAN = 2'd0, SINGLE = 2'd1, DOUBLE = 2'd2;

    reg [575:0] stored_payload [0:4095];
    reg [17:0]  stored_errors [0:4095];       // two bits a word

    integer errors, cells_read, words_read, single_words, double_words;
    integer corrected_count [0:BANKS-1];
    integer uncorrectable_count [0:BANKS-1];
    integer expected_corrected [0:BANKS-1];
    integer expected_uncorrectable [0:BANKS-1];
    integer index, k, seed;

    function integer pick;
        input integer range;
        begin
            pick = ($random(seed) & 32'h7fffffff) % range;
        end
    endfunction

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("%0t: %0s", $time, message);
            if (errors == 10) begin
                $display("FAIL: stopped after 10 errors");
                $fatal(1);
            end
        end
    endtask

    // Store one cell with the errors of 'plan' at bank and address.
    task write_cell;
        input integer bank_number;
        input integer address;
        input [17:0] plan;
        integer word, first, second;
        reg [647:0] damaged;
        begin
            payload = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                       $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                       $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            #1;
            damaged = encoded;
            for (word = 0; word < 9; word = word + 1) begin
                first = pick(72);
                second = (first + 1 + pick(71)) % 72;
                if (plan[2*word +: 2] != CLEAN) damaged[72*word + first] = ~damaged[72*word + first];
                if (plan[2*word +: 2] == DOUBLE) damaged[72*word + second] = ~damaged[72*word + second];
            end
            stored_payload[512*bank_number + address] = payload;
            stored_errors[512*bank_number + address] = plan;
            stored_cell[512*bank_number + address] = damaged;
        end
    endtask

    function [17:0] error_plan;
        input integer kind;
        integer word;
        begin
            error_plan = 0;
            case (kind)
                0: ;
                1: error_plan[2*pick(9) +: 2] = SINGLE;
                2: for (word = 0; word < 9; word = word + 1)
                       if (pick(3) == 0) error_plan[2*word +: 2] = SINGLE;
                3: error_plan[2*pick(9) +: 2] = DOUBLE;
                default: begin
                    for (word = 0; word < 9; word = word + 1)
                        error_plan[2*word +: 2] = pick(3) == 0 ? SINGLE : CLEAN;
                    error_plan[2*pick(9) +: 2] = DOUBLE;
                end
            endcase
        end
    endfunction

    // BANK MODEL
    // A bank whose read_enable is high in d + 1 gives word k of the cell in
    // d + 4 + k and zero in every other cycle. A reset drops the reads in flight.
    reg [71:0] bank_due [0:BANKS-1][0:15];
    integer    bank_cycle;
    integer    read_enables, bad_enables;
    reg        enable_expected;
    integer    enable_due_cycle;
    reg [11:0] enable_due_pointer;
    integer    slot_index, word_slot;

    initial begin
        bank_cycle = 0;
        read_enables = 0;
        bad_enables = 0;
        enable_expected = 1'b0;
        for (slot_index = 0; slot_index < BANKS; slot_index = slot_index + 1)
            for (word_slot = 0; word_slot < 16; word_slot = word_slot + 1)
                bank_due[slot_index][word_slot] = 72'd0;
        bank_read_word = 0;
    end

    always @(posedge clk) begin
        // the enable must be one-hot, in d + 1 and with the pointer's address
        if (!rst) begin
            if (enable_expected && bank_cycle == enable_due_cycle) begin
                enable_expected = 1'b0;
                if (bank_read_enable !== 6'd1 << enable_due_pointer[11:9] ||
                    bank_read_address !== enable_due_pointer[8:0])
                    fail("bank read enable or address wrong in d + 1");
            end else if (bank_read_enable !== 6'd0) begin
                fail("bank read enable outside d + 1");
            end
        end
        if (start && !busy) begin
            enable_expected = 1'b1;
            enable_due_cycle = bank_cycle + 1;
            enable_due_pointer = pointer;
        end

        for (slot_index = 0; slot_index < BANKS; slot_index = slot_index + 1)
            if (bank_read_enable[slot_index] && !rst) begin
                read_enables = read_enables + 1;
                for (word_slot = 0; word_slot < 9; word_slot = word_slot + 1)
                    bank_due[slot_index][(bank_cycle + 3 + word_slot) % 16] =
                        stored_cell[512 * slot_index + bank_read_address][72 * word_slot +: 72];
            end
        if (rst)
            for (slot_index = 0; slot_index < BANKS; slot_index = slot_index + 1)
                for (word_slot = 0; word_slot < 16; word_slot = word_slot + 1)
                    bank_due[slot_index][word_slot] = 72'd0;

        bank_cycle = bank_cycle + 1;
        for (slot_index = 0; slot_index < BANKS; slot_index = slot_index + 1) begin
            bank_read_word[72 * slot_index +: 72] <= bank_due[slot_index][bank_cycle % 16];
            bank_due[slot_index][bank_cycle % 16] = 72'd0;
        end
    end

    // START SPACING
    // A start closes the port for exactly the eight cycles after it.
    integer since_start = 100;

    always @(posedge clk) begin
        if (!rst) begin
            if (since_start >= 1 && since_start <= 8 && !busy)
                fail("busy low within eight cycles of a start");
            if (since_start >= 9 && busy)
                fail("busy high nine cycles or more after a start");
        end
        if (rst)
            since_start = 100;
        else if (start && !busy)
            since_start = 1;
        else
            since_start = since_start + 1;
    end

    // OUTPUT CHECKER
    // Reads leave in start order. The first word of a cell is due seven cycles
    // after its start.
    reg [11:0] queue_pointer [0:63];
    integer    queue_due [0:63];
    integer    queue_head, queue_tail, cycle, word_number;
    reg        cell_has_double;
    reg [11:0] current;
    reg [17:0] plan;
    reg [5:0]  bank_bit;

    reg rst_seen = 1'b0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        rst_seen <= rst;
        if (rst) begin
            queue_head = queue_tail;
            word_number = 0;
            if (rst_seen && (word_valid || corrected_event != 0 || uncorrectable_event != 0))
                fail("output active after the first reset edge");
        end else begin
            for (k = 0; k < BANKS; k = k + 1) begin
                corrected_count[k] = corrected_count[k] + corrected_event[k];
                uncorrectable_count[k] = uncorrectable_count[k] + uncorrectable_event[k];
            end

            if (word_valid) begin
                if (queue_head == queue_tail) begin
                    fail("word with no read outstanding");
                end else begin
                    current = queue_pointer[queue_head % 64];
                    plan = stored_errors[current];
                    bank_bit = 6'd1 << current[11:9];
                    if (word_number == 0 && cycle != queue_due[queue_head % 64])
                        fail("first word not seven cycles after start");
                    if (plan[2*word_number +: 2] != DOUBLE &&
                        word_data !== stored_payload[current][64*word_number +: 64])
                        fail("word data differs");
                    if (corrected_event !== (plan[2*word_number +: 2] == SINGLE ? bank_bit : 6'd0))
                        fail("corrected event wrong");
                    if (uncorrectable_event !== (plan[2*word_number +: 2] == DOUBLE ? bank_bit : 6'd0))
                        fail("uncorrectable event wrong");
                    if (plan[2*word_number +: 2] == SINGLE &&
                        (last_corrected_pointer !== current || last_corrected_word !== word_number))
                        fail("last corrected address wrong");
                    if (plan[2*word_number +: 2] == DOUBLE &&
                        (last_uncorrectable_pointer !== current || last_uncorrectable_word !== word_number))
                        fail("last uncorrectable address wrong");
                    if (word_last !== (word_number == 8))
                        fail("word_last misplaced");
                    cell_has_double = 0;
                    for (k = 0; k < 9; k = k + 1)
                        if (plan[2*k +: 2] == DOUBLE) cell_has_double = 1;
                    if (cell_uncorrectable !== (word_number == 8 && cell_has_double))
                        fail("cell_uncorrectable wrong");
                    if (plan[2*word_number +: 2] == SINGLE) single_words = single_words + 1;
                    if (plan[2*word_number +: 2] == DOUBLE) double_words = double_words + 1;
                    words_read = words_read + 1;
                    if (word_number == 8) begin
                        word_number = 0;
                        queue_head = queue_head + 1;
                        cells_read = cells_read + 1;
                    end else begin
                        word_number = word_number + 1;
                    end
                end
            end else if (corrected_event != 6'd0 || uncorrectable_event != 6'd0 || word_last || cell_uncorrectable) begin
                fail("event or last flag without a word");
            end else if (word_number != 0) begin
                fail("gap inside a cell");
            end else if (queue_head != queue_tail && cycle > queue_due[queue_head % 64]) begin
                fail("read overdue");
            end

            if (start && !busy) begin
                queue_pointer[queue_tail % 64] = pointer;
                queue_due[queue_tail % 64] = cycle + 7;
                queue_tail = queue_tail + 1;
                for (k = 0; k < 9; k = k + 1) begin
                    if (stored_errors[pointer][2*k +: 2] == SINGLE)
                        expected_corrected[pointer[11:9]] = expected_corrected[pointer[11:9]] + 1;
                    if (stored_errors[pointer][2*k +: 2] == DOUBLE)
                        expected_uncorrectable[pointer[11:9]] = expected_uncorrectable[pointer[11:9]] + 1;
                end
            end
        end
    end

    // READ DRIVER
    task read_cell;
        input [11:0] target;
        input integer gap;
        begin
            @(negedge clk);
            while (busy) @(negedge clk);
            repeat (gap) @(negedge clk);
            start = 1'b1;
            pointer = target;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    // Start pressed on every cycle while busy, with a pointer that must not be read.
    task read_cell_pushing;
        input [11:0] target;
        begin
            @(negedge clk);
            while (busy) begin
                start = 1'b1;
                pointer = 12'hfff;
                @(negedge clk);
            end
            start = 1'b1;
            pointer = target;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    reg [11:0] written [0:63];
    integer round, count, kind, bank_number, address, entry;

    // ERROR FLAGS OF EVERY SYNDROME
    // Most syndromes need three or more bit errors, which the cells below
    // never hold, so the flags of the reader are compared with those of the
    // generated correction for all 256.
    reg  [7:0]  flag_syndrome;
    wire [63:0] flag_data;
    wire        flag_corrected, flag_uncorrectable;
    integer     flag_errors;

    hsiao_correct flag_reference (
        .data_in(64'd0), .syndrome(flag_syndrome),
        .data(flag_data), .corrected(flag_corrected), .uncorrectable(flag_uncorrectable)
    );

    task check_flags;
        begin
            flag_errors = 0;
            for (index = 0; index < 256; index = index + 1) begin
                flag_syndrome = index[7:0];
                #1;
                if (dut.syndrome_flags(flag_syndrome) !== {flag_uncorrectable, flag_corrected}) begin
                    flag_errors = flag_errors + 1;
                    if (flag_errors <= 4)
                        $display("ERROR syndrome %h: reader flags wrong", flag_syndrome);
                end
            end
            $display("tb_cell_read: flags of 256 syndromes compared, %0d wrong", flag_errors);
            errors = errors + flag_errors;
        end
    endtask

    initial begin
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
        errors = 0;
        cells_read = 0;
        words_read = 0;
        single_words = 0;
        double_words = 0;
        cycle = 0;
        queue_head = 0;
        queue_tail = 0;
        word_number = 0;
        start = 0;
        pointer = 0;
        for (index = 0; index < 4096; index = index + 1) begin
            stored_errors[index] = 0;
            stored_cell[index] = 0;
        end
        for (k = 0; k < BANKS; k = k + 1) begin
            corrected_count[k] = 0;
            uncorrectable_count[k] = 0;
            expected_corrected[k] = 0;
            expected_uncorrectable[k] = 0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (round = 0; round < 40; round = round + 1) begin
            // The bank model takes a cell's words at its read enable, and the
            // checker reads the stored copy as they leave, so no cell may be
            // rewritten before every read has left.
            while (queue_head != queue_tail) @(negedge clk);

            for (count = 0; count < 48; count = count + 1) begin
                bank_number = pick(BANKS);
                address = pick(512);
                kind = pick(10);
                for (entry = queue_head; entry < queue_tail; entry = entry + 1)
                    if (queue_pointer[entry % 64] == 512*bank_number + address)
                        fail("bench rewrote a cell while it was being read");
                write_cell(bank_number, address, error_plan(kind < 6 ? 0 : kind - 5));
                written[count] = 512 * bank_number + address;
            end
            for (count = 0; count < 48; count = count + 1) begin
                if (round % 4 == 3)
                    read_cell_pushing(written[pick(48)]);
                else
                    read_cell(written[pick(48)], round % 2 == 0 ? 0 : pick(4));
            end
        end

        // bank totals over every read that ran to its end
        repeat (20) @(negedge clk);
        for (k = 0; k < BANKS; k = k + 1)
            if (corrected_count[k] != expected_corrected[k] ||
                uncorrectable_count[k] != expected_uncorrectable[k] ||
                corrected_count[k] == 0 || uncorrectable_count[k] == 0)
                fail("bank event totals wrong or empty");

        // reset in the middle of a cell, then a read in the first cycle after it
        read_cell(written[0], 0);
        repeat (7) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        start = 1'b1;
        pointer = written[1];
        @(negedge clk);
        start = 1'b0;
        repeat (30) @(negedge clk);

        check_flags;

        $display("tb_cell_read: %0d cells, %0d words, %0d corrected, %0d uncorrectable, %0d errors",
                 cells_read, words_read, single_words, double_words, errors);
        if (errors != 0 || cells_read < 1000 || queue_head != queue_tail) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
