# Class queues, out-of-context run

## Search from registered flags at 145 MHz

Every `core` unit is now held to 145 MHz alone (6.9 ns), because the device
has added 3.1 to 4.3 ns to the worst path of a unit alone
(`runs/full-device-14`). We gave `make queues-ooc` the variable
`QUEUES_OOC_MHZ` (default 120) and ran it at 145 MHz. On c8e9487 every
seed missed, at 121.15 to 124.63 MHz.

Cause. Every worst path ended at `pick_class`, 8.02 to 8.25 ns with 65 to
68 % routing. It started at the append or departure registers, decoded the
appending and departing class, formed `occupied_kept` from them and the
count flags, and then ran through the weighted search, whose cyclic compare
`between` took the current class as three bits, and the class encoding and
release select. That is about ten LUT and mux levels.

Fix. The search now starts from flip-flops. Three changes keep every value
of every cycle as it was:

- `appending`, `departing` and `occupied_kept` are registered one-hot a cycle
  ahead, from `release_valid` and `release_class`, from `line_take` and
  `pick_class`, and from count flags formed without the adder. A third flag,
  `above_two`, lets `above_one` follow a departure without the adder.
- The scheduler keeps `current_onehot` and `after_current` (the classes above
  the current one) beside `current`. The next weighted class is the lowest
  ready class above the current one, or failing that the lowest ready class.
  That is the same class as the old cyclic search, and it takes two priority
  encoders instead of the 64 compares of `between`.
- The release strobe comes late out of the reorder engine in the device,
  so it only selects between the flags formed with and without the release,
  as it already did for the search results.

A Yosys SAT proof over all 2^20 inputs shows the new search equal to the old
one, given the masks it now receives, and it fails when the later and
first codes are swapped. The old and new queues also ran in lockstep in Icarus
on random releases, discards, holds, resets and strict and quantum changes,
three seeds of 400,000 cycles with about 41,000 line departures each, with
every output compared in every cycle and no difference. A wrong `above_two`
compare and a wrong `after_current` mask each gave differences within the
first 4,500 cycles. Both checks were run by hand and are not targets.

| seed | c8e9487 MHz | f2a0878 MHz | 30eaa7b MHz |
|---|---|---|---|
| 1 | 124.63, miss | 166.83 | 169.89 |
| 2 | 122.06, miss | 167.70 | 159.16 |
| 3 | 121.15, miss | 161.11 | 169.00 |

| wrapper, after synthesis | c8e9487 | f2a0878 | 30eaa7b |
|---|---|---|---|
| LUT4 / CCU2C | 1,189 / 192 | 943 / 136 | 972 / 136 |
| FF | 672 | 718 | 718 |
| TRELLIS_COMB, placed | 1,771 | 1,381 | 1,410 |

The 46 new flip-flops are the three flag sets, the registered flags and the
two class masks. The worst paths no longer run through the search from the
queue state:

```
seed 1  next-pointer RAM output -> fetch_pointer                         5.88 ns, 4.26 ns of it the DP16KD output
seed 2  quantum -> next_deficit -> deficit_left                          6.28 ns, 4.29 ns routing
seed 3  release_class -> search with the release -> pick_class           5.92 ns, 4.29 ns routing
```

The first uses the unregistered output figures of the block RAM (see the
cell bank record). An intermediate step with only the one-hot decode and the
new search, and `occupied_kept` still formed from the flags, gave 142.67,
160.08 and 150.40 MHz, which is why `occupied_kept` was also registered.
`make queues-test` passes on both steps, with the same eight traces against
the model and 11 planted faults caught.

Not checked here: in the device `line_take` now also feeds `departing` and
`occupied_kept`, and `release_valid` the two new registers. Paths from the
neighbouring units are not timed out of context.

### In the device

We placed and routed the whole device on seeds 1 and 2 with the recording
options (`make synth`, then the `record<n>/congestion.md` targets, router2,
`--placer static`) before and after the changes of the three units, and
timed every `core` endpoint with `make setup` (`check_setup.py --worst 45000`
for the per-unit lists). The before run is 65e4b45, whose RTL is that of
c8e9487, and its seed 1 was run by hand with the same nextpnr options.
`core` misses on every run because of admission (worst slack -2.80 to
-6.03 ns), so these figures show the unit's own paths, not closure. The
admission figures also show how far one netlist moves between placements.

| worst `core` slack, ns, seed 1 / seed 2 | 65e4b45 | aa21a1f | 01f9cf5 | 1cb1794 |
|---|---|---|---|---|
| `core.reader` | -1.438 / -1.830 | -0.022 / +0.941 | +0.457 / +0.019 | +0.795 / +0.277 |
| `core.registers` | -1.556 / -1.351 | -1.525 / -1.640 | -0.858 / -0.373 | -0.433 / +0.264 |
| `core.queues` | -3.060 / -2.474 | -0.165 / +0.760 | -0.981 / -1.026 | -0.984 / -0.792 |
| `core.admission` | -3.969 / -3.972 | -4.384 / -2.797 | -3.696 / -6.029 | -4.780 / -4.455 |
| `core` Fmax, MHz | 66.31 / 66.30 | 64.54 / 71.90 | 67.54 / 58.34 | 62.93 / 64.24 |
| `core` endpoints missing 11.111 ns | 646 / 1,285 | 358 / 499 | 844 / 858 | 1,080 / 852 |

