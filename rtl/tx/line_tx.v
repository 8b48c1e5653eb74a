// Line framer: 20-word frames of 32 bits, a cell or idle in each, back to back.
`default_nettype none

module line_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire        cell_available,
    input  wire        head_uncorrectable,
    output wire        take,
    output wire [3:0]  read_word,
    input  wire [63:0] read_data,
    output wire        release_cell,
    input  wire        running,

    output reg  [31:0] line_word,
    output reg         line_up
);

    localparam [15:0] SYNC = 16'hC33C;
    localparam [7:0]  TYPE_IDLE = 8'h00;
    localparam [7:0]  TYPE_CELL = 8'h01;
    localparam [7:0]  TYPE_UNCORRECTABLE = 8'h02;
    localparam [4:0]  LAST = 5'd19;

    // FRAME POSITION
    // The read address runs at the position, and the word it fetches is
    // selected two positions later and sent at the fourth. Word 0 is selected
    // at position 1, and the CRC is sent at position 2 of the next frame.
    // The slot is released on the edge that loads the CRC into line_word,
    // because line_tx_io sends every word loaded before a tx reset whole and
    // stops the line clock after it.
    reg [4:0] position;
    reg       next_cell, next_uncorrectable;
    reg       frame_cell, frame_uncorrectable;
    reg       sent_cell;                        // frame whose CRC is due
    reg       take_due, release_due;            // position decodes a cycle ahead
    reg [7:0] frame_count;
    reg [31:0] crc;

    assign take = !rst && take_due && cell_available;
    assign read_word = position[4:1];
    assign release_cell = !rst && release_due;

    always @(posedge clk) begin
        if (rst) begin
            position <= 5'd0;
            next_cell <= 1'b0;
            next_uncorrectable <= 1'b0;
            frame_cell <= 1'b0;
            frame_uncorrectable <= 1'b0;
            sent_cell <= 1'b0;
            take_due <= 1'b0;
            release_due <= 1'b0;
        end else begin
            position <= position == LAST ? 5'd0 : position + 5'd1;
            take_due <= position == LAST - 5'd1;
            release_due <= position == 5'd1 && sent_cell;
            if (position == LAST) begin
                next_cell <= cell_available;
                next_uncorrectable <= cell_available && head_uncorrectable;
            end
            if (position == 5'd0) begin
                frame_cell <= next_cell;
                frame_uncorrectable <= next_uncorrectable;
                sent_cell <= frame_cell;
            end
        end
    end

    // WORD SELECT
    reg  [31:0] word;
    wire [7:0]  frame_type = !frame_cell ? TYPE_IDLE : frame_uncorrectable ? TYPE_UNCORRECTABLE : TYPE_CELL;

    always @(*) begin
        if (position == 5'd1)
            word = {SYNC, frame_type, frame_count};
        else if (!frame_cell)
            word = 32'd0;
        else if (position[0])
            word = read_data[31:0];
        else
            word = read_data[63:32];
    end

    // CRC AND OUTPUT
    // The CRC step is linear, so the share of each word is computed a stage
    // ahead and the loop through the CRC register is only the share of the
    // register itself. The register is preset in the cycle that sends the
    // previous CRC.
    reg  [31:0] selected, delayed;
    reg  [31:0] word_share;
    reg         crc_due;                         // a frame has started since reset
    wire [31:0] word_share_next, crc_share;

    line_crc32 word_step (
        .crc  (selected),
        .data (32'd0),
        .next (word_share_next)
    );

    line_crc32 crc_step (
        .crc  (crc),
        .data (32'd0),
        .next (crc_share)
    );

    always @(posedge clk) begin
        selected <= word;
        delayed <= selected;
        word_share <= word_share_next;
        if (position == 5'd2)
            crc <= 32'hFFFF_FFFF;
        else
            crc <= crc_share ^ word_share;
        if (rst) begin
            line_word <= 32'd0;
            frame_count <= 8'd0;
            crc_due <= 1'b0;
            line_up <= 1'b0;
        end else begin
            line_word <= position == 5'd2 && crc_due ? crc : delayed;
            if (position == 5'd3)
                crc_due <= 1'b1;
            if (position == 5'd1)
                frame_count <= frame_count + 8'd1;
            line_up <= running;
        end
    end

endmodule

`default_nettype wire
