# Eleventh full-device run: one admission decision a cycle

This run places and routes the whole design at commit e23d185. Since the
release run (`runs/release-1.0`, 45725b4) admission decides one arrival a
cycle against the exact pool margin instead of four against the charged one
(review finding R17, `runs/admit-ooc`), and the arrival ports of `core` are
registered beside admission. In the release run every worst `core` path ran
from a crossing FIFO's output through admission's four decisions, at 17.5 to
18.9 ns.

The run used a worktree of e23d185 with no changes: `make synth pack`, then
the four `record<n>/congestion.md` targets side by side (`make -j4`,
`FLOW_RECORD_LIMIT=7200`, `--placer static`, router2, the recording options),
then `make -k sta-sdf hold crossings edge-clocks STA_RECORD=n`. The machine
was shared with simulations and out-of-context runs.

`core` improves from 52.9 to 57.3 MHz to 57.4 to 64.7 MHz and still misses
90. `tx` and all four planes meet 150 MHz on every seed, which no earlier run
did. The logic shrinks by 4,700 cells.

## Routing

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|
| 1 | 45 | 64.7 | 164.7 | 175.2 | 172.0 | 183.3 | 178.4 |
| 2 | 66 | 64.7 | 163.4 | 168.9 | 162.7 | 194.3 | 181.0 |
| 3 | 49 | 57.4 | 183.5 | 182.7 | 160.6 | 195.9 | 193.9 |
| 4 | 54 | 62.5 | 199.0 | 163.5 | 159.1 | 150.9 | 169.2 |

| | release run (45725b4) | this run (e23d185) |
|---|---|---|
| `core` (90 MHz) | 52.9 to 57.3 | 57.4 to 64.7 |
| `tx` (150 MHz) | 193.0 to 198.8 | 163.4 to 199.0 |
| planes (150 MHz) | met on seeds 1, 3 and 4 | met on every seed |
| router2 iterations | 52 to 87 | 45 to 66 |
| TRELLIS_COMB | 61,740 | 57,074 |
| TRELLIS_FF | 22,261 | 22,853 |
| DP16KD | 160 | 160 |

```
Warning: Max frequency for clock   '$glbnet$core_clk': 64.70 MHz (FAIL at 90.00 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 57.42 MHz (FAIL at 90.00 MHz)
```

## Worst paths

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | reset register of class 0 | reset of a class 1 register (LSR) | 15.46 ns | 14.78 ns, one net |
| 2 | `admission.configuration.hysteresis_applied` | `rebuild_room_hyst` | 15.45 ns | 13.07 ns |
| 3 | `queues.discard_memory` output | `classes[2].state.margin_after_other` | 17.42 ns | 15.32 ns |
| 4 | `queues.discard_count` | `classes[1].state.margin_after_none` | 15.99 ns | 14.01 ns |

No worst path passes the four planes' crossing FIFOs any more, and none is
the decision loop that limits the unit alone. Three causes are left:

- The class of the next departure is read from the discard queue's LUT RAM
  and its count, and reaches the sums of all eight classes, which lie 30 to
  60 columns apart (seeds 3 and 4, 3.3 to 4.0 ns a hop).
- The sync reset reaches every class register from one flip-flop over a
  single 14.8 ns net (seed 1). Synthesis named the shared reset register
  after the first class that reads it.
- The values formed for an admission hold read the applied hysteresis, which
  is set four cycles before they are registered, but the path is timed in one
  cycle (seed 2).

Commit 6a45793 keeps the head of the discard queue in a register and gives
every class a reset register of its own; the twelfth run covers it. The
hysteresis path is not yet changed.

## Hold, crossings and edge clocks

The routed netlist of seed 1 was damaged: its `routed.json` holds two
overlapping writes. A first start of this run on 47b9bc7 had failed in
synthesis a few minutes before, and we have not confirmed that it was the
second writer. The seed 1 figures above come from its log. `make sta-sdf` and the crossing check
fail on it, so hold, crossings and edge clocks were checked on seeds 2 to 4
only.

| check | seed 2 | seed 3 | seed 4 |
|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.059 ns | pass, 0.017 ns |
| `make crossings`, 33 rows | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 8.021 ns | 7.707 ns | 7.897 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass |

## Not checked

- `core` misses on every seed, so no strict run and no bitstream.
- Seed 1's hold and crossings, for the reason above.
- Commit 6a45793, in the twelfth run.
