`default_nettype none
// Arrival event queue, four writes and one issue per cycle, in four interleaved banks.
module reorder_arrival_queue #(
    parameter integer WIDTH = 41,
    parameter integer KEY_LSB = 16,
    parameter integer KEY_BITS = 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [3:0]         in_valid,
    input  wire [4*WIDTH-1:0] in_data,
    input  wire               pop,              // head issued this cycle
    input  wire [KEY_BITS-1:0] held_key,        // a head with this key is not free
    input  wire               held_popped,      // held_key is the entry popped last cycle
    output wire               head_valid,
    output wire               head_free,
    output reg  [WIDTH-1:0]   head_data,
    output reg                overflow
);

    localparam [6:0] DEPTH = 7'd64;

    reg  [5:0]  read_pointer, write_pointer;
    reg  [6:0]  count;
    reg         stored;             // count is not zero

    // SLOT POSITIONS
    // Valid slots are packed in slot order behind the last entry. Bank b
    // takes the valid slot of rank (b - write_pointer) mod 4, which is kept
    // one-hot in a register, so no adder sits between the valid bits and
    // the bank writes. A bank below write_pointer[1:0] writes one row on.
    reg  [2:0]  incoming;
    reg  [3:0]  rank [0:3];         // slot k is the valid slot of rank r, one-hot over k
    reg  [3:0]  bank_turn [0:3];    // rank that bank b takes, one-hot
    reg  [3:0]  bank_take [0:3];    // slot that bank b takes, one-hot
    reg  [3:0]  bank_write;
    reg  [3:0]  bank_address [0:3];
    reg  [WIDTH-1:0] bank_data [0:3];
    reg  [WIDTH-1:0] first_incoming;
    reg  [KEY_BITS-1:0] last_key, newest_key;
    reg  [3:0]  same;               // key equal to the entry written just before
    reg  [3:0]  same_last;          // key equal to the last stored key
    reg  [3:0]  same_slot [0:3];    // key equal to that of an earlier slot
    reg  [3:0]  bank_same;
    reg  [1:0]  turn_next;
    integer     k, j, b, r;
    integer     t;                      // index of the clocked block

    // Every pair of keys is compared at once and the valid bits then pick
    // the comparison with the nearest valid slot before, so no key select
    // sits in front of a compare.
    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            same_last[k] = in_data[WIDTH*k + KEY_LSB +: KEY_BITS] == last_key;
            same_slot[k] = 4'd0;
            for (j = 0; j < k; j = j + 1)
                same_slot[k][j] = in_data[WIDTH*k + KEY_LSB +: KEY_BITS] == in_data[WIDTH*j + KEY_LSB +: KEY_BITS];
        end
        incoming = 3'd0;
        for (r = 0; r < 4; r = r + 1)
            rank[r] = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (r = 0; r < 4; r = r + 1)
                rank[r][k] = in_valid[k] && incoming == r[2:0];
            incoming = incoming + {2'd0, in_valid[k]};
            same[k] = same_last[k];
            for (j = 0; j < k; j = j + 1)
                if (in_valid[j])
                    same[k] = same_slot[k][j];
        end
        for (b = 0; b < 4; b = b + 1) begin
            bank_take[b] = 4'd0;
            for (r = 0; r < 4; r = r + 1)
                if (bank_turn[b][r])
                    bank_take[b] = rank[r];
            bank_write[b] = bank_take[b] != 4'd0;
            bank_address[b] = write_pointer[5:2] + {3'd0, b[1:0] < write_pointer[1:0]};
            bank_data[b] = {WIDTH{1'b0}};
            bank_same[b] = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                if (bank_take[b][k]) begin
                    bank_data[b] = bank_data[b] | in_data[WIDTH*k +: WIDTH];
                    bank_same[b] = bank_same[b] | same[k];
                end
        end
        first_incoming = {WIDTH{1'b0}};
        for (k = 3; k >= 0; k = k - 1)
            if (in_valid[k])
                first_incoming = in_data[WIDTH*k +: WIDTH];
        newest_key = last_key;
        for (k = 0; k < 4; k = k + 1)
            if (in_valid[k])
                newest_key = in_data[WIDTH*k + KEY_LSB +: KEY_BITS];
        turn_next = write_pointer[1:0] + incoming[1:0];
    end

    // BANKS
    // The same bits are kept apart and read at the entry after the head.
    wire [WIDTH-1:0] bank_read [0:3];
    wire [3:0]  same_read;
    wire [5:0]  after_head = read_pointer + 6'd1;
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            reorder_lutram #(.WIDTH(WIDTH), .ADDRESS_BITS(4)) storage (
                .clk(clk),
                .write(bank_write[bank] && !rst),
                .write_address(bank_address[bank]),
                .write_data(bank_data[bank]),
                .read_address(read_pointer[5:2]),
                .read_data(bank_read[bank])
            );
            reorder_lutram #(.WIDTH(1), .ADDRESS_BITS(4)) same_storage (
                .clk(clk),
                .write(bank_write[bank] && !rst),
                .write_address(bank_address[bank]),
                .write_data(bank_same[bank]),
                .read_address(after_head[5:2]),
                .read_data(same_read[bank])
            );
        end
    endgenerate

    // HEAD
    // An empty queue issues the first incoming event in the same cycle.
    assign head_valid = !rst && (stored || in_valid != 4'd0);

    always @* begin
        if (stored)
            head_data = bank_read[read_pointer[1:0]];
        else
            head_data = first_incoming;
    end

    // KEY TEST
    // A stored head is tested without reading its key. If the entry just
    // before it was popped last cycle, its same bit decides, and that bit is
    // registered a cycle ahead for the entry after the head. Otherwise the
    // head was already at the head, or written, when the held key was issued
    // in its place, so it cannot have that key.
    reg  [1:0]  seen;
    reg         first_same, second_same, head_same;
    integer     n;

    always @* begin
        seen = 2'd0;
        first_same = 1'b0;
        second_same = 1'b0;
        for (n = 0; n < 4; n = n + 1)
            if (in_valid[n]) begin
                if (seen == 2'd0)
                    first_same = same[n];
                else if (seen == 2'd1)
                    second_same = same[n];
                if (seen != 2'd2)
                    seen = seen + 2'd1;
            end
    end

    reg  incoming_free;
    integer m;

    always @* begin
        incoming_free = 1'b1;
        for (m = 3; m >= 0; m = m - 1)
            if (in_valid[m])
                incoming_free = in_data[WIDTH*m + KEY_LSB +: KEY_BITS] != held_key;
    end

    assign head_free = stored ? !(held_popped && head_same) : incoming_free;

    // POINTERS
    // The pop is settled late in the issue cycle, so every value it changes
    // is formed for both outcomes and chosen by it last.
    wire [7:0] total = {1'b0, count} + {5'd0, incoming};
    wire [7:0] total_less = total - 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
            for (t = 0; t < 4; t = t + 1)
                bank_turn[t] <= 4'd1 << t;
            count <= 7'd0;
            stored <= 1'b0;
            overflow <= 1'b0;
            last_key <= {KEY_BITS{1'b0}};
            head_same <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, incoming};
            for (t = 0; t < 4; t = t + 1)
                bank_turn[t] <= 4'd1 << (t[1:0] - turn_next);
            if (pop)
                read_pointer <= read_pointer + 6'd1;
            count <= pop ? total_less[6:0] : total[6:0];
            stored <= pop ? total_less[6:0] != 7'd0 : total[6:0] != 7'd0;
            overflow <= pop ? total_less > {1'b0, DEPTH} : total > {1'b0, DEPTH};
            if (incoming != 3'd0)
                last_key <= newest_key;
            head_same <= count > 7'd1 ? same_read[after_head[1:0]] : count == 7'd1 ? first_same : second_same;
        end
    end

endmodule
