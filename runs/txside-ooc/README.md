# Transmit side, out-of-context run

## Rerun on 6e0b6ae

The line front end now stops the line at a word boundary after a `tx` reset,
with three registers of its own in `line_tx_io`. That module lies outside
this run, and `line_tx.v` changed only in a comment, so the run shows the
unit as it stands. `make txside-ooc` on 6e0b6ae:

| seed | `core_clk` MHz (120), 7a054ea | `core_clk` MHz, now | `tx_clk` MHz (200), 7a054ea | `tx_clk` MHz, now |
|---|---|---|---|---|
| 1 | 226.1 | 239.3 | 237.7 | 255.6 |
| 2 | 235.8 | 220.2 | 224.5 | 236.7 |

Placed, the unit takes 843 TRELLIS_COMB, 561 TRELLIS_FF and 2 DP16KD. The
three front-end registers were checked only by `make pack`, which places
them with the ODDRX2F cells without a warning; no routed run has timed them.

## Rerun on 7a054ea

The line FIFO changed after this record (0ea6fd5, a start judged on the ready
flag of the decision cycle), so we ran `make txside-ooc TXSIDE_SEEDS="1 2 3"`
again on 7a054ea. The `core_clk` side is the one `core` depends on.

| seed | `core_clk` MHz (120), before | `core_clk` MHz, now | `tx_clk` MHz (200), before | `tx_clk` MHz, now |
|---|---|---|---|---|
| 1 | 226.8 | 226.1 | 235.5 | 237.7 |
| 2 | 232.8 | 235.8 | 242.8 | 224.5 |
| 3 | 240.2 | 230.9 | 209.8 | 224.5 |

The before columns are the record below, taken on e3829b4. Placed, the unit
takes 836 TRELLIS_COMB and 557 TRELLIS_FF (834 and 556 before) and 2 DP16KD.
Synthesis gives 812 LUT4, 69 PFUMX, 6 L6MUX21, 7 CCU2C and 557 FF.

The worst `core_clk` path runs from the ready flag of the line FIFO
(`ready_seen` on seed 1, the synchronized acknowledge on seeds 2 and 3)
through the start decision and the next write pointer into `can_accept_cell`,
4.24 to 4.42 ns with 2.7 to 3.1 ns of routing. The `tx_clk` side is led by
the framer (`selected` into `word_share`, 4.21 ns on seed 1, and the
synchronized FIFO pointer into `next_uncorrectable`, 4.45 ns on seed 3).

## Earlier record, e3829b4

The run synthesizes `tx_side` (line FIFO, line framer and the four pause
transmitters) with `synth_ecp5` and places and routes it with
`nextpnr-ecp5 --out-of-context` on the LFE5U-85F, speed grade 8. We constrain
`tx_clk` to 200 MHz and `core_clk` to 120 MHz, a third above their 150 MHz
and 90 MHz, so the unit keeps margin once it shares the die with the core.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.

```
make txside-ooc                        # seeds 1 and 2 side by side
make txside-ooc TXSIDE_SEEDS="1 2 3 4"
```

The target fails when either clock is missing from a report, has another
target, or misses it on any seed.

## Result

Every seed meets both clocks after routing.

| seed | `tx_clk` MHz (200) | `core_clk` MHz (120) |
|---|---|---|
| 1 | 235.5 | 226.8 |
| 2 | 242.8 | 232.8 |
| 3 | 209.8 | 240.2 |
| 4 | 221.4 | 231.7 |

All four seeds were run by `make txside-ooc TXSIDE_SEEDS="1 2 3 4"`.

Placed utilization, identical on every seed:

| resource | used | of |
|---|---|---|
| TRELLIS_COMB | 834 | 83,640 |
| TRELLIS_FF | 556 | 83,640 |
| DP16KD | 2 | 208 |

Synthesis by module (`synth_ecp5 -noflatten`; the flattened netlist has 810
LUT4, 61 PFUMX, 5 L6MUX21, 7 CCU2C, 556 FF and 2 DP16KD):

| module | LUT4 | PFUMX | L6MUX21 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| `line_fifo` with its two synchronizers | 161 | 34 | 9 | 0 | 66 + 12 + 12 | 2 |
| `line_tx` | 238 | 84 | 42 | 7 | 182 | 0 |
| `line_crc32`, two instances in `line_tx` | 2 x 195 | 2 x 18 | 0 | 0 | 0 | 0 |
| `pause_tx`, each of four, with its synchronizer | 77 | 10 | 2 | 0 | 53 + 18 | 0 |

Line FIFO and framer come to about 790 LUT4 and 2 EBR, and the four pause
transmitters to about 310 LUT4, well inside the unit estimates. Flattening
lets yosys merge logic across the modules, hence the lower total.

The longest cross-domain paths after routing on seed 1 are 2.4 ns from
`core_clk` to `tx_clk` (a slot flag into the framer, which the crossed write
pointer guards) and 1.0 ns from `tx_clk` to `core_clk` (a synchronizer
input). These paths are not timed against a target.

![placement, seed 1](placement.png)

`placement.png` is drawn by `plot_placement.py` from the routed JSON of
seed 1, one square per tile: line FIFO blue, framer green, pause
transmitters orange, the two DP16KD black.

## Runs that failed

The first run read the cell memory through a fabric register with the
DP16KD output registers off. The array output took 4.26 ns clock to output
and 1.74 ns of route from the EBR row, so `tx_clk` reached 143.5 MHz.
Instantiating the DP16KD pair with `REGMODE_B = "OUTREG"` cut that to 0.72 ns,
but the CRC-32 tree then sat directly behind the long route and reached
127 MHz and 160 MHz on seeds 1 and 2.

We registered the selected word ahead of the CRC, preset the CRC register
instead of muxing the initial value into the tree, and then split the
linear CRC step so that the share of each word is computed a stage ahead.
The last miss was seed 1 at 199.4 MHz, on a path from the frame position
decode into the FIFO release pointer. The take and release strobes are now
registered decodes. A last change keeps the stale CRC register off the line
in the first frame slot after a reset.

| change | seed 1 `tx_clk` | seed 2 `tx_clk` |
|---|---|---|
| EBR output registers off | 143.5 | not run |
| output registers on, CRC behind the EBR route | 127.2 | 160.0 |
| word registered, CRC preset | 218.0 | 222.9 |
| plane enable and kept sets added to `pause_tx` | 199.4 | 212.4 |
| CRC split by word share, strobes registered | 231.4 | 244.9 |
| quiet line before the first frame after a reset | 235.5 | 242.8 |

## Not checked here

The run has no pins, no I/O cells and no clock network from the PLL, so it
says nothing about the ODDRX2F and ODDRX1F paths of the line and pause
outputs. We did not look at hold paths in this run.
