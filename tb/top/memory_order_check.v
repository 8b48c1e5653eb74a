`timescale 1ns / 1ps
// Write and read order on every column of the six cell memory banks inside fic_top.
module memory_order_check;

`ifndef MEMORY_PATH
`define MEMORY_PATH tb_fic_top.dut.core
`endif

    localparam integer BANKS = 6;
    localparam integer COLUMNS = 9;

    // PINS
    // The bank ports and the port A and port B pins of both blocks of every column
    wire                   clk = `MEMORY_PATH.core_clk;
    wire [BANKS-1:0]       bank_reset;
    wire [BANKS-1:0]       bank_write;
    wire [9*BANKS-1:0]     bank_write_address;
    wire [BANKS-1:0]       bank_read;
    wire [9*BANKS-1:0]     bank_read_address;
    wire [BANKS*COLUMNS-1:0]   column_write, column_write_high;
    wire [9*BANKS*COLUMNS-1:0] column_write_address, column_write_address_high;
    wire [BANKS*COLUMNS-1:0]   column_read, column_read_high;
    wire [9*BANKS*COLUMNS-1:0] column_read_address, column_read_address_high;

    genvar b, k;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            assign bank_reset[b] = `MEMORY_PATH.memory[b].cells.rst;
            assign bank_write[b] = `MEMORY_PATH.memory[b].cells.write_valid;
            assign bank_write_address[9*b +: 9] = `MEMORY_PATH.memory[b].cells.write_address;
            assign bank_read[b] = `MEMORY_PATH.memory[b].cells.read_enable;
            assign bank_read_address[9*b +: 9] = `MEMORY_PATH.memory[b].cells.read_address;

            for (k = 0; k < COLUMNS; k = k + 1) begin : column
                localparam integer C = COLUMNS * b + k;

                assign column_write[C] = `MEMORY_PATH.memory[b].cells.column[k].low_block.CEA;
                assign column_write_address[9*C +: 9] = {
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA13, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA12,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA11, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA10,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA9, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA8,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA7, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA6,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADA5};
                assign column_read[C] = `MEMORY_PATH.memory[b].cells.column[k].low_block.CEB;
                assign column_read_address[9*C +: 9] = {
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB13, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB12,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB11, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB10,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB9, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB8,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB7, `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB6,
                    `MEMORY_PATH.memory[b].cells.column[k].low_block.ADB5};

                assign column_write_high[C] = `MEMORY_PATH.memory[b].cells.column[k].high_block.CEA;
                assign column_write_address_high[9*C +: 9] = {
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA13, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA12,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA11, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA10,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA9, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA8,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA7, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA6,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADA5};
                assign column_read_high[C] = `MEMORY_PATH.memory[b].cells.column[k].high_block.CEB;
                assign column_read_address_high[9*C +: 9] = {
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB13, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB12,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB11, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB10,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB9, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB8,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB7, `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB6,
                    `MEMORY_PATH.memory[b].cells.column[k].high_block.ADB5};
            end
        end
    endgenerate

    // SCHEDULE
    // A bank write in cycle c (t + 2) writes column k in c + 2 + k, and a bank
    // read in c (d + 1) reads column k in c + k. Each scheduled access carries
    // the generation of its cell: the count of admissions into that pointer.
    // A reset asserts between edges, so a read issued at the edge before it
    // still reads column 0 in the first cycle of the reset. That read is
    // scheduled, and only a bank read in a later cycle of the reset is wrong.
    reg     write_due [0:BANKS*COLUMNS-1][0:15];
    integer write_due_address [0:BANKS*COLUMNS-1][0:15];
    integer write_due_generation [0:BANKS*COLUMNS-1][0:15];
    reg     read_due [0:BANKS*COLUMNS-1][0:15];
    integer read_due_address [0:BANKS*COLUMNS-1][0:15];
    integer read_due_generation [0:BANKS*COLUMNS-1][0:15];

    integer admitted [0:BANKS*512-1];               // generation of the latest admission
    integer holds [0:BANKS*COLUMNS*512-1];          // generation whose word the column holds, -1 none

    integer cycle = 0;
    integer errors = 0;
    integer writes_checked = 0;
    integer reads_checked = 0;
    integer tightest_read = 1000;                   // least d - t seen
    integer column, slot, index, address, generation, later;
    integer written_at [0:BANKS*512-1];              // cycle of the latest bank write
    reg [BANKS-1:0] reset_before = {BANKS{1'b0}};    // bank_reset at the edge before
    reg [BANKS-1:0] reset_seen = {BANKS{1'b0}};      // bank has been in reset since power-up

    initial begin
        for (column = 0; column < BANKS * COLUMNS; column = column + 1)
            for (slot = 0; slot < 16; slot = slot + 1) begin
                write_due[column][slot] = 1'b0;
                read_due[column][slot] = 1'b0;
            end
        for (index = 0; index < BANKS * 512; index = index + 1) begin
            admitted[index] = 0;
            written_at[index] = -1000;
        end
        for (index = 0; index < BANKS * COLUMNS * 512; index = index + 1)
            holds[index] = -1;
    end

    task automatic violation;
        input integer column_number;
        input integer at_address;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL memory order at %0.1f ns: bank %0d column %0d address %0d: %0s",
                         $realtime, column_number / COLUMNS, column_number % COLUMNS, at_address, text);
        end
    endtask

    integer bank_index, column_index;

    // A power-up with random register values can give accesses up to the
    // first cycle of the first reset of a bank, so a bank is judged only from
    // the cycle after that.
    always @(posedge clk) begin
        // New bank accesses go onto the columns first, since column 0 is
        // read in the cycle of the bank read.
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) if (reset_seen[bank_index]) begin
            if (bank_reset[bank_index] !== 1'b1 && bank_write[bank_index] === 1'b1) begin
                address = bank_write_address[9*bank_index +: 9];
                admitted[512 * bank_index + address] = admitted[512 * bank_index + address] + 1;
                written_at[512 * bank_index + address] = cycle;
                for (column_index = 0; column_index < COLUMNS; column_index = column_index + 1) begin
                    column = COLUMNS * bank_index + column_index;
                    slot = (cycle + 2 + column_index) % 16;
                    if (write_due[column][slot])
                        violation(column, address, "two writes due in one cycle");
                    write_due[column][slot] = 1'b1;
                    write_due_address[column][slot] = address;
                    write_due_generation[column][slot] = admitted[512 * bank_index + address];
                end
            end

            if (bank_read[bank_index] === 1'b1 && bank_reset[bank_index] === 1'b1 && reset_before[bank_index] === 1'b1) begin
                violation(COLUMNS * bank_index, bank_read_address[9*bank_index +: 9], "bank read held through a reset");
            end else if (bank_read[bank_index] === 1'b1) begin
                address = bank_read_address[9*bank_index +: 9];
                if (cycle - written_at[512 * bank_index + address] < tightest_read)
                    tightest_read = cycle - written_at[512 * bank_index + address];
                if (cycle - written_at[512 * bank_index + address] < 6)
                    violation(COLUMNS * bank_index, address, "read less than six cycles after its bank write");
                for (column_index = 0; column_index < COLUMNS; column_index = column_index + 1) begin
                    column = COLUMNS * bank_index + column_index;
                    slot = (cycle + column_index) % 16;
                    if (read_due[column][slot])
                        violation(column, address, "two reads due in one cycle");
                    read_due[column][slot] = 1'b1;
                    read_due_address[column][slot] = address;
                    read_due_generation[column][slot] = admitted[512 * bank_index + address];
                end
            end
        end

        for (column = 0; column < BANKS * COLUMNS; column = column + 1) if (reset_seen[column / COLUMNS]) begin
            bank_index = column / COLUMNS;
            column_index = column % COLUMNS;
            slot = cycle % 16;

            // both blocks of a column act together
            if (column_write[column] !== column_write_high[column] ||
                column_read[column] !== column_read_high[column] ||
                (column_write[column] && column_write_address[9*column +: 9] !== column_write_address_high[9*column +: 9]) ||
                (column_read[column] && column_read_address[9*column +: 9] !== column_read_address_high[9*column +: 9]))
                violation(column, 0, "the two blocks of the column differ");

            // no read and write of one address in one cycle
            if (column_write[column] === 1'b1 && column_read[column] === 1'b1 &&
                column_write_address[9*column +: 9] == column_read_address[9*column +: 9])
                violation(column, column_write_address[9*column +: 9], "read and written in one cycle");

            // reads of this cycle, against the cell the read was issued for
            if (column_read[column] === 1'b1) begin
                address = column_read_address[9*column +: 9];
                if (!read_due[column][slot] || read_due_address[column][slot] != address) begin
                    violation(column, address, "read that no bank read scheduled in this cycle");
                end else begin
                    reads_checked = reads_checked + 1;
                    generation = read_due_generation[column][slot];
                    if (holds[512 * column + address] != generation)
                        violation(column, address, "read before the column was written for its cell");
                end
            end else if (read_due[column][slot] && !bank_reset[bank_index]) begin
                violation(column, read_due_address[column][slot], "scheduled read missing");
            end

            // writes of this cycle, each after every read still due on the address
            if (column_write[column] === 1'b1) begin
                address = column_write_address[9*column +: 9];
                if (!write_due[column][slot] || write_due_address[column][slot] != address) begin
                    violation(column, address, "write that no bank write scheduled in this cycle");
                end else begin
                    writes_checked = writes_checked + 1;
                    for (later = 1; later < 16; later = later + 1)
                        if (read_due[column][(cycle + later) % 16] &&
                            read_due_address[column][(cycle + later) % 16] == address &&
                            read_due_generation[column][(cycle + later) % 16] != write_due_generation[column][slot])
                            violation(column, address, "written before the read of the cell before it");
                    holds[512 * column + address] = write_due_generation[column][slot];
                end
            end else if (write_due[column][slot] && !bank_reset[bank_index]) begin
                violation(column, write_due_address[column][slot], "scheduled write missing");
            end

            write_due[column][slot] = 1'b0;
            read_due[column][slot] = 1'b0;
        end

        // a reset clears both chains of its bank at the end of the cycle
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
            if (bank_reset[bank_index] === 1'b1)
                for (column_index = 0; column_index < COLUMNS; column_index = column_index + 1)
                    for (slot = 0; slot < 16; slot = slot + 1) begin
                        write_due[COLUMNS * bank_index + column_index][slot] = 1'b0;
                        read_due[COLUMNS * bank_index + column_index][slot] = 1'b0;
                    end

        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
            if (bank_reset[bank_index] === 1'b1)
                reset_seen[bank_index] = 1'b1;
        reset_before = bank_reset;
        cycle = cycle + 1;
    end

    task automatic report;
        input [8*16-1:0] test;
        begin
            for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
                if (!reset_seen[bank_index])
                    violation(COLUMNS * bank_index, 0, "bank never in reset, so never judged");
            $display("INFO %0s: memory order: %0d column writes and %0d column reads checked, shortest bank write to read %0d cycles, %0d violations",
                     test, writes_checked, reads_checked, tightest_read, errors);
        end
    endtask

endmodule
