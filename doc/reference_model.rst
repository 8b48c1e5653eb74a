Reference model
===============

The reference model is a cycle-based Python description of the ``core``
domain. It takes what the four assembly registers present, the line FIFO
status, the plane status and the register writes of one ``core`` cycle, and
gives the admission decisions, the targets, the XOFF vector, the reorder
results, the departure and the counters of that cycle. It is written to agree
bit for bit with the RTL at the ``core`` boundary, so the testbench records a
trace of that boundary and we replay it here.

The model needs Python 3.11 and nothing outside the standard library. The
package is ``model/fic_model`` and a trace is replayed with::

    python3 model/run_trace.py TRACE --expect RESULT [--write MODEL_RESULT]

It exits with 0 on a match, 1 on the first mismatch (cycle, field, model
value, RTL value) and 2 on a file it cannot read. On the full traffic mix the
model runs at about 19,000 cycles a second.

What the model covers
---------------------

* Admission of one arrival a cycle, picked in the cycle before, and of one
  departure a cycle after the class queues make it, in the order of the
  specification, against the exact pool margin, with reserve, pool, headroom,
  drops counted by class and by source, and lossless loss. The model refuses
  a trace in which a picked arrival is withdrawn before its decision.
* The fairness caps: the count of every source and class, raised by each
  admission and lowered with each departure as the class counters are, and
  the exact cap test, with the share state of each plane's turn five to
  eight cycles back. The model checks the test against the count limit that
  the RTL forms.
* Bank choice with one FIFO free list per bank, the four registered targets,
  the handover of an idle plane's target to a waiting plane and the free
  latency, so arrivals that wait for a target are bit-exact.
* Register writes with the sum rule, refused writes and pending rises.
* The XOFF level with the reserve clause, hysteresis and the window term.
* The reorder engine: contexts, windows and bitmaps, frontiers kept as
  clamped offsets with 2-bit plane epochs, the four advance rules, the gap
  timer, learning, stray relearning, flushing and the flush floor, late,
  duplicate and overrun discards, holes, the arrival queue, the pending queue
  and the scanner. Late and overrun discards in a lossless class count as
  lossless loss, duplicates do not.
* Plane-down handling: epochs, the plane-down timer, exclusion and rejoin.
* Class queues, the discard queue, the departure slot with the line writer's
  nine-cycle occupancy, and the strict and deficit round robin scheduler.
* Counters and high-water marks.

Cycle timing
------------

We apply every reorder event whole in R4, in issue order. The issue rule and
the forwarding of the RTL pipeline make this equivalent to reading the state
in R0, so only the issue order and the cycles at which results appear need to
match. The table gives them for an arrival decided in cycle *a*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Effect
   * - *a*
     - decision, counters and XOFF registered at the end of the cycle
   * - *a* + 1
     - earliest issue (R0) from the arrival queue
   * - *a* + 5
     - R4, the event is applied
   * - *a* + 6
     - R5, release, skip or discard reported
   * - *a* + 7
     - window term seen by XOFF, appended to the class queue or discard
       queue
   * - *a* + 8
     - earliest departure

A pointer freed by a departure in cycle *t* is pushed onto its free list at
the end of *t* + 1, can become a target at the end of *t* + 2 and can be used
by an arrival in *t* + 3. At the end of a cycle the targets change in three
steps, each judged on the targets held at the start of the cycle: the
handover to planes that waited in the cycle before, the scan by the
lowest-numbered plane without a target, and then the push of the pointer
freed in the cycle before. A context queued
by the pending rule in R4 can be issued in the next cycle, so one context
makes at most one step every five cycles.

The issue follows the specification's rule. The context issued in the cycle
before, the one now in R1, is passed over at the head of the arrival queue, at
the head of the pending queue and at the scanner, in that order, and the
first source not passed over is issued. When none is left, the slot stays
empty, ``issued`` is ``None`` and the scanner keeps its place. Four arrivals
of one context in one cycle are therefore issued every other cycle, with scan
or pending events of other contexts between them.

Timers and relearning
---------------------

Time is kept by the tick counter ``now``, which is 0 after a reset and counts
``core`` cycles divided by 90, modulo 256. The learning timer, the gap timer
and the stray timer keep 8-bit start stamps, and each expires when
``(now - start) mod 256 > gap_timeout``. A timer is looked at only when an
event of its context is applied, so expiry takes effect at the first event
after it. The gap timeout register is clamped to 2 to 4 us. The gap timer
alone takes its start stamp from the value ``now`` had 11 cycles earlier, the
longest time from an admission to the step that starts the timer, so the wait
for issue never adds to the gap. The stamp reads 255 for the first 11 cycles
after a reset.

