# Admission unit, out-of-context timing

The admission unit is placed and routed alone with `make admit-ooc`: synthesis of `rtl/core/admit.v`, `admit_config.v`, `admit_class.v`, `admit_targets.v`, `admit_free_list.v`, and since the fairness caps `admit_cap.v` and `admit_source_use*.v`, inside `tb/admit/admit_ooc.v`, then nextpnr-ecp5 with `--85k --package CABGA554 --speed 8 --out-of-context --freq 145` (120 before the decision block) on seeds 1 to 3 side by side. `runs/admit-ooc/summarize.py` reads the reports and `runs/admit-ooc/worst_path.py` counts the levels of the worst path.

## Fairness caps

**With the per-source fairness caps the unit takes 9,033 LUT4, 3,076 CCU2C and 5,910
flip-flops against 7,879, 2,930 and 5,318 before them (d99c03f): 14.6 %, 5.0 % and
11.1 % more, where the requirements allow a tenth. It routes at 93.00, 95.63 and 94.72
MHz on seeds 1 to 3 against 96.71, 97.28 and 103.11.**

The caps add the source counts (`admit_source_use`: three block RAMs with the
admission count, the departure count and its copy for the reads, a live count for each
plane, the valid rows in distributed RAM), the count limit (`admit_cap`) and a cap bit
for each outcome of the last decision in the decision block. The count of a plane's
cell must be exact at the decision, which is what costs the flip-flops: each plane
keeps its index, its admission and departure counts and the forwarding of writes still
in flight. From the synthesis of each module alone (`synth_ecp5 -nowidelut`):

| step | `admit_cap` LUT4 | whole unit LUT4 / CCU2C / FF | seeds 1 to 3, MHz |
|---|---|---|---|
| before the caps (d99c03f) | - | 7,879 / 2,930 / 5,318 | 96.71, 97.28, 103.11 |
| a count limit pipeline for every plane (d37d674, with a 256-bit valid array) | 1,384 | 10,664 / 3,165 / 6,179 | 94.89, 88.32, 85.35 |
| one pipeline taking the planes in turn (dd54074) | 449 | 9,451 / 3,078 / 6,130 | 98.60, 97.72, 95.87 |
| valid rows in distributed RAM instead of 256 flip-flops and their select | 449 | 9,033 / 3,076 / 5,910 | 93.00, 95.63, 94.72 |

The last step was measured on 6de4f8c, whose admission RTL the caps landed with; later commits changed only how a core reset loads the class state. The one pipeline reads the share five
to eight cycles back, which the specification and the model state exactly. The source
count unit alone reaches 167.5 to 174.2 MHz at 145 (`runs/sourceuse-ooc`).

The worst path of each seed is not in the cap logic: the first stage of the hold sums
(`hold_count` into `pool_over`, 10.75 and 10.46 ns, 7 LUT levels and a carry chain, 78 %
routing) on seeds 1 and 2, and the targets' bank select on seed 3 (10.56 ns). The caps
add routing around them.

What was not done: the flip-flops of the live counts could be shared with the
boundary registers, and the departure count copy could be dropped by reading the
departure count on a free cycle, but neither was tried.

## The decision block

**Alone the unit reaches 96.7 to 103.1 MHz against 145 (bc0f909), from 85.8 to 92.5 on
2ca562d, with 7,879 LUT4, 2,930 CCU2C and 5,318 flip-flops against 9,716, 2,608 and
6,878. The target is missed, and the worst paths have left the decision loop.**

The arrival decided in cycle t + 1 is now picked in cycle t, from the registered arrival
valid bits, the pointer and the plane in flight, so the pick no longer waits for the
decision of cycle t. At the pick the decision block registers the picked class's sign
bits for each outcome of decision t, with the next departure applied. Decision t + 1 is
then a select of those bits by the registered outcome of decision t, the region
priority and the target bit, three LUT levels. Each class registers its values with
the next departure applied and takes the decision as the last select, so the seven
registered candidates of each value and the copies of the last decision are gone. The
specification, the model, the model tests and the unit bench comparison changed with
each step; the unit bench matched the model on all ten seeds at every commit below.

All runs are at 145 MHz (`make admit-ooc ADMIT_FREQ=145`), HeAP, seeds 1 to 3 side by
side, beside device runs on the same machine.

| step | commit | LUT4 | CCU2C | FF | seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| one decision a cycle, the pick inside the cycle (at 120 MHz) | 2ca562d | 9,716 | 2,608 | 6,878 | 85.82 / 87.69 / 92.50 |
| pick a cycle ahead, sign bits registered in a decision block | 32962d7 | 9,259 | 2,608 | 6,788 | 89.82 / 87.14 / 83.72 |
| class values updated within the cycle, rise-check fits registered, event pointer from the kept heads | 8db6085 | 7,185 | 2,608 | 4,956 | 89.52 / 85.24 / 88.06 |
| next departure selects before the decision in each class | aeab79f | 7,077 | 2,608 | 4,956 | 88.60 / 80.10 / 91.93 |
| next departure applied to the sign bits in the decision block | 46268aa | 7,082 | 2,608 | 4,956 | 91.01 / 86.23 / 91.22 |
| departure applied a cycle after the queues make it, hold two cycles after its request | 84f87a1 | 7,001 | 2,608 | 4,958 | 95.37 / 94.84 / 99.93 |
| XOFF formed for every outcome ahead of the decision, rising class one-hot | 5274422 | 7,114 | 2,608 | 4,958 | 94.66 / 98.63 / 89.73 |
| each plane selects its class's bits, the pick chooses among four | 1085859 | 7,351 | 2,608 | 4,970 | 96.87 / 103.00 / 98.42 |
| the picked plane's target read in the decision cycle (reverted) | 77cdbed | | | | 85.08 / 94.04 / 95.33 |
| own copy of the queues' departure registers, target registered again | b47f557 | 7,355 | 2,608 | 4,975 | 101.75 / 93.04 / 102.13 |
| target refill's scan read as one OR | 23a5b86 | | | | 96.90 / 91.57 / 93.62 |
| next departure's flags registered a cycle ahead | 4cd79bb | | | | 100.29 / 98.21 / 103.92 |
| moved counters of a rise formed for every class in hold cycle 4 | bc0f909 | 7,879 | 2,930 | 5,318 | 96.71 / 97.28 / 103.11 |

