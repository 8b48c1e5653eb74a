`default_nettype none
// Source use unit between port registers, for out-of-context runs.
module sourceuse_ooc (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  header_valid,
    input  wire [19:0] header_source,
    input  wire [11:0] header_class,
    input  wire        admit_valid,
    input  wire [3:0]  admit_plane,
    input  wire        depart_valid,
    input  wire [4:0]  depart_source,
    input  wire [2:0]  depart_class,
    input  wire        depart_next_valid,
    input  wire [4:0]  depart_next_source,
    input  wire [2:0]  depart_next_class,
    output reg  [3:0]  use_ready,
    output reg  [47:0] use_count,
    output reg  [3:0]  use_admitted_last,
    input  wire        source_use_read,
    input  wire [7:0]  source_use_address,
    output reg         source_use_valid,
    output reg  [11:0] source_use_data
);

    // INPUT REGISTERS
    // admit_valid comes from a register here. Its late arrival in the device is checked
    // on the netlist by its logic levels instead.
    reg         rst_q, admit_valid_q, depart_valid_q, depart_next_valid_q, source_use_read_q;
    reg  [3:0]  header_valid_q, admit_plane_q;
    reg  [19:0] header_source_q;
    reg  [11:0] header_class_q;
    reg  [4:0]  depart_source_q, depart_next_source_q;
    reg  [2:0]  depart_class_q, depart_next_class_q;
    reg  [7:0]  source_use_address_q;

    always @(posedge clk) begin
        rst_q <= rst;
        header_valid_q <= header_valid;
        header_source_q <= header_source;
        header_class_q <= header_class;
        admit_valid_q <= admit_valid;
        admit_plane_q <= admit_plane;
        depart_valid_q <= depart_valid;
        depart_source_q <= depart_source;
        depart_class_q <= depart_class;
        depart_next_valid_q <= depart_next_valid;
        depart_next_source_q <= depart_next_source;
        depart_next_class_q <= depart_next_class;
        source_use_read_q <= source_use_read;
        source_use_address_q <= source_use_address;
    end

    // UNIT
    wire [3:0]  ready, admitted_last;
    wire [47:0] count;
    wire        data_valid;
    wire [11:0] data;

    admit_source_use unit (
        .clk(clk),
        .rst(rst_q),
        .header_valid(header_valid_q),
        .header_source(header_source_q),
        .header_class(header_class_q),
        .admit_valid(admit_valid_q),
        .admit_plane(admit_plane_q),
        .depart_valid(depart_valid_q),
        .depart_source(depart_source_q),
        .depart_class(depart_class_q),
        .depart_next_valid(depart_next_valid_q),
        .depart_next_source(depart_next_source_q),
        .depart_next_class(depart_next_class_q),
        .use_ready(ready),
        .use_count(count),
        .use_admitted_last(admitted_last),
        .source_use_read(source_use_read_q),
        .source_use_address(source_use_address_q),
        .source_use_valid(data_valid),
        .source_use_data(data)
    );

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        use_ready <= ready;
        use_count <= count;
        use_admitted_last <= admitted_last;
        source_use_valid <= data_valid;
        source_use_data <= data;
    end

endmodule

`default_nettype wire