The stray timer belongs to a learned context. A late or beyond-window cell
starts it while it is stopped, and every stored event, a hole included, stops
it. A duplicate and a discarded hole leave it alone. A late or beyond-window
cell that finds it expired is discarded as usual and starts the flush, and
the ``relearn`` counter counts these starts. Pending and scan events never
start a flush, so a context that falls idle after one late cell keeps its
window.

The flush makes one step per event. When the window is empty the context is
unlearned and keeps its ``expected`` number as the flush floor. Until the
context is learned again, a cell whose number lies 1 to 128 behind the floor
is discarded as late and counted, and a hole there is dropped without trace.
In an unlearned context any other event starts learning as after a reset. The floor is cleared when
learning ends, and a ``core`` reset leaves no floor.

Decisions the specification leaves open
---------------------------------------

The model takes these rules where the specification does not fix one.

* The learning timer uses the same strict comparison as the gap and stray
  timers, so learning lasts more than one gap timeout.
* The gap timer runs only in a learned context. A gap that opened during
  learning is timed from the first event after learning ends.
* The event that starts a flush also makes the first flush step. A flush of
  an empty window therefore ends in that event.
* The flush floor holds during learning as well. A lower cell that would move
  ``expected`` down is discarded as late if it lies 1 to 128 behind the floor.
* A hole counts as a held entry, both for the gap timer and for the held
  entry that rule 3 needs beyond the expected one.
* Every event applies its own cell first, then the learning and gap timers,
  then at most one step, then the pending rule. A scan of a context whose
  pending bit is set may step, and the pending entry then steps again if it
  can.
* For the target handover, a plane presented no arrival when its assembly
  register offered no cell in the cycle. A plane whose cell was dropped
  presented one and keeps its target. A plane whose cell was admitted has
  used its target and has none to give. Only the decided arrival can wait
  for a target, so at most one plane takes a target over in a cycle, and it
  takes it even when the scan would have found a free bank.
* A lossless loss from a late or overrun discard is counted in the cycle the
  discard appears in R5, with the lossless bit in force in that cycle. A
  dropped arrival was counted at admission, and its discarded hole counts
  nothing.
* A write of ``hyst`` keeps the low 8 bits of the value. A write of ``G``,
  ``H`` or ``P`` above 4095 is taken as 4095, which the sum rule then
  refuses.
* The plane-down timer counts ``core`` cycles. A plane first seen down in
  cycle *t* has its epoch incremented from *t* + 1 and is excluded from cycle
  *t* + 90 x ``plane_down_timeout_us``. A plane seen up is included from the
  next cycle. At reset every plane counts as up, so a plane down in cycle 0
  makes a down event.

Trace format
------------

A trace is a text file. The first line is ``fic-trace 1``. Then come the
configuration lines and the number of cycles, and then one line for each
cycle that has an arrival, a register write or a change of level. A ``#``
starts a comment. Cycles not listed have no arrival and keep the levels.

.. list-table::
   :header-rows: 1

   * - Line or token
     - Meaning
   * - ``config NAME V0 .. V7``
     - per-class field (``G``, ``H``, ``alpha_shift``, ``lossless``, ``strict``,
       ``quantum``, ``cap``), booleans as 0 or 1, a cap as its shift 0 to 7
       or 8 for off
   * - ``config NAME V``
     - ``P``, ``hyst``, ``gap_timeout_us``, ``plane_down_timeout_us``
   * - ``cycles N``
     - the trace runs cycles 0 to *N* - 1
   * - ``C TOKEN ..``
     - cycle *C*, strictly increasing
   * - ``aP=S.K.Q``
     - arrival on plane *P* of source *S*, class *K*, sequence number *Q*
   * - ``line=0`` or ``line=1``
     - the line FIFO can take a cell, 1 after reset
   * - ``up=UUUU``
     - plane status, plane 0 first, 1 for up, all up after reset
   * - ``w=NAME:V``
     - register write, with ``NAME`` such as ``P``, ``hyst`` or ``G7``

A missing configuration line leaves the default. An arrival that waits, for a
target, for its pick or through an admission hold,
is presented again by the assembly register, so it appears again in the
trace. A write token of ``G``, ``H`` or
``P`` is the cycle in which the write reaches admission and requests a hold.

Result format
-------------

A result file has the title ``fic-result 1``, a ``fields`` line naming the
fields it records, a ``cycles`` line, one line for each cycle with a recorded
event or a change of level, and a closing ``counters`` line. The first cycle
line also gives both levels. Pointers and sequence numbers are decimal.

