# Smoke run on the synthesized netlist

`make netlist-smoke` takes the flow's synthesized design
(`build/flow/fic_top.json` from `make synth`), writes it as a Verilog netlist
with `write_verilog -noattr`, and runs the smoke steps of the top-level
testbench against it in Verilator. The netlist is flat. Its logic cells are
simulated by the Yosys ECP5 models (`LUT4`, `PFUMX`, `L6MUX21`, `CCU2C`,
`TRELLIS_FF`, `TRELLIS_DPR16X4`) and its four tristate buffers by the Yosys
`$_TBUF_` model. The I/O cells and PLLs stay instances, so the bench's own
models in `tb/ecp5/` are used for them, as in the RTL run. The block RAMs use
`tb/gate/DP16KD.v`, which covers every setting the netlist has. `make
netlist` writes the netlist alone.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 48,008 | Yosys `common_sim.vh` |
| TRELLIS_FF | 18,728 | Yosys `common_sim.vh` |
| PFUMX, L6MUX21 | 9,114, 1,505 | Yosys `common_sim.vh` |
| CCU2C | 5,901 | Yosys `ccu2c_sim.vh` |
| DP16KD | 159 | `tb/gate/DP16KD.v` |
| TRELLIS_DPR16X4 | 80 | Yosys `common_sim.vh` |
| DELAYF, IDDRX2F, ODDRX2F, ODDRX1F | 16, 16, 9, 8 | `tb/ecp5/` |
| ECLKSYNCB, CLKDIVF, EHXPLLL | 5, 3, 4 | `tb/ecp5/` |
| `$_TBUF_` | 4 | Yosys `simcells.v` |

The block RAMs of the netlist come in five settings: the cell memory (110,
36 bits, output registers, synchronous reset), the plane FIFOs, the
counter RAM and the reorder context RAM (16, 36 bits pseudo dual port), the
free lists (6, 9 bits), the next-pointer RAM (3, 4 bits) and the reorder
window RAM (24, 1 bit). Every one has one width on both ports and an
all-zero initial content. The model stops on any other setting.

## Bench

The RTL bench reads the `core` boundary through hierarchical names that
the flat netlist no longer has, so `tb/gate/tb_netlist.v` repeats its smoke
steps in the same order and spacing against the netlist. It uses the same
fabric, plane transmitter, line receiver, host and scoreboard modules from
`tb/top/` unchanged. Two nets keep their RTL names in the netlist and are
read as probes: `core_register_rst`, for the host read in the first cycle
after the board reset, and `core.xoff`, which the scoreboard times against
the pause frames. Nothing is forced or written into the netlist.

The netlist was synthesized with the default lane training parameters,
since its parameters are fixed at synthesis. Each plane therefore trains at
full length, where the RTL run shortens the training windows, and every step
that waits for a plane takes longer (see the table below).

The run passes on `PASS smoke` with no FAIL or ERROR line, the rule of the
RTL run without its model comparison. The checks it keeps are:

- every line frame good once the line receiver has locked (sync, CRC,
  frame count, idle frames empty, no reserved type), and no break outside
  the tx reset,
- every delivered cell sent by a plane with a good CRC, with its payload,
  delivered once, in order within its source and class,
- no lossless cell lost, no drop counted in a lossless class, every lost
  lossy cell covered by the drop and discard counters read over the host
  port, drops by source equal to drops by class, lossless loss counter zero,
- headroom high-water marks, read over the host port, at most 38,
- pause latency of at most 500 ns from each XOFF rise of `core.xoff` to a
  pause frame on every plane,
- the host read in the first cycle after the board reset and the
  identification register,
- every plane back up after its soft reset and after the plane 2 clock
  stop, and the line quiet at the end of the drain,
- at least one cell delivered, a check the RTL bench does not have.

The checks of the RTL smoke run that this run drops are:

- the comparison of the recorded `core` boundary trace with the reference
  model, every field and 26 counters,
- the host counters of drops, lossless loss, late, duplicate and overrun
  discards, passed and timeout skips and relearns against the totals at the
  `core` boundary (the pin run only checks them against the scoreboard),
- the memory order checker on every column of the cell memory,
- the counts of three arrivals of one context in one cycle and of arrivals
  in the first cycle after a `core` reset, which the smoke case reports
  without a limit.

## Result

On the RTL of commit 6029b41 the netlist run passed. The RTL smoke run of
the same commit (`make top-smoke`) is given beside it. The netlist run is
longer because of the full-length training, so its traffic runs for more
time and it carries more cells. The figures of the two runs are therefore
not expected to be equal.

