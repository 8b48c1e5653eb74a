# Hold and clock crossings on the four routed seeds

nextpnr-ecp5 0.11.1 computes hold slack but prints none, and it models the
global clock network with zero delay, so hold had never been analysed and no
crossing delay was bounded. This run adds both checks and applies them to the
routed results of the fourth full-device run (`runs/full-device-4`: RTL
45771ba, floorplan 9f782fa, `make pnr-record` on seeds 1 to 4). Nothing was
placed or routed again.

For each seed's record directory:

```
make sta-sdf hold crossings STA_RUN=<build>/flow/recordN
```

`make sta-sdf` writes the SDF from the routed JSON (about 1.5 minutes,
116 MB). `make hold` runs `scripts/check_hold.py` on the SDF and the routed
JSON with the assumed clock skew allowance of 0.30 ns (the hold analysis
section of the pin note), and compares its minimum arrivals with nextpnr's
own from `report.json`. `make crossings` runs `scripts/check_crossings.py`
on `report.json` and the routed JSON against `constraints/crossings.tsv`.
`make sta-selftest` passed its 19 cases before the final run.

## Hold

Every clock passes on every seed with no violation.

| Clock | Endpoints checked | With a same-clock path | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `core_clk` | 31,879 | 31,445 | 0.059 | 0.017 | 0.017 | 0.017 |
| `rx_sclk[0]` .. `[3]`, each | 2,292 | 2,273 | 0.059 | 0.059 | 0.059 | 0.059 |
| `tx_sclk` | 798 | 741 | 0.059 | 0.059 | 0.059 | 0.059 |

Worst hold slack in ns. The worst paths are the shortest the delay model
has, so the figures repeat from seed to seed:

```
slack   0.059  arrival  0.590  hold  0.231  core.memory[0].cells.read_chain_valid_TRELLIS_FF_Q_7/M
  from core.memory[0].cells.read_chain_valid_TRELLIS_FF_Q_6/Q
slack   0.017  arrival  0.403  hold  0.086  core.memory[0].cells.column[5].high_block/ADB6
  from core.memory[0].cells.read_chain_address_TRELLIS_FF_Q_38/Q
```

The first is a flip-flop into the M input of its neighbour (0.329 ns
clock-to-output, 0.261 ns route). The second is an address register beside
its block RAM with a 0.074 ns route. Both set the margin, and the margin is
the skew allowance. The design stands if the real clock skew is at most
0.317 ns (seeds 2 to 4) or 0.359 ns (seed 1). With the allowance raised to
0.40 ns seed 1 has 364 violations and seed 2 has 421. At 0.50 ns seed 2 has
1,810. The skew figure therefore decides hold, and it is assumed.

The endpoints checked are these:

| Cell | Inputs |
|---|---|
| flip-flop | DI, M, CE, synchronous LSR |
| DP16KD | ADA, ADB, DIA, DIB, CEA, CEB, WEA |
| distributed RAM | WAD, WD, WRE |
| IOLOGIC, against SCLK | DIRECTION, LOADN, MOVE, LSR, TXDATA, SLIP, DI |

The endpoints without a same-clock path are the first flops of
synchronizers, inputs fed only from another clock or a pad, and inputs tied
to a constant (the IOLOGIC SLIP inputs and the TXDATA of the line and pause
clock outputs).

## Cause and fix: carry chains in the SDF

The first comparison with nextpnr's own minimum arrivals, with a 50 ps
margin, failed on seed 3. At one endpoint our arrival was 58 ps later than
nextpnr's. A one-off comparison on seed 1 with the slow route figure in
place of the fast one (not part of the checks) found 425 endpoints later by
up to 0.25 ns, every one of them at the end of a carry chain.

```
FAIL against .../record3/report.json: 41777 endpoints compared, largest excess of ours over
nextpnr's minimum arrival 0.058 ns (core.registers.accumulator[38].full_TRELLIS_FF_Q/DI), 1 over 0.050 ns
```

