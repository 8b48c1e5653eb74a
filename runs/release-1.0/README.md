# Release run of 45725b4

`make results` ran end to end from a clean checkout of commit 45725b4, with
an empty `build/` folder and an empty home, started at 05:53 UTC on
2026-12-23 and finished at 08:44 UTC after 10,249 s (2 hours 51 minutes),
with two failed steps. The `results` target runs its three parts side by
side, each in a build folder of its own: the simulations and models in
`build/`, the units out of context in `build/results-units/` and the full
device in `build/results-device/`. Beside it the machine ran one `.ci/run`
of a later documents-only commit (07:39 to 08:02) and short editing jobs.

```
git clone <repository> rel1 && cd rel1 && git checkout 45725b4
HOME=$(mktemp -d) TMPDIR=/tmp PYTHON=/usr/bin/python3 make results PYTHON=/usr/bin/python3
```

A first attempt on commit 25ea7bf was stopped after 34 minutes, because the
suite failed on the mutation runner: its four parallel `git worktree add`
calls raced for one administrative folder of git, and one failed with
`fatal: failed to read .git/worktrees/tree1/commondir`. The 34 other suite
checks passed. Commit 45725b4 gives each mutant's worktree a name of its own
and runs the worktree changes one at a time, and the run was started again
from a fresh checkout. Its suite passed, the mutation check included.

## Steps

Each part runs its steps one after another. The minutes are read from the
step logs' times.

| part | step | result | minutes |
|---|---|---|---|
| simulations | `make test`, the suite of 35 checks | ok, 35 passed | 26.2 |
| simulations | `make model`, both Murphi models | ok | 3.6 |
| simulations | `make top-long top-ecc` | ok | 7.6 |
| simulations | `make -k top-planes` | ok | 15.8 |
| simulations | `make -k -j3 top-rates top-rates-bad` | ok | 5.9 |
| simulations | `make coverage coverage-top` | ok | 77.5 |
| simulations | `make four-state` | ok | 10.1 |
| simulations | `make netlist-smoke` | ok | 24.0 |
| units | `make ring` | ok | 0.5 |
| units | `make admit-ooc` | **FAIL** | 13.6 |
| units | `make cellbank-ooc` | ok | 1.5 |
| units | `make cellbank-memory-ooc` | **FAIL** | 30.7 |
| units | `make planerx-ooc` | ok | 2.4 |
| units | `make queues-ooc` | ok | 1.1 |
| units | `make regs-ooc` | ok | 2.2 |
| units | `make reorder-ooc` | ok | 9.9 |
| units | `make txside-ooc` | ok | 0.4 |
| device | `make synth pack` | ok | 10.4 |
| device | four recording runs and their bitstreams, side by side | ok | 37.7 |
| device | `make sta-sdf hold crossings clock-insertion edge-clocks`, four seeds side by side | ok, every seed | 5.3 |
| device | `scripts/summarize_pnr.py` | ok | 0.0 |

Coverage ran its benches one at a time and took most of the simulation part;
with `-j3`, its record gives 9 min 24 s.

The two failed steps are the targets that stay missed: admission alone at
120 MHz (known issue 1) and the six banks with the read path alone, which
router2 does not route within its 30 minute limit (known issue 4).

## Full device

Every seed routed with the recording options (`--placer static`, router2,
`--timing-allow-fail`), and a bitstream packed from each. The strict `make
pnr-seeds` was not run, since `core` misses on every seed.

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) | bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 87 | 56.9 | 198.8 | 179.2 | 164.9 | 182.3 | 182.1 | 1,596,379 B |
| 2 | 82 | 55.6 | 193.7 | 161.7 | **132.9** | 162.8 | 174.7 | 1,594,054 B |
| 3 | 52 | 57.3 | 196.0 | 160.4 | 186.1 | 196.2 | 180.5 | 1,587,031 B |
| 4 | 81 | 52.9 | 193.0 | 174.9 | 165.9 | 189.0 | 175.0 | 1,590,826 B |

Every clock but `core` meets on the committed seed 1 and on seeds 3 and 4.
On seed 2 plane 1 misses, on a 5.25 ns net inside its receiver
(`encode_data[2]` to `check_low`, 7.53 ns with 0.54 ns of logic). `core`
reaches 52.9 to 57.3 MHz against 90. The design takes 61,740 of 83,640
logic cells (74 %), 22,261 flip-flops, 160 of 208 EBR and no multiplier.

Against the records before this release (MHz, worst to best of four seeds):

| clock | ninth run (7db155e) | tenth run (8dfbd0e) | release (45725b4) |
|---|---|---|---|
| `core` (90) | 50.4 to 58.2 | 49.6 to 55.7 | 52.9 to 57.3 |
| `tx` (150) | 124.3 to 164.4, met on 1 seed | 175.1 to 199.2, met on 4 | 193.0 to 198.8, met on 4 |
| planes (150) | 152.2 to 196.8, met on 4 | 138.4 to 191.5, met on 2 | 132.9 to 196.2, met on 3 |
| router2 iterations | 62 to 88 | 50 to 75 | 52 to 87 |