| | RTL, `make top-smoke` | netlist, `make netlist-smoke` |
|---|---|---|
| planes up (bring-up, `rx0` reset, plane 2 clock stop) | 84.2, 216.6, 333.6 us | 295.2, 638.6, 967.6 us |
| cells sprayed, sent | 2,080, 2,078 | 5,461, 5,460 |
| cells delivered | 1,962 | 5,248 |
| excused (corrupted, lost with a plane, or sent in a reset or clock-stop window) | 118 | 213 |
| lost, drops, lossless loss | 0, 0, 0 | 0, 0, 0 |
| XOFF edges | 0 | 0 |
| line frames | 3,704 | 8,535 |
| model comparison | 2 segments match, 26 counters | not run |
| memory order | 18,540 writes and 17,712 reads, 0 violations | not run |
| simulation time | 59 s | 313 s (`-Os`), 332 s (`-O1`) |

```
INFO smoke: planes 1111 taking cells at 295.2 us
INFO smoke: planes 1111 taking cells at 638.6 us
INFO smoke: planes 1111 taking cells at 967.6 us
INFO smoke: host counters: drops 0, lossless loss 0, late 0, duplicate 0, overrun 0
INFO scoreboard: 5461 cells sprayed, 5460 sent, 5248 delivered, 0 resent after a tx reset, 213 excused
INFO pause: 0 XOFF edges, worst latency 0.0 ns, 0 short, 0 during tx reset
INFO smoke: 5248 cells delivered, 8535 line frames
PASS smoke
```

The smoke traffic never sets XOFF, in the RTL run as in this one, so the
pause latency check had nothing to time.

## Times

The run does not meet the 15 minutes we aimed at. Synthesis and the
Verilator build of the 79 MB netlist take most of it.

