# Thirteenth full-device run: the next departure registered beside admission

This run places and routes the whole design at commit fe8a31d, with the
recording options of the eleventh and twelfth runs (`make synth pack`, the
four `record<n>/congestion.md` targets with `make -j4`, `--placer static`,
router2, then `make -k sta-sdf hold crossings edge-clocks STA_RECORD=n`),
beside other jobs.

In the twelfth run (`runs/full-device-12`) three of four worst `core` paths
carried the class of the next departure from the class queues into the sums
of all eight admission classes. Since fe8a31d every class keeps its values
for each departure that the cycle can bring, and the departure is registered
beside the classes a cycle ahead, so no class queue signal reaches the sums
within a cycle. The unit bench, the top-level smoke case and the unit alone
(83.2 to 87.4 MHz, `runs/admit-ooc`) were run on it.

`core` routes at 58.3 to 62.9 MHz. Its slowest seed is the best of the four
runs since the release, but its range lies inside theirs, so the change is
within the spread between placements. Every other clock meets on every seed.

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|
| 1 | 55 | 58.3 | 180.6 | 178.1 | 167.2 | 163.1 | 169.2 |
| 2 | 38 | 58.5 | 201.9 | 160.7 | 180.9 | 174.6 | 174.5 |
| 3 | 56 | 62.9 | 197.9 | 166.9 | 175.9 | 179.3 | 185.7 |
| 4 | 36 | 60.8 | 189.8 | 176.8 | 190.3 | 196.4 | 186.2 |

| commit | `core` (90 MHz), four seeds | other clocks |
|---|---|---|
| 45725b4, release run | 52.9 to 57.3 | plane 1 missed on seed 2 |
| e23d185, eleventh run | 57.4 to 64.7 | all met |
| 6a45793, twelfth run | 55.7 to 61.7 | all met |
| 5d26d46, twelfth run | 55.6 to 62.6 | plane 0 missed on seed 1 |
| fe8a31d, this run | 58.3 to 62.9 | all met |

The device holds 57,367 logic cells (68 %).

## Worst paths

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | registered pool departure (`depart_pool_any_now`) | `classes[7].state.margin_stay` | 17.15 ns | 14.56 ns |
| 2 | `admission.first_plane` | `classes[3].state.margin_own_left` | 17.10 ns | 13.96 ns |
| 3 | `core.boundary_valid` | `admission.xoff` | 15.89 ns | 12.62 ns |
| 4 | registered pool departure of class 6 | `receive[0].fifo.cell_valid` (reset) | 16.45 ns | 14.02 ns |

Every worst path is now the decision loop of admission itself: from the pick
or the registered departure through the eight classes' sign bits, the pick
and the decision into the class registers, XOFF or the take that returns to
a crossing FIFO. Routing is 79 to 85 % of each, with hops of 3 to 4 ns,
because the eight classes are placed across 70 columns (X 50 to 121 on
seed 3), and the logic of each path is only 2.4 to 3.3 ns. The unit alone
spreads over about 60 columns. The next step is a floorplan region that keeps admission's loop, the pick
and the sign bits of the eight classes together, with the adders around
them.

![placement of fe8a31d, seed 3](placement.png)

## Hold, crossings and edge clocks

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 9.473 ns | 8.163 ns | 8.814 ns | 7.868 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |

## Not checked

- `core` misses on every seed, so no strict run and no bitstream.