nextpnr times the two halves of a carry slice differently. The first half
carries FCI to FCO in 50 ps and the second half in zero. The SDF written from
a routed JSON gives every carry cell the first half's figures (all 14,680
FCI to FCO arcs read 50:53:56), so it charges the carry twice per slice. The
hold check now reads the slice half from each carry cell's placement
(`SLICEx.K1`) and sets the second half's FCI to FCO to zero. After the fix
our arrival is at or before nextpnr's at all 41,777 compared endpoints on
every seed, and the check fails if it is ever later by more than 2 ps. The
worst slacks did not move, because the worst paths have no carry.

| Comparison with nextpnr's minimum arrivals | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before, largest excess of ours (ns) | 0.027 | 0.034 | 0.058 | not run |
| after, largest excess of ours (ns) | 0.000 | 0.000 | 0.000 | 0.000 |

## Crossings

All 507 crossing entries of each report (launch clock, capture clock and
endpoint) match exactly one row of the table, every row matches at least one
entry, and no delay is over its bound. The ten crossing FIFO block RAMs are
listed as arrays with no timed path. The bounds are derived in the clock
crossings section of the specification.

| Row (from, to, endpoints) | Count | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|
| `rx` to `core`, FIFO synchronizers | 44 | 1.373 | 1.316 | 3.036 | 1.303 | 6.66 |
| `rx` to `core`, status snapshot | 320 | 2.402 | 1.740 | 1.739 | 2.441 | 11.11 |
| `rx` to `core`, FIFO block RAMs | 8 | array | array | array | array | - |
| `core` to `rx`, FIFO synchronizers | 36 | 1.581 | 1.383 | 1.610 | 1.320 | 6.66 |
| `core` and pads to `rx`, reset synchronizers | 12 | 9.066 | 7.619 | 8.872 | 9.331 | 11.11 |
| `core` to `tx`, FIFO synchronizers | 6 | 1.122 | 1.194 | 1.130 | 1.167 | 6.66 |
| `core` to `tx`, pause synchronizers | 36 | 1.756 | 1.544 | 1.570 | 1.982 | 6.66 |
| `core` to `tx`, slot flag | 1 | 4.047 | 4.665 | 4.145 | 4.033 | 6.66 |
| `core` to `tx`, line FIFO block RAMs | 2 | array | array | array | array | - |
| `core` and pads to `tx`, reset synchronizers | 3 | 2.917 | 4.416 | 2.973 | 4.562 | 11.11 |
| `tx` to `core`, FIFO synchronizers | 6 | 1.163 | 1.097 | 1.018 | 1.391 | 6.66 |
| `tx` to `core`, line up | 1 | 0.915 | 1.196 | 0.914 | 1.018 | 11.11 |
| pads to `core`, reset synchronizers | 6 | 2.937 | 3.032 | 3.601 | 4.752 | 11.11 |
| QSPI inputs to `core` | 6 | 1.331 | 1.041 | 1.071 | 2.684 | 3.00 |
| `core` to QSPI outputs, data and enable | 8 | 2.969 | 2.412 | 2.482 | 4.449 | 7.00 |
| `core` to `alarm`, `irq_n`, `plane_up` | 6 | 9.434 | 8.910 | 10.345 | 8.443 | 11.11 |
| `tx` to `line_up` | 1 | 1.588 | 1.377 | 1.637 | 1.545 | 6.66 |

Worst routed delay in ns, clock-to-output included. The rows are merged here
from the 31 of the table. The closest to its bound is `plane_up` on seed 3,
0.77 ns under. The reset requests into the `rx` synchronizers (7.6 to
9.3 ns) come next.

## What failed or was not checked

Nothing fails in the final run. The failed first comparison is described
above. Not checked, with the reason:

- The IOLOGIC paths on the edge clocks (`rx_eclk[0..3]`, `tx_eclk`). The SDF
  has no check against ECLK, so the deserializer and serializer internals and
  the ECLK to SCLK transfer are outside both checks.
