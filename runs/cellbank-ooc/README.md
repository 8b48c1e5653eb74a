# Cell bank and departure read, out of context

## Error flags from the syndrome weight, 145 MHz

Every `core` unit is now held to 145 MHz alone (6.9 ns), because the device
has added 3.1 to 4.3 ns to the worst path of a unit alone
(`runs/full-device-14`). `make cellbank-ooc` takes the clock from
`CELLBANK_OOC_MHZ` (default 120). At 145 MHz both designs met on c8e9487 with
the figures of 120 MHz, because neither run comes near its target.

The reader still missed in the device. In a recording run of 65e4b45 on seed
2 (`make synth pnr-record`, then `make setup`, 66.30 MHz for `core`, as in the
fourteenth run) all 43 missing `core.reader` endpoints started at
`correct_syndrome`:

```
  -1.830   12.941      9    82%  core.reader.uncorrectable_event_TRELLIS_FF_Q_1/LSR <- core.reader.correct_syndrome_TRELLIS_FF_Q_5
  -1.584   12.695      8    86%  core.reader.last_uncorrectable_pointer_TRELLIS_FF_Q_2/CE <- core.reader.correct_syndrome_TRELLIS_FF_Q_5
  -1.484   12.595      8    83%  core.reader.corrected_event_TRELLIS_FF_Q/LSR <- core.reader.correct_syndrome_TRELLIS_FF_Q_5
```

Cause. `hsiao_correct` forms `corrected` as the OR of the 64 data bit decodes
and the eight check bit decodes, and `uncorrectable` from it. That is the same
path as the worst one out of context, 5.13 to 5.44 ns there, but with nine
LUT levels spread over the die it took 12.9 ns. The bank words into
`check_word` (7.36 ns at most) and the syndrome (6.25 ns) had slack.

Fix. The reader forms both flags from the syndrome alone. Check bits give
the syndromes of weight 1, and data bits all 56 of weight 3 and eight of
weight 5, so a syndrome is corrected when its weight is 1 or 3, or 5 and
listed, and uncorrectable when it is not zero and not corrected. The first
version (523aa7d) summed the weight. In the device that still gave seven or
eight levels, so 1cb1794 keeps the weight of each nibble one-hot, one LUT a
value, and the list uses nibble compares. The generated correction still
flips the data bits. A Yosys SAT proof shows the flags equal
to those of `hsiao_correct` for every syndrome, and `tb_cell_read` now
compares them over all 256 syndromes in every run. That compare matters
because the cells of the bench carry at most two bit errors, so syndromes of
weight 5 outside the list and of weight 7 never arise there. The planted
fault `cell_read_flags_weight_seven.sed` counts weight 7 as corrected. Only
the compare catches it (8 syndromes wrong), and `make cellbank-test` runs it
with the other planted faults.

| design | seed | c8e9487 MHz | 523aa7d MHz | 1cb1794 MHz |
|---|---|---|---|---|
| cell_read | 1 | 183.7 | 232.2 | 212.9 |
| cell_read | 2 | 190.3 | 207.4 | 232.2 |
| cell_read | 3 | 194.9 | 214.1 | 193.2 |
| cell_bank | 1 to 3 | 228.5, 229.7, 227.2 | unchanged | unchanged |

| cell_read, after synthesis | c8e9487 | 523aa7d | 1cb1794 |
|---|---|---|---|
| LUT4 / PFUMX / L6MUX21 | 490 / 74 / 46 | 389 / 31 / 9 | 403 / 34 / 16 |
| CCU2C | 0 | 0 | 0 |
| FF | 356 | 356 | 356 |
| placed logic cells | 491 | 390 | 404 |

After both changes the worst path of every seed is the start spacing, from
`hold_count` through `busy` to the reset input of `bank_read_enable` (4.30 to
5.17 ns, six cells), and the spread between seeds is placement on that path.
The error flags no longer appear among the worst out of context.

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

The reader meets 11.111 ns on five of the six runs since the change and
misses by 0.022 ns on the sixth (aa21a1f, seed 1). Its worst path is still
the flags into the event and error address registers, at 10.17 to 11.13 ns
with the summed weight and 10.32 and 10.83 ns with the one-hot nibble
weights of 1cb1794, against 12.55 and 12.94 ns before. It keeps seven to
nine levels with about 80 % routing, so the margin stays under a nanosecond:

