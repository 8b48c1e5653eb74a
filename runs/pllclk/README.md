# PLL planes: edge clock from the pin

In the PLL planes (1 and 3) the PLL locked to the forwarded clock drove both
the edge clock and SCLK. Its output jitter, its duty cycle and its phase
drift, and the forwarded clock's jitter above the PLL bandwidth, all sat in
the data window at the IDDRX2F. On the assumed figures of the link budget note
the PLL planes kept 17 ps, and with a PLL duty cycle only within 45 to 55 %
they missed by 50 ps. We moved the edge clock to the plane's own clock pin and
kept the PLL for SCLK only.

Tools as in `runs/ioring`: Yosys 0.69, nextpnr-ecp5 0.11.1, Project Trellis
1.4-12-ge821bcb and its database for the LFE5U-85F.

- before: the committed tree at c61e1de
- after: this change (`rtl/io/rx_clock_pll.v`, `rtl/fic_top.v`,
  `constraints/edge_clocks.py`, `mk/ioring.mk`, `mk/flow.mk`)

## What the device allows

The pins cannot move, so planes 1 and 3 keep their clocks on C2
(ULC_GPLL0T_IN, bank 7) and W2 (LLC_GPLL0T_IN, bank 6). Neither is a PCLK pin.
The `ECLK_L` tile of the Trellis database gives the same ten sources to every
edge clock input of the left side (`ECLKI0` and `ECLKI1` of banks 6 and 7):

- the PCLKT pins PCLKT6_0, PCLKT6_1, PCLKT7_0 and PCLKT7_1,
- CLKOP and CLKOS of PLL_UL and PLL_LL,
- two ECLKCIB inputs from the fabric, one per half of the side. They are the
  CIB clock inputs `JCLK0` and `JCLK1` at R45C1 (upper) and R48C1 (lower),
  which take a primary clock branch (`HPBX`) or a local fabric wire.

So the clock pin of a PLL plane reaches its edge clock only over fabric wires
into an ECLKCIB input. We looked at three other ways and dropped them:

- A third divider. Both left dividers serve the divider planes. CLKDIV_R1 on
  the right is free, but an edge clock reaches the right side only through the
  edge clock bridge, whose input is the same `ECLKI1` multiplexer, so it gives
  these pins no dedicated path and would serve one plane at most. Not tried in
  nextpnr.
- The DQS strobe path. It needs the clock on the DQS pin of its group, and
  LDQS17 (D2) carries a data lane of plane 1.
- External PLL feedback from the bank edge clock (PLL_LL can take bank 6 ECLK0
  as feedback). It would track the edge clock's insertion delay but leave the
  PLL's jitter and duty cycle in the window.

## What nextpnr does

With the ECLKSYNCB input on the pad, nextpnr refuses the route:

```
ERROR: Unable to route edge clock source 'fab_rx_clk[1]$TRELLIS_IO_IN' to pin
'plane1_clock.edge_sync.ECLKI' using dedicated routing.
Use --allow-fabric-eclk to use fabric routing with indeterminate skew, ...
```

With `--allow-fabric-eclk` it routes through the ECLKCIB inputs, but the route
changed with the seed and the router:

| run | plane 1 route | plane 3 route |
|---|---|---|
| router1, seed 1 | 1.733 ns | 1.994 ns |
| router1, seeds 2 and 4 | 1.500 ns | 1.940 ns |
| router1, seed 3 | 1.500 ns | 1.994 ns |
| router2, seed 1 | (locked) | 2.308 ns |

The SCLK lag is derived from this delay, and a 233 ps change moves it by more
than a fine step (208 ps). The first edge clock check, which then allowed one
step either way, failed on seeds 2 to 4 with the lag set for seed 1:

```
error: plane 1: SCLK lag 1.667 ns is more than a fine step from the required 1.350 ns; the nearest
setting is 6 fine steps (0 VCO periods and 6 steps after CLKOP)
```

