# Reorder engine, out-of-context run

The reorder engine (`rtl/core/reorder.v` and its `reorder_*` submodules) is
synthesized alone and placed and routed out of context. The wrapper
`tb/reorder/reorder_ooc.v` puts a register on every port, as admission, the
class queues and the register block would, so every path into and out of the
engine is timed. The target is 145 MHz (6.896 ns), the figure every `core`
unit must reach alone, because the device has added 3.1 to 4.3 ns to the
worst path of a unit alone. The first three rounds below were held to
120 MHz.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. `make reorder-ooc` runs

```
yosys -p "read_verilog <rtl> tb/reorder/reorder_ooc.v; synth_ecp5 -top reorder_ooc -json build/reorder/reorder_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed N \
  --json build/reorder/reorder_ooc.json --pre-pack build/reorder/mhz-145/clocks.py \
  --write build/reorder/mhz-145/pnr-N.json --report build/reorder/mhz-145/report-N.json \
  --detailed-timing-report
```

for seeds 1, 2 and 3 side by side, with no allow-fail option, then
`summarize.py`, which fails below the target, and `draw_placement.py`, which
draws `placement.png` from seed 1. `REORDER_FREQ` sets the target and
`REORDER_SEEDS` the seeds, and each target routes into a folder of its own.
`make reorder-setup` then times every endpoint of each routed seed from its
SDF with the setup report of the device flow (`scripts/check_setup.py`),
which also checks its arrivals against nextpnr's. `critical_path.py` lists
the RTL lines that a logged critical path passes through.

## Fourth round: 145 MHz

The target is not met. The engine in the repository routes at 121.95,
121.18 and 124.61 MHz on seeds 1 to 3, 15 to 16 % short, and at 114.50,
121.05 and 124.60 MHz on seeds 4 to 6, so the 120 MHz of the third round
holds on seeds 1 to 3 but not on seed 4. Two changes that kept every cycle
of the model were committed after the unit bench and the top-level smoke
run, and both lowered the engine's Fmax over six seeds, so both were
reverted. A third was dropped before its tests. The RTL is that of the
third round. What the attempts showed, and the changes of the pipeline that
would be needed, are below.

### Cause

At 145 MHz nextpnr gives each seed the same Fmax as at 120 MHz. From the
seed 1 log:

```
Info:      logic  0.18  6.33 Source engine.advance_LUT4_Z.F
Info:    routing  1.32  7.65 Net engine.advance (16,21) -> (26,29)
Info: 2.03 ns logic, 6.17 ns routing
ERROR: Max frequency for clock 'clk': 121.95 MHz (FAIL at 145.01 MHz)
```

The setup report of each seed names the rest. From seed 1:

```
MISS clk: 7149 endpoints, 6942 with a same-clock path, 407 miss 6.896 ns, worst slack -1.304 ns
  -1.304    8.200      9    75%  engine.r5_copy_TRELLIS_FF_Q_49/M <- engine.r4_record_TRELLIS_FF_Q
  -0.946    7.842      3    39%  release_valid_TRELLIS_FF_Q/DI <- engine.window_ram_low.memory.0.9
```

We sorted the missing endpoints by the stage they end in:

| endpoints missing 6.896 ns, worst slack in ns | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|
| R4 decision into the R5 registers | 148, -1.30 | 106, -0.99 | 125, -1.13 | 155, -1.84 | 140, -1.36 | 127, -0.99 |
| issue, both event queues, context RAM address | 229, -0.78 | 203, -1.03 | 209, -0.86 | 638, -0.90 | 282, -0.85 | 323, -0.95 |
| window pointer RAM, its read address from R4 and its word into the release outputs | 10, -0.95 | 8, -0.73 | 10, -0.83 | 11, -0.66 | 12, -0.84 | 8, -0.91 |
| R3 entry tests of the bitmap | 4, -0.91 | 4, -1.36 | 4, -0.77 | 4, -0.85 | 4, -0.85 | 4, -0.70 |
| R2 and R3 tests of the record | 4, -0.59 | 3, -0.64 | 5, -0.75 | 6, -0.99 | 3, -0.57 | 5, -1.13 |
| window term and span | 12, -0.46 | 6, -0.63 | 6, -0.83 | 3, -0.79 | 3, -1.29 | 7, -0.88 |
| all | 407 | 330 | 359 | 817 | 444 | 474 |

