# Line coverage of the RTL

We measure line coverage with Verilator's own coverage points. Every bench is
built with `--coverage-line`, each run writes its own data file, and
`verilator_coverage --write` merges them. `scripts/check_coverage.py` then
reads the merged file and reports every file under `rtl/` except the
stand-in core under `rtl/stub/`.

A Verilator line point is a statement block, not a physical line. Each
`always` or `initial` body, each branch of an `if`, `else if` or `else`, each
`case` item, and each arm of a `?:` is one point, so a ten-line `if` body
with no branch inside counts once. The script merges the points of every
instance of a module by source position, so a block is covered when any
instance reached it. Continuous assignments without a `?:` and module
instances carry no points. A file made only of those is accepted without
points when a file with hit points instantiates it, and is listed as `n/a`.

The tools were Verilator 5.046 and the RTL as of 6029b41.

## Commands

```
make -j3 coverage            # builds, runs, merges, reports; fails below 90 % or on a failed run
make coverage-top            # the same threshold on the top-level bench alone
make coverage-selftest       # bad inputs to the checker and planted faults in tb/cov
```

`make coverage` takes the top-level tests from the `test == "NAME"`
comparisons in `tb/top/tb_fic_top.v` (at this commit: bringup, burst3, ecc,
fullrate, oversub, r2, smoke), so a new test is measured without an edit.
`COV_TESTS="smoke ecc"` on the command line overrides the list. The products
are in `build/coverage`: `table.txt`, `table-top.txt`, `verdicts.txt` and the
annotated sources in `annotated/`, where uncovered points read `%000000`.

A run counts only with exit status 0, its PASS line and no FAIL or ERROR
line, within 30 minutes. The admission,
reorder and queue runs must also match the reference model. The top-level
runs are judged by the bench alone here; the trace comparison with the model
is left to `make top-smoke` and `make top-long`.

## Benches

| bench | runs | passed |
|---|---|---|
| `tb_fic_top` | 7 tests | 7 |
| `tb_admit` | seeds 1 to 4, 20,000 cycles, with the model | 4 |
| `tb_class_queues` | mixed-1, mixed-2, long-4, reset-5, full-6, with the model | 5 |
| `tb_reorder` | 8 random profiles and 20 directed cases, with the model | 28 |
| `tb_plane_rx` | traffic, loss, rxreset, corereset, case5 at words 0 to 8 | 13 |
| `tb_regs`, `tb_line`, `tb_hsiao` | one run each | 3 |
| `tb_plane_fifo_overlap`, `tb_line_fifo_overlap` (new, `tb/cov`) | one run each | 2 |

Three unit benches built under Verilator but failed their own checks there
while they passed under Icarus. In each the bench was at fault, not the RTL,
and each was exposed because Verilator's `$random` gives a different
sequence from Icarus's:

- `tb_cell_read` rewrote a cell while its last read was still in flight, so
  its output check expected the new cell; it failed on 11 of 15 other seeds
  in Icarus too. The bench now waits for outstanding reads and checks that it
  did.
- `tb_cell_bank` shared a module-level loop variable with its scoreboard, so
  one section drove bank 3 of three. Icarus read the out-of-range flag as X
  and skipped the check; Verilator read 0. The section has its own variable
  and bank numbers are checked.
- `tb_pause` timed fewer than 1,000 sets with other stimulus, and judged a
  held clear before the frame that carried it had arrived. It now draws from
  its own generator, so both simulators see the same stimulus.

After those fixes the three benches are part of `make coverage`. The figures
above were taken before they were added; they lose nothing, because the
top-level bench covers `cell_bank.v`, `cell_read.v` and `pause_tx.v` in full.

## Results

Points hit, out of the points in each file.

