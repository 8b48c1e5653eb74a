# Release run of d99c03f

`make results` ran end to end from a clean checkout of commit d99c03f, with an
empty `build/` folder and an empty home, started at 02:42:56 UTC on 2026-12-24
and finished at 03:57:07 UTC after 4,451 s (1 hour 14 minutes), with three
failed steps. The RTL is that of 1e430ea; the commits after it change only
records and the README. Beside it the machine ran out-of-context and device
runs of later work in folders of their own.

```
git clone <repository> rel11 && cd rel11 && git checkout d99c03f
HOME=$(mktemp -d) TMPDIR=/tmp PYTHON=/usr/bin/python3 make results PYTHON=/usr/bin/python3
```

## Steps

| part | step | result |
|---|---|---|
| simulations | `make test`, the suite of 35 checks | ok, 35 passed |
| simulations | `make model`, both Murphi models | ok |
| simulations | `make top-long top-ecc` | ok |
| simulations | `make -k top-planes` | ok |
| simulations | `make -k -j3 top-rates top-rates-bad` | ok |
| simulations | `make coverage coverage-top` | ok |
| simulations | `make four-state` | ok |
| simulations | `make netlist-smoke` | ok |
| units | `make ring` | ok |
| units | `make admit-ooc` | **FAIL** |
| units | `make cellbank-ooc` | ok |
| units | `make cellbank-memory-ooc` | **FAIL** |
| units | `make planerx-ooc` | ok |
| units | `make queues-ooc` | ok |
| units | `make regs-ooc` | ok |
| units | `make reorder-ooc` | **FAIL** |
| units | `make txside-ooc` | ok |
| device | `make synth pack` | ok |
| device | four recording runs and their bitstreams, side by side | ok |
| device | `make sta-sdf hold crossings clock-insertion edge-clocks`, four seeds side by side | ok, every seed |
| device | `scripts/summarize_pnr.py` | ok |

The three failed steps are targets that stay missed: admission alone at
145 MHz and the reorder engine alone at 145 MHz (known issues 1 and 2), and
the six banks with the read path alone at 120 MHz (known issue 4).

## Full device

Every seed routed with the recording options (`--placer static`, router2,
`--timing-allow-fail`), and a bitstream packed from each. The strict `make
pnr-seeds` was not run, since `core` misses on every seed.

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) | bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 51 | 72.0 | 194.5 | 168.1 | 154.2 | 174.7 | 164.0 | 1,514,229 B |
| 2 | 41 | 75.1 | 184.5 | 190.2 | 157.7 | 184.7 | 171.4 | 1,514,986 B |
| 3 | 45 | 76.0 | 195.4 | 173.3 | **140.7** | 177.3 | 175.2 | 1,517,044 B |
| 4 | 44 | 77.5 | 200.9 | 161.3 | 155.5 | 195.2 | 180.8 | 1,514,334 B |

`core` reaches 72.0 to 77.5 MHz against 90, the figures of the head commit
in `runs/full-device-15` to the tenth, so the recording runs are
reproducible from committed files. `tx` meets on every seed, and every plane
meets on seeds 1, 2 and 4; plane 1 misses on seed 3 inside its receiver
(known issue 3). No seed meets every clock, so the release criterion of
every clock on the committed seed and one other is not met. The design takes
55,755 of 83,640 logic cells (66 %), 22,703 flip-flops, 160 of 208 EBR, the
four PLLs and no multiplier.

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make sta-sdf`, 48,364 endpoints against nextpnr | pass | pass | pass | pass |
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns |
| `make crossings`, 33 rows, 511 endpoints | pass | pass | pass | pass |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |
| `make clock-insertion` | listed | listed | listed | listed |

`placement.png` is seed 1, drawn by `scripts/plot_placement.py` with the
colours of `runs/full-device-15`.

## Units out of context

| unit | target | seeds 1 to 3 (MHz) | step |
|---|---|---|---|
| I/O ring with a stand-in core | every clock | met, 52 port bits checked | ok |
| `admit` | 145 | 96.71, 97.28, 103.11 | FAIL, known issue 1 |
| `cell_bank` | 120 | 228.5, 229.7, 227.2 | ok |
| `cell_read` | 120 | 212.9, 232.2, 193.2 | ok |
| six banks with the read path | 120 | 103.26, 107.25, 110.94 | FAIL, known issue 4 |
| `plane_rx` and its FIFO, `rx_clk` / `core_clk` | 200 / 120 | 253.61, 245.40, 267.31 / 159.36, 159.46, 158.78 | ok |
| class queues | 120 | 169.89, 159.16, 169.00 | ok |
| registers and QSPI / plane monitor | 120 | 163.08, 163.37, 165.32 / 285.71, 329.49, 307.03 | ok |
| reorder | 145 | 121.95, 121.18, 124.61 | FAIL, known issue 2 |
| transmit side, `core_clk` / `tx_clk` (seeds 1 and 2) | 120 / 200 | 239.3, 220.2 / 255.6, 236.7 | ok |

The class queues, the register block and the cell reader also clear the
145 MHz of review finding R19; their make targets check 120 MHz. The six
banks with the read path routed this time, within the 30 minutes that
release 1.0 ran out of, and reach 103 to 111 MHz.

## Simulations

Every top-level case matched the model on every field and 26 counters. The
rate case counted 15,001 fabric cells in and 7,500 line cells out over
1,000 us (15.001 and 7.500 Mcell/s, passing at 14,996 and 7,499), with the
trace matching the model over 186,403 cycles, and each of its three planted
faults failed it. The Murphi models passed with 6,578,862 states (pipeline)
and 5,938,488 states (messages), the state counts of release 1.0. Line
coverage is 97.1 % of 1,596 points under all benches and 94.0 % under the
top-level bench alone, against 90 %. The four-state bring-up in Icarus
passed with no X or Z on any control output after its reset, and listed 858
registers without reset in the control cone, 408 of them X when their
domain left reset and 80 still X at the end. The smoke traffic on the netlist synthesized in
this run delivered 5,255 cells in order with no loss, 217 of the 5,472
sprayed excused by the bench, and the host counters showed no drop and no
lossless loss; the Verilator build of the netlist took 466 s and the run
172 s.

## Against release 1.0

| figure | release 1.0 (45725b4) | release 1.1 (d99c03f) |
|---|---|---|
| `core` (90 MHz), four seeds | 52.9 to 57.3 | 72.0 to 77.5 |
| `tx` (150 MHz) | 193.0 to 198.8 | 184.5 to 200.9 |
| planes (150 MHz), lowest | 132.9 | 140.7 |
| logic cells, flip-flops | 61,740, 22,261 | 55,755, 22,703 |
| admission alone | 69.1 to 72.0 MHz at 120 | 96.7 to 103.1 MHz at 145 |
| coverage, all benches / top-level bench | 97.7 % / 94.4 % of 1,524 | 97.1 % / 94.0 % of 1,596 |
| registers without reset in the four-state cone | 887 | 858 |
| rates | 15.001 / 7.500 Mcell/s | the same |

## Not checked

- The strict `make pnr-seeds`, which would stop with an error on `core`.
- The bitstreams are packed but are not a release image for hardware while
  `core` misses 90 MHz.
- Hold rests on the assumed 0.30 ns global clock skew (known issue 5).
- The four-state run is on the RTL. On the netlist every flip-flop takes its
  configured value at start-up, so an unknown start would not show there.
- `VERSION` still reads 1.0 (`0x00010000`) in this release; the register was
  not changed before the run.