- The R4 decision forms `advance` in 7 to 9 LUT levels from the R4
  registers and then selects about a hundred record bits with it. 75 % of
  each path is routing.
- The issue paths run from the event port through the position adders and
  the count compare of the arrival queue into its bank writes, the pending
  queue's write enable (127 LUT RAM endpoints on seed 1) and the context RAM
  address. The context RAM address is 6 to 9 levels deep, and 1.2 to 1.6 ns
  of it is the last route into the four blocks (2.0 to 2.6 ns in the
  attempts below).
- The release runs from the window pointer RAM through its three bank code
  bits into `release_valid` and the hole count. The block's own clock to
  output is 4.1 ns of the 6.9 (speed grade 8, no output register), so even
  `release_pointer`, which is one select behind the RAM, misses by up to
  0.6 ns.
- The floor test of the R3 forward path (the R5 copy through two 16-bit
  subtractions into R4) had slack on these seeds, but it was among the
  worst reorder paths of the fourteenth device run.

### Attempts

| attempt | change | LUT4 | FF | Fmax MHz, seed 1, 2, 3 | seeds 4, 5, 6 | endpoints missing, seed 1, 2, 3 |
|---|---|---|---|---|---|---|
| start | third round, c237378 | 6,763 | 2,862 | 121.95, 121.18, 124.61 | 114.50, 121.05, 124.60 | 407, 330, 359 |
| 33 | arrival queue: registered flag for a non-empty queue, key compares of all slot pairs, count and overflow formed with and without the pop; pending queue: RAM written on every push, count formed with and without the pop | 6,747 | 2,864 | 115.39, 116.33, 113.42 | - | 302, 979, 288 |
| 34 | 33 with the arrival banks chosen by a registered one-hot turn instead of the position adders (63527ee) | 6,682 | 2,876 | 121.61, 108.68, 118.62 | 108.25, 112.41, 111.52 | 194, 297, 251 |
| 35 | 34 with a copy of `r1_context` for the issue rule and the pending pointers and front chosen by the pop | 6,857 | 2,876 | 116.99, 104.31, 103.71 | - | 89, 186, 281 |
| 36 | 34 with the window position and floor test of the R3 forward path formed in R4 for every record the step can leave and picked in R4 | 6,854 | 2,863 | 118.88, 112.37, 114.42 | - | 204, 260, 199 |
| 37 | 36 with one carry chain for each position and one subtraction for both floors | 6,930 | 2,863 | 112.54, 109.34, 117.33 | - | 253, 278, 169 |
| 38 | 37 with the pick made in R3 from the registered outcome of the step (9f5a3bc) | 6,799 | 2,906 | 116.46, 111.42, 119.60 | 112.64, 104.36, 110.08 | 238, 227, 217 |
| 39 | 38 with the arrival's issue bit and both candidate contexts kept as nets in front of the context RAM address | - | - | 109.08, 117.43, 113.13 | - | 314, 357, 241 |
| 40 | start with the forward tests of 38 alone | 6,925 | 2,892 | 117.70, 116.47, 107.58 | - | - |
| 41 | start with the pending queue of 34 alone | 6,680 | 2,863 | 121.55, 113.52, 116.88 | 115.35, 112.31, 115.17 | - |

LUT4 and FF are those of the wrapper after synthesis. Every attempt kept
CCU2C within 537 to 567, 80 DPR16X4 and 32 DP16KD.

- Attempt 34 did what it was meant to. The issue and queue endpoints that
  miss fell from 638, 282 and 323 to 82, 40 and 95 on seeds 4 to 6, and the
  LUT RAM write paths left the list. The context RAM address did not gain
  (-0.92 to -2.07 ns on the six seeds, against -0.43 to -0.89), because its
  last route into the blocks grew, and the R4 decision was placed worse
  (-1.48 to -2.34 ns on seeds 4 to 6).
- Attempt 38 took the two 16-bit subtractions out of the R3 forward path,
  and the floor test of the device run with them. The R3 entry tests and
  the R4 decision were placed worse again (-1.32 to -2.08 ns on seeds 1 to
  3). Picking in R4 (attempts 36 and 37) loaded `advance` with 13 more
  selects and was no better.
