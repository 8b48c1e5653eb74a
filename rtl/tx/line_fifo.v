// Core to tx crossing FIFO of whole cells for the line framer, with reset handshake.
`default_nettype none

module line_fifo #(
    parameter SLOTS = 8                        // power of two, 4 to 32
) (
    // CORE SIDE
    input  wire        core_clk,
    /* verilator lint_off SYNCASYNCNET */   // handshake flags set without a clock, the rest reset with it
    input  wire        core_rst,
    input  wire        cell_start,             // departure to the line, one cycle after can_accept_cell
    output reg         can_accept_cell,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        word_last,
    input  wire        cell_uncorrectable,     // with word_last

    // TX SIDE
    input  wire        tx_clk,
    input  wire        tx_rst,
    /* verilator lint_on SYNCASYNCNET */
    output wire        cell_available,
    output wire        head_uncorrectable,
    input  wire        take,                   // head cell, only with cell_available
    input  wire [3:0]  read_word,
    output wire [63:0] read_data,              // second edge after read_word
    input  wire        release_cell,           // oldest taken cell has left the framer
    output reg         running
);

    localparam integer SLOT_BITS = $clog2(SLOTS);
    localparam integer POINTER_BITS = SLOT_BITS + 1;
    localparam [POINTER_BITS-1:0] FULL = SLOTS[POINTER_BITS-1:0];

    localparam [2:0] C_RUN     = 3'd0;
    localparam [2:0] C_RESET   = 3'd1;
    localparam [2:0] C_CLEAR   = 3'd2;
    localparam [2:0] C_RELEASE = 3'd3;
    localparam [2:0] C_DRAIN   = 3'd4;
    localparam [2:0] C_HELD    = 3'd5;

    localparam [2:0] T_RUN     = 3'd0;
    localparam [2:0] T_RESET   = 3'd1;
    localparam [2:0] T_RELEASE = 3'd2;
    localparam [2:0] T_FINISH  = 3'd3;
    localparam [2:0] T_FLUSH   = 3'd4;
    localparam [2:0] T_HELD    = 3'd5;

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [POINTER_BITS-1:0] from_gray;
        input [POINTER_BITS-1:0] value;
        integer i;
        begin
            from_gray[POINTER_BITS-1] = value[POINTER_BITS-1];
            for (i = POINTER_BITS - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // CELL FLAGS
    // The flag of a slot is written with the ninth word and read in tx only
    // after the write pointer has crossed.
    reg [SLOTS-1:0] uncorrectable;

    // CROSSING REGISTERS
    reg                    core_request;      // core in reset, to tx
    reg                    core_acknowledge;  // answer to a tx reset
    reg [POINTER_BITS-1:0] write_gray;
    reg                    tx_request;        // tx in reset, to core
    reg                    tx_acknowledge;    // answer to a core reset
    reg [POINTER_BITS-1:0] release_gray;

    // CORE SIDE
    reg  [2:0]              core_state;
    reg  [1:0]              core_wait;
    reg  [POINTER_BITS-1:0] write_pointer;    // whole cells, never reset by core_rst
    reg  [3:0]              write_word;
    reg  [1:0]              in_flight;        // started cells not yet written
    reg  [3:0]              spacing;
    wire                    tx_request_sync;
    wire                    tx_acknowledge_sync;
    wire [POINTER_BITS-1:0] release_gray_sync;
    wire [POINTER_BITS-1:0] release_pointer_sync = from_gray(release_gray_sync);

    plane_sync #(.WIDTH(POINTER_BITS + 2)) core_side_sync (
        .clk (core_clk),
        .in  ({tx_request, tx_acknowledge, release_gray}),
        .out ({tx_request_sync, tx_acknowledge_sync, release_gray_sync})
    );

    // A start follows the ready flag by a cycle, so it is judged on the flag
    // of the cycle in which the scheduler decided. A tx reset that drops the
    // flag in between must not lose the departed cell.
    reg  ready_seen;
    wire accepted = cell_start && ready_seen;
    wire writing = word_valid && in_flight != 2'd0;
    wire commit = writing && word_last;

    always @(posedge core_clk)
        if (commit)
            uncorrectable[write_pointer[SLOT_BITS-1:0]] <= cell_uncorrectable;

    // Next values for the registered ready
    reg  [2:0]              core_state_next;
    wire [1:0]              in_flight_next = in_flight + {1'b0, accepted} - {1'b0, commit};
    wire [3:0]              spacing_next = accepted ? 4'd8 : spacing - {3'd0, spacing != 4'd0};
    wire [POINTER_BITS-1:0] write_pointer_next = write_pointer + {{POINTER_BITS-1{1'b0}}, commit};
    wire [POINTER_BITS-1:0] reserved_next = write_pointer_next + {{POINTER_BITS-2{1'b0}}, in_flight_next};

    always @(*) begin
        core_state_next = core_state;
        case (core_state)
            C_RUN:
                if (tx_request_sync)
                    core_state_next = C_DRAIN;
            C_RESET:
                if (tx_acknowledge_sync)
                    core_state_next = C_CLEAR;
            C_CLEAR:
                if (core_wait == 2'd3)
                    core_state_next = C_RELEASE;
            C_RELEASE:
                if (!tx_acknowledge_sync)
                    core_state_next = C_RUN;
            C_DRAIN:
                if (in_flight == 2'd0 && !accepted)
                    core_state_next = C_HELD;
            C_HELD:
                if (!tx_request_sync)
                    core_state_next = C_RUN;
            default:
                core_state_next = C_RESET;
        endcase
    end

    // The write pointer jumps to zero only while tx ignores it, because a
    // multi-bit Gray step is unsafe. The request drops four cycles later, so
    // tx sees the settled pointer before it reads again.
    always @(posedge core_clk) begin
        core_wait <= core_wait + 2'd1;
        if (core_state == C_RESET && tx_acknowledge_sync) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            core_wait <= 2'd0;
        end else begin
            write_pointer <= write_pointer_next;
        end
        write_gray <= to_gray(write_pointer);

        if (core_rst) begin
            core_state <= C_RESET;
            write_word <= 4'd0;
            in_flight <= 2'd0;
            spacing <= 4'd0;
            can_accept_cell <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= can_accept_cell;
            core_state <= core_state_next;
            in_flight <= in_flight_next;
            spacing <= spacing_next;
            if (commit)
                write_word <= 4'd0;
            else if (writing)
                write_word <= write_word + 4'd1;
            can_accept_cell <= core_state_next == C_RUN && !tx_request_sync && spacing_next == 4'd0
                               && reserved_next - release_pointer_sync != FULL;
        end
    end

    // Request and acknowledge are set at once by a reset, so a stopped clock
    // still holds the other side.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_request <= 1'b1;
            core_acknowledge <= 1'b0;
        end else begin
            if (core_state == C_CLEAR && core_wait == 2'd3)
                core_request <= 1'b0;
            if (core_state == C_DRAIN && in_flight == 2'd0 && !accepted)
                core_acknowledge <= 1'b1;
            else if (core_state == C_HELD && !tx_request_sync)
                core_acknowledge <= 1'b0;
        end
    end

    reg  [SLOT_BITS-1:0] read_slot;

    // CELL MEMORY
    // Two DP16KD in 512x36 pseudo dual port mode, written from core on port A
    // and read in tx on port B, in slots of 16 words with nine used. The
    // output registers are on, because the array output alone is too slow
    // to reach the fabric at the tx target.
    wire [8:0]  write_address = {{(9 - SLOT_BITS - 4){1'b0}}, write_pointer[SLOT_BITS-1:0], write_word};
    wire [8:0]  read_address = {{(9 - SLOT_BITS - 4){1'b0}}, read_slot, read_word};
    wire [71:0] block_write = {8'd0, word_data};
    /* verilator lint_off UNUSEDSIGNAL */   // the top eight bits of the pair are spare
    wire [71:0] block_read;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : block
            wire [35:0] write_data = block_write[36*k +: 36];
            wire [35:0] read_out;

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) ram (
                .CLKA(core_clk), .CEA(writing), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
                .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
                .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
                .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
                .DIA16(write_data[16]), .DIA17(write_data[17]),
                .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]),
                .DIB4(write_data[22]), .DIB5(write_data[23]), .DIB6(write_data[24]), .DIB7(write_data[25]),
                .DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
                .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]),
                .DIB16(write_data[34]), .DIB17(write_data[35]),
                .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]),
                .ADA8(write_address[3]), .ADA9(write_address[4]), .ADA10(write_address[5]),
                .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),

                .CLKB(tx_clk), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]),
                .ADB8(read_address[3]), .ADB9(read_address[4]), .ADB10(read_address[5]),
                .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
                .DOA0(read_out[0]), .DOA1(read_out[1]), .DOA2(read_out[2]), .DOA3(read_out[3]),
                .DOA4(read_out[4]), .DOA5(read_out[5]), .DOA6(read_out[6]), .DOA7(read_out[7]),
                .DOA8(read_out[8]), .DOA9(read_out[9]), .DOA10(read_out[10]), .DOA11(read_out[11]),
                .DOA12(read_out[12]), .DOA13(read_out[13]), .DOA14(read_out[14]), .DOA15(read_out[15]),
                .DOA16(read_out[16]), .DOA17(read_out[17]),
                .DOB0(read_out[18]), .DOB1(read_out[19]), .DOB2(read_out[20]), .DOB3(read_out[21]),
                .DOB4(read_out[22]), .DOB5(read_out[23]), .DOB6(read_out[24]), .DOB7(read_out[25]),
                .DOB8(read_out[26]), .DOB9(read_out[27]), .DOB10(read_out[28]), .DOB11(read_out[29]),
                .DOB12(read_out[30]), .DOB13(read_out[31]), .DOB14(read_out[32]), .DOB15(read_out[33]),
                .DOB16(read_out[34]), .DOB17(read_out[35])
            );

            assign block_read[36*k +: 36] = read_out;
        end
    endgenerate

    assign read_data = block_read[63:0];

    // TX SIDE
    reg  [2:0]              tx_state;
    reg  [1:0]              tx_wait;
    reg  [POINTER_BITS-1:0] read_pointer;     // next cell to take
    reg  [POINTER_BITS-1:0] release_pointer;  // next cell to release, never reset by tx_rst
    wire                    core_request_sync;
    wire                    core_acknowledge_sync;
    wire [POINTER_BITS-1:0] write_gray_sync;
    wire [POINTER_BITS-1:0] write_pointer_sync = from_gray(write_gray_sync);
    wire                    taken_open = read_pointer != release_pointer;

    plane_sync #(.WIDTH(POINTER_BITS + 2)) tx_side_sync (
        .clk (tx_clk),
        .in  ({core_request, core_acknowledge, write_gray}),
        .out ({core_request_sync, core_acknowledge_sync, write_gray_sync})
    );

    assign cell_available = tx_state == T_RUN && !core_request_sync && write_pointer_sync != read_pointer;
    assign head_uncorrectable = uncorrectable[read_pointer[SLOT_BITS-1:0]];

    // A tx reset takes the read pointer back to the oldest cell not released,
    // so a frame cut by the reset is sent again whole.
    always @(posedge tx_clk) begin
        tx_wait <= tx_wait + 2'd1;
        if (take) begin
            read_slot <= read_pointer[SLOT_BITS-1:0];
            read_pointer <= read_pointer + 1'b1;
        end
        if (release_cell)
            release_pointer <= release_pointer + 1'b1;
        release_gray <= to_gray(release_pointer);

        if (tx_rst) begin
            tx_state <= T_RESET;
            read_pointer <= release_pointer;
            running <= 1'b0;
        end else begin
            running <= tx_state == T_RUN;
            case (tx_state)
                T_RUN:
                    if (core_request_sync)
                        tx_state <= T_FINISH;
                T_RESET:
                    if (core_request_sync) begin
                        tx_state <= T_FLUSH;
                        tx_wait <= 2'd0;
                    end else if (core_acknowledge_sync) begin
                        tx_state <= T_RELEASE;
                    end
                T_RELEASE:
                    if (core_request_sync) begin
                        tx_state <= T_FLUSH;
                        tx_wait <= 2'd0;
                    end else if (!core_acknowledge_sync) begin
                        tx_state <= T_RUN;
                    end
                T_FINISH:
                    if (!taken_open) begin
                        tx_state <= T_FLUSH;
                        tx_wait <= 2'd0;
                    end
                T_FLUSH: begin
                    read_pointer <= {POINTER_BITS{1'b0}};
                    release_pointer <= {POINTER_BITS{1'b0}};
                    if (tx_wait == 2'd3)
                        tx_state <= T_HELD;
                end
                T_HELD:
                    if (!core_request_sync)
                        tx_state <= T_RUN;
                default:
                    tx_state <= T_RESET;
            endcase
        end
    end

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            tx_request <= 1'b1;
            tx_acknowledge <= 1'b0;
        end else begin
            if (tx_state == T_RESET && (core_request_sync || core_acknowledge_sync))
                tx_request <= 1'b0;
            if (tx_state == T_FLUSH && tx_wait == 2'd3)
                tx_acknowledge <= 1'b1;
            else if (tx_state == T_HELD && !core_request_sync)
                tx_acknowledge <= 1'b0;
        end
    end

endmodule

`default_nettype wire
