# expect: plane 1: no routed delay from fab_rx_clk[1]$tr_io/O to plane1_clock.pll/CLKI
/plane1_clock\.pll\/CLKI /d