### What the steps found

- Until 46268aa the worst paths ran from the next departure, whose region and class
  come from the class queues' scheduler in the same cycle, into every class's value
  registers or into the sign bits: 8 to 10 LUT levels with 8 to 9 ns of routing. Only
  applying the departure a cycle later, from the queues' registers, took it off; the
  hold had to start a cycle after its request so that the last departure before it
  still lands in hold cycle 1.
- On 1085859 the worst paths are the target refill into the picked plane's target bit
  (10.32 ns, ten wide-mux stages and the scan's carry), the committed sum of the rise
  check through the one-hot rising class in hold cycle 4 (9.71 ns) and the registered
  departure into the sign bits (10.16 ns, 10 LUT levels). Reading the target bit in the
  decision cycle instead moved the worst path into the decision loop (11.75 ns to a
  class margin) and was reverted.
- The hold cycle 4 path remained in every run from 84f87a1 to 4cd79bb. bc0f909 forms
  the moved counters of a rise for every class in hold cycle 4 and picks the rise in
  hold cycle 5 from registered fits, at about 500 LUT4, 320 CCU2C and 350 flip-flops.
  Its worst paths are the first stage of the hold's sums (`hold_count` into
  `pool_over`, 10.34 ns, 7 levels and a carry chain) and the target refill's scan into
  the target banks (9.70 to 10.28 ns, seven wide-mux stages and the scan's carry).
- Blank counts were not kept: the statistics file of those runs was overwritten by the
  next one before it was read.
- A run on 0a676b8 is left out: its synthesis inferred a register for a loop index
  shared by two blocks (fixed in 4cd79bb), so its figures do not describe the RTL.

### What failed or was not checked

- 145 MHz is missed on every seed of every step. Review finding R19 asks for 145 MHz alone or a
  floorplan region that keeps the worst paths compact in the device; the device record
  `runs/full-device-15` gives the second.
- The runs shared the machine with device runs and other jobs; placement spread
  between seeds (80.1 to 103.0 MHz) is as large as most single steps.
- The worst path's level count comes from `worst_path.py` on one path per seed; no
  other endpoints were listed.

## The decision registered in the classes

**Alone the unit stays where it was, while in the device `core` gains 6 to 10 MHz.**
Since 9ef1a1b each class keeps every value for each pair of the last decision and this
cycle's departure, as the seven sums of the margin and three of every other value, and
registers the decision itself. Both select a register early, so the late decision
reaches only the decision registers of a class, where before it selected 60 register
inputs. Later commits took further paths off the decision: the take into the crossing
FIFOs (in `fic_core`, outside this unit), the event pointer, the bank select of the
write address and the sums of a write in hold cycle 2. The unit bench was equal to the
model on all ten seeds on 9ef1a1b and cdfb507, the hold cycle 1 sums, and on four of them
for the steps between; the suite runs all ten.

| version | LUT4 | CCU2C | FF | HeAP, seeds 1 / 2 / 3 (MHz) | static, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| values kept for each departure (fe8a31d) | 9,361 | 2,603 | 5,720 | 84.82 / 83.18 / 87.37 | |
| values for each pair of decision and departure (9ef1a1b) | 10,749 | 2,608 | 6,856 | 88.30 / 85.49 / 87.69 | |
| each bank takes its own head (1c142a7) | | | | | 86.89 / 82.69 / 76.46 |
| the same, decision loop flip-flops in a region | | | | no legal placement | 84.57 / 82.22 / 76.93 |
| event pointer registered before the decision (21c57c2) | 9,847 | 2,608 | 6,856 | 87.27 / 83.31 / 91.34 | 89.57 / 84.84 / 87.60 |
| write sums in hold cycle 1, decision copies kept apart (2ca562d) | 9,716 | 2,608 | 6,878 | 85.82 / 87.69 / 92.50 | |

The static runs of 1c142a7 and 21c57c2 used `ADMIT_PLACER=static`. Those of 1c142a7 and
the region were uncommitted steps, run once on seeds 1 to 3 beside other jobs.

### What the steps found

- Alone the worst paths are 74 to 86 % routing with 2.2 to 2.9 ns of logic, from the
  decision registers or the registered departure through the sign select of a class
  and the pick into XOFF or a free-list pop, and from the registered write or the
  committed sum through the hold start into `departure_block`. On 2ca562d the three
  are the registered departure into a pop (11.65 ns), the committed sum into the rise
  values (11.40 ns) and the committed sum into `departure_block` (10.81 ns). Fewer LUT levels do not shorten them, because the hops between
  the eight classes stay 2 to 4 ns.
- A region for the 184 flip-flops of the decision loop (sign bits, last decisions,
  XOFF, pick, departure registers) could not be placed by HeAP, neither at 12 by 12 nor
  at 24 by 24 tiles: each sign bit is packed with the last slice of its carry chain, so
  the region drags all 104 chains of the classes with it. With the static placer it
  placed and gained nothing. The region script was not committed.
- The copies of the last decision that 21c57c2 meant for the sign select were merged
  by synthesis. A keep on the registers kept the names only, so 2ca562d puts the keep on
  each block.

### What failed or was not checked

- 120 MHz is missed on every seed.
- The per-source caps were not built, as in the section below.


## One decision a cycle

**The unit decides one arrival a cycle and is a quarter faster, and still misses
120 MHz.** The specification now decides only the first arrival from the rotating
pointer in each cycle, against the exact margin (review finding R17). Every class
keeps its reserve room, pool margin, headroom room and headroom use, each less one, in
a register for every outcome of the last decision (`admit_class`), so a decision reads
sign bits and only selects. The sums for the next cycle are formed from the selected
value in parallel and chosen first by the next departure and last by the decision.
At commit 6a45793 the unit synthesizes to 9,409 LUT4, 2,606 CCU2C and 5,703 flip-flops
and routes at 84.2 to 90.1 MHz. It is equal to the model on ten unit bench seeds.

| version | LUT4 | CCU2C | FF | seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| charged test, four decisions a cycle (7db155e) | 13,208 | 2,567 | 5,321 | 72.03 / 69.12 / 71.05 |
| one decision a cycle, class values updated behind the decision | 7,556 | 2,472 | 4,330 | 74.86 / 71.77 / 68.51 |
| class values registered for every outcome, next departure selected after the sums | 9,517 | 2,604 | 5,123 | 85.44 / 88.42 / 89.06 |
| hold values registered, next departure decoded in each class (e23d185) | 9,605 | 2,600 | 5,691 | 87.47 / 84.91 / 90.61 |
| rise check spaced after a hold (8af65ad) | 9,411 | 2,608 | 5,695 | 88.53 / 88.58 / 85.40 |
| a reset register for each class (6a45793) | 9,409 | 2,606 | 5,703 | 84.22 / 90.12 / 89.47 |
| values kept for each departure of the cycle, the departure registered beside the classes (fe8a31d) | 9,361 | 2,603 | 5,720 | 84.82 / 83.18 / 87.37 |

The first three rows are uncommitted steps, each run once on seeds 1 to 3 side by side.
The estimate of the architecture plan was about 9,000 LUTs for the unit (review finding
R15).

The last row takes the class queues' signals off the sums: each class keeps its values
for every departure the cycle can bring, selected by a departure registered beside the
classes a cycle ahead. Alone it changes nothing beyond the spread between seeds; its
worst paths run from the committed sum through the rise check into the hold start, and
from the arrival strobes into XOFF. It was made for the device, where the next
departure crossed 30 to 60 columns into the classes (`runs/full-device-12`).

### What the steps found

- Four decisions a cycle needed compare bits for every pattern of earlier decisions. One
  decision needs only the sign bits of the decided class, so the unit lost 5,600 LUT4.
- Updating the 20-bit margins behind the decision put the late decision on 60 select
  inputs a class and two carry chains behind it (68.5 to 74.9 MHz). Registering the value
  for each outcome moves the carry chains in front of the decision, which then drives
  only the five sign bits a class and XOFF.
- The next departure's class selected a constant in front of the adders. Forming every
  sum and selecting after them took a carry chain off that path.
- The values of a hold were formed and loaded in the same cycle, which put the pool size
  through two carry chains into the class registers. They are now registered in hold
  cycle 6 and loaded at the end of hold cycle 7.
- The spread of the unit is what is left. Routing is 75 to 82 % of the worst paths, with
  hops of 1 to 2 ns across about 60 columns.

### Worst paths

```
seed 1: from departure_class_q to unit.classes[1].state.pool_open
        11.87 ns: 2.22 ns logic, 9.65 ns routing; 8 LUT levels, 2 wide-mux stages, 0 carry chains
seed 2: from unit.targets.free_list[3].list.memory.0.0 to unit.targets.bank_address
        11.10 ns: 5.72 ns logic, 5.38 ns routing; 7 LUT levels, 1 wide-mux stages, 0 carry chains
seed 3: from unit.configuration.committed to unit.departure_block
        11.18 ns: 2.78 ns logic, 8.40 ns routing; 7 LUT levels, 1 wide-mux stages, 1 carry chains
```

Seed 1 runs from this cycle's departure through the region of the next one into a class's
pool sign bit. Seed 2 runs from a free list's block RAM through the target pointers into
the registered bank address, a path of the targets unchanged since the release, which the
slower loop hid. Seed 3 runs from the committed sum through the rise check into the hold
start.

![placement of 6a45793, seed 1](placement.png)

The picture shows 6a45793 on seed 1, drawn by `plot_placement.py`: 16,091 logic cells and
5,703 flip-flops.

### What failed or was not checked

- 120 MHz is missed on every seed. In the device `core` routes at 57.4 to 64.7 MHz
  (`runs/full-device-11`, e23d185).
- The per-source caps were not built. With one decision a cycle a per-source margin is
  one more sign bit of the decided arrival, read a cycle ahead for the first two planes
  from the pointer, since a take removes at most one plane; by that argument it is two
  RAM reads and a forwarding compare, well inside a tenth of the unit, but it was not
  synthesized.
- The static placer was not run on these versions.


## Charged pool test

**The unit is half the size and a third faster, and still misses 120 MHz.** The
specification now charges every arrival past its reserve test the largest cost of one
pool admission, `2^|a| + 1`, against the margin of each class two cycles before
(review finding R16), where the exact test needed compare bits for every pattern of
earlier admissions. The final version of this round, commit 7db155e, synthesizes to
13,208 LUT4, 2,567 CCU2C and 5,321 flip-flops, and routes at 69.1 to 72.0 MHz with the
default placer and 65.3 to 69.2 MHz with `--placer static`. The unit bench matches the
model on all four seeds.

| version | LUT4 | CCU2C | FF | static, seeds 1 / 2 / 3 (MHz) | HeAP, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| exact test, registered pops (4c0a0f8) | 22,713 | 2,937 | 6,943 | 52.22 / 50.46 / 52.84 | 52.86 / 51.95 / 48.68 |
| charged, margin one cycle back, XOFF charged | 10,634 | 1,955 | 4,528 | 62.70 / 60.42 / 63.14 | |
| charged, two cycles back from registered compares, XOFF charged | 11,256 | 2,283 | 4,995 | 67.44 / 65.95 / 67.25 | |
| XOFF on exact rows from the margin, shifts shared by synthesis | 11,576 | 2,075 | 4,923 | 52.25 / 51.79 / 47.58 | |
| row shifts registered | 12,521 | 2,363 | 5,043 | 57.87 / 60.46 / 55.61 | |
| earlier candidates counted, hold per slot (e6a8656) | 12,601 | 2,363 | 5,044 | 56.29 / 64.65 / 62.29 | |
| XOFF rows as one sum from the held margin, rise check as an OR | 12,361 | 2,532 | 5,044 | 62.06 / 64.41 / 60.26 | 63.79 / 62.92 / 61.40 |
| charges without multipliers, headroom bits without an adder | 12,700 | 2,613 | 5,260 | 63.18 / 60.49 / 62.10 | |
| a registered multiple for every row | 17,196 | 2,571 | 5,409 | 67.70 / 68.06 / 64.72 | 66.11 / 67.15 / 64.85 |
| one registered multiple per class, four-input rows (7db155e) | 13,208 | 2,567 | 5,321 | 65.30 / 69.15 / 68.16 | 72.03 / 69.12 / 71.05 |

Of the charged versions, e6a8656 and 7db155e were committed; the others are
uncommitted steps between them, each run once on seeds 1 to 3 side by side.

The last row takes the class queues' signals off the sums: each class keeps its values
for every departure the cycle can bring, selected by a departure registered beside the
classes a cycle ahead. Alone it changes nothing beyond the spread between seeds; its
worst paths run from the committed sum through the rise check into the hold start, and
from the arrival strobes into XOFF. It was made for the device, where the next
departure crossed 30 to 60 columns into the classes (`runs/full-device-12`).

### What the steps found

- With XOFF also read from the charged test the unit reached 67.4 MHz, but the review
  of the text showed XOFF pulsing on other classes' admissions (R16), so XOFF reads the
  exact margin after the cycle, from five rows per class, which costs about 5 MHz.
- Yosys's `share` pass merged the row shifts `r << shift` of all eight classes into
  shared shifters whose operands were muxed by the late admission counts, which put a
  barrel shifter and a carry chain behind the decisions (47.6 to 52.3 MHz). The log
  shows it as `make_supercell ($sshl)` with activation patterns on `admit.v` line 519.
  Registered shift amounts leave `share` nothing to merge.
- `j * ((1 << shift) + 1)` for the twelve charges was mapped onto 56 MULT18X18D, which
  pulled the margins towards the DSP rows and broke the hold check of the device run
  (`runs/full-device-8`). Shifts and adds replace them.
- A 6:1 mux of registered multiples in front of every row bought 3 MHz for 4,500 LUT4;
  one multiple per class, in a sum of four inputs per row, kept the speed at the old
  size.

### Worst paths

```
from unit.targets.target_bank[1]_TRELLIS_FF_Q_2
to   unit.reserve_table[3]_TRELLIS_FF_Q_13
13.88 ns: 3.19 ns logic, 10.70 ns routing; 7 LUT levels, 8 wide-mux stages, 0 carry chains
from arrival_valid_q_TRELLIS_FF_Q_1
to   unit.xoff_TRELLIS_FF_Q
14.47 ns: 3.51 ns logic, 10.96 ns routing; 9 LUT levels, 8 wide-mux stages, 0 carry chains
from arrival_valid_q_TRELLIS_FF_Q_2
to   unit.xoff_TRELLIS_FF_Q
14.07 ns: 4.01 ns logic, 10.07 ns routing; 6 LUT levels, 13 wide-mux stages, 0 carry chains
```

Seeds 2 and 3 (HeAP) end at XOFF: the arrival pattern through the slot tables, the
pool and headroom decisions and the late select of the exact pause rows by the cycle's
counts. Seed 1 runs from the targets through the free-list counts into the next
cycle's reserve tables. Routing is 72 to 77 % of every path, with hops of 0.5 to 1.5 ns
across a unit of 20,000 logic cells. The rise check into the hold start and the
decisions into the targets and the counter steps follow within 1 ns.

![placement of 7db155e, HeAP, seed 1](placement.png)

The picture shows 7db155e placed with the default placer on seed 1 (72.03 MHz), drawn
by `plot_placement.py`: logic in light green, flip-flops in dark green, the free-list
block RAMs in blue. The unit fills 19,996 logic cells and 5,321 flip-flops over about
80 by 48 tiles.

### What failed or was not checked

- 120 MHz is missed on every seed; in the device (`runs/full-device-8`, e6a8656)
  `core` routed at 47.5 to 54.9 MHz against 90.
- The per-source dimension was not redone for this structure. A per-source charge would
  add one registered compare row per slot and one more count of earlier arrivals of the
  same source, about 600 LUT4 by the same reasoning as the grid's estimate below, and
  was not built.
- The static placer and the default one were both run only on the last version.

## Three attempts on the planned structure

The registered compare grid was the structure of the architecture plan, and two further attempts followed it: registered bank pops with a smaller configuration block (landed), and thermometer margins with per-pattern slot bits (below, not landed). All three route at 48.7 to 54.0 MHz alone against 120 MHz, and all three are 22,700 to 24,000 LUT4 against an estimate of about 9,000. In each, about 15 to 16 ns of a 19 to 20 ns worst path is routing, because a unit of this size spreads over a third of the device, and the loop through the four decisions and the state they update is 12 or more LUT and wide-mux levels where the plan allowed seven. The target stays missed with the best figure of 54.03 MHz (registered pops, seed 3, before the last free-list change) and 53.40 MHz for a committed version (registered grid, seed 3). Until e6a8656 the committed unit was the registered-pop version, at 48.68 to 52.86 MHz.

The cause is the unit's task as specified: four dependent decisions a cycle, each against the exact pool margin of any of eight classes after the admissions before it in the same cycle, with the state for the next cycle formed for every outcome. Every version has to carry, per slot and class, the bits for all patterns of earlier admissions, and that is where the area goes. A hierarchical synthesis of the registered-pop unit (`synth_ecp5 -noflatten`, by hand) gives the split: 10,382 LUT4 in the slots, decisions, class selection and pause, 8 x 1,404 LUT4 in the margins, 4,064 LUT4 and 951 CCU2C in the configuration block, 605 LUT4 in the targets and 6 x 75 in the free lists (26,733 LUT4 before flattening, 22,713 after). A structure that is much smaller needs a change of the specification that shrinks the state each decision reads. Pool tests of the four slots made independent of each other's outcomes would only shorten the chain inside the cycle by about three levels and keep the per-class grid. A small registered count per class of the pool admissions left before its limit, with the other admissions of a cycle charged at their worst, would replace the grid, at the cost of a pool test that is conservative by a few cells near the limit. Decisions spread over two cycles, within the arrival spacing the specification already states, are the other way. The charged pool test above is the first of these, with the charge taken from every arrival past its reserve test.

The picture of the exact-test unit is in this record's history at commit b435ce4: 30,045 logic cells over most of the die.

## Thermometer margins (not landed)

**The unit is neither smaller nor faster, so it was not landed.** The margins were held as thermometer codes and every slot registered only the pool bits it can read, and the unit was equal to the model cycle by cycle. It synthesized to 23,779 LUT4 against 22,713 before and routed at 49.2 to 53.0 MHz against 120 MHz, about what the compare grid reached. The figures come from an uncommitted working tree on 4c0a0f8; its diff is kept outside the repository.

### Structure

A class margin is split by its large step, m = q x 2^|a| + r with 0 <= r < 2^|a|. A pool test "m less B large and S small steps is above zero" is then q > K, or q = K and r > S mod 2^|a|, with K = B + floor(S / 2^|a|). So it needs only the bits q > j for j = -2 to 14 and r > i for i = 0 to 7 (`admit_pool_test`, one small function per (B, S)).

`admit_margin` keeps per class, for m and for m - T:

| register | contents |
|---|---|
| `thermometer` | q > j, j -2..14 (-2..8 for m - T), exact at the start of every cycle |
| `rest` | r, 7 bits |
| `quotient_held`, `large_held`, `carry_held` | q of the last cycle and its drop, so the exact q is formed a cycle behind with a 20-bit adder |

At the end of a cycle the pattern of pool admissions gives one-hot counts of large and small steps. The small count picks the new r and the carry c = floor((r - S) / 2^|a|), which has a closed form for each shift, and the window is shifted by c and then by the large count. The bits that enter the window from either end come from the exact q. After a load in hold cycle 6 the window is formed whole from the exact q in hold cycle 7, which has no admission and no departure. The testbench of that tree asserted that no departure is registered in a hold cycle; the committed bench does not, since the committed unit does not rely on it.

Every slot registers 1, 2, 4 or 8 pool bits, one for each pattern of pool admissions in the slots before it. They are formed at the end of the cycle before, from the margin of the slot's class (selected by the class on the port a cycle ahead), for each of the 16 patterns of the current cycle, and picked by the pattern. The decisions read them with no class multiplexer and no carry chain. XOFF is formed the same way, once per pattern, from 15 pool tests of m and 15 of m - T per class. Targets, free lists, the configuration block and the hold are unchanged.

### Results

From `make admit-ooc` on that working tree. The static placer ran on the same netlist with `make admit-ooc ADMIT_PLACER=static`, which is committed.

| version | LUT4 | CCU2C | TRELLIS_FF | PFUMX | L6MUX21 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|
| registered pops (6bdb8f0) | 22,713 | 2,937 | | | | 52.86 MHz | 51.95 MHz | 48.68 MHz |
| thermometer margins | 23,779 | 1,786 | 4,579 | 4,911 | 1,609 | 50.57 MHz | 50.10 MHz | 49.19 MHz |
| thermometer margins, static placer | same netlist | | | | | 52.97 MHz | 50.40 MHz | 52.45 MHz |

```
seed 1:   50.57 MHz against 120 MHz, MISSED (nextpnr exit 1)
seed 2:   50.10 MHz against 120 MHz, MISSED (nextpnr exit 1)
seed 3:   49.19 MHz against 120 MHz, MISSED (nextpnr exit 1)
```

nextpnr packs the unit into 28,553 TRELLIS_COMB, 34 % of the device. Synthesized alone, one `admit_margin` is 618 LUT4 and 28 CCU2C for m and 591 LUT4 for m - T, so the sixteen of them are about 9,700 LUT4, against the 8 x 1,394 of the grid version. A first form of the module, which built the drop and the next r for every one of the 16 patterns, was 1,928 LUT4 alone and 41,004 LUT4 in the unit; it was not routed.

### Worst paths

From `worst_path.py`:

| run | from | to | LUT levels | wide-mux stages | delay |
|---|---|---|---|---|---|
| seed 1 | `headroom_two` | class 4 margin thermometer | 10 | 8 | 19.77 ns (3.63 logic, 16.15 routing) |
| seed 2 | `first_plane` | slot 2 pool bits | 8 | 6 | 19.96 ns (2.99 logic, 16.97 routing) |
| seed 3 | next departure class | class 4 margin thermometer | 6 | 12 | 20.33 ns (3.91 logic, 16.42 routing) |
| static 1 | hold count | XOFF | 14 | 2 | 18.88 ns (3.30 logic, 15.58 routing) |
| static 2 | arrival valid | class 6 margin thermometer | 7 | 13 | 19.84 ns (4.05 logic, 15.79 routing) |
| static 3 | applied alpha of class 4 | slot 2 pool bits | 8 | 7 | 19.07 ns (3.27 logic, 15.79 routing) |

- The margin paths are the decision loop: the departure region, the four pool decisions, the step codes, the carry and the two window shifts. The late part after the decisions is four to six levels, so the loop is about twelve levels, not seven.
- The slot paths run from the slot's plane and class through the class selection of the margin bits and the pool tests into the per-pattern candidates. They do not pass the decisions.
- Routing is still about 16 ns of every path. The unit is as large as before, so it is as spread out.

### What failed or was not checked

- 120 MHz is met on no seed with either placer. The best figure is 52.97 MHz (static placer, seed 1).
- The unit is not several times smaller. Most of the area is now in the sixteen margin modules (about 600 LUT4 each, against an estimate of about 250) and in the 1,344 instances of `admit_pool_test` in the slots and the pause. Where the rest of each margin module goes was not traced.
- Seeds 1 and 2 of `make admit-test` rarely decide at a pool limit, and seed 1 admits nothing to the pool. The committed `make admit-test` now runs a third seed with few departures and writes, so admissions take the pools to their limits.
- Planted faults in a copy of `admit_margin.v`. An off-by-one in the window shift, run with `make admit-test` (`ADMIT_RTL` pointing at the copy), fails on seed 1: at cycle 2600 the model sends an arrival of class 7 to headroom and the RTL to the pool, and the model comparison stops at 201 mismatches. The same fault passes seeds 2 and 3. An off-by-one in the carry test r < S passes seeds 1 to 3 (the testbench run by hand with the arguments of `make admit-test`). An off-by-one in the exact edge bits of the window, planted in the first form of the module, passed seeds 1 and 2. So the benches do not cover pool limits under every pool factor, and the carry and the window edges were not checked by them. This gap applies to the committed unit too (README known issue 27).
- The critical paths behind the worst one of each seed were not listed.

## Registered bank pops and a smaller configuration block

The decisions of a cycle ran on into the free lists (seeds 2 and 3 of the grid run below). The lists now take the pops of a cycle from the bank write register and apply them at the next edge, and until then show their state after the pop: the entry behind the head, read ahead from the RAM, the count less one, and a nonzero flag from registered at-least-one and at-least-two flags. A pointer freed just behind a single head is kept in a register, because the RAM cannot return an entry written at the same edge. The handover, the scan and the target pointers see exactly what they saw before, which `make admit-targets-compare` checks against the former targets unit over 200,000 random cycles a seed with the lists kept near empty (seed 1: 92,545 pops, 21,222 of them emptying a list, 20,409 pushes into an empty list, 11,992 behind a single head). A planted fault in a list fails it with 1,448 mismatches. The configuration block now forms its compares as differences and shares the moves of a rise, 4,121 LUT4 and 951 CCU2C alone against 4,815 and 1,653.

| version | LUT4 | CCU2C | TRELLIS_FF | PFUMX | L6MUX21 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|
| registered compare grid | 23,954 | 3,581 | 7,469 | 3,554 | 773 | 52.65 MHz | 52.95 MHz | 53.40 MHz |
| bank pops registered, smaller configuration | 23,220 | 2,907 | 6,931 | 3,415 | 725 | 51.40 MHz | 50.16 MHz | 54.03 MHz |

```
ERROR: Max frequency for clock 'clk': 51.40 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 50.16 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 54.03 MHz (FAIL at 120.00 MHz)
```

No worst path ends in a free list now. The worst paths are the grid paths of `admit.v` and `admit_margin.v`:

| seed | from | to | LUT levels | wide-mux stages | carry chains | delay |
|---|---|---|---|---|---|---|
| 1 | applied alpha of class 2 | slot 3 grid register | 13 | 5 | 1 | 19.46 ns |
| 2 | `own_large` of class 1 | slot 2 grid register | 11 | 3 | 1 | 19.93 ns |
| 3 | `count_own[3]` | class 2 margin `small_code` | 8 | 7 | 0 | 18.51 ns |

About 15 ns of each is routing, as before, so the size and spread of the grid still set the clock.

### Placer and wide-LUT settings, same netlist

The registered-pop version (4c0a0f8 RTL) was placed again with the full-device flow's `--placer static`, and synthesized with `-nowidelut` as well, to see whether the placer or the wide-mux stages set the clock. Neither does:

| synthesis | placer | LUT4 | PFUMX | L6MUX21 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| default | HeAP (make admit-ooc) | 22,713 | 3,159 | 570 | 52.86 MHz | 51.95 MHz | 48.68 MHz |
| default | static | 22,713 | 3,159 | 570 | 52.22 MHz | 50.46 MHz | 52.84 MHz |
| `-nowidelut` | static | 20,997 | 0 | 0 | 42.04 MHz | 45.76 MHz | 41.72 MHz |

Without the wide muxes the class and pattern selections take more LUT levels, and the unit is slower by a fifth. These runs were made by hand outside `make admit-ooc` from a working copy of ddbb139, whose admission RTL is that of 4c0a0f8.

### What failed or was not checked

- 120 MHz is met on no seed; the best figure stays 53.40 MHz on the grid run.
- The routed figures are from the version before the last free-list change, the two registered count flags. The final version (6bdb8f0) was routed afterwards: 22,713 LUT4 and 2,937 CCU2C, 52.86, 51.95 and 48.68 MHz on seeds 1 to 3. Its worst paths were not read.
- Only the worst path of each seed was read, so paths behind it into the lists were not listed.
- A rise of `G` while the class holds pool or headroom use is rare in the benches; a planted fault that inverts the headroom move of such a rise was not caught by the side-by-side check of the old and new configuration blocks, which is not kept in the repository.

## Registered compare grid

**The target is not met.** The rebuilt unit routes at 52.65 to 53.40 MHz against 120 MHz, five times the 10.4 MHz of the unit it replaces, and it is 2.7 times the LUT estimate.

### Structure

We rebuilt the unit so that the four decisions of a cycle read only registered bits. The decision loop is:

- Every slot has registered tables indexed by the four arrival valid bits: the reserve outcome, and whether the arrival has a target and no reserve room. They are formed in the cycle before from the registered reserve room, because the reserve decisions of a cycle do not depend on each other's pool outcomes.
- Every slot has a registered pool compare grid of its class, taken from the margin at the start of the last cycle, and the last cycle's pool counts of all classes and of its class are registered as codes. The pool bit of slot k for each pattern of pool admissions in the slots before it is a choice in that grid by these codes, so no carry chain and no class multiplexer lies between the registers and the decisions.
- The four pool decisions follow in slot order, each a choice among its pool bits by the earlier ones.
- The cycle's counts are formed with logic only (no adder) and registered. Reserve room, headroom room and the counters take the counts a cycle later.

Each class keeps its exact pool margin m (F x 2^a - p, or F - p x 2^-a) and m - T in the margin module. The module registers the last cycle's rows m - r x C_large for r = -1..4 and the last cycle's step counts, so the margin of a cycle is a choice of a registered row, and the small steps enter an offset table in front of the row subtractors. From rows -1..8 it forms the grid m - u x C_all - v x C_own > 0 for u, v = -1..8, and the same less T. The grid of the cycle is selected by class into the slots' registers, and registered per class for the pause level of the next cycle, which reads it by the registered counts and then by the cycle's own pool pattern.

Register writes, pending rises and the rise check run in `admit_config.v` under the admission hold, with the margins and rooms rebuilt at the end of hold cycle 6. Targets are refilled one plane a cycle in `admit_targets.v`.

### Results

| version | LUT4 | CCU2C | TRELLIS_FF | PFUMX | L6MUX21 | DP16KD | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| one-cycle loop (old record below) | 13,613 | 2,535 | 2,413 | | | 6 | 9.85 MHz | 10.37 MHz | not run |
| registered compare grid | 23,954 | 3,581 | 7,469 | 3,554 | 773 | 6 | 52.65 MHz | 52.95 MHz | 53.40 MHz |

The counts are those of `synth_ecp5` for the wrapper, whose port registers are about 1,000 of the flip-flops. After packing nextpnr reports 31,116 LUT4 including the carry chains' LUTs, 37 % of the device. No multiplier is inferred.

```
seed 1:   52.65 MHz against 120 MHz, MISSED (nextpnr exit 1)
seed 2:   52.95 MHz against 120 MHz, MISSED (nextpnr exit 1)
seed 3:   53.40 MHz against 120 MHz, MISSED (nextpnr exit 1)
```

Against the estimate of about 9,000 LUTs for the unit (review finding R15), stand-alone synthesis of the modules gives:

| part | LUT4 | CCU2C |
|---|---|---|
| pool margin and grid, per class (`admit_margin`), eight instances | 8 x 1,394 | 8 x 200 |
| counters, register writes, hold, rise check, rebuild (`admit_config`) | 4,856 | 1,652 |
| targets and free lists (`admit_targets`) | 991 | 160 |
| slots, decisions, counts, class selection, pause (the rest of `admit`) | about 6,950 | |

Within a margin module, the offset table is a function of six inputs (|a| and the small count) for each of its 110 bits, about 440 LUT4, and the grid compares with their mode choice are most of the rest. The pause selection, eight classes each choosing 30 bits from two registered grids by two counts and a pattern, is about 4,000 LUT4 of the top level.

### Worst paths

Routing is 15.3 to 15.5 ns of every worst path, about 1 ns a hop, because the unit spreads over a third of the device. From `worst_path.py`:

| seed | from | to | LUT levels | wide-mux stages | carry chains | delay |
|---|---|---|---|---|---|---|
| 1 | applied alpha of class 4 | slot 3 grid register | 9 | 4 | 1 | 19.00 ns (3.48 logic, 15.52 routing) |
| 2 | arrival valid | free list 1 head | 8 | 8 | 0 | 18.89 ns (3.64 logic, 15.25 routing) |
| 3 | slot 0 grid register | free list 3 head | 7 | 8 | 0 | 18.73 ns (3.30 logic, 15.43 routing) |

- Seeds 2 and 3 are the decision loop, extended into the free lists: the pool bits of the slots, the four decisions, the admitted bits, the bank pops and the free lists' head registers. The loop proper ends a few levels earlier at the count registers, but the pop of a used target is formed from the same late bits.
- Seed 1 is the grid path: the mode of the class (from the applied alpha) selects which compare of the margin rows of m - T forms each grid bit, and the class selection into the slot's register follows. The offset table in front of the row subtractors adds three LUT levels of its own.

So the loop is about 15 hops where the plan allowed seven, and each hop costs twice the 0.5 ns that a compact unit would see. An earlier, uncommitted layout of the same scheme, in which the offset table was updated at the end of the cycle from the late counts, routed at 53.6 MHz on seed 1 with 19,093 LUT4 and its worst path ended in that table. Moving the update out of the loop did not change the figure, so the routing of a unit this size sets it.

### Room for a per-source dimension

A per-source cap adds, for each slot, a margin of its (class, source) pair read from a RAM a cycle ahead with forwarding, and one more offset: the earlier admissions of the same source in the cycle, 0 to 3. Its compare bits for the four offsets go into registers beside the slot's pool bits, selected by the registered same-source match bits as the class bits are by the class match bits, and the pool tables become their AND. The decision loop gains no level. We estimate about 700 LUT4 (the four slot margins, their compares, the forwarding and the update of four pairs a cycle), 3 % of the unit, within the tenth the requirements allow. It is not built.

### What failed or was not checked

- 120 MHz is met on no seed. The best figure is 53.40 MHz (seed 3).
- The unit is 23,954 LUT4 and 3,581 CCU2C against an estimate of about 9,000 LUTs. It has 10,341 LUT4 more than the unit it replaces. Added to the 67,074 LUT4 of the last full-device run that is about 77,400, 93 % of the device; no full-device run was made with it.
- The next step is to shrink the unit and shorten both paths: register the bank pops and correct the free-list counts a cycle later, drop the mode choice from the grid by keeping it in large and small steps and swapping the slots' count codes instead, form the offset table from registered static rows, and replace the per-class pause grids with a smaller registered view. None of this was tried.
- In the full device the class queues' next departure reaches the unit combinationally from the scheduler, a path between units that the out-of-context run does not see.

## One-cycle loop, first record

The admission unit (`rtl/core/admit.v` with `admit_free_list.v`) is placed and routed alone with `make admit-ooc`. Every port sits behind a register in `tb/admit/admit_ooc.v`, so each timed path starts and ends at a flip-flop. nextpnr-ecp5 runs with `--85k --package CABGA554 --speed 8 --out-of-context --freq 120`, a third above the 90 MHz `core` clock (review finding R9), on seeds side by side.

**The target is not met.** The best routed figure is 10.4 MHz, against 120 MHz. It comes from the first two versions of the unit. The third version removes the cause those runs showed. Its synthesis had not finished when this record was written, so it has no routed figure.

### Runs

| version | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|
| 1: compare bits as full comparisons | 12,548 | 5,650 | 2,413 | 6 | 4 | 9.86 MHz | not run | not run |
| 2: one margin per class for the pool test | 13,613 | 2,535 | 2,413 | 6 | 4 | 9.85 MHz | 10.37 MHz | not run |
| 3: register-write path off the decisions | not synthesized | | | | | not routed | not routed | not routed |

The flip-flop counts include the wrapper's port registers, about a thousand bits. nextpnr stops with an error at the missed target, and the report is read all the same. Version 1 ran on one seed and version 2 on two. The remaining seeds were left out for time, since each run took about half an hour and the figures were far from the target.

### Cause

Both routed versions fail on one path of about 130 cells and 96 ns (32 ns logic, 64 ns routing). From `nextpnr_2.log` of version 2:

```
Info: Max frequency for clock 'clk': 10.37 MHz (FAIL at 120.00 MHz)
Info: 32.19 ns logic, 64.20 ns routing
```

The path starts at the `P` register and runs through the pool compare bits into the decisions. From there it goes into the count of pool admissions, `added_pool`. That count indexes the compare bits as `5 * added_pool + q`, and Yosys built the product in a MULT18X18D. The path then enters the register-write logic. In versions 1 and 2 this logic judged a pending rise on the counters after the arrivals, as the model does. It summed `max(H, h)` over eight classes, compared the sum for each of 17 fields and moved reserve use for a changed `G`. All of that sits behind the decisions of the same cycle, so it ends at `H3`, `G3` and `P3`. The four admission slices themselves are not the limit. The register rules were put in series with them.

### Fix

Version 3 (the committed RTL) makes three changes:

- The compare-bit index is formed with shifts and adds, so no multiplier is inferred.
- Pending rises are judged on the counters after the departure and before the arrivals. An admission needs `pool < P` or `h < H`, so arrivals never raise `max(P, pool)` or `max(H, h)`, and the sum is the same after them. The one case that differs is a `G` fall in the same cycle whose excess grows by that cycle's reserve admissions.
- The counters after the arrivals, and the moves of a changed `G`, are picked from five sums formed at the start of the cycle. They are indexed by the class's admission counts, so no adder follows the decisions.

Version 3 matches the reference model cycle by cycle in the unit testbench, on both seeds. Its synthesis did not finish. The first run was stopped by a 25-minute time-out inside ABC9, on 86,809 AND gates (version 2 had 72,882 and finished). A second run passed `-noabc9`. This Yosys (0.69) accepts the option but always maps with `abc9 -W 300` in `synth_lattice`, so that run also stopped at its 15-minute time-out inside ABC9.

### What failed or was not checked

- 120 MHz is met on no seed. The best figure is 10.37 MHz (version 2, seed 2).
- Version 3 has no timing figure. The critical path after the fix is therefore unknown. We expect the decisions, the target scan and the end-of-cycle muxes to remain, at roughly 12 to 16 LUT levels. That is still well above 8.3 ns.
- The scheme the architecture calls for is not built: compare bits registered, with the next cycle's bits picked from a grid of offsets by the cycle's admission counts. With the dynamic limit, that grid needs the pool offsets and the class offsets from 0 to 7, which is roughly 70 bits per class. A register change also has to refresh it in the same cycle. We estimate about 3,000 LUTs for it.
- The bank scan after the decisions runs plane by plane. It was not precomputed for the 16 possible sets of used targets.
- `verilator --lint-only -Wall` is not clean. Most of the warnings are width extensions and unused loop variables.