| file | points | top-level bench alone | all benches, before `tb/cov` | all benches, after `tb/cov` |
|---|---|---|---|---|
| `core/admit.v` | 156 | 135 | 156 | 156 |
| `core/admit_free_list.v` | 15 | 14 | 15 | 15 |
| `core/cell_bank.v` | 16 | 16 | 16 | 16 |
| `core/cell_read.v` | 43 | 43 | 43 | 43 |
| `core/class_queues.v` | 30 | 28 | 30 | 30 |
| `core/class_queues_next_ram.v` | 6 | 6 | 6 | 6 |
| `core/class_queues_scheduler.v` | 19 | 17 | 19 | 19 |
| `core/fic_core.v` | 9 | 8 | 8 | 8 |
| `core/plane_monitor.v` | 15 | 15 | 15 | 15 |
| `core/qspi_slave.v` | 32 | 28 | 32 | 32 |
| `core/regs.v` | 166 | 133 | 159 | 159 |
| `core/reorder.v` | 82 | 82 | 82 | 82 |
| `core/reorder_arrival_queue.v` | 36 | 36 | 36 | 36 |
| `core/reorder_derive.v` | 2 | 2 | 2 | 2 |
| `core/reorder_lutram.v` | 3 | 3 | 3 | 3 |
| `core/reorder_pending_queue.v` | 17 | 17 | 17 | 17 |
| `core/reorder_planes.v` | 15 | 15 | 15 | 15 |
| `core/reorder_ram.v` | 4 | 4 | 4 | 4 |
| `core/reorder_step.v` | 97 | 67 | 96 | 96 |
| `fic_top.v` | 2 | 2 | 2 | 2 |
| `io/reset_sync.v` | 3 | 3 | 3 | 3 |
| `rx/plane_fifo.v` | 112 | 106 | 108 | 110 |
| `rx/plane_rx.v` | 188 | 157 | 172 | 172 |
| `rx/plane_sync.v` | 1 | 1 | 1 | 1 |
| `tx/line_fifo.v` | 80 | 76 | 77 | 78 |
| `tx/line_tx.v` | 29 | 29 | 29 | 29 |
| `tx/pause_tx.v` | 14 | 14 | 14 | 14 |
| total | 1,192 | 1,057 (88.7 %) | 1,160 (97.3 %) | 1,163 (97.6 %) |

```
PASS coverage: total 97.6% of 1192 points, at least 90.0%
coverage: 61 bench runs passed
```

The top-level bench alone covers 88.7 %, below the 90 % that the release
asks for. All benches together cover 97.6 %, and `make coverage` applies the
bar to that figure. `make coverage-top` fails, on the total and on
`rtl/ecc/hsiao_check.v`, which nothing in the product instantiates (only
`tb_hsiao` uses it).

Fourteen files carry no points because they hold only assignments and
instances: `clock_generation.v` and the five I/O wrappers in `rtl/io`,
`tx_side.v`, `line_crc32.v`, `reorder_distance.v`, `reorder_floor.v`, and the
four Hsiao files. Their logic shows up only through the blocks that read it.

## Run time

A clean `make -j3 coverage` took 9 min 24 s (24 min 45 s of CPU). The
top-level bench builds first with three jobs in about 3 min, and the unit
benches then build with one job each beside the top-level runs. The longest
run is `oversub` at 200 s under coverage; the other top-level tests take
31 to 67 s and every unit run under 12 s. With nothing changed, a repeat
merges and reports in 2 s.

## Uncovered blocks

With the top-level bench alone, 135 points are missed:

| unit | missed | what they are | stimulus that reaches them |
|---|---|---|---|
| `reorder_step` | 30 | stray timer and flush, relearn, gap-timer expiry, skips by passed frontier and by timeout, stale-epoch frontier updates | late, duplicate and beyond-window cells, a source that restarts its numbering, a plane held down past the plane-down timeout (since driven by the top-level `discards` and plane-loss cases) |
| `regs` | 33 | reads of plane, clock, pending and configuration status, the hysteresis and timeout registers; writes below and above the clamps; drops from several planes in one cycle; 5 points of a function used only for a constant | a register sweep over QSPI after bring-up; out-of-range timeout writes; lossy drops on all four planes together |
| `plane_rx` | 31 | training restarts (narrow eye, failed alignment, skew over three words, no sync), word-offset wrap, acquire failure, sync, plane and full-FIFO counts, loss of lock; 6 points of the CRC functions, used only for constants | a fabric model that sends bad sync words, wrong plane numbers, lane skews beyond deskew, and stops taking cells |
| `admit` | 21 | negative alpha shifts, lossy drops at region 3, headroom beyond the last case item, pending rises of G and H and their later application, bank donor steering | classes configured with alpha below one, a lossy class driven over its limit, the rewrite of P and then G7 in mid-traffic of review finding R8, one bank filled ahead of the others |
| `plane_fifo`, `line_fifo` | 10 | a reset of one side meeting the other side's handshake; a complete cell discarded on an `rx` reset; the `default` arms of the state machines | overlapping `rx` and `core` resets, and `tx` and `core` resets; an `rx` reset while cells wait in the FIFO |
| `qspi_slave` | 4 | short transaction, unknown command, unmapped read | the error cases of the host port |
| other | 6 | class queue and deficit corners, free-list push into an empty list, a rise of more than 15 in a plane count between two samples | long strict-priority backlogs; a plane count burst |

