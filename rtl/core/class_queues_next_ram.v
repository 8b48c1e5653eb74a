// Next-pointer store of the class queues, one entry per cell pointer, with the successor's source.
`default_nettype none

module class_queues_next_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [16:0] write_data,
    input  wire        read_enable,
    input  wire [11:0] read_address,
    output reg  [16:0] read_data
);

    // Pointers of banks 6 and 7 never occur, so 3,072 entries cover every cell.
    reg [16:0] memory [0:3071];

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge clk)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
