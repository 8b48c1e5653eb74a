# Sixteenth full-device run: floorplan regions for admission and the reorder pipeline

The RTL is that of 1e430ea, the head of the fifteenth run, synthesized once.
Only `constraints/floorplan.py` changed between the steps, and `make` did not
synthesize again when it did. Each step was a recording run of four seeds
(`make -k -j4 FLOW_RECORD_LIMIT=7200` on the four `record<n>/congestion.md`
targets, `--placer static`, router2), followed by `make -k sta-sdf setup hold
crossings edge-clocks` on each seed. All ran beside other jobs on the same
machine.

## Cause

On the head commit the worst paths of `core` are mostly routing. The reorder
engine's R4 tests or record into its R5 copy were the worst path on three
seeds (12.9 to 13.9 ns, 9.4 to 10.4 ns of it routing), and the departure
region flags of admission into the class margins had 75 to 90 % routing,
because the eight admission classes spread over a third of the die. Only the
decision block's flip-flops had a region.

## Fix

We gave the flip-flops and block RAMs of these paths floorplan regions, each
sized from the unit's synthesized cells (`doc/pins.rst`, Floorplan). Three
steps were run:

- Step 1: the class flip-flops and the departure flags in a region of 37 by
  33 logic tiles around the decision block, and R3 to R5 of the reorder
  engine with its holding registers, its registered RAM output and the
  context and bitmap RAMs in one region of 44 by 22 tiles across EBR row 70.
- Step 2 (kept): the departure flags and the arrival boundary registers of
  `fic_core` in a larger decision region (25 by 18 tiles), the classes around
  it, R4 and R5 in a block of 24 by 16 tiles inside the R3 to R5 region, the
  window RAM's 24 blocks in row 70 (X 58 to 124) and the context and bitmap
  RAMs in row 82.
- Step 3 (reverted): the R4 and R5 block six columns further left, each half
  of the window RAM in 13 sites of rows 70 and 82 beside it, the context and
  bitmap RAMs in row 82 at X 53 to 75, and a region for the class queues'
  flip-flops beside R5 (X 100 to 124, Y 71 to 81).

On step 1 the worst path of two seeds ended at the decision block: the
decision into `pool_two` (12.87 ns, 86 % routing), with the flags placed at
the class region's edge, and the boundary's `arrival_class` into the sign bits
(12.10 ns, 85 % routing), from 44 rows away beside the receivers. Step 2
put both groups in the decision region, and neither path was the worst of a
seed again. With R3 to R5 in one block the step's late select still
crossed 21 columns to the R5 copy (13.20 ns), so R4 and R5 got a block of
their own. Seed 2 of step 1 stayed in the placer's annealing for over 30
minutes of CPU time, where the other seeds finished in 12 minutes, and was
stopped. Step 1 therefore has no four-seed figures.

Step 3 routed every seed above the head commit and raised the best seed to
81.33 MHz, but its four-seed mean, 79.13 MHz, is below the 79.24 MHz of step
2, so by our rule it was reverted. The difference is well inside the spread
between placements.

## Results

| | head (1e430ea) | step 1 | step 2, kept | step 3, reverted |
|---|---|---|---|---|
| `core` MHz, seeds 1 / 2 / 3 / 4 | 71.96 / 75.14 / 76.05 / 77.45 | 77.71 / stopped / 75.78 / 82.64 | **80.42 / 78.77 / 80.81 / 76.94** | 78.41 / 78.45 / 78.33 / 81.33 |
| mean, best seed | 75.15, 77.45 | | 79.24, 80.81 | 79.13, 81.33 |
| endpoints missing 11.111 ns | 315 / 179 / 170 / 254 | 138 / - / 151 / 67 | 97 / 286 / 285 / 348 | 230 / 420 / 339 / 279 |
| worst slack, ns | -2.79 / -2.20 / -2.04 / -1.80 | -1.76 / - / -2.09 / -0.99 | -1.32 / -1.58 / -1.26 / -1.89 | -1.64 / -1.64 / -1.66 / -1.18 |
| `tx`, lowest seed (MHz) | 184.47 | 165.76 | 167.81 | 163.80 |
| planes, lowest (MHz) | rx1 140.73 on seed 3 | rx2 137.85 on seed 3 | rx1 149.88 on seed 2 | rx0 150.11 on seed 4 |
| `make hold`, worst `core` slack | 0.017 ns | 0.017 ns | 0.017 ns | 0.017 ns |
| `make crossings`, 33 rows | pass | pass | pass | pass |
| `plane_up` outputs, line 47, worst | 2.81 ns | 2.68 ns | 2.63 ns | 2.68 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |

