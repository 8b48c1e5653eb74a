# Receive plane out of context

## Rerun with both mends, 527b52e

The lock rule of 78f3796, the exact error counts of 4361a8f and the Gray write
pointer moved to the commit edge (527b52e) together. `make -j3 planerx-ooc` on
the RTL of 527b52e, with the same tools:

| seed | `rx_clk` MHz (200) | `core_clk` MHz (120) |
|---|---|---|
| 1 | 223.36 | 156.20 |
| 2 | 227.43 | 169.26 |
| 3 | 227.12 | 169.06 |

Placed, the unit takes 3,108 TRELLIS_COMB and 2,373 TRELLIS_FF. Every seed
meets both clocks, within the range of the two changes measured
apart below. The full device (`runs/full-device-18`) meets the planes at
167.3 MHz and above against 150.

## Exact error counts

The plane error counts were made exact through `rx` resets and past 65,535.
The write side of `plane_fifo` now totals the receiver's count steps in
`rx_clk` (a 16-bit compare against the last count, a registered step and a
16-bit total for each of six kinds), and the `core_clk` side gained the clear
handshake. The per-plane count logic in `core`, `rtl/core/plane_counts.v`, is
now part of the wrapper, so its `core_clk` paths are timed here too. We ran
`make planerx-ooc` on the change and the same synthesis and placement on the
parent commit c66ab2c, with the same tools.

| seed | `rx_clk` MHz (200), before | `rx_clk` MHz, after | `core_clk` MHz (120), before | `core_clk` MHz, after |
|---|---|---|---|---|
| 1 | 223.21 | 213.45 | 158.63 | 155.01 |
| 2 | 256.74 | 238.15 | 157.46 | 161.16 |
| 3 | 247.10 | 220.51 | 158.76 | 155.88 |

| resource | before | after |
|---|---|---|
| TRELLIS_COMB after packing | 2,479 | 3,101 |
| TRELLIS_FF | 2,074 | 2,379 |
| DP16KD | 2 | 2 |
| LUT4 / PFUMX / L6MUX21 / CCU2C, flat synthesis | 1,729 / 118 / 9 / 246 | 1,933 / 114 / 2 / 413 |

Every seed still meets both clocks, but `rx_clk` lost 10 to 27 MHz. Seed 2 is
led by the new step compare (receiver count into `totals[3].step`, 4.20 ns),
seeds 1 and 3 by the receiver's CRC verdict registers (4.53 to 4.68 ns, mostly
routing). A first version added the step to the total in the same cycle as
the compare and reached 213.40 to 227.07 MHz, led by that path on two seeds,
so the step is now registered. The `core_clk` side is led by the FIFO RAM
read port into `cell_data` on every seed, as before, so the counts are not
on its worst path. The full device was not rerun with this change.

## Rerun for the bad-frame run, 78f3796

The receiver now keeps one 2-bit run of bad frames of either kind in place
of a 2-bit sync run and a 4-bit CRC run. We ran `make -j3 planerx-ooc` on
78f3796, and the same synthesis and seeds on the `plane_rx.v` of c66ab2c
for the before columns, with the same tools.

| seed | `rx_clk` MHz (200), before | `rx_clk` MHz, now | `core_clk` MHz (120), before | `core_clk` MHz, now |
|---|---|---|---|---|
| 1 | 256.74 | 248.69 | 157.46 | 162.58 |
| 2 | 202.10 | 246.06 | 152.65 | 162.44 |
| 3 | 247.10 | 237.42 | 158.76 | 165.51 |

Synthesis gives 1,725 LUT4, 117 PFUMX, 11 L6MUX21, 246 CCU2C and 2,069
flip-flops, against 1,729, 118, 9, 246 and 2,074 before. The new run limit
leads `rx_clk` on seeds 1 and 3 (`crc_high_ok` and `crc_low_ok` into
`bad_frames`, 4.02 and 4.21 ns of path), and the acquisition verdict into
the state register on seed 2 (4.06 ns).

## Rerun on 7a054ea

