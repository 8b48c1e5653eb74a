# Nineteenth full-device run: the `core` reset off the rebuild, and two admission paths after it

`runs/full-device-18` (527b52e) routed `core` at 70.75, 69.59, 72.83 and
71.85 MHz, below the 71.94 to 77.20 MHz of `runs/full-device-17`. On seeds 1
and 3 the worst path ran from the last stage of the `core` reset to the
configuration block's `rebuild_margin` (14.13 and 13.73 ns, 84 % routing).
Since a `core` reset keeps the constants (a2accff), the block loaded the
rebuild registers of all eight classes from them in every cycle of the
reset, so the reset net selected the data of some 560 flip-flops across
admission.

The run was made in three steps, each on the same flow, floorplan
(`runs/full-device-16`) and seeds 1 to 4: a recording run of four seeds
(`make -k -j4 FLOW_RECORD_LIMIT=7200` on the four `record<n>/congestion.md`
targets, `--placer static`, router2), then `make -k sta-sdf setup hold
crossings edge-clocks` on each seed. Each step's cause was read from the
worst paths and from `check_setup.py --worst 1000` grouped by launch.

## Steps

1. 67c4302: the rebuild registers load on a registered enable of their own,
   one copy per class of (`core` reset or hold cycle 5). In a reset the
   values of hold cycle 6 equal the reset values once the bases are
   cleared, so the reset no longer reaches their data. The class state
   then needs a reset of three cycles (6575ec7 corrects the comment, and
   the admission bench rejects two). No endpoint launched by the reset
   reaches a rebuild register among the 1,000 worst of any seed. The
   leading path moved to the rise of hold cycle 5: the pending bits and the
   registered fits through the pick of the first rise into the moved
   counters and the base registers (pending into `g_base`, `p_base`,
   `pool_base` on seeds 1 to 3, 13.4 to 14.0 ns).
2. 6575ec7: the rise pick is formed from the fits of every cycle and
   registered, so hold cycle 5 starts with it. The pending bits change only
   in hold cycles 2 and 5, so it is the same pick. No pending or fits launch
   misses on any seed. Seed 4 fell to 61.89 MHz: the last decision through
   this cycle's admission into the next departure's flag `pool_two`
   (16.16 ns, 88 % routing), through the step code's carry chain. The same
   path led seeds 1 and 3.
3. fbbe411: the departure flags are formed with and without an admission
   into the class, and the admission selects between them last.

## Results

| | full-device-18 (527b52e) | step 1 (67c4302) | step 2 (6575ec7) | step 3 (fbbe411) |
|---|---|---|---|---|
| `core` MHz, seeds 1 / 2 / 3 / 4 | 70.75 / 69.59 / 72.83 / 71.85 | 71.64 / 72.45 / 74.49 / 73.24 | 78.95 / 74.43 / 77.31 / 61.89 | 80.03 / 79.01 / 73.69 / 78.02 |
| mean | 71.26 | 72.96 | 73.15 | 77.69 |
| endpoints missing 11.111 ns | 698 / 676 / 376 / 783 | 652 / 559 / 347 / 381 | 179 / 197 / 165 / 672 | 92 / 67 / 247 / 106 |
| `tx`, lowest of four seeds (MHz, against 150) | 165.98 | 158.93 | 169.32 | **142.43** on seed 1, then 155.57 |
| planes, lowest (MHz, against 150) | 167.34 | 165.67 | 153.28 | 156.18 |
| hold, worst `core` slack at 0.30 ns skew | 17 ps | 17 ps | 17 ps | 17 ps |
| crossing rows / edge clocks | 32 pass / pass | 32 pass / pass | 32 pass / pass | 32 pass / pass |

`runs/full-device-17` (5839d37, before the pin-level mends) gave 71.94 /
77.20 / 74.09 / 75.54 MHz, mean 74.69. Step 3 uses 58,435 of 83,640 logic
cells, 24,015 flip-flops and 163 of 208 EBR (58,947, 23,990 and 163 in
`runs/full-device-18`).

Worst `core` path of each seed in step 3, from nextpnr's report:

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | `core.admission.configuration.keep_rst` (last stage of the register reset) | `core.restart_reset` | 12.50 ns | 12.10 ns |
| 2 | `core.admission.last_pool` | `core.admission.pool_one` | 12.66 ns | 10.99 ns |
| 3 | `core.admission.caps.rst` (last stage of the `core` reset) | `core.reordering.pendings.count` | 13.57 ns | 11.48 ns |
| 4 | `core.admission.last_pool` | `core.admission.pool_one` | 12.82 ns | 11.04 ns |

`make setup`, seed 3 of step 3:

```
MISS $glbnet$core_clk: 40200 endpoints, 39587 with a same-clock path, 247 miss 11.111 ns, worst slack -2.460 ns
  -2.460   13.571      4    85%  core.reordering.pendings.count_TRELLIS_FF_Q_8/DI <- core.admission.caps.rst_TRELLIS_FF_Q
launching unit            misses          worst slack
core.admission               238               -2.460
```

## Checks of the RTL steps

- Admission bench, 27 seeds equal to the model after each step, among them
  a new scenario that resets `core` in hold cycles 4 to 7 with non-empty
  counters and changed constants and checks every class's state against
  the kept constants after each reset.
- Planted faults: the rebuild enable without the `core` reset (24 classes
  differ), resets of two cycles (32 differ), the rise pick a cycle late (the
  model comparison fails on 11 of 27 seeds; `admit-selftest` uses seed 5),
  and the departure flags' select inverted for `pool_two` (seeds 1, 4 and 5
  fail; probed by hand, not a make target).
- The top-level bench with the RTL of 26fcce3 and of 6575ec7 wrote the same
  cycle, result and trace files in `smoke`, `resetwrite`, `txphases`,
  `lockrule`, `readreset` and `zerocounts` on seed 2. The step 3 RTL was
  checked at the top level only by the suite.

## Not done and open

- `tx` misses on seed 1 of step 3: 142.43 MHz, from the framer's `selected`
  register into the CRC share (`word_share`), with one hop of 4.0 ns inside
  the framer's region. The line FIFO's EBR lie at X 98 and 100 of row 70,
  one outside their region (X 100 to 124), `selected` beside them at X 102
  and the CRC logic at X 120. The `tx` RTL did not change; the other steps
  and seeds meet it (155.57 MHz and above).
- The `core` reset still drives data logic in the reorder engine's pending
  queue (`count`, and the write enables of its LUT RAM, -0.99 ns on seed 4
  of step 2) and the block RAM enables of the cell banks (-0.97 ns on
  seed 1 of step 1). Those paths are older than the kept constants and were
  left alone; a local reset copy there changes the cycle at which the
  engine leaves reset, so it needs the reorder bench and the model first.
  On seed 1 the register reset's last stage reaches the clock restart
  sequencers' reset register with 12.1 ns of routing.
- No ECO or metal patch exists or was needed. Strict seeds, `make results`,
  rates, coverage and the netlist smoke test were not run.
