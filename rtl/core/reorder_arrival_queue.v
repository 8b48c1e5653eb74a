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

    // SLOT POSITIONS
    // Valid slots are packed in slot order behind the last entry.
    reg  [2:0]  incoming;
    reg  [5:0]  position [0:3];
    reg  [3:0]  bank_write;
    reg  [3:0]  bank_address [0:3];
    reg  [WIDTH-1:0] bank_data [0:3];
    reg  [WIDTH-1:0] first_incoming;
    reg  [KEY_BITS-1:0] last_key, before_key;
    reg  [3:0]  same;               // key equal to the entry written just before
    reg  [3:0]  bank_same;
    integer     k, b;

    always @* begin
        incoming = 3'd0;
        before_key = last_key;
        for (k = 0; k < 4; k = k + 1) begin
            position[k] = write_pointer + {3'd0, incoming};
            incoming = incoming + {2'd0, in_valid[k]};
            same[k] = in_data[WIDTH*k + KEY_LSB +: KEY_BITS] == before_key;
            if (in_valid[k])
                before_key = in_data[WIDTH*k + KEY_LSB +: KEY_BITS];
        end
        for (b = 0; b < 4; b = b + 1) begin
            bank_write[b] = 1'b0;
            bank_address[b] = 4'd0;
            bank_data[b] = {WIDTH{1'b0}};
            bank_same[b] = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                if (in_valid[k] && position[k][1:0] == b[1:0]) begin
                    bank_write[b] = 1'b1;
                    bank_address[b] = position[k][5:2];
                    bank_data[b] = in_data[WIDTH*k +: WIDTH];
                    bank_same[b] = same[k];
                end
        end
        first_incoming = {WIDTH{1'b0}};
        for (k = 3; k >= 0; k = k - 1)
            if (in_valid[k])
                first_incoming = in_data[WIDTH*k +: WIDTH];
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
    assign head_valid = !rst && (count != 7'd0 || in_valid != 4'd0);

    always @* begin
        if (count != 7'd0)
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

    wire incoming_free = first_incoming[KEY_LSB +: KEY_BITS] != held_key;

    assign head_free = count != 7'd0 ? !(held_popped && head_same) : incoming_free;

    // POINTERS
    wire [7:0] total = {1'b0, count} + {5'd0, incoming};
    wire [7:0] kept = total - {7'd0, pop};

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
            count <= 7'd0;
            overflow <= 1'b0;
            last_key <= {KEY_BITS{1'b0}};
            head_same <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, incoming};
            if (pop)
                read_pointer <= read_pointer + 6'd1;
            count <= kept[6:0];
            overflow <= kept > {1'b0, DEPTH};
            if (incoming != 3'd0)
                last_key <= before_key;
            head_same <= count > 7'd1 ? same_read[after_head[1:0]] : count == 7'd1 ? first_same : second_same;
        end
    end

endmodule
