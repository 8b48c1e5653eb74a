// Stand-in for the core in the I/O ring run, folding every received word into the outputs.
`default_nettype none

module core_stand_in (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_register_rst,
    input  wire [3:0]  rx_clk,
    input  wire [3:0]  rx_rst,
    input  wire        tx_clk,
    input  wire        tx_rst,

    input  wire [63:0] rx_word,
    input  wire [15:0] rx_delay_limit,
    output wire [15:0] rx_delay_loadn,
    output wire [15:0] rx_delay_move,
    output wire [15:0] rx_delay_direction,
    output wire [15:0] rx_align_word,

    input  wire [3:0]  rx_locked,
    input  wire        tx_locked,
    output wire [3:0]  rx_eclk_stop,
    output wire [3:0]  rx_clock_reset,
    output wire [3:0]  rx_silence_reset,
    output wire        tx_eclk_stop,
    output wire        tx_divider_reset,
    output wire [5:0]  soft_reset,

    output reg  [31:0] line_word,
    output reg  [7:0]  pause_bits,

    input  wire        qspi_cs_n,
    input  wire        qspi_sck,
    input  wire [3:0]  qspi_io_in,
    output reg  [3:0]  qspi_io_out,
    output reg  [3:0]  qspi_io_oe,
    output reg         irq,
    output reg  [3:0]  plane_up,
    output reg         line_up,
    output reg         alarm
);

    // Clock controls and soft resets stay idle until the real core drives them
    assign rx_eclk_stop     = 4'b0000;
    assign rx_clock_reset   = 4'b0000;
    assign rx_silence_reset = 4'b0000;
    assign tx_eclk_stop     = 1'b0;
    assign tx_divider_reset = 1'b0;
    assign soft_reset       = 6'b000000;

    // RECEIVE DOMAINS
    wire [63:0] rx_fold;

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : planes
            reg [15:0] fold;
            reg [3:0]  loadn, move, direction, align;
            wire [15:0] word = rx_word[16*plane +: 16];
            wire [3:0] limit = rx_delay_limit[4*plane +: 4];

            always @(posedge rx_clk[plane])
                if (rx_rst[plane]) begin
                    fold      <= 16'h0000;
                    loadn     <= 4'b0000;
                    move      <= 4'b0000;
                    direction <= 4'b0000;
                    align     <= 4'b0000;
                end else begin
                    fold      <= {fold[14:0], fold[15]} ^ word ^ {12'h000, limit};
                    loadn     <= 4'b1111;
                    move      <= fold[15:12] & fold[11:8];
                    direction <= fold[7:4];
                    align     <= fold[3:0] & fold[13:10];
                end

            assign rx_delay_loadn[4*plane +: 4]     = loadn;
            assign rx_delay_move[4*plane +: 4]      = move;
            assign rx_delay_direction[4*plane +: 4] = direction;
            assign rx_align_word[4*plane +: 4]      = align;
            assign rx_fold[16*plane +: 16] = fold;
        end
    endgenerate

    // CORE DOMAIN
    // The folds cross as plain two-flop copies, which is good enough for a stand-in only
    reg [63:0] fold_meta, fold_sync;
    reg [5:0]  status_meta, status_sync;
    reg [5:0]  qspi_meta, qspi_sync;
    reg [31:0] mix;

    always @(posedge core_clk) begin
        fold_meta   <= rx_fold;
        fold_sync   <= fold_meta;
        status_meta <= {tx_locked, rx_locked, qspi_cs_n};
        status_sync <= status_meta;
        qspi_meta   <= {qspi_sck, qspi_io_in, qspi_cs_n};
        qspi_sync   <= qspi_meta;
    end

    always @(posedge core_clk)
        if (core_rst)
            mix <= 32'h0000_0000;
        else
            mix <= {mix[30:0], mix[31]}
                   ^ {fold_sync[63:48] ^ fold_sync[47:32], fold_sync[31:16] ^ fold_sync[15:0]}
                   ^ {26'h0, qspi_sync};

    always @(posedge core_clk)
        if (core_register_rst) begin
            qspi_io_out <= 4'b0000;
            qspi_io_oe  <= 4'b0000;
            irq         <= 1'b0;
            plane_up    <= 4'b0000;
            line_up     <= 1'b0;
            alarm       <= 1'b0;
        end else begin
            qspi_io_out <= mix[3:0];
            qspi_io_oe  <= {4{~qspi_sync[0]}} & mix[7:4];
            irq         <= mix[8];
            plane_up    <= mix[12:9] & status_sync[4:1];
            line_up     <= mix[13] & status_sync[5];
            alarm       <= mix[14] ^ status_sync[0];
        end

    // TRANSMIT DOMAIN
    reg [31:0] mix_meta, mix_sync;
    reg [31:0] count;

    always @(posedge tx_clk) begin
        mix_meta <= mix;
        mix_sync <= mix_meta;
    end

    always @(posedge tx_clk)
        if (tx_rst) begin
            count      <= 32'h0000_0000;
            line_word  <= 32'h0000_0000;
            pause_bits <= 8'h00;
        end else begin
            count      <= count + 32'd1;
            line_word  <= mix_sync ^ count;
            pause_bits <= mix_sync[31:24] ^ count[7:0];
        end

endmodule

`default_nettype wire
