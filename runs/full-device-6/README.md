# Sixth full-device run: why seeds 1 and 3 do not route

In the fifth run (`runs/full-device-5`) seeds 1 and 3 did not finish
routing. Router2 came down to 20 to 130 overused wires around the cell memory
in EBR row 46 and then oscillated until the runs were stopped. This record
gives the cause we found and four fixes we tried. None of them routes seeds
1 and 3, so the repository keeps the floorplan and RTL of the fifth run and
known issue 3 stays open.

## Cause

The overuse is made by the cell memory in the two EBR rows that hold two
banks each. We summed router2's congestion map by row band. At iteration 10
the bands around Y 22 and Y 46 (banks 0 and 1, banks 2 and 3) carry three to
seven times the overuse of the bands around Y 70 and Y 82 (one bank each),
on every seed of the fifth run:

| seed | Y 16-28 (2 banks) | Y 40-52 (2 banks) | Y 64-76 (1 bank) | Y 77-88 (1 bank) |
|---|---|---|---|---|
| 1 | 2,645 | 2,379 | 783 | 495 |
| 2 | 3,053 | 2,089 | 374 | 373 |
| 3 | 3,463 | 2,192 | 807 | 378 |
| 4 | 2,488 | 1,669 | 417 | 302 |

The static placer fills every band to about the same logic density (64 to
73 % of the LUTs, read from the routed seed 2), but the memory needs far
more wire per LUT than the rest. On the routed seed 2 the memory nets take
134,204 of 384,125 routed wires (35 %) for about 10,000 of 67,074 LUTs.
Admission, the next largest, takes 82,674 wires for 22,000 LUTs and fills
the right half of the die across rows 22 and 46. The nets that touch the
EBR pins are the dearest:

| Nets (seed 2 of the fifth run) | Nets | Wires per net | Placed distance, mean (median) |
|---|---|---|---|
| plane mux into its EBR data input | 3,888 | 7.2 | 13.0 (9) tiles |
| EBR data output into the bank read mux | 3,888 | 5.3 | 8.9 (6) tiles |
| EBR write and read addresses | 927 | 17.4 | |
| bank bus registers into the plane muxes | 1,728 | 11.4 | |
| plane write buses into the six banks | 288 | 58.9 | |

The plane muxes sit far from their EBR because each has four inputs from
the bank's shared bus registers and one output to the EBR, and the placer
pulls them to the registers. In the late iterations of seeds 1 and 3 the
overused nets are the mux outputs, the EBR outputs, the plane selects and
the bus registers of banks 2 and 3, with admission nets on seed 1.

Seeds 2 and 4 routed in 124 and 98 iterations and the fourth and the
earlier fifth-run tree in 68 to 109, so the design sits at the edge of what
router2 can clear. The receiver change of the fifth run (about 1,400 LUTs
more) was enough to tip two placements over.

## What we tried

Every trial ran nextpnr-ecp5 0.11.1 with the options of `make pnr-record`,
one job per seed, four at a time. The first two used the netlist of the
fifth run (a353296) and changed only the bank rows. The last three used
c61e1de with the change described.

| Trial | Seed | Router2 | Overused at 10 / 20 | Outcome |
|---|---|---|---|---|
| fifth run, as committed | 1 | stopped at 391 | 4,131 / 939 | not routed |
| | 2 | 124 | 3,665 / 668 | routed |
| | 3 | stopped at 564 | 4,491 / 758 | not routed |
| | 4 | 98 | 3,505 / 414 | routed |
| bank 3 moved to row 70 | 1 | 93 | 3,295 / 480 | routed, `tx` 124.8 MHz |
| | 3 | stopped at 55 | 4,271 / 968 | 1,890 overused and rising |
| banks 3 to 5 anywhere in rows 70 and 82 | 1 | 124 | 3,170 / 499 | routed, `tx` 112.6 MHz |
| | 3 | stopped at 124 | 4,503 / 956 | 939 overused, oscillating since iteration 60 |
| each column registers its word behind its plane mux, fed straight from the plane buses (RTL) | 1 | stopped at 19 | 8,084 / - | not routed |
| | 2 | stopped at 21 | 7,525 / 5,120 | not routed |
| | 3 | stopped at 10 | 7,345 / - | not routed |
| | 4 | stopped at 9 | - / - | not routed |
| each column's EBR in a region of two sites, its mux and address registers within 4 rows of it | 1 to 4 | | | static placer past 2,500 iterations (about 600 usual), stopped |
| bank EBR bound to fixed pairs, mux and address registers as above | 1 to 4 | | | stopped in placement after 27 minutes of strict legalisation |
| as above, within 6 tiles | 1 | stopped at 26 | 7,502 / 3,490 | 3,497 overused and rising |
| | 2 to 4 | | | stopped in placement (simulated annealing) |