We therefore lock both routes with a `--pre-route` script
(`constraints/edge_clocks.py`), taking the shortest route seen for each plane:
1.500 ns for plane 1 (13 pips, six V06 wires down column 1) and 1.940 ns for
plane 3 (15 pips). Because the nets are then already routed, nextpnr accepts
them without `--allow-fabric-eclk` and still refuses any other edge clock on
fabric. The flow check now rejects `--allow-fabric-eclk` and any device run
without the locked routes.

The first full-device run with only the edge clock branches locked failed the
edge clock check. The router had reached PLL_LL's reference from the locked
fabric wire at X1/Y94 through a CIB clock input instead of the pin's dedicated
input, 0.477 ns against 0.250 ns, which moved the required lag of plane 3:

```
error: plane3_clock.pll: reference reaches the PLL over fabric (X2/Y95/0_-1_JCLK1->0_-1_JREFCLK1_0)
error: plane 3: SCLK lag 1.875 ns is not the fine step nearest to the required 1.563 ns; ...
```

The script now locks each PLL reference on its dedicated input as well, and
the check rejects a reference that enters a PLL from anything but its pad.

nextpnr packs an IDDRX2F with ECLK from the pin and SCLK from a PLL without
complaint. It checks nothing about the ECLK to SCLK relation in either plane
kind, as before.

## SCLK lag

`scripts/check_edge_clocks.py` recomputes the CLKOS lag from the SDF of the
run: ECLK at the I/O logic is the route plus 0.100 ns, SCLK is 0.250 ns to the
PLL, the lag and 0.150 ns to the DCCA, and SCLK must follow ECLK by the divider
plane's 0.150 ns. The cell delays of ECLKSYNCB, CLKDIVF and the PLL are not in
nextpnr's model. From `build/ioring/edge_clocks.txt`, the same on all four
seeds:

```
PLL plane  required lag ns  set lag ns  step ns  error ns  ECLK pin to I/O logic ns
        1            1.350       1.250    0.208    -0.100                     1.600
        3            1.790       1.875    0.208     0.085                     2.040
5 edge clocks checked, 0 problem(s)
```

Plane 1 is set to CLKOS_CPHASE 1, FPHASE 6 and plane 3 to CPHASE 2, FPHASE 1.

## Ring result

Every clock meets on seeds 1 to 4, both edge clocks use the locked routes, the
other three edge clocks stay on dedicated routing, and the bitstream packs.
The ring figures, in MHz, with the stand-in core:

| seed | tree | rx0 | rx1 | rx2 | rx3 | tx | core |
|---|---|---|---|---|---|---|---|
| 1 | before | 564.3 | 563.4 | 493.6 | 570.5 | 210.5 | 371.2 |
| 2 | before | 563.1 | 553.4 | 482.6 | 562.8 | 215.8 | 400.6 |
| 3 | before | 525.2 | 529.7 | 489.7 | 552.2 | 201.6 | 401.9 |
| 4 | before | 564.3 | 566.6 | 500.5 | 537.9 | 234.6 | 410.0 |
| 1 | after | 590.3 | 533.1 | 454.3 | 563.4 | 204.7 | 416.8 |
| 2 | after | 556.5 | 597.4 | 482.6 | 537.9 | 202.4 | 402.6 |
| 3 | after | 537.9 | 560.9 | 482.6 | 528.5 | 219.8 | 402.9 |
| 4 | after | 570.5 | 580.1 | 537.1 | 525.2 | 210.9 | 398.1 |

They say nothing about the edge clocks, which nextpnr does not time.

## Full device

Seed 2 of the full design was run with `make pnr-record FLOW_RECORD_SEED=2`
(a recording run, not a sign-off) and checked with `make sta-sdf hold
crossings edge-clocks STA_RECORD=2` and `make bit-record`. The strict `make
pnr` stops at `core`'s miss (known issue 1) before its own edge clock check.
The before row is seed 2 of `runs/full-device-5`, at a353296. The middle row is
the first run of this change, with only the edge clock branches locked.

