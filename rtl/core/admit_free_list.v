`default_nettype none
// Free list of one cell bank, a FIFO of 512 addresses in block RAM.
module admit_free_list (
    input  wire       clk,
    input  wire       rst,
    input  wire       pop,            // head taken in the last cycle, applied at this edge
    input  wire       push,
    input  wire [8:0] push_address,
    output wire [8:0] head,
    output wire [8:0] head_kept,      // head of the cycle before, equal to head without a pop
    output wire       count_nonzero,
    output wire [9:0] count_value
);

    reg  [8:0] memory [0:511];
    reg  [8:0] read_data;
    reg  [8:0] read_index;            // entry that read_data holds
    reg  [8:0] read_pointer;
    reg  [8:0] write_pointer;
    reg  [9:0] count;
    reg        count_one, count_two;  // count is at least one, at least two
    reg        wrapped;               // every entry written since reset
    reg        fresh;                 // read_data stands for an entry never written
    reg        use_pushed;
    reg  [8:0] pushed;
    reg  [8:0] hold;

    // VIEW AFTER THE POP
    // The pointers and the count lag a pop by one edge. Until it is applied the list shows
    // the entry after the head, which the RAM reads ahead on every edge, and the count less one.
    // The list holds 0..511 after reset without a fill pass: an entry that has
    // not been written since reset reads as its own index.
    wire [8:0] second = use_pushed ? pushed : fresh ? read_index : read_data;
    wire [9:0] count_after = count - {9'd0, pop};
    wire [9:0] count_next = count_after + {9'd0, push};

    assign head = pop ? second : hold;
    assign head_kept = hold;
    assign count_nonzero = pop ? count_two : count_one;
    assign count_value = count_after;

    // RAM
    wire [8:0] read_pointer_next = read_pointer + {8'd0, pop};
    wire [8:0] read_address = read_pointer_next + 9'd1;

    always @(posedge clk) begin
        if (push)
            memory[write_pointer] <= push_address;
        read_data <= memory[read_address];
    end

    // POINTERS
    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 9'd0;
            write_pointer <= 9'd0;
            count <= 10'd512;
            count_one <= 1'b1;
            count_two <= 1'b1;
            wrapped <= 1'b0;
            fresh <= 1'b1;
            read_index <= 9'd1;
            use_pushed <= 1'b0;
            hold <= 9'd0;
        end else begin
            read_pointer <= read_pointer_next;
            write_pointer <= write_pointer + {8'd0, push};
            count <= count_next;
            count_one <= count_next != 10'd0;
            count_two <= count_next > 10'd1;
            if (push && write_pointer == 9'd511)
                wrapped <= 1'b1;
            fresh <= !wrapped && read_address >= write_pointer;
            read_index <= read_address;

            // The RAM cannot return an entry written at the same edge, so a push that
            // becomes the head or the entry after it is kept in a register.
            use_pushed <= push && count_after == 10'd1;
            if (push && count_after == 10'd0)
                hold <= push_address;
            else
                hold <= head;
        end
        pushed <= push_address;
    end

endmodule

`default_nettype wire
