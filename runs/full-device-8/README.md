# Eighth full-device run: admission on the charged pool test

This run places and routes the whole design with the admission unit on the
charged pool test of the specification (section Admission). Since the seventh
run (`runs/full-device-7`, commit 9dd9afa) three commits changed the RTL: the
register block's high-water marks off the write decode (d24ab41), registered
bank pops with a smaller configuration block (a24356c) and the charged pool
test (e6a8656). Alone the unit went from 22,713 LUT4 and 2,937 CCU2C to
12,601 and 2,363 in the last of them. The floorplan is that of the fifth
run.

The run used a working tree of commit e6a8656 with no local changes:
`make synth pack`, then `make pnr-record` on seeds 1 to 4 side by side in one
make (`make -j4` on the four `record<n>/congestion.md` targets,
`FLOW_RECORD_LIMIT=9000`, `--placer static`, router2, the recording
options). After routing, `make -k sta-sdf hold crossings edge-clocks
STA_RECORD=n` ran on every seed, and the `make bit-record` targets of all
four seeds in one `make -j4`.

## Utilization

The device is 71 % full in logic cells, against 89 % in the seventh run and
80 % in the fifth. The 56 MULT18X18D came in with the charged pool test.
They are the charges
`j * w` that each class's `admit_margin` registers for `j` from 0 to 11,
one multiplier for each `j` that is not zero or a power of two, without
registers of their own.

| | seventh run (9dd9afa) | this run (e6a8656) |
|---|---|---|
| LUT4 / CCU2C after synthesis | 56,942 / 6,364 | 44,273 / 5,239 |
| TRELLIS_COMB after packing | 74,500 of 83,640 (89 %) | 59,401 of 83,640 (71 %) |
| TRELLIS_FF | 24,403 | 21,978 |
| DP16KD | 160 | 160 of 208 |
| MULT18X18D | not recorded | 56 of 156 |

## Placement estimates

The placer's figures (MHz), before routing:

| seed | core (90) | tx (150) | rx0 | rx1 | rx2 | rx3 (150) |
|---|---|---|---|---|---|---|
| 1 | 41.49 | 130.82 | 172.86 | 180.67 | 214.18 | 173.43 |
| 2 | 38.83 | 101.45 | 139.88 | 167.48 | 206.78 | 212.77 |
| 3 | 39.32 | 102.74 | 151.72 | 180.60 | 211.60 | 195.96 |
| 4 | 44.90 | 135.56 | 130.80 | 189.93 | 198.89 | 167.48 |

In the seventh run `core` was estimated at 32.7 to 37.2 MHz and `tx` at
116.9 to 144.1 MHz.

## Routing

Every seed routed. Router2 started from about 73,000 overused wires, was
down to 2,373 to 2,735 at iteration 10 and 130 to 292 at iteration 20, and
finished in 70 to 80 iterations and 7 to 13 minutes. In the fifth run the
routed seeds needed 98 and 124 iterations and stood at 3,505 to 4,491 and
414 to 939 overused wires at iterations 10 and 20. In the seventh no seed
came below 2,447. The clock figures come from each seed's `report.json`:

| seed | router2 iterations | overused at 10 / 20 / 30 | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|---|
| 1 | 75 | 2,735 / 292 / 41 | 47.52 | 163.16 | 185.25 | 180.05 | 166.36 | 162.26 |
| 2 | 76 | 2,528 / 264 / 39 | 49.55 | 122.77 | 160.82 | 170.94 | 172.03 | 164.47 |
| 3 | 70 | 2,376 / 200 / 57 | 47.56 | 127.99 | 134.50 | 172.29 | 194.89 | 177.40 |
| 4 | 80 | 2,373 / 130 / 33 | 54.92 | 150.65 | 162.07 | 169.18 | 177.78 | 179.44 |

