# I/O ring run

The ring run places and routes `fic_top` with every pin, I/O cell, PLL, edge
clock, divider and lane delay of the final design, and with a stand-in core
(`rtl/stub/core_stand_in.v`) that folds every received word into the outputs
so nothing is removed. It shows that nextpnr-ecp5 accepts both kinds of
receive plane: the divider planes 0 and 2 and the PLL planes 1 and 3.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Project Trellis ecppack and ecppll
1.4-12-ge821bcb. Placer and router were the defaults (heap, router1). The
static placer was not needed.

```
make pins            # pin checker on the LPF, the port list, iodb.json and doc/pins.rst
make pins-selftest   # the checker must reject each bad case in tests/cases/pins
make ring            # yosys synth_ecp5, nextpnr-ecp5 --seed 1, edge clock checks, ecppack
```

`make ring` runs

```
yosys -p "read_verilog <rtl>; synth_ecp5 -top fic_top -json build/ioring/fic_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json build/ioring/fic_top.json \
  --lpf constraints/fic_top.lpf --textcfg build/ioring/fic_top.config.new \
  --report build/ioring/report.json --detailed-timing-report --write build/ioring/fic_top_routed.json
ecppack --compress build/ioring/fic_top.config build/ioring/fic_top.bit
```

with no allow-fail or allow-unconstrained option. Seeds 2, 3 and 4 were run
by hand with the same nextpnr command and `--seed N`.

## Result

Both plane kinds pack, place and route, every clock meets its target on all
four seeds and the bitstream packs. All four PLLs, three of the four CLKDIVF
and five of the ten ECLKSYNCB are in use.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `rx_sclk[0]` (divider) | 150 | 563.1 | 525.2 | 525.2 | 564.3 |
| `rx_sclk[1]` (PLL) | 150 | 563.4 | 553.4 | 529.7 | 566.6 |
| `rx_sclk[2]` (divider) | 150 | 493.6 | 482.6 | 489.7 | 500.5 |
| `rx_sclk[3]` (PLL) | 150 | 570.5 | 562.7 | 551.9 | 537.9 |
| `core_clk` | 90 | 371.2 | 400.6 | 401.9 | 410.0 |
| `tx_sclk` | 150 | 210.5 | 215.8 | 201.6 | 234.6 |

The figures are the routed maximum frequencies of the ring with the stand-in
core. They say nothing about the real core.

From `nextpnr.log` of seed 1:

```
Info: constraining clock net 'fab_rx_clk[0]' to 300.00 MHz
Info:     Input frequency of PLL 'plane1_clock.pll' is constrained to 300.0 MHz
Info:     Derived frequency constraint of 150.0 MHz for net rx_sclk[1]
Info:     Derived frequency constraint of 300.0 MHz for net rx_eclk[0]$eclk7_0
Info:     Derived frequency constraint of 150.0 MHz for net rx_sclk[0]
Info:     Derived frequency constraint of 90.0 MHz for net core_clk
Info:     Derived frequency constraint of 150.0 MHz for net tx_sclk
Info: Promoted 'tx_eclk' to bank 3 ECLK0.
Info: Promoted 'rx_eclk[3]' to bank 6 ECLK0.
Info: Promoted 'rx_eclk[2]' to bank 6 ECLK1.
Info: Promoted 'rx_eclk[0]' to bank 7 ECLK0.
Info: Promoted 'rx_eclk[1]' to bank 7 ECLK1.
Info:           TRELLIS_IO:      52/    365    14%
Info:                 DCCA:       6/     56    10%
Info:               DP16KD:       0/    208     0%
Info:              EHXPLLL:       4/      4   100%
Info:              IOLOGIC:      33/    224    14%
Info:              CLKDIVF:       3/      4    75%
Info:            ECLKSYNCB:       5/     10    50%
Info:      TRELLIS_ECLKBUF:       5/      8    62%
Info:           TRELLIS_FF:     463/  83640     0%
Info:         TRELLIS_COMB:     229/  83640     0%
Info: Max frequency for clock '$glbnet$rx_sclk[1]': 563.38 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock    '$glbnet$tx_sclk': 210.53 MHz (PASS at 150.01 MHz)
```

The 16 DELAYF are packed into the IOLOGIC of their lanes and have no line of
their own. The 33 IOLOGIC are 16 receive lanes (DELAYF and IDDRX2F), nine
line lanes (ODDRX2F) and eight pause lanes (ODDRX1F). nextpnr promoted the six
SCLK and core clocks to the primary network through DCCA cells of its own
choosing. nextpnr printed no warning. Yosys printed one, for the tristate
QSPI pads, which nextpnr turns into bidirectional pads as intended.

