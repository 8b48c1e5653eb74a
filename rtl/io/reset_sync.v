// Reset synchronizer with asynchronous assertion and synchronous release.
`default_nettype none

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_in,  // active high, any clock or none
    output wire rst
);

    reg [STAGES-1:0] chain;

    // The device configures the chain to its set value. A reset input that is
    // high from time zero gives simulation no edge to set it, and an unknown
    // reset would let a registered copy of it miss the first cycle.
    initial
        chain = {STAGES{1'b1}};

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule

`default_nettype wire
