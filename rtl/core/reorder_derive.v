`default_nettype none
// Window position, floor, count and timer tests that the R4 decision takes from a context record.
module reorder_derive (
    input  wire [112:0] record,
    input  wire [15:0]  event_seq,
    input  wire [7:0]   now,                // tick count in the cycle the event is in R4
    input  wire [2:0]   gap_timeout,
    output wire [19:0]  derived
);

    // CONTEXT RECORD LAYOUT
    localparam integer REC_EXPECTED = 2;
    localparam integer REC_FRONT = 18;
    localparam integer REC_GAP_START = 61;
    localparam integer REC_STRAY_START = 70;
    localparam integer REC_LEARN_START = 78;
    localparam integer REC_FLOOR_VALID = 86;
    localparam integer REC_FLOOR = 87;
    localparam integer REC_COUNT = 103;
    localparam integer REC_HELD = 111;

    wire [15:0]  expected = record[REC_EXPECTED +: 16];
    wire [7:0]   count = record[REC_COUNT +: 8];

    // WINDOW
    wire [11:0] position;
    reorder_distance distance (
        .seq(event_seq),
        .expected(expected),
        .flags(position)
    );

    wire floor_hit;
    reorder_floor floor (
        .floor_valid(record[REC_FLOOR_VALID]),
        .floor_seq(record[REC_FLOOR +: 16]),
        .event_seq(event_seq),
        .hit(floor_hit)
    );

    // LEARNING MOVE
    // Moving expected down by lower = -d (1 to 255) keeps frontier f in the
    // window when f + lower < 128, that is when d[7] is set and d[6:0] > f.
    reg  [3:0]  reach;
    integer     p;

    always @*
        for (p = 0; p < 4; p = p + 1)
            reach[p] = position[10] &&
                       (record[REC_FRONT + 8*p + 7] || position[9:3] > record[REC_FRONT + 8*p +: 7]);

    wire move_able = position[2] && position[11] && reach == 4'hF;

    // TIMERS
    wire [7:0] learn_age = now - record[REC_LEARN_START +: 8];
    wire [7:0] gap_age = now - record[REC_GAP_START +: 8];
    wire [7:0] stray_age = now - record[REC_STRAY_START +: 8];

    assign derived = {move_able,
                      stray_age > {5'd0, gap_timeout},
                      gap_age > {5'd0, gap_timeout},
                      learn_age > {5'd0, gap_timeout},
                      count == 8'd1,
                      count == 8'd0,
                      record[REC_HELD +: 2],
                      floor_hit,
                      position[10:0]};

endmodule
