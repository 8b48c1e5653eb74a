# Edge clock routes of the PLL planes, read by nextpnr-ecp5 with --pre-route.
# The clock pins of planes 1 and 3 reach their bank's ECLKSYNCB only through the
# ECLKCIB input, over fabric wires. Left to the router that route changed with the
# seed and the router (1.50 to 1.73 ns for plane 1, 1.94 to 2.31 ns for plane 3),
# and the SCLK lag of each plane is derived from it, so both routes are locked here.
# Each is the shortest one the router found on seeds 1 to 4 of the ring. The PLL
# reference from the same pin is locked too, because in the full device the router
# reached the PLL from the locked fabric wires, 0.227 ns later than on its own input.
ROUTES = {
    # plane 1, C2 to bank 7 ECLK1 through the upper ECLKCIB1 input, 1.500 ns
    "fab_rx_clk[1]$TRELLIS_IO_IN": ("X0/Y11/JPADDIA_PIO", [
        "X0/Y11/0_0_JPADDIA_PIO->0_0_JDIA",
        "X0/Y11/0_0_JDIA->1_0_JF5",
        "X1/Y11/0_0_JF5->0_3_V06S0303",
        "X1/Y17/0_-3_V06S0303->0_3_V06S0003",
        "X1/Y23/0_-3_V06S0003->0_3_V06S0003",
        "X1/Y29/0_-3_V06S0003->0_3_V06S0103",
        "X1/Y35/0_-3_V06S0103->0_3_V06S0203",
        "X1/Y41/0_-3_V06S0203->0_3_V06S0203",
        "X1/Y47/0_-3_V06S0203->0_-1_V02N0701",
        "X1/Y45/0_1_V02N0701->0_0_JCLK1",
        "X2/Y46/-1_-1_JCLK1->-2_-46_G_JULQECLKCIB1",
        "X2/Y46/-2_-46_G_JULQECLKCIB1->-2_0_JECLKI1",
        "X2/Y46/-2_0_JECLKI1->-2_0_ECLKI_ECLKSYNC1",
        # reference of PLL_UL on its dedicated input, 0.250 ns
        "X0/Y4/0_7_JPADDIA_PIO->1_0_JREFCLK0_3",
        "X0/Y4/1_0_JREFCLK0_3->1_0_REFCLK0",
        "X0/Y4/1_0_REFCLK0->1_0_CLK0_PLLREFCS",
        "X1/Y4/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS",
        "X0/Y4/1_0_PLLCSOUT_PLLREFCS->1_0_CLKI_PLL",
    ]),
    # plane 3, W2 to bank 6 ECLK0 through the lower ECLKCIB0 input, 1.940 ns
    "fab_rx_clk[3]$TRELLIS_IO_IN": ("X0/Y92/JPADDIC_PIO", [
        "X0/Y92/0_0_JPADDIC_PIO->0_0_JDIC",
        "X0/Y92/0_0_JDIC->1_2_JF5",
        "X1/Y94/0_0_JF5->0_-3_V06N0303",
        "X1/Y88/0_3_V06N0303->0_-3_V06N0303",
        "X1/Y82/0_3_V06N0303->0_-3_V06N0003",
        "X1/Y76/0_3_V06N0003->0_-3_V06N0003",
        "X1/Y70/0_3_V06N0003->0_-3_V06N0103",
        "X1/Y64/0_3_V06N0103->0_-3_V06N0203",
        "X1/Y58/0_3_V06N0203->0_-1_V02N0401",
        "X1/Y56/0_1_V02N0401->0_-3_V06N0203",
        "X1/Y50/0_3_V06N0203->0_-1_V02N0701",
        "X1/Y48/0_1_V02N0701->0_0_JCLK0",
        "X2/Y46/-1_2_JCLK0->-2_-46_G_JLLQECLKCIB0",
        "X2/Y46/-2_-46_G_JLLQECLKCIB0->-2_1_ECLKI0",
        "X2/Y46/-2_1_ECLKI0->-2_1_ECLKI_ECLKSYNC0",
        # reference of PLL_LL on its dedicated input, 0.250 ns
        "X2/Y95/-2_-3_JPADDIC_PIO->0_-1_JREFCLK0_3",
        "X2/Y95/0_-1_JREFCLK0_3->0_-1_REFCLK0",
        "X2/Y95/0_-1_REFCLK0->0_-1_CLK0_PLLREFCS",
        "X2/Y94/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS",
        "X2/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL",
    ]),
}

for name, (source, pips) in ROUTES.items():
    if name not in ctx.nets:
        raise RuntimeError(f"edge clock net {name} not found")
    net = ctx.nets[name]
    if not ctx.checkWireAvail(source):
        raise RuntimeError(f"{name}: source wire {source} is taken")
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        if not ctx.checkPipAvail(pip):
            raise RuntimeError(f"{name}: pip {pip} is taken")
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