- Attempts 35 and 39 did not shorten the context RAM address on every seed
  (attempt 39 gained 0.5 ns on seed 2 and lost 0.1 ns on seed 1 against
  attempt 38), and were dropped before their tests were run.
- Over six seeds the start averages 121.3 MHz, attempt 34 113.5, attempt 38
  112.4 and the pending queue change alone (41) 115.8. The decision logic
  is the same in all of them. Each addition beside R3 or R4, and even the
  smaller pending queue, moved its placement by about 0.5 ns on average.
  The spread over six seeds is 9 to 15 MHz within one netlist.

Attempts 34 and 38 passed `make reorder-test` (lint, ten random runs and 22
directed cases equal to the model, 13 planted faults caught) and `make
top-smoke` before their commits. Attempts 33, 35, 36, 37, 40 and 41 were
checked only on 15,000-cycle random runs of one to four profiles, all equal
to the model, and attempt 39 only by lint. The forward tests of attempts 37
and 38 were proved equal to the tests on the step's record with a Yosys
miter (`sat -prove`) over every input of the step and every sequence number
of the event behind. Five planted differences each failed the proof. The
proof compared a copy of the new logic, not the RTL file itself, and was not
committed. A swapped floor select survived two random runs, because a flush
that ends two events before a late cell of its context is rare in the
stimulus, so the unit bench alone would not have caught a fault there.
Attempt 38 is reverted in 05d971f and attempt 34 in 7d51f05.

### What it would take

Retiming inside the six stages does not reach 145 MHz. The R3 tests and the
R4 decision form a loop of two cycles through a context (13.8 ns at
145 MHz), and each half needs 7.5 to 8.3 ns on seeds 1 to 3 of the start.
The worst paths of every attempt had 7 to 9 levels with 65 to 80 % of the
delay in routing. We propose three changes, none of them made.

1. Release from a registered read. The window pointer RAM is read in R3 at
   the expected entry of the forwarded record, and its word is registered
   in R4, so `release_valid`, `release_pointer` and the hole count leave R5
   from a register. The store of the event two ahead is written on the edge
   of that read and is forwarded in R4 (same context and slot), and the
   event's own store is forwarded as now. A take at the event's own number
   (a learning move that also ends learning) is not covered by that read.
   By our reading of the step it needs the new expected entry to be held
   already, which a plane whose frontier was rewritten after an epoch
   change seems to allow. No run has shown it. The specification must
   either read that entry elsewhere or decide that such a move drops the
   held entry, and the Pipeline table's window pointer RAM column moves
   from R4 and R5 to R3, R4 and R5. The Murphi pipeline model
   moves its read of the window RAM from R4 to R3, adds the forward from
   the R5 store and keeps its assertion on the released pointer. The release
   timing at the ports is unchanged.
2. A three-cycle loop. The issue rule keeps two cycles between events of one
   context instead of one, so the record two ahead is never needed in R3.
   R3 then works on a registered record and can take the first levels of
   the decision, and R2 forwards from R5 and both holding registers as now.
   This changes the issue order and so the trace. Four arrivals of one
   context are issued in *a* + 1, *a* + 4, *a* + 7 and *a* + 10, the
   longest issue wait grows from six to nine cycles, the gap timer's stamp
   lag from 11 to 14 cycles, and the window term can reach XOFF up to three
   cycles (33 ns) later, which the pause latency budget must absorb. The
   specification's Pipeline section, the gap timeout bound, the arrival
   queue sizing, the bit-exact model's issue order and the Murphi pipeline
   model's issue guard change together.
3. A floorplan region for the issue logic beside the context RAM's four
   blocks, which would take the 2.0 to 2.6 ns last route off the context RAM
   address. It needs the blocks fixed first, since the region can only hold
   logic near them.

### Not checked

- The device was not placed with any of these attempts.
- Hold was not checked.
- `make reorder-setup` was added after the attempts and run on the
  committed engine only. On seeds 1 to 3 its arrivals agree with nextpnr's
  on all 6,942 pins to within 0.002 ns and give the counts of the table
  above, and with the report of seed 2 given for seed 1 it fails. The
  attempts were timed with the same script by hand, without that check,
  which needs `--detailed-timing-report`. That option does not change the
  figures of the three seeds.
