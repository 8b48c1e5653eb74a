# Third full-device run: local receiver resets and placed synchronizers

The second run (`runs/full-device-2`) routed on every seed, but the planes
and `tx` missed 150 MHz on most seeds, led by the domain reset nets. Every
reset synchronizer had been placed on the bottom right, beside the board
reset pin and the core logic that drive its asynchronous set, and the last
stage of each fanned out across the die.

Commit 45771ba adds two fixes. The receiver takes two registered copies of
its reset, one for training and framing and one for the counters, so the
synchronizer drives the crossing FIFO's flags and two flip-flops instead of
nearly every flip-flop of the plane. The floorplan keeps each plane's
synchronizer near its receiver and the `tx` synchronizer near the pause
transmitters. A registered copy in the pause transmitters was tried as
well and taken out again before the run, because it moved the first pause
frame after a `tx` reset by one cycle, which the transmit bench rejects.

The flow is that of the second run: `make synth`, then `make pnr-record` on
seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, `--placer static --router
router2`, the committed LPF and floorplan, `--timing-allow-fail` so that
the report is written).

## Result

| Cell | Used | Of |
|---|---|---|
| LUT4 after packing (TRELLIS_COMB) | 65,944 | 83,640 (79 %) |
| LUT4 in the netlist | 48,008, with 5,901 CCU2C | |
| TRELLIS_FF | 18,728 | 83,640 (22 %) |
| DP16KD | 159 | 208 (76 %) |
| EHXPLLL, DCCA, TRELLIS_IO | 4, 6, 52 | 4, 56, 365 |

Routed maximum frequency in MHz, target in brackets:

| seed | router2 iterations | overused after the first | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|---|---|
| 1 | 79 | 76,219 | 10.8 | 202.4 | 136.4 | 127.8 | 167.1 | 155.6 |
| 2 | 71 | 75,839 | 11.0 | 178.4 | 143.5 | 124.0 | 156.8 | 170.3 |
| 3 | 96 | 76,561 | 10.7 | 174.5 | 145.0 | 126.8 | 154.9 | 166.1 |
| 4 | 75 | 76,654 | 10.7 | 211.9 | 141.0 | 143.0 | 170.7 | 175.2 |

| Clock | Second run, seeds 1 to 4 | This run, seeds 1 to 4 |
|---|---|---|
| `core` (90) | 10.5 to 10.8 | 10.7 to 11.0 |
| `tx` (150) | 142.9 to 190.3, met on 2 | 174.5 to 211.9, met on 4 |
| `rx0` (150) | 94.2 to 134.3, met on 0 | 136.4 to 145.0, met on 0 |
| `rx1` (150) | 126.5 to 149.3, met on 0 | 124.0 to 143.0, met on 0 |
| `rx2` (150) | 113.0 to 150.7, met on 1 | 154.9 to 170.7, met on 4 |
| `rx3` (150) | 136.6 to 154.3, met on 2 | 155.6 to 175.2, met on 4 |

No plane's worst path starts at its reset synchronizer any more. `tx`,
`rx2` and `rx3` are met on every seed.

## What sets each clock now

- `core`: admission, unchanged (review finding R9), 90.6 ns on seed 2 from
  the `P` register to `bank_next`, 69.2 ns of it routing.
- `rx0` and `rx1`: the receiver's write into its crossing FIFO. The FIFO's
  EBR were placed far from the plane, because the banks filled most of the
  EBR rows near planes 0 and 1. On seed 1 the block RAM of plane 1 sat at
  X 87 of row 46:

  ```
  Info:   clk-to-q  0.40  0.40 Source core.receive[1].receiver.wr_en_TRELLIS_FF_Q.Q
  Info:    routing  5.06  5.46 Net core.receive[1].wr_en (18,13) -> (63,47)
  Info:    routing  1.98  7.62 Net core.receive[1].receiver.wr_en_LUT4_C_Z (63,47) -> (87,46)
  Info:      setup  0.20  7.82 Source core.receive[1].fifo.memory.0.0.ADA1
  Info: 0.78 ns logic, 7.05 ns routing
  ```

  The other seeds fail on the same kind of path, from the write pointer or
  the handshake flag into the FIFO's EBR address.
- `rx2` and `rx3`: the receiver's timer, 5.7 to 6.5 ns, within target.
- `tx`: within target on every seed. The worst paths are the line framer's
  CRC (seed 1), the `tx` reset into a pause transmitter (seed 2, 5.61 ns),
  a pause transmitter's frame register (seed 3) and the line FIFO's read
  pointer enable (seed 4).

## Fix that follows

The floorplan now also puts each plane's crossing FIFO at the left end of
the EBR row nearest the plane (planes 0 and 1 in row 22, plane 2 in row 46,
plane 3 in row 82). That run is recorded in `runs/full-device-4` if it
finishes; otherwise it is the next step.

## Crossings

The longest routed path of each clock pair, which nothing constrains:

| crossing | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `rx` *n* to `core`, worst plane | 1.90 ns | 1.81 ns | 2.10 ns | 1.68 ns |
| `core` to `rx` *n*, worst plane | 5.27 ns | 4.32 ns | 4.45 ns | 3.58 ns |
| `core` to `tx` | 3.17 ns | 2.88 ns | 3.12 ns | 3.62 ns |
| `tx` to `core` | 1.36 ns | 1.11 ns | 1.30 ns | 1.16 ns |

## Not checked

Hold (nextpnr-ecp5 0.11.1 printed no hold analysis), the bitstream, and
the crossing delays against any constraint. The placement picture
(`placement.png`, seed 1) uses the colours of the second run's record.