.. list-table::
   :header-rows: 1

   * - Field
     - Token
     - Meaning
   * - ``d``
     - ``dP=REGION.PTR``, ``dP=drop``, ``dP=wait``, ``dP=hold``
     - decision for plane *P*; region ``reserve``, ``pool`` or ``headroom``
       with the target used
   * - ``tgt``
     - ``tgt=T0.T1.T2.T3``
     - targets at the end of the cycle, ``-`` for none (level)
   * - ``xoff``
     - ``xoff=HH``
     - XOFF vector at the end of the cycle, two hex digits (level)
   * - ``rel``
     - ``rel=CTX.SEQ.PTR``, ``rel=CTX.SEQ.hole``
     - release or hole skip in R5
   * - ``skip``
     - ``skip=CTX.SEQ.KIND``
     - empty entry skipped in R5, ``passed``, ``timeout`` or ``flush``
   * - ``dis``
     - ``dis=CTX.SEQ.PTR.REASON``
     - cell discarded in R5, ``late``, ``duplicate`` or ``overrun``
   * - ``dep``
     - ``dep=KIND.K.S.SEQ.PTR``
     - departure, ``line`` or ``discard``

The ``counters`` line holds ``name=value`` pairs, with a per-class or
per-source counter written as a comma-separated list. A recorded file must
list every field and give every counter of the model, and the comparison
covers all of them. A missing field or counter is reported as a mismatch. A
counter the model does not have, an unknown token or a line out of order is
an error and never a pass.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``drop``, ``drop_class``, ``drop_source``
     - dropped arrivals, in all, by class and by source
   * - ``lossless_loss``
     - drops, late discards and overrun discards in lossless classes
   * - ``wait``
     - arrival cycles spent waiting for a target
   * - ``late``, ``duplicate``, ``overrun`` and each with ``_class``
     - discarded cells, in all and by class
   * - ``release``, ``skip_hole``, ``skip_passed``, ``skip_timeout``,
       ``skip_flush``
     - reorder steps by kind
   * - ``relearn``
     - flushes started by the stray timer
   * - ``depart_line``, ``depart_discard``
     - departures by kind
   * - ``write_refused``
     - register writes refused by the sum rule
   * - ``hwm_headroom``, ``hwm_use``, ``hwm_pool``
     - highest ``h[c]``, ``g[c] + p[c] + h[c]`` and ``pool``
   * - ``hwm_window``
     - highest distance from ``expected`` to a frontier, by class
   * - ``hwm_arrival_queue``, ``hwm_pending_queue``
     - deepest event queues at the end of a cycle

Python interface
----------------

``Core(cfg)`` is the state after a ``core`` reset and ``Core.step(CycleIn)``
advances one cycle and returns a ``CycleOut``. Besides the fields of the
result file, a ``CycleOut`` gives the event issued in R0 (``issued``, a
kind and a context, or ``None`` for an empty slot) and the
writes refused in that cycle (``refused``). A hole skip is a ``Release``
with ``hole`` set and pointer ``0xE00`` (bank code 7). ``Core.context(n)``
returns a copy of context *n* with its state, ``expected``, frontiers, epochs,
timers, flush floor (``None`` when it has none) and window, in which a hole
reads as ``"hole"``. ``Core.pending`` maps register
names such as ``G7`` to pending rises, ``Core.share_of(plane)`` gives the free
pool space and the class settings that a cap decision of that plane reads in
the current cycle, and ``Core.u[s][c]`` is the count of
cells that source *s* holds in class *c*. ``fic_model.crc`` has the CRC-32 of the
fabric and line frames and the CRC-8 of the pause frame.

What the model leaves out
-------------------------

* Cell payloads, SECDED and memory errors. A departure carries its pointer,
  so the testbench checks payloads against its own copy of the cell.
* The receive path, the crossing FIFOs and their reset handshakes. The model
  starts where an assembly register presents a complete cell, and a ``core``
  reset is a new ``Core``.
* Heartbeat sampling, lock and PLL status. The trace gives the plane status
  as ``core`` has derived it.
* The ``tx`` domain, the pause frames and the line framer. The line FIFO is
  seen only through ``line_ready``.
* The alarm and ECC interrupts. The ``lossless_loss`` counter behind the
  alarm is modelled.
* The QSPI port and register reads. Writes arrive in the cycle they reach the
  register block.
* Stalls in the reorder pipeline, since full forwarding leaves none. The
  slots that the issue rule leaves empty are modelled.
* The depth of the arrival queue. It is unbounded in the model, and a trace
  that would overrun the 64 events of the RTL is outside the specification.