- The window span into the register block misses by up to 1.3 ns here but is
  registered in the register block before its compare in the device, and
  was not worked on.

## Third round

The 120 MHz target of this round is met. The engine routes at 121.18 to 124.61 MHz on seeds 1 to 3,
with 1.0 to 3.8 % to spare. Attempts 24 to 32 below led there. No observable
timing moved, so the specification's cycle numbers, the bit-exact model and
the message model are unchanged. The unit bench still matches the model on
every cycle.

### Cause

A fresh `make reorder-ooc` of attempt 23 gave 108.05, 106.63 and 103.59 MHz,
each seed's worst path being the R4 decision into `r5_record`. A rerun of
seed 1 with `--detailed-timing-report` showed that R4 was not alone. Other
groups of endpoints were within 10 % of it:

| group | latest arrival, ns |
|---|---|
| push into the pending queue, from R4 | 9.03 |
| R4 decision into `r5_record` (123 endpoints past 6.8 ns) | 8.97 |
| window term register, from R4 | 8.82 |
| R2 tests into `r3_derived` | 8.67 |
| R0, event port to the context RAM address | 8.28 |
| pending queue RAM, arrival queue RAM | 7.6 to 8.1 |

We then placed and routed `reorder_step` alone between registers. It reached
only 114 and 121 MHz on two seeds, with 10 cells and 5.4 to 6.4 ns of
routing in its worst paths, so the decision itself was too deep for 120 MHz
inside the engine. Removing only the bitmap update from that step gave 102
to 108 MHz on three seeds, within the seed spread, so the 128-way fan-out of
the bitmap was not the cause by itself.
The wide record mattered in a different way: its bitmap filled R2 with
twenty 128-way selects and the context RAM with seven blocks, which spread
every stage around it.

### Fix

- The step is written as flat terms of its inputs. Every field is a select
  among values formed beside the decision, mostly by `advance`, and the test
  of the frontiers is formed for both outcomes of the event's own update.
  An early form of it routed alone between registers at 126 to 136 MHz on
  three seeds. Each form of the step that went in was proved equal to the
  step of attempt 23 by a Yosys miter and `sat -prove`, over every input and
  every output bit, with the bitmap update of R5 added back for the
  comparison. Planted differences each failed that proof. The proof was a
  scratch script and is not committed.
- The push, the window term and the record fields that the tests pass along
  or do not read (gap running and skip, pending, stray running, the two held
  bits) are
  registered with and without a step, and the select by `advance` is made
  after the R5 register.
- The window bitmap has a RAM of its own (256 x 128, four DP16KD). It is
  read a cycle after the context RAM from the registered context, and its
  entry tests are made in R3, forwarded from R5 and the two holding
  registers. The context record falls from 241 to 113 bits (four DP16KD
  instead of seven), and R2 has no bitmap selects left.
- R4 no longer writes the bitmap. Its store and take are applied in R5, and
  the R3 tests of the event two ahead correct their four entries for that
  store and take.
- The R2 tests of the two holding registers are made a cycle early, in R1,
  while those records are still in R5 and the first holding register.
- The window pointer RAM is split by the top context bit into two RAMs of
  16K x 12, so each pointer bit of a release comes from one block and the
  hole test follows the block outputs directly.
- The R3 tests read a copy of the R5 result that loads only when R4 holds an
  event, and the event's slot for the entry tests sits in two more registers
  with enables of their own. Yosys keeps these copies apart because they load
  differently.

The specification's Pipeline section now lists the bitmap RAM beside the
context RAM, and the Murphi pipeline model keeps the bitmap in a RAM of its
own with the same read stage and forwarding (`doc/murphi_models.rst`).
`make model` passes (pipeline model 6,578,862 states in 90 s), and `make
model-selftest` catches the two new variants that drop the bitmap forward
from the event four ahead. Its counterexample is the new directed case
`bitmap-duplicates`, and the planted fault `bitmap_forward_four_dropped`
removes that forward in the RTL and is caught by it. `make reorder-test`
passes: lint, the ten random runs and 22 directed cases equal to the model,
and 13 planted faults caught.

### Result