`plane_rx.v` changed after the record below (e9c1974, an eye of 21 taps for
training, and 144f8f7, the PLL planes' edge clock from their pin), while
`plane_fifo.v`, which holds the `core_clk` side, did not. We ran
`make planerx-ooc` again on 7a054ea. The `build/planerx` folder had to be
made by hand first, because the synthesis rule writes its log there before
any rule creates it.

| seed | `core_clk` MHz (120), before | `core_clk` MHz, now | `rx_clk` MHz (200), before | `rx_clk` MHz, now |
|---|---|---|---|---|
| 1 | 157.36 | 159.36 | 237.08 | 253.61 |
| 2 | 157.75 | 159.46 | 244.74 | 245.40 |
| 3 | 158.91 | 158.78 | 252.59 | 267.31 |

The before columns are the last result below, taken on bcbfdf1.

| resource | before | now |
|---|---|---|
| TRELLIS_COMB after packing | 2,468 | 2,486 |
| TRELLIS_FF | 2,073 | 2,073 |
| DP16KD | 2 | 2 |
| LUT4 / PFUMX / L6MUX21 / CCU2C, flat synthesis | 1,726 / 115 / 12 / 242 | 1,736 / 118 / 12 / 246 |

The `core_clk` side is still led by the read port of the FIFO RAM into the
assembly register `cell_data`, 6.27 to 6.30 ns, of which 4.44 ns is the
DP16KD clock to output with its output register off. On `rx_clk` the worst
paths are the state into `fails_second` (3.94 ns, seed 1), the idle pattern
flag into `sightings` (4.08 ns, seed 2) and the timer into `offset`
(3.74 ns, seed 3).

## Earlier record, bcbfdf1

One receive plane (`plane_rx` and `plane_fifo`, wrapped by `tb/rx/plane_ooc.v`) is synthesized with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --out-of-context` on the LFE5U-85F, speed grade 8. Both clocks are constrained in the same run from a pre-pack script, `rx_clk` at 200 MHz and `core_clk` at 120 MHz, a third over the 150 MHz and 90 MHz they run at. The shared `rtl/ecc/hsiao_encode.v` is used.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.

```
make planerx-ooc                 # seeds 1 to 3 side by side, fails on a missed clock
```

## Result

Every seed now meets both clocks.

| seed | `rx_clk` MHz, before | `rx_clk` MHz, after | `core_clk` MHz, before | `core_clk` MHz, after |
|---|---|---|---|---|
| 1 | 167.34 | 214.45 | 156.20 | 163.45 |
| 2 | 179.89 | 215.84 | 158.78 | 160.08 |
| 3 | 178.22 | 219.39 | 157.58 | 160.95 |

The before column is the tree as it stood ahead of this change, rerun with the same tools. It differs from the 178 to 184 MHz of the previous record because `plane_rx` had been revised since that record was taken.

| resource | before | after |
|---|---|---|
| TRELLIS_COMB after packing | 2,569 | 2,433 |
| TRELLIS_FF | 1,838 | 1,945 |
| DP16KD | 2 | 2 |
| LUT4 / PFUMX / L6MUX21 / CCU2C, flat synthesis | 1,785 / 126 / 12 / 253 | 1,691 / 119 / 8 / 242 |

The 107 added flip-flops are the registered CRC data term and received CRC half (48), the registered `latest - offset` of the deskew (28), and the frame-end events and training flags (31).

## Cause

The paths named in the previous record look spread, but the frame-end and deskew paths have one cause. The receiver made each decision in the cycle of the compare that fed it. The frame-end classification drove the counters and the state register directly, and the deskew range check, the sweep flags and the timer compares all fed the same next-state logic of `state` and `timer`. Yosys shares LUTs across that logic (in the routed reports they carry names from the input of `sync_ok`), so whichever input arrives last on a seed leads the report. The routed reports of the tree before the change show that logic on every seed:

```
seed 1  receiver.latest    -> skew_needed (7-bit subtract) -> ... -> receiver.state   5.98 ns
seed 2  receiver.offset[3] -> skew_needed (7-bit subtract) -> ... -> receiver.state   5.56 ns
seed 3  receiver.moving[2] -> 5 LUT levels                        -> receiver.timer   5.61 ns
```

The inputs to that cone were:

- the deskew range check, a subtract and a compare on `latest - offset` taken straight into the state register
- the frame-end classification, which compared the CRC, checked the sync word, chose among five counters and decided lock in one cycle, with a 16-bit saturating increment behind it
- 12-bit equality compares of the timer against each state's terminal count
- carry-chain range compares on `word_index` for the CRC span and the stored-word positions

The CRC was a separate cause. The bit-serial `crc_step` over 16 data bits and the 32-bit state, with a mux for the initial value, mapped to about five LUT levels on the synthesized netlist. Each output bit needs at most 10 state bits and 10 data bits, so two levels would do. Even with the data term split off and registered, `crc_step(0, word)` still mapped to five levels in a routed run, so the serial XOR order of the function survives into the mapping.

## Fix

All the changes are in `rtl/rx/plane_rx.v`.

- The frame-end verdict is registered as single event bits (acquired, acquisition failed, lock lost, and one bit per counter). The state, `locked` and the counters act on them one cycle later. Each counter increments on its event bit unless it already reads `16'hFFFF`.
- The CRC is split into a data term, registered from the previous word, and a state term. Both are balanced XOR trees built from tap masks that constant functions derive from `crc_step`. The state is loaded with all ones at word 1 and runs a word behind, so its last step lands with word 38. The received high half is held and both halves are compared at word 39.
- The deskew takes ten steps instead of five, and each step holds one compare or one add. The wrap of the phase difference, the two stages of the latest-lane search, `latest - offset` and the range check are each registered.
- Each state starts its timer from zero, so a terminal count only needs the bits that are set in it. `reached(timer, count)` replaces the 12-bit equality compares.
- The CRC span and the stored-word positions are 64-bit masks indexed by `word_index`, which map to one LUT level.
- The sync compare is made on the word ahead of the `word` register (`word_is_sync`). The idle-pattern check, the any-lane-moving flag and the run-length compare of the sweep evaluation are registered a cycle before use. The lane rotation is a case on `rotation` instead of a part-select with a subtract.
- The frame fields (type, plane, received CRC, CRC verdicts) are taken on their word in every state, which keeps the state decode off their enables. They are read only at the end of a found frame.

After the fix, the worst `rx_clk` paths are about 4.6 ns on every seed:

```
seed 1  receiver.crc_high_ok -> 4 LUT levels -> receiver.bad_crc_run   4.66 ns
seed 2  receiver.state       -> 4 LUT levels -> receiver.timer         4.63 ns
seed 3  receiver.timer       -> 4 LUT levels -> receiver.timer         4.56 ns
```

The `core_clk` side is unchanged and is still led by the read port of the cell memory, 4.1 to 4.26 ns clock to output with the EBR output register off, followed by the assembly register load (6.12 to 6.25 ns in all, against 6.30 to 6.40 ns before).

## Behaviour at the ports

The frames accepted, the counts, and the training and lock rules are unchanged. The latency from the pins to the FIFO write and the cycle of `wr_commit` are also unchanged. Three things move:

- `locked` rises and falls one `rx` cycle (6.7 ns) later. The specification's 1.07 us to loss of lock is four frames and does not count the pipeline, so it stands.
- Every count, including a reset drop refused by the FIFO at a commit, shows one cycle later.
- Training takes five cycles more in the deskew, and the idle-pattern count of a tap is sampled one cycle later. Both windows move together.

## Steps

| step | `rx_clk` MHz, seeds 1 / 2 / 3 | worst path after the step |
|---|---|---|
| before | 167.34 / 179.89 / 178.22 | deskew range check and sweep flags into `state` and `timer` |
| frame-end events, CRC split, deskew check registered, terminal counts | 197.39 / 187.83 / 185.32 | `word_index` range compares into the stored-word enable |
| word positions as masks | 189.11 / 176.40 / 192.49 | run-length compare into the best-run registers |
| run-length compare registered | 213.63 / 203.96 / 218.29 | FIFO write enable on seed 2, 4.90 ns |
| frame fields without the state decode | 207.21 / 202.10 / 211.10 | CRC data term at five levels, lane rotation subtract, latest-lane compare and select |
| balanced CRC taps, rotation as a case, latest-lane compare split | 214.45 / 215.84 / 219.39 | frame-end verdict, `state` and `timer`, about 4.6 ns |

The dip on seed 2 at the second step shows that the run-length compare had been hidden behind the paths fixed before it.

## Checks

- `make planerx-test`: lint clean, 13 runs passed, 3 planted faults detected. Against the same runs on the unchanged receiver, the send and count lines agree except in three runs, where the later lock moves the frames against the resets. In `rxreset` and `case5` with word 7 one cell more is committed and then discarded in the handshake, and in `corereset` seven cells more are counted as reset drops. Every check of those runs passes.
- `make top-smoke`: fails on review finding F2 (six cells lost in lossless classes after the plane 2 clock stop), as before. Every other check and both model comparisons pass, and every INFO, PASS and FAIL line is identical to a run with the unchanged receiver.
- `make top-long`: `oversub`, `fullrate`, `burst3` and `r2` pass, each matching the model.
- `make lint`: no warning in `rtl/rx`. The target fails on 101 warnings in `rtl/core/admit.v`.

## Not checked

- Paths between the two clocks are not constrained in this run. They are the Gray pointers, the handshake flags, the heartbeat and lock levels and the 96-bit status snapshot. The snapshot needs a bound of about two `core` periods from `status_hold` to `rx_status`, which is for the full-device constraints.
- nextpnr reports no hold figure in this run, and seeds beyond 3 were not run.
- No project check compares the tap-mask CRC with `crc_step`. We compared them once, outside the flow, on the 48 unit vectors of state and word and on 200,000 random vectors, with no mismatch, and a flipped tap failed that comparison. Both sides are linear, so the unit vectors decide it. In the benches the CRC error counts match the sent tallies exactly.

![placement, seed 1](placement.png)

The picture shows seed 1 on the whole die. The receiver is blue, the FIFO and assembly register orange and the two EBR red. Out of context the placer put the plane near the top of the die, away from where it will sit beside the left-edge I/O.

## Margin for the full device

In the full device (`runs/full-device-4`) the planes reach 137.5 to 171.3 MHz against 150, and their worst paths are the receiver's state into its timer (1.48 ns logic, 5.80 ns routing on plane 3, seed 4) and the ECC encoder into the FIFO write data. The logic that closes out of context spreads there, so every level of logic costs a long route. We took 250 MHz out of context as the margin that the spread asks for. `make planerx-ooc-probe` runs the same netlist with `rx_clk` at 250 MHz and reports the figures without judging them. The 200 MHz target of `make planerx-ooc` is unchanged.

Before the change the leading paths were the frame-end verdict, the FIFO's state decode into the block RAM write enable and a terminal count into the reset of the fail counts:

```
seed 1  receiver.crc_high_ok -> 5 levels -> receiver.bad_crc_run                4.88 ns
seed 2  fifo.core_acknowledge_sync -> rx_state decode -> fifo.memory ADA2       4.52 ns
seed 3  receiver.timer -> terminal count and state -> fails_first reset (LSR)   4.68 ns
```

### Fix

- Every terminal count of the training timer is taken into a flag a cycle early, from the count one below. The step cycles of `T_EVAL`, `T_CENTRE`, `T_BACK` and `T_DESKEW` get flags too. A state that leaves only on its own flag clears the flag as it leaves, so the flag implies the state. The timer clear is one OR of these flags, which maps to the flip-flops' LSR.
- The actions of `T_EVAL`, `T_CENTRE` and `T_BACK` are taken on their flags, outside the state decode. Their compares (pass, longer run, centre, short eye) are registered in every cycle, and the fail counts are cleared through the whole of `T_SETTLE`.
- The lane registers that `T_LOAD` clears are cleared by a per-lane copy of the state, a cycle late, which takes about 110 loads off one state flip-flop.
- The sync word compare is made a lane at a time, from a four-bit shift register of nibble compares kept beside the deskew delay line.
- The frame verdict reads precomputed flags: the run limits, `cell_ready` (locked, sync word, cell type, own plane) and `keep_cell` (accepted, no FIFO hold since). A commit is a function of five registers. A good cell frame that is not committed is counted as a full or reset drop a cycle after the verdict.
- The stored-word enable is taken a cycle ahead and the stored-word number comes from `word_index`.
- The ECC encoder is split into two halves of the data word. Their check bytes are registered and combined a cycle later, so the XOR trees span two stages. The last stored word now reaches the FIFO RAM with word 0 of the next frame, which is still a cycle before the commit moves the write pointer.
- The FIFO keeps `rx_state == R_RUN` in a flip-flop of its own for `wr_hold`, `wr_ready` and the RAM write enable.

### Result

| seed | `rx_clk` MHz, before | `rx_clk` MHz, after | `core_clk` MHz, before | `core_clk` MHz, after |
|---|---|---|---|---|
| 1 | 204.75 | 237.08 | 164.50 | 157.36 |
| 2 | 221.39 | 244.74 | 160.95 | 157.75 |
| 3 | 213.86 | 252.59 | 162.50 | 158.91 |

Both columns are `make planerx-ooc` at 200 MHz. The tree before the change and the step with the per-lane copy below were also run with the probe, and at 250 MHz they gave the same figures to the last digit on every seed, so the target does not change how nextpnr places and routes this netlist. Seed 3 reaches 252.59 MHz. Seeds 1 and 2 stay below 250 MHz, at 237.08 and 244.74 MHz.

| step | `rx_clk` MHz at 250, seeds 1 / 2 / 3 | worst path after the step |
|---|---|---|
| before | 204.75 / 221.39 / 213.86 | as above |
| terminal count flags, verdict flags, split encoder, FIFO run flag | 227.07 / 216.50 / 239.64 | timer into the tap enable, best length reset, skew into the sync compare |
| step flags for `T_EVAL`, `T_CENTRE`, `T_BACK`, sync compare per lane | 240.67 / 231.80 / 217.72 | CRC compare, verdict into `count_reset`, `tap > centre` |
| `keep_cell`, `cell_ready`, a stage after `tap > centre` | 223.71 / 211.86 / 237.02 | pattern into `rotation`, state into `best_length`, word position decodes |
| actions outside the state decode, stored-word number from `word_index` | 232.07 / 245.34 / 232.72 | next-state logic of `state` |
| flags that imply their state, `T_DESKEW` and all-confirmed flags | 240.79 / 234.36 / 233.32 | next-state logic, state into `run_length` reset |
| per-lane copy of `T_LOAD` | 218.01 / 244.38 / 244.02 | word position decode into the stored-word enable |
| stored-word enable a cycle ahead | 245.70 / 243.01 / 235.90 | short-eye compares into their OR, a carry chain and two levels |
| three-cycle `T_CENTRE`, so the OR is registered apart | 248.82 / 227.01 / 254.39 | 32-bit CRC compare in one flip-flop |
| the two CRC halves compared apart again | 247.04 / 247.95 / 230.84 | deskew offset compare (4.05 ns), verdict into `count_full` (4.03 and 4.33 ns) |
| drops counted a cycle after the verdict (committed) | 237.08 / 244.74 / 252.59 | a copy of the reset into the timer clear (4.22 ns), next-state logic of `state` (4.09 ns), FIFO write pointer into `space` (3.96 ns) |

From the per-lane copy on, the rows are `make planerx-ooc` at 200 MHz. The remaining paths are three or four levels with 2.5 to 3.1 ns of routing. Each step moved the worst path to another place in the receiver rather than removing a common cause, so the spread between seeds (about 16 MHz) is now larger than the gain of the last four steps.

| resource | before | after |
|---|---|---|
| TRELLIS_COMB after packing | 2,444 | 2,468 |
| TRELLIS_FF | 1,951 | 2,073 |
| DP16KD | 2 | 2 |
| LUT4 / PFUMX / L6MUX21 / CCU2C, flat synthesis | 1,702 / 126 / 8 / 242 | 1,726 / 115 / 12 / 242 |

Most of the 122 added flip-flops are the encoder stage (64 data bits, 16 check bits and 5 of word number and valid). The rest are the sync compare shift registers (16), the timer and step flags (11), the per-lane copies of `T_LOAD` (4), the extra `tap > centre` stage (4), and the verdict, stored-word and FIFO run flags. The plane monitor, which is not in this run, grows from 120 to 184 LUT4 and from 68 to 124 flip-flops with the four clock restart sequencers.

### Behaviour at the ports

- The last stored word of a cell is written into the FIFO RAM a cycle later. The commit and `wr_commit` keep their cycle.
- Alignment leaves `T_ALIGN` a cycle after the last lane is confirmed, and `T_CENTRE` takes three cycles, so training is two cycles longer.
- A FIFO hold that rises in the cycle of the verdict now lets the commit go out. The FIFO refuses it and the receiver counts a reset drop a cycle later, as it already did for a hold rising in the cycle of the commit. The count is the same.
- The full and reset drops of a refused cell are counted a cycle later.

### Checks

- `make planerx-test`: lint clean, the 13 runs pass, the 4 planted faults are detected, the clock restart run passes and its planted fault (STOP and RST swapped) is detected.
- `make lint`: no warning.
- `make top-smoke`, `make top-long` (`oversub`, `fullrate`, `burst3`, `r2`) and `make top-ecc` pass, each matching the model, and so does `make toptb-loopback`. `make top-smoke-icarus`, `make toptb-models` and `make top-smoke-bad` (its planted fault caught) were run one step earlier, before the drops moved a cycle after the verdict, and passed; they were not repeated.
- The 13 runs were repeated on the receiver before the change. Every log is identical except that of `loss`, where each of the three locks comes one frame (266.7 ns) later, because training now takes two cycles more and crosses a frame boundary there. The send and count lines of that run are identical too.

### Not checked

The full device has not been placed and routed with this receiver, so its plane figures are not known. Paths between the clocks, hold and seeds beyond 3 are unchecked, as in the earlier records.
