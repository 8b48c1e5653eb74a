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
| `doc/specification.rst` | clocks, PLL settings, data formats, admission, pause, reorder, resets and clock restart, crossings with their bounds |
| `doc/interface.rst` | ports, QSPI protocol and its timing budget, register map, outcomes of racing requests |
| `doc/link_budgets.rst` | timing budgets of the fabric receive, line transmit and pause transmit LVDS links |
| `doc/pins.rst` | pin and bank plan, floorplan, hold analysis assumptions |
| `doc/clocks_resets.rst` | every clock with its source, PLL settings and constraint, every reset with its synchronizer and release order, what the board provides |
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
| `make test` | the test command: every check in `tests/suite.tsv`, eight at a time and longest first, a check named in a row's `after:` field before that row, closing with a pass and fail count |
| `make results` | rebuilds every figure quoted here and under `runs/` from committed files, the simulations, the units and the device side by side, and lists the steps that failed (1 to 3 hours) |
| `make pins` | checks the LPF against the port list, the Trellis database and the pin note |
| `make ring` | synthesizes, places, routes and packs the I/O ring with a stand-in core |
| `make synth`, `make pack` | synthesizes the whole design and packs it for the device |
| `make pnr-seeds` | places and routes the whole design on seeds 1 to 4 and checks every clock |
| `make pnr-record FLOW_RECORD_SEED=n` | a recording run of one seed: finishes even when a clock misses, writes the report, the congestion by unit and the placement picture; not a sign-off |
| `make bit-record FLOW_RECORD_SEED=n` | packs the recording run's routed design into a bitstream |
| `make sta-sdf setup hold crossings edge-clocks STA_RECORD=n` | the setup report of every `core` endpoint of a routed seed by unit, checked against nextpnr's arrivals, hold analysis, the check of every clock crossing against `constraints/crossings.tsv` and the check of the edge clock routes and SCLK lags |
| `make clock-insertion STA_RECORD=n` | lists what nextpnr's chip database gives the clock pins of every global net of a routed seed |
| `make full` | synthesis, all strict seeds and the bitstream, from committed files only |
| `make model` | runs both Murphi models (outside CI, about 4 minutes) |
| `make top-smoke`, `make top-long`, `make top-ecc`, `make top-planes` | the top-level testbench in Verilator: smoke, the long cases, stored-word errors, plane loss, discards and every reset in mid-traffic |
| `make top-rates` | the fabric and line rates counted at the pins over 1 ms of twofold oversubscription, in Verilator (outside CI, about 5 minutes) |
| `make -j3 top-rates-bad` | plants each rate fault of `tests/cases/top/rates` and requires the rate case to fail |
| `make top-smoke-icarus` | the bring-up case in Icarus |
| `make coverage`, `make coverage-top` | line coverage of the RTL under every bench, and under the top-level bench alone, each held to 90 % |
| `make netlist-smoke` | the smoke traffic on the synthesized netlist (about 30 minutes) |
| `make four-state` | the bring-up case in Icarus with every control output checked for X and Z after its reset |
| `make top-smoke-bad` | plants each RTL fault of `tests/cases/top/*.sed` and requires the smoke case to fail |
| `make -k -j3 top-caps` | the fairness caps at the top level: a heavy and a light source in a capped lossy class (`caps-lossy`) and lossless class (`caps-lossless`) under twofold oversubscription, `P` lowered below pool use with empty capped classes (`r20`), and cap changes around a `core` reset in mid-traffic (`caps-write`) |
| `make -k -j3 top-pins` | cases judged at the pins and the host port: the receiver's lock rule on plane 2 (`lockrule`), `tx` soft resets at every position a host write can give them in the line frame (`txphases`), writes of `G`, `H` and `P` during a `core` soft reset (`resetwrite`), and the plane error counts after a power-up with every register at a random value, on two seeds (`zerocounts`) |
| `make planerx-lockrule`, `make txside-line-reset`, `make regs-last-reset` | the lock rule in the receive plane bench, `tx` resets at every phase of the line frame read at the serializer pins, and the last-address registers through power-up and a board reset |
| `make -j3 top-caps-bad` | plants each fault of `tests/cases/top/caps` and requires its case to fail with every message it names |
| `make sourceuse-test`, `make sourceuse-ooc` | the source-count unit of the fairness caps: its bench on eight seeds against per-index counts, and the unit alone at 145 MHz |
| `make counts-test`, `make counts-bad` | the plane error counts from a receiver stand-in through the crossing FIFO's totals, `plane_counts` and the register block, read over QSPI: four Verilator seeds with random power-up values, 70,000 errors of every kind, and a four-state run in Icarus; each fault of `tests/cases/counts` must fail its case |
| `make counts-stop-after-commit` | stops the plane clock in the `rx` cycle after a commit, four times, and requires every committed cell to be taken or discarded and counted |
| `make txside-pins` | the line FIFO, framer and serializers under `tx` resets at 267 instants half a nanosecond apart across a frame, every cell scored at the pins; part of `make txside-test` |
| `python3 scripts/mutate.py run` | plants every live fault of `tests/mutations.tsv` and requires the suite to catch it |

`build/` holds every product and is not committed. Unit targets are listed in
`mk/*.mk`.

## Release 1.1