| seed | before, MHz | after, MHz | worst path after | logic ns (cells) | routing ns |
|---|---|---|---|---|---|
| 1 | 108.05 | 121.95 | R4, record bit to the R3 copy of the R5 result | 1.63 (9) | 6.17 |
| 2 | 106.63 | 121.18 | R3, event slot to the entry one past it | 1.57 (8) | 6.27 |
| 3 | 103.59 | 124.61 | R4, move flag to the push with a step | 2.06 (10) | 5.57 |

"Before" is attempt 23 from the fresh `make reorder-ooc` of this round.
"After" is attempt 32, the version in the repository, from `make
reorder-ooc`. From the seed 2 log:

```
Info:   clk-to-q  0.40  0.40 Source engine.r3_slot_TRELLIS_FF_Q.Q
Info: 1.57 ns logic, 6.27 ns routing
Info: Max frequency for clock 'clk': 121.18 MHz (PASS at 120.00 MHz)
```

Resources after synthesis:

| | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|
| wrapper, before (attempt 23) | 7,204 | 522 | 706 | 78 | 2,813 | 80 | 31 |
| wrapper, after (attempt 32) | 6,763 | 537 | 799 | 47 | 2,862 | 80 | 32 |
| engine alone, after | 6,568 | 536 | 753 | 38 | 2,603 | 80 | 32 |

The 32 block RAMs are the two halves of the window pointer RAM (12 DP16KD
each, as 16K x 1), the context RAM (256 x 113 bits) and the bitmap RAM
(256 x 128 bits), four PDPW16KD each. nextpnr packs the wrapper into 8,843
TRELLIS_COMB (9,238 before).

`placement.png` is drawn from seed 1 of attempt 32, in the colours given
under the second round's result. Purple now also marks the entry tests
(`reorder_window_bits`).

### Attempts

Each attempt adds to the one before and was run on seeds 1 to 3. LUT4 and FF
are those of the wrapper after synthesis.

| attempt | change | LUT4 | FF | Fmax MHz, seed 1, 2, 3 | worst path |
|---|---|---|---|---|---|
| 23 | the version at the start | 7,204 | 2,813 | 108.05, 106.63, 103.59 | R4 to the record |
| 24 | step as flat terms with values for both outcomes | 7,071 | 2,813 | 115.34, 112.70, 110.53 | R4 to the window term (1, 2), R0 to the context RAM address (3) |
| 25 | push and window term chosen after the R5 register | 7,124 | 2,817 | 111.81, 114.90, 116.95 | window RAM to the release (1), R2 tests (2), R4 (3) |
| 26 | bitmap RAM read in R1, entry tests in R3, record of 113 bits | 6,592 | 2,690 | 117.92, 108.19, 116.00 | window RAM to the release (1), R4 to the gap skip bit (2, 3) |
| 27 | record fields the tests do not compute with chosen after the R5 register | 6,699 | 2,694 | 112.51, 111.94, 115.42 | R2 tests (1, 3), span report (2) |
| 28 | tests of the holding registers made in R1 | 6,682 | 2,745 | 109.49, 115.06, 124.13 | window RAM to the release (1, 2), R2 tests (3) |
| 29 | window pointer RAM split by the top context bit | 6,606 | 2,750 | 116.21, 113.55, 117.01 | R4 to the bitmap (1) and to a late field (2), span report (3) |
| 30 | store and take applied to the bitmap in R5 | 6,641 | 2,751 | 114.80, 121.68, 118.79 | R3 move test (1), R2 tests (2), R4 (3) |
| 31 | R5 result copy and a slot copy for the R3 tests | 6,604 | 2,855 | 119.50, 118.98, 119.08 | R3 entry tests (1, 2), R4 to the copy (3) |
| 32 | second slot copy, gap stamp chosen by `advance` last | 6,763 | 2,862 | 121.95, 121.18, 124.61 | see above |

- Attempts 24 to 31 were run with the commands of `make reorder-ooc` from a
  scratch folder, with `--detailed-timing-report` added, which only writes
  the report. Attempt 32 was run through `make reorder-ooc` itself and
  gave the same figures.
- The seeds spread by up to 15 MHz within one attempt, as much as most single
  changes, so the ranking of attempts 24 to 31 says little. Attempt 32 is
  the first with every seed above 120 MHz, and by only 1.0 to 3.8 %.