On seeds 1 and 4 `tx` and every plane meet 150 MHz, `tx` with 0.4 % to spare
on seed 4. On seed 2 `tx` misses, and on seed 3 `tx` and plane 0 miss. From
seed 4:

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 150.65 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk[0]': 162.07 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 54.92 MHz (FAIL at 90.00 MHz)
```

The worst `tx` path lies inside the line framer on every seed. On seeds 2
and 3 the framer is split across the die, and the path runs from its
registers at X 33 to 41 to others at X 107 to 118, near the line pins, in
8.15 and 7.81 ns with 7.20 and 6.70 ns of routing. On seeds 1 and 4 both
ends sit within X 30 to 58 and the path takes 6.13 and 6.64 ns. The plane 0
miss on seed 3 is in the receiver, a word register into its CRC flag, 7.44
ns with 6.50 ns of routing, 5.33 ns of it on one net.

`core` reaches 47.5 to 54.9 MHz against 90 MHz, below the 56.3 to 64.7 MHz
the unit reaches alone. The worst path is 73 to 84 % routing on every seed.
Levels are counted by `runs/admit-ooc/worst_path.py` from `report.json`:

| seed | from | to | delay | logic / routing | LUT levels | wide-mux stages |
|---|---|---|---|---|---|---|
| 1 | `core.queues.occupied` | `core.admission.reserve_table[2]` | 21.04 ns | 3.88 / 17.16 ns | 8 | 12 |
| 2 | `core.queues.occupied` | `core.admission.pool_ready[3]` | 20.18 ns | 3.76 / 16.42 ns | 8 | 10 |
| 3 | `core.receive[0].fifo.cell_valid` | `core.receive[3].fifo.cell_valid` | 21.03 ns | 3.35 / 17.67 ns | 12 | 3 |
| 4 | `core.admission.margin[2].pool_margin.all_code` | `core.admission.xoff` | 18.21 ns | 4.95 / 13.26 ns | 5 | 9, and one carry chain |

On seeds 1 and 2 the path starts in the class queues, runs through their
departure selection and the departure's class into admission, and ends in
the slot tables that admission forms a cycle ahead with the departure
applied. On seed 1 it goes from the queues at X 77 to 80 to admission cells
at X 89 to 105 and back to X 69. On seed 3 it runs from plane 0's FIFO
through the slot pool test, the drop decision and the event valid into the
reset input of plane 3's FIFO `cell_valid` flag. On seed 4 it runs from a
class's admission count through the margin subtraction (a carry chain) and
the compares into XOFF. From seed 1:

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source core.queues.occupied_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  21.05 Source core.admission.reserve_table[2]_TRELLIS_FF_Q_3.DI
Info: 3.88 ns logic, 17.16 ns routing
```

Router2's congestion at its first iteration, summed by unit, is led by the
cell memory (31.5 to 32.0 % of the overuse) and admission (22.1 to 22.6 %),
then the receive planes (17.3 to 17.5 %) and reorder (11.7 to 11.8 %), read
from `congestion.md` of seeds 1 and 4.

![placement of seed 4](placement.png)

The picture is seed 4, drawn by `scripts/plot_placement.py` from the routed
design: receive planes orange, admission red, memory blue, reorder green,
class queues purple, transmit pink and registers olive. Admission fills the
upper right of the die, from about X 55 to the right edge and down to
row 75, where it shares rows 22 and 46 with banks 0 to 3.

## Checks after routing

| check | seeds 1 to 4 |
|---|---|
| `make sta-sdf` | written |
| `make edge-clocks` | pass, 5 edge clocks, no problem |
| `make hold` | fails before any analysis, since the check does not model MULT18X18D |
| `make crossings` | fails, with 32 rows passing, one endpoint unlisted and one row matching nothing |
| `make bit-record` | packs, 1.57 MB compressed |

The edge clock check gives the same routes and lags on every seed, with the
PLL planes' SCLK lags set at 1.250 and 1.875 ns against 1.350 and 1.790 ns
required.

The hold check stops on every seed with
`error: cell types this check does not model: MULT18X18D`, so no hold
figure exists for this design.

The crossing check fails on every seed with the same two errors (seed 4):

```
error: unlisted crossing <async> -> core_clk at core.admission.configuration.rst_TRELLIS_FF_Q/LSR (6.760 ns)
error: table line 33 (<async> -> core_clk core.admission.free_list[*].list.rst_*/LSR) matches nothing
```

The unlisted flip-flop is the last stage of the `core` reset synchronizer.
Its D input is `core_reset.chain[1]`, its asynchronous set is
`core_reset.reset_in` and its output is `core_rst`. Yosys names a flip-flop
after one of the aliases of its output net, and here it took the
configuration block's `rst`. Line 33, which passed in the fifth run, expects
a free list's `rst`. We take it to be the same stage under another alias,
but the fifth run's netlist was not read to confirm this. The delay is 4.58
to 9.76 ns against the 51.1 ns of line 33. Every other row passes.

## Not checked

- Hold on any seed, and the crossing check as a whole, for the reasons
  above. Neither the hold check nor the crossing table was changed.
- The strict `make pnr` and `make clock-insertion` were not run. The run
  used the recording options, which finish when a clock misses, so it is
  not a sign-off run, and the bitstreams are not release images.
- The memory write paths of `runs/full-device-6` were not looked at.
- The router's congestion heatmaps were written but not kept.
