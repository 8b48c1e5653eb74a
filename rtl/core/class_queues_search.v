// Class search of the scheduler for one set of flags.
`default_nettype none

module class_queues_search (
    input  wire [7:0] occupied,
    input  wire [7:0] strict,
    input  wire [2:0] current,
    input  wire       deficit_left,
    output wire       any_ready,
    output wire       weighted_any,    // a weighted class has a cell, and no strict class
    output wire       stay_pick,       // the current class keeps the line
    output reg  [2:0] pick_code,
    output reg  [2:0] next_code
);

    // STRICT CLASSES
    wire [7:0] strict_ready = occupied & strict;
    wire       any_strict = strict_ready != 8'd0;
    reg  [7:0] strict_pick;
    integer c, k;

    always @(*)
        for (c = 0; c < 8; c = c + 1)
            strict_pick[c] = strict_ready[c] && (strict_ready >> c) == 8'd1;

    // WEIGHTED CLASSES
    // Class c is next when it is ready and no ready class lies strictly
    // between the current class and c in cyclic order. The search ends on
    // the current class itself, so a lone class whose deficit has run out
    // starts a new quantum.
    wire [7:0] weighted_ready = occupied & ~strict;
    wire [7:0] current_onehot = 8'd1 << current;
    wire       stay = (weighted_ready & current_onehot) != 8'd0 && deficit_left;
    reg  [7:0] between [0:7];
    reg  [7:0] next_pick;

    always @(*) begin
        for (c = 0; c < 8; c = c + 1) begin
            for (k = 0; k < 8; k = k + 1)
                between[c][k] = k[2:0] - current - 3'd1 < c[2:0] - current - 3'd1;
            next_pick[c] = weighted_ready[c] && (weighted_ready & between[c]) == 8'd0;
        end
    end

    wire [7:0] pick = any_strict ? strict_pick : (stay ? current_onehot : next_pick);

    always @(*) begin
        pick_code = 3'd0;
        next_code = 3'd0;
        for (c = 0; c < 8; c = c + 1) begin
            if (pick[c])
                pick_code = pick_code | c[2:0];
            if (next_pick[c])
                next_code = next_code | c[2:0];
        end
    end

    assign stay_pick = stay;
    assign any_ready = occupied != 8'd0;
    assign weighted_any = !any_strict && weighted_ready != 8'd0;

endmodule

`default_nettype wire