Release 1.1 is commit d99c03f, with the RTL of 1e430ea: one admission
decision a cycle, picked a cycle ahead and decided in a block of its own.
`make results` ran end to end from a clean checkout of it, with an empty
build folder and an empty home, in 1 hour 14 minutes (`runs/release-1.1`).
Every figure in this section comes from that run. Its failed steps are the
three out-of-context targets that stay missed: admission and the reorder
engine at 145 MHz, and the six banks with the read path at 120 MHz. The
release does not meet its clock criterion: `core` reaches 72.0 to 77.5 MHz
against 90 MHz on the four seeds, so no seed meets every clock and the
bitstreams are not images for hardware (known issues 1 and 3). `VERSION`
still reads 1.0 in this release (known issue 33). Found after the run: in
this release and in 1.0 a `core` reset returns admission's `G`, `H` and `P`
to their reset values, against the specification; the main branch keeps
them since.

| Release criterion | Figure | Met |
|---|---|---|
| rates at the pins, in Verilator over 1 ms of twofold oversubscription | 15.001 Mcell/s of fabric cells in (9.6 Gb/s), 7.500 Mcell/s on the line (4.8 Gb/s), trace equal to the model, three planted faults each failing it | yes |
| every clock, hold too, on the committed seed and one of three others | `core` 72.0, 75.1, 76.0 and 77.5 MHz against 90 on seeds 1 to 4; `tx` 184.5 to 200.9 against 150 on every seed; every plane at or above 154.2 MHz on seeds 1, 2 and 4, plane 1 at 140.7 MHz on seed 3; hold met on every seed at an assumed 0.30 ns skew | no, `core` |
| every port with its pin and I/O standard | 52 port bits checked against the Trellis database (`make pins`) | yes |
| every clock crossing listed, synchronized and bounded | 33 rows, 511 endpoints, every one within its bound on every seed | yes |
| a timing budget for each external interface, assumed figures marked | fabric receive, line and pause transmit, QSPI (`doc/link_budgets.rst`, `doc/interface.rst`); every device and board figure assumed | yes, on assumed figures |
| 90 % line coverage by the top-level testbench | 94.0 % of 1,596 line points (all benches 97.1 %) | yes |
| smoke test on the synthesized netlist | 5,255 cells delivered in order with no loss on the netlist of the run, two-state, zero delay | yes |
| four-state run with no unknown control output after reset | the bring-up case in Icarus on the RTL, every register starting at X, no X or Z on any control output after its reset, 858 registers without reset in the control cone listed; not run on the netlist, where every flip-flop starts at its configured value | yes, on the RTL |
| the bitstream packs | 1.51 to 1.52 MB from each seed | yes |
| hand-off: pin and bank plan, clock and reset plan, floorplan | `doc/pins.rst`, `doc/clocks_resets.rst` | written |
| ports and registers specified to verify from, with every racing outcome | `doc/interface.rst`, Requests that meet | written |
| CI catches planted faults, one in constraints or flow | 6 live rows of `tests/mutations.tsv` caught, one row shown equivalent | yes |

Release 1.0 (45725b4, `runs/release-1.0`) met the same criteria with `core`
at 52.9 to 57.3 MHz.

## Status

Figures come from the release 1.1 run on d99c03f (`runs/release-1.1`) unless
a row names another run and commit. Admission picks the arrival it decides
a cycle ahead and decides it in a block of its own, applies each departure a
cycle after the class queues make it, and starts a hold two cycles after its
request (specification, Admission; review finding R19). It still decides one
arrival a cycle, which does not meet the requirement that the arrivals of
one cycle see each other's results within it (known issue 21). `core` routes
at 72.0 to 77.5 MHz against 90 on seeds 1 to 4 of the release commit, and at
71.5 to 83.7 MHz on bc0f909, the best so far, against 66.3 to 67.8 MHz on
2ca562d (`runs/full-device-15`), so it still misses (known issue 1). Alone
admission reaches 96.7 to 103.1 MHz and the reorder engine 121 to 125 MHz
against the 145 MHz that review finding R19 sets; the register block, the
class queues and the cell reader meet it. Floorplan regions for the
admission classes, the decision block and the reorder engine's R4 and R5
raise `core` to 80.4, 78.8, 80.8 and 76.9 MHz on the release's RTL
(`runs/full-device-16`).

The per-source fairness caps of the second release are built (specification,
Fairness caps; review findings R20 to R23): a cap of `2^-k` of the class's
share for every source, tested before the reserve, the pool and the
headroom, with the count of every source and class kept exact at each
decision and readable in `SOURCE_USE`. The model, the source-count unit, the
admission unit and the top-level bench agree on it cycle by cycle, and every
earlier case passes with the caps off. Admission grows by 14.6 % in LUT4 and
11.1 % in flip-flops, more than the tenth the requirements allow (known issue
34), and `core` routes at 71.9 to 77.2 MHz with the caps and the floorplan
regions against 76.9 to 80.8 MHz without the caps (`runs/full-device-17`).
The second release itself, with its closure at the same clocks and its
`make results`, is not made (known issue 35). A `core` reset now keeps
admission's constants, pending rises and applied class settings, as the
specification has it; releases 1.0 and 1.1 returned `G`, `H` and `P` to their
reset values. The rise check asks for no hold in the first three cycles
after a `core` reset, and its first request reads the state of the first
(specification, Register writes; admission bench seed 28).

