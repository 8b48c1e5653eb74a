# Twelfth full-device run: the causes of the eleventh run

This record covers two runs made side by side with other jobs, each with the
recording options of the eleventh (`runs/full-device-11`): `make synth pack`,
the four `record<n>/congestion.md` targets with `make -j4`, `--placer static`
and router2, then `make -k sta-sdf hold crossings edge-clocks STA_RECORD=n`.

- 6a45793 addresses two causes of the eleventh run. The head of the discard
  queue is kept in a register, so the class of the next departure comes from
  flip-flops, and every class of admission has a reset register of its own,
  so the shared reset no longer reaches every class register over one net.
  It also brings the spacing of the rise check after a hold (review finding
  R18), which the eleventh run did not have.
- 5d26d46 adds the third: the hysteresis floor of the values formed for a
  hold is registered apart.

Neither raised `core`. The paths that the changes aimed at are gone, and the
next ones are as long, because every path into admission still crosses 30
to 60 columns to reach all eight classes.

## Routing

| seed | 6a45793 core (90) | 5d26d46 core (90) | 6a45793 router2 iterations | 6a45793 slowest other clock |
|---|---|---|---|---|
| 1 | 55.7 | 56.4 | 39 | 168.9 (`tx`) |
| 2 | 58.5 | 55.7 | 43 | 159.3 (rx2) |
| 3 | 59.1 | 62.6 | 154 | 179.1 (rx0) |
| 4 | 61.7 | 55.6 | 33 | 151.1 (rx1) |

| `core` (90 MHz) | worst and best of four seeds |
|---|---|
| release run (45725b4) | 52.9 to 57.3 |
| eleventh run (e23d185) | 57.4 to 64.7 |
| 6a45793 | 55.7 to 61.7 |
| 5d26d46 | 55.6 to 62.6 |

`tx` and all four planes meet 150 MHz on every seed of 6a45793. The device
holds 57,424 logic cells (68 %).

## Worst paths of 6a45793

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | `queues.discard_waiting` | `classes[7].state.margin_after_other` | 17.95 ns | 15.98 ns |
| 2 | `queues.discard_waiting` | `classes[2].state.margin_after_other` | 17.11 ns | 15.25 ns |
| 3 | `admission.targets.target_bank[1]` | `admission.event_data` | 16.93 ns | 14.63 ns |
| 4 | `queues.scheduler.pick_class` | `classes[2].state.pool_open` | 16.21 ns | 14.17 ns |

The class of the next departure now leaves a flip-flop, but the net from the
class queues into admission takes 3 to 4.4 ns, and admission's classes lie up
to 60 columns apart, with hops of 1.7 to 4.9 ns between them. On seed 3 the
target bank of a plane reaches the event register through the pick. The
registered reset and the hysteresis no longer appear.

A structure that takes the next departure out of the cycle altogether is the
next step: the class state kept without the departure, with its sign bits
registered for each departure the next cycle can bring, selected by the
registered departure at the start of the cycle. It was not built here.

## The run of 5d26d46

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|
| 1 | 38 | 56.4 | 181.8 | **141.0** | 185.2 | 195.7 | 187.8 |
| 2 | 59 | 55.7 | 169.8 | 181.4 | 187.1 | 176.7 | 193.9 |
| 3 | 52 | 62.6 | 173.0 | 177.4 | 166.3 | 184.0 | 195.9 |
| 4 | 57 | 55.6 | 195.9 | 171.6 | 183.0 | 183.5 | 187.7 |

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | `transmit.fifo.can_accept_cell` | `classes[3].state.margin_after_other` | 17.73 ns | 15.58 ns |
| 2 | `queues.line_wait` | `classes[5].state.margin_after_none` | 17.94 ns | 15.60 ns |
| 3 | `reordering.r5_result` | `registers.mark[0].window_mark` (enable) | 15.98 ns | 11.61 ns |
| 4 | `queues.discard_waiting` | `classes[3].state.pool_open` | 17.98 ns | 15.56 ns |

Three of four worst paths are again the next departure into admission's
classes, now from the line side of the scheduler (`can_accept_cell`,
`line_wait`) as well. Plane 0 misses on seed 1 inside its receiver, as planes
did on single seeds of the tenth run and the release run; the receivers are
not in a floorplan region. The device holds 56,809 logic cells. Hold and
crossings were not run on this commit.

![placement of 5d26d46, seed 3](placement.png)

The picture shows 5d26d46 on seed 3 (62.6 MHz), drawn by
`scripts/plot_placement.py`.


## Hold, crossings and edge clocks of 6a45793

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 8.448 ns | 7.925 ns | 8.621 ns | 8.378 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |

## Not checked

- `core` misses on every seed, so no strict run and no bitstream.
- The two runs shared the machine with each other and with a suite run, so
  run times are not comparable with earlier records.
