`default_nettype none
// Plane to core crossing FIFO in cell slots, with reset handshake and cell assembly.
module plane_fifo #(
    parameter STATUS_WIDTH = 96
) (
    // RX SIDE
    input  wire                    wclk,
    // The receiver copies this reset into registers of its own, while the
    // write side here takes it asynchronously, so the mix is waived.
    /* verilator lint_off SYNCASYNCNET */
    input  wire                    wrst,
    /* verilator lint_on SYNCASYNCNET */
    output wire                    wr_ready,
    output wire                    wr_hold,
    input  wire                    wr_en,
    input  wire [3:0]              wr_word,
    input  wire [71:0]             wr_data,
    input  wire                    wr_commit,
    input  wire                    wr_locked,
    input  wire                    wr_heartbeat,
    input  wire [STATUS_WIDTH-1:0] wr_status,

    // CORE SIDE
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    status_rst,     // register reset, for the status path alone
    output reg                     cell_valid,
    output reg                     header_valid,   // word 0 of the cell being gathered or shown is in cell_data
    output reg  [647:0]            cell_data,
    input  wire                    cell_taken,
    output reg  [71:0]             write_word,
    output reg                     cells_discarded_event,
    output wire                    rx_in_reset,
    output wire                    rx_locked,
    output wire                    rx_heartbeat,
    output reg  [STATUS_WIDTH-1:0] rx_status
);

    localparam [2:0] R_RUN     = 3'd0;
    localparam [2:0] R_RESET   = 3'd1;
    localparam [2:0] R_CLEAR   = 3'd2;
    localparam [2:0] R_RELEASE = 3'd3;
    localparam [2:0] R_FLUSH   = 3'd4;
    localparam [2:0] R_HELD    = 3'd5;

    localparam [2:0] C_RUN     = 3'd0;
    localparam [2:0] C_RESET   = 3'd1;
    localparam [2:0] C_RELEASE = 3'd2;
    localparam [2:0] C_DRAIN   = 3'd3;
    localparam [2:0] C_DISCARD = 3'd4;
    localparam [2:0] C_ACKED   = 3'd5;

    function [5:0] to_gray;
        input [5:0] value;
        to_gray = value ^ {1'b0, value[5:1]};
    endfunction

    function [5:0] from_gray;
        input [5:0] value;
        integer i;
        begin
            from_gray[5] = value[5];
            for (i = 4; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // CELL MEMORY
    // 32 slots of 16 words, nine used. Two EBR of 512 x 36 side by side.
    reg [71:0] memory [0:511];
    reg [71:0] read_data;
    wire [8:0] read_address;

    // CORE REGISTERS SEEN BY THE RX SIDE
    reg        core_request;                   // core reset, to rx
    reg        core_acknowledge;               // answer to an rx reset
    reg        status_acknowledge;
    reg        count_clear;                    // clear the status totals
    reg  [5:0] read_gray;

    // RX SIDE
    reg  [2:0] rx_state;
    reg        rx_running;                     // rx_state is R_RUN, as a register of its own
    reg        space;
    reg  [5:0] read_pointer_seen;
    reg  [1:0] rx_wait;
    reg  [5:0] write_pointer;                  // whole cells, never reset by wrst
    reg  [5:0] write_gray;
    reg        rx_request;                     // rx reset, to core
    reg        rx_acknowledge;                 // answer to a core reset
    wire       core_request_sync;
    wire       core_acknowledge_sync;
    wire [5:0] read_gray_sync;
    wire [5:0] read_pointer_sync = from_gray(read_gray_sync);
    reg                    status_request;
    reg [STATUS_WIDTH-1:0] status_hold;
    wire [STATUS_WIDTH-1:0] status_total;
    reg                    clear_acknowledge;   // totals clear, to core
    wire                   status_acknowledge_sync;
    wire                   count_clear_sync;

    plane_sync #(.WIDTH(10)) rx_side_sync (
        .clk (wclk),
        .in  ({core_request, core_acknowledge, status_acknowledge, count_clear, read_gray}),
        .out ({core_request_sync, core_acknowledge_sync, status_acknowledge_sync, count_clear_sync,
               read_gray_sync})
    );

    assign wr_hold = !rx_running;
    assign wr_ready = rx_running && space;

    // Registered, so a cycle late. A commit moves it by word 3 of the next
    // frame, and a late read pointer only understates the space.
    always @(posedge wclk) begin
        read_pointer_seen <= read_pointer_sync;
        space <= (write_pointer - read_pointer_seen) != 6'd32;
    end

    always @(posedge wclk)
        if (wr_en && rx_running)
            memory[{write_pointer[4:0], wr_word}] <= wr_data;

    // The pointer is left alone by wrst. Jumping it to zero is only done while
    // the core side ignores it, because a multi-bit Gray step is unsafe. The
    // Gray copy moves on the same edge as the pointer, because a plane clock
    // that stops right after a commit would otherwise hide the cell from core.
    reg  [5:0] write_pointer_next;

    always @(*) begin
        write_pointer_next = write_pointer;
        case (rx_state)
            R_RUN:
                if (core_request_sync)
                    write_pointer_next = 6'd0;
                else if (wr_commit)
                    write_pointer_next = write_pointer + 6'd1;
            R_RESET:
                if (core_request_sync || core_acknowledge_sync)
                    write_pointer_next = 6'd0;
            default: ;
        endcase
    end

    always @(posedge wclk) begin
        write_pointer <= write_pointer_next;
        write_gray <= to_gray(write_pointer_next);
    end

    always @(posedge wclk or posedge wrst) begin
        if (wrst) begin
            rx_state <= R_RESET;
            rx_running <= 1'b0;
            rx_request <= 1'b1;
            rx_acknowledge <= 1'b0;
            rx_wait <= 2'd0;
        end else begin
            rx_wait <= rx_wait + 2'd1;
            case (rx_state)
                R_RUN:
                    if (core_request_sync) begin
                        rx_state <= R_FLUSH;
                        rx_running <= 1'b0;
                        rx_wait <= 2'd0;
                    end
                R_RESET:
                    if (core_request_sync) begin
                        rx_state <= R_FLUSH;
                        rx_request <= 1'b0;
                        rx_wait <= 2'd0;
                    end else if (core_acknowledge_sync) begin
                        rx_state <= R_CLEAR;
                        rx_wait <= 2'd0;
                    end
                R_CLEAR:
                    if (core_request_sync) begin
                        rx_state <= R_FLUSH;
                        rx_request <= 1'b0;
                        rx_wait <= 2'd0;
                    end else if (rx_wait == 2'd3) begin
                        rx_state <= R_RELEASE;
                        rx_request <= 1'b0;
                    end
                R_RELEASE:
                    if (core_request_sync) begin
                        rx_state <= R_FLUSH;
                        rx_wait <= 2'd0;
                    end else if (!core_acknowledge_sync) begin
                        rx_state <= R_RUN;
                        rx_running <= 1'b1;
                    end
                R_FLUSH:
                    if (rx_wait == 2'd3) begin
                        rx_state <= R_HELD;
                        rx_acknowledge <= 1'b1;
                    end
                R_HELD:
                    if (!core_request_sync) begin
                        rx_state <= R_RUN;
                        rx_running <= 1'b1;
                        rx_acknowledge <= 1'b0;
                    end
                default: begin
                    rx_state <= R_RESET;
                    rx_running <= 1'b0;
                end
            endcase
        end
    end

    // STATUS TOTALS
    // A receiver count steps by one, or falls to zero when the receiver is
    // reset, and reads zero only then. Each kind's steps are totalled here
    // modulo 2^16, and core adds the difference between successive snapshots
    // of the totals. Neither the totals nor their handshake take wrst, so
    // nothing is lost or counted twice at an rx reset:
    // * A step made in the last cycle before the receiver clears its count
    //   is still seen on the next edge, since the totals run on in reset.
    // * A snapshot in flight completes, because its handshake is not reset
    //   either, and a later snapshot carries the steps it missed. Snapshots
    //   are taken in order, and a second copy of one adds nothing in core.
    // * When a clock stops, as a PLL plane's does when its forwarded clock
    //   is lost, the last steps wait in the receiver's counts until the clock
    //   returns. The first edges then take them before the receiver's clear
    //   shows, and the snapshots that follow deliver them.
    // Only the clear handshake of a register reset empties the totals.
    genvar kind;
    generate
        for (kind = 0; kind < STATUS_WIDTH / 16; kind = kind + 1) begin : totals
            wire [15:0] count = wr_status[16 * kind +: 16];
            reg  [15:0] count_last;
            reg         step;                   // registered, to keep the compare off the adder
            reg  [15:0] total;

            always @(posedge wclk) begin
                count_last <= count;
                step <= !count_clear_sync && count != count_last && count != 16'd0;
                if (count_clear_sync)
                    total <= 16'd0;
                else if (step)
                    total <= total + 16'd1;
            end

            assign status_total[16 * kind +: 16] = total;
        end
    endgenerate

    // Snapshot of the totals, refreshed whenever the core side has taken the last one
    wire status_load = status_request == status_acknowledge_sync;

    always @(posedge wclk) begin
        if (count_clear_sync) begin
            status_request <= 1'b0;
            status_hold <= {STATUS_WIDTH{1'b0}};
        end else if (status_load) begin
            status_request <= ~status_request;
            status_hold <= status_total;
        end
    end

    // Held low by wrst, so that a value left from power-up never answers a clear
    always @(posedge wclk or posedge wrst)
        if (wrst)
            clear_acknowledge <= 1'b0;
        else
            clear_acknowledge <= count_clear_sync;

    // CORE SIDE
    reg  [2:0]  core_state;
    reg  [1:0]  core_wait;
    reg  [5:0]  read_pointer;
    reg         reading;
    reg  [3:0]  read_word;
    reg         fill_valid;
    reg  [3:0]  fill_word;
    reg         write_active;
    reg  [3:0]  write_index;
    wire        rx_request_sync;
    wire        rx_acknowledge_sync;
    wire        status_request_sync;
    wire        clear_acknowledge_sync;
    wire [5:0]  write_gray_sync;
    wire [5:0]  write_pointer_sync = from_gray(write_gray_sync);
    wire        cell_waiting = write_pointer_sync != read_pointer;
    wire        gather_busy = reading || fill_valid || cell_valid;
    integer     i;

    plane_sync #(.WIDTH(12)) core_side_sync (
        .clk (clk),
        .in  ({rx_request, rx_acknowledge, status_request, clear_acknowledge, wr_locked, wr_heartbeat,
               write_gray}),
        .out ({rx_request_sync, rx_acknowledge_sync, status_request_sync, clear_acknowledge_sync, rx_locked,
               rx_heartbeat, write_gray_sync})
    );

    assign rx_in_reset = rx_request_sync || core_state != C_RUN;
    assign read_address = {read_pointer[4:0], read_word};

    always @(posedge clk)
        read_data <= memory[read_address];

    always @(posedge clk)
        read_gray <= to_gray(read_pointer);

    // STATUS
    // A register reset clears the rx totals, and no snapshot is taken until
    // the rx side has seen the clear end. The answer is high only while the
    // rx side holds the totals at zero, so even an answer left from an
    // earlier clear means that nothing counted before it can reach core.
    // A core reset leaves the status path running.
    wire status_open = !count_clear && !clear_acknowledge_sync;

    always @(posedge clk) begin
        if (status_rst) begin
            count_clear <= 1'b1;
            status_acknowledge <= 1'b0;
            rx_status <= {STATUS_WIDTH{1'b0}};
        end else begin
            if (clear_acknowledge_sync)
                count_clear <= 1'b0;
            if (status_open && status_request_sync != status_acknowledge) begin
                rx_status <= status_hold;
                status_acknowledge <= status_request_sync;
            end
        end
    end

    // Gather. The read port always addresses word read_word of the head slot,
    // so word 0 is already on its way when a gather starts. A new gather
    // starts at the earliest in the cycle after a take, and its first word
    // lands a cycle later, so the taken cell stays on cell_data for the
    // cycle after the take.
    wire gather_allowed = core_state == C_RUN && !rx_request_sync;
    wire gather_start = gather_allowed && !gather_busy && cell_waiting;

    always @(posedge clk) begin
        cells_discarded_event <= 1'b0;
        fill_valid <= 1'b0;
        core_wait <= core_wait + 2'd1;

        if (gather_start) begin
            reading <= 1'b1;
            read_word <= 4'd1;
            fill_valid <= 1'b1;
            fill_word <= 4'd0;
        end else if (reading) begin
            fill_valid <= 1'b1;
            fill_word <= read_word;
            if (read_word == 4'd8) begin
                reading <= 1'b0;
                read_word <= 4'd0;
                read_pointer <= read_pointer + 6'd1;
            end else begin
                read_word <= read_word + 4'd1;
            end
        end

        for (i = 0; i < 9; i = i + 1)
            if (fill_valid && {28'd0, fill_word} == i)
                cell_data[72 * i +: 72] <= read_data;
        if (fill_valid && fill_word == 4'd8)
            cell_valid <= 1'b1;
        if (fill_valid && fill_word == 4'd0)
            header_valid <= 1'b1;

        if (cell_valid && cell_taken) begin
            cell_valid <= 1'b0;
            header_valid <= 1'b0;
        end

        case (core_state)
            C_RUN:
                if (rx_request_sync) begin
                    core_state <= C_DRAIN;
                    core_wait <= 2'd0;
                end
            C_DRAIN:
                if (core_wait == 2'd3 && !gather_busy && !write_active)
                    core_state <= C_DISCARD;
                else if (core_wait == 2'd3)
                    core_wait <= 2'd3;
            C_DISCARD:
                if (cell_waiting) begin
                    read_pointer <= read_pointer + 6'd1;
                    cells_discarded_event <= 1'b1;
                end else begin
                    read_pointer <= 6'd0;
                    cell_data <= 648'd0;
                    header_valid <= 1'b0;
                    core_state <= C_ACKED;
                end
            C_RESET:
                if (!rst && rx_acknowledge_sync)
                    core_state <= C_RELEASE;
            C_RELEASE:
                if (!rx_acknowledge_sync)
                    core_state <= C_RUN;
            C_ACKED:
                if (!rx_request_sync)
                    core_state <= C_RUN;
            default:
                core_state <= C_RESET;
        endcase

        if (rst) begin
            core_state <= C_RESET;
            read_pointer <= 6'd0;
            reading <= 1'b0;
            read_word <= 4'd0;
            fill_valid <= 1'b0;
            cell_valid <= 1'b0;
            header_valid <= 1'b0;
            cell_data <= 648'd0;
        end
    end

    // WRITE-OUT
    // Word k of a cell taken in cycle t leaves on write_word in t + 2 + k.
    // The next gather overwrites word k at the end of t + 2 + k at the
    // earliest, so each word is copied out one cycle ahead of that.
    always @(posedge clk) begin
        case (write_index)
            4'd0: write_word <= cell_data[0*72 +: 72];
            4'd1: write_word <= cell_data[1*72 +: 72];
            4'd2: write_word <= cell_data[2*72 +: 72];
            4'd3: write_word <= cell_data[3*72 +: 72];
            4'd4: write_word <= cell_data[4*72 +: 72];
            4'd5: write_word <= cell_data[5*72 +: 72];
            4'd6: write_word <= cell_data[6*72 +: 72];
            4'd7: write_word <= cell_data[7*72 +: 72];
            default: write_word <= cell_data[8*72 +: 72];
        endcase

        if (cell_valid && cell_taken) begin
            write_active <= 1'b1;
            write_index <= 4'd0;
        end else if (write_active) begin
            write_active <= write_index != 4'd8;
            write_index <= write_index + 4'd1;
        end
        if (rst)
            write_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            core_request <= 1'b1;
            core_acknowledge <= 1'b0;
        end else begin
            if (core_state == C_RESET && rx_acknowledge_sync)
                core_request <= 1'b0;
            if (core_state == C_DISCARD && !cell_waiting)
                core_acknowledge <= 1'b1;
            else if (core_state == C_ACKED && !rx_request_sync)
                core_acknowledge <= 1'b0;
        end
    end

endmodule
