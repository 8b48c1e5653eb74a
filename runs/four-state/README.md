# Four-state start-up run

`make four-state` runs the bring-up case of the top-level testbench on the
RTL in Icarus Verilog (`iverilog -g2012`). Every RTL register starts at X.
The RTL has no `initial` value or register initializer, and none was added
for this run. The bench drives the board reset low for 1 us and then high,
and the device releases each domain reset by itself once the board reset
and that domain's PLL lock have cleared, as the clock and reset plan of the
specification gives. The case then trains all four planes, sends 16 cells
of source 0 in all eight classes over 3 us and drains the line.

A monitor, `tb/gate/xcheck.v`, is elaborated as a second root beside
`tb_fic_top`, so the bench is not changed. It arms each domain at the first
release of its reset and from then on, while that reset is low, fails on any
X or Z on the signals below. Every signal is judged when it changes and on
every edge of its domain clock, so a value that is already X when the domain
is armed is caught too.

| Group | Signals | Domain reset |
|---|---|---|
| tx pins | `fab_pause`, `fab_pause_clk`, `line_data`, `line_clk`, `line_up` | `tx_rst` |
| tx output cell words | `line_word` and `pause_bits` into the ODDRX2F and ODDRX1F, at each `tx_sclk` edge | `tx_rst` |
| host port and interrupt | `qspi_io` output enables, `qspi_io` driven data on enabled bits, `irq_n`, `alarm` | `core_register_rst` |
| plane status | `plane_up` | `core_rst` |
| clock and reset controls | `rx_eclk_stop`, `rx_clock_reset`, `rx_silence_reset`, `tx_eclk_stop`, `tx_divider_reset`, the soft resets | `core_rst` and `core_register_rst` |
| receive cell controls | DELAYF `LOADN`, `MOVE`, `DIRECTION` and IDDRX2F `ALIGNWD` of each plane | `rx_rst[n]` |
| domain resets | the seven domain resets themselves, once armed | |

A DDR output counts bit by bit as it leaves the pin, on both ECLK edges,
idle frames between cells and the all-zero pause frames of a plane that is
down included. The parallel word is judged where the output cell takes it.

The run fails when a domain never leaves reset, leaves it before the board
reset or its own PLL lock has cleared, or when a group is never judged.

## Result

The run passed on the RTL as of commit 6029b41 with the bench's own checks
(`PASS bringup`) and the monitor's (`PASS xcheck`).

| Domain | Reset released | Lock |
|---|---|---|
| `rx0`, `rx2` | 1.013 us | no PLL |
| `rx1`, `rx3` | 2.022 us | 2.003 us |
| `tx` | 2.033 us | 2.015 us |
| `core_register`, `core` | 2.222 us | 2.195 us |

| Group | Samples | X or Z |
|---|---|---|
| tx pins | 1,704,940 | 0 |
| tx output cell words | 29,750 | 0 |
| host port, `irq_n`, `alarm` | 71,844 | 0 |
| `plane_up` | 17,836 | 0 |
| clock and reset controls | 17,833 | 0 |
| receive cell controls | 121,018 | 0 |

```
INFO bringup: planes 1111 taking cells at 84.2 us
INFO scoreboard: 16 cells sprayed, 16 sent, 16 delivered, 0 resent after a tx reset, 0 excused
PASS bringup
PASS xcheck
INFO xcheck registers: 668 registers without reset in the cone of the control outputs, 363 X when their domain left reset, 26 still X at the end
```

The simulation takes 257 to 350 s, and the run about 6 minutes with the
compile and the register list below, so it is a release run and not a CI
check.

## Registers without reset

Yosys lists the flip-flops that have no reset (after `opt_dff`, so a
register cleared by any constant condition counts as reset) in the input
cone of the control outputs of the flattened RTL, and
`scripts/gate_register_x.py` turns the list into a second monitor. It
reports, without failing, which of them read X when their domain leaves
reset and which are still X at the end of the run.

Of 668 such registers, 363 are X when their domain leaves reset. They are
data and pipeline registers (receiver training state, cell assembly,
memory write and read staging, host shift registers), and none of them
brings an X to a monitored signal in this run. Still X at the end of
the run are 26: the block RAM read registers of the free lists, the next
pointer RAM, the window RAM and the plane FIFOs, the class queue append and
fetch pointers, the drain wait count `core_wait` of each plane FIFO (loaded
when a reset handshake starts, which this case does not have), the QSPI
input synchronizers, the ECC last-address holds and a few register-block
holding registers. None of them reaches a pin as X in this run.

## Planted fault

`make four-state-bad` builds the run with `tests/cases/gate/pause_tx.v`, a
copy of `rtl/tx/pause_tx.v` in which the 24-bit pause frame register has lost
its reset. The run must fail in the monitor on `fab_pause`. It does, 6.7 ns
after `tx_rst` falls:

```
FAIL xcheck at 2040.100 ns: line_word or pause_bits at the output cells is X or Z
FAIL xcheck at 2040.100 ns: fab_pause is X or Z
four-state-bad: the pause frame register without reset was caught on fab_pause
```

This run stops at the first X (`+xcheck_stop`), because without valid pause
frames the planes never come up and the case would wait out its 3 ms limit.
A first attempt removed the reset of the frame position counter instead. It
was not caught as X: Icarus takes an X condition in an `if` as false, so the
frame register kept shifting the zeros of its reset and the pins stayed at
0. The fault would still stop the planes, but it is not an X at the pins.