- Before placement, parts of the unit bench were run on the way: seven of
  the ten random runs on attempt 25, all 21 directed cases then listed on
  attempt 26, 16 of them on attempt 28, four cases and a 20,000-cycle random
  run on attempt 30, and two cases each on attempts 31 and 32, all equal to
  the model. Attempt 27 did not build in Icarus (a declaration after its
  use, fixed in 28), and attempts 24 and 29 were not simulated. The whole
  unit bench was run on attempt 32 only.

### Not checked

- Hold was not checked, as the nextpnr logs give no hold figures.
- The margin is thin. On each seed the paths within 7 % of the worst are
  the R3 entry tests, R4 into the record and its copy, the push with a step,
  the release from the window pointer RAM and the pending and arrival
  queues. R2 and the span report follow within 14 %. A small change to the
  engine, or the full device, can bring a seed below 120 MHz again.
- The run is out of context. The full device was not placed with this
  engine. Of the top-level testbench only the bring-up case was run (`make
  top-smoke-icarus`), which matched the model over 18,103 cycles with its 26
  counters. The Verilator cases, the netlist smoke run and the four-state
  run were not.
- Line coverage (`make coverage`) was not run again. The bitmap RAM select,
  the R5 bitmap update and the split window RAM are covered by the unit bench
  runs and the new directed case `bitmap-duplicates` only.
- The release pointer, the hole test and the span report are still formed in
  R5 without a register of their own, as before.

## Result of the second round

The target was not met. The engine then routed at 103.6 to 108.1 MHz
on seeds 1 to 3, above the 90 MHz `core` clock and short of 120 MHz by 10 to
14 %. Every seed's worst path was the R4 decision into the record register
`r5_record`. The first round below took the engine from 74 to 80 MHz to the
six-stage pipeline; the second round (attempts 20 to 23) tried to shorten the
R4 paths by retiming alone and did not move the figures beyond the spread
between seeds.

| seed | before, MHz | after, MHz | worst path after | logic ns (cells) | routing ns |
|---|---|---|---|---|---|
| 1 | 110.78 | 108.05 | R4, derived bits to a state bit of the record (reset input) | 2.67 (14) | 5.90 |
| 2 | 111.89 | 106.63 | R4, arrival flag to a record bit | 1.46 (8) | 7.53 |
| 3 | 105.80 | 103.59 | R4, arrival flag to a state bit of the record (reset input) | 1.90 (10) | 7.09 |

"Before" is the repository's version at the start of the second round
(attempt 19 with the step's loop index fixed, which changed its figures
from those in the first-round table), placed and routed again with the same
tools. "After" is attempt 23, the version at the end of that round. From the seed 1
log:

```
Info:   clk-to-q  0.40  0.40 Source engine.r4_derived_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  9.26 Source engine.r5_record_TRELLIS_FF_Q_7.LSR
Info: 3.36 ns logic, 5.90 ns routing
ERROR: Max frequency for clock 'clk': 108.05 MHz (FAIL at 120.00 MHz)
```

Resources of the wrapper after synthesis, and of the engine alone after:

| | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|
| wrapper, before (attempt 19) | 7,240 | 514 | 838 | 93 | 2,758 | 80 | 31 |
| wrapper, after (attempt 23) | 7,204 | 522 | 706 | 78 | 2,813 | 80 | 31 |
| engine alone, after | 7,190 | 522 | 807 | 81 | 2,554 | 80 | 31 |

nextpnr packs the wrapper into 9,238 TRELLIS_COMB (9,250 before), 2,813
TRELLIS_FF, 80 TRELLIS_RAMW and 31 DP16KD. The 55 extra flip-flops are the
gap timer's lagging tick counter (15) and the one-hot context registers of
the window term (40).

The 31 block RAMs are the window pointer RAM (32K x 12 bits, 24 DP16KD as
16K x 1) and the context RAM (256 x 241 bits, seven PDPW16KD at 36 bits). The
context RAM's read data is registered once more in fabric (241 flip-flops),
since Yosys does not use the DP16KD output register. The arrival queue (four
banks of 16 x 42 bits) and the pending queue (256 x 8 bits) are distributed
RAM. The 256 written flags and the 256 window-term flags are registers.

In `placement.png` red marks block RAM, yellow the R4 decision
(`reorder_step`), purple the R2 and R3 tests (`reorder_derive`), blue the two
queues, green the rest of the engine and grey the port registers of the
wrapper. That picture was from attempt 19 and has since been replaced.

