# Seventeenth full-device run: the fairness caps with the floorplan regions

The RTL adds the per-source fairness caps to admission (specification,
Fairness caps): the source counts, the count limit formed for one plane a
cycle in turn, a cap bit for each outcome of the last decision, the sources
kept in the class queues and the header flag of each plane FIFO. The
floorplan is that of `runs/full-device-16`. Each step was a recording run of
four seeds (`make -k -j4 FLOW_RECORD_LIMIT=7200` on the four
`record<n>/congestion.md` targets, `--placer static`, router2), followed by
`make -k sta-sdf setup hold crossings edge-clocks` on each seed, beside other
jobs on the same machine.

## Steps

- e748d73's RTL (step 1): the caps as they land.
- 5839d37 (step 2): the plane monitor and each plane's error counts take the
  `core` reset through a register of their own. On step 1 the reset net ran
  12.19 and 12.84 ns of routing to them from a synchronizer placed beside
  admission, the worst path of seeds 1 and 4.

## Results

| | floorplan only (`runs/full-device-16`, 1e430ea) | step 1 | step 2 |
|---|---|---|---|
| `core` MHz, seeds 1 / 2 / 3 / 4 | 80.42 / 78.77 / 80.81 / 76.94 | 75.58 / 75.17 / 72.23 / 72.61 | 71.94 / 77.20 / 74.09 / 75.54 |
| mean | 79.24 | 73.90 | 74.69 |
| endpoints missing 11.111 ns | 97 / 286 / 285 / 348 | 448 / 856 / 525 / 725 | 803 / 243 / 393 / 429 |
| `tx` and planes, lowest (MHz) | `tx` 167.81, rx1 149.88 | `tx` 163.08, rx3 156.74, all met | `tx` 162.00, rx1 155.04, all met |
| hold (worst `core` slack at 0.30 ns skew) / crossings (33 rows) / edge clocks (5) | 0.017 ns / pass / pass | 0.017 ns / pass / pass | 0.017 ns / pass / pass |
| logic cells / flip-flops / EBR | 55,755 / 22,703 / 160 | 57,681 / 23,316 / 163 | 57,465 / 23,321 / 163 |

The caps cost `core` 5.3 MHz of the mean on step 1. They add 2,379 cells to
admission in the device (20,735 against 18,356), placed around the regions
that the sixteenth run gave the classes and the decision block.

Worst `core` path of each seed on step 1, from nextpnr's report:

| seed | from | to | delay | routing | LUT levels |
|---|---|---|---|---|---|
| 1 | `core.admission.caps.rst_TRELLIS_FF_Q` (the `core` reset net) | `core.monitor.silence[1]_TRELLIS_FF_Q` | 13.23 ns | 12.19 ns | 2 |
| 2 | `core.admission.configuration.pending_TRELLIS_FF_Q_1` | `core.admission.configuration.g_base[2]_TRELLIS_FF_Q_7` | 13.30 ns | 11.09 ns | 10 |
| 3 | `core.admission.configuration.fits_registered_TRELLIS_FF` | `core.admission.configuration.g_base[2]_TRELLIS_FF_Q_5` | 13.85 ns | 11.82 ns | 9 |
| 4 | `core.admission.caps.rst_TRELLIS_FF_Q` (the `core` reset net) | `core.plane_counts[3].kinds[4].seen_TRELLIS_FF_Q_14` | 13.77 ns | 12.84 ns | 3 |

`make setup` on step 1, seed 2:

```
MISS $glbnet$core_clk: 39911 endpoints, 39306 with a same-clock path, 856 miss 11.111 ns, worst slack -2.192 ns
unit                   endpoints    miss  worst slack
core.admission              9134     765       -2.192
core.reordering             6835      61       -1.074
core.reader                  456      12       -0.721
```

On step 2 the reset paths are gone from the worst paths. The mean rises by
0.8 MHz, seed 1 loses 3.6 MHz and seed 2 gains 2.0 MHz, which is within the
spread between placements. Worst `core` path of each seed on step 2:

| seed | from | to | delay | routing | LUT levels |
|---|---|---|---|---|---|
| 1 | `core.reordering.r4_tests_TRELLIS_FF_Q_7` | `core.reordering.r5_copy_TRELLIS_FF_Q_45` | 13.90 ns | 10.39 ns | 16 |
| 2 | `core.reordering.r4_record_TRELLIS_FF_Q_7` | `core.reordering.r5_result_TRELLIS_FF_Q_23` | 12.95 ns | 9.36 ns | 19 |
| 3 | `core.admission.last_pool_TRELLIS_FF_Q` | `core.admission.pool_two_TRELLIS_FF_Q` | 13.50 ns | 11.54 ns | 9 |
| 4 | `core.admission.configuration.fits_registered_TRELLIS_FF` | `core.admission.configuration.pool_base_TRELLIS_FF_Q_8` | 13.24 ns | 11.08 ns | 10 |

These are the path groups of known issues 1 and 2: the reorder engine's R4
decision, the last decision into admission's departure flags, and the hold
paths of the configuration block.

## Placement

`placement.png` is seed 2 of step 2, the best seed, drawn by
`scripts/plot_placement.py` with the colours of `runs/full-device-16`:
admission in red (20,198 cells), the receive planes in orange (19,390), the
cell memory in blue (13,554), the reorder engine in green (10,151), the class
queues and reader in purple (2,546), the transmit side in pink (1,390) and
the registers in olive (7,051).

## What failed or was not checked

- 90 MHz is missed on every seed of both steps, so the strict seeds were
  not run and no bitstream was packed from these runs. Step 2 changed the
  netlist, so the two steps are different placements, and the gain of
  step 2 is within the spread of one netlist.
- The cap logic itself is not among the worst paths; the hold paths of the
  configuration block and the reset nets are, with 80 to 93 % of their delay
  in routing.