Five defects seen at the pins are mended and laid out together
(`runs/full-device-18`, 527b52e). The receiver loses lock on the fourth bad
frame running of either kind, as the specification's Fabric frame section
has it, where it needed sixteen bad CRCs and never added mixed kinds. A `tx`
reset no longer loses the cell of a frame it cuts: the line output stops at
a word boundary, so a released frame always leaves whole and a cut one is
sent again. A write of `G`, `H` or `P` that meets the `core` reset is
refused and sets `ACCESS_ERROR` bit 4, where it was taken and lost without
a flag. `ECC_LAST_CORRECTED` and `ECC_LAST_UNCORRECTABLE` take the register
reset. The plane error counts are exact from reset, through `rx` resets and
past 65,535, where a stale snapshot after power-up turned into thousands of
phantom errors. The count bench also found a cell lost without a count when
a plane clock stops right after a commit, mended in the plane FIFO's Gray
pointer. Each mend has a case that failed on c66ab2c and passes now:
`make planerx-lockrule` and `lockrule`, `make txside-line-reset`,
`txside-pins` and `txphases`, `resetwrite`, `make regs-last-reset`,
`zerocounts` on two seeds, and `make counts-test`, `counts-bad` and
`counts-stop-after-commit`.

With the mends `core` routed at 70.8, 69.6, 72.8 and 71.9 MHz
(`runs/full-device-18`), led on two seeds by the `core` reset, which
selected the kept constants into the configuration block's rebuild
registers. Those registers now load on a registered enable of their own,
so a `core` reset must last three cycles, which the synchronizer always
gives (`doc/clocks_resets.rst`). Two admission paths that led after it are
shortened without changing a cycle: the pick of a pending rise is
registered a cycle ahead, and the departure region flags take the class's
own admission as their last select. `core` then routed at 80.0, 79.0, 73.7
and 78.0 MHz on seeds 1 to 4 (`runs/full-device-19`, fbbe411), above the
71.9 to 77.2 MHz of the caps run. The line FIFO's block RAMs are bound to
the last two EBR sites of row 70, beside the framer and the line pins. On
that layout every clock but `core` meets its target on every seed, the
committed seed 1 included: `tx` at 174.2 MHz and above, the planes at
157.3 MHz and above, `core` at 77.6, 78.8, 74.5 and 78.5 MHz with 92 to 267
endpoints missing 11.111 ns, no hold violation, every crossing row and
edge clock passing (`runs/full-device-20`, 29dc46c).

The top-level bench now builds in about two minutes instead of six and a
half, and the suite builds it once ahead of the cases that share it and
starts the longest checks first (`runs/ci-time`). `.ci/run` passed all 48
checks on a clean checkout of 8417560 with an empty home in 1,013 s (17
minutes), after 1,100 s on f458ba2 and 1,741 s on 26fcce3; later commits
change only the README and the run records.

