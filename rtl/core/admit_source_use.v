`default_nettype none
// Cells held by every source and class, with a live count of the cell that each plane gathers.
module admit_source_use (
    input  wire        clk,
    input  wire        rst,

    // headers in the assembly registers
    input  wire [3:0]  header_valid,
    input  wire [19:0] header_source,      // plane p: [5p+4:5p]
    input  wire [11:0] header_class,       // plane p: [3p+2:3p]

    // admission, admit_valid late in the cycle
    input  wire        admit_valid,
    input  wire [3:0]  admit_plane,

    // departures applied in this cycle and in the next
    input  wire        depart_valid,
    input  wire [4:0]  depart_source,
    input  wire [2:0]  depart_class,
    input  wire        depart_next_valid,
    input  wire [4:0]  depart_next_source,
    input  wire [2:0]  depart_next_class,

    // counts of the cells in the assembly registers
    output wire [3:0]  use_ready,
    output wire [47:0] use_count,          // plane p: [12p+11:12p]
    output wire [3:0]  use_admitted_last,

    // host reads
    input  wire        source_use_read,
    input  wire [7:0]  source_use_address,
    output reg         source_use_valid,
    output reg  [11:0] source_use_data
);

    // INDICES
    // An index is 8s + c, the source above the class.
    wire [7:0] header_index [0:3];
    wire [7:0] depart_index = {depart_source, depart_class};
    wire [7:0] depart_next_index = {depart_next_source, depart_next_class};
    wire       depart_apply = depart_valid && !rst;

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : headers
            assign header_index[plane] = {header_source[5*plane +: 5], header_class[3*plane +: 3]};
        end
    endgenerate

    // INDEX MATCHES AND ADMISSION HITS
    // A plane admits only while its count is ready, so its index has not changed since the
    // index comparisons were registered, and the index that each hit was formed for is still held.
    reg  [3:0] same_index [0:3];         // planes p and q held one index in the last cycle
    reg  [3:0] admit_shared;             // this cycle's admission, if valid, has plane p's index
    reg  [3:0] hit;                      // last cycle's admission had plane p's index

    always @(posedge clk) begin : compare_headers
        integer p, q;
        for (p = 0; p < 4; p = p + 1)
            for (q = 0; q < 4; q = q + 1)
                same_index[p][q] <= header_index[p] == header_index[q];
    end

    always @* begin : shared
        integer p;
        for (p = 0; p < 4; p = p + 1)
            admit_shared[p] = |(admit_plane & same_index[p]);
    end

    // admit_valid comes late from the decision, so it reaches these flip-flops only
    // through their synchronous reset and the other terms are formed ahead of it.
    always @(posedge clk)
        if (!admit_valid)
            hit <= 4'd0;
        else
            hit <= admit_shared & {4{!rst}};

    // ADMISSION WRITE
    // The admitted plane's copy of a, with the admission of the last cycle and this one,
    // is written a cycle after the decision. Its record is kept one cycle more for the
    // valid bit and for reads of the same index.
    reg  [11:0] slot_admitted [0:3];     // a less the admission of the last cycle
    reg  [7:0]  admit_index;
    reg  [11:0] admit_base;
    reg         admit_hit;

    always @* begin : admitted_plane
        integer p;
        admit_index = 8'd0;
        admit_base = 12'd0;
        admit_hit = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            admit_index = admit_index | ({8{admit_plane[p]}} & header_index[p]);
            admit_base = admit_base | ({12{admit_plane[p]}} & slot_admitted[p]);
            admit_hit = admit_hit | (admit_plane[p] & hit[p]);
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [12:0] admit_sum = {admit_base, 1'b1} + {12'd1, admit_hit};
    // verilator lint_on UNUSEDSIGNAL

    reg         record_valid_1, record_valid_2;     // admitted one and two cycles ago
    reg  [7:0]  record_index_1, record_index_2;
    reg  [11:0] record_admitted_1, record_admitted_2;

    always @(posedge clk) begin
        record_valid_1 <= admit_valid && !rst;
        record_valid_2 <= record_valid_1 && !rst;
        record_index_1 <= admit_index;
        record_index_2 <= record_index_1;
        record_admitted_1 <= admit_sum[12:1];
        record_admitted_2 <= record_admitted_1;
    end

    // DEPARTURE COUNT
    // Read in the cycle before the departure applies, registered, and written plus one a
    // cycle after it applies. The two departures before it are still being written when
    // it is read, so their counts are forwarded instead.
    wire [11:0] departed_read;
    reg         departed_valid_1, departed_valid_2;  // applied one and two cycles ago
    reg  [7:0]  departed_index_1, departed_index_2;
    reg         forward_1, forward_2;                // last cycle's departure had the index of 1 or 2 before it
    reg  [11:0] departed_stored;
    reg  [11:0] departed_count_1, departed_count_2;  // counts written one and two cycles ago

    wire [11:0] departed_base = forward_1 ? departed_count_1 :
                                forward_2 ? departed_count_2 : departed_stored;
    wire [11:0] departed_count = departed_base + 12'd1;

    always @(posedge clk) begin
        departed_valid_1 <= depart_apply;
        departed_valid_2 <= departed_valid_1 && !rst;
        departed_index_1 <= depart_index;
        departed_index_2 <= departed_index_1;
        forward_1 <= departed_valid_1 && depart_index == departed_index_1;
        forward_2 <= departed_valid_2 && depart_index == departed_index_2;
        departed_stored <= departed_read;
        departed_count_1 <= departed_count;
        departed_count_2 <= departed_count_1;
    end

    // READ REQUESTS
    // A plane asks for its index from the cycle its header rises, so the request reaches
    // the RAMs in that cycle unless an earlier one waits. Requests of one cycle are taken
    // in plane order, and those not served wait in a queue whose head goes next, or is
    // skipped if its header has fallen. The host goes when no plane asks. No plane is
    // served twice while another waits, so each is read within three cycles of its rise
    // and is ready three cycles later, however often other headers rise. A plain plane
    // order missed this after a reset, when every held header asks at once and one of
    // them can rise again two cycles later.
    reg  [3:0] asked;                    // the index of the header held has been read
    reg  [3:0] waiting;                  // in the queue
    reg  [3:0] held;                     // asked or waiting, for a shallower choice
    reg  [3:0] head;                     // first in the queue
    reg  [1:0] rank [0:3];               // place in the queue, the head at 0
    reg        host_pending;
    reg  [7:0] host_address;
    reg  [7:0] read_address;

    wire       queue_busy = |head;
    wire [3:0] plane_want = header_valid & ~asked;
    wire [3:0] plane_new = header_valid & ~held;
    wire [3:0] first_new = plane_new & {!(|plane_new[2:0]), !(|plane_new[1:0]), !plane_new[0], 1'b1};
    wire [3:0] chosen = queue_busy ? head : first_new;
    wire [4:0] grant = {!queue_busy && plane_new == 4'd0 && (host_pending || source_use_read),
                        chosen & plane_want} & {5{!rst}};

    always @* begin : address
        integer p;
        read_address = (chosen == 4'd0) ? (source_use_read ? source_use_address : host_address) : 8'd0;
        for (p = 0; p < 4; p = p + 1)
            read_address = read_address | ({8{chosen[p]}} & header_index[p]);
    end

    // The head leaves the queue in every cycle and the others move up. New requests not
    // served join behind them in plane order.
    wire [3:0] joining = plane_new & ~chosen & {4{!rst}};
    wire [3:0] staying = waiting & ~head;
    wire [2:0] remaining = {2'b00, staying[0]} + {2'b00, staying[1]} + {2'b00, staying[2]} +
                           {2'b00, staying[3]};
    reg  [1:0] rank_next [0:3];
    reg  [3:0] head_next;

    always @* begin : queue_update
        integer p, q;
        reg [2:0] place;
        for (p = 0; p < 4; p = p + 1) begin
            place = remaining;
            for (q = 0; q < p; q = q + 1)
                place = place + {2'b00, joining[q]};
            rank_next[p] = joining[p] ? place[1:0] : rank[p] - {1'b0, queue_busy};
            head_next[p] = (staying[p] || joining[p]) && rank_next[p] == 2'd0;
        end
    end

    always @(posedge clk) begin : requests
        integer p;
        asked <= header_valid & (asked | grant[3:0]) & {4{!rst}};
        for (p = 0; p < 4; p = p + 1)
            rank[p] <= rank_next[p];
        if (rst) begin
            waiting <= 4'd0;
            held <= 4'd0;
            head <= 4'd0;
        end else begin
            waiting <= staying | joining;
            held <= (header_valid & (asked | grant[3:0])) | staying | joining;
            head <= head_next;
        end
        host_pending <= (host_pending || source_use_read) && !grant[4] && !rst;
        if (source_use_read)
            host_address <= source_use_address;
    end

    // RAMS
    wire [11:0] admitted_read, departed_copy_read;

    admit_source_use_ram admitted (
        .clk(clk),
        .write_enable(record_valid_1),
        .write_address(record_index_1),
        .write_data(record_admitted_1),
        .read_address(read_address),
        .read_data(admitted_read)
    );

    admit_source_use_ram departed (
        .clk(clk),
        .write_enable(departed_valid_1),
        .write_address(departed_index_1),
        .write_data(departed_count),
        .read_address(depart_next_index),
        .read_data(departed_read)
    );

    admit_source_use_ram departed_copy (
        .clk(clk),
        .write_enable(departed_valid_1),
        .write_address(departed_index_1),
        .write_data(departed_count),
        .read_address(read_address),
        .read_data(departed_copy_read)
    );

    // READ, FIRST CYCLE AFTER THE GRANT
    // The RAMs return every admission and departure up to two cycles before the grant.
    // The write at the grant's own edge is taken from its record instead, because a block
    // RAM returns no defined value for an entry written at the edge that reads it. Later
    // ones are counted here, up to the departure announced for the cycle after the load.
    // A host read stops at the grant.
    reg  [4:0]  owner_1, owner_2;
    reg  [7:0]  read_index_1, read_index_2;

    wire        plane_read = |owner_1[3:0];
    wire        added = record_valid_1 && record_index_1 == read_index_1;
    wire        removed_1 = departed_valid_1 && departed_index_1 == read_index_1;
    wire        removed_now = plane_read && depart_apply && depart_index == read_index_1;
    wire        removed_next = plane_read && depart_next_valid && depart_next_index == read_index_1;
    wire [1:0]  removed = {1'b0, removed_1} + {1'b0, removed_now} + {1'b0, removed_next};
    wire [2:0]  offset = {2'b00, added} - {1'b0, removed};

    reg         admitted_forward, departed_forward;  // written at the grant's edge
    reg  [11:0] admitted_stored, departed_stored_copy;
    reg  [11:0] admitted_written, departed_written;
    reg         read_added;
    reg  [2:0]  read_offset;             // admissions less departures after the counts read

    always @(posedge clk) begin
        owner_1 <= grant & {5{!rst}};
        owner_2 <= owner_1 & {5{!rst}};
        read_index_1 <= read_address;
        read_index_2 <= read_index_1;
        admitted_forward <= record_valid_2 && record_index_2 == read_index_1;
        departed_forward <= departed_valid_2 && departed_index_2 == read_index_1;
        admitted_stored <= admitted_read;
        departed_stored_copy <= departed_copy_read;
        admitted_written <= record_admitted_2;
        departed_written <= departed_count_1;
        read_added <= added;
        read_offset <= offset;
    end

    // VALID BITS
    // A reset clears these instead of the RAMs. An entry whose bit is clear takes a equal
    // to the d it reads, so its use reads as zero. A bit is set a cycle after its RAM
    // write, so a read sees the bit and the RAM entry of the same admissions.
    wire        read_entry_valid;

    admit_source_use_valid valid (
        .clk(clk),
        .rst(rst),
        .set(record_valid_2),
        .set_index(record_index_2),
        .read_index(read_index_1),
        .read_valid(read_entry_valid)
    );

    // LOAD, SECOND CYCLE AFTER THE GRANT
    // The count is a - d + offset, plus the plane's hit of this cycle, less the departure
    // announced now. An entry with neither a valid bit nor a forwarded admission takes a
    // equal to d. The three wide terms are first reduced to two, so the sum takes one
    // carry chain, and the two single bits enter as its lowest bits.
    wire        load_hit = |(owner_2[3:0] & hit);
    wire        load_late = |owner_2[3:0] && depart_next_valid && depart_next_index == read_index_2;
    wire        load_empty = !admitted_forward && !read_entry_valid;
    wire [11:0] load_admitted_read = admitted_forward ? admitted_written : admitted_stored;
    wire [11:0] load_departed = departed_forward ? departed_written : departed_stored_copy;
    wire [11:0] load_base = load_empty ? load_departed : load_admitted_read;
    wire [11:0] load_negated = ~load_departed;
    wire [11:0] load_offset = {{9{read_offset[2]}}, read_offset};
    wire [11:0] load_sum_bits = load_base ^ load_negated ^ load_offset;
    wire [10:0] load_carry_bits = (load_base[10:0] & load_negated[10:0]) |
                                  (load_base[10:0] & load_offset[10:0]) |
                                  (load_negated[10:0] & load_offset[10:0]);

    // verilator lint_off UNUSEDSIGNAL
    wire [12:0] load_count_sum = {load_sum_bits, 1'b1} + {load_carry_bits, load_hit, !load_late};
    wire [12:0] load_admitted_sum = {load_base, 1'b1} + {11'd0, read_added, load_hit};
    // verilator lint_on UNUSEDSIGNAL

    wire [11:0] load_count = load_count_sum[12:1];
    wire [11:0] load_admitted = load_admitted_sum[12:1];

    // HOST DATA
    always @(posedge clk) begin
        source_use_valid <= owner_2[4] && !rst;
        if (rst)
            source_use_data <= 12'd0;
        else if (owner_2[4])
            source_use_data <= load_count;
    end

    // PLANE COUNTS
    // After the load each plane follows its index, one admission a cycle late through its
    // hit and the departure of the next cycle as soon as it is announced.
    reg  [7:0]  slot_index [0:3];
    reg  [11:0] slot_count [0:3];
    reg  [3:0]  ready;
    reg  [3:0]  slot_depart;
    reg  [12:0] slot_count_sum [0:3];

    wire [3:0]  load = owner_2[3:0] & asked;

    always @* begin : follow
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            slot_depart[p] = depart_next_valid && depart_next_index == slot_index[p];
            slot_count_sum[p] = {slot_count[p], 1'b1} + {{12{slot_depart[p]}}, hit[p]};
        end
    end

    always @(posedge clk) begin : slots
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            slot_index[p] <= header_index[p];
            ready[p] <= header_valid[p] && (ready[p] || load[p]) && !rst;
            if (rst) begin
                slot_count[p] <= 12'd0;
                slot_admitted[p] <= 12'd0;
            end else if (load[p]) begin
                slot_count[p] <= load_count;
                slot_admitted[p] <= load_admitted;
            end else begin
                slot_count[p] <= slot_count_sum[p][12:1];
                slot_admitted[p] <= slot_admitted[p] + {11'd0, hit[p]};
            end
        end
    end

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : counts
            assign use_count[12*plane +: 12] = slot_count[plane];
        end
    endgenerate

    // The fall of a header cannot be foreseen, because a dropped cell is taken too, so
    // the ready flag is cut by the header and the reset of the same cycle.
    assign use_ready = ready & header_valid & {4{!rst}};
    assign use_admitted_last = hit;

endmodule

`default_nettype wire
