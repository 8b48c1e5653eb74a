`default_nettype none
// Write targets of the four planes, one per bank, refilled from the free lists a cycle after they are needed.
module admit_targets (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  arrival_valid,      // presented this cycle
    input  wire [3:0]  waited,             // waited for a target in the last cycle
    input  wire [3:0]  used,               // admitted this cycle
    input  wire        freed_valid,        // freed last cycle
    input  wire [11:0] freed_pointer,

    output reg  [3:0]  target_valid,
    output reg  [3:0]  target_valid_early, // next cycle's targets, less the ones used this cycle
    output wire [47:0] target_pointer,     // plane p: [12p+11:12p]
    output wire [47:0] target_pointer_kept, // the same from the kept heads, for a plane whose bank has no pop
    output reg  [5:0]  bank_write,
    output reg  [11:0] bank_plane,         // bank b: [2b+1:2b]
    output reg  [53:0] bank_address,       // bank b: [9b+8:9b]
    output wire [59:0] free_count          // bank b: [10b+9:10b]
);

    reg  [2:0] target_bank [0:3];
    reg  [2:0] bank_next;
    integer i, k;

    // FREE LISTS
    // A target names its bank and the list head is popped when the target is used, so a list
    // that a target holds counts that target's pointer. The pops of a cycle are registered as
    // the bank writes and reach the lists at the next edge, which keeps the late use bits
    // out of the list pointers. A list shows its state after a registered pop at once.
    wire [8:0] head [0:5];
    wire [8:0] head_kept [0:5];
    wire [5:0] bank_nonzero;
    reg  [5:0] bank_pop;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : free_list
            admit_free_list list (
                .clk(clk),
                .rst(rst),
                .pop(bank_write[bank]),
                .push(freed_valid && freed_pointer[11:9] == bank),
                .push_address(freed_pointer[8:0]),
                .head(head[bank]),
                .head_kept(head_kept[bank]),
                .count_nonzero(bank_nonzero[bank]),
                .count_value(free_count[10*bank +: 10])
            );
        end
    endgenerate

    always @* begin
        bank_pop = 6'd0;
        for (i = 0; i < 4; i = i + 1)
            if (used[i])
                bank_pop[target_bank[i]] = 1'b1;
    end

    // HANDOVER AND SCAN
    // Both read only the targets held at the start of the cycle, so the uses of the cycle
    // come in last and only clear.
    reg  [3:0] donor, given, received, scanned;
    reg  [2:0] received_bank [0:3];
    reg  [5:0] bank_held;
    reg  [2:0] scan_bank;
    reg        found, placed;
    reg  [3:0] position;

    always @* begin
        donor = target_valid & ~arrival_valid;
        given = 4'd0;
        received = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            received_bank[i] = target_bank[i];
            if (waited[i] && !target_valid[i]) begin
                found = 1'b0;
                for (k = 0; k < 4; k = k + 1)
                    if (!found && donor[k] && !given[k]) begin
                        found = 1'b1;
                        given[k] = 1'b1;
                        received[i] = 1'b1;
                        received_bank[i] = target_bank[k];
                    end
            end
        end

        bank_held = 6'd0;
        for (i = 0; i < 4; i = i + 1)
            if (target_valid[i])
                bank_held[target_bank[i]] = 1'b1;
        scan_bank = 3'd0;
        found = 1'b0;
        for (k = 0; k < 6; k = k + 1) begin
            position = {1'b0, bank_next} + k[3:0];
            if (position >= 4'd6)
                position = position - 4'd6;
            if (!found && !bank_held[position[2:0]] && bank_nonzero[position[2:0]]) begin
                found = 1'b1;
                scan_bank = position[2:0];
            end
        end
        // Some bank is free exactly when the scan finds one, and this form keeps the
        // rotating search off the target bits.
        scanned = 4'd0;
        placed = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            if (|(~bank_held & bank_nonzero) && !placed && !target_valid[i] && !received[i]) begin
                placed = 1'b1;
                scanned[i] = 1'b1;
            end

        target_valid_early = (target_valid & ~given) | received | scanned;
    end

    always @(posedge clk) begin : registers_1
        integer ii;
        if (rst) begin
            target_valid <= 4'd0;
            bank_next <= 3'd0;
            for (ii = 0; ii < 4; ii = ii + 1)
                target_bank[ii] <= 3'd0;
        end else begin
            target_valid <= target_valid_early & ~used;
            if (placed)
                bank_next <= scan_bank == 3'd5 ? 3'd0 : scan_bank + 3'd1;
            for (ii = 0; ii < 4; ii = ii + 1)
                if (received[ii])
                    target_bank[ii] <= received_bank[ii];
                else if (scanned[ii])
                    target_bank[ii] <= scan_bank;
        end
    end

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : target_view
            assign target_pointer[12*plane +: 12] = {target_bank[plane], head[target_bank[plane]]};
            assign target_pointer_kept[12*plane +: 12] = {target_bank[plane], head_kept[target_bank[plane]]};
        end
    endgenerate

    // BANK WRITES
    always @(posedge clk) begin : registers_2
        integer ii;
        if (rst)
            bank_write <= 6'd0;
        else
            bank_write <= bank_pop;
        for (ii = 0; ii < 4; ii = ii + 1)
            if (target_valid[ii])
                bank_plane[2*target_bank[ii] +: 2] <= ii[1:0];
    end

    // Each bank takes its own head, so the address does not pass a bank select.
    always @(posedge clk) begin : registers_3
        integer bb;
        for (bb = 0; bb < 6; bb = bb + 1)
            if (bank_held[bb])
                bank_address[9*bb +: 9] <= head[bb];
    end

endmodule

`default_nettype wire