## Second round

The worst paths before the round were the R4 decision into the record
(seeds 2 and 3) and, on seed 1, the window term: the R5 context was decoded
into 256 flag selects and ORed per class in the same cycle. In every case
the logic is 1.5 to 2.7 ns and the routing 6 to 8 ns, so the cells are few
and far apart. Each attempt below was run on seeds 1 to 3.

| attempt | change | LUT4 | FF | Fmax MHz, seed 1, 2, 3 | worst path |
|---|---|---|---|---|---|
| 19 | the version at the start | 7,240 | 2,758 | 110.78, 111.89, 105.80 | window term (1), R4 to the record (2, 3) |
| 20 | gap timer stamped from a tick counter 11 cycles behind, as the specification now sets it | 7,621 | 2,773 | 96.44, 96.63, 110.57 | R0, wrapper's event port through the queue bypass to the context RAM address |
| 21 | two more copies of the R5 record, one for the RAM write and one for R2 and the holding registers; window term from one-hot context registers | 7,334 | 3,777 | 101.69, 111.37, 99.22 | R4 to the R2 copy of the record |
| 22 | as 21, with the bitmap half of the R4 decision on its own copy of the R4 registers | 7,325 | 3,808 | 106.46, 105.82, 112.98 | R4 to the R2 copy of the record |
| 22, placer | as 22, `--placer-heap-timingweight 30 --placer-heap-critexp 4` | 7,325 | 3,808 | 110.36, 112.15, 110.82 | R4 to the R2 copy of the record |
| 23 | 20 with the one-hot window term of 21, no copies | 7,204 | 2,813 | 108.05, 106.63, 103.59 | R4 to the record |
| 23, placer | as 23, same placer settings | 7,204 | 2,813 | 108.97, 103.65, 113.66 | R4 to the record, R4 to the window term register |

- Attempt 20 also carried the record copies of attempt 21, but Yosys merged
  them with `r5_record` although they were marked `keep`, so it stands for
  the timer stamp alone. The copies of attempt 21 load under a different
  enable or reset, which keeps them apart.
- The four-bit select copies of the first round (`pick_r5`, `pick_h1`,
  `pick_h2`, `pick_held`, `forward_copy`) are merged in the same way: in the
  netlist of attempt 23 each is a single net, so the fan-out cut that the
  first round describes does not exist. They were left as they are.
- The 381 extra LUT4 of attempt 20 were not traced; attempt 23 has the same
  timer change and 36 fewer LUT4 than attempt 19.
- With the copies, the worst path moved to whichever copy fed the R2 tests,
  so the placement, not the number of loads, sets the routing.
- The split decision of attempt 22 took the 128 bitmap bits off the step's
  control signals, without a gain beyond the seed spread.
- The placer settings narrowed the spread on attempt 22 but not on attempt
  23, so the flow keeps the defaults.

Attempts 21 and 22 cost 1,000 flip-flops for no gain and are not kept.
Attempt 23 keeps the window term change, which removes the seed 1 path of
attempt 19, and the gap timer stamp, which the gap timeout bound needs. Only
attempt 23 was run through the unit bench and compared with the model.
Attempts 21 and 22 were placed and routed only, and attempt 21 passed two of
the ten random runs before it was set aside.

## First round

The first round took the engine from four pipeline stages to six.
Every event reads a context, applies the event rules and writes the context
back, and in the four-stage pipeline the next event of the same context could
be the very next one issued. One event's whole compute was then a loop of one
cycle, and the R1 tests sat behind the context RAM's 4.1 ns clock-to-output.
Ten attempts inside that timing (attempt 1 at 21 MHz, attempt 10 at 74 to
80 MHz) only moved the worst path between the R1 tests on the RAM word and
the R2 decision.

### Fix

The specification now has six stages: the RAM output is registered (R1), the
tests are made in R2 on the RAM word or a written-back record and in R3 on the
record of the event two ahead, the decision is made in R4 and the record is
written back in R5. Two events of one context are never issued in consecutive
cycles, so the loop through a context is two stages long (R3 and R4) and the
look-ahead of the old R2 is gone. Releases move from *a* + 4 to *a* + 6, and
the window term reaches XOFF in *a* + 7.

