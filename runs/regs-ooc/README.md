# Register block out of context

## 145 MHz alone

Every `core` unit is now held to 145 MHz alone (6.9 ns), because the device
has added 3.1 to 4.3 ns to the worst path of a unit alone
(`runs/full-device-14`). We ran `make regs-ooc REGS_OOC_MHZ=145` on c8e9487,
and `regs` missed on every seed, at 125.30 to 127.98 MHz. The plane monitor
met with the figures of 120 MHz and is not discussed further.

Cause. Three paths, one a seed, all inside the counter pipeline:

```
seed 1  fetch_address -> 48 accumulator compares -> OR of the taken counts -> execute_data      7.98 ns, 6.33 ns routing
seed 2  write_address_2 -> forwarding compare and select -> 32-bit sum -> bus_read_data         7.86 ns, 5.30 ns routing
seed 3  request_valid -> issue choice -> 128-entry lookup of entry_valid -> ram_valid            7.81 ns, 5.62 ns routing
```

In the recording run of 65e4b45 on seed 2 (see the cell bank record) the
block missed by 1.351 ns on the third path and by up to 0.924 ns on the read
word decode (`read_address` into `read_word_2`, 10 levels), which out of
context had been the worst path of the earlier record.

Fix, in three commits. Every register of the block, the counter RAM and the
QSPI slave keeps its value in every cycle, and the read latency of the host
port is unchanged.

- Each accumulator decodes its next fetch address a cycle early into its own
  flip-flop. The issue sources are the request, a source drop (which never
  names an accumulator) and the scanner, so the decode reads registers only.
- The two forwarding compares are made a cycle early against the fetch
  address and registered as `forward_1` and `forward_2`.
- The written flag of a counter entry is looked up at the fetch address, a
  cycle after the RAM read, instead of at the issue address. It then differs
  from the old flag only for the entry of write 1, whose value takes the
  second forwarding path, so `counter_current` is unchanged.
- The read address is decoded into a five-bit register code when it is
  held, with the class and field index beside it, so the second read stage
  is only a multiplexer.
- The counter read word selects between the saturated sum and a register
  that holds the written word or the register word, so `bus_read_data` takes
  one LUT after the carry chain.
- The word of a G, H or P field (`config_effective` and `config_pending`,
  which come from the admission unit) is registered apart from the other
  register words and replaces them a stage later. The class and field
  indices have separate registers, kept apart in synthesis, so the field
  index can sit near the admission values and the class index near this
  block.

`make regs-test` (1,054 checks) and `make regs-fault` pass. The planted
forwarding fault now forces the `forward_2` select off instead of the
compare it replaces. We also ran the old and new blocks side by side in
`tb_regs` and compared every output, `counter_updated`, `execute_data` and
`bus_read_data` in every cycle, with no difference. The same run with the
planted forwarding fault gave 19,619 differences. The bench does not make
two consecutive accesses to a counter entry right after its first write, so
the argument above for the written flag was not exercised by it. This
comparison was run by hand and is not a target.

| seed | c8e9487 MHz | ac1288c MHz | aa21a1f MHz | 01f9cf5 MHz |
|---|---|---|---|---|
| 1 | 125.30, miss | 147.28 | 159.03 | 163.08 |
| 2 | 127.18, miss | 148.92 | 161.76 | 163.37 |
| 3 | 127.98, miss | 147.23 | 158.40 | 165.32 |

| `regs`, after synthesis | c8e9487 | ac1288c | aa21a1f | 01f9cf5 |
|---|---|---|---|---|
| LUT4 / CCU2C | 3,869 / 614 | 4,019 / 614 | 3,936 / 614 | 3,836 / 603 |
| PFUMX / L6MUX21 | 369 / 90 | 276 / 32 | 364 / 88 | 339 / 46 |
| FF | 1,757 | 1,799 | 1,808 | 1,825 |
| TRELLIS_COMB, placed | 5,555 | 5,705 | 5,622 | 5,496 |
| DP16KD | 1 | 1 | 1 | 1 |

Most of the 68 new flip-flops are the 48 accumulator decodes and the 14 of
the field word. On every seed the worst path now starts at the counter RAM,
whose output nextpnr times with the figures of the unregistered mode:

```
seed 1  counter_ram output -> ram_data_held   6.13 ns, 4.44 ns logic
seed 2  counter_ram output -> ram_data_held   6.12 ns, 4.44 ns logic
seed 3  counter_ram output -> ram_data_held   6.05 ns, 4.28 ns logic
```

On aa21a1f seed 3 had ended on a host write into a high-water mark (6.31 ns,
six cells, 4.71 ns of routing).

### In the device

We placed and routed the whole device on seeds 1 and 2 with the recording
options (`make synth`, then the `record<n>/congestion.md` targets, router2,
`--placer static`) before and after the changes of the three units, and
timed every `core` endpoint with `make setup` (`check_setup.py --worst 45000`
for the per-unit lists). The before run is 65e4b45, whose RTL is that of
c8e9487, and its seed 1 was run by hand with the same nextpnr options.
`core` misses on every run because of admission (worst slack -2.80 to
-6.03 ns), so these figures show the unit's own paths, not closure. The
admission figures also show how far one netlist moves between placements.

