`default_nettype none
// Free list of one cell bank, a FIFO of 512 addresses in block RAM.
module admit_free_list (
    input  wire       clk,
    input  wire       rst,
    input  wire       pop,            // head taken at this edge
    input  wire       push,
    input  wire [8:0] push_address,
    output wire [8:0] head,
    output wire       count_nonzero,
    output wire [9:0] count_value
);

    reg  [8:0] memory [0:511];
    reg  [8:0] read_data;
    reg  [8:0] read_pointer;
    reg  [8:0] write_pointer;
    reg  [9:0] count;
    reg        wrapped;               // every entry written since reset
    reg        fresh;                 // read_data stands for an entry never written
    reg        use_read_data;
    reg  [8:0] hold;

    wire [8:0] read_address = read_pointer + 9'd1;

    // The list holds 0..511 after reset without a fill pass: an entry that has
    // not been written since reset reads as its own index.
    assign head = use_read_data ? (fresh ? read_pointer : read_data) : hold;
    assign count_nonzero = count != 10'd0;
    assign count_value = count;

    // RAM
    always @(posedge clk) begin
        if (push)
            memory[write_pointer] <= push_address;
        read_data <= memory[read_address];
    end

    // POINTERS
    // The pop comes late in the cycle, so every sum is formed without it and chosen by it.
    wire [9:0] count_kept = count + {9'd0, push};
    wire [9:0] count_popped = count - 10'd1 + {9'd0, push};
    wire       empty_after = pop ? count == 10'd1 : count == 10'd0;
    wire [8:0] read_pointer_popped = read_pointer + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 9'd0;
            write_pointer <= 9'd0;
            count <= 10'd512;
            wrapped <= 1'b0;
            fresh <= 1'b1;
            use_read_data <= 1'b0;
            hold <= 9'd0;
        end else begin
            read_pointer <= pop ? read_pointer_popped : read_pointer;
            write_pointer <= write_pointer + {8'd0, push};
            count <= pop ? count_popped : count_kept;
            if (push && write_pointer == 9'd511)
                wrapped <= 1'b1;
            fresh <= !wrapped && read_address >= write_pointer;

            // The RAM cannot return an entry written at the same edge, so a push
            // that becomes the head goes to the hold register instead.
            if (push && empty_after) begin
                hold <= push_address;
                use_read_data <= 1'b0;
            end else if (pop) begin
                use_read_data <= 1'b1;
            end else begin
                hold <= head;
                use_read_data <= 1'b0;
            end
        end
    end

endmodule