```
   0.795   10.316      7    84%  core.reader.last_corrected_pointer_TRELLIS_FF_Q_9/CE <- core.reader.correct_syndrome_TRELLIS_FF_Q_1
   0.277   10.834      9    79%  core.reader.uncorrectable_event_TRELLIS_FF_Q_4/LSR <- core.reader.correct_syndrome_TRELLIS_FF_Q
```

We also tried registering the flags in the syndrome stage, which the
syndrome reaches at 6.25 ns in the device. Alone the reader then fell to
152.8, 152.9 and 155.2 MHz, with `check_word` through the syndrome and the
flags into `correct_uncorrectable` at 6.45 to 6.54 ns, so the change was
dropped before a device run.

## Rerun on 7a054ea

Neither `cell_bank.v` nor `cell_read.v` nor the Hsiao modules changed after
7585d74, the commit of the record below. We ran `make cellbank-ooc` again on
7a054ea, seeds 1 to 3, and every figure came out as recorded, to the last
digit. The six banks with the read path (`make cellbank-memory-ooc`) were not
run again.

| design | seed | Fmax MHz, 7585d74 | Fmax MHz, 7a054ea | LUT4 / FF after synthesis | placed LUT / FF |
|---|---|---|---|---|---|
| cell_bank | 1 | 228.5 | 228.5 | 1,674 / 566 | 1,676 / 566 |
| cell_bank | 2 | 229.7 | 229.7 | 1,674 / 566 | 1,676 / 566 |
| cell_bank | 3 | 227.2 | 227.2 | 1,674 / 566 | 1,676 / 566 |
| cell_read | 1 | 183.7 | 183.7 | 490 / 356 | 491 / 356 |
| cell_read | 2 | 190.3 | 190.3 | 490 / 356 | 491 / 356 |
| cell_read | 3 | 194.9 | 194.9 | 490 / 356 | 491 / 356 |

The worst paths are those named below. In `cell_bank` a write chain plane
register (or a registered write bus bit on seed 3) goes through the 4:1 plane
mux of column 8 to a DP16KD data input, 4.35 to 4.40 ns with 3.5 ns of
routing. In `cell_read` the syndrome register goes through the correction to
the error address and event registers, 5.13 to 5.44 ns with 3.5 to 3.8 ns of
routing.

## Earlier record, 7585d74

The cell memory is now written and read one 72-bit word per cycle. A bank is
nine columns of two DP16KD, one column per stored word. Each bank registers
the four 72-bit plane write buses beside it every cycle, and every column has
its own 4:1 plane mux (two LUT4 and a PFUMX a bit) fed from those registers
and its own stage of a write chain that carries valid, plane and address. A
read chain steps the read address from column to column, and a 9:1 mux built
from LUT4, PFUMX and L6MUX21 puts the word of the active column into the
bank's registered `read_word`, which is zero while the bank is idle.
`cell_read` ORs the six bank words into its check register.

We synthesized one `cell_bank`, one `cell_read`, and the six banks with the
read path (`tb/cellbank/cell_memory_harness.v`) with `synth_ecp5`, and placed
and routed them with nextpnr-ecp5 0.11.1 in `--out-of-context` mode on the
LFE5U-85F, speed grade 8, CABGA554, at 120 MHz. That is a third over the
90 MHz `core` clock. Three seeds ran side by side. The commands are
`make cellbank-ooc` and `make cellbank-memory-ooc`.

## Results

Synthesis (`stat` after `synth_ecp5`):

| design | LUT4 | PFUMX | L6MUX21 | FF | DP16KD |
|---|---|---|---|---|---|
| cell_bank | 1674 | 794 | 73 | 566 | 18 |
| cell_read | 490 | 74 | 46 | 356 | 0 |
| six banks and cell_read (harness) | 10511 | 4811 | 467 | 4048 | 108 |

The harness count includes 288 FFs that stand in for the `write_word`
registers of the four plane FIFOs, and 85 FFs of registered selects and
departure requests.

Place and route at 120 MHz:

| design | seed | Fmax (MHz) | LUT used | FF used | DP16KD |
|---|---|---|---|---|---|
| cell_bank | 1 | 228.5 | 1676 | 566 | 18 |
| cell_bank | 2 | 229.7 | 1676 | 566 | 18 |
| cell_bank | 3 | 227.2 | 1676 | 566 | 18 |
| cell_read | 1 | 183.7 | 491 | 356 | 0 |
| cell_read | 2 | 190.3 | 491 | 356 | 0 |
| cell_read | 3 | 194.9 | 491 | 356 | 0 |
| harness | 1 to 3 | not routed | | | 108 |

