// Host register block: configuration, counters, high-water marks, status and interrupts.
`default_nettype none

module regs (
    input  wire              clk,
    input  wire              rst,

    input  wire              qspi_cs_n,
    input  wire              qspi_sck,
    input  wire [3:0]        qspi_io_in,
    output wire [3:0]        qspi_io_out,
    output wire [3:0]        qspi_io_oe,

    output reg  [8*4-1:0]    class_alpha_shift,   // signed, -7 to +3
    output reg  [7:0]        class_lossless,
    output reg  [7:0]        class_strict,
    output reg  [8*8-1:0]    class_quantum,
    output reg  [8*4-1:0]    class_cap,           // {on, k}
    output reg  [11:0]       hysteresis,
    output reg  [2:0]        gap_timeout,         // microseconds
    output reg  [2:0]        plane_down_timeout,  // microseconds
    output reg  [5:0]        soft_reset,          // {tx, core, rx3, rx2, rx1, rx0}

    output reg               config_write,
    output reg  [4:0]        config_field,        // G[c] c, H[c] 8+c, P 16
    output reg  [11:0]       config_value,
    input  wire [17*12-1:0]  config_effective,
    input  wire [16:0]       config_pending,
    input  wire              config_refused,
    input  wire              config_dropped,      // a write that met the datapath reset

    input  wire [3:0]        drop_valid,          // one slot per plane
    input  wire [4*3-1:0]    drop_class,
    input  wire [4*5-1:0]    drop_source,
    input  wire [3:0]        drop_lossless,

    input  wire [6:0]        reorder_event,
    input  wire              reorder_lossless_loss, // late or beyond-window in a lossless class
    input  wire [20*4-1:0]   plane_error_count,   // plane p, kind k at 4*(5p+k)
    input  wire [6*4-1:0]    ecc_corrected_count,
    input  wire [6*4-1:0]    ecc_uncorrectable_count,
    input  wire              ecc_corrected_valid,
    input  wire [15:0]       ecc_corrected_address,
    input  wire              ecc_uncorrectable_valid,
    input  wire [15:0]       ecc_uncorrectable_address,

    input  wire [8*12-1:0]   use_reserve,
    input  wire [8*12-1:0]   use_pool,
    input  wire [8*12-1:0]   use_headroom,
    output reg               source_use_read,
    output reg  [7:0]        source_use_address,  // 8s + c
    input  wire              source_use_valid,
    input  wire [11:0]       source_use_data,
    input  wire              window_span_valid,
    input  wire [2:0]        window_span_class,
    input  wire [6:0]        window_span,

    input  wire [3:0]        plane_locked,
    input  wire [3:0]        plane_up,
    input  wire [3:0]        plane_excluded,
    input  wire [4*2-1:0]    plane_epoch,
    input  wire [3:0]        pll_locked,          // {plane 3, plane 1, tx, core}
    input  wire              line_up,

    output reg               irq,
    output reg               alarm
);

    localparam [31:0] IDENTIFICATION = 32'h4649_4331;
    localparam [31:0] VERSION        = 32'h0001_0000;

    localparam [15:0] ADDRESS_ID            = 16'h0000;
    localparam [15:0] ADDRESS_VERSION       = 16'h0001;
    localparam [15:0] ADDRESS_SCRATCH       = 16'h0002;
    localparam [15:0] ADDRESS_SOFT_RESET    = 16'h0003;
    localparam [15:0] ADDRESS_INT_STATUS    = 16'h0008;
    localparam [15:0] ADDRESS_INT_ENABLE    = 16'h0009;
    localparam [15:0] ADDRESS_ACCESS_ERROR  = 16'h000A;
    localparam [15:0] ADDRESS_PLANE_STATUS  = 16'h0010;
    localparam [15:0] ADDRESS_CLOCK_STATUS  = 16'h0011;
    localparam [15:0] ADDRESS_PENDING       = 16'h0039;
    localparam [15:0] ADDRESS_CONFIG_STATUS = 16'h003A;
    localparam [15:0] ADDRESS_HYSTERESIS    = 16'h003B;
    localparam [15:0] ADDRESS_GAP_TIMEOUT   = 16'h003C;
    localparam [15:0] ADDRESS_DOWN_TIMEOUT  = 16'h003D;
    localparam [15:0] ADDRESS_LOSSLESS_LOSS = 16'h0108;
    localparam [15:0] ADDRESS_ECC_LAST_CORR = 16'h014C;
    localparam [15:0] ADDRESS_ECC_LAST_UNC  = 16'h014D;

    localparam COUNTERS = 48;
    localparam INTERRUPTS = 17;

    // HOST PORT
    wire        bus_read, bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg         bus_read_valid;
    reg         bus_read_mapped;
    reg  [31:0] bus_read_data;
    wire        read_unmapped, command_error, short_transaction;

    qspi_slave host (
        .clk(clk),
        .rst(rst),
        .cs_n(qspi_cs_n),
        .sck(qspi_sck),
        .io_in(qspi_io_in),
        .io_out(qspi_io_out),
        .io_oe(qspi_io_oe),
        .bus_read(bus_read),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_read_valid(bus_read_valid),
        .bus_read_mapped(bus_read_mapped),
        .bus_read_data(bus_read_data),
        .read_unmapped(read_unmapped),
        .command_error(command_error),
        .short_transaction(short_transaction)
    );

    // ADDRESS DECODE
    wire [15:0] a = bus_address;

    wire in_class_drop   = a[15:3] == 13'h0020;
    wire in_reorder      = a[15:3] == 13'h0022 && a[2:0] != 3'd7;
    wire in_plane_error  = a[15:5] == 11'h009 && a[2:0] < 3'd5;
    wire in_ecc          = a[15:4] == 12'h014 && a[3:0] < 4'd12;
    wire in_source       = a[15:5] == 11'h00C;
    wire in_hwm          = a[15:5] == 11'h010 && a[4:3] != 2'd3;
    wire in_class_config = a[15:3] == 13'h0004;
    wire in_source_use   = a[15:8] == 8'h04;
    wire in_config_field = a >= 16'h0028 && a <= 16'h0038;

    wire       counter_hit = in_class_drop || a == ADDRESS_LOSSLESS_LOSS || in_reorder ||
                             in_plane_error || in_ecc;
    wire [4:0] config_index = a[4:0] - 5'd8;
    wire [2:0] class_index  = a[2:0];

    wire read_only = a == ADDRESS_ID || a == ADDRESS_VERSION || a == ADDRESS_PLANE_STATUS ||
                     a == ADDRESS_CLOCK_STATUS || a == ADDRESS_PENDING || in_source_use;
    wire writable  = a == ADDRESS_SCRATCH || a == ADDRESS_SOFT_RESET || a == ADDRESS_INT_STATUS ||
                     a == ADDRESS_INT_ENABLE || a == ADDRESS_ACCESS_ERROR ||
                     a == ADDRESS_CONFIG_STATUS || a == ADDRESS_HYSTERESIS ||
                     a == ADDRESS_GAP_TIMEOUT || a == ADDRESS_DOWN_TIMEOUT ||
                     a == ADDRESS_ECC_LAST_CORR || a == ADDRESS_ECC_LAST_UNC ||
                     in_class_config || in_config_field || counter_hit || in_source || in_hwm;
    wire mapped    = read_only || writable;

    wire write_error = bus_write && !writable;

    // CONTROL AND CONFIGURATION
    reg [31:0] scratch;
    reg [16:0] int_enable;

    always @(posedge clk) begin
        if (rst) begin
            scratch <= 32'd0;
            soft_reset <= 6'd0;
            int_enable <= {INTERRUPTS{1'b0}};
            hysteresis <= 12'd8;
            gap_timeout <= 3'd4;
            plane_down_timeout <= 3'd3;
        end else begin
            if (bus_write && a == ADDRESS_SCRATCH)
                scratch <= bus_write_data;
            if (bus_write && a == ADDRESS_SOFT_RESET)
                soft_reset <= bus_write_data[5:0];
            if (bus_write && a == ADDRESS_INT_ENABLE)
                int_enable <= bus_write_data[INTERRUPTS-1:0];
            if (bus_write && a == ADDRESS_HYSTERESIS)
                hysteresis <= {4'd0, bus_write_data[7:0]};
            if (bus_write && a == ADDRESS_GAP_TIMEOUT)
                gap_timeout <= bus_write_data < 32'd2 ? 3'd2 :
                               bus_write_data > 32'd4 ? 3'd4 : bus_write_data[2:0];
            if (bus_write && a == ADDRESS_DOWN_TIMEOUT)
                plane_down_timeout <= bus_write_data < 32'd1 ? 3'd1 :
                                      bus_write_data > 32'd3 ? 3'd3 : bus_write_data[2:0];
        end
    end

    // Alpha shift is clamped to -7..+3 and quantum to 1..255 as written, so
    // the host reads back the value in force.
    wire [3:0] alpha_written = bus_write_data[3:0];
    wire [3:0] alpha_clamped = (!alpha_written[3] && alpha_written[2:0] > 3'd3) ? 4'd3 :
                               alpha_written == 4'b1000 ? 4'b1001 : alpha_written;
    wire [7:0] quantum_clamped = bus_write_data[23:16] == 8'd0 ? 8'd1 : bus_write_data[23:16];

    integer c;
    always @(posedge clk) begin
        if (rst) begin
            for (c = 0; c < 8; c = c + 1) begin
                class_alpha_shift[4*c +: 4] <= 4'd0;
                class_lossless[c] <= (c >= 4);
                class_strict[c] <= 1'b0;
                class_quantum[8*c +: 8] <= 8'd1;
                class_cap[4*c +: 4] <= 4'd0;
            end
        end else if (bus_write && in_class_config) begin
            class_cap[4*class_index +: 4] <= bus_write_data[15:12];
            class_alpha_shift[4*class_index +: 4] <= alpha_clamped;
            class_lossless[class_index] <= bus_write_data[8];
            class_strict[class_index] <= bus_write_data[9];
            class_quantum[8*class_index +: 8] <= quantum_clamped;
        end
    end

    // G, H and P are held by the admission unit, which applies the pending rule. It drops a
    // strobe that meets its reset and returns config_dropped, which sets ACCESS_ERROR bit 4.
    always @(posedge clk) begin
        config_write <= !rst && bus_write && in_config_field;
        config_field <= config_index;
        config_value <= bus_write_data[31:12] != 20'd0 ? 12'hFFF : bus_write_data[11:0];
    end

    // COUNTER INCREMENTS
    // Counter k sits at RAM address a[6:0] of its register: 0-7 class drops,
    // 8 lossless loss, 9-15 reorder, 16-35 plane errors (plane p, kind j at
    // 16+5p+j), 36-47 ECC (bank b at 36+2b and 37+2b).
    wire [8*3-1:0]          class_drops;
    wire [2:0]              lossless_drops;
    wire [COUNTERS*4-1:0]   counter_increment;

    function [2:0] drops_of_class(input [3:0] valid, input [11:0] classes, input [2:0] target);
        drops_of_class = {2'd0, valid[0] && classes[2:0] == target} +
                         {2'd0, valid[1] && classes[5:3] == target} +
                         {2'd0, valid[2] && classes[8:6] == target} +
                         {2'd0, valid[3] && classes[11:9] == target};
    endfunction

    function [6:0] counter_ram_address(input integer k);
        if (k < 9)
            counter_ram_address = k[6:0];
        else if (k < 16)
            counter_ram_address = 7'h10 + k[6:0] - 7'd9;
        else if (k < 36)
            counter_ram_address = 7'h20 + 7'd8 * ((k[6:0] - 7'd16) / 7'd5) + (k[6:0] - 7'd16) % 7'd5;
        else
            counter_ram_address = 7'h40 + k[6:0] - 7'd36;
    endfunction

    assign lossless_drops = drops_of_class(drop_valid & drop_lossless, 12'd0, 3'd0) +
                            {2'd0, reorder_lossless_loss};

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : class_increment
            localparam [2:0] CLASS = i;
            assign class_drops[3*i +: 3] = drops_of_class(drop_valid, drop_class, CLASS);
            assign counter_increment[4*i +: 4] = {1'b0, class_drops[3*i +: 3]};
        end
        assign counter_increment[4*8 +: 4] = {1'b0, lossless_drops};
        for (i = 0; i < 7; i = i + 1) begin : reorder_increment
            assign counter_increment[4*(9+i) +: 4] = {3'd0, reorder_event[i]};
        end
        assign counter_increment[4*16 +: 80] = plane_error_count;
        for (i = 0; i < 6; i = i + 1) begin : ecc_increment
            assign counter_increment[4*(36+2*i) +: 4] = ecc_corrected_count[4*i +: 4];
            assign counter_increment[4*(37+2*i) +: 4] = ecc_uncorrectable_count[4*i +: 4];
        end
    endgenerate

    // COUNTER RAM
    // Every counter lives in one RAM, updated by read-modify-write at one
    // operation a cycle. An event counter gathers its increments in an 8-bit
    // accumulator until the scanner or a host access folds them in, so a host
    // read is exact. Source drops wait in one holding register per plane.
    // Stages are request, issue, fetch (accumulator taken) and execute.
    reg         request_valid, request_load;
    reg  [6:0]  request_address;
    reg  [31:0] request_data;

    always @(posedge clk) begin
        request_valid <= !rst && (bus_read || bus_write) && (counter_hit || in_source);
        request_load <= bus_write;
        request_address <= in_source ? {2'b11, a[4:0]} : a[6:0];
        request_data <= bus_write_data;
    end

    reg  [3:0]  hold_valid;
    reg  [19:0] hold_source;
    reg  [6:0]  scan_address;

    reg         issue_load, issue_scan, issue_increment;
    reg  [6:0]  issue_address;
    reg  [3:0]  served;

    always @(*) begin
        served = 4'd0;
        issue_scan = 1'b0;
        issue_load = request_load;
        issue_increment = 1'b0;
        issue_address = request_address;
        if (request_valid) begin
            issue_load = request_load;
        end else begin
            issue_load = 1'b0;
            issue_increment = |hold_valid;
            if (hold_valid[0]) begin
                issue_address = {2'b11, hold_source[4:0]};
                served = 4'b0001;
            end else if (hold_valid[1]) begin
                issue_address = {2'b11, hold_source[9:5]};
                served = 4'b0010;
            end else if (hold_valid[2]) begin
                issue_address = {2'b11, hold_source[14:10]};
                served = 4'b0100;
            end else if (hold_valid[3]) begin
                issue_address = {2'b11, hold_source[19:15]};
                served = 4'b1000;
            end else begin
                issue_scan = 1'b1;
                issue_address = scan_address;
            end
        end
    end

    // The scanner skips the holes of the counter map.
    always @(posedge clk) begin
        if (rst)
            scan_address <= 7'h00;
        else if (issue_scan)
            scan_address <= scan_address == 7'h08 ? 7'h10 :
                            scan_address == 7'h16 ? 7'h20 :
                            scan_address == 7'h3C ? 7'h40 :
                            scan_address == 7'h4B ? 7'h00 :
                            (scan_address[6:5] == 2'b01 && scan_address[2:0] == 3'd4) ?
                                scan_address + 7'd4 : scan_address + 7'd1;
    end

    wire [3:0] hold_free   = ~hold_valid | served;
    wire       source_lost = |(drop_valid & ~hold_free);
    integer    plane;

    always @(posedge clk) begin
        if (rst)
            hold_valid <= 4'd0;
        else
            hold_valid <= (hold_valid & ~served) | drop_valid;
        for (plane = 0; plane < 4; plane = plane + 1)
            if (drop_valid[plane] && hold_free[plane])
                hold_source[5*plane +: 5] <= drop_source[5*plane +: 5];
    end

    reg         fetch_load, fetch_increment;
    reg  [6:0]  fetch_address;
    reg  [31:0] fetch_data;

    always @(posedge clk) begin
        fetch_load <= issue_load;
        fetch_increment <= issue_increment;
        fetch_address <= rst ? 7'h7F : issue_address;
        fetch_data <= request_data;
    end

    // Accumulators. The one taken in the fetch cycle restarts from that
    // cycle's increment, so a host write keeps a same-cycle increment. Each
    // accumulator decodes the next fetch address from the issue sources a
    // cycle early, which keeps the address compare out of the OR of the taken
    // counts. A source drop never names an accumulator.
    wire [COUNTERS-1:0]   taken;
    wire [COUNTERS-1:0]   accumulator_full;
    wire [COUNTERS*8-1:0] taken_value;

    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : accumulator
            localparam [6:0] RAM_ADDRESS = counter_ram_address(i);
            reg  [7:0] count;
            reg        full;
            reg        fetch_taken;
            wire [8:0] sum = {1'b0, taken[i] ? 8'd0 : count} + {5'd0, counter_increment[4*i +: 4]};

            assign taken[i] = fetch_taken;
            assign taken_value[8*i +: 8] = taken[i] ? count : 8'd0;
            assign accumulator_full[i] = full;

            always @(posedge clk) begin
                fetch_taken <= !rst && (request_valid ? request_address == RAM_ADDRESS :
                                        hold_valid == 4'd0 && scan_address == RAM_ADDRESS);
                if (rst) begin
                    count <= 8'd0;
                    full <= 1'b0;
                end else begin
                    count <= sum[8] ? 8'hFF : sum[7:0];
                    full <= sum[8];
                end
            end
        end
    endgenerate

    wire counter_lost = |accumulator_full;

    reg [7:0] accumulated;
    integer   n;
    always @(*) begin
        accumulated = 8'd0;
        for (n = 0; n < COUNTERS; n = n + 1)
            accumulated = accumulated | taken_value[8*n +: 8];
    end

    // Read-modify-write. An entry not written since reset reads as zero, so
    // no clearing pass is needed and the port works in the first cycle after
    // reset. The RAM is read from the issue stage and its output registered
    // in the fabric, so the two writes still in flight are forwarded. Their
    // address compares are made a cycle early against the fetch address.
    (* ram_style = "block" *)
    reg  [31:0]  counter_ram [0:127];
    reg  [127:0] entry_valid;
    reg  [31:0]  ram_data, ram_data_held;
    reg          ram_valid_held;
    reg          execute_load;
    reg  [6:0]   execute_address;
    reg  [31:0]  execute_data;
    reg  [6:0]   write_address_1;
    reg  [31:0]  write_data_1, write_data_2;
    reg          write_valid_1;
    reg          forward_1, forward_2;            // execute address matches write 1, write 2

    // The written flag is looked up at the fetch address, a cycle after the
    // RAM read, so the issue choice stays off the lookup. It can differ from
    // the flag of the issue cycle only for the entry of write 1, and that
    // entry takes the second forwarding path.
    wire [31:0] counter_current   = forward_1 ? write_data_1 :
                                    forward_2 ? write_data_2 :
                                    ram_valid_held ? ram_data_held : 32'd0;
    wire [32:0] counter_sum       = {1'b0, counter_current} + {1'b0, execute_data};
    wire [31:0] counter_saturated = counter_sum[32] ? 32'hFFFF_FFFF : counter_sum[31:0];
    wire [31:0] counter_updated   = execute_load ? execute_data : counter_saturated;

    always @(posedge clk) begin
        counter_ram[execute_address] <= counter_updated;
        ram_data <= counter_ram[issue_address];
        ram_data_held <= ram_data;

        execute_load <= fetch_load;
        execute_address <= fetch_address;
        // A source drop never takes an accumulator, so its 1 can be ORed in.
        execute_data <= fetch_load ? fetch_data : {24'd0, accumulated[7:1], accumulated[0] | fetch_increment};
        write_address_1 <= execute_address;
        write_data_1 <= counter_updated;
        write_data_2 <= write_data_1;
        if (rst) begin
            entry_valid <= 128'd0;
            ram_valid_held <= 1'b0;
            write_valid_1 <= 1'b0;
            forward_1 <= 1'b0;
            forward_2 <= 1'b0;
        end else begin
            entry_valid[execute_address] <= 1'b1;
            ram_valid_held <= entry_valid[fetch_address];
            write_valid_1 <= 1'b1;
            forward_1 <= fetch_address == execute_address;
            forward_2 <= write_valid_1 && fetch_address == write_address_1;
        end
    end

    // HIGH-WATER MARKS
    // A write loads the mark, and the mark never reads below the use seen in
    // the same cycle. The use is compared with the written word and with the
    // mark side by side, so the address decode only picks the result and stays
    // off the carry chains.
    wire [8*12-1:0] hwm_total_value;
    wire [8*12-1:0] hwm_headroom_value;
    wire [8*7-1:0]  hwm_window_value;

    // The window span comes from the last reorder stage, so it is registered before the
    // compare and a span raises its mark a cycle later.
    reg         span_valid;
    reg  [2:0]  span_class;
    reg  [6:0]  span_value;

    always @(posedge clk) begin
        span_valid <= !rst && window_span_valid;
        span_class <= window_span_class;
        span_value <= window_span;
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : mark
            localparam [15:0] TOTAL_ADDRESS    = 16'h0200 + i;
            localparam [15:0] HEADROOM_ADDRESS = 16'h0208 + i;
            localparam [15:0] WINDOW_ADDRESS   = 16'h0210 + i;
            localparam [2:0]  CLASS            = i;
            reg  [11:0] total_use;
            reg  [11:0] total_mark, headroom_mark;
            reg  [6:0]  window_mark;

            wire [11:0] headroom_use  = use_headroom[12*i +: 12];
            wire [6:0]  window_seen   = (span_valid && span_class == CLASS) ? span_value : 7'd0;
            wire        total_write    = bus_write && a == TOTAL_ADDRESS;
            wire        headroom_write = bus_write && a == HEADROOM_ADDRESS;
            wire        window_write   = bus_write && a == WINDOW_ADDRESS;

            wire [11:0] total_kept      = total_use > total_mark ? total_use : total_mark;
            wire [11:0] total_loaded    = total_use > bus_write_data[11:0] ? total_use : bus_write_data[11:0];
            wire [11:0] headroom_kept   = headroom_use > headroom_mark ? headroom_use : headroom_mark;
            wire [11:0] headroom_loaded = headroom_use > bus_write_data[11:0] ? headroom_use : bus_write_data[11:0];
            wire [6:0]  window_kept     = window_seen > window_mark ? window_seen : window_mark;
            wire [6:0]  window_loaded   = window_seen > bus_write_data[6:0] ? window_seen : bus_write_data[6:0];

            always @(posedge clk) begin
                total_use <= use_reserve[12*i +: 12] + use_pool[12*i +: 12] + headroom_use;
                if (rst) begin
                    total_mark <= 12'd0;
                    headroom_mark <= 12'd0;
                    window_mark <= 7'd0;
                end else begin
                    total_mark <= total_write ? total_loaded : total_kept;
                    headroom_mark <= headroom_write ? headroom_loaded : headroom_kept;
                    window_mark <= window_write ? window_loaded : window_kept;
                end
            end

            assign hwm_total_value[12*i +: 12] = total_mark;
            assign hwm_headroom_value[12*i +: 12] = headroom_mark;
            assign hwm_window_value[7*i +: 7] = window_mark;
        end
    endgenerate

    // ERRORS AND INTERRUPTS
    // Write one to clear. A hardware set in the cycle of the clear wins.
    reg  [4:0]  access_error;
    reg         config_refused_flag;
    reg  [16:0] int_status;
    reg  [3:0]  plane_up_last;
    reg  [3:0]  pll_locked_last;

    // PLL lock levels
    (* async_reg = "true" *) reg [3:0] pll_locked_meta;
    (* async_reg = "true" *) reg [3:0] pll_locked_sync;

    always @(posedge clk) begin
        pll_locked_meta <= pll_locked;
        pll_locked_sync <= pll_locked_meta;
    end
    reg         line_up_last;
    reg  [16:0] pending_last;
    reg  [15:0] ecc_corrected_last, ecc_uncorrectable_last;
    reg         ecc_corrected_seen, ecc_uncorrectable_seen;

    wire [4:0]  access_event = {config_dropped, short_transaction, command_error, write_error,
                                read_unmapped};
    wire [16:0] int_event = {
        source_lost | counter_lost,
        ~plane_up_last & plane_up,
        plane_up_last & ~plane_up,
        line_up_last & ~line_up,
        |(pll_locked_last & ~pll_locked_sync),
        |access_event,
        |(pending_last & ~config_pending),
        config_refused,
        |ecc_corrected_count,
        |ecc_uncorrectable_count,
        |(drop_valid & drop_lossless) | reorder_lossless_loss
    };

    wire [16:0] clear_mask = bus_write ? bus_write_data[16:0] : 17'd0;
    wire        clear_seen = bus_write && bus_write_data[31];

    always @(posedge clk) begin
        if (rst) begin
            ecc_corrected_last <= 16'd0;
            ecc_uncorrectable_last <= 16'd0;
            access_error <= 5'd0;
            config_refused_flag <= 1'b0;
            int_status <= {INTERRUPTS{1'b0}};
            plane_up_last <= 4'd0;
            pll_locked_last <= 4'd0;
            line_up_last <= 1'b0;
            pending_last <= 17'd0;
            ecc_corrected_seen <= 1'b0;
            ecc_uncorrectable_seen <= 1'b0;
            irq <= 1'b0;
            alarm <= 1'b0;
        end else begin
            if (ecc_corrected_valid)
                ecc_corrected_last <= ecc_corrected_address;
            if (ecc_uncorrectable_valid)
                ecc_uncorrectable_last <= ecc_uncorrectable_address;

            access_error <= (access_error & ~(a == ADDRESS_ACCESS_ERROR ? clear_mask[4:0] : 5'd0)) |
                            access_event;
            config_refused_flag <= (config_refused_flag &
                                    ~(a == ADDRESS_CONFIG_STATUS && clear_mask[0])) | config_refused;
            int_status <= (int_status &
                           ~(a == ADDRESS_INT_STATUS ? clear_mask[INTERRUPTS-1:0] : 17'd0)) | int_event;
            ecc_corrected_seen <= (ecc_corrected_seen &
                                   ~(a == ADDRESS_ECC_LAST_CORR && clear_seen)) | ecc_corrected_valid;
            ecc_uncorrectable_seen <= (ecc_uncorrectable_seen &
                                       ~(a == ADDRESS_ECC_LAST_UNC && clear_seen)) | ecc_uncorrectable_valid;
            plane_up_last <= plane_up;
            pll_locked_last <= pll_locked_sync;
            line_up_last <= line_up;
            pending_last <= config_pending;
            irq <= |(int_status & int_enable);
            alarm <= int_status[0] | int_status[1];
        end
    end

    // READ PATH
    // The address is held on the first edge, the register word selected on
    // the second, and the counter RAM joins it after its execute stage. The
    // address is decoded into a register code when it is held, so the second
    // stage is only a multiplexer.
    localparam [4:0] READ_NONE          = 5'd0;
    localparam [4:0] READ_TOTAL_MARK    = 5'd1;
    localparam [4:0] READ_HEADROOM_MARK = 5'd2;
    localparam [4:0] READ_WINDOW_MARK   = 5'd3;
    localparam [4:0] READ_CLASS_CONFIG  = 5'd4;
    localparam [4:0] READ_CONFIG_FIELD  = 5'd5;
    localparam [4:0] READ_ID            = 5'd6;
    localparam [4:0] READ_VERSION       = 5'd7;
    localparam [4:0] READ_SCRATCH       = 5'd8;
    localparam [4:0] READ_SOFT_RESET    = 5'd9;
    localparam [4:0] READ_INT_STATUS    = 5'd10;
    localparam [4:0] READ_INT_ENABLE    = 5'd11;
    localparam [4:0] READ_ACCESS_ERROR  = 5'd12;
    localparam [4:0] READ_PLANE_STATUS  = 5'd13;
    localparam [4:0] READ_CLOCK_STATUS  = 5'd14;
    localparam [4:0] READ_PENDING       = 5'd15;
    localparam [4:0] READ_CONFIG_STATUS = 5'd16;
    localparam [4:0] READ_HYSTERESIS    = 5'd17;
    localparam [4:0] READ_GAP_TIMEOUT   = 5'd18;
    localparam [4:0] READ_DOWN_TIMEOUT  = 5'd19;
    localparam [4:0] READ_ECC_LAST_CORR = 5'd20;
    localparam [4:0] READ_ECC_LAST_UNC  = 5'd21;

    function [4:0] read_code_of(input [15:0] address);
        casez (address)
            16'b0000_0010_0000_0???: read_code_of = READ_TOTAL_MARK;
            16'b0000_0010_0000_1???: read_code_of = READ_HEADROOM_MARK;
            16'b0000_0010_0001_0???: read_code_of = READ_WINDOW_MARK;
            16'b0000_0000_0010_0???: read_code_of = READ_CLASS_CONFIG;
            16'b0000_0000_0010_1???,
            16'b0000_0000_0011_0???,
            16'b0000_0000_0011_1000: read_code_of = READ_CONFIG_FIELD;
            ADDRESS_ID:            read_code_of = READ_ID;
            ADDRESS_VERSION:       read_code_of = READ_VERSION;
            ADDRESS_SCRATCH:       read_code_of = READ_SCRATCH;
            ADDRESS_SOFT_RESET:    read_code_of = READ_SOFT_RESET;
            ADDRESS_INT_STATUS:    read_code_of = READ_INT_STATUS;
            ADDRESS_INT_ENABLE:    read_code_of = READ_INT_ENABLE;
            ADDRESS_ACCESS_ERROR:  read_code_of = READ_ACCESS_ERROR;
            ADDRESS_PLANE_STATUS:  read_code_of = READ_PLANE_STATUS;
            ADDRESS_CLOCK_STATUS:  read_code_of = READ_CLOCK_STATUS;
            ADDRESS_PENDING:       read_code_of = READ_PENDING;
            ADDRESS_CONFIG_STATUS: read_code_of = READ_CONFIG_STATUS;
            ADDRESS_HYSTERESIS:    read_code_of = READ_HYSTERESIS;
            ADDRESS_GAP_TIMEOUT:   read_code_of = READ_GAP_TIMEOUT;
            ADDRESS_DOWN_TIMEOUT:  read_code_of = READ_DOWN_TIMEOUT;
            ADDRESS_ECC_LAST_CORR: read_code_of = READ_ECC_LAST_CORR;
            ADDRESS_ECC_LAST_UNC:  read_code_of = READ_ECC_LAST_UNC;
            default:               read_code_of = READ_NONE;
        endcase
    endfunction

    reg  [4:0]  read_code;
    reg  [2:0]  read_class;
    reg  [4:0]  read_field;
    reg  [2:0]  read_stage;
    reg         read_counter_1, read_counter_2;
    reg         read_mapped_1, read_mapped_2, read_mapped_3;
    reg  [31:0] read_word;
    reg  [31:0] read_word_2;
    reg         read_config_2;                    // read_word_2 is replaced by the field word
    reg  [12:0] read_field_word_2;                // {pending, value}
    reg         read_from_sum;                    // counter read, not a host load
    reg  [31:0] read_other;                       // read word otherwise

    reg  [11:0] read_config;
    reg  [11:0] read_total_mark, read_headroom_mark;
    reg  [6:0]  read_window_mark;

    always @(*) begin
        read_config = 12'd0;
        for (n = 0; n < 17; n = n + 1)
            if (read_field == n[4:0])
                read_config = config_effective[12*n +: 12];
        read_total_mark = 12'd0;
        read_headroom_mark = 12'd0;
        read_window_mark = 7'd0;
        for (n = 0; n < 8; n = n + 1)
            if (read_class == n[2:0]) begin
                read_total_mark = hwm_total_value[12*n +: 12];
                read_headroom_mark = hwm_headroom_value[12*n +: 12];
                read_window_mark = hwm_window_value[7*n +: 7];
            end
    end

    // The class index drives the multiplexers of this block and the field
    // index those of the admission unit's values, so each has its own
    // register. They hold the same low bits and would otherwise be merged.
    (* keep *)
    always @(posedge clk)
        if (bus_read)
            read_class <= class_index;

    (* keep *)
    always @(posedge clk)
        if (bus_read)
            read_field <= config_index;

    always @(*) begin
        read_word = 32'd0;
        case (read_code)
            READ_TOTAL_MARK:    read_word = {20'd0, read_total_mark};
            READ_HEADROOM_MARK: read_word = {20'd0, read_headroom_mark};
            READ_WINDOW_MARK:   read_word = {25'd0, read_window_mark};
            READ_CLASS_CONFIG:  read_word = {8'd0, class_quantum[8*read_class +: 8],
                                             class_cap[4*read_class +: 4], 2'd0,
                                             class_strict[read_class], class_lossless[read_class],
                                             4'd0, class_alpha_shift[4*read_class +: 4]};
            READ_ID:            read_word = IDENTIFICATION;
            READ_VERSION:       read_word = VERSION;
            READ_SCRATCH:       read_word = scratch;
            READ_SOFT_RESET:    read_word = {26'd0, soft_reset};
            READ_INT_STATUS:    read_word = {15'd0, int_status};
            READ_INT_ENABLE:    read_word = {15'd0, int_enable};
            READ_ACCESS_ERROR:  read_word = {27'd0, access_error};
            READ_PLANE_STATUS:  read_word = {
                2'd0, plane_epoch[7:6], 1'b0, plane_excluded[3], plane_up[3], plane_locked[3],
                2'd0, plane_epoch[5:4], 1'b0, plane_excluded[2], plane_up[2], plane_locked[2],
                2'd0, plane_epoch[3:2], 1'b0, plane_excluded[1], plane_up[1], plane_locked[1],
                2'd0, plane_epoch[1:0], 1'b0, plane_excluded[0], plane_up[0], plane_locked[0]};
            READ_CLOCK_STATUS:  read_word = {23'd0, line_up, 4'd0, pll_locked_sync};
            READ_PENDING:       read_word = {15'd0, config_pending};
            READ_CONFIG_STATUS: read_word = {31'd0, config_refused_flag};
            READ_HYSTERESIS:    read_word = {20'd0, hysteresis};
            READ_GAP_TIMEOUT:   read_word = {29'd0, gap_timeout};
            READ_DOWN_TIMEOUT:  read_word = {29'd0, plane_down_timeout};
            READ_ECC_LAST_CORR: read_word = {ecc_corrected_seen, 15'd0, ecc_corrected_last};
            READ_ECC_LAST_UNC:  read_word = {ecc_uncorrectable_seen, 15'd0, ecc_uncorrectable_last};
            default:            read_word = 32'd0;
        endcase
    end

    // SOURCE USE READS
    // The counts live in admission, which answers within eight cycles. The host leaves two
    // dummy SCK cycles, at least 18 core cycles, before the first nibble, so these reads
    // complete later than the others. A read that admission drops in a core reset is
    // answered with zero after 12 cycles.
    reg         source_waiting;
    reg  [3:0]  source_wait;
    reg         read_source_1, read_source_2, read_source_3;

    always @(posedge clk) begin
        source_use_read <= !rst && bus_read && in_source_use;
        if (bus_read)
            source_use_address <= a[7:0];
        if (rst || !source_waiting)
            source_wait <= 4'd0;
        else
            source_wait <= source_wait + 4'd1;
        if (rst)
            source_waiting <= 1'b0;
        else if (bus_read && in_source_use)
            source_waiting <= 1'b1;
        else if (source_use_valid || source_wait == 4'd12)
            source_waiting <= 1'b0;
    end

    always @(posedge clk) begin
        if (bus_read) begin
            read_source_1 <= in_source_use;
            read_code <= read_code_of(a);
            read_mapped_1 <= mapped;
            read_counter_1 <= counter_hit || in_source;
        end
        read_word_2 <= read_word;
        read_config_2 <= read_code == READ_CONFIG_FIELD;
        read_field_word_2 <= {config_pending[read_field], read_config};
        read_mapped_2 <= read_mapped_1;
        read_counter_2 <= read_counter_1;
        read_from_sum <= read_counter_2 && !fetch_load;
        read_other <= read_counter_2 ? fetch_data :
                      read_config_2 ? {read_field_word_2[12], 19'd0, read_field_word_2[11:0]} : read_word_2;
        read_mapped_3 <= read_mapped_2;
        read_source_2 <= read_source_1;
        read_source_3 <= read_source_2;
        if (source_waiting && (source_use_valid || source_wait == 4'd12)) begin
            bus_read_data <= {20'd0, source_use_valid ? source_use_data : 12'd0};
            bus_read_mapped <= 1'b1;
        end else if (read_stage[2]) begin
            bus_read_data <= read_from_sum ? counter_saturated : read_other;
            bus_read_mapped <= read_mapped_3;
        end
        if (rst) begin
            read_stage <= 3'd0;
            bus_read_valid <= 1'b0;
        end else begin
            read_stage <= {read_stage[1:0], bus_read};
            bus_read_valid <= read_stage[2] && !read_source_3 ||
                              source_waiting && (source_use_valid || source_wait == 4'd12);
        end
    end

endmodule
