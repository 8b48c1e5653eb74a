Murphi models of the reorder protocol
=====================================

We check the reorder protocol with two Rumur models before its RTL is
signed off. The message model (``murphi/reorder_msg.m``) covers the rules of
the specification's Reorder and Pause contract sections: sources, planes,
pause, plane loss and the four ways of advancing. The pipeline model
(``murphi/reorder_pipe.m``) covers the context, bitmap and window pointer RAM
pipeline of the Pipeline section, cycle by cycle, against an atomic version
of the same event rules.

``make model`` builds and runs both in ``build/murphi`` (Rumur, then
``gcc -O2 -mcx16``, then the verifier with three threads and a 300 s limit).
A run passes only when the verifier exits 0 and reports no error. A missing
tool, a build error, a time-out or an unhit cover fails it. ``make
model-selftest`` runs the broken variants listed below and fails unless each
one stops on its own assertion.

Message model
-------------

Two sources spray cells of one class over two planes. A plane is a FIFO of
two cells that delivers in order. Every cell is admitted or dropped at
delivery, and a dropped cell is stored as a hole. Each source has one context
with a window of four entries and 3-bit sequence numbers, and sends ten cells,
so its numbers wrap once. Each cell also carries its full number, which only
the properties read.

The receive side follows the specification rule for rule: window position
from ``(s - expected) mod 8``, frontiers as offsets clamped at -1, a 2-bit
epoch per plane, the four ways of advancing, and XOFF from the window term.
The environment follows the pause contract and the timing assumptions:

* A plane can go down at any time while the other is up, at most twice in a
  run. Its epoch is incremented and every cell inside it becomes exposed.
  Exposed cells may be lost, or delivered after the plane rejoins. A cell
  sprayed onto a plane that is down is lost.
* The plane-down timeout fires at any time after the plane goes down. A plane
  can rejoin before or after it is excluded.
* The gap timer fires at any time, provided the expected entry is empty, a
  later entry is held, and no unexposed cell with a number in the gap is
  still inside a plane. This is what a gap timeout longer than the largest
  plane skew guarantees.
* XOFF is the class level, set while any context meets the window term. While
  it is clear a source may spray up to ``JUMP`` numbers past the highest
  number delivered. At the XOFF edge its limit freezes at ``SLACK`` numbers
  past the highest delivered (the pause latency and the fabric round trip).
  Planes keep delivering throughout.

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - Released cells are in order and each is the cell for the expected
       number
     - assertion at every release
   * - No unexposed cell (one that a live plane delivered) is discarded as
       late
     - assertion at every arrival
   * - No cell is discarded beyond the window, and no duplicate arrives
     - assertion at every arrival
   * - A live plane never delivers a number at or behind its frontier
     - assertion at every frontier update
   * - XOFF equals the window term of the current state
     - invariant
   * - Every held cell can be released and XOFF can clear
     - no deadlock, see below

Every rule except the rule "quiescent" makes progress (a spray, a delivery, a
loss, a plane state change or an advance of ``expected``), so the state graph
has no other cycle. "quiescent" is enabled only when every window is empty and
XOFF is clear. Rumur's ``stuck`` deadlock check then fails on any state from
which the system cannot reach quiescence. We use it instead of a Rumur
``liveness`` property, whose proof on this model ran at about 17,000 states a
second with 4.2 million left after the search had finished.

Covers check that the runs reach the interesting cases: a number wrap, XOFF
set, a frontier skip with both planes up and with one excluded, a gap
timeout skip, a stale frontier replaced after a rejoin, a rejoin with cells
left in the plane, a late cell from a lost plane, and a hole.

Pipeline model
--------------

The pipeline has the six stages of the specification, and every register
between them is modelled. The record is split as in the device, with
``expected`` in the context RAM and the window bitmap in the bitmap RAM:

.. list-table::
   :header-rows: 1

   * - Stage
     - Context RAM
     - Bitmap RAM
     - Window pointer RAM
   * - R0
     - read, data sampled before this edge's write
     -
     -
   * - R1
     - read data in the output register
     - read, data sampled before this edge's write
     -
   * - R2
     - forward from R5, then the two write-back holding registers, newest
       wins
     - read data in the output register
     -
   * - R3
     - forward from R5, the event two ahead
     - forward from R5, then the two holding registers, newest wins
     -
   * - R4
     - event applied to the forwarded record
     - event applied to the forwarded bitmap
     - read of the expected entry, sampled before this edge's store
   * - R5
     - result checked, written back
     - written back
     - store written, release pointer from the own store, else the read data

Each cycle issues nothing, a scan, or an arrival for context A or B. The
issue rule of the specification is a guard on the rules: the context issued
on the previous edge is not issued again. Two contexts have a window of two
entries and 2-bit sequence numbers. An arrival carries the expected number
or the next one, chosen against the latest atomic state, and a cell pointer
named by its sequence number. The atomic rules are applied whole to a second
copy of each record at issue.

At R5 the model applies the event atomically to the contents of both RAMs at
that moment, which by then hold every earlier event, and asserts that the
pipelined record, the window store, the release decision and the released
pointer are all equal to the atomic ones. A released entry is undefined in the
window RAM, so a second release of one pointer reads nothing and fails. The
invariant "an empty pipeline leaves both RAMs equal to the atomic state"
compares the context and bitmap RAMs with the second copy whenever the
pipeline is empty.
The pipeline has no stall, so it cannot deadlock, and the covers show that
each forwarding path is used.

A read that meets a write to the same address on the same edge is modelled as
returning unusable data (undefined). The switch ``COLLISION_OLD_DATA`` makes
it return the data from before the write. With read-before-write or undefined
data, all four forwarding sources of the context RAM and all three of the
bitmap RAM are needed. A RAM that passes the written data through would make
the oldest one of each unnecessary.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (3 threads)
     - Result
   * - ``reorder_pipe``
     - as specified, bitmap in a RAM of its own
     - 6,578,862
     - 90 s
     - pass
   * - ``msg_window_term_old``
     - earlier window term (``XOFF_AT`` 2), a self-test variant
     - 32,600
     - under 1 s
     - fails, window overrun
   * - ``reorder_msg``
     - window term as specified (``XOFF_AT`` 1)
     - 5,938,488
     - 78 to 104 s
     - pass
   * - ``msg_no_epochs``
     - epochs removed
     - 1,920,695
     - 29 s
     - pass

The state vector is 170 bits for the message model and 270 bits for the
pipeline model. ``make model`` runs both models as specified. The earlier
window term, at 89 on the device, is kept as a self-test variant that must
fail.

Findings
--------

Window term had no room for a rise of the highest number. The specification
set XOFF when the highest number seen was 89 or more past ``expected`` and
argued that 38 more numbers then reach at most 127. That holds only if the
highest number is exactly 89 at the deciding edge. A number carried by a lost
plane, or several arrivals in one cycle, raise it by more than one at once.
The model, with a term threshold of ``WINDOW - 1 - SLACK`` (the same sizing),
finds this trace for one source, with plane 1 down and not yet excluded:

#. Cell 0 goes to plane 1 and is lost. Cell 1 arrives on plane 0 and is held
   (frontier 1, below the threshold of 2).
#. Cell 2 goes to plane 1 and is lost. Cell 3 arrives on plane 0. The highest
   number jumps from 1 to 3, and XOFF is set.
#. One more number (``SLACK``) may arrive. Cell 4 arrives on plane 0 at
   distance 4 from ``expected`` = 0, outside the window, and is discarded.

