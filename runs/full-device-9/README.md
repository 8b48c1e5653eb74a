# Ninth full-device run: admission charges from registered multiples

This run places and routes the whole design with the admission unit of commit
7db155e. Since the eighth run (`runs/full-device-8`, commit e6a8656) the unit
forms its pool charges from registered multiples by shifts and adds instead of
the 56 MULT18X18D, and the margin of a cycle and the five XOFF rows are each
one sum from registers. As recorded in `runs/admit-ooc`, the unit alone grew from
12,601 LUT4 and 2,363 CCU2C to 13,208 and 2,567 and reached 69.1 to 72.0 MHz
out of context with the HeAP placer and 65.3 to 69.2 MHz with the static
placer, against 120 MHz and 56.3 to 64.7 MHz before. Those out-of-context
figures were not run again here. Line 33 of `constraints/crossings.tsv` now
matches the last stage of the `core` reset synchronizer under any name that
synthesis gives it inside admission. The floorplan is that of the fifth run.

The run used a working tree of commit 7db155e with no changes to its sources:
`make synth pack`, then `make pnr-record` on seeds 1 to 4 side by side in one
make (`make -j4` on the four `record<n>/congestion.md` targets,
`FLOW_RECORD_LIMIT=7200`, `--placer static`, router2, the recording options).
After routing, `make -k sta-sdf hold crossings edge-clocks STA_RECORD=n` and
`make bit-record FLOW_RECORD_SEED=n` ran on every seed. The machine was shared
with other jobs throughout.

Every seed routed. `core` reaches 50.4 to 58.2 MHz against 90 MHz, up from
47.5 to 54.9 MHz, but still well below the unit alone. Three of the four worst
`core` paths start in the class queues or the register block and reach
admission through the departure selection, which the unit's own run takes from
registers. Every plane meets 150 MHz on every seed, and `tx` meets it on seed
2 only. Hold, the crossing check and the edge clock check pass on all four
seeds, and every bitstream packs.

## Utilization

The device is 74 % full in logic cells, against 71 % in the eighth run, and no
MULT18X18D is left. After synthesis the design has 2,068 more LUT4 and 222
more CCU2C. The unit's own count grew by 607 LUT4 and 204 CCU2C, and we did
not break the rest of the growth down by unit.

| | eighth run (e6a8656) | this run (7db155e) |
|---|---|---|
| LUT4 / CCU2C after synthesis | 44,273 / 5,239 | 46,341 / 5,461 |
| TRELLIS_COMB after packing | 59,401 of 83,640 (71 %) | 62,061 of 83,640 (74 %) |
| TRELLIS_FF | 21,978 | 22,255 |
| DP16KD | 160 of 208 | 160 of 208 |
| MULT18X18D | 56 of 156 | 0 of 156 |

## Placement estimates

The placer's figures (MHz), before routing:

| seed | core (90) | tx (150) | rx0 | rx1 | rx2 | rx3 (150) |
|---|---|---|---|---|---|---|
| 1 | 45.89 | 113.60 | 174.73 | 153.21 | 229.52 | 177.24 |
| 2 | 45.02 | 140.27 | 171.59 | 184.81 | 199.32 | 199.12 |
| 3 | 44.09 | 140.27 | 151.72 | 185.19 | 182.78 | 178.67 |
| 4 | 41.51 | 131.01 | 130.84 | 206.06 | 189.14 | 179.40 |

In the eighth run `core` was estimated at 38.8 to 44.9 MHz and `tx` at 101.5
to 135.6 MHz. The annealing stage of the placer took 8 to 11 minutes a seed.

## Routing

Every seed routed. Router2 started from 73,903 to 74,921 overused wires, was
down to 2,237 to 2,598 at iteration 10 and 138 to 226 at iteration 20, and
finished in 62 to 88 iterations and 7.5 to 11.3 minutes. The eighth run needed
70 to 80 iterations from about the same figures. The clock figures come from
each seed's `report.json`:

| seed | router2 iterations | overused at 10 / 20 / 30 | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|---|
| 1 | 63 | 2,237 / 138 / 28 | 58.23 | 124.33 | 161.52 | 192.16 | 178.60 | 179.40 |
| 2 | 62 | 2,598 / 193 / 29 | 56.63 | 164.37 | 174.52 | 170.68 | 187.76 | 173.28 |
| 3 | 88 | 2,381 / 202 / 41 | 50.39 | 128.63 | 176.68 | 189.25 | 183.99 | 184.98 |
| 4 | 74 | 2,552 / 226 / 45 | 51.06 | 126.71 | 152.16 | 161.16 | 196.77 | 184.98 |

