# Fifteenth full-device run: the decision slot chosen a cycle ahead

Each step below was a recording run of four seeds (`make synth pack`, the four
`record<n>/congestion.md` targets with `make -j4`, `--placer static`,
router2), and from the third step on `make -k sta-sdf setup hold crossings
edge-clocks` on each seed. All ran beside other jobs on the same machine.
The admission unit, its model and its specification changed together at
every step, and the unit bench matched the model on every seed at each
commit listed.

- 3df5ff0: the arrival decided in cycle t + 1 is picked in cycle t, and a
  decision block registers the picked class's sign bits for each outcome of
  decision t; each class updates its values from the decision at the end of
  the cycle; the decision block's flip-flops have a floorplan region near the
  middle of the die.
- 84f87a1: admission applies each departure a cycle after the class queues
  make it, and a hold starts two cycles after its request, so no path from
  the queue scheduler reaches the classes.
- 1085859: XOFF is formed for every outcome ahead of the decision; each plane
  selects its class's sign bits by its own registered class, and the pick
  only chooses among four; the current value of a written field is taken in
  the cycle before the hold.
- b47f557: admission keeps its own copy of the queues' departure registers;
  the target refill's scan is read as one OR.
- 4cd79bb: the class of the next departure and the second-cell flags are
  registered a cycle ahead; the plane FIFOs' core side and the clock
  restarters take their resets through a register beside them; the four
  `plane_up` output registers have a region beside their pins.
- bc0f909: hold cycle 5 picks the rise from fits registered in hold cycle 4
  and selects moved counters formed for every class in hold cycle 4.
- 1e430ea: the head commit, with the register block, the class queues and
  the cell reader shortened to 145 MHz alone (`runs/regs-ooc`,
  `runs/queues-ooc`, `runs/cellbank-ooc`).

| step | `core` MHz, seeds 1 / 2 / 3 / 4 | `core` endpoints missing 11.111 ns | worst slack, ns |
|---|---|---|---|
| 2ca562d (fourteenth run) | 66.3 / 66.3 / 67.0 / 67.8 | 646 / 1,285 / 610 / 753 | |
| 3df5ff0 | 66.49 / 64.05 / 69.40 / 63.00 | not run | |
| 84f87a1 | 72.31 / 73.04 / 69.00 / 70.27 | not run | |
| 1085859 | 74.42 / 77.38 / 70.86 / 78.80 | 377 / 359 / 544 / 272 | -2.33 / -1.81 / -3.00 / -1.58 |
| b47f557 | 73.80 / 80.06 / 77.29 / 75.67 | 250 / 184 / 342 / 195 | -2.44 / -1.38 / -1.83 / -2.10 |
| 4cd79bb | 80.93 / 79.80 / 71.57 / 70.76 | 142 / 59 / 117 / 136 | -1.25 / -1.42 / -2.86 / -3.02 |
| bc0f909 | **83.70** / 71.50 / 81.47 / 81.25 | 43 / 74 / 107 / 82 | -0.84 / -2.88 / -1.16 / -1.20 |
| 1e430ea (head) | 71.96 / 75.14 / 76.05 / 77.45 | 315 / 179 / 170 / 254 | -2.79 / -2.20 / -2.04 / -1.80 |

`core` misses 90 MHz on every seed of every step. The best seed is 83.70 MHz
(bc0f909, seed 1, 43 endpoints missing). The head commit routes lower than
bc0f909, although it changes nothing in admission or the reorder engine: on
three of its seeds the reorder engine's R4 decision into the R5 record is the
worst path (12.9 to 13.9 ns, 18 LUT levels), where on bc0f909 it met. The
spread between placements of one netlist (71.5 to 83.7 MHz on bc0f909) is
larger than the gain of any single step after the departure change.

## Worst paths

```
MISS $glbnet$core_clk: 38290 endpoints, 37683 with a same-clock path, 43 miss 11.111 ns, worst slack -0.836 ns
unit                   endpoints    miss  worst slack
core.admission              8026      30       -0.836
core.queues                 1124       2       -0.758
core.registers              3666      11       -0.249
core.reordering             6835       0        0.079
core.reader                  456       0        0.534
```

(bc0f909, seed 1.) Worst path of each seed on the head commit, from nextpnr's
report, checked against `make setup`:

