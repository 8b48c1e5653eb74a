`default_nettype none
// Learning move test of a window position against the four plane frontiers.
module reorder_move (
    input  wire [11:2]  position,           // from reorder_distance, the in-window flags left out
    input  wire [31:0]  fronts,             // plane p at [8p+7:8p], -1 to 127
    output wire         able
);

    // Moving expected down by lower = -d (1 to 255) keeps frontier f in the
    // window when f + lower < 128, that is when d[7] is set and d[6:0] > f.
    reg  [3:0]  reach;
    integer     p;

    always @*
        for (p = 0; p < 4; p = p + 1)
            reach[p] = position[10] && (fronts[8*p + 7] || position[9:3] > fronts[8*p +: 7]);

    assign able = position[2] && position[11] && reach == 4'hF;

endmodule
