# Twentieth full-device run: the line FIFO bound beside the framer, and the rise check after a `core` reset

## Cause

`runs/full-device-19` (fbbe411) routed `tx_sclk` at 142.43 MHz on seed 1,
the seed that `make pnr` and `make bit` use, against 150 MHz:

```
Info:   clk-to-q  0.40  0.40 Source core.transmit.framer.selected_TRELLIS_FF_Q_29.Q
Info:    routing  4.01  4.40 Net core.transmit.framer.selected[23] (102,71) -> (120,74)
Info:      setup  0.00  7.02 Source core.transmit.framer.word_share_TRELLIS_FF_Q_5.DI
Info: 1.12 ns logic, 5.91 ns routing
```

The `tx` RTL had not changed. The placement files of that run show, on all
four seeds, the line FIFO's two block RAMs at X 98 and 100 of EBR row 70,
one outside the region that the floorplan gave them (X 100 to 124). The
region overlapped that of the 24 reorder window RAMs (X 58 to 124), and
the placer filled the right end of the row with window RAMs. The framer's
flip-flops then spread from X 93 to 124, with `selected` beside the FIFO
(X 98 to 108) and the CRC logic of `word_share` near the line pins at
X 120. Seeds 2 to 4 met 150 MHz with 155.57 to 180.67 MHz.

## Fix

29dc46c, floorplan only:

- the two block RAMs of the line FIFO are bound to `X118/Y70/EBR2` and
  `X120/Y70/EBR3` before placement, which the placer does not move; the
  script stops unless it finds exactly these two RAMs;
- the window RAMs keep X 58 to 116 of row 70 (26 sites for 24 RAMs);
- the framer's flip-flops go to X 104 to 125, Y 54 to 90 (before: X 92 to
  125, Y 50 to 92).

The RTL is that of bed66cd, which also changes the admission rise check
after a `core` reset (reset values of two registers, `quiet` and
`quiet_done`, in `admit_config`; see below).

## Run

Same flow and seeds as `runs/full-device-19`: `make synth pack`, then
`make -k -j4 FLOW_RECORD_LIMIT=7200` on `build/flow/record{1,2,3,4}/congestion.md`
(`--placer static`, router2, `--timing-allow-fail`), then
`make -k sta-sdf setup hold crossings edge-clocks STA_RECORD=n` for each
seed. Synthesis, packing and the four seeds side by side took 23 minutes,
the sign-off checks 4 minutes. Every seed is reported.

| | full-device-19 step 3 (fbbe411) | this run (29dc46c) |
|---|---|---|
| `tx` MHz, seeds 1 / 2 / 3 / 4 (against 150) | **142.43** / 180.67 / 179.63 / 155.57 | 174.19 / 186.22 / 184.64 / 188.79 |
| planes, lowest MHz of any plane, seeds 1 / 2 / 3 / 4 | 156.18 / 169.06 / 160.46 / 159.92 | 170.42 / 172.21 / 173.07 / 157.33 |
| `core` MHz, seeds 1 / 2 / 3 / 4 (against 90) | 80.03 / 79.01 / 73.69 / 78.02 | 77.60 / 78.78 / 74.48 / 78.51 |
| `core` mean | 77.69 | 77.34 |
| `core` endpoints missing 11.111 ns | 92 / 67 / 247 / 106 | 134 / 243 / 267 / 92 |
| line FIFO EBR, X of row 70 | 98, 100 on every seed | 118, 120 on every seed |
| framer flip-flops, X | 93 to 124 | 113 to 124 |
| `selected`, X | 98 to 108 | 117 to 121 |
| hold, worst `core` slack at 0.30 ns skew | 17 ps | 17 ps, no violation on any clock |
| crossing rows / edge clocks | 32 pass / 5 pass | 32 pass / 5 pass, every seed |
| logic cells / FF / EBR | 58,435 / 24,015 / 163 | 58,280 / 24,015 / 163 |

Planes of this run by seed (rx 0 / 1 / 2 / 3, MHz): seed 1 179.28 / 170.42 /
171.06 / 191.64, seed 2 180.44 / 172.21 / 194.21 / 176.93, seed 3 177.49 /
173.07 / 186.92 / 180.73, seed 4 172.27 / 157.33 / 180.02 / 192.64.

