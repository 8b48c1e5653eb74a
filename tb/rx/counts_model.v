`timescale 1ns/1ps
`default_nettype none

module counts_model #(
    parameter NAME = "counts"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [79:0] status,
    input  wire        discard,
    input  wire [19:0] increment,
    output reg  [31:0] mismatches
);

    reg  [15:0] seen [0:4];
    reg  [19:0] expected;
    reg         primed = 1'b0;             // no compare before the first reset edge
    reg  [15:0] backlog, take, limit;
    integer     kind;

    initial mismatches = 32'd0;

    // The increment of cycle t + 1 follows from status and discard at edge t
    always @(posedge clk) begin
        if (primed && increment !== expected) begin
            mismatches <= mismatches + 32'd1;
            $display("%0t ERROR %0s increment %h, expected %h", $time, NAME, increment, expected);
        end

        for (kind = 0; kind < 5; kind = kind + 1) begin
            limit = kind == 4 ? 16'd14 : 16'd15;
            if (rst) begin
                seen[kind] = 16'd0;
                expected[4 * kind +: 4] <= 4'd0;
            end else begin
                backlog = status[16 * kind +: 16] - seen[kind];
                take = backlog > limit ? limit : backlog;
                seen[kind] = seen[kind] + take;
                expected[4 * kind +: 4] <= take[3:0] + {3'd0, kind == 4 && discard};
            end
        end

        if (rst)
            primed <= 1'b1;
    end

endmodule

`default_nettype wire
