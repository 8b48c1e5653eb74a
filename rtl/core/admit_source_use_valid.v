`default_nettype none
// Valid bits of the 256 source use entries, all cleared by a reset in one cycle.
module admit_source_use_valid (
    input  wire       clk,
    input  wire       rst,
    input  wire       set,
    input  wire [7:0] set_index,
    input  wire [7:0] read_index,
    output reg        read_valid       // bit of read_index, registered
);

    // ROWS
    // The bits are kept as 16 rows of 16 in distributed RAM, and a reset clears only the
    // flag of each row. The first set of a row after a reset writes the whole row, so
    // bits left from before the reset are never read. This replaces 256 flip-flops and
    // their 256-way lookup, which took about 600 LUT4.
    reg  [15:0] row_live;

    (* ram_style = "distributed" *)
    reg  [15:0] row_bits [0:15];         // read at the set index
    (* ram_style = "distributed" *)
    reg  [15:0] row_bits_copy [0:15];    // read at the lookup index

    wire [3:0]  set_row = set_index[7:4];
    wire [15:0] set_column = 16'd1 << set_index[3:0];
    wire [15:0] set_word = row_live[set_row] ? row_bits[set_row] | set_column : set_column;

    always @(posedge clk) begin
        if (set && !rst) begin
            row_bits[set_row] <= set_word;
            row_bits_copy[set_row] <= set_word;
        end
        if (rst)
            row_live <= 16'd0;
        else if (set)
            row_live[set_row] <= 1'b1;
    end

    // LOOKUP
    wire [15:0] read_word = row_bits_copy[read_index[7:4]];

    always @(posedge clk)
        read_valid <= row_live[read_index[7:4]] && read_word[read_index[3:0]];

endmodule

`default_nettype wire
