# Fourth full-device run: crossing FIFOs beside their planes

In the third run (`runs/full-device-3`) planes 0 and 1 missed 150 MHz on
every seed, on the write from the receiver into its crossing FIFO, whose
block RAM the placer had put far from the plane. The floorplan of this run
puts each plane's two FIFO EBR at the left end of the EBR row nearest the
plane: planes 0 and 1 in row 22, plane 2 in row 46 and plane 3 in row 82,
X 0 to 20. The netlist is that of the third run (commit 45771ba; only
`constraints/floorplan.py` changed, which `make` now keeps out of
synthesis). The flow is `make pnr-record` on seeds 1 to 4 side by side,
with `--timing-allow-fail` so that the report is written.

## Result

Every seed routes (68 to 99 router2 iterations). 65,944 of 83,640 LUT after
packing, 18,728 flip-flops, 159 of 208 EBR, as in the third run.

| seed | router2 iterations | overused after the first | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|---|
| 1 | 80 | 75,697 | 10.5 | 161.9 | 151.2 | 164.5 | 166.8 | 171.3 |
| 2 | 99 | 75,609 | 11.0 | 169.8 | 146.0 | 169.9 | 150.7 | 165.6 |
| 3 | 82 | 75,444 | 10.8 | 152.5 | 153.2 | 163.2 | 169.2 | 154.6 |
| 4 | 68 | 75,204 | 10.5 | 180.2 | 161.2 | 164.7 | 145.3 | 137.5 |

On seeds 1 and 3 `tx` and all four planes meet 150 MHz. Seed 2 misses on
plane 0 and seed 4 on planes 2 and 3. `core` misses on every seed.

| Clock | Third run, seeds 1 to 4 | This run, seeds 1 to 4 |
|---|---|---|
| `core` (90) | 10.7 to 11.0 | 10.5 to 11.0 |
| `tx` (150) | 174.5 to 211.9, met on 4 | 152.5 to 180.2, met on 4 |
| `rx0` (150) | 136.4 to 145.0, met on 0 | 146.0 to 161.2, met on 3 |
| `rx1` (150) | 124.0 to 143.0, met on 0 | 163.2 to 169.9, met on 4 |
| `rx2` (150) | 154.9 to 170.7, met on 4 | 145.3 to 169.2, met on 3 |
| `rx3` (150) | 155.6 to 175.2, met on 4 | 137.5 to 171.3, met on 3 |

## What sets each clock now

- `core`: admission (review finding R9), as in every run.
- The planes: no worst path reaches a crossing FIFO any more. They are the
  receiver's own timer and state logic, or the ECC encoder into the FIFO
  write data, 5.8 to 7.3 ns, most of it routing. The worst, on
  seed 4, is plane 3's state register into its timer:

  ```
  Info:   clk-to-q  0.40  0.40 Source core.receive[3].receiver.state_TRELLIS_FF_Q_2.Q
  Info:      setup  0.00  7.27 Source core.receive[3].receiver.timer_TRELLIS_FF_Q_10.DI
  Info: 1.48 ns logic, 5.80 ns routing
  ```

  Out of context the same receiver closes at 214 to 219 MHz; in the full
  device its logic is spread further, so these paths are routing.
- `tx`: the line framer's word select and CRC, 5.5 to 6.6 ns.

## Crossings

The longest routed path of each clock pair, which nothing constrains:

| crossing | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `rx` *n* to `core`, worst plane | 2.40 ns | 1.74 ns | 3.04 ns | 2.44 ns |
| `core` to `rx` *n*, worst plane | 6.07 ns | 5.77 ns | 4.24 ns | 4.83 ns |
| `core` to `tx` | 2.69 ns | 2.84 ns | 2.77 ns | 4.01 ns |
| `tx` to `core` | 1.16 ns | 1.20 ns | 1.02 ns | 1.39 ns |

## Fix that follows

- The receiver's timer compares and state decode need another register
  stage, or a region that keeps each receiver compact, for a margin on
  every seed.
- Admission stays listed.

## Not checked

Hold (nextpnr-ecp5 0.11.1 printed no hold analysis), the bitstream, and
the crossing delays against any constraint. The strict `make pnr` was not
run, since `core` fails on every seed. The placement picture
(`placement.png`, seed 1) uses the colours of the second run's record.