- IOLOGIC figures are flat in nextpnr's model (0.5 ns clock-to-output,
  0.1 ns setup, zero hold on every cell), so their slacks say little. The
  DELAYF output is modelled as clocked, which makes each receive lane's DI
  look like a same-clock endpoint with 0.30 ns of slack.
- The removal of the 57 asynchronous resets, and a distributed RAM read just
  after a write (no WCK to F arc in the SDF).
- A sink that nextpnr reports with more than one launching clock (the reset
  synchronizer inputs, the line FIFO slot flag) carries one arrival per
  clock, but the report names only the first. The crossing check takes the
  launching clocks from the netlist and the worst arrival of all, so the
  asynchronous and `core` rows of one synchronizer show the same figure.
- The crossing delays are nextpnr's model of the routed result. The output
  buffers of the QSPI and status pins are not in it.
- The strict `make pnr` was not run (`core` misses 90 MHz on every seed).

## Clock skew basis and reset request bounds

The hold check rested on an assumed 0.30 ns clock skew, and the reset
requests into the plane reset synchronizers were bounded at one `core`
period, 11.11 ns, with 10.9 ns routed. This pass looked for a basis for
both. Nothing was placed or routed. The checks ran again on the routed seeds
2 and 4 of the fifth full-device run (`runs/full-device-5`, RTL a353296),
with the scripts and table of this change:

```
make sta-sdf hold crossings clock-insertion STA_RUN=<fifth run>/flow/recordN
```

The two seeds ran side by side in 4 minutes each. `make sta-selftest` passes
its 23 cases, four of them new.

### Clock skew

nextpnr gives a global net zero route delay and its DCCA zero delay. The
Trellis timing database for speed grade 8 has 371 interconnect classes, none
of them on a global wire, and no DCC cell. The new `make clock-insertion`
lists what nextpnr's chip database holds for the routed clock nets:

```
$glbnet$core_clk: 14552 clock pins, route delay given to the net 0.000 ns
    G_VPTX               12  switch 0.050 to 0.050 ns
    L_HPBX              413  switch 0.050 to 0.050 ns
    below the branch, DP16KD CLKB: 157 pins, [2] switches, 0.050 to 0.050 ns
    below the branch, TRELLIS_FF CLK: 13924 pins, [3] switches, 0.134 to 0.134 ns
```

Every switch of the network sits in nextpnr's default class of 50 ps, and
every clock pin passes the same switches above its branch. Taken at face
value the database gives a skew of at most 0.084 ns between pin kinds and
none between pins of one kind, on every clock of both seeds. That is the
placeholder at work and says nothing about the wires, so no skew figure can
be derived from these data. The allowance stays 0.30 ns on every clock,
assumed, as the hold analysis of the pin note now explains.

`make hold` now also sorts the launch and capture pairs within 1 ns of hold
by where their clock paths part. Least margin (arrival less hold time) in ns:

| Clock paths part | `core`, seed 2 | `core`, seed 4 | planes and `tx`, seed 2 | planes and `tx`, seed 4 |
|---|---|---|---|---|
| in one tile | 0.359 | 0.359 | 0.359 | 0.359 |
| on one branch | 0.402 | 0.385 | 0.402 | 0.402 |
| on one vertical spine | 0.317 | 0.317 | 0.404 | 0.404 |
| on one horizontal spine | 0.402 | 0.402 | 0.532 | 0.406 |
| at the centre | 0.535 | 0.539 | 0.552 | 0.548 |

```
       vertical spine      2542 pairs  least margin 0.317 ns
     slack   0.017  arrival  0.403  hold  0.086  core.memory[0].cells.column[6].high_block/ADB6
       from core.memory[0].cells.read_chain_address_TRELLIS_FF_Q_47/Q
```