The worst `core` path of every seed now starts at a receive plane's crossing
FIFO (its `cell_valid` or `cell_data` output) and runs through admission's
four decisions, 17.45 to 18.91 ns with 2.25 to 2.78 ns of logic. The arrival
net alone takes 2.89 to 4.43 ns from the FIFO to admission. The paths end in
the pool tables (`pool_ready`), XOFF, and the FIFOs' read index, which
admission's decisions drive. From seed 1:

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 198.77 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk[1]': 164.93 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 56.87 MHz (FAIL at 90.00 MHz)
```

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.059 ns |
| `make crossings`, 33 rows, 511 endpoints | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 7.726 ns | 7.790 ns | 9.805 ns | 10.196 ns |
| line 33, last `core` reset stage, bound 51.1 ns | 5.901 ns | 4.425 ns | 4.502 ns | 7.400 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |
| `make clock-insertion` | listed | listed | listed | listed |

The `plane_up` outputs use up to 92 % of their bound on seed 4, against 73 %
in the ninth run.

## Units out of context

| unit | target | seeds 1 to 3 (MHz) | record before | step |
|---|---|---|---|---|
| I/O ring with a stand-in core | every clock | met | met (`runs/ioring`) | ok |
| `admit` | 120 | 72.03, 69.12, 71.05 | the same (`runs/admit-ooc`, 7db155e) | FAIL, known issue 1 |
| `cell_bank` | 120 | 228.52, 229.73, 227.17 | the same to 0.1 MHz (`runs/cellbank-ooc`) | ok |
| `cell_read` | 120 | 183.69, 190.33, 194.89 | the same to 0.1 MHz | ok |
| six banks with the read path | 120 | not routed in 1,800 s | not routed | FAIL, known issue 4 |
| `plane_rx` and its FIFO, `rx_clk` / `core_clk` | 200 / 120 | 253.61, 245.40, 267.31 / 159.36, 159.46, 158.78 | the same (`runs/planerx-ooc`) | ok |
| class queues | 120 | 127.05, 123.26, 124.69 | the same (`runs/queues-ooc`, 25ea7bf) | ok |
| registers and QSPI / plane monitor | 120 | 137.34, 129.68, 130.60 / 285.71, 329.49, 307.03 | the same (`runs/regs-ooc`) | ok |
| reorder | 120 | 121.95, 121.18, 124.61 | the same (`runs/reorder-ooc`) | ok |
| transmit side, `core_clk` / `tx_clk` (seeds 1 and 2) | 120 / 200 | 239.3, 220.2 / 255.6, 236.7 | 226.1 to 235.8 / 224.5 to 237.7 | ok |

The transmit side's figures differ from its record, whose last run was on
three seeds before the pause transmitters gained their reset register; the
record itself was not rewritten. The I/O ring's figures were not compared
clock by clock with its record.

## Simulations

Every top-level case matched the model on every field and 26 counters. The
rate case counted 15,001 fabric cells in and 7,500 line cells out over
1,000 us (15.001 and 7.500 Mcell/s, passing at 14,996 and 7,499), and each
of its three planted faults failed it. The Murphi models passed with
6,578,862 states (pipeline) and 5,938,488 states (messages). Coverage is
97.7 % of 1,524 line points under all benches and 94.4 % under the top-level
bench alone, against 90 %. The four-state bring-up on the RTL passed with
no X or Z on any control output after its reset, and listed 887 registers
without reset in the control cone, 54 of them still X at the end.
The smoke traffic on the synthesized netlist delivered 5,255 cells in order
with no loss, 217 of the 5,472 sprayed excused by the bench, and the host
counters showed no drop and no lossless loss.

## Against the earlier records

Where a figure differs from the record it was last quoted from:

| figure | record | release run | why |
|---|---|---|---|
| line points of the RTL, coverage all benches / top-level bench | 1,516, 97.7 % / 94.3 % (`runs/coverage`, bdd16cf) | 1,524, 97.7 % / 94.4 % | new lines in the scheduler, its search module and the pause transmitter |
| registers without reset in the four-state control cone | 884 (`runs/four-state`, bdd16cf) | 887 | not broken down; the new registers without reset include the scheduler's registered class bits and the pause transmitters' reset registers |
| Murphi run times | 90 and 91 s | 99 and 100 s | the machine was loaded; the state counts are the same |
| transmit side alone | see its record | 220.2 to 255.6 MHz | the pause transmitters' reset register |
| full device | `runs/full-device-10` (8dfbd0e) | table above | the scheduler's search split (25ea7bf) and placement |

The admission unit (72.03, 69.12 and 71.05 MHz), the reorder engine, the
registers, the receive plane and the class queues reproduce their records to
the digit, and the cell bank and read path to the 0.1 MHz their record
gives. The rates (15.001 and 7.500
Mcell/s), the model's state counts and the netlist smoke run's 5,255 cells
delivered are unchanged.

## Not checked

- The strict `make pnr-seeds`, which would stop with an error on `core`.
- The bitstreams are packed but are not a release image for hardware while
  `core` misses 90 MHz.
- Hold rests on the assumed 0.30 ns global clock skew (known issue 5).
