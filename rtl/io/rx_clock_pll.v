// Edge clock of a PLL plane from its clock pin, and SCLK from a PLL locked to that pin.
`default_nettype none

module rx_clock_pll #(
    /* verilator lint_off UNUSEDPARAM */  // read only by the BEL attributes
    parameter PLL_BEL      = "X1/Y4/EHXPLL_UL",
    parameter ECLKSYNC_BEL = "X0/Y46/ECLKSYNC1_BK7",
    /* verilator lint_on UNUSEDPARAM */
    parameter SCLK_CPHASE  = 1,          // 1 is no lag, each step above adds a VCO period
    parameter SCLK_FPHASE  = 6           // eighths of a VCO period
) (
    input  wire pad_clock,
    input  wire eclk_stop,
    input  wire pll_reset,
    output wire eclk,
    output wire sclk,
    output wire locked
);

    wire feedback;

    // PLL
    // Only SCLK comes from the PLL, so its jitter and duty cycle stay out of the data
    // window. The CLKOS lag is set per plane from the routed delay of the edge clock,
    // so that SCLK reaches the I/O logic after ECLK by about as much as CLKDIVF gives
    // in a divider plane. CLKOP is the internal feedback and drives nothing else.
    (* BEL = PLL_BEL *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    /* verilator lint_off PINMISSING */  // unused PLL outputs stay open
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(SCLK_CPHASE),
        .CLKOS_FPHASE(SCLK_FPHASE)
    ) pll (
        .CLKI(pad_clock),
        .CLKFB(feedback),
        .CLKINTFB(feedback),
        .RST(pll_reset),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOS(sclk),
        .LOCK(locked)
    );
    /* verilator lint_on PINMISSING */

    // EDGE CLOCK
    // The pin is not a PCLK pin, so the edge clock reaches ECLKSYNCB through an ECLKCIB
    // input over fabric wires. The route is locked before routing (constraints/edge_clocks.py),
    // and the flows check it and the SCLK lag derived from it.
    (* BEL = ECLKSYNC_BEL *)
    ECLKSYNCB edge_sync (
        .ECLKI(pad_clock),
        .STOP(eclk_stop),
        .ECLKO(eclk)
    );

endmodule

`default_nettype wire
