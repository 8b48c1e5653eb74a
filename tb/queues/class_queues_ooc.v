// Class queues between port registers, for out-of-context runs.
`default_nettype none

module class_queues_ooc (
    input  wire         clk,
    input  wire         rst,
    input  wire         release_valid,
    input  wire [2:0]   release_class,
    input  wire [11:0]  release_pointer,
    input  wire         discard_valid,
    input  wire [2:0]   discard_class,
    input  wire [11:0]  discard_pointer,
    input  wire [4:0]   result_source,
    input  wire         line_ready,
    input  wire [7:0]   strict,
    input  wire [63:0]  quantum,
    input  wire         block,
    output reg          departure_next_valid,
    output reg  [2:0]   departure_next_class,
    output reg  [4:0]   departure_next_source,
    output wire         departure_valid,
    output wire         departure_kind,
    output wire [2:0]   departure_class,
    output wire [4:0]   departure_source,
    output wire [11:0]  departure_pointer,
    output wire         read_start,
    output wire [11:0]  read_pointer,
    output reg  [8*12-1:0] queue_length
);

    // The neighbouring units drive these from their own registers.
    reg         rst_q, release_valid_q, discard_valid_q, line_ready_q, block_q;
    reg  [2:0]  release_class_q, discard_class_q;
    reg  [11:0] release_pointer_q, discard_pointer_q;
    reg  [4:0]  result_source_q;
    reg  [7:0]  strict_q;
    reg  [63:0] quantum_q;
    wire [8*12-1:0] length;
    wire        next_valid;
    wire [2:0]  next_class;
    wire [4:0]  next_source;

    always @(posedge clk) begin
        rst_q <= rst;
        release_valid_q <= release_valid;
        release_class_q <= release_class;
        release_pointer_q <= release_pointer;
        discard_valid_q <= discard_valid;
        discard_class_q <= discard_class;
        discard_pointer_q <= discard_pointer;
        result_source_q <= result_source;
        line_ready_q <= line_ready;
        strict_q <= strict;
        quantum_q <= quantum;
        block_q <= block;
        queue_length <= length;
        departure_next_valid <= next_valid;
        departure_next_class <= next_class;
        departure_next_source <= next_source;
    end

    class_queues queues (
        .clk               (clk),
        .rst               (rst_q),
        .release_valid     (release_valid_q),
        .release_class     (release_class_q),
        .release_pointer   (release_pointer_q),
        .discard_valid     (discard_valid_q),
        .discard_class     (discard_class_q),
        .discard_pointer   (discard_pointer_q),
        .result_source     (result_source_q),
        .line_ready        (line_ready_q),
        .strict            (strict_q),
        .quantum           (quantum_q),
        .departure_block   (block_q),
        .departure_next_valid (next_valid),
        .departure_next_class (next_class),
        .departure_next_source (next_source),
        .departure_valid   (departure_valid),
        .departure_kind    (departure_kind),
        .departure_class   (departure_class),
        .departure_source  (departure_source),
        .departure_pointer (departure_pointer),
        .read_start        (read_start),
        .read_pointer      (read_pointer),
        .queue_length      (length)
    );

endmodule
