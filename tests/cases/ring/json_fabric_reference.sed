# expect: plane1_clock.pll: reference reaches the PLL over fabric
s/X0\/Y4\/0_7_JPADDIA_PIO->1_0_JREFCLK0_3/X1\/Y4\/0_0_JCLK0->0_0_JREFCLK0_3/