Worst `tx` path of each seed, from nextpnr's report:

| seed | from | to | delay | routing | longest hop |
|---|---|---|---|---|---|
| 1 | `framer.selected` | `framer.word_share` | 5.74 ns | 4.45 ns | 2.05 ns |
| 2 | `framer.position` | `framer.line_word` | 5.37 ns | 4.26 ns | 1.45 ns |
| 3 | `framer.selected` | `framer.word_share` | 5.42 ns | 4.12 ns | 2.51 ns |
| 4 | `framer.position` | `framer.line_word` | 5.30 ns | 4.18 ns | 1.61 ns |

```
Info:   clk-to-q  0.40  0.40 Source core.transmit.framer.selected_TRELLIS_FF_Q_24.Q
Info:    routing  2.05  2.44 Net core.transmit.framer.selected[4] (120,75) -> (120,86)
Info:      setup  0.00  5.74 Source core.transmit.framer.word_share_TRELLIS_FF_Q_21.DI
Info: 1.29 ns logic, 4.45 ns routing
```

Worst `core` path of each seed:

| seed | from | to | delay | routing |
|---|---|---|---|---|
| 1 | `core.admission.last_pool` | `core.admission.pool_two` | 12.89 ns | 10.87 ns |
| 2 | `core.admission.last_pool` | `core.admission.pool_one` | 12.69 ns | 11.08 ns |
| 3 | `core.admission.event_slot` | `core.reordering.pendings.count` | 13.43 ns | 10.74 ns |
| 4 | `core.admission.last_pool` | `core.admission.pool_two` | 12.74 ns | 10.78 ns |

`make setup`, seed 2 (the line FIFO's write side is in `core.transmit`,
whose 304 endpoints keep 1.45 ns of slack or more on every seed):

```
MISS $glbnet$core_clk: 40200 endpoints, 39587 with a same-clock path, 243 miss 11.111 ns, worst slack -1.582 ns
launching unit            misses          worst slack
core.admission               242               -1.582
core.reordering                1               -0.075
endpoint kind          endpoints    miss  worst slack
TRELLIS_COMB WRE             392     128       -1.542
```

The `core` figures of every seed lie within the 73.69 to 80.03 MHz of
`runs/full-device-19`; seeds 1 and 2 are 2.43 and 0.23 MHz lower, seeds 3
and 4 0.79 and 0.49 MHz higher. The worst paths are the admission decision
loop into the departure flags and the `core` reset and event slot into the
reorder engine's pending queue (count and LUT-RAM write enables), as
before; none of them touches the line FIFO or the framer, so the moves of
seeds 1 and 2 are the placement spread of the new starting point.

## The rise check after a `core` reset (bed66cd)

A `core` reset keeps pending rises. The RTL's rise check could ask for a
hold in the first cycle after the reset, from fits formed in the reset,
while the reference model made its first check in the fourth cycle. The
specification (Admission, Register writes) now says the check asks for no
hold in the first three cycles after a `core` reset and the first request,
at the end of the fourth, reads the state at the start of the first. The
RTL resets `quiet` to 4 and `quiet_done` to 0 (were 8 and 1); no path
changed. Admission bench seed 28 (scenario 25 with `+pendingreset=1`,
1,152 cycles) keeps a rise pending through resets in hold cycles 4 and 5:
before the change its model comparison failed with 56 mismatches, the first
at cycle 227 (`effective registers: model [64, ...], RTL [66, ...]`);
after it seeds 1 to 28 equal the model, and `admit-selftest` plants the old
reset values and sees the comparison fail at cycle 227.

## Not checked

- `make pnr` on any seed (it stops on the `core` miss, known issue 1), the
  strict seeds, `make results`, the rates, coverage and the netlist smoke
  test were not run on this commit.
- No ECO or metal patch exists for this layout or an earlier one, so none
  is kept.
- The top-level trace format carries no pending rise into the segment that
  follows a `core` reset, so no top-level case judges a rise kept through a
  reset against the model; the admission bench does.