All benches together miss 29 points:

- 11 points lie in constant functions that are evaluated only at elaboration
  (`crc_step`, `data_taps` and `state_taps` in `plane_rx.v`,
  `counter_ram_address` in `regs.v`). No run can reach them, and they stay in
  the count.
- 4 points are the `default` arms of the FIFO state machines in
  `plane_fifo.v` and `line_fifo.v`, which no legal state reaches.
- 10 points in `plane_rx.v` are training restarts, word-offset wraps and
  deskew orderings (lines 362, 405, 425 to 440, 452, 460, 508): a narrow eye,
  an alignment or hunt time-out, a skew over three words, a failed acquire,
  and lanes 1 or 3 arriving later than lanes 0 or 2. A lane model with a
  narrow eye, a missing pattern or a wide skew would reach them.
- 2 points in `regs.v` are an event accumulator saturating within one sample
  (line 368) and a host write to a class's total high-water mark (line 457).
- 1 point in `reorder_step.v` (line 316) is a frontier update from another
  epoch in an event that starts the context and advances it at once.
- 1 point in `fic_core.v` (line 276) is a plane count rising by more than
  15 between two samples, which needs a receiver count burst faster than the
  status handshake.

## Added stimulus

Two benches in `tb/cov` take the two crossing FIFOs through overlapping
resets. Each runs an `rx` (or `tx`) reset and a `core` reset in both orders,
with the second starting 0 to 63 `core` cycles after the first ends, so the
second request meets every state of the first handshake. They check the
rules of the specification's reset table and port rules:

- every cell handed on has nine words of one cell in their own places, and
  word k of a plane FIFO cell leaves on the write bus 2 + k cycles after the
  take;
- cells stay in order and none is handed on twice;
- a cell is lost only across a `core` reset (for the plane FIFO, also across
  an `rx` reset or its handshake); a `tx` reset loses nothing, and a frame it
  cuts is sent again whole;
- no side offers or accepts a transfer while it is in reset;
- traffic resumes after both handshakes, and the side that was not reset
  reads as running again.

| bench | cells handed on | lost in resets | notes |
|---|---|---|---|
| `tb_plane_fifo_overlap` | 3,163 | 152 | 128 trials |
| `tb_line_fifo_overlap` | 7,870 | 199 | 128 trials, 74 frames cut and sent again |

They reach the three blocks no other bench reached (`plane_fifo.v` lines 152
and 161, `line_fifo.v` line 315) and raise the merged figure from 97.3 % to
97.6 %. Three faults planted in copies of the FIFOs
(`tests/cases/coverage/*.sed`) each make their bench fail with "traffic did
not resume after the resets", and both benches pass under Icarus as well.

## Checks of the checker

`make coverage-selftest` runs in about 20 s. It feeds the checker a good
data file and bad ones from `tests/cases/coverage`, generated with their
bench by `tests/coverage/make_cases.sh`: coverage below the bar (72.7 %), a
listed file with no points, the stand-in kept in the listing, a file cut
short in its last line, an empty file, a line that does not parse, and a
missing file. Each fails with its own message. A file cut exactly at a line
end cannot be told from a shorter run; it still fails when it drops every
point of a listed file.

## Top-level bench after the plane-loss cases

