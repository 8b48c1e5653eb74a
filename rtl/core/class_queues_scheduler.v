// Strict priority and deficit round robin choice of the next line class.
// The choice for a cycle is formed in the cycle before it and registered, so
// the departure slot and admission read it from flip-flops.
`default_nettype none

module class_queues_scheduler (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  occupied_kept,  // classes with a cell in the next cycle, releases aside
    input  wire [2:0]  release_class,  // early, from the R5 record
    input  wire        release_valid,  // late, from the R5 take
    input  wire [7:0]  strict,         // read a cycle before the choice is used
    input  wire [63:0] quantum,        // class c in [8c+7:8c], 1 to 255
    input  wire        take,           // the pick departs
    output reg         pick_valid,
    output reg  [2:0]  pick_class
);

    reg  [2:0] current;
    reg  [7:0] current_onehot;
    reg  [7:0] after_current;          // classes above current
    reg  [7:0] deficit;
    reg        deficit_left;           // deficit above zero

    // The choice for cycle t is formed in t - 1 from the flags of t and the
    // round robin state of t - 1. The state changes only when a pick is
    // taken, and a take in t - 1 closes the line for the next eight cycles,
    // so whenever the registered pick can be taken the state it was formed
    // from is the state of its own cycle.

    // SEARCH, WITH AND WITHOUT THIS CYCLE'S RELEASE
    // The release strobe comes late out of the reorder engine, so the search
    // runs on both flag sets and the strobe only selects the result.
    wire [7:0] occupied_with = occupied_kept | (8'd1 << release_class);
    wire [2:0] pick_code [0:1];
    wire [2:0] next_code [0:1];
    wire [1:0] any_ready, weighted_any, stay;

    class_queues_search search_kept (
        .occupied     (occupied_kept),
        .strict       (strict),
        .current      (current),
        .current_onehot (current_onehot),
        .after_current  (after_current),
        .deficit_left (deficit_left),
        .any_ready    (any_ready[0]),
        .weighted_any (weighted_any[0]),
        .stay_pick    (stay[0]),
        .pick_code    (pick_code[0]),
        .next_code    (next_code[0])
    );

    class_queues_search search_with (
        .occupied     (occupied_with),
        .strict       (strict),
        .current      (current),
        .current_onehot (current_onehot),
        .after_current  (after_current),
        .deficit_left (deficit_left),
        .any_ready    (any_ready[1]),
        .weighted_any (weighted_any[1]),
        .stay_pick    (stay[1]),
        .pick_code    (pick_code[1]),
        .next_code    (next_code[1])
    );

    // REGISTERED CHOICE
    reg        weighted_take;          // a take moves the round robin
    reg        stay_taken;
    reg  [2:0] next_class;

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            weighted_take <= 1'b0;
        end else begin
            pick_valid <= any_ready[release_valid];
            weighted_take <= weighted_any[release_valid];
        end
        pick_class <= pick_code[release_valid];
        stay_taken <= stay[release_valid];
        next_class <= next_code[release_valid];
    end

    // DEFICIT
    // Only a weighted departure moves the round robin. The quantum is read in
    // the cycle of the take.
    reg  [7:0] next_deficit;
    integer c;

    always @(*) begin
        next_deficit = 8'd0;
        for (c = 0; c < 8; c = c + 1)
            if (next_class == c[2:0])
                next_deficit = quantum[8*c +: 8] - 8'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            current <= 3'd7;
            current_onehot <= 8'h80;
            after_current <= 8'h00;
            deficit <= 8'd0;
            deficit_left <= 1'b0;
        end else if (take && weighted_take) begin
            if (stay_taken) begin
                deficit <= deficit - 8'd1;
                deficit_left <= deficit != 8'd1;
            end else begin
                current <= next_class;
                current_onehot <= 8'd1 << next_class;
                after_current <= 8'hFE << next_class;
                deficit <= next_deficit;
                deficit_left <= next_deficit != 8'd0;
            end
        end
    end

endmodule