The harness runs below were made before port A's enable was gated with
`rst`, which adds one LUT4 a column (10,460 LUT4 then, 10,511 now). The
harness placed in about 190 s with post-placement estimates of 103.8,
110.2 and 105.2 MHz, below the 120 MHz target. Router1 still had about
50,000 of 52,641 arcs left on every seed after some 400 s (30,000 to 34,000
iterations), so we ran router2 instead (`--router router2`, now in the
recipe). It reduced the overused wires steadily but slowly, and we stopped
it by hand to stay inside the time set for the run:

```
seed 1  iter=1  wires=240255 overused=29983 overuse=41249
seed 1  iter=11 wires=289420 overused=6247 overuse=6330
seed 2  iter=7  wires=279104 overused=8119 overuse=8309
seed 3  iter=4  wires=271210 overused=12925 overuse=13718
```

Seed 3 was stopped first, after four iterations, to free a core for the
full-device synthesis. The last iterations of seed 1 took about two minutes
each and removed only about 4 % of the overuse each.

Against the previous record, with the whole cell moved in one cycle:

| | before (648-bit cell) | now (72-bit words) |
|---|---|---|
| cell_bank Fmax, routed | 366.6 to 376.2 MHz (two seeds) | 227.2 to 229.7 MHz (three seeds) |
| cell_read Fmax, routed | 158.8 to 172.0 MHz (two seeds) | 183.7 to 194.9 MHz (three seeds) |
| cell_bank LUT4 / FF | 1296 / 658 | 1674 / 566 |
| cell_read LUT4 / FF | 3420 / 1004 | 490 / 356 |
| harness LUT4 / FF | 11219 / 7539 | 10511 / 4048 |
| harness, placement estimate | 104.1 MHz (seed 1) | 103.8, 110.2, 105.2 MHz |
| harness, router | router1, 42,725 overused wires after 590 s, stopped | router2, 6,247 overused wires after 11 iterations, stopped |

The `cell_bank` path that now sets its figure runs from a write chain plane
register through the 4:1 mux of column 8 to a DP16KD data input placed
39 rows away (4.4 ns on seed 1, 3.6 ns of it routing). `cell_read` lost the 6:1 bank mux
and the 648-bit cell register. Its worst path is still the one from the
syndrome register through the correction to the enables of the error
address registers (5.4 ns on seed 1, 3.8 ns of it routing).

![six banks and the read path, seed 1](placement.png)

The picture is drawn by `scripts/plot_placement.py` from a placement-only
run of seed 1 (`--no-route`), with the bank cells in blue, the read path in
purple and the harness registers in grey, and EBR cells drawn larger. The
placer puts nearly all the logic of the six banks into one dense block at the
upper left, beside the left ends of two block RAM rows, while the block RAMs
themselves reach across the die. `cell_bank_placement.png` shows one bank
alone (seed 1, blue LUT, orange FF, red DP16KD), with 16 of its block RAMs in
row 22 and two in row 46.

## Decisions taken from these runs

- Yosys merged the six banks' write bus registers into one, because they all
  load the same plane words, and did the same to the read address chains.
  The merged registers sat far from five of the banks and gave 2248 FFs in
  the harness instead of 4048. Both register groups now carry `keep` on
  their `always` block, which yosys honours for the flip-flops it builds from
  that block.
- Written behaviourally, the 9:1 column mux of `read_word` took eight LUT4 a
  bit (1872 LUT4 a bank). It is now instantiated as four LUT4, two PFUMX and
  an L6MUX21, plus a LUT4 that adds column 8 and the zero (1665 LUT4 a
  bank before the reset gating of port A).

## What these runs do not show

- The harness did not route, so the paths that cross the die (the write
  buses into six banks, and the six bank words into `cell_read`) have no
  routed figure. A column can be written from any plane in any cycle, so
  every one of the nine columns of a bank takes all four write buses. The
  288 registered bus bits of a bank each have nine loads spread along the
  bank's run of block RAMs, 15,552 of the 62,685 cell input pins of the
  harness, and the column plane selects another 11,760 (216 loads a column).
  This is where we expect the congestion, but no congestion map was drawn
  to confirm it.
- Out of context the module ports are not placed, so paths from and to ports
  are not timed.
- nextpnr-ecp5 times every DP16KD output with the figures of the unregistered
  mode, even with `REGMODE_B` set to `OUTREG`, so paths that start at the
  block RAM outputs are reported pessimistically.
- No hold figures, SDF or netlist simulation were checked.
