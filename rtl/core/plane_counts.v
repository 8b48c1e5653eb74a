// Error count increments of one receive plane for the register block.
`default_nettype none

module plane_counts (
    input  wire        clk,
    input  wire        rst,
    input  wire [79:0] status,         // rx totals, kind k in [16k+15:16k], modulo 2^16
    input  wire        discard,        // one cell discarded in the FIFO handshake, kind 4
    output wire [19:0] increment       // 0 to 15, kind k in [4k+3:4k]
);

    // Kinds in register order: CRC, sync, plane number, FIFO full, reset drops
    reg discard_seen;

    always @(posedge clk)
        discard_seen <= !rst && discard;

    // Each kind adds the difference from the totals last taken, at most 15 a
    // cycle, and the rest in the cycles after. The reset drops take at most
    // 14, which leaves room for a discard in the same cycle.
    genvar kind;
    generate
        for (kind = 0; kind < 5; kind = kind + 1) begin : kinds
            localparam [15:0] LIMIT = (kind == 4) ? 16'd14 : 16'd15;
            wire [15:0] now = status[16 * kind +: 16];
            reg  [15:0] seen;
            wire [15:0] delta = now - seen;
            reg  [3:0]  taken;

            always @(posedge clk) begin
                if (rst) begin
                    seen <= 16'd0;
                    taken <= 4'd0;
                end else if (delta > LIMIT) begin
                    seen <= seen + LIMIT;
                    taken <= LIMIT[3:0];
                end else begin
                    seen <= now;
                    taken <= delta[3:0];
                end
            end

            if (kind == 4) begin : with_discards
                assign increment[4 * kind +: 4] = taken + {3'd0, discard_seen};
            end else begin : alone
                assign increment[4 * kind +: 4] = taken;
            end
        end
    endgenerate

endmodule

`default_nettype wire
