// Departure read of one stored cell, checked and corrected a word at a time.
`default_nettype none

module cell_read (
    input  wire              clk,
    input  wire              rst,

    input  wire              start,                       // taken only while busy is low
    input  wire [11:0]       pointer,                     // bank in [11:9], bank 6 and 7 never start
    output wire              busy,

    output reg  [5:0]        bank_read_enable,
    output reg  [8:0]        bank_read_address,
    input  wire [6*72-1:0]   bank_read_word,              // bank 0 in the low bits, zero while idle

    output reg               word_valid,
    output reg  [63:0]       word_data,
    output reg               word_last,
    output reg               cell_uncorrectable,          // with word_last

    output reg  [5:0]        corrected_event,
    output reg  [5:0]        uncorrectable_event,
    output reg  [11:0]       last_corrected_pointer,
    output reg  [3:0]        last_corrected_word,
    output reg  [11:0]       last_uncorrectable_pointer,
    output reg  [3:0]        last_uncorrectable_word
);

    // START SPACING
    // The line FIFO writer takes nine cycles a cell, so a start closes the
    // port for the eight cycles after it.
    reg [3:0] hold_count;

    assign busy = rst || hold_count != 4'd0;

    always @(posedge clk) begin
        if (rst)
            hold_count <= 4'd0;
        else if (start && !busy)
            hold_count <= 4'd8;
        else if (hold_count != 4'd0)
            hold_count <= hold_count - 4'd1;
    end

    // BANK ADDRESS
    always @(posedge clk) begin
        if (rst)
            bank_read_enable <= 6'd0;
        else if (start && !busy)
            bank_read_enable <= 6'd1 << pointer[11:9];
        else
            bank_read_enable <= 6'd0;
        if (start && !busy)
            bank_read_address <= pointer[8:0];
    end

    // READ TAGS
    // Stage 1 presents the address of column 0, stage 2 is its array read,
    // and stage 3 has word 0 at the block RAM output registers.
    reg  [2:0]  tag_valid;
    reg  [11:0] tag_pointer_1, tag_pointer_2, tag_pointer_3;
    reg  [11:0] cell_pointer;

    always @(posedge clk) begin
        if (rst)
            tag_valid <= 3'd0;
        else
            tag_valid <= {tag_valid[1:0], start && !busy};
        if (start && !busy)
            tag_pointer_1 <= pointer;
        tag_pointer_2 <= tag_pointer_1;
        tag_pointer_3 <= tag_pointer_2;
        if (tag_valid[2])
            cell_pointer <= tag_pointer_3;
    end

    // BANK WORDS
    // Word k leaves the bank registers k cycles after word 0. Every idle bank
    // gives zero, so the six banks are ORed rather than selected.
    reg [71:0] bank_word;
    integer    bank;

    always @(*) begin
        bank_word = 72'd0;
        for (bank = 0; bank < 6; bank = bank + 1)
            bank_word = bank_word | bank_read_word[72*bank +: 72];
    end

    reg [3:0]  word_index;
    reg        word_active;
    reg [71:0] check_word;
    reg [3:0]  check_index;
    reg [11:0] check_pointer;
    reg        check_active;

    always @(posedge clk) begin
        if (rst) begin
            word_active <= 1'b0;
            word_index <= 4'd0;
        end else if (tag_valid[2]) begin
            word_active <= 1'b1;
            word_index <= 4'd0;
        end else if (word_active) begin
            word_active <= word_index != 4'd8;
            word_index <= word_index + 4'd1;
        end

        check_word <= bank_word;
        check_index <= word_index;
        check_pointer <= cell_pointer;
        check_active <= word_active && !rst;
    end

    // SYNDROME
    // The check is split over two cycles, with the syndrome registered.
    // Done in one, the flags and their fan-out to the error address
    // enables miss 120 MHz out of context.
    wire [7:0]  check_syndrome;
    reg  [7:0]  correct_syndrome;
    reg  [63:0] correct_data;
    reg  [3:0]  correct_index;
    reg  [11:0] correct_pointer;
    reg         correct_active;

    hsiao_syndrome syndrome_bits (.word(check_word), .syndrome(check_syndrome));

    always @(posedge clk) begin
        correct_syndrome <= check_syndrome;
        correct_data <= check_word[63:0];
        correct_index <= check_index;
        correct_pointer <= check_pointer;
        correct_active <= check_active && !rst;
    end

    // CORRECTION AND OUTPUT
    // The error flags are formed from the syndrome weight rather than taken
    // from the correction, whose OR over 72 column decodes put nine LUT levels
    // in front of the event and address registers in the device. Check bits
    // give the syndromes of weight 1, and data bits every syndrome of weight
    // 3 and the eight of weight 5 listed below. The weight is kept one-hot
    // for each nibble, which the mapping reaches in one LUT. tb_cell_read
    // compares the flags with those of the correction over all 256 syndromes.
    function [1:0] syndrome_flags(input [7:0] syndrome);   // {uncorrectable, corrected}
        reg [4:0] low;                                       // one-hot nibble weights
        reg [3:0] high;
        reg       weight_one, weight_three, listed;
        integer   k;
        begin
            for (k = 0; k < 5; k = k + 1)
                low[k] = {2'd0, syndrome[0]} + {2'd0, syndrome[1]} + {2'd0, syndrome[2]} +
                         {2'd0, syndrome[3]} == k[2:0];
            for (k = 0; k < 4; k = k + 1)
                high[k] = {2'd0, syndrome[4]} + {2'd0, syndrome[5]} + {2'd0, syndrome[6]} +
                          {2'd0, syndrome[7]} == k[2:0];
            weight_one = (low[1] && high[0]) || (low[0] && high[1]);
            weight_three = (low[3] && high[0]) || (low[2] && high[1]) || (low[1] && high[2]) ||
                           (low[0] && high[3]);
            listed = (low[4] && (syndrome[7:4] == 4'h1 || syndrome[7:4] == 4'h2 || syndrome[7:4] == 4'h4)) ||
                     (syndrome[7:4] == 4'h3 && low[3]) || syndrome == 8'h57;
            syndrome_flags[0] = weight_one || weight_three || listed;
            syndrome_flags[1] = !(low[0] && high[0]) && !syndrome_flags[0];
        end
    endfunction

    wire [63:0] corrected_data;
    wire        corrected, uncorrectable;

    assign {uncorrectable, corrected} = syndrome_flags(correct_syndrome);

    /* verilator lint_off PINMISSING */  // flags come from syndrome_flags
    hsiao_correct correction (
        .data_in(correct_data), .syndrome(correct_syndrome), .data(corrected_data)
    );
    /* verilator lint_on PINMISSING */

    wire       final_word = correct_index == 4'd8;
    wire [5:0] word_bank = 6'd1 << correct_pointer[11:9];
    reg        error_seen;

    always @(posedge clk) begin
        word_data <= corrected_data;
        word_last <= correct_active && final_word;

        if (rst) begin
            word_valid <= 1'b0;
            cell_uncorrectable <= 1'b0;
            error_seen <= 1'b0;
            corrected_event <= 6'd0;
            uncorrectable_event <= 6'd0;
        end else begin
            word_valid <= correct_active;
            cell_uncorrectable <= correct_active && final_word && (error_seen || uncorrectable);
            if (correct_active)
                error_seen <= !final_word && (error_seen || uncorrectable);
            corrected_event <= correct_active && corrected ? word_bank : 6'd0;
            uncorrectable_event <= correct_active && uncorrectable ? word_bank : 6'd0;
        end
    end

    // ERROR ADDRESSES
    always @(posedge clk) begin
        if (rst) begin
            last_corrected_pointer <= 12'd0;
            last_corrected_word <= 4'd0;
            last_uncorrectable_pointer <= 12'd0;
            last_uncorrectable_word <= 4'd0;
        end else if (correct_active) begin
            if (corrected) begin
                last_corrected_pointer <= correct_pointer;
                last_corrected_word <= correct_index;
            end
            if (uncorrectable) begin
                last_uncorrectable_pointer <= correct_pointer;
                last_uncorrectable_word <= correct_index;
            end
        end
    end

endmodule

`default_nettype wire
