# Fourteenth full-device run: the decision off the long nets

This record covers three runs, each with the recording options of the eleventh
to thirteenth runs (`make synth pack`, the four `record<n>/congestion.md`
targets with `make -j4`, `--placer static`, router2), then `make -k sta-sdf
setup hold crossings edge-clocks STA_RECORD=n`. Both were made beside other
jobs. `make setup` is new: it times every `core` endpoint from the SDF and
agreed with nextpnr's own arrivals to the picosecond on every seed, so the
runs are compared by their count of missing endpoints as well as by the
worst path.

- 9ef1a1b keeps every class value of admission for each pair of the last
  decision and this cycle's departure, with the decision registered in each
  class. The late decision then reaches only the four decision registers of
  a class instead of 60 select inputs.
- 21c57c2 adds four changes that the setup report of the first run pointed
  at: the take returns to the crossing FIFOs through a register, with the
  bank writes a cycle later, each bank takes its own free-list head, the
  event pointer is registered before the decision, and the register block
  registers the reorder window span before its high-water compare. It also
  meant to give each class a second copy of its last decision for the sign
  select, but synthesis merged the two copies (2ca562d keeps them apart).
  The same netlist was placed and routed three times: with a floorplan
  region for each receiver, with the regions moved, and with the committed
  floorplan, which has none.
- 2ca562d forms the refusal and the excess of a falling G in hold cycle 1,
  where the write value is already fixed, so the registers of hold cycle 2
  start from registers, and keeps the two copies of the last decision apart.
  It ran with the committed floorplan.

`core` rises from 58.3 to 62.9 MHz in the thirteenth run to 64.2 to 72.6 MHz
over the three placements of 21c57c2, and 64.9 to 72.6 MHz with the committed
floorplan, on which every other clock meets on every seed. The endpoints
that miss 11.111 ns fall from 1,653 to 2,685 a seed to 776 to 961 with the
committed floorplan. The worst path is 1.3 to 3.3 ns shorter, seed by seed. The spread between the
three placements of one netlist, 64.2 to 72.6 MHz, is as wide as the gain
of any single change of the last four runs. 2ca562d routes at 66.3 to 67.8
MHz, inside that spread, with every other clock met on every seed.

| seed | fe8a31d core (90) | 9ef1a1b core | 21c57c2 core, receiver regions | moved regions | committed floorplan | committed floorplan, tx (150) | committed floorplan, slowest plane (150) | 2ca562d core | 2ca562d tx | 2ca562d slowest plane |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 58.3 | 60.0 | 69.0 | 66.5 | 64.9 | 202.1 | 171.8 (rx2) | 66.3 | 195.0 | 172.6 (rx1) |
| 2 | 58.5 | 61.4 | 66.5 | 64.2 | 72.6 | 172.2 | 157.5 (rx0) | 66.3 | 188.9 | 162.9 (rx2) |
| 3 | 62.9 | 60.5 | 71.6 | 65.5 | 68.7 | 184.6 | 152.9 (rx2) | 67.0 | 169.2 | 175.6 (rx0) |
| 4 | 60.8 | 65.3 | 67.8 | 66.5 | 68.2 | 194.5 | 156.9 (rx0) | 67.8 | 168.6 | 159.8 (rx0) |

With the receiver regions plane 0 missed 150 MHz on seeds 1 and 4 (135.4 and
142.3 MHz), and on seeds 1 and 2 of 9ef1a1b without them (147.9 and 146.5).
With the moved regions and with the committed floorplan every plane met on
every seed.

| `core` endpoints missing 11.111 ns (`make setup`) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fe8a31d, thirteenth run | 1,756 | 2,685 | 1,653 | 2,074 |
| 9ef1a1b | 1,580 | 959 | 1,182 | 1,121 |
| 21c57c2, receiver regions | 1,101 | 1,304 | 1,385 | 1,308 |
| 21c57c2, committed floorplan | 778 | 776 | 961 | 893 |
| 2ca562d | 646 | 1,285 | 610 | 753 |

```
MISS $glbnet$core_clk: 41059 endpoints, 40452 with a same-clock path, 776 miss 11.111 ns, worst slack -2.661 ns
unit                   endpoints    miss  worst slack
core.admission             10800     426       -2.661
core.reader                  456      12       -1.444
core.reordering             6835     322       -1.407
core.registers              3666       8       -1.397
core.queues                 1124       3       -1.242
```

