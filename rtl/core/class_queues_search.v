// Class search of the scheduler for one set of flags.
`default_nettype none

module class_queues_search (
    input  wire [7:0] occupied,
    input  wire [7:0] strict,
    input  wire [2:0] current,
    input  wire [7:0] current_onehot,
    input  wire [7:0] after_current,   // classes above the current one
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
    integer c;

    always @(*)
        for (c = 0; c < 8; c = c + 1)
            strict_pick[c] = strict_ready[c] && (strict_ready >> c) == 8'd1;

    // WEIGHTED CLASSES
    // The next class is the lowest ready class above the current one, or
    // failing that the lowest ready class, which may be the current class
    // itself, so a lone class whose deficit has run out starts a new quantum.
    // The mask of classes above the current one comes from a register, which
    // keeps the cyclic compare off the path from the flags.
    wire [7:0] weighted_ready = occupied & ~strict;
    wire       stay = (weighted_ready & current_onehot) != 8'd0 && deficit_left;
    wire [7:0] later_ready = weighted_ready & after_current;
    reg  [2:0] later_code, first_code;

    always @(*) begin
        later_code = 3'd0;
        first_code = 3'd0;
        for (c = 7; c >= 0; c = c - 1) begin
            if (later_ready[c])
                later_code = c[2:0];
            if (weighted_ready[c])
                first_code = c[2:0];
        end
        next_code = later_ready != 8'd0 ? later_code : first_code;
    end

    // CHOICE
    reg [2:0] strict_code;

    always @(*) begin
        strict_code = 3'd0;
        for (c = 0; c < 8; c = c + 1)
            if (strict_pick[c])
                strict_code = strict_code | c[2:0];
        pick_code = any_strict ? strict_code : (stay ? current : next_code);
    end

    assign stay_pick = stay;
    assign any_ready = occupied != 8'd0;
    assign weighted_any = !any_strict && weighted_ready != 8'd0;

endmodule

`default_nettype wire