| Area | State | Run, commit |
|---|---|---|
| Specification, interface note, pin plan, review table | written; every review finding is in the table with its fix and the test or run that covers it, R20 to R23 of the fairness caps included, and D4 closed by the receiver's lock rule | 5cadbef, bf0192f, 78f3796 |
| Link timing budgets | fabric receive margin 447 ps on the divider planes and 97 ps on the PLL planes, line and pause transmit windows 1,097 and 2,383 ps at our pins, every device and board figure assumed (`doc/link_budgets.rst`) | e7301e9 |
| Pins and I/O ring | every port placed and checked; the ring with all PLLs, edge clocks and dividers routes and packs, the PLL planes' edge clocks on locked fabric routes with their SCLK lags checked | release run; `runs/ioring`, `runs/pllclk` |
| Reference model | bit-exact model of `core` with one admission decision a cycle, picked a cycle ahead, against the exact pool margin; departures applied a cycle after the queues make them; the admission hold two cycles after its request and its spacing after a hold; targets refilled one plane a cycle and the scheduler's choice formed a cycle ahead; the fairness caps with the share state of each plane's turn; 593 unit tests pass, 71 of them on the caps with 31 planted model faults each caught, trace replay with a planted mismatch caught | e574675 |
| Murphi models | message model 5.9 M states in 61 s, six-stage pipeline model with the bitmap RAM 6.6 M states in 62 s; ten broken variants are each caught (`make model-selftest`, b7f62cd, see known issue 22) | release run |
| Receive plane (`plane_rx`, `plane_fifo`) | benches and six planted faults pass; lock lost on the fourth bad frame of either kind (`make planerx-lockrule`, the `loss` runs); the error counts exact through `rx` resets and past 65,535 from a receiver stand-in to the registers, four seeds and 70,000 errors of every kind, five planted faults caught (`make counts-test`, `counts-bad`, 527b52e); alone 223.4 to 227.4 MHz against 200, its `core` side 156.2 to 169.3 against 120, on 527b52e (`runs/planerx-ooc`); before these mends 245.4 to 267.3 MHz against 200, its `core` side 158.8 to 159.5 against 120 (`runs/planerx-ooc`) | release run |
| Admission (`admit`) | one decision a cycle, picked a cycle ahead as the first arrival from the rotating pointer other than the plane in flight, against the exact pool margin; a decision block registers the picked class's sign bits for each outcome of the last decision and selects among them in three LUT levels; equal to the model cycle by cycle on 28 unit bench seeds, 13 of them on the fairness caps (R20, R22, R23, k 0 and 7, caps off, a cap write, resets in mid-traffic, a heavy source, a `core` reset after a write of `P`), with three planted cap faults caught; after every `core` reset each class's state equals the kept constants with empty counters, including resets in hold cycles 4 to 7 (seed 27), and resets of two cycles and a rebuild without the reset are rejected (fbbe411); a rise kept pending through a `core` reset applies as the model has it (seed 28), and a rise check free in the first cycle after the reset is caught (bed66cd); alone 93.0 to 95.6 MHz against 145 with the caps, 9,033 LUT4, 3,076 CCU2C and 5,910 flip-flops, against 96.7 to 103.1 MHz and 7,879, 2,930 and 5,318 before them (`runs/admit-ooc`) | e574675, fbbe411, bed66cd |
| Source counts (`admit_source_use`) | admission and departure counts of every source and class in three block RAMs, a live count for each plane from its header, host reads; equal to per-index counts on eight bench seeds with resets in mid-traffic and 3,072-cell runs, a planted fault caught; alone 167.5 to 174.2 MHz against 145 (`runs/sourceuse-ooc`) | e574675 |
| Cell memory (`cell_bank`, `cell_read`) | word-serial, nine columns a bank; benches pass; alone 227.2 to 229.7 MHz for a bank, and 193.2 to 232.2 MHz for the reader with its error flags formed from the syndrome weight; the six banks with the read path alone reach 103.3 to 110.9 MHz against 120 (`runs/cellbank-ooc`, `runs/release-1.1`) | release run |
| Reorder (`reorder`) | six-stage pipeline, window bitmap in a RAM of its own, equal to the model; alone 121.2 to 124.6 MHz on seeds 1 to 3 against 145 (`runs/reorder-ooc`) | release run |
| Class queues and scheduler | the class of a line departure formed a cycle ahead and registered, the head of the discard queue registered, the appending and departing flags and the search mask registered a cycle ahead; the source of every cell kept beside its pointer, checked against the model on every departure with four planted faults caught; equal to the model; alone 159.2 to 169.9 MHz against 145 (`runs/queues-ooc`, 1e430ea) | e574675 |
| Line and pause transmit | benches pass; no cell lost or sent twice over `tx` resets at 267 instants of a frame and at the 20 frame phases, three planted faults caught (`make txside-pins`, `make txside-line-reset`, 527b52e); pause latency 104 ns at the transmitter output (0ea6fd5); alone 220.2 to 239.3 MHz on `core_clk` against 120 and 236.7 to 255.6 MHz on `tx_clk` against 200 (`runs/txside-ooc`) | release run |
| Registers and QSPI | the bench passes with the cap fields of `CLASS_CONFIG` and `SOURCE_USE` reads in single reads and bursts, their pin timing and the zero answer, six planted faults caught (e574675); `ACCESS_ERROR` bit 4 for a write of `G`, `H` or `P` that meets the `core` reset, and the last-address registers at zero after power-up and a board reset (`make regs-last-reset`, 527b52e); alone 163.1 to 165.3 MHz against 145 with the address decode and the forwarding compares a cycle earlier, the plane monitor 285.7 to 329.5 MHz (`runs/regs-ooc`) | 1e430ea |
| Whole device | with the line FIFO bound beside the framer 58,280 of 83,640 logic cells (70 %), 24,015 flip-flops, 163 of 208 EBR, `core` 77.6, 78.8, 74.5 and 78.5 MHz on seeds 1 to 4 with 134, 243, 267 and 92 endpoints missing 11.111 ns, planes at 157.3 MHz and above, `tx` at 174.2 MHz and above on every seed (`runs/full-device-20`, 29dc46c); with the `core` reset off the rebuild registers and the two admission paths after it `core` 80.0, 79.0, 73.7 and 78.0 MHz (`runs/full-device-19`, fbbe411); with the pin-level mends 58,947 logic cells, 23,990 flip-flops, `core` 69.6 to 72.8 MHz with 376 to 783 endpoints missing, `tx` and planes met at 166.0 MHz and above (`runs/full-device-18`, 527b52e); with the fairness caps alone 57,465 logic cells, 23,321 flip-flops, `core` 71.9 to 77.2 MHz with 243 to 803 endpoints missing (`runs/full-device-17`, e574675); before them 55,755 logic cells (66 %), 22,703 flip-flops, 160 EBR, no multiplier; `core` 76.9 to 80.8 MHz against 90 with the floorplan regions of `runs/full-device-16` (97 to 348 endpoints missing), 72.0 to 77.5 MHz without them (release run, the figures of 1e430ea in `runs/full-device-15`, with 170 to 315 endpoints missing 11.111 ns), 71.5 to 83.7 MHz with 43 to 107 missing on bc0f909, against 66.3 to 67.8 MHz and 610 to 1,285 on 2ca562d; `tx` met on every seed, plane 1 at 140.7 MHz on seed 3 of the release run (`runs/full-device-15`) | 29dc46c, fbbe411, release run, bc0f909 |
| Hold and crossings | no hold violation on any seed with an assumed 0.30 ns clock skew, worst `core` slack 17 ps; all 32 rows of the crossing table pass on every seed of 29dc46c, of each step of fbbe411 and of 527b52e (`runs/full-device-20`, `runs/full-device-19`, `runs/full-device-18`, one row for the last stages of both `core` reset synchronizers), as the 33 rows did before, the `plane_up` outputs at up to 2.8 ns against 11.11 ns since their floorplan region; the five edge clocks pass on every seed of 29dc46c and fbbe411 (`runs/hold-crossings` for the method) | 29dc46c, fbbe411, 527b52e |
| Bitstream | packs from every routed seed, 1.51 to 1.52 MB; not an image for hardware while `core` misses | release run |
| Rates at the pins | 15.001 Mcell/s of fabric cells in and 7.500 Mcell/s on the line over 1,000 us of twofold oversubscription, in Verilator, with the trace matching the model, again on 6a45793 and 2ca562d; three planted faults each fail it (release run) (`runs/rates`) | release run; 6a45793, 2ca562d |
| Top-level testbench | the core boundary matches the model on every field and 26 counters in all 19 cases, among them the review cases `r8`, `r11`, `r12` and `r14`, and in the pin cases `lockrule`, `txphases`, `resetwrite` and `zerocounts` on seeds 2 and 4 of random power-up values (ccb8034); every case asserts that no counter goes below zero and that the memory sum stays within 3,072 every cycle, that every arrival at the core boundary is decided within 23 cycles of its presentation with target waits left out, and that at most three cells of a plane lie between the pins and their decision (worst seen 10 cycles in `r12` and `resets`, 3 cells in `r8`, `r12`, `resets` and `stopreset`), with the board oscillator 60.00 ppm slow; a checker asserts the write and read order of every memory column | release run |
| Fairness caps, top-level bench | the trace carries every cap and each cap change, so the model comparison covers them; every case keeps the cells of each source and class, checks the source of every departure, the class sums every cycle and the count RAMs at its end; `caps-lossy`, `caps-lossless`, `r20` and `caps-write` pass and equal the model, and every earlier case passes with the caps off; six planted faults each fail their case (`make top-caps-bad`); `resetkeep` keeps `G`, `H` and `P` through a `core` reset | 1f50bee |
| Coverage | all benches 97.1 % and the top-level bench alone 94.0 % of 1,596 line points (97.7 % and 94.4 % of 1,524 in release 1.0); with one decision a cycle six step-code points of admission can no longer be reached (`runs/coverage`) | release run |
| Netlist smoke and four-state run | the smoke traffic passes on the netlist synthesized in the release run with no loss (5,255 cells delivered, as on every netlist since release 1.0); the four-state bring-up on the RTL shows no X or Z on any control output after its reset, with 975 registers without reset in the control cone listed, 83 still X at the end, on ccb8034 (858 and 80 in the release run, 887 in release 1.0) (`runs/netlist-smoke`, `runs/four-state`) | release run; ccb8034 |