(21c57c2 with the committed floorplan, seed 2.) Router2 converges in 41 to 84
iterations. On 2ca562d the device holds 57,021 logic cells (68 %) and 24,135
flip-flops.

## What the first run showed

On 9ef1a1b the misses fell by a third on three seeds, but the worst paths
moved to the take: from a class's decision register through the pick into
the crossing FIFO of a plane at the left edge, 15.9 to 16.5 ns with 84 to
86 % routing, six endpoints in every receive plane. Next came the hold start
from the rise check (`departure_block`), the high-water mark of the reorder
window span (9 levels, 144 to 186 endpoints in the register block), the
event data after the drop and the write address from the free-list heads.
Alone the unit changed little: 88.3, 85.5 and 87.7 MHz on seeds 1 to 3
against 84.8, 83.2 and 87.4 (`runs/admit-ooc`).

## Worst paths of 21c57c2

With the committed floorplan every worst path is the decision loop into XOFF.
On 2ca562d three seeds are the same, from the pointer or the registered take
(14.76 to 15.08 ns), and seed 1 runs from the committed sum of the rise check
into the hold start (`departure_block`, 15.08 ns, 12.08 ns of routing).

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | `admission.first_plane` | `admission.xoff` | 15.41 ns | 12.18 ns |
| 2 | registered take of plane 1 (`boundary_taken`) | `admission.xoff` | 13.77 ns | 11.04 ns |
| 3 | `core.boundary_valid` | `admission.xoff` | 14.57 ns | 11.93 ns |
| 4 | `admission.first_plane` | `admission.xoff` | 14.67 ns | 11.62 ns |

With the receiver regions the worst paths were the loop on seed 1 (14.50 ns),
the free-list RAM into the event pointer on seed 2 (15.04 ns) and the
registered write value into hold cycle 2 registers of the configuration on
seeds 3 and 4 (13.97 and 14.75 ns, 11.3 and 12.0 ns of it routing).

Three kinds of path now share the worst 40 of each seed. The decision loop
itself runs from the arrival boundary or the registered departure through
the pick and the eight classes into XOFF, the targets and the event valid,
with 7 to 10 levels and 75 to 84 % routing. The writes of an admission hold
run from the registered write value through the refusal sum and the fall of
G into the hold cycle 2 registers. The reorder engine's event and release
paths run from admission's event valid into the context RAM address and from
the window RAM into the scheduler.

The hold paths can be taken apart without a change in behaviour, because
the write value and field stay fixed from the first hold cycle: the refusal
and the excess of a falling G can be formed and registered in hold cycle 1.
2ca562d does that; it was not in this run.

## Receiver regions

The first placement of 21c57c2 had a region for each receiver's flip-flops
around the median of their placement in the first run. It did not keep plane
0 at 150 MHz: its worst paths stayed inside the receiver, with 5.7 ns of
routing between cells six rows apart on seed 1, in the corner that it shares
with the crossing FIFOs of planes 0 and 1 and banks 0 and 1 in EBR row 22.
Regions moved down by five to seven rows, around the pins, met every plane
but gave `core` 64.2 to 66.5 MHz. Without regions every plane met too, with
152.9 MHz the slowest, so the regions were not committed.

![placement of 21c57c2 with the committed floorplan, seed 2](placement.png)

## Hold, crossings and edge clocks

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew, 2ca562d | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows, 2ca562d | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns, 2ca562d | 8.257 ns | 8.444 ns | 8.111 ns | 8.035 ns |
| `make edge-clocks`, 5 edge clocks, 2ca562d | pass | pass | pass | pass |
| the same four checks, 21c57c2 with the committed floorplan | pass | pass | pass | pass |
| line 47, 21c57c2 with the committed floorplan | 9.090 ns | 7.857 ns | 8.163 ns | 8.941 ns |

## Not checked

- `core` misses on every seed, so no strict run and no bitstream.
- The first run's hold, crossing and edge-clock checks were not run. Those
  of the two placements with receiver regions passed on every seed, with the
  `plane_up` outputs at up to 8.9 ns.
- The moved regions were not run through `make setup`.
