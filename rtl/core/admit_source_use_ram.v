`default_nettype none
// One 12-bit count for each source and class in a block RAM, one write port and one read port.
module admit_source_use_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [11:0] write_data,
    input  wire [7:0]  read_address,
    output reg  [11:0] read_data       // every cycle, the entry addressed in the cycle before
);

    // Yosys would otherwise add a bypass to return old data on a collision.
    (* ram_style = "block", no_rw_check *)
    reg  [11:0] memory [0:255];
    integer entry;

    // The block RAM leaves configuration holding zeros, so simulation starts from the same state.
    initial
        for (entry = 0; entry < 256; entry = entry + 1)
            memory[entry] = 12'd0;

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    // A read of the entry written at the same edge returns no defined value and is never used.
    always @(posedge clk)
        read_data <= memory[read_address];

endmodule

`default_nettype wire