| tree | router2 iterations | core (90) | tx (150) | rx0 | rx1 | rx2 | rx3 | edge clock check |
|---|---|---|---|---|---|---|---|---|
| before | 124 | 10.2 | 151.1 | 151.6 | 170.7 | 162.3 | 176.6 | (no check) |
| edge clocks locked | 131 | 10.4 | 140.9 | 161.3 | 190.8 | 165.1 | 172.1 | fails, plane 3 reference |
| after | 110 | 10.7 | 154.5 | 186.6 | 190.8 | 166.3 | 174.6 | passes |

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 154.46 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk[3]': 174.58 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 10.66 MHz (FAIL at 90.00 MHz)
```

The edge clock check gives the same routes and lags as the ring. In the middle
run `tx` missed at 140.9 MHz on the reset of the line FIFO's read side, placed
mid-die at X 57 (4.99 ns of routing from its flip-flop), far from the receive
planes. The placement of one seed moves whenever the netlist or the
constraints change. Hold passes with the assumed 0.30 ns clock
skew (worst slack 0.017 ns in `core`, 0.059 ns in every plane and `tx`), all
511 crossing endpoints are within their bounds, and the bitstream packs
(1.6 MB). Utilisation is unchanged: 159 of 208 EBR, 19,327 flip-flops, 4 PLL and
6 DCC. A first try of the after run was stopped by a signal from outside the
flow during placement and was run again from the start.

## Budget

The receive budget for a PLL plane, from `doc/link_budgets.rst`:

| term (ps) | before | after |
|---|---|---|
| forwarded clock jitter above the PLL bandwidth | 100 | - |
| PLL output jitter | 200 | - |
| clock buffer, ECLKSYNCB and edge tree jitter | - | 30 |
| fabric route jitter | - | 120 |
| duty-cycle distortion of the edge clock | 150 | 125 |
| drift after training | 180 | 275 |
| total | 1650 | 1570 |
| margin | 17 | 97 |
| margin with a 45 to 55 % PLL duty cycle | -50 | 97 |
| part that training cannot see (2h) | 410 | 505 |
| eye limit at 20 ps a tap | 21 taps | 26 taps |

The divider planes keep 447 ps. The eye limit is one parameter of `plane_rx`
for all planes, so it rises for the divider planes too, which need 18 taps.
With the new limit `plane_rx` alone (`make planerx-ooc`) routes at 253.6,
245.4 and 267.3 MHz on seeds 1 to 3 against 200, where `runs/planerx-ooc`
gave 237 to 253 MHz.

## Checks seen to fail

- The edge clock check on the before tree (its routed JSON, with the SDF
  written from it) fails: both PLL planes' edge clocks come from CLKOP on
  dedicated routing.
- The check failed on the first full-device run, as described above.
- `make ring-selftest` requires the check to reject nine bad copies of the
  routed ring (`tests/cases/ring`): a detoured route, a missing arc, an
  unparsed SDF line, a divider plane on fabric, a PLL plane on a PLL output, a
  route through the primary network, a PLL reference over fabric, a wrong fine
  phase and an unplanned edge clock, and a missing SDF or JSON.
- `tests/flow/selftest.sh` rejects a device run without the locked routes and
  one with `--allow-fabric-eclk`.
- The receive bench's new `narrow23` case (an eye of 23 taps) must restart
  training. With the limit set back to 21 taps it locks and fails
  (`bad-eye-limit-21`).

## Not checked

- The cell delays of ECLKSYNCB, CLKDIVF and the PLL, and the PLL's offset
  from its reference under internal feedback, in the SCLK lag.
- The ECLK to SCLK transfer inside the IDDRX2F, in either plane kind.
- The jitter, duty-cycle distortion and drift of the fabric routes. No data
  sheet gives them, and the budget's figures are our own assumptions.
- Full-device seeds 1, 3 and 4, and a strict `make pnr` of any seed, which
  stops at `core`'s miss.
- The top-level benches exercise the new wiring with our behavioural models
  only. The models have no routing delay, so they do not reproduce the SCLK
  lag in silicon; they pass, as `make test` shows.
