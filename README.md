# idstein-fic

Production image of a four-plane switch-fabric interface for chassis line
cards, on an LFE5U-85F, speed grade 8, CABGA554. It receives 9.6 Gb/s of
cells from four LVDS fabric planes, puts every source's cells back in order
per class, holds them in a 3,072-cell SECDED memory with per-class reserves,
a dynamic shared pool and headroom, sends per-class pause back to the planes,
and drains 4.8 Gb/s to the line side. A host uses QSPI registers.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | clocks, PLL settings, data formats, admission, pause, reorder, resets, crossings |
| `doc/interface.rst` | ports, QSPI protocol, register map, outcomes of racing requests |
| `doc/pins.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/reference_model.rst` | the bit-exact model of `core`, its trace and result formats |
| `doc/murphi_models.rst` | the two Murphi models of the reorder protocol |
| `runs/` | records of the runs that decided something |

## Build and test

The tools are Yosys, nextpnr-ecp5, ecppack, Icarus Verilog, Verilator, rumur
and Python 3 with pytest. `.ci/run` installs the Debian packages it needs and
checks that the others are on the path.

| Command | What it does |
|---|---|
| `make test` | the test command: every check in `tests/suite.tsv`, closing with a pass and fail count |
| `make pins` | checks the LPF against the port list, the Trellis database and the pin note |
| `make ring` | synthesizes, places, routes and packs the I/O ring with a stand-in core |
| `make synth`, `make pack` | synthesizes the whole design and packs it for the device |
| `make pnr-seeds` | places and routes the whole design on seeds 1 to 4 and checks every clock and hold |
| `make pnr-record FLOW_RECORD_SEED=n` | a recording run of one seed: finishes even when a clock misses, writes the report, the congestion by unit and the placement picture; not a sign-off |
| `make full` | synthesis, all seeds and the bitstream, from committed files only |
| `make model` | runs both Murphi models (outside CI, about 4 minutes) |
| `make top-smoke`, `make top-long`, `make top-ecc` | the top-level testbench in Verilator: smoke, the long cases, and stored-word errors |
| `make top-smoke-icarus` | the bring-up case in Icarus |
| `make top-smoke-bad` | plants each RTL fault of `tests/cases/top/*.sed` and requires the smoke case to fail |
| `python3 scripts/mutate.py run` | plants every live fault of `tests/mutations.tsv` and requires the suite to catch it |

`build/` holds every product and is not committed. Unit targets are listed in
`mk/*.mk`.

## Status

Figures come from the runs recorded under `runs/`. Each unit was timed alone
on the RTL as committed in the commit named in the last column. The design
is complete at full size in RTL and integrated behind `fic_top`, and the
full device places and routes on four seeds with a floorplan for the cell
memory and the crossing FIFOs. On seeds 1 and 3 `tx` and all four planes
meet 150 MHz; on seeds 2 and 4 one or two planes miss by up to 9 %. `core`
misses its clock by a factor of eight because of admission (known issues 1
and 3). `make test` runs the suite of `tests/suite.tsv` with no listed
miss; on a clean checkout of bb8c618 it passed all 26 checks in 16.4
minutes. The planted faults of
`tests/mutations.tsv` (one in the LPF, one in the flow, two in the cell
memory RTL, three in the model, one of them shown equivalent) are each
caught.

| Area | State | Commit |
|---|---|---|
| Specification, interface note, pin plan, review table | written; every review finding is in the table with its fix and cover | 9d8833a |
| Pins and I/O ring | every port placed and checked; the ring with all PLLs, edge clocks and dividers routes and packs, every clock met on seeds 1 to 4 (`runs/ioring`) | 3e71864 |
| Reference model | bit-exact model of `core`, 124 unit tests pass, trace replay with a planted mismatch caught | b7f62cd |
| Murphi models | message model 5.9 M states in 86 s, six-stage pipeline model 7.1 M states in 93 s; eight broken variants are each caught (`make model`, `make model-selftest`) | b7f62cd |
| Receive plane (`plane_rx`, `plane_fifo`) | 13 bench runs pass, including an `rx` reset at each gather word and the word-serial write-out; alone 214 to 219 MHz against 200 (`runs/planerx-ooc`) | bfcbd93 |
| Admission (`admit`) | equal to the model cycle by cycle; lint-clean; alone 10.4 MHz against 120 (`runs/admit-ooc`) | f2c3134 |
| Cell memory (`cell_bank`, `cell_read`) | word-serial, nine columns a bank; benches and planted faults pass; alone 227 to 230 and 184 to 195 MHz against 120; the six banks alone do not route out of context (`runs/cellbank-ooc`) | 7585d74 |
| Reorder (`reorder`) | six-stage pipeline, equal to the model over ten runs of 60,000 cycles; alone 95 to 104 MHz against 120 (`runs/reorder-ooc`) | b7f62cd |
| Class queues and scheduler | equal to the model; alone 132 to 136 MHz against 120 (`runs/queues-ooc`) | 4285b2a |
| Line and pause transmit | benches pass, pause latency 104 ns at the transmitter output, tx reset between a departure and its start covered; alone 209 to 243 MHz against 200 (`runs/txside-ooc`) | 0ea6fd5 |
| Registers and QSPI | 1,054 checks pass; alone 124 MHz against 120 (`runs/regs-ooc`) | f104cec |
| Whole device | routes on seeds 1 to 4; 65,944 of 83,640 LUT after packing, 18,728 flip-flops, 159 of 208 EBR; routed `core` 10.5 to 11.0 MHz, `tx` 152 to 180, planes 137.5 to 171.3, with `tx` and every plane met on seeds 1 and 3 (`runs/full-device-4`) | 45771ba, floorplan 9f782fa |
| Top-level testbench | the core boundary matches the model on every field and 26 counters; smoke (with a divider-plane clock stop), ECC errors, oversubscription (123,223 cycles), full rate, three arrivals of one context and the R2 case pass; a checker asserts the write and read order of every memory column | 7d3e2a9 |

