# Rates at the pins

`make top-rates` runs the `rates` case of the top-level testbench in
Verilator. It shows the two rates of the specification at the device pins
under twofold oversubscription: 15 Mcell/s (9.6 Gb/s) taken from the four
planes and 7.5 Mcell/s (4.8 Gb/s) sent on the line while the memory holds
cells. The figures below come from the working tree on c61e1de.

## Case

All 256 contexts offer 0.15 cells/us, 38.4 cells/us in all. The lossy
classes 0 to 3 offer 19.2 cells/us on their own, so every plane frame
carries a cell even while the lossless classes 4 to 7 are paused, and the
fabric sends at the full plane rate, twice the line rate. The classes keep
their reset configuration. The oscillator runs at its nominal 100 MHz and
the planes at 100, 0, 40 and 60 ppm above their nominal 300 MHz. A slow
clock would lower the figure at the pins by its own offset, so none is
used here.

After bring-up the traffic runs for a 500 us warm-up, longer than the
410 us that 3,072 cells take to fill at a net 7.5 cells/us. In this run the
first cell that was later dropped left its plane 353 us after the traffic
started. Cells are then counted over a window of 1,000 us, read in ten
steps of 100 us:

- a fabric cell counts when the plane model puts the last word of a frame
  with a good CRC on the pins,
- a line cell counts when the line receiver has taken a whole frame of
  type 8'h01 or 8'h02 with good sync and CRC.

The case then drains the line and ends with the usual checks of the bench,
so the scoreboard, the host counters, the memory order checker and the
comparison of the `core` trace with the reference model all run on it.

## Pass rule

A plane ends a frame every 266.67 ns and the line every 133.33 ns, so a
window of 1,000 us holds 3,750 and 7,500 frame ends at nominal clocks. A
window edge that falls on a frame end can lose that one frame, and nothing
else is allowed for. The bench fails the run unless:

| Count in the window | Pass at | Rate |
|---|---|---|
| good cells of each plane | 3,749 or more | 3.749 Mcell/s |
| good cells of the four planes (`RATE fabric_in`) | 14,996 or more | 14.996 Mcell/s |
| cell frames on the line (`RATE line_out`) | 7,499 or more | 7.499 Mcell/s |

The make target also fails if either `RATE` line is missing from the log, or
if the run lacks `PASS rates`, has a `FAIL` or `ERROR` line, or does not
match the model.

## Result

```
INFO rates: window from 588.1 us to 1588.1 us
INFO rates: per 100 us, fabric 1500 to 1501 cells, line 750 to 750 cells
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
PASS rates
PASS top rates model rates.0: match: 186403 cycles, fields d tgt xoff rel skip dis dep, 26 counters
```

| Stream | Cells in 1,000 us | Expected from the clocks | Mcell/s |
|---|---|---|---|
| plane 0 (100 ppm fast) | 3,751 | 3,750.4 | 3.751 |
| plane 1 | 3,750 | 3,750.0 | 3.750 |
| plane 2 (40 ppm fast) | 3,750 | 3,750.2 | 3.750 |
| plane 3 (60 ppm fast) | 3,750 | 3,750.2 | 3.750 |
| fabric in | 15,001 | 15,000.8 | 15.001 |
| line out | 7,500 | 7,500.0 | 7.500 |

Every 100 us step held 1,500 or 1,501 fabric cells and exactly 750 line
cells, so the rates were steady over the whole window.

Over the run 22,403 cells were sprayed and sent and 13,813 delivered. The
8,590 drops are all in the lossy classes and each one is counted, the
lossless classes lost none, and their headroom high-water marks were 16 to
19 cells against the limit of 38. There were 139 XOFF edges with a worst
pause latency of 109.2 ns. The memory order checker saw 124,317 column
writes and reads with no violation. The trace of 186,403 `core` cycles
matches the model.

The case was run three times while the bench was written, the last time on
the bench as it stands, and gave the same counts every time.

## Planted faults

`make -j3 top-rates-bad` runs the case with each fault of
`tests/cases/top/rates` and requires it to fail with the message the file
names. Each faulted run stops after the rate verdict.

| Fault | What it does | fabric_in | line_out | Result |
|---|---|---|---|---|
| `line-idle` | the framer sees no cell waiting for 200 ns in every 2 us | 15,001 | 7,000 | fails on `line_out` |
| `line-two-idle` | the same for 140 ns, twice in the window | 15,001 | 7,498 | fails on `line_out` |
| `spurious-pause` | every pause transmitter sends XOFF for all classes for 2 us in every 20 us | 13,933 | 7,500 | fails on `fabric_in` and on every plane |

The two-frame fault shows that the rule leaves no more than the one frame of
quantisation.