The device equivalent is context (5,7) waiting at ``expected`` = 0 for a
cell on a down plane, with 88 the highest seen, 89 lost and 90 arriving.
XOFF is set at 90, and 38 more numbers reach 128, which is discarded as a
window overrun in a lossless class. The threshold must be lowered by the
largest rise ``J`` of the highest number in one cycle, to ``90 - J`` past
``expected``. With a round-robin spray over four planes ``J`` is 4, so the
term is set at 86, which the specification now states. The model runs it
as ``XOFF_AT = WINDOW - JUMP - SLACK`` and passes. The plane-down and gap
timeout caps bound the highest number by time as well, so the case needs
timers that expire late against the number rate. The window term is meant
to hold without that, and its own arithmetic should be right.

Epochs are not needed for any property. With epochs removed the message
model still passes. A stale frontier is still a correct lower bound because a
plane delivers in order across its own down event, and the clamp already
keeps an idle frontier from reading as ahead. Epochs would matter only for a
plane that breaks its order across a down event, which the fabric does not
do. They cost 2 bits per frontier and delay skips after a rejoin until the
plane's next cell. We keep them in the model as specified, and the
specification can either keep them as a guard against such a plane or drop
them.

The pipeline forwarding is complete and each source is necessary. With the
issue rule and the forwarding as specified, every order of events, A, B, A
and A, A with one cycle between them included, gives the atomic result. Each
broken variant below is caught. Without the issue rule, two events of one
context in consecutive cycles give a wrong record at once, because the second
is tested in R3 while the first is still being decided in R4.

The bitmap RAM, read a cycle after the context RAM, needs its three sources
in R3 for the same reason. Without the event four ahead, a read in R1 meets
that event's write-back and the entry tests see an unusable word.

Counterexample to testbench case
--------------------------------

.. list-table::
   :header-rows: 1

   * - Variant (make target)
     - Counterexample
     - Testbench case
   * - Earlier window term (``model-selftest``)
     - Plane 1 down. Cells 0 and 2 lost, 1 and 3 arrive on plane 0, XOFF
       set at 3, cell 4 arrives at distance 4 and is discarded.
     - Plane 3 down under one full-rate lossless context, both timeouts at
       their largest values, spray round robin, source stopped after exactly
       38 numbers past the XOFF edge. Check no window overrun.
   * - Frontier clamp removed, absolute frontiers (``model-selftest``)
     - Source sends 0 to 2 on plane 1 and 3, 4 on plane 0. Plane 0's
       frontier is still 7 from reset and reads 3 ahead of ``expected`` = 4.
       Plane 1 is excluded, numbers 4 to 7 are skipped at once, and cell 4
       from live plane 0 is discarded as late.
     - Sequence width 8 bits. A lossless context sprayed on plane 1 only
       for more than half the number space (over 128 numbers), then on
       plane 0 as well, then plane 1 stopped and excluded while cells on
       plane 0 are in flight. Zero late cells.
   * - Planes hold a paused class (``model-selftest``)
     - Cell 0 on plane 1, cell 1 arrives on plane 0 and sets XOFF. Plane 1
       holds cell 0, the gap timer expires, cell 0 arrives after XON and is
       discarded as late.
     - Plane 1 skewed by 1 us, lossless class held in XOFF for 20 us, 4 us
       gap timeout, zero late cells.
   * - R2 forwards from two written-back events, not three
       (``model-selftest``)
     - An arrival of A, four cycles of other or no events, then a scan of A.
       The scan's read meets the arrival's write-back and is not forwarded.
       With old data the scan works on the record from before the arrival.
     - ``four-and-five-apart``: an event of a context, four events of other
       contexts, then a second event of the first context, and check the
       release.
   * - No forward into R3 from the event two ahead (``model-selftest``)
     - An arrival of A, one cycle of another or no event, then a second
       event of A, which is tested on the record from before the arrival.
     - ``interleaved``: A, B, A in one cycle.
   * - Bitmap forwarded in R3 from two written-back events, not three
       (``model-selftest``)
     - A scan of A, three cycles with no event, then a second scan of A. Its
       bitmap read in R1 meets the first scan's write-back and is not
       forwarded.
     - ``bitmap-duplicates``: a cell and its duplicate from another plane,
       issued two, three, four and five apart, each duplicate discarded. The
       planted fault ``bitmap_forward_four_dropped`` removes the forward from
       the event four ahead in the RTL and must fail it.
   * - No issue rule (``model-selftest``)
     - Two events of A on consecutive edges, for example arrivals of
       ``expected + 1`` and ``expected``. The second is tested in R3 on the
       record from before the first.
     - ``three-in-one-cycle`` and ``duplicate-in-one-cycle``: several cells
       of one context in one cycle.
   * - No forward of the own store (``model-selftest``)
     - Arrival of the expected number, which is stored and released by the
       same event.
     - Arrival of the expected number into an empty window.
   * - Epochs removed (``model-no-epochs``)
     - None, the model passes.
     - None.

