# Reorder engine, out-of-context run

The reorder engine (`rtl/core/reorder.v` and its `reorder_*` submodules) was
synthesized alone and placed and routed out of context at 120 MHz, a third
above the 90 MHz `core` clock. The wrapper `tb/reorder/reorder_ooc.v` puts a
register on every port, as admission, the class queues and the register block
would, so every path into and out of the engine is timed.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. `make reorder-ooc` runs

```
yosys -p "read_verilog <rtl> tb/reorder/reorder_ooc.v; synth_ecp5 -top reorder_ooc -json build/reorder/reorder_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed N \
  --json build/reorder/reorder_ooc.json --pre-pack build/reorder/clocks.py \
  --write build/reorder/pnr-N.json --report build/reorder/report-N.json
```

for seeds 1, 2 and 3 side by side, with no allow-fail option, then
`summarize.py`, which fails below 120 MHz, and `draw_placement.py`, which
draws `placement.png` from seed 1. `critical_path.py` lists the RTL lines
that a logged critical path passes through.

## Result

The target is not met. The six-stage pipeline of the specification closes at
95 to 103 MHz, above the 90 MHz `core` clock, where the four-stage version
reached 74 to 80 MHz.

| seed | before, MHz | after, MHz | worst path after | logic ns (cells) | routing ns |
|---|---|---|---|---|---|
| 1 | 79.99 | 103.30 | R4, floor and timer bits to the gap-running bit of the record | 1.47 (8) | 7.81 |
| 2 | 75.01 | 95.35 | R4, floor bit to the pending bit of the record | 1.78 (9) | 8.03 |
| 3 | 74.40 | 99.64 | R4, derived bits through the learning move to the pending bit | 2.87 (17) | 6.47 |

From the seed 1 log:

```
Info: Max frequency for clock 'clk': 103.30 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine.step.floor_hit_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.68 Source engine.r5_record_TRELLIS_FF_Q_187.M
Info: 1.87 ns logic, 7.81 ns routing
```

Resources of the engine alone (`synth_ecp5 -top reorder`) and inside the
wrapper, before and after:

| | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|
| engine alone, four stages | 6,031 | 435 | 688 | 97 | 1,885 | 76 | 31 |
| engine alone, six stages | 7,277 | 514 | 788 | 67 | 2,499 | 80 | 31 |
| wrapper, four stages | 6,247 | 444 | 742 | 113 | 2,144 | 76 | 31 |
| wrapper, six stages | 7,283 | 514 | 748 | 85 | 2,758 | 80 | 31 |

nextpnr packs the wrapper into 9,293 TRELLIS_COMB (8,019 before), 2,758
TRELLIS_FF, 80 TRELLIS_RAMW and 31 DP16KD. The architecture's estimate for the
unit is 9,000 LUTs and 27 block RAMs. The extra flip-flops are the registered
RAM word, the R3 and R4 records and the second holding register, and the
extra LUTs mostly the six copies of the R2 and R3 tests, one of them on the
constant clean record.

The 31 block RAMs are the window pointer RAM (32K x 12 bits, 24 DP16KD as
16K x 1) and the context RAM (256 x 241 bits, seven PDPW16KD at 36 bits). The
context RAM's read data is registered once more in fabric (241 flip-flops),
since Yosys does not use the DP16KD output register. The arrival queue (four
banks of 16 x 42 bits) and the pending queue (256 x 8 bits) are distributed
RAM. The 256 written flags and the 256 window-term flags are registers.

In `placement.png` red marks block RAM, yellow the R4 decision
(`reorder_step`), purple the R2 and R3 tests (`reorder_derive`), blue the two
queues, green the rest of the engine and grey the port registers of the
wrapper. Attempt 19 is the version in the repository.

## Cause

Every event reads a context, applies the event rules and writes the context
back, and in the four-stage pipeline the next event of the same context could
be the very next one issued. One event's whole compute was then a loop of one
cycle, and the R1 tests sat behind the context RAM's 4.1 ns clock-to-output.
Ten attempts inside that timing (attempt 1 at 21 MHz, attempt 10 at 74 to
80 MHz) only moved the worst path between the R1 tests on the RAM word and
the R2 decision.

## Fix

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

## What is left

The paths left are all in the R4 decision: from the event's arrival, floor
and timer bits through the start, move and advance decisions to the record
(gap timer, pending bit, frontiers, bitmap), with 8 to 17 cells but 6.5 to
8 ns of routing. The seeds spread by about 8 MHz, and attempts 16 to 19 differ
by less than that. The record is 241 bits wide and the decision fans out to
all of it, so the placement spreads the step over a large area. Closing
120 MHz would need the decision split once more or the record narrowed, for
example the bitmap (128 of the 241 bits) kept in its own RAM with only the
entries near `expected` in the record.

## Not checked

- The run is out of context. Paths to the admission unit, the class queues and
  the register block are timed only through the wrapper's registers.
- Hold was not checked. The nextpnr-ecp5 logs of this run give no hold
  figures.
- The release pointer, the hole test and the span report are formed in R5
  from registers and the window RAM output without a register of their own.
  In the device they feed the class queues' append register and the register
  block, and they are timed here only into the wrapper's output registers.
