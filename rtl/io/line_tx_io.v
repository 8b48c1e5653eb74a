// Line transmit front end: eight 4:1 serialized LVDS lanes and a forwarded 300 MHz clock.
`default_nettype none

module line_tx_io (
    input  wire        eclk,
    input  wire        sclk,
    input  wire        rst,
    input  wire [31:0] word,
    output wire [7:0]  pad_data,
    output wire        pad_clock
);

    // RESET AT A WORD BOUNDARY
    // The ODDRX2F takes a word at an SCLK edge and sends it from one ECLK
    // period later until the same point of the next SCLK cycle. When edge n is
    // the first to see a tx reset, the framer clears word and stopping[0]
    // clears the clock pattern, so the last word sent with a clock is the one
    // taken at edge n, which word held before the reset. The ODDRX2F reset
    // acts at the first ECLK edge after it rises, inside a word, so it comes
    // from stopping[2] at edge n + 2 and falls in the zero word taken at edge
    // n + 1. Taken straight from the synchronizer it could cut the last bit of
    // a frame whose line FIFO slot the framer has already released.
    reg [2:0] stopping;                        // tx reset, one to three cycles late

    initial
        stopping = 3'b111;

    always @(posedge sclk)
        stopping <= {stopping[1:0], rst};

    // D0 leaves first, so it takes the msb of the nibble
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            ODDRX2F #(
                .GSR("DISABLED")
            ) serializer (
                .SCLK(sclk),
                .ECLK(eclk),
                .RST(stopping[2]),
                .D0(word[4*lane+3]),
                .D1(word[4*lane+2]),
                .D2(word[4*lane+1]),
                .D3(word[4*lane]),
                .Q(pad_data[lane])
            );
        end
    endgenerate

    // Forwarded clock, edge aligned with the data
    ODDRX2F #(
        .GSR("DISABLED")
    ) clock_serializer (
        .SCLK(sclk),
        .ECLK(eclk),
        .RST(stopping[2]),
        .D0(!stopping[0]),
        .D1(1'b0),
        .D2(!stopping[0]),
        .D3(1'b0),
        .Q(pad_clock)
    );

endmodule

`default_nettype wire