| worst `core` slack, ns, seed 1 / seed 2 | 65e4b45 | aa21a1f | 01f9cf5 | 1cb1794 |
|---|---|---|---|---|
| `core.reader` | -1.438 / -1.830 | -0.022 / +0.941 | +0.457 / +0.019 | +0.795 / +0.277 |
| `core.registers` | -1.556 / -1.351 | -1.525 / -1.640 | -0.858 / -0.373 | -0.433 / +0.264 |
| `core.queues` | -3.060 / -2.474 | -0.165 / +0.760 | -0.981 / -1.026 | -0.984 / -0.792 |
| `core.admission` | -3.969 / -3.972 | -4.384 / -2.797 | -3.696 / -6.029 | -4.780 / -4.455 |
| `core` Fmax, MHz | 66.31 / 66.30 | 64.54 / 71.90 | 67.54 / 58.34 | 62.93 / 64.24 |
| `core` endpoints missing 11.111 ns | 646 / 1,285 | 358 / 499 | 844 / 858 | 1,080 / 852 |

The read word paths of the first runs (`read_address` and then the field
index into `read_word_2`, 7 to 10 levels) are gone. What misses now starts
in the admission unit (01f9cf5 below, the first line from seed 1 and the
others from seed 2, and -0.433 and +0.264 ns on the same path of 1cb1794):

```
  -0.858   11.969      8    80%  core.registers.mark[7].headroom_mark_TRELLIS_FF_Q/DI <- core.admission.configuration.h_base[7]_TRELLIS_FF_Q
  -0.373   11.484      8    79%  core.registers.mark[1].headroom_mark_TRELLIS_FF_Q_11/CE <- core.admission.configuration.h_code[1]_TRELLIS_FF_Q
  -0.080   11.191      9    71%  core.registers.span_value_TRELLIS_FF_Q_6/M <- core.reordering.r5_result_TRELLIS_FF_Q_2
```

`use_headroom` reaches the mark compare combinationally from admission, and
the mark must not read below the use of the same cycle. Shortening this path
inside the block means registering the use before the compare, so a
headroom mark would rise a cycle later, as the window span mark already
does. That changes what a host read can see, so it was not done here. The
span path is a plain register after the reorder engine's last stage.

## Rerun on 7a054ea

`regs.v` changed after the record below (the lossless loss input, the
clamps of `hysteresis` and the down timeout, and the two-flop synchronizers
of the PLL lock levels in b9ebf4c), so we ran
the target again on 7a054ea. It now runs seeds 1 to 3 and also times
`plane_monitor` with its four `rx_clock_restart` sequencers, which no target
timed before. It judges the routed "Max frequency" line and the exit status of
every nextpnr run, where it used to accept any line with a pass, including
the placement estimate. Run at 400 MHz on the plane monitor it fails on every
seed, as it should.

On the unchanged `regs.v` seed 3 missed at 118.84 MHz. Every seed ended on
a host write into a high-water mark. The path runs from `bus_address` through
the write decode, which chose between the written word and the mark, and
then through the 12-bit compare with the use into the mark:

```
seed 1  host.bus_address -> 6 LUT levels and a carry chain -> mark[6].headroom_mark   8.28 ns, 5.95 ns routing
seed 2  host.bus_address -> 7 LUT levels and a carry chain -> mark[7].total_mark      7.80 ns, 5.23 ns routing
seed 3  host.bus_address -> 7 LUT levels and a carry chain -> mark[6].headroom_mark   8.42 ns, 5.91 ns routing
```

The fix compares the use with the written word and with the mark side by
side, and the decode only selects between the two results, so it no longer
feeds the carry chains. The marks take the same value in every cycle.
Yosys `equiv_make` and `equiv_simple -seq 2` prove all 3,792 matched signals
of the old and new block equal, and the same check fails with 192 unproven
signals when the select of one mark is swapped. This check was run by hand
and is not a target.

| seed | before (7a054ea) MHz | after MHz |
|---|---|---|
| 1 | 120.85 | 137.34 |
| 2 | 128.29 | 129.68 |
| 3 | 118.84, miss | 130.60 |

| `regs` | before | after |
|---|---|---|
| LUT4 / CCU2C / PFUMX / L6MUX21 | 4,002 / 494 / 444 / 127 | 3,844 / 614 / 362 / 79 |
| FF | 1,746 | 1,746 |
| TRELLIS_COMB, placed | 5,352 | 5,530 |
| DP16KD | 1 | 1 |

Most of the 120 extra CCU2C are the second compare of each mark. The worst paths
now lie in the read path:

```
seed 1  execute_address -> forwarding compare, 32-bit sum -> bus_read_data   7.28 ns, 4.58 ns routing
seed 2  read_address -> register word decode (7 LUT levels) -> read_word_2    7.71 ns, 5.77 ns routing
seed 3  execute_address -> forwarding compare, 32-bit sum -> bus_read_data   7.66 ns, 5.03 ns routing
```

