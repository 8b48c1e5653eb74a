# CI time of the suite

`.ci/run` took 29 minutes on a clean checkout of c7b3498, against the 20
minutes we aim at. The seven rows added with the pin-level mends were not the
cause: on 26fcce3 they took 1 to 71 s each (`counts-test` 30 s,
`counts-bad` 42 s, `top-pins` 71 s). The time went into building the
top-level Verilator bench:

- One build took 6 min 30 s on an idle machine, 343 s of it compiling a
  single generated file. Verilator expands every call of a task that waits
  in place, and the bench calls the QSPI host's `read_word` and `write_word`
  from 162 places, so the bench's main initial block became one coroutine of
  93,535 lines.
- Every top-level row that started before the shared bench existed built its
  own copy, and the five rows of planted RTL faults each build one more.
- `top-long` ran its four cases one after another after its build (848 s).

## Fix

- The QSPI host model runs every transaction in one process; the tasks post
  a request and wait (81bbb04). The bench builds in 2 min 7 s, and the file
  compiles in 55 s. Six cases (`smoke`, `resetwrite`, `txphases`,
  `lockrule`, `readreset`, `zerocounts` on seed 2) wrote the same cycle,
  result and trace files with the old and the new model.
- The suite runner takes an optional `after: check` field. `top-bench` builds
  the bench first and the ten rows that use it wait for it; a row after a
  failed check fails as not run. Rows are ordered longest first and run
  eight at a time (six before). `top-long` runs its cases in parallel
  (edbd7d3). The runner self-test covers both rules with two bad suites.

No check was dropped or shortened.

## Result

`.ci/run` with an empty home, on this machine (15 cores), with the Debian
packages already present:

| | 26fcce3 | edbd7d3 |
|---|---|---|
| checks | 47 | 48 (`top-bench` added) |
| wall time | 1,741 s | 950 s |
| `top-long` | 848 s | 231 s |
| `top-caps-bad` | 572 s | 385 s |
| `top-planes-bad` | 566 s | 370 s |
| `toptb-test` | 545 s | 166 s |
| `top-smoke-bad` | 539 s | 325 s |
| `top-order-rtl-bad` | 486 s | 277 s |
| `reorder-test` | 555 s | 765 s |
| `admit-test` | 471 s | 682 s |

On f458ba2, which adds the departure flag change and the records, the same
command passed all 48 checks in 1,100 s on an idle machine. The end of that
run was set by `reorder-test` (869 s, started second and run with ten jobs of
its own), then `admit-test` (765 s) and `planerx-test` (667 s), so the margin
to 20 minutes is about 2 minutes and depends on those rows.

On 8417560, with admission bench seed 28 added, the same command passed all
48 checks in 1,013 s on an idle machine; `reorder-test` took 793 s,
`admit-test` 738 s and `planerx-test` 654 s.

The 26fcce3 run shared the machine with a synthesis, a device run of four
seeds and the admission bench; the edbd7d3 run had the admission bench and a
few short probes beside it. Single-threaded rows such as `admit-test` and
`top-smoke-icarus` are slower with eight rows at a time, and they now set
the end of the run. A clean machine that must first install the Debian
packages adds the time of `apt-get`, which was not measured here.