Placement of the clock cells, from the routed JSON:

| cell | BEL |
|---|---|
| `plane0_clock.edge_sync`, `plane0_clock.divider` | `X0/Y46/ECLKSYNC0_BK7`, `X0/Y46/CLKDIV0` |
| `plane1_clock.pll`, `plane1_clock.edge_sync` | `X1/Y4/EHXPLL_UL`, `X0/Y46/ECLKSYNC1_BK7` |
| `plane2_clock.edge_sync`, `plane2_clock.divider` | `X0/Y47/ECLKSYNC1_BK6`, `X0/Y46/CLKDIV1` |
| `plane3_clock.pll`, `plane3_clock.edge_sync` | `X2/Y94/EHXPLL_LL`, `X0/Y47/ECLKSYNC0_BK6` |
| `clocks.core_pll` | `X125/Y4/EHXPLL_UR` |
| `clocks.tx_pll`, `clocks.tx_edge_sync`, `clocks.tx_divider` | `X124/Y94/EHXPLL_LR`, `X126/Y47/ECLKSYNC0_BK3`, `X126/Y46/CLKDIV0` |

`placement.png` shows the placement of seed 1. It is drawn by
`plot_placement.py` from the routed JSON. Large squares are the clock cells.

## Edge clock assignment

The first run had the four receive front ends in one generate loop
(`receive[0]` to `receive[3]`). Packing failed:

