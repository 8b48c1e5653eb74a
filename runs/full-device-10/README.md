# Tenth full-device run: registered scheduler choice and the tx floorplan

This run places and routes the whole design at commit 8dfbd0e. Since the
ninth run (`runs/full-device-9`, 7db155e) two things changed, each aimed at a
cause found there.

- The class queues' scheduler forms the class of a line departure a cycle
  ahead and registers it, so admission's `departure_next_class` comes from
  flip-flops (`runs/queues-ooc`). In the ninth run three of the four worst
  `core` paths ran through the scheduler's search into that input.
- The `tx` domain is placed beside its pins. The line FIFO's two EBR go to the
  right end of row 70, the framer's flip-flops to X 92 to 125, Y 50 to 92, and
  each pause transmitter's `tx` flip-flops to X 98 to 125, Y 4 to 48
  (`doc/pins.rst`, Floorplan). Each pause transmitter takes the `tx` reset
  through a register of its own. In the ninth run `tx` met on seed 2 only,
  because the framer spread across the die on seeds 1 and 3 and the `tx`
  reset reached a pause transmitter 48 rows away on seed 4.

The run used a worktree of 8dfbd0e with no changes: `make synth pack`, then
the four `record<n>/congestion.md` targets side by side (`make -j4`,
`FLOW_RECORD_LIMIT=7200`, `--placer static`, router2, the recording options),
then `make -k sta-sdf hold crossings edge-clocks STA_RECORD=n` on each seed.
No bitstream was packed from this run. The machine was shared with
simulations of the suite.

`tx` now meets 150 MHz on every seed, with 16.8 to 32.8 % to spare. `core` did
not improve (49.6 to 55.7 MHz against 50.4 to 58.2), and two planes each
missed on one seed. Hold, crossings and edge clocks pass on every seed.

## Routing

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|
| 1 | 50 | 52.7 | 180.9 | 163.6 | 190.8 | 191.5 | **143.6** |
| 2 | 75 | 49.6 | 180.2 | 152.0 | 168.1 | 185.3 | 178.2 |
| 3 | 52 | 55.7 | 199.2 | 157.3 | **138.4** | 177.8 | 173.5 |
| 4 | 50 | 50.6 | 175.1 | 176.1 | 179.9 | 161.6 | 175.4 |

Against the ninth run (MHz, worst and best of four seeds):

| clock | ninth run (7db155e) | this run (8dfbd0e) |
|---|---|---|
| `core` (90) | 50.4 to 58.2 | 49.6 to 55.7 |
| `tx` (150) | 124.3 to 164.4, met on 1 seed | 175.1 to 199.2, met on 4 |
| planes (150) | 152.2 to 196.8, met on 4 | 138.4 to 191.5, met on 2 |
| router2 iterations | 62 to 88 | 50 to 75 |
| TRELLIS_COMB | 62,061 | 61,776 |

From seed 3:

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 199.24 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock '$glbnet$rx_sclk[1]': 138.43 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 55.73 MHz (FAIL at 90.00 MHz)
```

## Worst paths

| seed | clock | from | to | delay | logic |
|---|---|---|---|---|---|
| 1 | `core` | `core.admission.targets.target_bank[1]` | `core.admission.reserve_table[3]` | 18.97 ns | 2.46 ns |
| 2 | `core` | `core.receive[0].fifo.cell_valid` | `core.admission.xoff` | 20.15 ns | 2.75 ns |
| 3 | `core` | `core.receive[0].fifo.cell_valid` | `core.admission.xoff` | 17.94 ns | 2.92 ns |
| 4 | `core` | `core.reordering.window_ram_low` | `core.queues.scheduler.pick_class` | 19.77 ns | 2.53 ns |
| 1 | rx3 | `receiver.offset[1]` | `receiver.low_later` | 6.96 ns | 1.85 ns |
| 3 | rx1 | `receiver.encode_data` | `receiver.check_high` | 7.22 ns | 0.54 ns |

No `core` path goes through the scheduler into admission any more. Seeds 1 to
3 now miss inside admission, on the arrival strobes from the crossing FIFOs
through the four decisions into XOFF (`core.arrival_valid[0]` alone takes
5.31 ns on seed 2) and from the target banks into the slot tables, the paths
that limit the unit alone (`runs/admit-ooc`). On seed 4 the registered choice
brought a new path: the R5 take of the reorder engine (`release_valid`,
combinational from the window RAM) ran through the class search into the
registered `pick_class`. Commit 25ea7bf runs the search on the flags with and
without the cycle's release, so the strobe only selects the result. That
commit was not run here; the release run covers it.

The two plane misses lie inside a receiver, on a net of 2.93 ns (`offset[1]`
of plane 3, seed 1) and 4.07 ns (`encode_data[37]` of plane 1, seed 3). The
receivers are not in a region and changed nothing, so we take them for
placement spread with the `tx` logic now held on the right edge, but we did
not confirm that.

## Hold, crossings and edge clocks

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 8.490 ns | 8.538 ns | 9.202 ns | 7.782 ns |
| line 19, pause XOFF synchronizers, bound 6.66 ns | 1.599 ns | 1.602 ns | 1.749 ns | 1.532 ns |
| `make edge-clocks` | pass | pass | pass | pass |

The `plane_up` outputs use up to 83 % of their bound, against 73 % in the
ninth run. Their driver, a register that synthesis named
`core.transmit.pause[n].transmitter.plane_up`, is outside the new regions,
and we did not look into why its net grew.

## Not checked

- `core` misses on every seed and the planes on two. Nothing else was changed
  for them in this run.
- No bitstream was packed and the strict `make pnr` was not run.
- Commit 25ea7bf (the release split of the scheduler search) was not run
  here.