## Run time

| Step | Wall time |
|---|---|
| Verilator build of the bench (`-j 3`) | 3 min 25 s to 4 min 0 s |
| `rates` case, about 2.07 ms simulated | 255 to 322 s in three runs, each beside two other simulations |
| each faulted run, about 1.59 ms simulated | 190 to 196 s |
| model comparison | 8 s |
| `make -k -j3 top-rates top-rates-bad` after the build | 7 min 26 s |

The machine was shared, with a load average of about 18 on 15 cores during
the slowest run. The case takes four to five and a half minutes and the
faulted runs about as long side by side, so they run under `make results`
(step `top-rates`) and not in CI.

For comparison, the `oversub` case took 190 s for about 1.37 ms. It offers
exactly 15 cells/us and its lossless classes are paused, so it sprayed
10,230 cells in 800 us (12.8 Mcell/s) and does not show the fabric rate.

## Rerun with the charged pool test

`make top-rates top-rates-bad` ran from a clean checkout of bdd16cf (admission on
the charged pool test, the RTL of 7db155e) beside other jobs, 14 minutes for both.
The counts are those of the earlier runs, the trace matches the model over
186,403 cycles, and the three planted faults each fail the case:

```
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
ok   line-two-idle: rates failed (FAIL rates: line_out below 7.5 Mcell/s)
ok   line-idle: rates failed (FAIL rates: line_out below 7.5 Mcell/s)
ok   spurious-pause: rates failed (FAIL rates: fabric_in below 15 Mcell/s)
```

## Rerun with the rebuilt admission unit

`make top-rates` was run again on commit 9dd9afa, with the admission unit on
its registered compare grid and the eight-cycle admission hold. The counts
are the same, and the trace matches the model over 186,403 cycles:

```
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
PASS rates
```

The planted rate faults were not run again.

## Rerun after the oscillator offset took effect

The other top-level cases now run the board oscillator 60 ppm slow, but the
rates case sets it to nominal itself, as the case above describes. `make
top-rates top-rates-bad` was run again on a clean checkout of ddbb139 as a
step of `make results`, with the same counts, and each of the three planted
rate faults failed it:

```
INFO rates: oscillator 202336 periods over 2023.360 us, mean 10.0000000 ns, 0.00 ppm; ...
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
PASS rates
PASS top rates model rates.0: match: 186403 cycles, fields d tgt xoff rel skip dis dep, 26 counters
```

## Rerun with one admission decision a cycle

`make top-rates` was run on the RTL of 6a45793, where admission decides one
arrival a cycle and the arrival ports are registered beside it, beside other
jobs (300 s of simulation). The four planes deliver 3.750 to 3.751 Mcell/s
each, the counts are unchanged, 8,594 lossy arrivals are dropped, and the
trace matches the model:

```
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
PASS rates
PASS top rates model rates.0: match: 186403 cycles, fields d tgt xoff rel skip dis dep, 26 counters
```

The planted rate faults were not run again.

## Rerun with the take registered into the crossing FIFOs

`make top-rates` was run on the RTL of 2ca562d, where the take returns to the
crossing FIFOs through a register and the bank writes follow a cycle later,
so a plane's next cell is gathered a cycle later than before. The rates and
the trace are as on 6a45793, in 342 s of Verilator beside device runs:

```
RATE fabric_in 15.0010 Mcell/s over 1000.0 us: 15001 cells, pass at 14996 or more
RATE line_out 7.5000 Mcell/s over 1000.0 us: 7500 cells, pass at 7499 or more
PASS rates
PASS top rates model rates.0: match: 186403 cycles, fields d tgt xoff rel skip dis dep, 26 counters
```

The memory order checker saw 124,281 column writes and reads, the shortest
bank write to read 220 cycles apart. The planted rate faults were not run
again.

## Not checked

- The fabric count is taken where the plane models drive the pins. A cell
  that a plane receiver then lost would not lower `fabric_in`. Such a loss
  fails the end-of-run accounting instead, since every cell sent must be
  delivered or covered by a drop counter.
- Only one set of clock offsets, one traffic mix and the reset class
  configuration were run.
- The run is RTL only, in Verilator. It was not run on the netlist or in
  Icarus.
- The case reads no admission signal itself, but the trace recorder does.
- The faults force two names on the `tx` side
  (`transmit.cell_available` and `transmit.pause[n].transmitter.crossing`).
  If they are renamed, the bench stops building.
- The bench's default oscillator offset of 60 ppm does not take effect. Its
  half period of 5.0003 ns is rounded to 5.000 ns at the 1 ps precision, in
  Verilator and in Icarus, so every case runs the oscillator at its nominal
  frequency. The rate case sets it to nominal on purpose.
