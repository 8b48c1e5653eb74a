`default_nettype none
// Out-of-context timing wrapper: every port of the admission unit behind a register.
module admit_ooc (
    input  wire             clk,
    input  wire             rst,
    input  wire [3:0]       arrival_valid,
    input  wire [19:0]      arrival_source,
    input  wire [11:0]      arrival_class,
    input  wire [63:0]      arrival_seq,
    input  wire [3:0]       header_valid,
    output reg  [3:0]       arrival_taken,
    output reg  [3:0]       arrival_admitted,
    output reg  [7:0]       arrival_region,
    output reg              admission_hold,
    input  wire             departure_valid,
    input  wire [2:0]       departure_class,
    input  wire [11:0]      departure_pointer,
    input  wire             departure_next_valid,
    input  wire [2:0]       departure_next_class,
    input  wire [4:0]       departure_next_source,
    output reg              departure_block,
    output reg  [3:0]       target_valid,
    output reg  [47:0]      target_pointer,
    output reg  [5:0]       bank_write,
    output reg  [11:0]      bank_plane,
    output reg  [53:0]      bank_address,
    output reg  [3:0]       event_valid,
    output reg  [155:0]     event_data,
    input  wire [7:0]       window_term,
    output reg  [7:0]       xoff,
    input  wire [7:0]       lossless,
    input  wire [31:0]      alpha_shift,
    input  wire [7:0]       hysteresis,
    input  wire [31:0]      cap,
    input  wire             config_write,
    input  wire [4:0]       config_field,
    input  wire [11:0]      config_value,
    output reg  [16:0]      config_pending,
    output reg              config_refused,
    output reg              config_dropped,
    output reg  [203:0]     config_effective,
    output reg  [95:0]      use_reserve,
    output reg  [95:0]      use_pool,
    output reg  [95:0]      use_headroom,
    output reg  [11:0]      pool_total,
    output reg  [3:0]       drop_valid,
    output reg  [3:0]       drop_lossless,
    output reg  [59:0]      free_count,
    input  wire             source_use_read,
    input  wire [7:0]       source_use_address,
    output reg              source_use_valid,
    output reg  [11:0]      source_use_data
);

    // INPUT REGISTERS
    reg         rst_q;
    reg [3:0]   arrival_valid_q;
    reg [19:0]  arrival_source_q;
    reg [11:0]  arrival_class_q;
    reg [63:0]  arrival_seq_q;
    reg [3:0]   header_valid_q;
    reg [4:0]   departure_next_source_q;
    reg [31:0]  cap_q;
    reg         source_use_read_q;
    reg [7:0]   source_use_address_q;
    reg         departure_valid_q;
    reg [2:0]   departure_class_q;
    reg [11:0]  departure_pointer_q;
    reg         departure_next_valid_q;
    reg [2:0]   departure_next_class_q;
    reg [7:0]   window_term_q;
    reg [7:0]   lossless_q;
    reg [31:0]  alpha_shift_q;
    reg [7:0]   hysteresis_q;
    reg         config_write_q;
    reg [4:0]   config_field_q;
    reg [11:0]  config_value_q;

    always @(posedge clk) begin
        rst_q <= rst;
        arrival_valid_q <= arrival_valid;
        arrival_source_q <= arrival_source;
        arrival_class_q <= arrival_class;
        arrival_seq_q <= arrival_seq;
        header_valid_q <= header_valid;
        departure_next_source_q <= departure_next_source;
        cap_q <= cap;
        source_use_read_q <= source_use_read;
        source_use_address_q <= source_use_address;
        departure_valid_q <= departure_valid;
        departure_class_q <= departure_class;
        departure_pointer_q <= departure_pointer;
        departure_next_valid_q <= departure_next_valid;
        departure_next_class_q <= departure_next_class;
        window_term_q <= window_term;
        lossless_q <= lossless;
        alpha_shift_q <= alpha_shift;
        hysteresis_q <= hysteresis;
        config_write_q <= config_write;
        config_field_q <= config_field;
        config_value_q <= config_value;
    end

    // UNIT
    wire [3:0]   taken, admitted, target_valid_w, event_valid_w, drop_valid_w, drop_lossless_w;
    wire [7:0]   region, xoff_w;
    wire [47:0]  target_pointer_w;
    wire [5:0]   bank_write_w;
    wire [11:0]  bank_plane_w, pool_total_w;
    wire [53:0]  bank_address_w;
    wire [155:0] event_data_w;
    wire [16:0]  pending_w;
    wire         refused_w, dropped_w;
    wire [203:0] effective_w;
    wire [95:0]  reserve_w, pool_w, headroom_w;
    wire         hold_w, block_w;
    wire [59:0]  free_count_w;
    wire         source_use_valid_w;
    wire [11:0]  source_use_data_w;

    admit unit (
        .clk(clk), .rst(rst_q), .keep_rst(rst_q),
        .arrival_valid(arrival_valid_q), .arrival_source(arrival_source_q),
        .arrival_class(arrival_class_q), .arrival_seq(arrival_seq_q), .header_valid(header_valid_q),
        .arrival_taken(taken), .arrival_admitted(admitted), .arrival_region(region),
        .admission_hold(hold_w),
        .departure_valid(departure_valid_q), .departure_class(departure_class_q),
        .departure_pointer(departure_pointer_q),
        .departure_next_valid(departure_next_valid_q), .departure_next_class(departure_next_class_q),
        .departure_next_source(departure_next_source_q),
        .departure_block(block_w),
        .target_valid(target_valid_w), .target_pointer(target_pointer_w),
        .bank_write(bank_write_w), .bank_plane(bank_plane_w), .bank_address(bank_address_w),
        .event_valid(event_valid_w), .event_data(event_data_w),
        .window_term(window_term_q), .xoff(xoff_w),
        .lossless(lossless_q), .alpha_shift(alpha_shift_q), .hysteresis(hysteresis_q), .cap(cap_q),
        .config_write(config_write_q), .config_field(config_field_q), .config_value(config_value_q),
        .config_pending(pending_w), .config_refused(refused_w), .config_dropped(dropped_w),
        .config_effective(effective_w),
        .use_reserve(reserve_w), .use_pool(pool_w), .use_headroom(headroom_w),
        .pool_total(pool_total_w), .drop_valid(drop_valid_w), .drop_lossless(drop_lossless_w),
        .free_count(free_count_w),
        .source_use_read(source_use_read_q), .source_use_address(source_use_address_q),
        .source_use_valid(source_use_valid_w), .source_use_data(source_use_data_w)
    );

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        arrival_taken <= taken;
        arrival_admitted <= admitted;
        arrival_region <= region;
        admission_hold <= hold_w;
        departure_block <= block_w;
        free_count <= free_count_w;
        target_valid <= target_valid_w;
        target_pointer <= target_pointer_w;
        bank_write <= bank_write_w;
        bank_plane <= bank_plane_w;
        bank_address <= bank_address_w;
        event_valid <= event_valid_w;
        event_data <= event_data_w;
        xoff <= xoff_w;
        config_pending <= pending_w;
        config_refused <= refused_w;
        config_dropped <= dropped_w;
        config_effective <= effective_w;
        use_reserve <= reserve_w;
        use_pool <= pool_w;
        use_headroom <= headroom_w;
        pool_total <= pool_total_w;
        drop_valid <= drop_valid_w;
        drop_lossless <= drop_lossless_w;
        source_use_valid <= source_use_valid_w;
        source_use_data <= source_use_data_w;
    end

endmodule
