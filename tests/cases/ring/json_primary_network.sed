# expect: plane1_clock.edge_sync: fabric route uses the primary clock network
s/X1\/Y45\/JCLK1;/X1\/Y45\/G_HPBX0100;/