Against the older record (123.9 and 124.0 MHz on seeds 1 and 2, 3,995 LUT4,
1,742 FF, 5,347 placed) the block has eight flip-flops more for the PLL lock
synchronizers and four fewer in `hysteresis`, whose upper bits are now
constant.

The plane monitor meets 120 MHz with a wide margin. Its worst paths are the
step counter of a restart sequencer into `hold` (3.50 ns) and the decrement
of `reset_hold` (3.04 and 3.26 ns).

| `plane_monitor` | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Fmax MHz | 285.71 | 329.49 | 307.03 |

It takes 184 LUT4, 24 CCU2C, 41 PFUMX, 8 L6MUX21 and 124 FF after
synthesis, and 266 TRELLIS_COMB once placed. As with `regs`, the module
is placed without port registers, so paths from its inputs are not timed.

Checks on the changed block: `make regs-test` (1,054 checks, 0 errors),
`make regs-fault` (all 3 planted faults detected), `make regs-lint` and
`make top-smoke` pass. `placement.png` is redrawn from seed 1 of this run.

## Earlier record, f104cec

`make regs-ooc` synthesizes `regs` (with `qspi_slave`) by `synth_ecp5` and
places and routes it by `nextpnr-ecp5 --out-of-context` on the LFE5U-85F,
speed grade 8, at 120 MHz, seeds 1 and 2 side by side. The target is a third
of margin over the 90 MHz `core` clock. The ports are not placed, so I/O
timing is not part of this run.

## Result

| | seed 1 | seed 2 |
|---|---|---|
| Fmax (`clk`) | 123.9 MHz, pass | 124.0 MHz, pass |
| TRELLIS_COMB | 5,347 | 5,347 |
| TRELLIS_FF | 1,742 | 1,742 |
| DP16KD | 1 | 1 |

`synth_ecp5` cells: 3,995 LUT4, 495 CCU2C, 422 PFUMX, 130 L6MUX21, 1,742
TRELLIS_FF, 1 DP16KD. The unit estimate is 5,000 LUTs and 6 block RAMs, and
the placed figure of 5,347 logic cells is 7% above it.

Both seeds end on a host write into a high-water mark, from the bus address
through the write decode and the 12-bit compare:

```
Info:   clk-to-q  0.40  0.40 Source host.bus_address_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  8.07 Source mark[7].headroom_mark_TRELLIS_FF_Q_5.DI
Info: Max frequency for clock 'clk': 123.85 MHz (PASS at 120.00 MHz)
```

## How it got there

The first version kept the 48 event counters in flip-flops, read through a
48-way multiplexer built by variable part-selects, and the 32 source
counters in distributed RAM. Synthesis gave 7,846 LUT4 and
1,087 CCU2C, about twice the estimate, and it was not placed.

The counters then moved into one block RAM with 8-bit accumulators, a
scanner and read-modify-write. With the host decode feeding the issue choice
directly, the path from the bus address through the accumulator compare and
carry chain reached 13 ns (seed 2, 76.7 MHz). A request register for host
accesses and a fetch stage between the issue choice and the accumulators
raised it to 98.5 and 100.6 MHz, where the unregistered EBR output (4.1 ns
clock to out) led. Reading the RAM a stage earlier and registering its
output in the fabric, with two writes forwarded, left the path from an
accumulator overflow through the 48-input OR into `INT_STATUS`. A registered
overflow flag per accumulator gave 120.6 and 116.7 MHz. The last path added
the source-drop increment to the accumulated value with a 32-bit carry chain.
A source drop never takes an accumulator, so the increment is now ORed into
bit 0, which gave 125.0 and 130.6 MHz with the path from a holding register
through the 128-way entry-valid lookup. The last change reset the bus
address and data registers of the QSPI slave, so that no output of the block
is unknown after reset, and gave the result above.

| step | seed 1 | seed 2 | TRELLIS_COMB |
|---|---|---|---|
| RAM counters, host decode into issue | not recorded | 76.7 MHz | 5,223 |
| request and fetch stages | 98.5 MHz | 100.6 MHz | 5,909 |
| EBR output registered | 95.3 MHz | 102.3 MHz | 6,123 |
| overflow flags registered | 120.6 MHz | 116.7 MHz | not recorded |
| increment ORed, not added | 125.0 MHz | 130.6 MHz | 5,238 |
| bus registers reset | 123.9 MHz | 124.0 MHz | 5,347 |

## Placement

`placement.png` is drawn from the routed JSON of seed 1 by
`draw_placement.py` in this folder, one square per occupied tile, 4 pixels a
tile over the whole 85k grid. Blue is accumulators, green high-water marks,
orange the QSPI slave, red the block RAM and grey everything else.

## Not checked

Hold time is not reported by this nextpnr run, and I/O timing of the QSPI
pins is out of scope here. The timing budget of the host port in the
interface note rests on estimated buffer and route figures until the full
device is routed.
