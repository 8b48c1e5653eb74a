// Six banks and the read path behind four registered write buses, for out-of-context timing.
`default_nettype none

module cell_memory_harness (
    input  wire              clk,
    input  wire              rst,

    input  wire [4*72-1:0]   plane_word,
    input  wire [5:0]        write_valid,
    input  wire [11:0]       write_plane,
    input  wire [53:0]       write_address,

    input  wire              start,
    input  wire [11:0]       pointer,
    output wire              busy,

    output wire              word_valid,
    output wire [63:0]       word_data,
    output wire              word_last,
    output wire              cell_uncorrectable,
    output wire [5:0]        corrected_event,
    output wire [5:0]        uncorrectable_event
);

    // WRITE BUSES
    // Stand-ins for the write_word registers of the four plane FIFOs
    reg [4*72-1:0] write_bus;

    always @(posedge clk)
        write_bus <= plane_word;

    // SELECTS FROM ADMISSION
    reg [5:0]  select_valid;
    reg [11:0] select_plane;
    reg [53:0] select_address;

    always @(posedge clk) begin
        select_valid <= rst ? 6'd0 : write_valid;
        select_plane <= write_plane;
        select_address <= write_address;
    end

    // DEPARTURE REQUEST
    reg        read_start;
    reg [11:0] read_pointer;

    always @(posedge clk) begin
        read_start <= !rst && start;
        read_pointer <= pointer;
    end

    // BANKS
    wire [5:0]      bank_read_enable;
    wire [8:0]      bank_read_address;
    wire [6*72-1:0] bank_read_word;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
            cell_bank memory (
                .clk(clk), .rst(rst),
                .plane_word(write_bus),
                .write_valid(select_valid[b]),
                .write_plane(select_plane[2*b +: 2]),
                .write_address(select_address[9*b +: 9]),
                .read_enable(bank_read_enable[b]),
                .read_address(bank_read_address),
                .read_word(bank_read_word[72*b +: 72])
            );
        end
    endgenerate

    // READ PATH
    /* verilator lint_off PINCONNECTEMPTY */   // error addresses are not timed here
    cell_read departure (
        .clk(clk), .rst(rst),
        .start(read_start), .pointer(read_pointer), .busy(busy),
        .bank_read_enable(bank_read_enable),
        .bank_read_address(bank_read_address),
        .bank_read_word(bank_read_word),
        .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .cell_uncorrectable(cell_uncorrectable),
        .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event),
        .last_corrected_pointer(), .last_corrected_word(),
        .last_uncorrectable_pointer(), .last_uncorrectable_word()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
