# Seventh full-device run: the rebuilt admission unit

This run places and routes the whole design with the admission unit on its
registered compare grid (`runs/admit-ooc`), the reorder engine with its
bitmap in a RAM of its own (`runs/reorder-ooc`) and the PLL planes' edge
clocks from their clock pins (`runs/pllclk`). The floorplan is that of the
fifth run. It was run from a clean clone of commit 9dd9afa with
`make synth pack`, then `make pnr-record` on seeds 1 to 4 side by side in one
make (`--placer static`, router2, the recording options).

## Utilization

The design grew by 7,426 LUTs, almost all of it admission, and the device is
now 89 % full in logic cells.

| | fifth run (a353296) | this run (9dd9afa) |
|---|---|---|
| TRELLIS_COMB after packing | 67,074 of 83,640 | 74,500 of 83,640 (89 %) |
| TRELLIS_FF | 19,327 | 24,403 |
| DP16KD | 159 | 160 |
| LUT4 / CCU2C after synthesis | | 56,942 / 6,364 |

## Placement estimates

The placer's figures (MHz), before routing:

| seed | core (90) | tx (150) | rx0 | rx1 | rx2 | rx3 (150) |
|---|---|---|---|---|---|---|
| 1 | 36.52 | 144.13 | 148.92 | 176.71 | 153.16 | 159.21 |
| 2 | 37.24 | 131.23 | 172.92 | 157.65 | 198.41 | 198.37 |
| 3 | 35.76 | 120.03 | 164.12 | 162.47 | 211.06 | 189.07 |
| 4 | 32.71 | 116.88 | 169.95 | 151.72 | 198.89 | 194.55 |

`core` is estimated at 32.7 to 37.2 MHz, against 9 to 11 MHz for the unit
before the rebuild, and still far below 90 MHz, since admission alone reaches
53 MHz. `tx` falls to 117 to 144 MHz in the estimate, where the fifth run
routed it at 151 to 166 MHz; the larger admission unit crowds the right half
of the die, where the scheduler and framer sit.

## Routing

No seed finished routing. Router2 started from 38,900 to 59,900 overused
wires on its first iterations, came down to a lowest of 2,447 (seed 1) to
7,542 (seed 4), and then rose again on every seed. The runs were stopped
when this record was written, about 55 minutes into routing, before the end
of the session:

| seed | router2 iterations | lowest overused wires (iteration) | overused at the stop |
|---|---|---|---|
| 1 | 39 | 2,447 (22) | 8,339 |
| 2 | 28 | 4,182 (21) | 5,465 |
| 3 | 26 | 6,006 (16) | 10,727 |
| 4 | 23 | 7,542 (14) | 13,317 |

In the fifth run the routed seeds needed 98 and 124 iterations and the two
others oscillated at 20 to 800 overused wires; here every seed is an order
of magnitude further from a legal route. With 89 % of the logic cells used
and admission spread over a third of the die (`runs/admit-ooc`), the cause
found in `runs/full-device-6`, the EBR rows with two banks each running out
of wires, is now joined by the admission unit's own wiring. A smaller
admission unit is the first fix to try; the next steps for it are listed in
`runs/admit-ooc`.

## Not checked

- Hold, the crossing check, the edge-clock check and the bitstream need a
  routed design; see above for which seeds have one.
- No placement picture was drawn, since the flow draws it from the routed
  design. The router's congestion heatmaps were written but not kept.
- The run used the recording options, which finish when a clock misses; it
  is not a sign-off run.
