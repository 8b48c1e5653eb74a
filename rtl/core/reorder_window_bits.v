`default_nettype none
// Window bitmap entries at an event's slot, the two after it, and two past expected.
module reorder_window_bits (
    input  wire [127:0] bitmap,
    input  wire [6:0]   slot,
    input  wire [6:0]   head,
    output wire [3:0]   bits            // {head + 2, slot + 2, slot + 1, slot}
);

    // The entries past an index are read from the bitmap rotated by wiring,
    // so no adder sits in front of the 128-way selects.
    wire [127:0] bitmap_one = {bitmap[0], bitmap[127:1]};
    wire [127:0] bitmap_two = {bitmap[1:0], bitmap[127:2]};

    assign bits = {bitmap_two[head], bitmap_two[slot], bitmap_one[slot], bitmap[slot]};

endmodule
