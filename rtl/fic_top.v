// Top level of the fabric interface: pins, I/O cells, clocks and resets around the core.
`default_nettype none

module fic_top #(
    parameter RX_SETTLE_CYCLES = 16,   // lane training, shortened only in simulation
    parameter RX_WINDOW_CYCLES = 160,
    parameter RX_MAX_FAILS = 24
) (
    input  wire        osc_clk,
    input  wire [3:0]  fab_rx_clk,
    input  wire [15:0] fab_rx_data,
    output wire [3:0]  fab_pause,
    output wire [3:0]  fab_pause_clk,
    output wire [7:0]  line_data,
    output wire        line_clk,
    input  wire        qspi_cs_n,
    input  wire        qspi_sck,
    inout  wire [3:0]  qspi_io,
    input  wire        rst_n,
    output wire        irq_n,
    output wire [3:0]  plane_up,
    output wire        line_up,
    output wire        alarm
);

    wire        core_clk, core_locked, core_rst, core_register_rst;
    wire        tx_eclk, tx_sclk, tx_locked, tx_rst;
    wire [3:0]  rx_eclk, rx_sclk, rx_locked, rx_rst;

    wire [3:0]  rx_eclk_stop, rx_clock_reset, rx_silence_reset;
    wire        tx_eclk_stop, tx_divider_reset;
    wire [5:0]  soft_reset;  // {tx, core, rx3, rx2, rx1, rx0}

    wire [63:0] rx_word;
    wire [15:0] rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_limit, rx_align_word;
    wire [31:0] line_word;
    wire [7:0]  pause_bits;

    wire [3:0]  qspi_io_out, qspi_io_oe;
    wire        irq;

    // CORE AND TRANSMIT CLOCKS
    clock_generation clocks (
        .pad_oscillator(osc_clk),
        .tx_eclk_stop(tx_eclk_stop),
        .tx_divider_reset(tx_divider_reset),
        .core_clk(core_clk),
        .core_locked(core_locked),
        .tx_eclk(tx_eclk),
        .tx_sclk(tx_sclk),
        .tx_locked(tx_locked)
    );

    // RECEIVE CLOCKS
    // Planes 0 and 2 divide their own edge clock. CLKDIV_L0 serves only ECLK0 and
    // CLKDIV_L1 only ECLK1, so plane 0 takes bank 7 ECLK0 and plane 2 bank 6 ECLK1.
    rx_clock_divider #(
        .ECLKSYNC_BEL("X0/Y46/ECLKSYNC0_BK7"),
        .CLKDIV_BEL("X0/Y46/CLKDIV0")
    ) plane0_clock (
        .pad_clock(fab_rx_clk[0]),
        .eclk_stop(rx_eclk_stop[0]),
        .divider_reset(rx_clock_reset[0]),
        .eclk(rx_eclk[0]),
        .sclk(rx_sclk[0])
    );

    // Planes 1 and 3 take their edge clock from the pin over a locked fabric route and
    // only SCLK from their PLL. Each CLKOS lag follows the routed delay of the plane's
    // own edge clock, so the two settings differ.
    rx_clock_pll #(
        .PLL_BEL("X1/Y4/EHXPLL_UL"),
        .ECLKSYNC_BEL("X0/Y46/ECLKSYNC1_BK7"),
        .SCLK_CPHASE(1),
        .SCLK_FPHASE(6)
    ) plane1_clock (
        .pad_clock(fab_rx_clk[1]),
        .eclk_stop(rx_eclk_stop[1]),
        .pll_reset(rx_clock_reset[1]),
        .eclk(rx_eclk[1]),
        .sclk(rx_sclk[1]),
        .locked(rx_locked[1])
    );

    rx_clock_divider #(
        .ECLKSYNC_BEL("X0/Y47/ECLKSYNC1_BK6"),
        .CLKDIV_BEL("X0/Y46/CLKDIV1")
    ) plane2_clock (
        .pad_clock(fab_rx_clk[2]),
        .eclk_stop(rx_eclk_stop[2]),
        .divider_reset(rx_clock_reset[2]),
        .eclk(rx_eclk[2]),
        .sclk(rx_sclk[2])
    );

    rx_clock_pll #(
        .PLL_BEL("X2/Y94/EHXPLL_LL"),
        .ECLKSYNC_BEL("X0/Y47/ECLKSYNC0_BK6"),
        .SCLK_CPHASE(2),
        .SCLK_FPHASE(1)
    ) plane3_clock (
        .pad_clock(fab_rx_clk[3]),
        .eclk_stop(rx_eclk_stop[3]),
        .pll_reset(rx_clock_reset[3]),
        .eclk(rx_eclk[3]),
        .sclk(rx_sclk[3]),
        .locked(rx_locked[3])
    );

    assign rx_locked[0] = 1'b1;
    assign rx_locked[2] = 1'b1;

    // RESETS
    // The core soft reset clears the datapath only, so the register block and
    // the QSPI port get a reset of their own without it.
    reset_sync core_reset (
        .clk(core_clk),
        .reset_in(~rst_n | ~core_locked | soft_reset[4]),
        .rst(core_rst)
    );

    reset_sync core_register_reset (
        .clk(core_clk),
        .reset_in(~rst_n | ~core_locked),
        .rst(core_register_rst)
    );

    reset_sync tx_reset (
        .clk(tx_sclk),
        .reset_in(~rst_n | ~tx_locked | soft_reset[5]),
        .rst(tx_rst)
    );

    // A divider plane has no PLL lock to lose when its clock stops, so core
    // resets every receiver whose heartbeat falls silent.
    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : receive
            reset_sync rx_reset (
                .clk(rx_sclk[plane]),
                .reset_in(~rst_n | ~rx_locked[plane] | soft_reset[plane] | rx_silence_reset[plane]),
                .rst(rx_rst[plane])
            );
        end
    endgenerate

    // RECEIVE FRONT ENDS
    // nextpnr-ecp5 gives out a bank's two edge clocks in the order it meets the
    // deserializers, which follows their names, and it overrides the BEL of ECLKSYNCB
    // and CLKDIVF to match. The instance names therefore carry the edge clock that each
    // plane needs, and the ring flow checks the result in the nextpnr log.
    rx_plane_io rx_bank7_eclk0 (
        .eclk(rx_eclk[0]),
        .sclk(rx_sclk[0]),
        .rst(rx_rst[0]),
        .pad_data(fab_rx_data[3:0]),
        .delay_loadn(rx_delay_loadn[3:0]),
        .delay_move(rx_delay_move[3:0]),
        .delay_direction(rx_delay_direction[3:0]),
        .delay_limit(rx_delay_limit[3:0]),
        .align_word(rx_align_word[3:0]),
        .word(rx_word[15:0])
    );

    rx_plane_io rx_bank7_eclk1 (
        .eclk(rx_eclk[1]),
        .sclk(rx_sclk[1]),
        .rst(rx_rst[1]),
        .pad_data(fab_rx_data[7:4]),
        .delay_loadn(rx_delay_loadn[7:4]),
        .delay_move(rx_delay_move[7:4]),
        .delay_direction(rx_delay_direction[7:4]),
        .delay_limit(rx_delay_limit[7:4]),
        .align_word(rx_align_word[7:4]),
        .word(rx_word[31:16])
    );

    rx_plane_io rx_bank6_eclk1 (
        .eclk(rx_eclk[2]),
        .sclk(rx_sclk[2]),
        .rst(rx_rst[2]),
        .pad_data(fab_rx_data[11:8]),
        .delay_loadn(rx_delay_loadn[11:8]),
        .delay_move(rx_delay_move[11:8]),
        .delay_direction(rx_delay_direction[11:8]),
        .delay_limit(rx_delay_limit[11:8]),
        .align_word(rx_align_word[11:8]),
        .word(rx_word[47:32])
    );

    rx_plane_io rx_bank6_eclk0 (
        .eclk(rx_eclk[3]),
        .sclk(rx_sclk[3]),
        .rst(rx_rst[3]),
        .pad_data(fab_rx_data[15:12]),
        .delay_loadn(rx_delay_loadn[15:12]),
        .delay_move(rx_delay_move[15:12]),
        .delay_direction(rx_delay_direction[15:12]),
        .delay_limit(rx_delay_limit[15:12]),
        .align_word(rx_align_word[15:12]),
        .word(rx_word[63:48])
    );

    // TRANSMIT
    line_tx_io line_front_end (
        .eclk(tx_eclk),
        .sclk(tx_sclk),
        .rst(tx_rst),
        .word(line_word),
        .pad_data(line_data),
        .pad_clock(line_clk)
    );

    pause_tx_io pause_front_end (
        .sclk(tx_sclk),
        .rst(tx_rst),
        .bits(pause_bits),
        .pad_pause(fab_pause),
        .pad_clock(fab_pause_clk)
    );

    // HOST PORT
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : qspi_pads
            assign qspi_io[bit_index] = qspi_io_oe[bit_index] ? qspi_io_out[bit_index] : 1'bz;
        end
    endgenerate

    assign irq_n = ~irq;

    // CORE
    // The I/O ring run places the pins and clocks with a stand-in core.
`ifdef IO_RING
    core_stand_in core (
`else
    fic_core #(
        .RX_SETTLE_CYCLES(RX_SETTLE_CYCLES),
        .RX_WINDOW_CYCLES(RX_WINDOW_CYCLES),
        .RX_MAX_FAILS(RX_MAX_FAILS)
    ) core (
`endif
        .core_clk(core_clk),
        .core_rst(core_rst),
        .core_register_rst(core_register_rst),
        .rx_clk(rx_sclk),
        .rx_rst(rx_rst),
        .tx_clk(tx_sclk),
        .tx_rst(tx_rst),
        .rx_word(rx_word),
        .rx_delay_limit(rx_delay_limit),
        .rx_delay_loadn(rx_delay_loadn),
        .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction),
        .rx_align_word(rx_align_word),
        .rx_locked(rx_locked),
        .tx_locked(tx_locked),
        .rx_eclk_stop(rx_eclk_stop),
        .rx_clock_reset(rx_clock_reset),
        .rx_silence_reset(rx_silence_reset),
        .tx_eclk_stop(tx_eclk_stop),
        .tx_divider_reset(tx_divider_reset),
        .soft_reset(soft_reset),
        .line_word(line_word),
        .pause_bits(pause_bits),
        .qspi_cs_n(qspi_cs_n),
        .qspi_sck(qspi_sck),
        .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out),
        .qspi_io_oe(qspi_io_oe),
        .irq(irq),
        .plane_up(plane_up),
        .line_up(line_up),
        .alarm(alarm)
    );

endmodule

`default_nettype wire