| seed | from | to | delay | routing | LUT levels |
|---|---|---|---|---|---|
| 1 | `reordering.r4_tests` | `reordering.r5_copy` | 13.90 ns | 10.42 ns | 18 |
| 2 | `admission.headroom_two` | a class margin (`classes[3].state.margin_now`) | 13.31 ns | 11.99 ns | 5 |
| 3 | `reordering.r4_record` | `reordering.r5_copy` | 13.15 ns | 9.67 ns | 18 |
| 4 | `reordering.r4_tests` | `reordering.r5_copy` | 12.91 ns | 9.43 ns | 18 |

On bc0f909 the worst paths were the rebuild of the hold margins in hold
cycle 6 (`pool_base` into `rebuild_margin`, 11.95 ns, 22 levels with the
carries), the decision's sign bits into the departure region flags
(13.99 ns, 12.20 ns of it routing), the applied hysteresis into the floor
registers of the hold (12.27 ns) and the reorder window RAM into the class
scheduler (12.31 ns). In the worst endpoint bins the paths that remain are:

- admission: the departure region flags (`headroom_two`, `pool_two`) into
  the class margins and the decision block, 5 to 7 levels with 75 to 90 %
  routing, because the eight classes still cover a third of the die;
- the hold cycles: the rebuilt margins (hold cycle 6) and the floor
  registers, which are paths of one cycle inside an eight-cycle hold;
- the reorder engine's two-cycle loop through a context (`runs/reorder-ooc`);
- the reorder window RAM into the class scheduler, and the clock restarters'
  counters in the plane monitor on seed 4.

The reset paths of the fourteenth run (the core reset into the plane FIFOs,
the register reset into the clock restarters, up to 12.7 ns of routing) are
gone since 4cd79bb.

## Other checks

| check | 1085859 | b47f557 | 4cd79bb | bc0f909 | 1e430ea |
|---|---|---|---|---|---|
| `tx` and the four planes, worst seed (MHz) | rx0 149.93 on seed 4, else met | rx1 142.49 and 143.18 on seeds 1 and 2 | rx0 149.01 on seed 1 | met on every seed, lowest rx1 155.28 | rx1 140.73 on seed 3 |
| `make hold`, worst `core` slack at 0.30 ns skew | 0.017 ns | 0.017 ns | 0.017 ns | 0.017 ns | 0.017 ns |
| `make crossings`, 33 rows | pass | line 47 fails on seed 4 (11.31 ns against 11.11) | pass | pass | pass |
| `plane_up` outputs, line 47, worst | 9.76 ns | 11.31 ns | 2.76 ns | 2.73 ns | 2.81 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass | pass |

The `plane_up` output registers were placed up to 9 ns of routing from their
pins; a floorplan region beside the pins (since 4cd79bb) brought the output
to 2.3 to 2.8 ns. A receiver still misses 150 MHz on one or two seeds of most
steps, inside its own logic, as in earlier runs (README known issue 3).

On the head commit the device holds 55,755 of 83,640 logic cells (66 %,
57,021 on 2ca562d), 22,703 flip-flops (24,135) and 160 of 208 EBR.

## Placement

`placement.png` is seed 1 of the head commit, drawn by
`scripts/plot_placement.py`, one pixel block per placed cell:

| colour | unit | cells |
|---|---|---|
| orange (230, 120, 50) | receive planes | 19,346 |
| red (200, 30, 30) | admission | 18,356 |
| blue (60, 110, 220) | cell memory | 13,554 |
| green (40, 170, 60) | reorder engine | 10,189 |
| purple (150, 80, 200) | class queues and cell reader | 2,364 |
| pink (220, 80, 170) | line and pause transmit | 1,398 |
| olive (120, 120, 30) | registers | 6,823 |
| grey | everything else | |

## What failed or was not checked

- 90 MHz is missed on every seed of every step, so the strict seeds (`make
  pnr-seeds`) were not run.
- The steps were single recording runs of four seeds each; with a placement
  spread of up to 12 MHz for one netlist, single steps cannot be ranked by
  their figures alone. The missing-endpoint counts were used as well.
- The admission region did not keep the classes together: they are not in
  it, only the decision block's flip-flops.
- 3df5ff0 and 84f87a1 ran before `make setup` was run on every step, so they
  have no endpoint counts.