The paths through the search from the queue state no longer miss. What is
left starts in the reorder engine's window RAM and reaches the queues
through the late `release_valid`:

```
(01f9cf5, seed 1, then seed 2)
  -0.981   12.092      8    53%  core.queues.scheduler.pick_class_TRELLIS_FF_Q_2/DI <- core.reordering.window_ram_high.memory.0.9
  -0.348   11.459      6    51%  core.queues.appending_TRELLIS_FF_Q_2/LSR <- core.reordering.window_ram_high.memory.0.9
  -1.026   12.137      7    54%  core.queues.scheduler.pick_class_TRELLIS_FF_Q_2/DI <- core.reordering.window_ram_high.memory.0.10
```

The same path was the worst of the unit before (-3.060 and -2.474 ns), is
at -0.984 and -0.792 ns on 1cb1794, and its slack moves with the placement
of the reorder engine. `appending` and `occupied_kept` are new endpoints of
it (-0.348 and -0.008 ns on seed 1). In the RTL of the queues the strobe
drives only a select between registered results, so we take most of its
levels to lie in the reorder engine. The routed path was not split by unit.
Removing it needs either the release registered in the reorder engine or
the append a cycle later, and either moves the cycle in which a released
cell can depart.

## Release strobe after the search, 25ea7bf

The tenth device run (`runs/full-device-10`) showed a path that the
registered choice brought in: on seed 4 the reorder engine's R5 take
(`release_valid`, combinational from its window RAM) ran through the class
search into the registered `pick_class`, 19.77 ns. The search now runs twice,
on the flags without and with the class of the R5 record (`release_class`
comes from a register), and `release_valid` selects between the two results
(`rtl/core/class_queues_search.v`). This unit's wrapper registers
`release_valid`, so here the split only costs the second search.

| seed | 8dfbd0e MHz | 25ea7bf MHz |
|---|---|---|
| 1 | 136.63 | 127.05 |
| 2 | 129.23 | 123.26 |
| 3 | 134.46 | 124.69 |

| | 8dfbd0e | 25ea7bf |
|---|---|---|
| LUT4 / FF, wrapper after synthesis | 898 / 661 | 1,174 / 661 |

Every seed meets 120 MHz, the worst with 2.7 % to spare. The worst path on
every seed runs from the append stage's `append_valid` or `append_class`
through the flags and a search into `pick_class` (7.87 to 8.11 ns, 2.00 ns of
logic). `make queues-test` passes.

## Registered scheduler choice, 8dfbd0e

Cause. In the ninth full-device run (`runs/full-device-9`) three of the four
worst `core` paths ran from the queues' `occupied` flags, or the strict
setting, through the scheduler's class search into admission's
`departure_next_class`, which they reached after 7.1 to 9.4 ns. This unit's
own run registers its outputs, so it never showed that path.

Fix. The scheduler now forms the class for cycle *t* in *t* - 1 and registers
it (`pick_valid`, `pick_class`, and the round robin's `stay_taken`,
`next_class` and `weighted_take`). It searches the flags of cycle *t*
(`occupied_next`, formerly the D input of `occupied`) with its state of
*t* - 1, which equals the state of *t* whenever the pick can be taken,
because the state only changes in a line departure and the line gap then
closes the slot for eight cycles. The strict flags are read in *t* - 1, one
cycle earlier than before; the specification, the interface note, the model
and the queue bench's checker changed with it, and four model tests cover it
(`tests/model/test_scheduler_lag.py`). The quantum is still read in the cycle
of the take.

The first version formed `occupied_next` from the 12-bit `count_next`
adder, and seed 1 fell to 90.68 MHz on the carry chain into the search
(other seeds not run). `occupied_next` now comes from registered
`holding` and `above_one` flags and the departing and appending strobes, with
no adder.

| seed | before (7a054ea) MHz | now (8dfbd0e) MHz |
|---|---|---|
| 1 | 135.24 | 136.63 |
| 2 | 136.33 | 129.23 |
| 3 | 120.76 | 134.46 |

| | before (7a054ea) | now (8dfbd0e) |
|---|---|---|
| LUT4 / FF, wrapper after synthesis | 1,314 / 659 | 898 / 661 |
| TRELLIS_COMB / FF, placed | 1,758 / 659 | 1,470 / 661 |
| DP16KD | 3 | 3 |

Every seed meets 120 MHz, the worst with 7.7 % to spare. The worst path of
every seed now ends at a bit of the registered `pick_class` (7.32 to 7.74 ns,
2.29 to 2.34 ns of logic), from the append or departure registers through
the flags and the search. `make queues-test` (8 runs against the model, 11
planted faults caught) passes. The full device was run on this commit, see
`runs/full-device-10`.


## Rerun on 7a054ea