```
Info: Promoted 'rx_eclk[2]' to bank 6 ECLK0.
Info: Promoted 'rx_eclk[3]' to bank 6 ECLK1.
ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

This is review finding R1 coming back through the tool. The nextpnr packer
gives out the two edge clocks of a bank in the order in which it meets the
IOLOGIC cells, and that order follows the names of the lane cells. It then
places each ECLKSYNCB and CLKDIVF to match, overwriting their BEL attributes.
Plane 2 got ECLK0, so both divider planes needed CLKDIV_L0.

We renamed the front ends after the edge clock each plane needs
(`rx_bank7_eclk0` for plane 0, `rx_bank7_eclk1` for plane 1, `rx_bank6_eclk1`
for plane 2, `rx_bank6_eclk0` for plane 3). The promotion then came out as
planned. Because the name order decides it, `make ring` greps the five
`Promoted` lines and fails if any edge clock differs from the plan. It also
fails unless each SCLK and the core clock was timed at its own target (150
and 90 MHz), because those targets are derived through the PLLs and dividers
and would follow a wrong divider. Both checks were seen to fail once: the
grep on a copy of the log with plane 2 on ECLK0, and the target check when
asked for `core_clk` at 100 MHz and for a clock that does not exist.

A probe confirmed the override. With plane 0's BEL attributes set to the
wrong edge clock (`ECLKSYNC1_BK7`, `CLKDIV1`), nextpnr exited 0 and placed
everything as in the good run. The BEL attributes stay in the RTL as the
statement of intent. They are not what places the cells.

| run | front-end names | bank 7 ECLK0/ECLK1 | bank 6 ECLK0/ECLK1 | result |
|---|---|---|---|---|
| 1 | `receive[0..3]` | plane 0 / plane 1 | plane 2 / plane 3 | packing fails, CLKDIV_L0 wanted twice |
| 2 | by edge clock | plane 0 / plane 1 | plane 3 / plane 2 | routes, all clocks pass, bitstream packs |
| probe | by edge clock, plane 0 BELs swapped | plane 0 / plane 1 | plane 3 / plane 2 | same as run 2, BELs ignored |

## LVDS output on a C/D pair

A second probe put `line_data[0]` on K26, a PIO C. nextpnr-ecp5 exited 0 on
it. The bitstream step refused it:

```
EnumSettingBits::set_value: cannot set OUTPUT_LVDS
```

The Trellis database has `OUTPUT_LVDS` only for PIO A, so the rejection comes
from ecppack, not from nextpnr, in these versions. `scripts/check_pins.py`
rejects the same LPF before synthesis (`tests/cases/pins/lvds_output_on_cd_pio.lpf`).

## PLL settings

All dividers come from `ecppll`, with internal feedback (`INT_OP`) on every
PLL. The VCO is PFD x CLKFB_DIV x CLKOP_DIV.

| PLL | reference | CLKI_DIV | CLKFB_DIV | PFD | CLKOP_DIV | CLKOS_DIV | VCO | outputs |
|---|---|---|---|---|---|---|---|---|
| PLL_UR (`core`) | 100 MHz oscillator | 10 | 9 | 10 MHz | 7 | | 630 MHz | 90 MHz |
| PLL_LR (`tx`) | 100 MHz oscillator | 1 | 3 | 100 MHz | 2 | | 600 MHz | 300 MHz to ECLK, /2 in CLKDIV_R0 |
| PLL_UL, PLL_LL (planes 1, 3) | 300 MHz forwarded clock | 1 | 1 | 300 MHz | 2 | 4 | 600 MHz | 300 MHz ECLK, 150 MHz SCLK |

Every VCO lies within 400 to 800 MHz and every PFD within 3.125 to 400 MHz.

## SCLK phase of the PLL planes

This section records the PLL-driven edge clock of this run. The PLL planes
now take their edge clock from the clock pin over a locked fabric route, and
their PLL gives SCLK only (`runs/pllclk`).

In a divider plane CLKDIVF makes SCLK from the edge clock itself. In a PLL
plane SCLK is the PLL's CLKOS, so its phase against the edge clock at the
I/O logic is set by the CLKOS phase and by the two clock paths. We set it so
that SCLK reaches the I/O logic after ECLK by the same amount as in a divider
plane.

Routed delays from nextpnr (`getNetinfoRouteDelay` in a post-route script),
in ns, the same for planes 0 and 2 and for planes 1 and 3:

| path | divider plane | PLL plane |
|---|---|---|
| clock source to ECLKSYNCB ECLKI | 0.250 (pin) | 0.150 (CLKOP) |
| ECLKSYNCB to bank ECLK buffer | 0.100 | 0.100 |
| bank ECLK to IOLOGIC ECLK | 0.000 | 0.000 |
| bank ECLK to CLKDIVF CLKI | 0.000 | |
| CLKDIVF CDIVX or PLL CLKOS to DCCA | 0.150 | 0.150 |
| DCCA to IOLOGIC CLK (primary network) | 0.000 | 0.000 |

The divider plane gives SCLK − ECLK at the I/O logic = 0.150 + t(CLKDIVF) +
t(DCCA). The PLL plane gives φ − 0.100 + t(DCCA) − t(ECLKSYNCB), where φ is
the lag of CLKOS behind CLKOP at the PLL. Equal offsets need

φ = 0.250 ns + t(CLKDIVF) + t(ECLKSYNCB).

nextpnr has no delay for the ECLKSYNCB, CLKDIVF, DCCA and EHXPLLL cells (the
Trellis timing database has no arcs for them) and gives zero delay on the
edge clock and primary networks. Only the 0.250 ns term is modelled. The fine
phase step is 1/8 of the 1.667 ns VCO period, 208 ps. We set CLKOS_CPHASE = 1
(ecppll's zero-phase value for these dividers) and CLKOS_FPHASE = 1, a lag of
208 ps, which is 42 ps short of the modelled figure. The next step (417 ps)
would be 167 ps over it.

The setting is derived, not verified. The two unmodelled cell delays make
the true φ larger by their sum, one FPHASE step for every 208 ps. nextpnr does
not check the SCLK-to-ECLK transfer inside the IDDRX2F at all (both clocks
are ideal in its model), so no routed report can close this. We propose to
make the CLKOS phase trainable: set `DPHASE_SOURCE` to enabled, bring
PHASESEL, PHASEDIR, PHASESTEP and PHASELOADREG out to the receiver, and let
link training step the SCLK phase through the eight fine steps against the
idle pattern, as it already does with DELAYF for the data. The divider planes
need no such step.

## Not checked

* Hold time. nextpnr-ecp5 0.11.1 printed no hold analysis for this design.
* The SCLK-to-ECLK transfer in IDDRX2F and ODDRX2F, for both plane kinds,
  as described above.
* The 300 MHz edge clocks get derived constraints, but nextpnr times no path
  against them, so they have no maximum frequency line.
* Clock-domain crossings of the stand-in core are plain two-flop copies.
  nextpnr lists their delays as cross-domain paths and does not check them.
* Input and output timing at the pins. There is no external timing budget in
  the LPF yet.
* Bit order and the PLL phase conventions (Q0 and D0 first in time, CPHASE
  and FPHASE as lag) follow the Lattice primitive descriptions and ecppll.
  No simulation model of the primitives was run.