Every plane meets 150 MHz on every seed, plane 0 on seed 4 with 1.4 % to
spare. `tx` meets on seed 2 with 9.6 % to spare and misses on seeds 1, 3 and
4. In the eighth run it met on seeds 1 and 4. From seed 2:

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 164.37 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk[0]': 174.52 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 56.63 MHz (FAIL at 90.00 MHz)
```

On seeds 1 and 3 the worst `tx` path lies inside the line framer, split across
the die. On seed 1 it runs from `selected` at X 48 to `word_share` at X 121 in
8.04 ns with 7.11 ns of routing, 4.60 ns of it on one net, and on seed 3 from
`position` at X 35 to `line_word` at X 67 in 7.77 ns with 6.84 ns of routing.
On seed 4 it is the transmit FIFO's `tx_rst` register driving the reset of a
pause transmitter's `kept` register 48 rows away, 7.89 ns with 5.74 ns on the
`tx_rst` net. On seed 2 the framer path takes 6.08 ns.

`core` reaches 50.4 to 58.2 MHz against 90 MHz. The worst path is 80 to 82 %
routing on every seed. Levels are counted by `runs/admit-ooc/worst_path.py`
from `report.json`:

| seed | from | to | delay | logic / routing | LUT levels | wide-mux stages |
|---|---|---|---|---|---|---|
| 1 | `core.admission.configuration.committed` | `core.admission.departure_block` | 17.17 ns | 3.37 / 13.80 ns | 12 | none, and one carry chain |
| 2 | `core.registers.class_strict` | `core.admission.margin[4].pool_margin.large_code` | 17.66 ns | 3.41 / 14.25 ns | 7 | 10 |
| 3 | `core.queues.occupied` | `core.admission.reserve_table[3]` | 19.85 ns | 3.59 / 16.25 ns | 8 | 10 |
| 4 | `core.queues.occupied` | `core.admission.margin[0].pool_margin.large_code` | 19.58 ns | 4.00 / 15.59 ns | 9 | 12 |

On seeds 2 to 4 the path starts in the class queues (their `occupied` flags,
or the strict class setting of the register block that the scheduler reads)
and runs through the scheduler's departure selection into admission's
`departure_next_class`, which it reaches after 7.1 to 9.4 ns. From there it
goes through the departure's region to the registered large code of a class's
pool margin (seeds 2 and 4) or to a slot table formed a cycle ahead (seed 3),
as on seeds 1 and 2 of the eighth run. On seed 3 the queues sit at X 92 to
107, Y 72 to 75, and one net of 3.85 ns takes the path to admission at X 78, Y
41, and it ends at X 71, Y 17. The out-of-context harness of the unit
registers `departure_next_class` at its input, so its run never sees this
path. On seed 1 the path stays in admission. It runs from a committed
configuration register through a carry chain and the rise logic (`rise_next`)
to `alpha_applied`, then `hold_start`, which crosses from X 90, Y 73 to X 63,
Y 35 in 3.53 ns, and the slot enable into `departure_block`. From seed 3:

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source core.queues.occupied_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  19.84 Source core.admission.reserve_table[3]_TRELLIS_FF_Q_15.DI
Info: 3.59 ns logic, 16.25 ns routing
```

Router2's congestion at its first iteration, summed by unit, is led by the
cell memory (30.7 to 31.5 % of the overuse) and admission (23.2 to 23.5 %),
then the receive planes (17.2 to 17.7 %) and reorder (11.5 to 11.7 %), read
from `congestion.md` of all four seeds. The shares are close to the eighth
run's, with admission about a point higher.

![placement of seed 2](placement.png)

The picture is seed 2, drawn by `scripts/plot_placement.py` from the routed
design: receive planes orange, admission red, memory blue, reorder green,
class queues purple, transmit pink and registers olive. Admission holds 24,114
cells and fills the upper right of the die, from about X 50 to the right edge
and from the top down to row 74.

## Checks after routing

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make sta-sdf` | written | written | written | written |
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.059 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows, 511 endpoints | pass | pass | pass | pass |
| line 33, the `core` reset's last stage | 4.555 ns | 6.498 ns | 7.012 ns | 8.699 ns |
| `make edge-clocks` | pass, 5 edge clocks, no problem | same | same | same |
| `make bit-record` | packs, 1.59 MB | packs, 1.59 MB | packs, 1.59 MB | packs, 1.60 MB |

The hold check now runs, since no MULT18X18D is left. On every seed it checks
36,906 `core` endpoints, 2,333 on each plane and 798 on `tx` with the 0.30 ns
clock skew it assumes on every clock, and finds no violation. Every plane has
0.059 ns of worst slack and `tx` 0.059 to 0.061 ns. On seed 1 the worst `core`
endpoint is an address input of bank 0's read column 7, from the bank's own
read address chain:

```
PASS $glbnet$core_clk: 36906 endpoints checked, 36382 with a same-clock path, worst hold slack 0.017 ns, 0 violations
     slack   0.017  arrival  0.403  hold  0.086  core.memory[0].cells.column[7].low_block/ADB12
```

Every one of the 33 rows of the crossing table passes on every seed. Line 33
now finds the last stage of the `core` reset synchronizer, which synthesis
again named after the configuration block's `rst`. The rows that use most of
their bound are line 47, the `plane_up` outputs at 7.825 to 8.102 ns against
11.11 ns (70 to 73 %), and line 20, the framer's uncorrectable flag into `tx`,
at 3.648 to 4.883 ns against 6.66 ns (55 to 73 %). From seed 4:

```
PASS line  33  <async> -> core_clk  core.admission.*rst_*/LSR: 1 endpoints, worst 8.699 ns against 51.100 ns (core.admission.configuration.rst_TRELLIS_FF_Q/LSR, <async> -> core_clk)
```

The edge clock check gives the same routes and lags on every seed, and the
same lags as in the eighth run, with the PLL planes' SCLK lags set at 1.250
and 1.875 ns against 1.350 and 1.790 ns required.

## Not checked

- `core` misses 90 MHz on every seed and `tx` misses 150 MHz on seeds 1, 3
  and 4. Nothing was changed for either in this run.
- The hold result rests on the assumed 0.30 ns global clock skew, as before.
  The check leaves out 73 asynchronous flip-flop resets, the IOLOGIC against
  its edge clock and the distributed-RAM write-through, for which the SDF has
  no arc.
- The strict `make pnr` and `make clock-insertion` were not run. The run used
  the recording options, which finish when a clock misses, so it is not a
  sign-off run, and the bitstreams are not release images.
- The out-of-context figures of the admission unit quoted above come with
  commit 7db155e and were not run again.
- The memory write paths of `runs/full-device-6` were not looked at.
- The router's congestion heatmaps were written but not kept.
