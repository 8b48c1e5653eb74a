# expect: plane1_clock.edge_sync: expected the pin over fabric routing
s/G_JULQECLKCIB1/G_JULCPLL0CLKOP/g
