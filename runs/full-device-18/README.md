# Eighteenth full-device run: the pin-level mends

The RTL of 527b52e carries five mends of defects seen at the pins, laid out
together:

- the receiver loses lock on the fourth bad frame running of either kind
  (`plane_rx`), in place of a sixteenth bad CRC;
- the line output stops at a word boundary on a `tx` reset, so a frame whose
  slot was released always leaves whole (`line_tx_io`, three registers on
  the serializer reset);
- a write of `G`, `H` or `P` that meets the `core` reset is refused with
  `ACCESS_ERROR` bit 4 (`admit_config`, `regs`);
- `ECC_LAST_CORRECTED` and `ECC_LAST_UNCORRECTABLE` take the register reset;
- the plane error counts are exact from reset, through `rx` resets and past
  65,535: the receiver counts wrap, the `rx` side of each plane FIFO totals
  their steps, a clear handshake runs from the register reset, and
  `plane_counts` adds the differences in `core`. The Gray write pointer of
  the plane FIFO also moves on the commit edge, so a plane clock that stops
  right after a commit no longer hides the cell from `core`.

The floorplan is that of `runs/full-device-16`. The run was a recording run
of four seeds (`make -k -j4 FLOW_RECORD_LIMIT=7200` on the four
`record<n>/congestion.md` targets, `--placer static`, router2), then
`make -k sta-sdf setup hold crossings edge-clocks` on each seed, beside
simulation jobs on the same machine.

## Results

| | `runs/full-device-17` step 2 (5839d37) | this run (527b52e) |
|---|---|---|
| `core` MHz, seeds 1 / 2 / 3 / 4 | 71.94 / 77.20 / 74.09 / 75.54 | 70.75 / 69.59 / 72.83 / 71.85 |
| mean | 74.69 | 71.26 |
| endpoints missing 11.111 ns | 803 / 243 / 393 / 429 | 698 / 676 / 376 / 783 |
| `tx` and planes, lowest (MHz) | `tx` 162.00, rx1 155.04, all met | `tx` 165.98, rx2 167.34, all met |
| hold (worst slack at 0.30 ns skew) / crossings / edge clocks (5) | 0.017 ns / 33 rows pass / pass | 0.017 ns / 32 rows pass / pass |
| logic cells / flip-flops / EBR | 57,465 / 23,321 / 163 | 58,947 / 23,990 / 163 |

The mends add 1,482 logic cells and 669 flip-flops, most of them the step
totals of the plane FIFOs. The planes and `tx` keep their margin.

Worst `core` path of each seed, from nextpnr's report:

| seed | from | to | delay | routing | cells on the path |
|---|---|---|---|---|---|
| 1 | `core.admission.caps.rst_TRELLIS_FF_Q` (the `core` reset) | `core.admission.configuration.rebuild_margin_TRELLIS_FF_Q_62` | 14.13 ns | 11.79 ns | 16 |
| 2 | `core.admission.last_pool_TRELLIS_FF_Q` | `core.admission.pool_two_TRELLIS_FF_Q_5` | 14.37 ns | 12.35 ns | 9 |
| 3 | `core.admission.caps.rst_TRELLIS_FF_Q` (the `core` reset) | `core.admission.configuration.rebuild_margin_TRELLIS_FF_Q_132` | 13.73 ns | 11.54 ns | 9 |
| 4 | `core.admission.configuration.pending_TRELLIS_FF_Q_1` | `core.admission.configuration.p_base[6]_TRELLIS_FF_Q_10` | 13.92 ns | 11.70 ns | 10 |

`make setup` on seed 3, the best seed:

```
MISS $glbnet$core_clk: 40295 endpoints, 39682 with a same-clock path, 376 miss 11.111 ns, worst slack -2.620 ns
unit                   endpoints    miss  worst slack
core.admission              8812     217       -2.620
core.memory[3]              1674       6       -1.348
core.reordering             6835     143       -0.764
```

None of the mended logic is on a worst path. Two seeds are led by the
`core` reset into the rebuild margins of the configuration block. That path
came with the change that keeps `G`, `H`, `P` and the class settings
through a `core` reset and loads the class state from them through the
rebuild (a2accff), which this is the first device run to include: the
reset selects the kept constants as the rebuild's input, so the reset net
now carries data across admission. A local copy of the reset beside the
configuration block, as the plane monitor and the error counts got in
`runs/full-device-17`, is the next step; it shifts the rebuild by a cycle at
the end of a reset, so it needs the model and the admission bench first.
The other two seeds are led by the decision loop and the hold paths of
known issue 1. The fall of the mean, 3.4 MHz, is within the spread of
placements seen before (71.5 to 83.7 MHz on one netlist).

## Crossing table

Synthesis now names the last stage of the register block's reset
synchronizer after admission's `keep_rst` alias, no longer after
`core_register_rst` in `fic_core`. The table's row for that stage
(`core.core_register_rst_*/LSR`) then found no endpoint and `make
crossings` failed on every seed, while the row of the `core` reset's last
stage took both stages. The two rows are now one, `core.*rst_*/LSR`, which
matches the last stage of each synchronizer whatever alias inside `core` it
is named after; it finds both endpoints on every seed (worst 3.84 ns
against 51.1 ns). 32 rows pass and no crossing is unlisted.

## Placement

`placement.png` is seed 3, drawn by `scripts/plot_placement.py` with the
colours of `runs/full-device-16`.

## What failed or was not checked

- 90 MHz is missed on every seed, so the strict seeds were not run and no
  bitstream was packed from this run.
- The three new registers on the line serializer reset are timed only
  inside `tx_sclk` here (met on every seed); they sit outside the
  out-of-context runs of the transmit side.
- `make results`, the rates at the pins, coverage and the netlist smoke
  test were not rerun on this RTL.
