# expect: PLL plane (ps): margin -3 ps is not positive
s/^     - 275$/     - 375/
s/^     - 1570$/     - 1670/
s/^     - 97$/     - -3/