| attempt | change | LUT4 | FF | Fmax MHz, seed 1, 2, 3 | worst path |
|---|---|---|---|---|---|
| 10 | four stages, the version before | 6,247 | 2,144 | 79.99, 75.01, 74.40 | R1, RAM output to derived bits, 12 cells |
| 11 | six stages, issue rule, RAM output registered, look-ahead removed | 6,907 | 2,745 | 80.88, -, - | R0, issue to the written flag (256-way select) |
| 12, 13 | written flag read in R1, key test before the bank select, pending head in a register | - | - | about 87 to 93 | R0 issue to the RAM address, then R2 match compare to derived bits |
| 14 | R2 forwarding matches found a cycle early, in R1 | 6,555 | 2,749 | 91.68, 93.87, 96.67 | R0, arrival queue to the RAM address, 10 cells |
| 15 | same-context bit stored in the arrival queue, window term registered in R5 | 6,213 | 2,757 | 100.06, 102.75, 99.37 | R2, forwarding select to derived bits |
| 16 | each forwarding candidate tested on its own, rotated bitmap instead of adders | 6,962 | 2,757 | 101.18, 101.87, 100.96 | R4, decision to the record |
| 17 | next expected number and count chosen from precomputed values | 7,202 | 2,757 | 95.90, 102.65, 103.99 | R4, decision to the pending bit |
| 18 | pending rule from frontier signs formed beside the values | 7,268 | 2,757 | 101.26, 100.31, 92.00 | R0, arrival queue to the RAM address and the pending queue's write enable |
| 19 | arrival queue's same bit registered a cycle ahead | 7,283 | 2,758 | 103.30, 95.35, 99.64 | R4, decision to the record |

LUT4 and FF are those of the wrapper after synthesis. Attempts 12 and 13 were
run but their logs were overwritten by the next run, so only the worst path
and a range are kept.

- The issue rule is tested without reading a context from the queue RAMs in
  the issue cycle. The arrival queue stores with each entry whether its
  context equals that of the entry before it, which decides when the entry
  ahead was issued in the last cycle. Otherwise the head was already passed
  over for that context and cannot match. The pending queue keeps its oldest
  entry in a register.
- The `written` flag is read in R1 from the registered context. It then also
  sees the write-back on the edge of the RAM read, but that event is five
  ahead and R2 takes its record instead.
- The R2 forwarding selects are found in R1 from the stages one behind, and
  each of the four candidate records (RAM word, R5 and two holding registers)
  is tested on its own.
- The window term is registered from the flags after R5 instead of from the
  R4 result, so the decision ends at a local register. This adds one cycle to
  the window term's pause path (293 ns of 500 ns).

## Left after the second round

The paths left are in the R4 decision: from the event's arrival, floor and
timer bits through the start, move and advance decisions to the record (state
bits, pending bit, frontiers), with 8 to 16 cells but 6 to 8 ns of routing.
The seeds spread by about 8 MHz, and attempts 16 to 23 differ by less than
that. More copies of the record's register and a split of the decision did
not shorten the routing, so retiming inside the present pipeline appears to
be used up. Closing 120 MHz would need the record narrowed, for example the
bitmap (128 of the 241 bits) kept in its own RAM with only the entries near
`expected` in the record, so that the context RAM, its forwarding and the
R2 tests shrink together. The R0 path from the event port through the
queue bypass to the context RAM address is the next behind (96 MHz on two
seeds of attempt 20).

## Not checked in the second round

- The second round ran the commands of `make reorder-ooc` from a build
  folder of its own for each attempt, with `summarize.py` run on attempt 23
  (it fails, 103.59 to 108.05 MHz against 120). `placement.png` was not
  drawn again, and the line lists of `critical_path.py` are empty for the
  second round because each attempt synthesized a copy of the RTL.
- The seed spread (up to 14 MHz within one attempt) is larger than any
  change measured, so the ranking of attempts 19 to 23 is not significant.
- The run is out of context. Paths to the admission unit, the class queues and
  the register block are timed only through the wrapper's registers.
- Hold was not checked. The nextpnr-ecp5 logs of this run give no hold
  figures.
- The release pointer, the hole test and the span report are formed in R5
  from registers and the window RAM output without a register of their own.
  In the device they feed the class queues' append register and the register
  block, and they are timed here only into the wrapper's output registers.
