`default_nettype none
// Window position of a sequence number against an expected number.
module reorder_distance (
    input  wire [15:0]  seq,
    input  wire [15:0]  expected,
    output wire [11:0]  flags      // {d within 255 behind, d[7:0], late, overrun, in window}
);

    wire [15:0] d = seq - expected;

    assign flags = {d[15:8] == 8'hFF && d[7:0] != 8'd0,
                    d[7:0],
                    d[15],
                    !d[15] && d[14:7] != 8'd0,
                    d[15:7] == 9'd0};

endmodule