The worst slacks are unchanged, 0.017 ns in `core` and 0.059 ns in every
plane and `tx`. The pair at 0.317 ns is an address register at row 21 and
its block RAM clocked from row 22, one row apart on one vertical spine.
Neighbouring registers on either side of a quadrant boundary share only the
centre, and keep at least 0.535 ns.

### Reset requests

The 10.9 ns was not a `core` request. nextpnr lists one arrival per source
at a synchronizer input and names only the first launch, so the crossing
check gives every row of a synchronizer the worst of them. The SDF of seed 2
shows the source, the board reset from its pin at R95C114 to the plane 3
synchronizer at X22/Y73:

```
(INTERCONNECT rst_n\$tr_io/O receive\[3\].rx_reset.reset_in_LUT4_Z/A (9124:9782:10441) (9124:9782:10441))
(INTERCONNECT core.registers.soft_reset_TRELLIS_FF_Q_3/Q receive\[3\].rx_reset.reset_in_LUT4_Z/B (2504:2632:2761) (2504:2632:2761))
(INTERCONNECT core.monitor.silence_reset_TRELLIS_FF_Q_3/Q receive\[3\].rx_reset.reset_in_LUT4_Z/C (1154:1268:1382) (1154:1268:1382))
```

With clock-to-output, the LUT and its route to LSR the `core` requests
arrive within 3.6 ns on seed 2 and 5.4 ns on seed 4, the silence and restart
request within 3.6 ns on both. A `core` register beside the synchronizer
would not shorten the worst path, which is the pad's, so none was added. The
bound was derived instead, in the clock crossings of the specification. The
design relies on the delay most tightly in the divider-plane restart, whose
hold must reset the receiver four SCLK cycles before STOP stops its clock,
which gives 7 x 11.111 - 4 x 6.667 = 51.11 ns, taken as 51.1 ns. Every input
of every reset synchronizer, 12 rows of `constraints/crossings.tsv`, now
takes that bound.

| Reset synchronizer rows | Seed 2 | Seed 4 | Bound before | Bound after |
|---|---|---|---|---|
| `core` and pads to `rx` | 10.879 | 10.003 | 11.11 | 51.1 |
| `core` and pads to `tx` | 3.769 | 4.380 | 11.11 | 51.1 |
| pads to `core` | 4.164 | 6.553 | 11.11 | 51.1 |

A new self-test report puts the later of two arrivals at a reset
synchronizer input over its bound, and the check rejects it. All other
crossing rows pass as before on both seeds.

### Not checked

- No device figure for the skew of the global network was found for speed
  grade 8. The sorting by parting point shows where such a figure would bite,
  not how large it is.
- A pair's parting point is taken from the tile whose branch wire feeds each
  clock pin, so two pins fed in one tile part in the tile, whatever local
  switches lie below it.
- The crossing check still gives every source of a reset synchronizer the
  worst arrival of all of them. The split by source above was read from the
  SDF outside the checks.
- How many SCLK cycles the IDDRX2F reset needs is not given by any source at
  hand. The bound allows one.
- nextpnr does not time the EHXPLLL, so no LOCK output is a startpoint in its
  report. The lock inputs of the reset synchronizers are therefore missing
  from the crossing figures above. By the SDF the `tx` lock reaches its
  synchronizer in 4.4 ns on seed 2 and 5.4 ns on seed 4, and the plane locks
  in 3.8 ns, all under the bound. The lock path into the `core`
  synchronizers was not summed.
- For the same reason the crossing check never sees where the register
  block takes the lock of planes 1 and 3 and of PLL_LR straight into `core`
  registers and the lock-loss interrupt with no synchronizer
  (`pll_locked_last` and `int_event` in `rtl/core/regs.v`, and in the SDF
  arcs such as `clocks.tx_pll/LOCK core.registers.pll_locked_last_TRELLIS_FF_Q/M`).
  It is a known issue of the README. The monitor's own two-flop lock synchronizer
  is not seen either.
- The RTL is unchanged. `make lint`, `make planerx-test` and
  `make toptb-test` were run on this tree and pass.