Moving banks off row 46 moved the overuse with them. At iteration 10 the
row-46 band fell to 816 to 1,038, and the row-70 band rose to 1,298 to
2,920. The routed seed 1 of both missed `tx` at 150 MHz. In the second its
worst `tx` path runs through the line framer at X 38 to 62 of Y 89, far from
the line pins on the right edge.

Registering each column's word behind its mux, with the bank's shared bus
registers removed, keeps the bank timing of the specification. It pulls the
muxes to their EBR, but then each plane bus bit drives 54 muxes across the
die, and those buses became the most congested nets (about a quarter of
router2's congestion by net at iteration 10). At iteration 10 the overuse
was about twice that of the same seeds in the fifth run (7,345 to 8,084
against 3,665 to 4,491), with the largest rises in the bands of rows 46, 70
and 82.

Holding the muxes beside their EBR by region nearly doubled the overuse at
iteration 10 (7,502 against 4,131 on seed 1, with 3,494, 4,143, 2,720 and
2,022 in the four bands), and the placer took much longer. We did not read
the mux distances of these runs, because none of them wrote a placed or
routed design.

## Result

No change is committed. The bank rows, the RTL and the specification are
those of the fifth run, and seeds 1 and 3 of that run remain unrouted.
Utilization is that of the fifth run (67,074 of 83,640 LUT after packing,
19,327 flip-flops, 159 of 208 EBR). Clock figures of the routed trials are
placement experiments, not records of the committed tree:

| Trial, seed | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) |
|---|---|---|---|---|---|---|
| bank 3 in row 70, seed 1 | 10.8 | 124.8 | 152.7 | 185.2 | 187.0 | 178.0 |
| banks 3 to 5 in rows 70 and 82, seed 1 | 10.9 | 112.6 | 171.9 | 182.8 | 175.7 | 177.6 |

`make lint` and `make cellbank-test` (both bank runs, the read bench and
the six planted faults) pass on c61e1de. `make cellbank-test` also passed on
the tree with the column registers, with the planted faults moved to the
renamed lines, before that change was withdrawn.

## Weakness found

In the routed seed 2 of the fifth run the plane mux outputs into the EBR
data inputs have routed delays of up to 14.5 ns (99th percentile 10.2 ns),
and the plane buses up to 8.2 ns into the bank registers. `core` misses by
a factor of eight because of admission, so the router gives these paths
almost no weight. They would miss 90 MHz as routed, and the memory write
path has to be timed again once admission closes.

## What follows

The memory needs fewer long nets at the EBR rows, not another row
assignment. Two directions remain untried:

- A smaller admission unit. It is 22,000 LUTs against an estimate of
  7,000, and shares rows 22 and 46 with four banks.
- A bank whose plane mux sits on the write buses once per column pair or
  per row, with a register after it. That adds a cycle to the bank write,
  which the specification, the model and the memory order checker would
  have to follow.

## Not checked

Hold, the crossing check and the bitstream (no trial routed the committed
tree). Seeds 2 and 4 of the row trials. The trials ran one nextpnr process
per seed side by side, not the make targets, and none wrote a placement
picture.