## Known issues

Each entry gives its reason. Targets stay as the specification sets them.

1. `core` misses 90 MHz. The decision slot chosen a cycle ahead, which the
   plan and review finding R19 set as the structure to try, and the steps
   built on it took `core` from 66.3 to 67.8 MHz on 2ca562d to 71.5 to 83.7
   MHz on bc0f909 (best seed 83.70 MHz, 43 endpoints missing 11.111 ns) and
   72.0 to 77.5 MHz on the head commit (`runs/full-device-15`). Each step was
   found in the worst paths and the missing endpoints of `make setup`: the
   arrival picked a cycle ahead with a decision block and its own floorplan
   region, the class values updated from the decision at the end of the
   cycle, each departure applied a cycle after the class queues make it with
   the hold two cycles after its request, XOFF formed for every outcome, each
   plane's class select ahead of the pick, the next departure's flags a cycle
   ahead, local copies of the resets at the plane FIFOs and the clock
   restarters, and the moved counters of a rise formed for every class. Two
   further changes to the structure's timing (the departure and the hold)
   were needed beyond the plan's. What is left: the departure region flags
   into the class margins and the decision block (5 to 7 levels, 75 to 90 %
   routing, the eight classes still spread over a third of the die), paths
   of one cycle inside the admission hold (the rebuilt margins, the floor
   registers, the first stage of the hold sums), the reorder engine's
   two-cycle loop through a context (known issue 2) and the reorder window
   RAM into the class scheduler. Alone admission reaches 96.7 to 103.1 MHz
   against the 145 MHz of R19 (`runs/admit-ooc`). The placement spread of
   one netlist (71.5 to 83.7 MHz on bc0f909) is larger than any step since
   the departure change. Floorplan regions for the classes, the decision
   block with the departure flags and the arrival boundary registers, and
   the reorder engine's R4 and R5 then gave 80.4, 78.8, 80.8 and 76.9 MHz
   on seeds 1 to 4 of the release's RTL (mean 79.2 against 75.2 MHz), with
   the hold paths of the configuration block among the worst and some
   region flip-flops placed outside their region (`runs/full-device-16`).
   Next: a longer hold, so that each hold stage has a cycle of its own, and
   the reorder pipeline changes of known issue 2. With the fairness caps
   and the pin-level mends `core` routes at 70.8, 69.6, 72.8 and 71.9 MHz
   (`runs/full-device-18`, 527b52e), led on two seeds by the `core` reset
   into the configuration block's rebuild margins. With the rebuild on a
   registered enable, the rise pick registered a cycle ahead and the
   departure flags selected last by the class's own admission it routed at
   80.0, 79.0, 73.7 and 78.0 MHz (`runs/full-device-19`, fbbe411), and with
   the line FIFO bound beside the framer it routes at 77.6, 78.8, 74.5 and
   78.5 MHz (`runs/full-device-20`, 29dc46c). Its worst paths there are the
   last decision into the departure flags (seeds 1, 2 and 4, 12.7 to
   12.9 ns, 84 to 87 % routing) and admission's event slot into the reorder
   engine's pending queue count (seed 3, 13.43 ns); the `core` reset into
   the pending queue's LUT-RAM write enables misses on every seed (128 of
   the 243 endpoints of seed 2), and in `runs/full-device-19` the register
   reset's last stage reached the clock restart sequencers' reset register
   with 12.1 ns of routing (seed 1). The reset into the pending queue and
   into the cell banks' block RAM enables is older than the kept constants;
   a local reset copy there moves the cycle at which the engine leaves
   reset, so it needs the reorder bench and the model first.
