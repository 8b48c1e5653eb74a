// Strict priority and deficit round robin choice of the next line class.
// The choice for a cycle is formed in the cycle before it and registered, so
// the departure slot and admission read it from flip-flops.
`default_nettype none

module class_queues_scheduler (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  occupied_next,  // classes with a cell in the next cycle
    input  wire [7:0]  strict,         // read a cycle before the choice is used
    input  wire [63:0] quantum,        // class c in [8c+7:8c], 1 to 255
    input  wire        take,           // the pick departs
    output reg         pick_valid,
    output reg  [2:0]  pick_class
);

    reg  [2:0] current;
    reg  [7:0] deficit;
    reg        deficit_left;           // deficit above zero

    // The choice for cycle t is formed in t - 1 from the flags of t and the
    // round robin state of t - 1. The state changes only when a pick is
    // taken, and a take in t - 1 closes the line for the next eight cycles,
    // so whenever the registered pick can be taken the state it was formed
    // from is the state of its own cycle.

    // STRICT CLASSES
    wire [7:0] strict_ready = occupied_next & strict;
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
    wire [7:0] weighted_ready = occupied_next & ~strict;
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
    reg  [2:0] pick_code, next_code;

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

    // REGISTERED CHOICE
    reg        weighted_take;          // a take moves the round robin
    reg        stay_taken;
    reg  [2:0] next_class;

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            weighted_take <= 1'b0;
        end else begin
            pick_valid <= occupied_next != 8'd0;
            weighted_take <= !any_strict && weighted_ready != 8'd0;
        end
        pick_class <= pick_code;
        stay_taken <= stay;
        next_class <= next_code;
    end

    // DEFICIT
    // Only a weighted departure moves the round robin. The quantum is read in
    // the cycle of the take.
    reg  [7:0] next_deficit;

    always @(*) begin
        next_deficit = 8'd0;
        for (c = 0; c < 8; c = c + 1)
            if (next_class == c[2:0])
                next_deficit = quantum[8*c +: 8] - 8'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            current <= 3'd7;
            deficit <= 8'd0;
            deficit_left <= 1'b0;
        end else if (take && weighted_take) begin
            if (stay_taken) begin
                deficit <= deficit - 8'd1;
                deficit_left <= deficit != 8'd1;
            end else begin
                current <= next_class;
                deficit <= next_deficit;
                deficit_left <= next_deficit != 8'd0;
            end
        end
    end

endmodule
