`default_nettype none
// One fabric receive plane with its crossing FIFO and error counts, for out-of-context runs.
module plane_ooc (
    input  wire         rx_clk,
    input  wire         rx_rst,
    input  wire [15:0]  lane_nibbles,
    output wire [3:0]   delay_loadn,
    output wire [3:0]   delay_move,
    output wire [3:0]   delay_direction,
    input  wire [3:0]   delay_limit,
    output wire [3:0]   align_word,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         core_register_rst,
    output wire         cell_valid,
    output wire         header_valid,
    output wire [647:0] cell_data,
    input  wire         cell_taken,
    output wire         cells_discarded_event,
    output wire         rx_in_reset,
    output wire         rx_locked,
    output wire         rx_heartbeat,
    output wire [95:0]  rx_status,
    output wire [19:0]  error_increment
);

    wire        wr_ready, wr_hold, wr_en, wr_commit, locked, heartbeat;
    wire [3:0]  wr_word;
    wire [71:0] wr_data;
    wire [15:0] crc_errors, sync_errors, plane_errors, full_drops, reset_drops, lock_losses;

    plane_rx receiver (
        .clk             (rx_clk),
        .rst             (rx_rst),
        .lane_nibbles    (lane_nibbles),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_limit),
        .align_word      (align_word),
        .wr_ready        (wr_ready),
        .wr_hold         (wr_hold),
        .wr_en           (wr_en),
        .wr_word         (wr_word),
        .wr_data         (wr_data),
        .wr_commit       (wr_commit),
        .locked          (locked),
        .heartbeat       (heartbeat),
        .crc_errors      (crc_errors),
        .sync_errors     (sync_errors),
        .plane_errors    (plane_errors),
        .full_drops      (full_drops),
        .reset_drops     (reset_drops),
        .lock_losses     (lock_losses)
    );

    plane_fifo fifo (
        .wclk                  (rx_clk),
        .wrst                  (rx_rst),
        .wr_ready              (wr_ready),
        .wr_hold               (wr_hold),
        .wr_en                 (wr_en),
        .wr_word               (wr_word),
        .wr_data               (wr_data),
        .wr_commit             (wr_commit),
        .wr_locked             (locked),
        .wr_heartbeat          (heartbeat),
        .wr_status             ({crc_errors, sync_errors, plane_errors, full_drops, reset_drops,
                                 lock_losses}),
        .clk                   (core_clk),
        .rst                   (core_rst),
        .status_rst            (core_register_rst),
        .cell_valid            (cell_valid),
        .header_valid          (header_valid),
        .cell_data             (cell_data),
        .cell_taken            (cell_taken),
        .cells_discarded_event (cells_discarded_event),
        .rx_in_reset           (rx_in_reset),
        .rx_locked             (rx_locked),
        .rx_heartbeat          (rx_heartbeat),
        .rx_status             (rx_status)
    );

    plane_counts counts (
        .clk       (core_clk),
        .rst       (core_register_rst),
        .status    (rx_status[79:0]),
        .discard   (cells_discarded_event),
        .increment (error_increment)
    );

endmodule