The queues gained the departure block, the next-departure outputs and a
32-entry discard queue (1d47aad) after the record below was taken, so we ran
`make queues-ooc` again on 7a054ea with the queue RTL unchanged. The target
now runs seeds 1 to 3, and it judges the routed line of every log each time
it runs. Before, a seed that missed failed only the first `make`, because
nextpnr still writes its JSON and a second `make` found it up to date. With a
150 MHz clock file the target now fails on every call. For the before column we synthesized the queues and
wrapper of 4285b2a and ran them through the same commands on the same three
seeds. Seeds 1 and 2 reproduce the older record to the digit.

| seed | before (4285b2a) MHz | now (7a054ea) MHz |
|---|---|---|
| 1 | 135.85 | 135.24 |
| 2 | 131.58 | 136.33 |
| 3 | 127.63 | 120.76 |

Every seed meets 120 MHz, seed 3 with only 0.6 % to spare.

| | before | now |
|---|---|---|
| LUT4 / FF, wrapper after synthesis | 1,337 / 649 | 1,314 / 659 |
| TRELLIS_COMB / FF, placed | 1,703 / 649 | 1,758 / 659 |
| DP16KD | 3 | 3 |
| TRELLIS_DPR16X4 (discard queue) | 0 | 8 |

The worst path of seeds 1 and 2 still runs from an `occupied` flag through
the weighted-class search into `departure_pointer` (7.39 and 7.34 ns, 1.8 ns
of logic, 4 LUT levels and 3 wide-mux stages). On seed 3 it runs from
`occupied` through the same search into the round robin class `current`
(8.28 ns, 2.18 ns logic and 6.10 ns routing, 3 LUT levels and 6 wide-mux
stages). In the routed netlist the search shares its cells with
`line_take`, which now also takes `departure_block`, and on seed 3 these
cells are placed far apart. Nothing was changed because every seed meets the
target, but the margin is too thin to count on in the full device.

## Earlier record, 4285b2a

The class queues (`rtl/core/class_queues.v` with its scheduler and next-pointer
RAM) were synthesized alone and placed and routed out of context at 120 MHz,
a third above the 90 MHz `core` clock. The wrapper `tb/queues/class_queues_ooc.v`
puts a register on every port, as the reorder engine, the register block and
the admission unit would, so the paths from configuration and reorder results
into the departure choice are timed.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. `make queues-ooc` runs

```
yosys -p "read_verilog <rtl> tb/queues/class_queues_ooc.v; synth_ecp5 -top class_queues_ooc -json build/queues/class_queues_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed N \
  --json build/queues/class_queues_ooc.json --pre-pack build/queues/clocks.py \
  --write build/queues/pnr-N.json --report build/queues/report-N.json
```

for seeds 1 and 2 side by side, with no allow-fail option, and draws
`placement.png` from the seed 1 result.

## Result

Both seeds meet 120 MHz.

| seed | Fmax MHz | logic ns | routing ns |
|---|---|---|---|
| 1 | 135.85 | 1.82 | 5.54 |
| 2 | 131.58 | 1.73 | 5.87 |

On both seeds the worst path runs from an `occupied` flag through the
weighted-class search into the round robin state (`current`, `deficit`). The
path into the departure pointer is close behind it.

Resources of the unit alone (`synth_ecp5 -top class_queues`) and of the
placed wrapper:

| | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DP16KD |
|---|---|---|---|---|---|---|
| unit | 1,304 | 132 | 300 | 123 | 447 | 3 |
| wrapper, placed | 1,703 comb | | | | 649 | 3 |

The next-pointer RAM is the only block RAM. The discard queue needs none,
because it never holds more than one cell (see the comment in the RTL).

In `placement.png` red marks the three block RAMs of the next-pointer store,
blue the scheduler, green the rest of the queues and grey the port
registers of the wrapper.

## First attempt

The first version failed at 83.96 MHz (seed 1) and 87.14 MHz (seed 2). Its
scheduler found the next weighted class with a binary priority search over a
rotated vector and selected the head pointer with an 8:1 mux on the binary
class, so the path from `occupied` to `departure_pointer` ran through about
fourteen LUT and mux levels. The head registers also loaded straight from the
block RAM output.

We rewrote the choice as one-hot. Each class decides from registered state
whether it is the first ready class after the current one, the strict pick is
a one-hot highest-bit test, and the pointer is an AND-OR of the eight heads.
The RAM read data now goes through one fabric register before it replaces a
head, which is two cycles after the departure and still well inside the
nine-cycle line gap.

| version | LUT4 | FF | seed 1 MHz | seed 2 MHz |
|---|---|---|---|---|
| binary search, RAM to head | 980 | 617 | 83.96 | 87.14 |
| one-hot pick, registered refill | 1,337 | 649 | 135.85 | 131.58 |

The LUT4 and FF counts in this table are of the wrapper after synthesis.

## Not checked

- The run is out of context. Paths to and from the neighbouring units in the
  full device are not timed here, and the configuration inputs (`strict`,
  `quantum`) come from registers that will sit elsewhere on the die.
- Hold was not checked. The nextpnr-ecp5 logs of this run give no hold
  figures.