## Not checked

- Only the bring-up case runs. Soft resets, a clock stop and the silence
  reset are not exercised four-state, since the smoke case was not run in
  Icarus.
- The ECP5 I/O cell, PLL and DP16KD models start from zero, as the device
  does after configuration. Their X behaviour is not what is checked here.
- Icarus resolves an X condition in `if` and `case` optimistically, so an X
  on a register that only steers control flow can be hidden, as the first
  planted fault showed. Registers whose X never reaches a monitored signal
  are only listed.
- `line_up` is driven by the `tx` framer and is judged against `tx_rst`,
  while the interface note places it in the `core` domain.

## Rerun with the rebuilt admission unit

`make four-state` was run again on commit d0a1fe0, with the admission unit
on its registered compare grid and the PLL planes' new clocking. It passes:
no X or Z on any monitored control output after its domain's reset, and the
bring-up case delivers its cells with no loss. The unit's extra pipeline
registers raise the count of registers without reset in the cone of the
control outputs from 668 to 786.

```
PASS bringup
PASS xcheck
INFO xcheck registers: 786 registers without reset in the cone of the control outputs, 387 X when their domain left reset, 68 still X at the end
```

The planted faults of the four-state check were not run again here; the
suite runs them (`make four-state-bad`).

## Rerun under make results

`make four-state` ran again as a step of `make results` on a clean checkout
of ddbb139, whose RTL is that of 4c0a0f8 (registered bank pops). It passes,
and the smaller admission unit has fewer registers without reset in the
cone of the control outputs:

```
PASS bringup
PASS xcheck
INFO xcheck registers: 732 registers without reset in the cone of the control outputs, 364 X when their domain left reset, 45 still X at the end
```

## Rerun with the charged pool test

`make four-state` ran from a clean checkout of bdd16cf (the RTL of 7db155e). It
passes. The admission unit's registered charges, multiples and compare rows
have no reset, so the cone of the control outputs holds more registers without
one; none reaches a control output as X:

```
PASS xcheck
INFO xcheck registers: 884 registers without reset in the cone of the control outputs, 364 X when their domain left reset, 45 still X at the end
```

## Rerun on b0f0b7f, one admission decision a cycle

`make four-state` ran in a worktree of b0f0b7f with no local change, after
`make coverage` in the same build folder. It passes. No monitored control
output shows X or Z after its domain's reset, the bring-up case delivers its
16 cells, and the times of the domain releases and the plane bring-up
(86.2 us) and every sample count equal those of the release run. The simulation took 335 s (534 s
in the release run, beside its other parts) and the target 381 s with the
register list and the Icarus compile.

```
PASS bringup
PASS xcheck
INFO xcheck registers: 755 registers without reset in the cone of the control outputs, 376 X when their domain left reset, 57 still X at the end
```

| | release run, 45725b4 | b0f0b7f |
|---|---|---|
| monitored samples, X or Z | 2,060,555, none | 2,060,555, none |
| registers without reset in the control cone | 887 | 755 |
| of them X when their domain left reset | 373 | 376 |
| still X at the end of the run | 54 | 57 |

The cone lost the 152 pipeline registers of the old pool margins (their
charges, multiples and held compares), the three slot matches and the
departure region. It gained 24: the eight class reset registers and the
eight `both_steps` of the class state, the registered arrival ports in
`fic_core.v` (source, class and sequence), the discard head of the class
queues, the three rebuild registers of `admit_config.v`, and the event flags
of admission. The RTL resets the event flags, and why the list counts them
was not looked into. The rebuild registers (`rebuild_margin`,
`rebuild_room`, `rebuild_headroom`) are the three new ones still X at the
end. They are written in hold cycle 6 and loaded into the classes only in
hold cycle 7, and the bring-up case starts no admission hold, so their X
never reaches the class state.

The planted fault of `make four-state-bad` is still caught, 6.7 ns after
`tx_rst` falls, as in the release run (21 s with its compile):

```
FAIL xcheck at 2040.221 ns: line_word or pause_bits at the output cells is X or Z
FAIL xcheck at 2040.221 ns: fab_pause is X or Z
four-state-bad: the pause frame register without reset was caught on fab_pause
```

As before, only the bring-up case runs, on the RTL and not on the netlist.

## The decision block (1e430ea)

The bring-up passes on 1e430ea: no X or Z on any control output after its reset.
The cone lists 858 registers without reset, 408 of them X when `core` left reset and
80 still X at the end (755, 376 and 57 on b0f0b7f). Among the names new to the list
are the decision block's registers, the moved counters of a rise formed for every
class (`class_rise_*`), the registered fits and the current value of the written
field in the configuration block, and the register block's accumulator; the growth
was not broken down further.

The event flags of admission were listed because three of the four `event_valid`
bits were registers whose every input was a constant zero. Synthesis turned their
reset into a constant data input, so they became registers without reset. The RTL
now ties those bits off and registers only slot 0, and `event_valid` is no longer
in the list.

```
PASS xcheck
INFO xcheck registers: 858 registers without reset in the cone of the control outputs, 408 X when their domain left reset, 80 still X at the end
```


The release run (`runs/release-1.1`, d99c03f, the RTL of 1e430ea) gave the
same listing: 858 registers without reset, 408 X when their domain left
reset and 80 still X at the end, with no X or Z on any control output.