2. The reorder engine misses the 145 MHz that every `core` unit must reach
   alone: 121.95, 121.18 and 124.61 MHz on seeds 1 to 3 and 114.50, 121.05
   and 124.60 on seeds 4 to 6. The worst paths are the R4 decision into the
   R5 record, the R3 entry tests, the issue into the context RAM address
   and the window pointer RAM into the release, whose block alone takes
   4.1 ns. Three changes that keep every cycle of the model (queues that
   take the issue choice last, registered forward tests, a single select in
   front of the RAM address) each lowered Fmax over six seeds and were
   reverted (`runs/reorder-ooc`). Closing needs a change of the pipeline: a
   registered read of the window pointer RAM in R3, and an issue rule that
   keeps two cycles between events of one context. Neither was started. In
   the fourteenth device run the engine has paths among the 40 worst
   endpoints of each seed, 2.0 to 2.4 ns short of 11.1 ns: admission's event
   valid into the context RAM address, the R5 copy from the floor check,
   and the window RAM into the scheduler. The class queues alone meet
   120 MHz with 2.7 to 5.9 % to spare.
3. The strict device runs (`make pnr-seeds`) fail while `core` misses, so
   the release criterion of every clock on the committed seed and one other
   is not met, and they were not run. On 2ca562d and on 21c57c2 with the
   committed floorplan `tx` and all four planes meet 150 MHz on every seed.
   Single planes missed on routing inside their receiver in earlier runs
   (plane 0 at 146.5 to 147.9 MHz on two seeds of 9ef1a1b), and a region for
   each receiver did not prevent it (135.4 and 142.3 MHz on two seeds of
   21c57c2), so the receivers are not in a floorplan region. In the
   fifteenth run one plane missed on one seed of most steps, between 140.7
   and 149.9 MHz (`runs/full-device-15`). Every seed
   routes in 33 to 154 router2 iterations. The memory write path is not timed
   while `core` misses.
4. The six banks with the read path do not route at 120 MHz out of context
   (`runs/cellbank-ooc`); in the full device they route with the floorplan
   of `doc/pins.rst`.
5. Hold passes only against an assumed global clock skew of 0.30 ns. nextpnr
   gives a global net zero delay, the Trellis timing database has no figure
   for the global network and nextpnr's chip database only a 50 ps
   placeholder per switch, so no skew can be derived; at 0.40 ns several
   hundred endpoints fail. The tightest
   pairs share their clock path down to one tile or one row of spine. The
   edge-clock side of the IOLOGIC, the removal of asynchronous resets and the
   distributed-RAM write-through have no timing arc to check. The crossing
   check gives every source of a reset synchronizer the worst arrival of
   all of them, because nextpnr does not name the source of each.
6. The clock pins of the PLL planes are not PCLK pins, so their edge clocks
   reach ECLKSYNCB over fabric routes, locked before routing, and the PLL
   gives SCLK only (`runs/pllclk`). The SCLK lag is derived from the routed
   delays and checked against them in the ring, in strict device runs and
   with `make edge-clocks`, but the ECLKSYNCB, CLKDIVF and PLL cell delays
   are not modelled and no timing report covers the ECLK to SCLK transfer in
   the IDDRX2F. A trained phase through the PLL's dynamic phase port is
   proposed, not built. On assumed figures the PLL planes keep 97 ps of
   margin in the receive budget (17 ps while the PLL drove the edge clock).
   The jitter, duty-cycle distortion and drift of the fabric routes are our
   own figures, which no data sheet gives, so only a board measurement can
   confirm them; if a route drifts by 8 % instead of the assumed 4 %, the PLL
   planes miss by 58 ps. One full-device seed has run with the locked routes.
7. Every device and board figure in the LVDS budgets is assumed; none was
   found for speed grade 8. The line and pause links are edge aligned, so
   the receiving ends must sample half a bit after each clock edge.