## Known issues

Each entry gives its reason. Targets stay as the specification sets them.

1. `core` misses 90 MHz. Admission routes at 10.4 MHz alone and 10.5 to
   10.8 MHz in the full device, because the pool limits and counter updates
   are computed with wide arithmetic after the four decisions (review
   finding R9). A third structure, with small registered flags corrected by
   registered deltas, routed alone at 22.8 MHz on one seed; it is not
   committed, because it also needs register writes to land on a slower
   schedule than the specification and the model give them, it is more than
   twice the size, and its flag loop is still too deep. Three attempts have
   missed, so this target stays listed: best committed figure 10.4 MHz,
   best seen 22.8 MHz.
2. The reorder engine routes at 95 to 104 MHz alone against the 120 MHz that
   leaves a third of margin. Its worst paths are the R4 decision fanning out
   to the 241-bit record; a further split of the decision or a narrower
   record (the bitmap in a RAM of its own) is the next step.
3. In the full device the planes reach 137.5 to 171.3 MHz against 150
   (`runs/full-device-4`): every plane is met on seeds 1 and 3, plane 0
   misses on seed 2 and planes 2 and 3 on seed 4. The worst paths are the
   receiver's timer and state logic, mostly routing; another register stage
   there, or a region keeping each receiver compact, is the next step. The
   reset nets that led the second run and the distant crossing FIFOs that
   led the third are fixed.
4. The six banks with the read path do not route at 120 MHz out of context
   (`runs/cellbank-ooc`); in the full device they route with the floorplan
   of `doc/pins.rst`.
5. Hold is not analysed: nextpnr-ecp5 printed no hold report for the routed
   full device. Crossings are listed, synchronized and their routed delays
   recorded (`runs/full-device-2`), but no constraint bounds them.
6. The PLL-plane SCLK phase is derived from the modelled part of the routed
   clock delays only (`runs/ioring`); a trained phase through the PLL's
   dynamic phase port is proposed, not built.
7. The external timing budgets of the fabric and line LVDS links are not
   written; the QSPI budget is in the interface note with its assumed board
   figures.
8. Line coverage of the testbench, the smoke test on the synthesized netlist
   and the four-state start-up run in Icarus have not been run. The
   bitstream has not been packed from a routed full device.
9. No top-level run drives late, duplicate or beyond-window discards,
   relearns or flushes; those are covered by the reorder unit bench only. No
   top-level run stops the clock of a PLL plane, stops one plane twice,
   stops a clock around a `core` reset or while a plane waits for a target.
10. With the six-stage reorder pipeline the issue wait adds up to six cycles
    to the gap timer, which the gap-timeout cap does not count. At the
    default of 4 us a full-rate lossy context can, in the worst case, put one
    number past the window; lossless classes are held by the window term.
11. The divider and PLL resets and the edge-clock stop are tied inactive;
    no start-up sequence drives them. A divider plane whose clock returns
    after a stop should take the ECLK stop and CLKDIVF reset sequence
    before its receiver leaves reset.
12. An overflow of the reorder arrival queue is only pulsed, not counted. It
    cannot happen at the specification's rates.
13. Reorder timer stamps are 8 bits, so a stray timer left running in a
    context idle for more than 256 us can read as not expired, which only
    delays a relearn. A source that restarts its numbering within 128 below
    the flush floor loses up to 128 cells before it relearns.
14. The worst window-term case, a rise of four in one event, is covered only
    by the Murphi model; the model tests cover a rise of two.
15. A `tx` reset in the cycles between a line frame's release and its last
    bit leaving the ODDRX2F can cut that frame at the pins.
16. The DP16KD and ODDRX1F behaviour in simulation comes from our own models;
    no vendor model was run. The bank's idle output is zeroed in logic, not
    with the DP16KD output-register reset, whose behaviour no source at hand
    confirms.
17. ABC9's don't-care pass and its closing equivalence check are turned off
    in synthesis, because on the admission logic they ran for more than 20
    and 17 minutes. Nothing yet checks the mapped netlist against the RTL.
    The retimed receive CRC was compared with the earlier one outside the
    repository only.
18. A planted fault that turns off the bank's DP16KD output registers is
    equivalent at the ports (a column is read at most once in nine cycles),
    so it is kept under `tests/cases/cellbank/equivalent/` and not run.
19. Each plane FIFO's word select for the write-out takes about 520 LUT4.
