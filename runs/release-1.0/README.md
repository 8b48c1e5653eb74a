# Release run of 45725b4

`make results` ran end to end from a clean checkout of commit 45725b4, with
an empty `build/` folder and an empty home, started at 05:53 UTC on
2026-12-23 and finished at FINISH after DURATION. Since this release run the
`results` target runs its three parts side by side, each in a build folder
of its own: the simulations and models in `build/`, the units out of context
in `build/results-units/` and the full device in `build/results-device/`.
The machine ran nothing else but short editing jobs.

```
git clone <repository> rel1 && cd rel1 && git checkout 45725b4
HOME=$(mktemp -d) TMPDIR=/tmp PYTHON=/usr/bin/python3 make results PYTHON=/usr/bin/python3
```

A first attempt on commit 25ea7bf was stopped after 34 minutes, because the
suite failed on the mutation runner: its four parallel `git worktree add`
calls raced for one administrative folder of git, and one failed with
`fatal: failed to read .git/worktrees/tree1/commondir`. The 34 other suite
checks passed. Commit 45725b4 gives each mutant's worktree a name of its own
and runs the worktree changes one at a time, and the run was started again
from a fresh checkout. Its suite passed, the mutation check included.

## Steps

STEPS

The two failed steps are the targets that stay missed: admission alone at
120 MHz (known issue 1) and the six banks with the read path alone, which
router2 does not route within its 30 minute limit (known issue 4).

## Full device

Every seed routed with the recording options (`--placer static`, router2,
`--timing-allow-fail`), and a bitstream packed from each. The strict `make
pnr-seeds` was not run, since `core` misses on every seed.

| seed | router2 iterations | core (90) | tx (150) | rx0 (150) | rx1 (150) | rx2 (150) | rx3 (150) | bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 87 | 56.9 | 198.8 | 179.2 | 164.9 | 182.3 | 182.1 | 1,596,379 B |
| 2 | 82 | 55.6 | 193.7 | 161.7 | **132.9** | 162.8 | 174.7 | 1,594,054 B |
| 3 | 52 | 57.3 | 196.0 | 160.4 | 186.1 | 196.2 | 180.5 | 1,587,031 B |
| 4 | 81 | 52.9 | 193.0 | 174.9 | 165.9 | 189.0 | 175.0 | 1,590,826 B |

Every clock but `core` meets on the committed seed 1 and on seeds 3 and 4.
On seed 2 plane 1 misses, on a 5.25 ns net inside its receiver
(`encode_data[2]` to `check_low`, 7.53 ns with 0.54 ns of logic). `core`
reaches 52.9 to 57.3 MHz against 90. The design takes 61,740 of 83,640
logic cells (74 %), 22,261 flip-flops, 160 of 208 EBR and no multiplier.

Against the records before this release (MHz, worst to best of four seeds):

| clock | ninth run (7db155e) | tenth run (8dfbd0e) | release (45725b4) |
|---|---|---|---|
| `core` (90) | 50.4 to 58.2 | 49.6 to 55.7 | 52.9 to 57.3 |
| `tx` (150) | 124.3 to 164.4, met on 1 seed | 175.1 to 199.2, met on 4 | 193.0 to 198.8, met on 4 |
| planes (150) | 152.2 to 196.8, met on 4 | 138.4 to 191.5, met on 2 | 132.9 to 196.2, met on 3 |
| router2 iterations | 62 to 88 | 50 to 75 | 52 to 87 |

The worst `core` path of every seed now starts at a receive plane's crossing
FIFO (its `cell_valid` or `cell_data` output) and runs through admission's
four decisions, 17.45 to 18.91 ns with 2.25 to 2.78 ns of logic. The arrival
net alone takes 2.89 to 4.43 ns from the FIFO to admission. The paths end in
the pool tables (`pool_ready`), XOFF, and the FIFOs' read index, which
admission's decisions drive. From seed 1:

```
Info: Max frequency for clock    '$glbnet$tx_sclk': 198.77 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_sclk[1]': 164.93 MHz (PASS at 150.01 MHz)
Warning: Max frequency for clock   '$glbnet$core_clk': 56.87 MHz (FAIL at 90.00 MHz)
```

| check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make hold`, worst `core` slack at 0.30 ns skew | pass, 0.017 ns | pass, 0.017 ns | pass, 0.017 ns | pass, 0.059 ns |
| `make crossings`, 33 rows, 511 endpoints | pass | pass | pass | pass |
| line 47, `plane_up` outputs, bound 11.11 ns | 7.726 ns | 7.790 ns | 9.805 ns | 10.196 ns |
| line 33, last `core` reset stage, bound 51.1 ns | 5.901 ns | 4.425 ns | 4.502 ns | 7.400 ns |
| `make edge-clocks`, 5 edge clocks | pass | pass | pass | pass |
| `make clock-insertion` | listed | listed | listed | listed |

The `plane_up` outputs use up to 92 % of their bound on seed 4, against 73 %
in the ninth run.

## Units out of context

UNITS

## Simulations

SIMS

## Against the earlier records

DIFFS

## Not checked

- The strict `make pnr-seeds`, which would stop with an error on `core`.
- The bitstreams are packed but are not a release image for hardware while
  `core` misses 90 MHz.
- Hold rests on the assumed 0.30 ns global clock skew (known issue 5).