The head figures are from the fifteenth run's logs and setup reports
(`runs/full-device-15`). In step 2 every plane
met 150 MHz except rx1 on seed 2, which missed by 0.02 MHz inside the
receiver's encoder (`encode_data` into `check_high`), as in README known
issue 3.

Step 2 raises `core` on seeds 1 to 3 by 8.5, 3.6 and 4.8 MHz and lowers seed 4
by 0.5 MHz, so it does not gain on all four seeds. Its worst slack is better
on every seed, but more endpoints miss on seeds 2 to 4: the R4 to R5 path,
shorter at its worst, now leaves about a hundred R5 copy and result bits just
over the period. The R0 paths from admission's event register into the
pending queue and into the context RAM's read address also grew longer after
the context and bitmap RAMs went to row 82 (the worst read address slack fell
from 0.78 / 0.12 / -0.21 ns on step 1 to 0.07 / -0.21 / -0.49 / -0.36 ns).

From the setup report of seed 3 of step 2, the best seed:

```
MISS $glbnet$core_clk: 38456 endpoints, 37849 with a same-clock path, 285 miss 11.111 ns, worst slack -1.263 ns
unit                   endpoints    miss  worst slack
core.reordering             6835     220       -1.263
core.admission              8026      57       -0.872
core.registers              3726       8       -0.218
  -1.263   12.374     10    72%  core.reordering.r5_copy_TRELLIS_FF_Q_7/M <- core.reordering.r4_tests_TRELLIS_FF_Q
  -1.115   12.226      9    77%  core.reordering.pendings.count_TRELLIS_FF_Q_8/DI <- core.admission.event_slot_TRELLIS_FF_Q
```

## Worst paths

Worst `core` path of each seed of step 2, from nextpnr's report and equal to
`make setup`. The cells are those nextpnr lists on the path. The reorder paths
have 5 LUT levels, 4 wide-mux stages and a carry chain.

| seed | from | to | delay | routing | cells |
|---|---|---|---|---|---|
| 1 | `admission.configuration.pending` | `admission.configuration.g_base[4]` | 12.43 ns | 10.78 ns | 7 |
| 2 | `reordering.r4_tests` | `reordering.r5_copy` | 12.69 ns | 9.22 ns | 18 |
| 3 | `reordering.r4_tests` | `reordering.r5_copy` | 12.37 ns | 8.95 ns | 15 |
| 4 | `reordering.r4_tests` | `reordering.r5_copy` | 13.00 ns | 9.52 ns | 17 |

The seed 1 path is a hold-cycle path inside the configuration block, whose
flip-flops have no region. The middle 80 % of them spread over X 74 to 111
and Y 8 to 51. On step 3 the worst paths were admission's event register
into the context RAM's read address (12.75 ns), the departure flag
`next_own` into the sign bits through the classes (12.75 ns) and two
hold-cycle paths of the configuration block (12.77 and 12.29 ns). No seed of
step 3 had the reorder R4 to R5 path as its worst.

## Placement

`placement.png` is seed 3 of step 2, drawn by `scripts/plot_placement.py`,
one pixel block per placed cell:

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
- Step 2 lowers seed 4 by 0.5 MHz against the head and has more missing
  endpoints than the head on seeds 2 to 4.
- Seed 2 of step 1 was stopped in the placer, so step 1 has three seeds.
- Not every constrained flip-flop stays in its region. On step 2, 29 to 53 of
  the 232 flip-flops of the decision region lay up to 14 tiles outside it,
  most of them arrival boundary registers, and 7 to 21 of the class and R4 and
  R5 regions up to 5 tiles outside. Why the placer lets them out was not
  traced.
- The look-up tables do not follow their flip-flops fully. On step 2, 62 to
  64 % of the classes' own look-up tables lay inside the class region. Of
  those that feed only R5, 30 to 34 % lay inside the R4 and R5 block and 56 %
  inside the R3 to R5 region around it.
- Each step is one recording run of four seeds beside other jobs. Steps 2
  and 3 differ by less than the spread between placements of one netlist.
- The regions' sizes come from our own count of LUT positions in the
  synthesized netlist, attributed by the flip-flops each cell drives. That
  count is not a make target.
- The floorplan's count checks were seen to fail on a region that finds
  nothing, once in a nextpnr run (the class prefix misspelled, exit 125 with
  the RuntimeError) and on copies of the script with cells left out. No
  test in `make test` covers them.
- The bitstream was not packed for these runs.