| Step | Time |
|---|---|
| `make synth` | 8 min |
| netlist written by Yosys | 12 s |
| Verilator build at `-Os` (Verilator's default): netlist model 7 min and 3.3 GB, C++ 39 min | 46 min |
| Verilator build at `-O1`, cold code at `-O0` (the committed setting) | 13.8 min |
| smoke simulation | 313 s at `-Os`, 332 s at `-O1` |
| whole run from RTL at `-O1` | about 28 min |
| planted fault: second Verilator build, then its run | 16.5 min, then 256 to 311 s |

The `-Os` build predates the bench's early stop on a rejected line frame
(`+stop_on_line_error`), which neither smoke run uses. Both builds gave the
same result line for line.

Icarus was tried on the same netlist and bench. It compiled in 514 s, and
in a 300 s run, loading included, it reached 20 us of simulated time. The
smoke case runs past 0.97 ms (the last plane is back at 967.6 us), several
hours at that rate, so Icarus was not run further.

## Planted fault

`make netlist-smoke-bad` copies the flow JSON, inverts the truth table of
the LUT4 that feeds bit 5 of the line framer's output word
(`core.transmit.framer.line_word`, found by `scripts/gate_plant.py` through
the flip-flop it drives), and runs the smoke case against that netlist. It
must fail on lost lossless cells, and it did:

```
gate_plant: core.transmit.framer.crc_due_LUT4_C_Z_LUT4_D_Z_LUT4_Z_9 feeds core.transmit.framer.line_word[5], INIT f0cc -> 0f33
FAIL scoreboard: class 4 is lossless and lost 328 cells
FAIL scoreboard: 2607 cells lost and 2853 excused, counters give 0 drops and 0 discards
INFO smoke: 0 cells delivered, 0 line frames
FAIL smoke: 10 errors
```

Every line frame fails its CRC, so the line receiver never locks. It
reports a bad frame only after it has seen a good one, so it printed no
error of its own, and the fault shows only at the end of the run as cells
never delivered. A run against a netlist that breaks the line from the
start is therefore caught by the loss checks and by the bench's check that
at least one cell was delivered, not by the line receiver.

## Not checked

- The trace comparison with the model and the checks listed above.
- The netlist is simulated two-state in Verilator, and every flip-flop
  starts at its configuration value, so X is not examined here (the
  four-state run does that on the RTL).
- No timing: the netlist is zero-delay, and the cell delays are not used.
- The DP16KD behaviour is our own model, written from the settings Yosys
  emits. A read and a write of one address on the same edge return the old
  word, which no vendor source at hand confirms.
- The bench's own smoke steps are repeated in `tb/gate/tb_netlist.v`, so a
  change to the RTL bench's smoke case must be carried over by hand.
- No equivalence check of the netlist against the RTL. This run compares
  behaviour at the pins on one case, and the smoke traffic never sets XOFF,
  so the pause path of the netlist is exercised only with XOFF clear.

## Rerun under make results

`make netlist-smoke` ran again as a step of `make results` on a clean
checkout of ddbb139, on the netlist that the suite's `make pack` step had
synthesized from that commit's RTL (the registered-pop admission unit). It
passes with no loss. The Verilator build took 1,148 s and the run 552 s,
beside the other steps of the same make.

```
INFO smoke: planes 1111 taking cells at 298.2 us
INFO smoke: host counters: drops 0, lossless loss 0, late 0, duplicate 0, overrun 0
INFO scoreboard: 5472 cells sprayed, 5470 sent, 5255 delivered, 0 resent after a tx reset, 217 excused, 0 discarded on purpose
INFO smoke: 5255 cells delivered, 8550 line frames
PASS smoke
```

## Rerun with the charged pool test

`make netlist-smoke` ran from a clean checkout of bdd16cf (the RTL of 7db155e),
synthesizing its own netlist, beside other jobs. It passes with no loss and the
same counts. The Verilator build took 967 s and the run 735 s.

```
INFO smoke: host counters: drops 0, lossless loss 0, late 0, duplicate 0, overrun 0
INFO scoreboard: 5472 cells sprayed, 5470 sent, 5255 delivered, 0 resent after a tx reset, 217 excused, 0 discarded on purpose
INFO smoke: 5255 cells delivered, 8550 line frames
PASS smoke
```

## Rerun on b0f0b7f, one admission decision a cycle

`make synth` and then `make netlist-smoke` ran in a worktree of b0f0b7f with
no local change and an empty build folder, so the netlist was synthesized
from that commit's RTL. The run passes with no loss, and every INFO line of
its log, the per-class lines included, equals that of the release run:

```
INFO smoke: planes 1111 taking cells at 298.2 us
INFO smoke: host counters: drops 0, lossless loss 0, late 0, duplicate 0, overrun 0
INFO scoreboard: 5472 cells sprayed, 5470 sent, 5255 delivered, 0 resent after a tx reset, 217 excused, 0 discarded on purpose
INFO smoke: 5255 cells delivered, 8550 line frames
PASS smoke
```

The smoke traffic loads admission lightly. It sets no XOFF, drops no cell
and uses no headroom (the high-water mark of every class is 0), so every
arrival is admitted with either admission unit, and the counts at the pins
came out the same.

| | release run, 45725b4 | b0f0b7f |
|---|---|---|
| cells sprayed, sent, delivered, excused | 5,472, 5,470, 5,255, 217 | the same |
| lost, drops, lossless loss, XOFF edges | 0, 0, 0, 0 | the same |
| LUT4, TRELLIS_FF | 45,890, 22,261 | 41,715, 22,893 |
| PFUMX, L6MUX21, CCU2C | 8,728, 953, 5,510 | 8,940, 797, 5,531 |
| DP16KD, TRELLIS_DPR16X4 | 160, 88 | 160, 88 |
| synthesis | by the suite's `make pack`, not timed apart | `make synth`, 358 s |
| Verilator build, smoke simulation | 969 s, 458 s | 828 s, 427 s |
| `make netlist-smoke` after synthesis | 24.0 min | 21.1 min |

The run shared the machine with other device and simulation jobs, and its
Verilator build overlapped the end of `make coverage` and the four-state
run, so the times compare only roughly.

The planted fault of `make netlist-smoke-bad` still lands on the LUT4 that
feeds bit 5 of the framer's line word in the new netlist, and the run fails
on lost lossless cells and on no cell delivered, as before. The target took
1,212 s, its smoke simulation 345 s.

```
gate_plant: core.transmit.framer.crc_due_LUT4_C_Z_LUT4_D_Z_LUT4_Z feeds core.transmit.framer.line_word[5], INIT f0cc -> 0f33
FAIL scoreboard: class 4 is lossless and lost 327 cells
FAIL scoreboard: 2604 cells lost and 2866 excused, counters give 0 drops and 0 discards
FAIL smoke: no cell delivered
netlist-smoke-bad: the inverted line word bit was caught as lost lossless cells
```

As before, the netlist runs two-state with zero delay, only the smoke case
runs on it, and nothing proves it equal to the RTL.

## Rerun on 2ca562d

`make netlist-smoke` ran again on the netlist of 2ca562d, synthesized for
the fourteenth device run, after the take into the crossing FIFOs was
registered and the admission changes of that run. It passes with the same
counts as on b0f0b7f. The Verilator build took 1,134 s and the simulation
484 s, beside other jobs.

```
INFO scoreboard: 5472 cells sprayed, 5470 sent, 5255 delivered, 0 resent after a tx reset, 217 excused, 0 discarded on purpose
INFO smoke: 5255 cells delivered, 8550 line frames
PASS smoke
```

The planted fault, the coverage and the four-state run were not repeated on
2ca562d.

## Release 1.1

The release run (`runs/release-1.1`, d99c03f) built the bench against the
netlist synthesized in that run in 466 s and ran it in 172 s. It delivered
5,255 of 5,472 sprayed cells in order, 217 excused by the bench, with no
drop and no lossless loss in the host counters, the counts of every run
before.