8. The netlist smoke run takes about 27 minutes from RTL (b0f0b7f). It checks the pins
   only (in-order delivery, loss and counted drops); the trace comparison
   with the model, the host counters and the memory order checker are RTL
   only, and it runs two-state with zero delay. Its smoke steps are a copy of
   the top-level bench's and are kept in step by hand. The four-state run
   covers bring-up only and runs on the RTL, not on the netlist; 755
   registers without reset feed control outputs on b0f0b7f (887 in the
   release run), none of them reaches an output as X. The four-state run
   was not repeated on the admission changes after b0f0b7f. Nothing proves the netlist equal to
   the RTL (ABC9's `&mfs` and `&verify` are off for run time).
9. No top-level run produced a target wait long enough to overlap a
   32-cycle silence request; by the specification's bound it cannot happen
   while any free pointer exists.
10. After a silence, and after `core_register_rst`, a divider plane's
    receiver leaves reset once for about 10 `core` cycles before its clock
    restart holds it, because the heartbeat is the only sign in `core` that
    the clock is back. A PLL plane whose PLL never relocks stays down, with
    no retry. The `tx` edge-clock stop and divider reset stay low, since the
    line PLL never loses its reference.
11. An overflow of the reorder arrival queue is only pulsed, not counted. It
    cannot happen at the specification's rates.
12. Reorder timer stamps are 8 bits, so a stray timer left running in a
    context idle for more than 256 us can read as not expired, which only
    delays a relearn. A source that restarts its numbering within 128 below
    the flush floor loses up to 128 cells before it relearns.
13. A `tx` reset cuts the line frame in flight at the pins. The line output
    stops at a word boundary, so a cut frame is always incomplete and is
    sent again whole after the reset, while a frame whose CRC word was
    loaded before the reset leaves whole and is not sent again. No cell is
    lost or sent twice over 267 reset instants half a nanosecond apart
    across a frame (`make txside-pins`, part of `make txside-test`) and 80
    over the 20 frame phases (`make txside-line-reset`), on our own ODDRX2F model, which leaves out
    the silicon's output timing. The line receiver must drop the incomplete
    frame when the forwarded clock stops.
14. The DP16KD and ODDRX1F behaviour in simulation comes from our own models
    (`tb/cellbank/DP16KD.v`, `tb/gate/DP16KD.v`, `tb/ecp5/`); no vendor model
    was run. The bank's idle output is zeroed in logic, not with the DP16KD
    output-register reset, whose behaviour no source at hand confirms.
15. A planted fault that turns off the bank's DP16KD output registers is
    equivalent at the ports (a column is read at most once in nine cycles),
    so it is kept under `tests/cases/cellbank/equivalent/` and not run.
16. Each plane FIFO's word select for the write-out takes about 520 LUT4.
17. The pause bench's two clear checks are implied by the check against the
    XOFF history, whose window for a set bit reaches only 127 ns back from
    the frame start. A 1 carried more than 127 ns after a clear with no set
    since fails there first. That covers the 500 ns check and, because
    frames are 80 ns apart, every clear held 200 ns, so neither clear check
    catches a fault of its own (`make txside-pause-clear-bad`). The
    memory-order check of a bank read held through a reset is reached by the
    `readreset` case, which drops the `core` PLL lock half a cycle after a
    bank read that the bench watches for, so it does not depend on the
    oscillator offset or the traffic. A `core` soft reset cannot be placed on
    a chosen cycle from the host port, so no soft reset right after a bank
    read is run.
18. Two unit benches (`tb_cell_bank`, `tb_cell_read`) still draw different
    stimulus in Icarus and Verilator; both pass in each.
19. The release 1.1 run (`runs/release-1.1`) lists three failed steps, the
    targets that stay missed: `admit-ooc` and `reorder-ooc` at 145 MHz
    (known issues 1 and 2) and `cellbank-memory-ooc` at 120 MHz (known
    issue 4). The Murphi model self-test is not a step of `make results`;
    it last ran on b7f62cd.
20. The PLL lock levels of planes 1 and 3 and of PLL_LR reach `core` through
    two-flop synchronizers, in the register block and in the plane monitor.
    nextpnr does not time the EHXPLLL, so no LOCK path appears in its report
    and `make crossings` cannot see these crossings, nor the lock inputs of
    the reset synchronizers (`runs/hold-crossings`).
21. Admission decides one arrival a cycle (review finding R17). The
    requirement that the arrivals and the departure of one cycle see each
    other's results within that cycle is therefore met only across cycles:
    four arrivals presented together in cycle *a* are decided in *a* + 1 to
    *a* + 4, each against the state left by every earlier decision, and a
    departure reaches the counters a cycle after the class queues make it.
    An arrival is decided within four cycles of its presentation, and within
    23 with a train of admission holds. Four dependent decisions a cycle did
    not reach 90 MHz in five versions (known issue 1).
22. In `make model-selftest` the variant `msg_no_clamp` can stop on a
    deadlock before its own assertion, because the verifier's three threads
    search in no fixed order. Of two runs of the whole self-test, one failed
    that way and one caught every variant. The message model was not
    changed.
23. The discard queue of the class queues holds 32 entries, sized by an
    argument (discards in a hold come only from events queued before it)
    rather than a proof. The queue bench asserts the depth every cycle in its
    runs with holds; the top-level bench does not.
24. The admission unit bench's CI seeds produce no target wait, so the
    handover to a waiting plane is compared with the model only in longer
    unit runs outside the suite (389 to 1,197 waits) and wherever the
    top-level cases happen to wait.
25. The top-level `r14` case (review finding R14) rests on the fabric model.
    From the first edge of its 2.27 us `tx` reset class 4 is offered more
    than the planes carry. The planes spray 8 cells of the class before they
    stop taking cells 0.35 us into the reset, the class ends the reset with 7
    headroom cells, and its mark is 19 against 38. Twelve of those cells come
    after the reset, because the fabric model gives the sources a fresh
    reaction time when the pause frames return with XOFF set, although the
    specification has the fabric take the silence as XOFF already, so the
    mark is pessimistic. A fabric that keeps its last pause state sprays 36
    cells of the class during the reset, and the case fails with 11 lossless
    cells lost at a mark of 40 (`make top-review-bad`).
26. A lossless class with `G = 0` clears XOFF as soon as its headroom is
    empty and its pool margin is positive, with no hysteresis, because the
    reserve clause of the clear rule then always holds.
27. The default headroom of 40 cells is two cells short of the sizing in a
    train of admission holds. The specification derives `C_rx` as two cells
    a plane without holds and three in a train of holds, so the sizing asks
    for 38 and 42 cells. Model runs of a train of holds released by one write
    kept the mark at 33 to 35 (review finding R18,
    `tests/model/test_hold_train.py`), and the top-level bench asserts both
    the decision bound (23 cycles) and at most three cells a plane between
    the pins and their decision in every case; the worst seen are 10 cycles
    and three cells. No top-level case drives a train of holds, so neither
    bound is reached there. Raising the default `H` needs `P` lowered by the
    same sum, which changes every default-configuration test, and was not
    done.
28. The trace writes `dP=wait` both for an arrival that waits for a target
    and for one behind the arrival decided in its cycle. Only the first is
    counted in the `wait` counter, which the top-level recorder takes from
    the unit's own wait flag.
29. The admission unit bench runs 28 seeds, 13 of them on the fairness
    caps; with its planted faults it took 8 minutes 18 seconds on bed66cd.
    The coverage runs of the unit pass only a seed, so they use the first
    scenario alone. No unit bench
    scenario and no top-level case reaches the 23-cycle decision bound (the
    worst seen is 13 cycles in the unit bench), and a target wait is left
    out of the bound only for the wait cycle itself.
30. The top-level bench saw three cells of a plane between the pins and
    their decision in `stopreset` and `resets`, which make no register
    write, where the specification derives two without holds. Its
    derivation covers neither a `core` reset nor a plane restart, in which
    the receiver keeps delivering while `core` holds its cells.
31. The release 1.1 run's machine also ran other out-of-context and device
    runs, so its 1 hour 14 minutes is not the time of an idle machine;
    release 1.0 took 2 hours 51 minutes with its coverage benches one at a
    time.
32. The register block's forwarding change relies on a case that
    `tb_regs` never drives (two accesses in a row to a counter just after
    its first write since reset); it is argued in `runs/regs-ooc`. The
    equivalence checks of the register block, queue search and reader flags
    against their earlier forms were run by hand and are not make targets.
33. `VERSION` reads `0x00010000` (1.0) in release 1.1; the register was not
    raised before the release run.
34. The fairness caps grow admission by 14.6 % in LUT4, 5.0 % in CCU2C and
    11.1 % in flip-flops out of context (9,033, 3,076 and 5,910 against
    7,879, 2,930 and 5,318), where the requirements allow a tenth. Three
    steps brought it there: a count limit pipeline for every plane (35 %
    more LUT4), one pipeline taking the planes in turn (20 %) and the valid
    rows of the source counts in distributed RAM (`runs/admit-ooc`). The
    rest is the exact count of every plane's cell, which needs the
    admission and departure counts of each plane and the forwarding of the
    writes in flight. Alone the unit routes at 93.0 to 95.6 MHz against
    96.7 to 103.1 before the caps.
35. The second release is not made. With the caps and the floorplan
    regions `core` routes at 71.9, 77.2, 74.1 and 75.5 MHz on seeds 1 to 4
    (`runs/full-device-17`), 4.5 MHz of the mean below the same floorplan
    without the caps, with the reorder engine's R4 decision, admission's
    departure flags and the hold paths of the configuration block as the
    worst paths. With the pin-level mends as well it routed at 70.8, 69.6,
    72.8 and 71.9 MHz (`runs/full-device-18`, 527b52e), and after the
    admission changes of `runs/full-device-19` at 80.0, 79.0, 73.7 and
    78.0 MHz (fbbe411), and with the line FIFO bound beside the framer at
    77.6, 78.8, 74.5 and 78.5 MHz, every other clock met on every seed
    (`runs/full-device-20`, 29dc46c). The strict seeds,
    `make results`, the rates, the coverage and the netlist smoke test were
    not run with the caps or the mends; the four-state run passes on
    ccb8034. `git diff d99c03f -- constraints/fic_top.lpf` is empty, so no
    pin line changed since release 1.1.
36. The caps' tests have gaps. Four of the six top-level planted cap
    faults are bench forces rather than copies of the RTL. No top-level
    `SOURCE_USE` read saw its count change between strobe and answer. The
    top-level `r20` case runs the review's sequence at a smaller scale (`P`
    from 400 to 200). The admission unit's coverage runs use its first
    scenario alone, so the cap RTL's lines are covered only through the
    other benches, and coverage was not rerun. Ignoring the last
    admission in the cap bit is caught only by the R23 seed of the unit
    bench.