Decisions not stated in the specification
-----------------------------------------

* A gap timeout skip moves ``expected`` to the next held entry in one step.
  Taken one number per event, the rule that restarts the gap timer at every
  advance that leaves the gap open would make each later number wait another
  timeout.
* The window term takes every frontier, stale ones included. They are clamped
  like the others, so this only ever sets XOFF early.
* A hole and a duplicate cell update a frontier like a cell, since they are
  events inside the window. A hole that lands on a held entry is discarded
  and has no effect, as the specification says.
* A cell inside a plane when it goes down may be lost or delivered after the
  rejoin. Loss of such a cell is allowed and a late discard of it is not
  counted as loss from a live plane.
* Only one plane is lost at a time. With every plane excluded every empty
  entry passes the frontier test, ``expected`` runs on without bound and the
  context relies on the stray timer to relearn. That case is outside both the
  requirement and the model.
* A RAM read that meets a write to the same address on the same edge returns
  unusable data, so the four forwarding sources are all needed.
* The issue rule is modelled as a guard on the context issued on the previous
  edge. Which source fills the slot is left to the free choice of the rules,
  which covers the order of the specification.

What the models leave out
-------------------------

Message model:

* Time. Every timer is a nondeterministic event limited only by its guard, so
  the model shows nothing about the sizes of the gap and plane-down timeouts.
* The buffer terms of XOFF (pool, headroom and hysteresis). Only the window
  term is modelled.
* Learning after a ``core`` reset, the stray timer and relearning.
* The pending queue and the scanner. Every possible step is made at once
  after each event (switch ``EAGER``). The version with steps as separate
  rules did not finish in two minutes (more than 16 million states). The
  pipeline model checks single events instead.
* At most two down events in a run, so the 2-bit epoch never wraps. Ten
  cells per source, two planes, two cells per plane.
* A window of four in 3-bit numbers leaves no beyond-window distance (4 to 7
  reads as late). The model tells a window overrun from a true late cell by
  the full number, with its own assertion.

Pipeline model:

* Frontiers, epochs and timers are left out of the context record. They travel
  in the context RAM record through the same forwarding paths as
  ``expected``, so they add states and no hazard.
* Holes and late arrivals are switched off by default (``HOLES``,
  ``LATE_EVENTS``), because their pointers and records take the same paths as
  a cell and a scan. With holes on, the run explored 30 million states in five
  minutes without an error and did not finish.
* A scan always finds the gap timer expired, and the issue order of the
  arrival queue, the pending queue and the scanner is replaced by a free
  choice each cycle, limited only by the issue rule.
* The holding registers keep only the context and the record of their
  event, which is all that R2 and R3 read from them.
* The event is applied whole in R4. The RTL applies the store and take to
  the bitmap in R5 instead, which leaves the same bitmap in R5 and the
  holding registers, and corrects the R3 entry tests of the event two ahead
  for them. Those two parts of the RTL are checked by the unit bench only.
