// Class queues, discard queue and the departure slot of the core.
`default_nettype none

module class_queues (
    input  wire         clk,
    input  wire         rst,

    // reorder results, in R5
    input  wire         release_valid,
    input  wire [2:0]   release_class,
    input  wire [11:0]  release_pointer,
    input  wire         discard_valid,
    input  wire [2:0]   discard_class,
    input  wire [11:0]  discard_pointer,
    input  wire [4:0]   result_source,        // of the release or the discard

    input  wire         line_ready,           // for a line departure in the next cycle
    input  wire         departure_block,      // admission hold: register no departure
    input  wire [7:0]   strict,
    input  wire [63:0]  quantum,              // class c in [8c+7:8c], 1 to 255

    output wire         departure_next_valid, // registered as the departure at the end of this cycle
    output wire [2:0]   departure_next_class,
    output wire [4:0]   departure_next_source,
    output reg          departure_valid,
    output reg          departure_kind,       // 0 line, 1 discard
    output reg  [2:0]   departure_class,
    output reg  [4:0]   departure_source,
    output reg  [11:0]  departure_pointer,
    output reg          read_start,
    output reg  [11:0]  read_pointer,

    output wire [8*12-1:0] queue_length       // class c in [12c+11:12c]
);

    localparam [3:0] LINE_GAP = 4'd8;         // idle decisions after a line departure

    // APPEND STAGE
    // A result of R5 is appended at the end of the next cycle, as the model
    // does, and can depart in the cycle after that.
    reg         append_valid;
    reg  [2:0]  append_class;
    reg  [11:0] append_pointer;
    reg  [4:0]  append_source;

    always @(posedge clk) begin
        if (rst)
            append_valid <= 1'b0;
        else
            append_valid <= release_valid;
        append_class <= release_class;
        append_pointer <= release_pointer;
        append_source <= result_source;
    end

    // DISCARD QUEUE
    // Without a hold a waiting discard takes the next departure, so one entry
    // would do. An admission hold stops departures for eight cycles while the
    // reorder engine keeps discarding, so the queue holds 32.
    // The head entry is kept in a register of its own, because the class of the next
    // departure reaches every class of admission within the cycle.
    reg  [19:0] discard_memory [0:31];        // {source, class, pointer}
    reg  [4:0]  discard_write, discard_read;
    reg  [5:0]  discard_count;
    reg  [19:0] discard_head;
    reg         discard_waiting;
    wire [2:0]  discard_waiting_class = discard_head[14:12];
    wire [11:0] discard_waiting_pointer = discard_head[11:0];
    wire [4:0]  discard_waiting_source = discard_head[19:15];
    wire        discard_go = discard_waiting && !departure_block;
    wire [4:0]  discard_read_next = discard_read + {4'd0, discard_go};
    wire [5:0]  discard_left = discard_count - {5'd0, discard_go};

    always @(posedge clk) begin
        if (discard_valid)
            discard_memory[discard_write] <= {result_source, discard_class, discard_pointer};
        discard_head <= discard_left == 6'd0 ? {result_source, discard_class, discard_pointer} :
                                               discard_memory[discard_read_next];
        if (rst) begin
            discard_write <= 5'd0;
            discard_read <= 5'd0;
            discard_count <= 6'd0;
            discard_waiting <= 1'b0;
        end else begin
            if (discard_valid)
                discard_write <= discard_write + 5'd1;
            discard_read <= discard_read_next;
            discard_count <= discard_left + {5'd0, discard_valid};
            discard_waiting <= discard_left != 6'd0 || discard_valid;
        end
    end

    // QUEUE STATE
    reg  [11:0] count [0:7];
    reg  [11:0] head [0:7];
    reg  [4:0]  head_source [0:7];
    reg  [11:0] tail [0:7];
    reg  [7:0]  holding;                      // count above zero
    reg  [7:0]  above_one;                    // count above one
    reg  [7:0]  above_two;                    // count above two

    // The departing and appending classes and the flags that the class
    // search reads are formed a cycle ahead into registers (see the departure
    // slot), because the search starts from them.
    reg  [7:0]  departing;                    // line departure of the class
    reg  [7:0]  appending;                    // append stage holds a cell of the class
    reg  [7:0]  occupied_kept;                // a queued cell can depart in the next cycle
    reg  [7:0]  tail_live, head_from_append;
    reg  [7:0]  holding_next, above_one_next;
    reg  [11:0] count_next [0:7];
    integer c;

    always @(*) begin
        for (c = 0; c < 8; c = c + 1) begin
            // count above one, or exactly one that stays
            tail_live[c] = above_one[c] || (holding[c] && !departing[c]);
            head_from_append[c] = appending[c] && !tail_live[c];
            count_next[c] = count[c] - {11'd0, departing[c]} + {11'd0, appending[c]};

            // count_next above zero and above one, from flags rather than the adder
            if (appending[c] && !departing[c]) begin
                holding_next[c] = 1'b1;
                above_one_next[c] = holding[c];
            end else if (departing[c] && !appending[c]) begin
                holding_next[c] = above_one[c];
                above_one_next[c] = above_two[c];
            end else begin
                holding_next[c] = holding[c];
                above_one_next[c] = above_one[c];
            end
        end
    end

    // NEXT POINTERS
    // Each entry holds the successor's pointer and source, so the source of every queued cell
    // is known with its pointer. The successor of a departing head is read in its departure cycle. It was
    // written at least one cycle before, because a cell appended in that cycle
    // only follows the head when the queue holds one cell, and then it comes
    // straight from the append stage. The head is replaced two cycles after
    // the departure, well inside the line gap.
    reg         fetch_read, fetch_valid;
    reg  [2:0]  fetch_read_class, fetch_class;
    reg  [11:0] fetch_pointer;
    reg  [4:0]  fetch_source;
    wire [11:0] next_pointer;
    wire [4:0]  next_source;
    wire        line_departure = departure_valid && !departure_kind;

    class_queues_next_ram next_ram (
        .clk           (clk),
        .write_enable  (append_valid && tail_live[append_class]),
        .write_address (tail[append_class]),
        .write_data    ({append_source, append_pointer}),
        .read_enable   (line_departure),
        .read_address  (departure_pointer),
        .read_data     ({next_source, next_pointer})
    );

    always @(posedge clk) begin
        if (rst) begin
            fetch_read <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            fetch_read <= line_departure && count[departure_class] > 12'd1;
            fetch_valid <= fetch_read;
        end
        fetch_read_class <= departure_class;
        fetch_class <= fetch_read_class;
        fetch_pointer <= next_pointer;
        fetch_source <= next_source;
    end

    // HEAD, TAIL AND LENGTH
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : queue
            always @(posedge clk) begin
                if (rst) begin
                    count[g] <= 12'd0;
                    holding[g] <= 1'b0;
                    above_one[g] <= 1'b0;
                    above_two[g] <= 1'b0;
                end else begin
                    count[g] <= count_next[g];
                    holding[g] <= holding_next[g];
                    above_one[g] <= above_one_next[g];
                    above_two[g] <= count_next[g] > 12'd2;
                end
                if (appending[g])
                    tail[g] <= append_pointer;
                if (fetch_valid && fetch_class == g) begin
                    head[g] <= fetch_pointer;
                    head_source[g] <= fetch_source;
                end else if (head_from_append[g]) begin
                    head[g] <= append_pointer;
                    head_source[g] <= append_source;
                end
            end

            assign queue_length[12*g +: 12] = count[g];
        end
    endgenerate

    // DEPARTURE SLOT
    // The choice for the next cycle is made here and registered, so the
    // admission unit sees the departure of a cycle in that cycle. The class of
    // a line departure is itself chosen a cycle earlier still, from the flags
    // of the cycle it is used in, and comes from a register (see the
    // scheduler). Those flags leave out a line departure of the cycle before.
    // That is safe because the line gap keeps the slot closed for eight
    // cycles after one.
    reg  [3:0]  line_wait;
    wire        pick_valid;
    wire [2:0]  pick_class;
    wire        line_take = line_ready && line_wait == 4'd0 && !discard_waiting && pick_valid &&
                            !departure_block;

    class_queues_scheduler scheduler (
        .clk           (clk),
        .rst           (rst),
        .occupied_kept (occupied_kept),
        .release_class (release_class),
        .release_valid (release_valid),
        .strict        (strict),
        .quantum       (quantum),
        .take          (line_take),
        .pick_valid    (pick_valid),
        .pick_class    (pick_class)
    );

    // An empty class can only be occupied by the cell in the append stage.
    wire [11:0] line_pointer = holding[pick_class] ? head[pick_class] : append_pointer;
    wire [4:0]  line_source = holding[pick_class] ? head_source[pick_class] : append_source;

    assign departure_next_valid = discard_go || line_take;
    assign departure_next_class = discard_waiting ? discard_waiting_class : pick_class;
    assign departure_next_source = discard_waiting ? discard_waiting_source : line_source;

    // FLAGS FOR THE NEXT SEARCH
    // A line take is never a discard, so it alone decides the line departure.
    // The release strobe comes late out of the reorder engine, so it only
    // selects between flags formed with and without the release.
    wire [7:0] departing_next = line_take ? 8'd1 << pick_class : 8'd0;
    wire [7:0] release_onehot = 8'd1 << release_class;
    wire [7:0] occupied_staying = above_one_next | (holding_next & ~departing_next);

    always @(posedge clk) begin
        if (rst) begin
            departing <= 8'd0;
            appending <= 8'd0;
            occupied_kept <= 8'd0;
        end else begin
            departing <= departing_next;
            appending <= release_valid ? release_onehot : 8'd0;
            occupied_kept <= release_valid ? occupied_staying | release_onehot : occupied_staying;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            departure_valid <= 1'b0;
            departure_kind <= 1'b0;
            departure_class <= 3'd0;
            read_start <= 1'b0;
            line_wait <= 4'd0;
        end else begin
            departure_valid <= discard_go || line_take;
            departure_kind <= discard_waiting;
            departure_class <= discard_waiting ? discard_waiting_class : pick_class;
            read_start <= line_take;
            if (line_take)
                line_wait <= LINE_GAP;
            else if (line_wait != 4'd0)
                line_wait <= line_wait - 4'd1;
        end
        departure_pointer <= discard_waiting ? discard_waiting_pointer : line_pointer;
        departure_source <= discard_waiting ? discard_waiting_source : line_source;
        read_pointer <= line_pointer;
    end

endmodule