Seven top-level cases were added afterwards (`pllstop`, `stoptwice`,
`stopreset`, `stopwait`, `stoptarget`, `discards`, `resets`), and
`hsiao_check.v`, which only the ECC bench instantiates, moved to `tb/ecc/`.
`make coverage-top` on commit 3629d09 then ran all 14 top-level cases
(the longest, `oversub`, 222 s) and passed:

```
rtl/core/reorder_step.v                97      82   84.5%
rtl/core/regs.v                       166     143   86.1%
rtl/rx/plane_rx.v                     188     167   88.8%
total                                1192    1107   92.9%
PASS coverage: total 92.9% of 1192 points, at least 90.0%
```

| | top-level bench alone |
|---|---|
| before the new cases | 1,057 of 1,192, 88.7 % |
| after | 1,107 of 1,192, 92.9 % |

## Top-level bench with the rebuilt admission unit

`make coverage-top` was run again on commit d0a1fe0, with the rebuilt
admission unit, the reorder engine's bitmap RAM, the PLL planes' new
clocking and the `rates` case. The top-level bench alone covers 94.2 % of
1,500 line points (92.9 % of 1,192 before). Of the admission files,
`admit.v` has 150 of 154 points, `admit_config.v` 114 of 127 and
`admit_margin.v` 39 of 45; the free lists and targets are covered in full.
`make coverage` over every bench was not run again.

## Rerun under make results

`make coverage coverage-top` ran again as a step of `make results` on a clean
checkout of ddbb139, whose RTL is that of 4c0a0f8 (registered bank pops).
Both pass their 90 % floor:

```
PASS coverage: total 97.6% of 1528 points, at least 90.0%
PASS coverage: total 94.4% of 1528 points, at least 90.0%
```

The first line is every bench together, the second the top-level bench
alone. The figures were not rerun after the `r14` and `readreset` cases were
added (a2ddbb1), which touch only the bench.

## Rerun with the charged pool test

`make coverage coverage-top` ran from a clean checkout of bdd16cf (admission on
the charged pool test, the RTL of 7db155e) beside other jobs. Both pass their
90 % floor, over 1,516 line points:

```
PASS coverage: total 97.7% of 1516 points, at least 90.0%
PASS coverage: total 94.3% of 1516 points, at least 90.0%
```

The first line is every bench together, the second the top-level bench alone.
The per-file figures of the admission unit were not read.

## Rerun on b0f0b7f, one admission decision a cycle

`make -j3 coverage` and then `make coverage-top` ran in a worktree of
b0f0b7f, with no local change and an empty build folder. Admission now
decides one arrival a cycle: `admit_class.v` takes the place of
`admit_margin.v`, `admit.v` and `admit_config.v` were rewritten, the arrival
ports are registered in `fic_core.v` and the head of the discard queue in
`class_queues.v`. Both targets pass their 90 % floor:

```
PASS coverage: total 97.2% of 1489 points, at least 90.0%
coverage: 85 bench runs passed
PASS coverage: total 94.1% of 1489 points, at least 90.0%
```

The first two lines are every bench together, the third the top-level bench
alone. All 20 top-level cases and 65 unit runs passed. `make -j3 coverage`
took 31 min 12 s, beside a synthesis of the same commit and device runs of
other work on the machine. The top-level runs took 35 to 346 s (`rates` the
longest, `oversub` 222 s), within 25 % of the release run's times, and the
coverage build of `tb_cell_bank` came last. `make coverage-top` then only
checked the merged top-level data, in 1 s.

| | release run, 45725b4 | b0f0b7f |
|---|---|---|
| line points of the RTL | 1,524 | 1,489 |
| all benches | 1,489, 97.7 % | 1,448, 97.2 % |
| top-level bench alone | 1,438, 94.4 % | 1,401, 94.1 % |
| admission files, top-level bench alone | 318 of 339 | 282 of 301 |
| admission files, all benches | 334 of 339 | 291 of 301 |

The release figures by file are taken from the tables that `make results`
wrote on 45725b4. Only these files changed their counts:

| file | points, release / b0f0b7f | top-level bench alone | all benches |
|---|---|---|---|
| `core/admit.v` | 147 / 73 | 141 / 69 | 145 / 69 |
| `core/admit_margin.v` | 41 / removed | 37 / - | 41 / - |
| `core/admit_class.v` | new / 72 | - / 70 | - / 72 |
| `core/admit_config.v` | 151 / 156 | 140 / 143 | 148 / 150 |
| `core/class_queues.v` | 39 / 39 | 39 / 38 | 39 / 38 |
| `core/fic_core.v` | 9 / 12 | 8 / 11 | 8 / 11 |
| `core/reorder_arrival_queue.v` | 36 / 36 | 36 / 33 | 36 / 36 |

Over all benches the missed points rise from 35 to 41, five more in
admission and one in the class queues. Admission still encodes a counter
step of -1 to +4, from the time of four decisions a cycle, but with one
decision a cycle a counter moves by one at most, so the six step codes of
two to four admissions of one class can no longer occur. With the `need > 3`
arm of `reaches`, which no run reached in the release either, these are 7 of
the 10 admission points that no bench reaches. Two more are the alpha clamp
in `admit_config.v`, which the register block already applies, so a
top-level case cannot reach it and the unit bench never drives an alpha out
of range. The last is a G rise that needs headroom cells of the class (line
398).

Under the top-level bench alone the missed points rise from 86 to 88.
Admission misses 19 points against 21, and the other four are new misses
outside it. With 35 fewer points in all, the figure falls by 0.3 points.

Two changes outside admission lose points under the top-level bench:

- `reorder_arrival_queue.v` lines 124 to 126 handle the second and third
  event of one cycle. Admission now sends at most one event a cycle, in
  slot 0, so only the reorder unit bench reaches them.
- `class_queues.v` line 71, the arm that reloads the discard head from the
  queue memory, needs a discard that stays queued through an admission hold.
  No top-level case queues a discard in a hold, and the coverage runs of the
  queue bench do not pass `+holds`, although `make queues-test` runs
  `holds-7` and `holds-8`. The coverage build of `tb_class_queues` run by
  hand with `+seed=7 +cycles=60000 +holds=1` reaches the arm, passes and
  matches the model. That run is not part of the figures above.

The `fic_core.v` block still missed is the plane count rising by more than
15 between two samples (line 300, formerly 277).

### Admission lines not covered by the top-level bench

| file, line | block | reached by |
|---|---|---|
| `admit.v` 79, 80, 81 | `code_of` items of two, three and four admissions of a class in a cycle | nothing, one decision a cycle |
| `admit.v` 298 | the `need > 3` arm of `reaches` | nothing, `need` is at most 3 |
| `admit_config.v` 93, 94, 95 | `step_of` items of steps +2, +3 and +4 | nothing, one decision a cycle |
| `admit_config.v` 124, 126 | alpha clamp above +3 and at -8 | nothing, the register block clamps first |
| `admit_config.v` 398 | a G rise that the class's pool cells do not cover and its pool and headroom cells more than cover | no bench |
| `admit_class.v` 65, 66 | hysteresis and large step of a class with alpha below one | unit bench |
| `admit_config.v` 504, 523, 524 | shift, free space and pool use of a class with alpha below one | unit bench |
| `admit_config.v` 190, 192, 200 | a register write during a hold, buffered for the next | unit bench |
| `admit_config.v` 320 | headroom use above H in the rise check | unit bench |

Apart from the six step codes, the 19 points are misses of the release run
as well: alpha below one, the alpha clamp, the buffered write, headroom use
above H, the G rise with headroom cells and the `need > 3` arm. The release
run's 21 held eight alpha-below-one points against five now, and five points
in four-decision logic that is gone (the negated step, the smaller of two
shifts and the headroom clamps of `admit.v`).

The unit bench's coverage runs take only the fill and drain scenario. The
ten scenarios of `make admit-test`, run by hand on the coverage build of
`tb_admit` (each passed and matched the model), reached no further point in
the admission files.

### Not run

- `make coverage-selftest` was not run again.
- The uncovered blocks of the files whose counts did not change were not
  read again.
