# Source use unit, out-of-context timing

The source use unit (`rtl/core/admit_source_use.v` with `admit_source_use_ram.v` and `admit_source_use_valid.v`) keeps the admissions and the departures of every source and class in two block RAMs, with a copy of the departure RAM for reads. Each plane also has a live count of the cell it gathers. `make sourceuse-ooc` synthesizes it inside `tb/sourceuse/sourceuse_ooc.v`, which registers every port, and checks on the netlist that `admit_valid` meets at most one logic level before a flip-flop. It then runs nextpnr-ecp5 with `--85k --package CABGA554 --speed 8 --out-of-context --freq 145` on seeds 1 to 3 side by side. `summarize.py` fails unless every seed meets 145 MHz with nextpnr exiting cleanly. The worst paths below come from `runs/admit-ooc/worst_path.py`.

## Result

On 071454e every seed meets 145 MHz (6.90 ns):

| seed | Fmax (MHz) | worst path | delay | levels |
|---|---|---|---|---|
| 1 | 167.48 | `head` to the read address of `departed_copy` | 5.97 ns, 4.50 ns routing | 5 LUT |
| 2 | 173.16 | `depart_next_source` to `slot_count[0]` | 5.78 ns, 3.87 ns routing | 4 LUT, 1 carry chain |
| 3 | 174.16 | `head` to the read address of `admitted` | 5.74 ns, 4.27 ns routing | 5 LUT |

```
ok   admit_valid_q: at most 1 logic levels to 5 flip-flop inputs, 1 allowed
cells: 639 LUT4, 82 CCU2C, 509 TRELLIS_FF, 3 DP16KD, 8 TRELLIS_DPR16X4, 85 PFUMX, 0 L6MUX21
seed 1:  167.48 MHz against 145 MHz, met (nextpnr exit 0)
seed 2:  173.16 MHz against 145 MHz, met (nextpnr exit 0)
seed 3:  174.16 MHz against 145 MHz, met (nextpnr exit 0)
```

The wrapper adds 138 port flip-flops and no LUTs. Synthesized alone, the unit is 662 LUT4, 82 CCU2C, 371 flip-flops, 3 DP16KD and 8 TRELLIS_DPR16X4. After packing, nextpnr places 905 LUTs (TRELLIS_COMB, carry and RAM LUTs included) and 8 RAM write-control cells. For information, seeds 4 to 6 of the same RTL gave 165.9, 166.9 and 168.0 MHz.

Against admission at bc0f909 (7,879 LUT4, 2,930 CCU2C, 5,318 flip-flops) the unit adds about 8 % of the LUT4 and 7 % of the flip-flops. The per-plane thresholds and the cap bits of the decision block are not built yet. The tenth that the requirements allow for the caps, about 790 LUT4, leaves them about 130 LUT4.

## Steps

The first version we placed (ed8cd9d) met 145 MHz, but with little margin, because of one path. A core reset clears the valid bits instead of the RAMs, and the bit of the index read was looked up among 256 flip-flops. That 256-way lookup (`read_index_1` to `read_entry_valid`) was the worst path on all six seeds, at 6.15 to 6.58 ns with 4.4 to 4.8 ns of routing, through one to five LUT levels and two to eight wide-mux stages. It also cost about 600 LUT4 and 257 flip-flops, over half of the unit.

The valid bits are now 16 row flags, which a reset clears, and 16 rows of 16 bits in distributed RAM. The first set of a row after a reset writes the whole row, so no bit from before the reset is read. The behaviour is unchanged.

We changed the read order for the contract, not for timing. With a fixed plane order, the smoke bench saw a plane ready seven cycles after its rise. After a reset all four held headers asked at once, plane 0's cell was dropped, and its next header rose two cycles later and went ahead of plane 3. Requests not served in their first cycle now wait in a queue whose head goes next, so no plane is passed twice.

| step | commit | LUT4 | CCU2C | FF | seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| valid bits in 256 flip-flops, RAMs without the collision bypass | ed8cd9d | 1,126 | 84 | 729 | 158.43 / 160.95 / 152.09 |
| read address chosen in pairs of planes (reverted) | | 1,117 | 84 | 729 | 146.16 / 145.26 / 150.01 |
| valid lookup over two cycles, selecting between two loads (reverted) | | 1,198 | 91 | 744 | 150.08 / 146.63 / 143.70 |
| valid bits as row flags and distributed RAM | eedc86e | 595 | 82 | 489 | 170.13 / 170.74 / 163.29 |
| reads in rotating plane order (not committed) | | 704 | 82 | 491 | 142.9 / 155.9 / 147.9 |
| queue of waiting planes (not committed) | | 648 | 82 | 505 | 160.1 / 158.2 / 160.4 |
| queue, with asked-or-waiting in one register | 071454e | 639 | 82 | 509 | 167.48 / 173.16 / 174.16 |

- Yosys adds a bypass to each block RAM to return old data on a collision, 34 LUT4 and 34 flip-flops each. The unit never uses a colliding read (the write at a read's own edge is forwarded from its record), so the RAMs are marked `no_rw_check`.
- ABC9 recovers area on every path up to the depth of the deepest one, which was the 256-way lookup. In the netlist with the address chosen in pairs, the read address was six LUT levels deep, and four with the lookup tied off. Both reverted rewrites lowered the figures.
- Round robin put six LUT levels on the read address and missed on seed 1. The queue serves its head from a registered one-hot plane, and one register per plane (asked or waiting) keeps the new-request test to two inputs.

## Checks of the flow

- The level check failed on the first commit (34dd17a), at 2 levels: Yosys shared `admit_valid & !rst` between the admission record and the hit flip-flops, and fed the hit resets through an inverter. `admit_valid` now drives the hit flip-flops' synchronous reset alone. A later copy of the unit with the old reset form still fails `late_levels.py`, and so does a net missing from the netlist.
- `summarize.py` fails on the two-cycle lookup variant (seed 3 at 143.70 MHz, nextpnr exit 1), on a missing report and on a target of 170 MHz.

## What was not checked

- The unit has no committed testbench yet. Its contract was exercised only by an uncommitted smoke bench in the build folder. That bench compares the counts against a model every cycle under random traffic, resets in mid-traffic and host reads, and includes a RAM model that returns garbage on a collision. On 071454e it caught nine of ten faults planted in copies of the unit, one of them a read order that lets new requests pass the queue. The tenth removed a reset term that legal traffic never reaches, because an admission needs a ready count. Three faults planted in the valid rows were caught on eedc86e.
- With plane headers rising faster than one cell per 11 cycles, that bench saw host reads answered nine and ten cycles after the strobe. The host is served last, so its bound of eight cycles holds only while no plane asks twice before the host's turn, as the specification's spacing of 11 cycles per plane ensures.
- `admit_valid` comes from a register in the wrapper. Its late arrival in the device is covered only by the level count, not by a timed input delay.
- Hold was not looked at. The runs shared the machine with other jobs.
- The unit is not instantiated in the core, so it has no device run. Until a testbench covers it, `make coverage` will list its three files as having no points.