37. The cases of the five pin-level mends (receiver lock rule, `tx` reset,
    writes in a `core` reset, last-address registers, error counts) leave
    these gaps. Lock is lost 1,173 ns after the first bad frame starts and
    `plane_up` falls at 1,144 ns after it at the top, 27 and 56 ns inside
    the 1.2 us that sizes the plane-down timeout. A host `tx` reset lasts at
    least about 1.6 us, so the top-level `txphases` case reaches 12 positions
    of the line frame, and the 200 to 600 ns resets run in the unit bench
    only. The top-level scoreboard accepts a whole frame sent twice after a
    `tx` reset; only `txphases` requires that count to be zero. `resetwrite`
    prints `CONFIG_STATUS` without judging it. A write of `G`, `H` or `P`
    taken in the 12 cycles before a `core` reset is lost with its hold; the
    host port cannot place a `SOFT_RESET` write that close (72 cycles at
    10 MHz SCK), which is argued in the interface note and not tested. The
    count bench drives a stand-in for the receiver, and its random clock
    stops are moved one `rx` cycle past a commit, so the instant right after
    a commit is checked by `make counts-stop-after-commit` alone. A count
    step made in about the first 50 ns after a register reset is not added,
    before any receiver can have locked.
38. The top-level trace carries the effective constants into the segment
    that follows a `core` reset but not the pending rises, so the model
    replays such a segment with none pending. No top-level case keeps a
    rise pending through a `core` reset, and one that did would fail its
    model comparison for that reason; the admission bench compares that
    case with the model (seed 28).
