`default_nettype none
// Queue of contexts with another step to make, at most one entry per context.
module reorder_pending_queue (
    input  wire         clk,
    input  wire         rst,
    input  wire         pushed,             // pushed in R4, seen the cycle after
    input  wire [7:0]   pushed_context,
    input  wire         pop,
    input  wire [7:0]   held_context,       // a head of this context is not free
    output wire         head_valid,
    output wire [7:0]   head_context,
    output wire         head_free
);

    // A push reaches the count and the RAM in the cycle after its decision,
    // and an empty queue hands its context straight to the issue mux, so a
    // context queued in one cycle can still be issued in the next. The
    // oldest entry is kept in a register ahead of the RAM, so the issue mux
    // never waits for a RAM read.
    reg         front_valid;
    reg  [7:0]  front;
    reg  [7:0]  read_pointer, write_pointer;
    reg  [8:0]  count;              // entries in the RAM, behind the front register
    wire [7:0]  stored;

    wire        refill = !front_valid || pop;
    wire        from_ram = refill && count != 9'd0;
    wire        to_ram = pushed && (count != 9'd0 || (front_valid && !pop));

    reorder_lutram #(.WIDTH(8), .ADDRESS_BITS(8)) storage (
        .clk(clk),
        .write(to_ram),
        .write_address(write_pointer),
        .write_data(pushed_context),
        .read_address(read_pointer),
        .read_data(stored)
    );

    assign head_valid = front_valid || pushed;
    assign head_context = front_valid ? front : pushed_context;
    assign head_free = front_valid ? front != held_context : pushed_context != held_context;

    // REFILL
    // With the front empty, a pushed context that is not issued at once
    // becomes the front itself.
    always @(posedge clk) begin
        if (rst) begin
            front_valid <= 1'b0;
            read_pointer <= 8'd0;
            write_pointer <= 8'd0;
            count <= 9'd0;
        end else begin
            if (to_ram)
                write_pointer <= write_pointer + 8'd1;
            if (from_ram)
                read_pointer <= read_pointer + 8'd1;
            count <= count + {8'd0, to_ram} - {8'd0, from_ram};
            if (!front_valid)
                front_valid <= pushed && !pop;
            else if (pop)
                front_valid <= count != 9'd0 || pushed;
        end
        if (from_ram)
            front <= stored;
        else if (!front_valid || (pop && pushed))
            front <= pushed_context;
    end

endmodule
