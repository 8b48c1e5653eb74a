Fabric interface design specification
=====================================

The fabric interface takes cells from four fabric planes, puts the cells of
every source and class back in sequence, stores them in a 3,072-cell memory
protected by SECDED, and drains them to the line-side packet processor at
half the fabric rate. When a lossless class nears its limit we send per-class
pause to all four planes. A host reads and writes registers over QSPI. The
device is an LFE5U-85F, speed grade 8, in the CABGA554 package.

The numbers and rules in this note are the ones the reference model, the
testbench and the RTL are checked against. Ports, pins and registers are in
the interface note, the pin plan in the pin note, and each finding of the
design review with its fix and covering test in the review table.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Fabric lanes
     - 4 planes x 4 pairs x 600 Mb/s = 9.6 Gb/s
   * - Fabric cells
     - 3.75 Mcell/s per plane, 15 Mcell/s in all
   * - Line
     - 8 pairs x 600 Mb/s = 4.8 Gb/s, 7.5 Mcell/s
   * - Cell
     - 8-byte header and 64-byte payload, 576 bits
   * - Stored cell
     - nine 72-bit SECDED words, 648 bits
   * - Cell memory
     - 6 banks x 512 cells = 3,072 cells
   * - Sources, classes, contexts
     - 32, 8, 256
   * - Reorder window
     - 128 sequence numbers per context
   * - ``core`` cycles per line cell
     - 90 MHz / 7.5 MHz = 12

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - Frequency
     - Logic
   * - ``rx0`` .. ``rx3``
     - forwarded clock of each plane, 300 MHz
     - 150 MHz SCLK, 300 MHz ECLK
     - plane receivers, write side of the crossing FIFOs
   * - ``core``
     - PLL_UR on the board oscillator
     - 90 MHz
     - admission, cell memory, reorder, scheduler, registers, QSPI
   * - ``tx``
     - PLL_LR on the board oscillator, 300 MHz ECLK, CLKDIVF /2
     - 150 MHz SCLK, 300 MHz ECLK
     - line framer, pause transmitters, read side of the line FIFO

We take the board oscillator as 100 MHz LVCMOS25 on ball W25, the dedicated
input of PLL_LR. This frequency is an assumed board figure. PLL_UR is fed from
the same pin over the primary clock network.

The left edge has two edge clocks per bank but only two clock dividers,
CLKDIV_L0 and CLKDIV_L1. CLKDIV_L0 divides only ECLK0 of bank 6 or 7, and
CLKDIV_L1 only ECLK1. Four independently clocked x2 receivers cannot all use a
divider, so the planes come in two kinds.

* Divider planes 0 and 2 bring their forwarded clock in on a PCLK pin. It
  drives an ECLKSYNCB and a CLKDIVF /2 for the SCLK. Plane 0 uses bank 7 ECLK0
  with CLKDIV_L0 and plane 2 uses bank 6 ECLK1 with CLKDIV_L1 (review finding
  R1). nextpnr assigns edge clocks itself, so the front-end instance
  names fix the assignment, as described below.
* PLL planes 1 and 3 bring their forwarded clock in on the GPLL input of
  PLL_UL and PLL_LL. The same pin drives the other ECLKSYNCB of its bank
  (bank 7 ECLK1 for plane 1, bank 6 ECLK0 for plane 3) over a fabric route
  into the ECLKCIB input of the edge clock, because the pin is not a PCLK
  pin. The route is locked before routing. The PLL locks to the pin and gives
  only the 150 MHz SCLK, so it stays out of the data window. The SCLK phase
  at the I/O logic is set from the routed clock delays, as derived in `PLL
  settings and phase`_.

Each edge clock input of the left side selects one of the four PCLKT pins of
banks 6 and 7, CLKOP or CLKOS of PLL_UL or PLL_LL, or one of two ECLKCIB
inputs that come from the fabric (the Trellis routing database of the
device). No other pin reaches an edge clock without fabric routing.

Every data lane passes through a DELAYF before its IDDRX2F. The delays are
trained at link start against the idle pattern, so both kinds of plane align
the same way.

PLL settings and phase
~~~~~~~~~~~~~~~~~~~~~~

The dividers below were computed with ``ecppll`` (Project Trellis
1.4-12-ge821bcb). Every PLL uses internal feedback (``FEEDBK_PATH = INT_OP``),
because no domain needs its clock in phase with its reference: every crossing
between domains is asynchronous, and the receive planes train their lane
delays. Internal feedback also keeps CLKOP free for the dedicated edge clock
route of ``tx``. In a PLL plane CLKOP is the feedback and drives nothing
else.

.. list-table::
   :header-rows: 1

   * - PLL
     - Reference
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - CLKOP_DIV, CPHASE, FPHASE
     - CLKOS_DIV, CPHASE, FPHASE
     - VCO
     - Outputs
   * - PLL_UR (``core``)
     - oscillator, 100 MHz
     - 10
     - 9
     - 10 MHz
     - 7, 3, 0
     - unused
     - 630 MHz
     - CLKOP 90 MHz
   * - PLL_LR (``tx``)
     - oscillator, 100 MHz
     - 1
     - 3
     - 100 MHz
     - 2, 1, 0
     - unused
     - 600 MHz
     - CLKOP 300 MHz to the bank 3 ECLKSYNCB
   * - PLL_UL (plane 1)
     - forwarded clock, 300 MHz
     - 1
     - 1
     - 300 MHz
     - 2, 1, 0
     - 4, 1, 6
     - 600 MHz
     - CLKOS 150 MHz SCLK
   * - PLL_LL (plane 3)
     - forwarded clock, 300 MHz
     - 1
     - 1
     - 300 MHz
     - 2, 1, 0
     - 4, 2, 1
     - 600 MHz
     - CLKOS 150 MHz SCLK

With internal feedback the VCO runs at PFD x CLKFB_DIV x CLKOP_DIV. All four
VCOs lie within 400 to 800 MHz, every PFD within 3.125 to 400 MHz, and every
reference within the 8 to 400 MHz input range. The ``tx`` SCLK is CLKOP /2
from CLKDIV_R0, so the line ECLK and SCLK come from one source as in a
divider plane.

The edge clocks are assigned as follows. nextpnr-ecp5 chooses the edge clock
of a bank itself, in the order in which it meets the deserializers, and
places ECLKSYNCB and CLKDIVF to match, overriding any BEL or LOC on them. The
front-end instance names in ``fic_top`` fix that order, and the ring flow
checks the assignment in the nextpnr log.

.. list-table::
   :header-rows: 1

   * - Plane
     - Clock pin
     - Edge clock
     - SCLK from
   * - 0
     - N6 (PCLKT7_0)
     - bank 7 ECLK0
     - CLKDIV_L0
   * - 1
     - C2 (PLL_UL input)
     - bank 7 ECLK1, from C2 through ECLKCIB1
     - PLL_UL CLKOS
   * - 2
     - H2 (PCLKT6_0)
     - bank 6 ECLK1
     - CLKDIV_L1
   * - 3
     - W2 (PLL_LL input)
     - bank 6 ECLK0, from W2 through ECLKCIB0
     - PLL_LL CLKOS

The edge clock routes of the PLL planes are locked by
``constraints/edge_clocks.py``, which nextpnr runs before routing. Left to
the router they changed with the seed and the router, from 1.50 to 1.73 ns for
plane 1 and from 1.94 to 2.31 ns for plane 3. Each locked route is the
shortest the router found. The PLL reference from the same pin is locked to
its dedicated input as well, since in the full device the router reached
PLL_LL from the locked fabric wires instead (0.477 ns against 0.250 ns).
Since the routes are already routed, nextpnr needs no option to allow an edge
clock on fabric, and it still refuses any other.

In a PLL plane, SCLK should reach the I/O logic after ECLK by as much as
CLKDIVF gives in a divider plane. There SCLK follows ECLK by the routed
0.150 ns from CDIVX to the DCCA plus the CLKDIVF and DCCA cells. In a PLL
plane ECLK reaches the I/O logic *t*\ :sub:`r` + 0.100 ns after the pin,
where *t*\ :sub:`r` is the fabric route, and SCLK 0.250 + *φ* + 0.150 ns
after it, where *φ* is the lag of CLKOS behind the reference at the PLL. Equal
offsets need

*φ* = *t*\ :sub:`r` − 0.150 ns + t(ECLKSYNCB) + t(CLKDIVF) − t(PLL),

where t(PLL) is the offset of CLKOP from its reference under internal
feedback. nextpnr models none of the three cell terms, so *φ* is set from the
routed part and rounded to the nearest fine step, 1/8 of the 1.667 ns VCO
period (208 ps). CLKOS_CPHASE = 1 is zero lag, and each CPHASE step above it
adds one VCO period.

.. list-table::
   :header-rows: 1

   * - Plane
     - Route *t*\ :sub:`r`
     - Required *φ*
     - CLKOS_CPHASE, FPHASE
     - Set *φ*
   * - 1
     - 1.500 ns
     - 1.350 ns
     - 1, 6
     - 1.250 ns
   * - 3
     - 1.940 ns
     - 1.790 ns
     - 2, 1
     - 1.875 ns

``scripts/check_edge_clocks.py`` reads the routed delays of the ring run, of
every strict device run and of a recording run (``make ring``, ``make pnr``,
``make edge-clocks``). It fails when an edge clock other than those of the PLL
planes is on fabric, when a PLL plane's is not, when a PLL plane's reference
reaches its PLL from anything but its pad, when an arc it needs is missing,
and when a setting is not the fine step nearest to the recomputed *φ*. The
three cell terms are still unchecked, and no timing report covers the ECLK to
SCLK transfer inside the IDDRX2F, so the PLL planes remain a listed risk. The
proposed next step is to make the CLKOS phase a trained setting through the
PLL's dynamic phase port.

Within a lane the first bit in time is the msb of its nibble. IDDRX2F output
Q0 is the first bit received and ODDRX2F input D0 the first bit sent, so a
received nibble is ``{Q0, Q1, Q2, Q3}`` and a sent nibble drives D0 to D3
from its msb down. The pause ODDRX1F sends D0 (bit 1) and then D1 (bit 0).
The line clock is an ODDRX2F sending ``1010`` on the line ECLK, a 300 MHz
clock whose edges coincide with the data transitions (edge aligned). Each
pause clock is an ODDRX1F sending 1 then 0 on the ``tx`` SCLK, a 150 MHz
clock, also edge aligned with its pause lane.

Data formats
------------

Every format below is our own, and we define both ends of each link. Bit
numbers count from 0 at the least significant bit. A field written as
``[a:b]`` is sent most significant bit first.

Fabric lanes
~~~~~~~~~~~~

A plane sends one 16-bit plane word per ``rx`` cycle on four lanes. Lane *l*
carries bits ``[4l+3:4l]`` of the word, and the first bit in time on a lane is
bit ``4l+3``. Each IDDRX2F therefore hands one nibble per lane per cycle. The
forwarded clock is edge aligned with the data, and the lane delays centre the
sampling point.

Fabric frame
~~~~~~~~~~~~

A fabric frame is 40 plane words (640 bits) and frames follow each other with
no gap. One frame carries one cell, so a plane carries 150 MHz / 40 =
3.75 Mcell/s.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - sync, ``16'hCCCC``
   * - 1
     - control: ``[15:14]`` type (``00`` idle, ``01`` cell, others reserved),
       ``[13:12]`` plane number, ``[11:0]`` zero
   * - 2 .. 37
     - the 576-bit cell, header first, most significant word first
   * - 38, 39
     - CRC-32, high half then low half

The CRC covers words 1 to 37 (592 bits). It uses the polynomial
``0x04C11DB7``, an initial value of all ones, no reflection and no final
inversion, fed most significant bit first.

An idle frame has type ``00`` and carries ``16'h5555`` in words 2 to 37, with
a correct CRC. On every lane this is an alternating 0101 pattern, which gives
the transition density that DELAYF training needs. The sync nibble ``1100``
differs from every rotation of ``0101``, so bit and word alignment are
unambiguous during training. A plane sends only idle frames while our
receiver of that plane is not locked, which the fabric learns from the pause
frames (see `Pause contract`_), and idle frames whenever it has no cell.

The receiver is locked when it has seen the sync word in word 0 with a good
CRC in four frames running. It loses lock after four frames running that
have a bad sync word or a bad CRC, 1.07 us after the first of them. A frame with a bad
CRC or a bad sync word is dropped and counted. Lock, loss of lock and the
counts are reported per plane.

Cell header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:59]``
     - source, 0 to 31
   * - ``[58:56]``
     - class, 0 to 7
   * - ``[55:40]``
     - sequence number, per source and class, modulo 2^16
   * - ``[39]``
     - start of packet
   * - ``[38]``
     - end of packet
   * - ``[37:31]``
     - payload bytes valid, 1 to 64
   * - ``[30:0]``
     - spare, carried unchanged to the line

Only source, class and sequence number are interpreted here. The context of a
cell is ``class * 32 + source``.

Stored cell
~~~~~~~~~~~

A stored cell is nine 72-bit words. Word 0 holds the header, words 1 to 8 the
payload, most significant payload word first. Each word holds its 64 data
bits in ``[63:0]`` and eight check bits in ``[71:64]``.

The check bits form a Hsiao (72,64) code. The parity-check column of data bit
*i* is the *i*-th 8-bit value of weight 3 in ascending order for *i* < 56, and
the (*i* - 56)-th value of weight 5 in ascending order for *i* >= 56. Check bit
*j* is the XOR of the data bits whose column has bit *j* set, and the column
of check bit *j* is ``1 << j``. On read, the syndrome is the recomputed check
byte XOR the stored one.

* A zero syndrome means the word is good.
* A syndrome equal to a column flips that bit. The word is corrected and
  counted.
* Any other syndrome is an uncorrectable error. It is counted.

The generator of the table is ``scripts/gen_hsiao.py``. It writes both the
Verilog function and the Python table.

Line frame
~~~~~~~~~~

A line frame is 20 line words of 32 bits, one word per ``tx`` cycle, on eight
lanes. Lane *l* carries bits ``[4l+3:4l]`` and the first bit in time is bit
``4l+3``, as on the fabric side. Frames follow each other with no gap, so the
line carries 150 MHz / 20 = 7.5 Mcell/s.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``[31:16]`` sync ``16'hC33C``, ``[15:8]`` type (``8'h00`` idle,
       ``8'h01`` cell, ``8'h02`` cell with an uncorrectable memory error),
       ``[7:0]`` frame count modulo 256
   * - 1 .. 18
     - the 576-bit cell, header first
   * - 19
     - CRC-32 over words 0 to 18, as for the fabric frame

An idle frame carries zeros in words 1 to 18. The clock lane is a 300 MHz
forwarded clock from an ODDRX2F with a fixed ``1010`` pattern, edge aligned
with the data. The receiver centres its own sampling point.

Pause frame
~~~~~~~~~~~

Each plane gets a pause pair at 300 Mb/s (ODDRX1F on the ``tx`` SCLK, two bits
per cycle, bit 1 first) and a 150 MHz forwarded clock. A pause frame is 24
bits, sent back to back with no gap, one frame every 80 ns.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``[23:16]``
     - sync ``8'h7E``
   * - ``[15:8]``
     - XOFF, bit 8 + *c* for class *c*
   * - ``[7:0]``
     - CRC-8 of the XOFF byte, polynomial ``0x07``, initial value zero

The XOFF byte of a frame is latched from the synchronized pause vector when
the frame starts. The fabric end locks on two frames running with a good sync
and CRC. A lost or damaged frame is repaired by the next one.

Pause contract
--------------

XOFF for class *c* stops every source from spraying new cells of class *c*.
The planes keep delivering cells of the class that were already sprayed, so a
pause never holds a cell inside a plane. A gap left behind a pause therefore
closes within the plane transit time, and the gap timer never has to outlast
a pause (review finding R2).

The pause pair of a plane also tells the fabric whether our receiver of
that plane is up. The pause transmitter of plane *p* sends valid frames only
while ``core`` sees plane *p* up (see `Plane down`_) and is itself out of
reset, and a constant zero otherwise. Each transmitter takes the ``tx``
reset through a register of its own placed beside it, so it enters and leaves
reset one ``tx`` cycle after ``tx_rst``, and its first frame after a reset
starts within two ``tx`` cycles of ``tx_rst`` falling. A stopped forwarded clock therefore
takes a plane out of the spray even though its receiver, having no clock,
still reads as locked. The fabric end must follow two rules.

* When plane *p* has had no valid pause frame for 400 ns (five frame
  times), the fabric sprays no new cells onto plane *p*. Cells already
  sprayed onto it are still delivered, and after them the plane sends only
  idle frames until valid pause frames return. The receiver therefore always
  trains on idle frames, at start-up and after it loses lock.
* When no plane has had a valid pause frame for 400 ns, no source sprays any
  cell. This covers a ``tx`` reset, a stopped ``tx`` clock and a ``core``
  reset. Cells already sprayed are still delivered, so no gap is left
  behind. The bound lies inside the 500 ns of the pause budget, so the
  headroom sizing below holds.

Cells sprayed onto a plane that has failed may be lost with it. The reorder
engine handles their numbers by the plane-down rules.

The fabric round trip ``t_rtt`` is the time from the first pause bit at our
pins until the last cell of the class that any source sprayed before it stops
has arrived at our pins, plane skew included. We take it as 1.5 us. It is an
assumed fabric figure.
The largest skew between planes for one source, ``t_skew``, is taken as 1 us,
also assumed.

Admission
---------

Accounting
~~~~~~~~~~

Every class *c* has three counters: reserve use ``g[c]``, pool use ``p[c]`` and
headroom use ``h[c]``. The pool total is ``pool = sum(p)``. The configuration
gives the reserve ``G[c]``, the pool size ``P``, the headroom ``H[c]`` (zero for
a lossy class), the pool factor ``alpha[c] = 2^a[c]`` with ``a[c]`` from -7 to
+3, and whether the class is lossless.

Pool use of class *c* is limited to ``alpha[c] * F`` with ``F = P - pool``, the
free space of the pool, taken exactly and without truncation. We test it as a
margin, which is negative whenever ``pool > P``:

* ``a[c] >= 0``: ``m[c] = F * 2^a[c] - p[c]``,
* ``a[c] < 0``: ``m[c] = F - p[c] * 2^-a[c]``.

The pool test ``p[c] < alpha[c] * F`` holds exactly when ``m[c] > 0``. A pool
admission of any class lowers every margin by ``2^a`` for ``a >= 0`` and by 1
for ``a < 0``. One of class *c* itself lowers ``m[c]`` by a further 1 for
``a >= 0`` and ``2^-a`` for ``a < 0``. Where a limit is quoted below it is the
smallest ``p[c]`` that fails the test, ``F * 2^a`` or ``ceil(F / 2^-a)``, and
zero when ``F <= 0``.

An arrival of class *c* is decided by the first rule that applies:

#. The class has a cap and the arrival fails it (see `Fairness caps`_):
   admitted to headroom, ``h[c]`` + 1, if the class is lossless and
   ``h[c] < H[c]``, otherwise dropped as in rule 5.
#. ``g[c] < G[c]``: admitted to the reserve, ``g[c]`` + 1.
#. ``m[c] > 0``: admitted to the pool, ``p[c]`` + 1.
#. Lossless and ``h[c] < H[c]``: admitted to headroom, ``h[c]`` + 1.
#. Otherwise dropped and counted by class and by source. A drop in a lossless
   class is also counted as a lossless loss and raises the alarm interrupt.

A departure of class *c* takes from headroom first, then from the pool, then
from the reserve. Admission applies a departure in the cycle after the one in
which the class queues make it, so the departure that the queues make in
cycle *t* changes the counters at the end of *t* + 1, and no departure path
from the queue scheduler reaches the class state. Its region is judged in
cycle *t*, from the counters at the start of *t* with the departure applied in
*t*: headroom if ``h[c] >= 1``, else the pool if ``p[c] >= 1``, else the
reserve. The arrivals of cycle *t* are not seen, and since arrivals only add,
no counter ever goes below zero (review finding R11). A departure frees its
pointer as before (see Bank choice), so only the counters lag by a cycle. A
cell admitted to headroom in the cycle in which its region is judged can
therefore see a departure of its class leave the reserve,
so ``h[c] > 0`` or ``p[c] > 0`` with ``g[c] < G[c]`` can last until the
headroom or pool use has drained. Headroom use is never folded into pool use,
so a later fall of the pool limit does not look like headroom being consumed
(review finding R3).

Cells held in a reorder window, in a class queue or in the discard queue all
count as use of their class. A cell counts from the cycle it is admitted until
the cycle of its departure, which is either its line departure or its
discard.

Fairness caps
~~~~~~~~~~~~~

Every class has a cap setting, either off or a shift ``k[c]`` from 0 to 7,
held in ``CLASS_CONFIG[c]`` and off after reset. Admission counts, for every
source *s* and class *c*, the cells ``u[s][c]`` that source *s* holds in
class *c*, in every region alike. An admission of a cell of source *s* in
class *c* raises it by one in the cycle of its decision. Every departure of
such a cell lowers it by one, applied in the same cycle as the class
counters, a cycle after the class queues make the departure. A line
departure and a discard count alike, so late, duplicate and beyond-window
cells leave the count when the discard queue lets them go, and a cell sent
with an uncorrectable word leaves it at its line departure. A dropped arrival
never counts. The counts are 12 bits, start at zero after a ``core`` reset,
and the host reads them in ``SOURCE_USE``.

The share of class *c* is

    ``L[c] = G[c] + alpha[c] * max(F, 0)``, with ``F = P - pool``,

and an arrival of source *s* in a class with a cap passes it while

    ``2^k[c] * u[s][c] < L[c]``,

taken exactly. The decision of cycle *d* of an arrival from plane *p* reads
``u`` as it sees it (see `Order of decisions`_), and reads ``F``, ``G[c]``,
``a[c]`` and the cap setting as they stood at the end of cycle *y*, the last
cycle at or before *d* - 5 with *y* + 1 equal to *p* modulo 4, counting
cycles from 0 after the ``core`` reset. The share therefore lags by five to
eight cycles. ``F`` moves by at most one cell a cycle outside holds, and the
class settings change only in holds, so decisions in the first cycles after a
hold can still read the settings from before it. ``u`` is exact, since a
source over its cap must see its own departures and admissions at once
(review finding R22). ``F`` is negative after ``P`` has
fallen below pool use, which the memory invariant allows, and the ``max``
keeps ``2^-k`` of the reserve open to every source then (review finding
R20): an empty capped class with ``G[c] > 0`` is never refused by its cap.
The cap is read before the reserve, the pool and the headroom. An arrival
under its cap is decided by rules 2 to 5 as without a cap. An arrival over
its cap in a lossy class is dropped and counted as any drop, by class and by
source. In a lossless class it takes headroom, which sets the class's XOFF
through its ``h[c] > 0`` term, because pause is per class, and it is
dropped and counted as a lossless loss only when the headroom is full.

A cap reserves no memory and changes no class counter, so the memory
invariant of `Register writes`_ is unchanged. A cap lowered below a source's
use leaves the source over its cap until enough of its cells have left. A
change of the cap setting is a class setting, applied in the next admission
hold like the pool factor. Counts go on while the cap is off, so a cap turned
on sees the true use at once. With every cap off the decisions, counters,
XOFF and departures are those of the design without caps, cycle for cycle.

The RTL tests the count, not the share. With ``s = k + max(-a, 0)``, the
scaled share ``Ls = G * 2^max(-a, 0) + max(F, 0) * 2^max(a, 0)`` and
``K = ceil(Ls / 2^s)``, saturated at 4,095, an arrival passes exactly while
``u < K`` (review finding R21). One pipeline of three stages forms ``K`` for
one plane a cycle in turn, from the registered ``F``, the class settings and
the class of the plane's cell, which is why the share is read five to eight
cycles back. At the pick each plane compares its ``K`` with its live count
for the two outcomes of the last decision.

The RTL keeps two counts for every source and class, the admissions and the
departures, each in a RAM of 256 entries written only by its own stream, and
``u`` is their difference modulo 4,096. An admission and a departure of one
source and class in one cycle then write different RAMs, and no address is
written twice in a cycle (review finding R23). A ``core`` reset clears a
valid bit of every entry in its first cycle, and an entry whose bit is clear
reads as zero, so every count is zero before any arrival is decided. Each
plane shows admission the source and class of the cell it gathers from the
cycle its header word is in the assembly register, at least eight cycles
before the cell is presented. The header flag passes the same boundary
register as the cell, so the lead is the same at the FIFO port. Admission reads both counts then into a copy
for the plane, which follows every later admission and departure of the same
source and class. The departure applied in the deciding cycle is known two
cycles ahead, so the copy includes it, and the decision block selects
between the cap bits for ``u`` and ``u + 1`` by whether the last decision
admitted a cell of the same source and class.

Order of decisions
~~~~~~~~~~~~~~~~~~

A ``core`` cycle can bring up to four arrivals, one from each plane, and one
departure. Admission decides one arrival a cycle, picked in the cycle before.
In every cycle *t* the arrival to decide in *t* + 1 is picked: the first plane
in plane order, starting at the rotating priority pointer of cycle *t*, that
presents an arrival in *t* and is not the plane picked for *t*. The pick reads
nothing of the decision of cycle *t*. Its plane, source, class and sequence
number are registered, and so is the target of its plane. The pointer starts
at plane 0 after a ``core`` reset and advances by one plane every cycle,
whether or not there are arrivals. Nothing is picked in a cycle in which no
other plane presents an arrival, and nothing is decided in cycle 0.

In cycle *t* + 1 the departure is applied first and the picked arrival is then
decided by the rules above. It sees the counters, the exact pool margin and
the source counts ``u`` left by every earlier decision and by the departure. Every other arrival of
the cycle is not decided, changes no counter and is presented again. An
arrival once presented stays on its assembly register until it is taken, so
the picked arrival is still presented in *t* + 1. The picked arrival is not
decided in two cases, and in both it stays presented and can be picked again
from cycle *t* + 2:

* cycle *t* + 1 is a hold cycle of an admission hold (see Register writes).
  The arrival changes no counter and is not counted as a wait,
* it would be admitted and its plane held no target at the start of
  *t* + 1. It waits, changes no counter and is counted as a wait.

A plane whose arrival is taken in *t* + 1 presents no arrival in *t* + 2,
because its next cell takes at least 11 cycles to gather. The plane in
flight is left out of the pick only so that a plane that waits or meets a
hold is not picked twice for one decision.

Every plane is picked in at most four cycles. When the pointer reaches
plane *p* in cycle *t* and *p* presents an arrival, *p* is either picked for
*t* + 1 or was picked for *t*. Without holds and waits an arrival presented
first in cycle *a* is therefore decided by cycle *a* + 4. Four arrivals
presented first in cycle *a* are decided in cycles *a* + 1 to *a* + 4. A plane presents at most one cell per 11 cycles (see Bank
choice), so decisions never fall behind.

The starvation bound with holds follows from the hold rules. A hold lasts
eight cycles and starts two cycles after its request. A write that arrives
during a hold starts the next hold after two deciding cycles, and any other
hold follows at least nine deciding cycles after the last one (the rise
check) or at least 72 cycles after the write before (the QSPI burst spacing
at a 10 MHz SCK). Two holds two cycles apart therefore need a buffered write,
and at least nine deciding cycles follow them. A run of five deciding cycles decides every plane that
presents an arrival, because the pointer reaches each plane within the run
and a plane picked for the hold cycle before the run is picked again within
the first four. The worst case is an arrival presented in the last deciding
cycle before a hold, followed by two deciding cycles and a second hold:

    ``1 + 8 + 2 + 8 + 4 = 23 cycles``

from its first presentation to its decision, plus the wait for a target
(see Bank choice). The testbench asserts this bound on every plane.

The requirements ask that the arrivals and the departure of one cycle see each
other's results within that cycle. We decide the arrivals of a cycle one after
the other instead (review finding R17). Each decision sees every earlier one
exactly, and the counters and XOFF of every cycle see its decision and its
departure, but the four arrivals of one cycle take four cycles. Four
dependent decisions a cycle against the margins of eight classes did not
reach 90 MHz in any form that we built, the exact compare grid of review
finding R9 and the charged pool test of R16 included.

Every ``core`` boundary input of an arrival (valid, class, source, sequence
number) is registered beside admission, a cycle after the crossing FIFO shows
the cell. The take goes back to the FIFO through a register, because the
FIFOs sit at the left edge and the decision is formed beside the classes, so
the FIFO still shows a taken cell for the cycle after the take. The boundary
valid is therefore the registered one with the takes of the two cycles before
removed. The specification's cycles count at this boundary.

The RTL keeps, for every class, the reserve room ``G[c] - g[c]``, the pool
margin ``m[c]`` and the headroom room ``H[c] - h[c]`` at the start of each
cycle with its departure applied, each less one, so every test of a decision
is a sign bit. From these registers each class forms every sum that the
next departure and the cycle's decision can ask for, and the next departure,
which is known a cycle ahead, selects among them first. The sign bits of the
result, one for each outcome of the cycle's decision (none, a pool cell of
another class, a reserve, pool or headroom cell of its own), are what the
next decision of that class can read. The decision block registers the sign
bits of the picked class at the pick, and decides by selecting among them
with the registered outcome of the last decision, so no class multiplexer
and no carry chain lies between a decision and the register that the next
decision reads. Each class takes the decision at the end of its cycle as the
last select of its registers. XOFF is registered beside the decision block
from every class's set and clear terms for each outcome. The values formed
for an admission hold are registered in hold cycle 6 and loaded at the end
of hold cycle 7.

Bank choice
~~~~~~~~~~~

Each bank has its own free list of cell pointers, a FIFO. After a ``core``
reset bank *b* holds addresses 0 to 511 in order. A cell pointer is 12 bits,
``bank * 512 + address``. Bank code 7 is never a real bank and marks a hole in
a reorder window.

Every plane has a target, a registered bank and pointer taken from that bank's
free list, chosen a cycle ahead. The four targets are always in different
banks, so every bank needs only its native write port.

Targets are refilled from the state at the start of the cycle, so the
choice never waits for the decisions of the cycle. At the end of each cycle,
in this order:

#. Handover. Every plane that waited for lack of a target in the previous
   cycle and held no target at the start of this one takes over, in plane
   order, the target of the lowest-numbered plane that held one at the start
   of the cycle and presented no arrival in it. A target held by an idle plane
   would otherwise keep the only bank with free pointers from a plane that
   needs it.
#. Scan. The lowest-numbered plane that held no target at the start of the
   cycle and took none over scans the banks from ``bank_next`` cyclically. It
   takes the first bank that no target held at the start of the cycle lies
   in and whose free list is not empty, pops that bank's head and sets
   ``bank_next`` to the following bank. At most one plane scans per cycle.

``bank_next`` starts at 0. A ``core`` reset leaves every plane without a
target. Planes 0 to 3 get their first targets at the end of cycles 0 to 3, so
an arrival presented in cycle 0 waits at least one cycle. A plane that uses
its target in cycle *t* holds the next one from the end of cycle *t* + 1 at the
earliest, or up to three cycles later when other planes scan first. A plane
presents at most one cell per 11 cycles, the time to gather nine words, so the
refill costs an arrival nothing unless every bank with free pointers is held.
The testbench asserts the spacing on every plane.

A pointer freed in cycle *t* is pushed onto its free list at the end of cycle
*t* + 1, and can be taken as a target from the end of cycle *t* + 2.

An arrival whose plane has no target is decided as usual. If it would be
admitted it waits instead in its assembly register, changes no counter, and
is presented again in the next cycle. A dropped arrival never uses its target.

A bank is nine columns of two EBR, one column per stored word, and each
column has its own write and read port. An admitted cell is written one word
per cycle. For an admission in cycle *t*, the registered take reaches the
plane in cycle *t* + 1, the plane drives word *k* of its assembly register
onto its 72-bit write bus in cycle *t* + 3 + *k*, every bank registers the
four write buses beside it, and column *k* of the target bank is written in
cycle *t* + 4 + *k*. The bank write strobes, planes and addresses of the
targets are registered once more on their way to the banks to meet word 0. Cells admitted into one bank in
different cycles are in different columns in every cycle, so the bank choice
above holds for the word-serial write unchanged (first full-device run,
finding F1). The gather of the plane's next cell can overwrite word *k* of the
assembly register at the end of cycle *t* + 3 + *k* at the earliest, which is
after the word has left on the bus.

Register writes
~~~~~~~~~~~~~~~

The hardware keeps

    ``sum(G) + max(P, pool) + sum(max(H[c], h[c])) <= 3072``

at every instant (review findings R8 and R12). A write to ``G[c]``, ``H[c]``
or ``P`` and a change of ``a[c]``, the lossless flags, the caps or ``hyst`` reach the
admission rules only in an admission hold of eight cycles. While the hold
lasts no arrival is decided, so the new constants and margins can be formed
out of the admission loop. A hold is requested in cycle *t* by a write of
``G[c]``, ``H[c]`` or ``P`` presented in *t*, by a write waiting in the
one-entry write buffer, by a class setting that differs from the one
admission applies, or by the rise check below. If no hold is requested or
under way in *t*, cycle *t* + 1 still decides arrivals and cycles *t* + 2 to
*t* + 9 are hold cycles 1 to 8:

* An arrival presented in a hold cycle is not decided. It waits in its
  assembly register, changes no counter and is not counted as a wait.
* The class queues make no departure in hold cycles 1 to 8. The departure
  they make in cycle *t* + 1 is applied in hold cycle 1, none is applied in
  hold cycles 2 to 8 or in cycle *t* + 10, and the counters stand still from
  the end of hold cycle 1 to the start of cycle *t* + 10.
* At the end of hold cycle 2 the write is judged. It is refused and flagged if
  its own values break the sum, with ``pool`` and ``h`` taken as zero.
  Otherwise a fall (a value at or below the current one) applies at once and
  drops a pending value of the same field, and a rise becomes pending,
  replacing a pending value of the same field. When
  ``G[c]`` falls below ``g[c]``, the excess moves from reserve use to pool use
  in that cycle, so a fall never frees room that cells still hold. The class
  settings take the values that their registers hold in hold cycle 2.
* At the end of hold cycle 5 the first pending rise, in the order ``G[0]`` to
  ``G[7]``, ``P``, ``H[0]`` to ``H[7]``, for which the sum holds with the new
  value applies. At most one rise applies per hold. When ``G[c]`` rises, pool
  use and then headroom use of the class move back into the reserve up to the
  new value.
* Arrivals are decided again from cycle *t* + 10.

The write applied in a hold is the one presented in the cycle that requested
it. A write presented while a hold is requested or under way waits in the
write buffer and requests the next hold. Writes reach admission at least 72 cycles apart,
the length of one burst word at the fastest SCK, and the testbench asserts
the spacing. A request in a hold cycle or in the cycle after a request starts
nothing, so between two holds at least two cycles decide arrivals.

The rise check runs outside holds on registered state. At the end of cycle
*t* it requests a hold if some pending rise fits the sum as the constants and
counters stood at the start of cycle *t* - 3. It requests none in the first
seven cycles after a hold, so at least nine cycles decide arrivals between a
hold and one that it starts. A ``core`` reset keeps the pending rises, and
the check requests none in the first three cycles after the reset: its
first request, at the end of the fourth, reads the state at the start of
the first. One falling write can make a pending rise fit in
every hold that follows, and with one decision a cycle a train of holds one
cycle apart would let the arrivals fall behind (review finding R18). Without a write the sum only
falls, because an admission needs ``pool < P`` or ``h[c] < H[c]``, so a rise
that fits on the older state still fits. A pending value can be read by the
host, and the pending bits too.

Reset defaults
~~~~~~~~~~~~~~

The configuration after reset is valid and fills the memory exactly:
``8 x 64 + 2400 + 4 x 40 = 3072``.

.. list-table::
   :header-rows: 1

   * - Field
     - Default
   * - ``G[c]``
     - 64 for every class
   * - lossless
     - classes 4 to 7
   * - ``H[c]``
     - 40 for classes 4 to 7, 0 for classes 0 to 3
   * - ``P``
     - 2400
   * - ``a[c]``
     - 0 (alpha 1)
   * - ``hyst``
     - 8
   * - cap ``k[c]``
     - off for every class
   * - scheduling
     - every class weighted, quantum 1
   * - gap timeout
     - 4 us
   * - plane-down timeout
     - 3 us

Pause decision
--------------

XOFF is a level per class, registered every cycle from the state after that
cycle's departure and arrivals. It is set in class *c*, if the class is
lossless, when any of these holds:

* ``h[c] > 0``,
* ``g[c] >= G[c]`` and ``m[c] <= 0``,
* some context of the class has its highest seen sequence number 86 or more
  past its expected number (the window term, review finding R7).

It clears when all of these hold:

* ``h[c] = 0``,
* ``g[c] + min(hyst, G[c]) <= G[c]`` or ``p[c] + hyst < alpha[c] * F``,
  which is ``m[c] > hyst`` for ``a[c] >= 0`` and ``m[c] > hyst * 2^-a[c]``
  for ``a[c] < 0``,
* no context of the class meets the window term.

A lossless arrival over its fairness cap takes headroom, so it sets XOFF
through the first term, and the class stays paused until its headroom use
has drained (see `Fairness caps`_). Setting wins over clearing, and the level holds between the two. ``hyst`` is
a register, 8 cells by default. A lossy class never sends XOFF. In hold cycles
1 to 7 of an admission hold the occupancy terms are not evaluated and XOFF
keeps its level, except that the window term can still set it. The end of
hold cycle 8 evaluates every term again with the new settings. A departure
can only clear XOFF, so the hold delays no set that an admission causes.

The reserve clause matters. A class whose reserve has room is never held in
XOFF by the pool, even when another class has taken the pool limit to zero or
``P`` is zero. The ``min`` lets a class with ``G[c]`` below ``hyst`` clear once
its reserve is empty. A lossless class with ``G[c] = 0`` and no pool share stays
in XOFF, because it has no buffer to offer. ``hyst`` is 8 bits. Because the margin moves with the free space of the pool,
another class filling the pool can set XOFF for class *c* without any
admission of class *c* (review finding R3).

Pause latency
~~~~~~~~~~~~~

The 500 ns budget runs from the ``core`` edge that admits the cell which
sets XOFF to the first pause bit of a frame carrying it on every plane. For
the occupancy terms that is the edge that registers XOFF. For the window
term the cell first passes the event queue and the pipeline. In the worst
case it is the last of four arrivals of one context presented together in
cycle *a*, in which the scanner issues the same context. They are decided in
*a* + 1 to *a* + 4 and the issue rule spaces them two cycles apart, so the last
is issued in *a* + 9, reaches R5 in *a* + 14, and its term is registered for
XOFF at the end of that cycle, ten cycles after its own admitting edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - window term only: event queue, pipeline and term register,
       thirteen ``core`` cycles
     - 144.4 ns
   * - XOFF register to the crossing register, one ``core`` cycle
     - 11.1 ns
   * - a set waiting behind the hold of a change, two ``core`` cycles
     - 22.2 ns
   * - two-flop synchronizer into ``tx`` and a latch stage, three ``tx`` cycles
     - 20.0 ns
   * - wait for the next frame start
     - 80.0 ns
   * - output register and ODDRX1F, two ``tx`` cycles
     - 13.3 ns
   * - pad and board trace (assumed)
     - 2.0 ns
   * - total, occupancy terms
     - 148.6 ns
   * - total, window term
     - 293.0 ns

The testbench measures this latency at the pins for every rising XOFF edge
and fails above 500 ns. The synchronizer holds each change of the pause
vector for at least three ``tx`` cycles. A set XOFF bit is then kept in ``tx``
until a frame has carried it, so even a set that lasts one ``core`` cycle
reaches the fabric. A clear needs no such care. It can wait one frame
more behind a kept set, and the worst clear is still well inside 500 ns.

Headroom sizing
~~~~~~~~~~~~~~~

Cells keep arriving after the deciding edge for the pause latency and the
fabric round trip, at up to 15 cells/us when every plane carries one class.
Some cells are also already inside our receive path, between the pins and
their decision. We bound those, ``C_rx``, from the time a plane's cell spends
on the ``core`` side. The ``core`` side gathers a cell in 11 cycles, the
boundary register adds one, the decision follows within four more cycles of
its presentation, and the take reaches the FIFO a cycle later, so a cell
leaves the ``core`` side 17 cycles after its gather starts. A plane delivers
one every 24, so without holds each plane holds at most two cells: one frame
being received and checked, and one complete cell on the ``core`` side. A
plane waits for a target only while every bank with free pointers is held by
another plane, and such a wait ends within 13 cycles while any free pointer
exists.

An admission hold stops decisions for eight cycles. A cell presented just
before two holds two cycles apart waits 23 cycles (see Order of decisions) and
leaves the ``core`` side 36 cycles after its gather starts, 12 cycles behind
the plane. Further holds then come at least nine deciding cycles apart, so a
cell meets at most one and waits at most 13 cycles, two cycles more than the
plane's spacing allows. Rise-check holds can follow each other only while
pending rises are left, at most 17 plus one for each write, and writes come at
least 72 cycles apart. Holds then start at least 17 cycles apart, so such a
train lasts at most 17 / (1/17 - 1/72), about 380 cycles or 16 cells of one
plane. The lag stays below 12 + 2 x 16 = 44 cycles, less than
two cell times, so a plane holds at most a third cell while a train of holds
lasts. Without holds the lag falls by seven cycles a cell.

    ``C_rx = 2 cells x 4 planes = 8`` without holds, ``3 x 4 = 12`` in a train of holds

The top-level testbench asserts, on every plane, that at most three cells
have started at the pins and are not yet decided.

    ``H >= 15 cells/us x (0.5 us + 1.5 us) + 8 = 38 cells``

    ``H >= 15 cells/us x (0.5 us + 1.5 us) + 12 = 42 cells`` with a train of holds

A fairness cap adds no term: a lossless arrival over its cap takes headroom
and sets XOFF in its own decision, the same as an arrival that finds the
class full, so the cells that follow the deciding edge are the same count
whichever source sent them, and those under their caps go to the reserve or
the pool. The default is 40 cells. It covers traffic without register writes, and a
train of holds needs two cells more, which the default does not give (listed
as a known issue). The headroom high-water mark of every lossless class is
checked against 38 in the testbench.

Reorder
-------

The reorder engine keeps a context for every source and class. A context
holds the next expected sequence number, a 128-entry window, a frontier and
an epoch tag for each plane, a gap timer and a few state bits. A cell is
released to its class queue when it is the next in sequence.

Window position
~~~~~~~~~~~~~~~

For an event with sequence number *s*, ``d = (s - expected) mod 2^16``.

.. list-table::
   :header-rows: 1

   * - ``d``
     - Meaning
     - Action
   * - 0 .. 127, entry empty
     - in window
     - stored at window entry ``s mod 128``
   * - 0 .. 127, entry full
     - duplicate
     - discarded and counted
   * - 128 .. 32767
     - beyond the window
     - discarded and counted as a window overrun
   * - 32768 .. 65535
     - late
     - discarded and counted

A stored cell writes its pointer into the window pointer RAM and sets its bit
in the window bitmap of its context. A dropped arrival (see
`Admission`_) is an event too and is stored as a hole, with bank code 7, so the
context never waits for it. A discarded cell goes to the discard queue. A
discarded hole has no effect. A late or beyond-window discard in a lossless
class loses a cell, so it is also counted as a lossless loss and raises the
alarm interrupt. A duplicate loses nothing, since its number was already
delivered or is held.

Frontiers and epochs
~~~~~~~~~~~~~~~~~~~~

Each plane delivers the cells of one source and class in order. The frontier
of plane *p* is the highest sequence number seen from *p*, kept as the offset
``f[p] = highest - expected``, from -1 to 127. Whenever ``expected`` advances,
every offset falls by the same amount and is clamped at -1. An idle plane can
therefore never read as ahead after the numbers wrap (review finding R4).
Only an event inside the window updates a frontier, and every event has a
good CRC, since a frame with a bad CRC never reaches ``core``.

Each plane has an epoch, a 2-bit count of its down events. A context stores
the epoch with each frontier. A frontier whose epoch differs from the plane's
current one reads as not passed until the plane's next event for the context
overwrites it.

Plane *p* has passed the expected number when it is excluded (see below) or
when its epoch is current and ``f[p] >= 0``. A duplicate still updates the
frontier of its plane. A discarded hole has no effect at all.

Advancing
~~~~~~~~~

The expected entry is resolved in one of four ways.

#. It holds a cell. The cell is released to its class queue.
#. It holds a hole. The hole is skipped.
#. It is empty and every plane has passed it. It will never come, because
   each plane delivers in order, so it is skipped at once.
#. It is empty and the gap timer has expired. The whole gap up to the next
   held entry is skipped.

Each step advances ``expected`` by one and clears the entry. Rule 3 needs a
held entry further on in the window, so a context whose planes are all
excluded does not run ahead of its traffic. After rule 4 fires, the context
keeps skipping empty entries, one step per event, until it reaches a held
entry.

The gap timer runs while the expected entry is empty and some later entry is
held. It restarts when that condition becomes true and at every advance that
leaves it true. Time is kept in ticks of 1 us (90 ``core`` cycles) by an 8-bit
counter ``now`` that starts at 0 after a ``core`` reset. The context keeps an
8-bit start stamp, which is the value ``now`` had 11 cycles before the cycle in
which the starting event is in R4 (255 during the first 11 cycles after a
reset). The timer expires when ``now - start > gap_timeout`` (modulo 256),
tested in R4 of a later event of the context.

The 11 cycles are the longest time from an arrival's admission to its R4:
one cycle to issue, a wait of at most six cycles (see `Pipeline`_) and four
stages. A pending or scan event counts as admitted in the cycle before its
issue. The stamp therefore lies at or before the admission of the event that
starts the timer and of every arrival that reaches R4 after it, whatever
their issue waits. An event is in R4 at least five cycles after its
admission, so every event of the context admitted ``gap_timeout`` + 1 us or
more after the starting event finds the timer expired. No skip is made in R4
sooner than ``gap_timeout`` - 56 ns after the starting event's admission.

The gap timeout must exceed the largest plane skew. The missing number is
admitted at most ``t_skew`` after the arrival that opened the gap and is in R4
11 cycles later at most, 1.12 us in all, while a skip comes at least 1.94 us
after that arrival at the smallest setting of 2 us. The gap timeout is also
limited so that a full-rate context cannot run out of window while it waits,
counting the extra tick. The issue wait needs no term of its own, because the
stamp already lies before the arrival that opened the gap:

    ``15 cells/us x (t_skew + t_gap + 1 us) + 38 <= 128``, so ``t_gap <= 4 us``.

The register takes 2 to 4 us and is clamped to that range. The default is
4 us.

Every event runs the timers of its context, whatever its source, and makes at
most one step. An arrival, a pending event and a scan event differ only in
whether they carry a cell. Inside one event the cell is classified and
stored first and its frontier updated, then the timers run, then the step is
made. A hole counts as a held entry for the gap timer and for rule 3. A scan
event of a context whose pending bit is set makes a step like any other. A busy context is therefore timed by its own
arrivals and does not wait for the scanner.

Plane down
~~~~~~~~~~

A plane is up while its receiver is locked, its heartbeat toggles, its PLL is
locked (PLL planes only) and its reset handshake is idle. ``core`` samples the
heartbeat, which toggles every 8 ``rx`` cycles, and declares the plane down
after 32 ``core`` cycles without a toggle. Detection takes at most 0.5 us.

A silent heartbeat also resets the plane's receiver (see `Silence reset`_).
Without that reset a divider plane whose clock stops keeps its lock, reads as
up as soon as the clock returns, and loses the cells sprayed onto it while
its receiver rejects frames it can no longer align (top-level smoke run,
finding F2). With it, the plane reads as up again only after it has
retrained. When the clock of a divider plane returns, and when a PLL plane
locks again, the plane's clocks are restarted before the receiver trains
(see `Clock restart`_). The restart adds 40 cycles in a divider plane, and
a second PLL lock time and three steps of 8 cycles in a PLL plane. It only
keeps a plane down for longer, so the detection times and the cap below are
unchanged.

A down event increments the plane's epoch in the cycle after the plane is
first seen down, and starts its plane-down timer. The timer counts ``core``
cycles, and when it reaches ``plane_down_timeout`` times 90 the plane is
excluded from the frontier test. Every plane counts as up after a ``core``
reset. An event carries the epoch of its plane from the cycle it was
admitted. While it is down and not yet excluded, contexts wait for it as
usual. A plane that comes up again is included from the next cycle. Its stale frontiers
read as not passed until its next cell for each context, so it rejoins
without a ``core`` reset.

Sequence numbers keep advancing at up to 15 per microsecond while the plane
is down, not at the 11.25 cells/us that the live planes carry, so the cap is

        ``15 x (t_skew + t_detect + t_down) + 38 <= 128``

with ``t_detect = 1.2 us``, the loss of lock after four bad frames (1.07 us)
and its crossing into ``core``. A stopped clock is seen sooner, within
0.5 us, through the heartbeat. The cap gives ``t_down <= 3.8 us``, so the
register takes 1 to 3 us and is clamped to that range. The default is 3 us.

The silence reset leaves both detection times and this cap as they are. It
only keeps a plane down for longer, until it has retrained, and a plane that
is excluded no longer holds back any context. It takes cells out of the
receive path and adds none, so ``C_rx`` of the headroom sizing holds as well.

Window term
~~~~~~~~~~~

The window term of XOFF uses the distance from ``expected`` to the highest
sequence number seen on any plane, ``max(f[p])`` over all four planes, stale
and excluded frontiers included. It applies while learning too. A context meets the term
when that distance is 86 or more.

The threshold is sized as follows. One event can raise the highest number
seen by up to four, because the numbers sprayed onto down planes between
two cells of a live plane are missing, so the distance at the deciding edge
is at most 85 + 4 = 89. Once XOFF is sent, up to 38 more numbers can arrive, so
the highest reaches at most 127 past ``expected``. The message model found
that a threshold of 89, which assumed a rise of one per event, lets a cell
land one past the window when a plane is down. Counting held cells alone would let missing numbers of a
lost plane use the spare entries unnoticed.

Start-up and relearning
~~~~~~~~~~~~~~~~~~~~~~~

After a ``core`` reset every context is unlearned. Its first event sets
``expected`` to that sequence number and starts learning. While learning, an
event with a lower number that keeps the highest number seen within 127 of it
moves ``expected`` down to it, and every frontier at 0 or above moves up by
the same amount. A frontier at -1 stays at -1, because raising it would count
a silent plane as passed. No cell is released while learning, and the gap timer does not run.
Learning ends at the first event that finds ``now - first > gap_timeout``,
with the same comparison as the gap timer, and that event then advances as
usual. A gap that opened during learning is timed from there.

A context that receives only late or beyond-window events for more than one
gap timeout relearns by itself (second review, case 2). In a learned context
the first such event starts the stray timer, which has its own start stamp
apart from the gap timer, and any stored event stops it. A
late or beyond-window event that finds the stray timer expired is discarded
and starts the flush. The timer never fires on its own, so a context that
merely falls idle after one late cell is never flushed.

The flush releases the held cells in order, skipping every empty entry and
hole, one step per event through the pending queue. Events that arrive during
the flush are placed by the usual window rules. When the window is empty the
context becomes unlearned, and it keeps its last expected number as the flush
floor. Until it has learned again, an event 1 to 128 numbers behind the floor
is late, so a stale cell of the old stream cannot restart the context below
numbers already delivered. The floor holds through learning and is
cleared when learning ends. Any other event starts learning. The event that
starts a flush also makes its first step, so a flush of an empty window ends
in that event.
This recovers a source that jumped more than the window ahead, for example
after all planes were lost for tens of microseconds, and a source that
restarted its numbering, without disturbing any other context.

Pipeline
~~~~~~~~

Events enter the engine through a queue fed by the arrivals in the order in
which admission decided them. The arrival queue holds 64 events. One event is
issued per cycle, and the issue order is the arrival queue first, then the
pending queue, then the scanner. The issue rule is that the context issued
in one cycle is never issued in the next. A source whose head is that context
is passed over for the cycle and the next one in the order is taken. When all
three are passed over, no event is issued in that cycle.

* The pending queue holds contexts that have more than one step to make. An
  event makes at most one step. If another step is possible it sets the
  context's pending bit and queues it, once.
* The scanner visits contexts 0 to 255 in turn, one per free issue slot. A
  scan event makes at most one step and runs the timers. At the average
  load of 0.17 arrival events per cycle every context is visited about every
  3.4 us, and about every 4.3 us when pending steps take their share. The
  scanner moves on only when its context is issued.

A context is kept in two RAMs, its window bitmap in the bitmap RAM and the
rest of its record in the context RAM. They and the window pointer RAM are
read, modified and written in a pipeline of six stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Context RAM
     - Bitmap RAM
     - Window pointer RAM
   * - R0
     - read address
     -
     -
   * - R1
     - read data into the output register
     - read address
     -
   * - R2
     - tests on the read word, forwarding from R5 and two holding registers
     - read data into the output register
     -
   * - R3
     - tests on the record of the event two ahead, forwarded from R5
     - entry tests on the read word, forwarding from R5 and two holding
       registers
     -
   * - R4
     - decision
     - store and take decided
     - read address of the expected entry, store data registered
   * - R5
     - write back
     - store and take applied, write back
     - store written, read data for a release

An arrival decided in cycle *a* is issued at the earliest in cycle *a* + 1,
is decided in R4 in cycle *a* + 5, and its release, skip or discard appears
in R5 in cycle *a* + 6. The window term flag of the context is written at the
end of R5 and the class level registered with it, so XOFF sees the term from
cycle *a* + 7. A context queued as pending in R4 can be issued in the next
cycle, so one context makes at most one step every five cycles through the
pending queue. Every timer of a context is started and tested in R4. The
learning and stray timers are stamped with ``now`` as it is in that cycle,
the gap timer with ``now`` as it was 11 cycles before (see `Advancing`_).

The tests of an event are made in R2 and R3 and its decision in R4, so an
event issued directly behind another of its context could not see that
context's new record. The issue rule therefore keeps at least one cycle
between two events of one context. Four arrivals of one context presented
together in cycle *a* are decided in *a* to *a* + 3 and issued in *a* + 1,
*a* + 3, *a* + 5 and *a* + 7, with other events or empty slots between them,
while A, B, A in consecutive cycles needs no gap. A plane
presents at most one cell per 11 cycles, so any 11 cycles bring at most four
arrivals. They take at most eight issue slots, and the arrival queue cannot
fill.

An event in R2 tests a record read at the end of R0, so it forwards from the
events issued three, four and five cycles before it, newest first. These are
in R5 and the two holding registers behind it. The event issued two cycles
before is in R4 while the event is in R2, so its result is taken in R3 from
R5 and tested again there. The event issued one cycle before is never of the
same context. The window pointer RAM forwards only the event's own store to
its own release, because the store of any earlier event of the context is
written at the end of its R5, at least one edge before the release read. With
this forwarding every order of events, A, B, A included, behaves as if each
event were applied whole before the next (review finding R5). An event whose
context could not be forwarded would have to stall, and with the issue rule
and the forwarding above none does. The pipeline model checks this.

The bitmap RAM is read a cycle later than the context RAM, from the
registered context, and the entry tests are made in R3. That read sees the
write-back of the event issued five cycles before, so the bitmap forwards from
the events issued two, three and four cycles before, which are then in R5 and
the two holding registers, newest first. The entry two past ``expected`` is
tested with the expected number of the record that the event takes, so both
parts of a context always come from the same earlier event.

An arrival waits at most six cycles to be issued. The worst case is four
arrivals of one context in one cycle, the last issued in *a* + 7, and the
next arrivals of those planes come 11 cycles later at the earliest. With a
stamp taken in R4 the difference in issue wait between the event that
starts the gap timer and the one that finds it expired, up to six cycles
(67 ns, one number at full rate), would lengthen the gap beyond the bound in
`Advancing`_, which has no slack at 4 us. The gap timer's stamp is therefore
taken 11 cycles before R4, so neither the pipeline depth nor the issue wait
enters that bound. The learning and stray timers carry no bound of this kind
and keep stamps of their own R4 cycle.

A released cell is appended to its class queue in the cycle after R5 and can
depart from the cycle after that.

Class queues and departure
--------------------------

Class queues are linked lists in a next-pointer RAM, one per class, with
head, tail and length registers. The source of every queued cell is kept
beside its pointer, in the discard queue too, so that its departure lowers
the right source count (see `Fairness caps`_). A cell is eligible to depart from the cycle
after its append.

The departure slot takes at most one cell per cycle. The discard queue comes
first, since a discard frees memory and uses no line time. Otherwise a cell is
taken for the line when the line FIFO has a free slot and its writer is idle.
The writer moves one cell into the FIFO in nine cycles, so line departures
are at least nine cycles apart, against one every 12 cycles that the line
can carry.

A class is either strict or weighted. Strict classes go first, the highest
class number first. Weighted classes share what is left by deficit round
robin with a quantum ``Q[c]`` of 1 to 255 cells. The scheduler keeps a current
weighted class and its deficit. If the current class has cells and a deficit
above zero, it sends one and its deficit falls by one. Otherwise the next
weighted class with cells, in cyclic order, becomes current, gets a deficit
of ``Q[c] - 1`` and sends one. A class passed over with no cells has its
deficit cleared. After reset the current class is class 7 with a deficit of
0, so class 0 is served first. The state changes only when a weighted class
sends. The discard queue can depart while the line writer is busy.

The scheduler forms the class of a line departure in the cycle before the
departure can be registered, and registers it, so neither the departure slot
nor admission waits on the choice. The choice for cycle *t* is formed in
*t* - 1 from the classes that have an eligible cell in *t*, the scheduler
state and the strict flags as they stand in *t* - 1; the quantum of a newly
chosen class is read in *t*, when its deficit is set. The state changes only
in a cycle with a line departure, and the line gap then keeps the slot closed
for the next eight cycles, so a choice that can be taken was always formed
from the state of its own cycle. The strict flags are the one input read a
cycle early. A write of the strict flag of ``CLASS_CONFIG[c]`` that changes
the flags at the end of cycle *w* decides the line departures registered from
*w* + 2 on, one cycle later than the other class settings.

No departure is registered in the hold cycles of an admission hold (see
`Register writes`_). Discards keep entering the discard queue meanwhile. It
holds 32 entries, in distributed RAM, and only events that were queued before
the hold can produce discards while decisions stand still, so it cannot fill
while writes keep their spacing. The testbench asserts that it never
overflows. A hold costs the line at most one departure, since line departures
are at least nine cycles apart.

A departing cell is read one word per cycle from its bank, checked and
corrected, and written into the line FIFO. Its pointer is freed in the
departure cycle, and its class counters fall in that cycle too. A read started in the departure
cycle *d* reads column *k* in cycle *d* + 1 + *k*. Every bank's output
register is zero except while it carries a word of the cell being read, so
the read path ORs the six banks. A cell admitted in cycle *t* is released at
*t* + 6 at the earliest and departs at *t* + 8, so column *k* is written in
*t* + 3 + *k* before it is read in *d* + 1 + *k* >= *t* + 9 + *k*, even while the
last words of the cell are still being written. A pointer freed in *d* is
taken as a target from the end of *d* + 2, so the next write of column *k*
comes at *d* + 6 + *k*, after its read in *d* + 1 + *k*. The testbench asserts
both orders on every column. A read started in the cycle before a ``core``
reset asserts still reads column 0 in the first cycle of the reset, and its
word is never used. The reset cancels the columns not yet read, and no bank
read is issued in any later cycle of the reset.

The line FIFO has eight slots of one cell, in one EBR pair. Refilling a slot takes about two frame times,
so eight keep the line busy with one slot on the line and room to spare. A
slot is released on the ``tx`` edge that loads the CRC word of its frame into
the framer's output register. A ``tx`` reset stops the line at a word
boundary: the words loaded before the first edge that sees the reset leave
whole with the forwarded clock, and the clock stops after them. A frame whose
CRC was loaded before the reset therefore leaves whole with its slot
released, and any other frame is cut and sent again whole after the reset.
The frame
count of the line frame counts idle and cell frames alike and restarts at 0
after a ``tx`` reset. ``line_up`` is high while the framer is out of reset and
the FIFO handshake is idle.

Receive path and crossing FIFOs
-------------------------------

Each plane receiver trains its lane delays, aligns bits and words, deskews
the lanes, finds the frames, checks the CRC and encodes the cell into nine
SECDED words. It writes the words into its crossing FIFO, one EBR pair of
32 slots of 16 words. The write pointer counts whole cells and advances only
after the ninth word of a cell with a good CRC, so ``core`` never sees part of
a cell. Both pointers cross as Gray codes through two-flop synchronizers.

In ``core`` the nine words of a cell are gathered into an assembly register,
one per plane, and the complete cell is presented to admission. When a
plane's FIFO is full the receiver drops the next cell and counts it. Stored
word *k* of a cell sits in bits ``[72k+71:72k]`` of the assembly register, so
the header word is ``[71:0]``. Gathering takes 11 cycles per cell back to back,
against 24 cycles between cells of one plane.

Training and lock
~~~~~~~~~~~~~~~~~

Training runs on idle frames, which the pause contract guarantees.

* All four lanes of a plane sweep their DELAYF taps from 0 to 127 together.
  A tap passes when two windows of 160 ``rx`` cycles give the same count of
  cycles that are not a steady ``0101`` or ``1010``, and that count is at
  most 24. Each lane settles on the centre of its longest passing run.
* Bit alignment is a rotation of the lane nibble by 0 to 3 bits in logic.
  ALIGNWD is held at 0, which avoids depending on its shift size and
  latency.
* Each lane looks for sync, control and idle nibbles (``1100``, ``00xx``,
  ``0101``) at the same frame phase in four frames running. The lanes are
  then deskewed by up to three words against the latest one, and the framer
  looks for ``16'hCCCC``.
* An eye under 26 taps, a failed alignment and every loss of lock restart
  the whole training, which takes about 290 us. The jitter and drift that
  remain after training take up to 505 ps of the window (link budget note,
  fabric receive), which is 26 taps at the smallest assumed tap of 20 ps.

Only a locked receiver counts errors and accepts cells. A frame with a bad
sync word counts as a sync error, otherwise a bad CRC as a CRC error,
otherwise a plane number that differs from the receiver's own as a plane
error. Frames of a reserved type are dropped without a count.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously. The sources are the board reset, the domain's PLL lock where
it has one, a soft reset bit per domain in the reset register, and for a
receive plane the silence reset from ``core``. The soft
reset of ``core`` clears the datapath and leaves the register block and the
QSPI port running.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - ``rx`` *n*
     - The plane loses lock and retrains. ``core`` sees the plane down. On the
       reset request ``core`` waits three cycles for the write pointer to
       settle, finishes the cell it is reading from that plane's FIFO, waits
       for admission to take it and for its nine words to leave on the write
       bus, discards every other complete cell in the
       FIFO and counts them, clears the assembly register and its word count,
       resets its read pointer, and only then acknowledges. The receiver drops and counts cells until it
       sees the acknowledge (second review, case 5).
   * - ``core``
     - Occupancy counters, source counts, contexts, queues and free lists
       return to their reset state, and every plane FIFO and the line FIFO go through the
       handshake. The receivers flush their write pointers, and cells then in
       the plane FIFOs are lost without a count. The line side finishes the
       frames it has started and drops the cells it has not. The planes keep
       their lock, and the pause outputs stop while ``core`` is in reset. The
       register block keeps every register, statistics counter, high-water
       mark and interrupt bit, and admission keeps its effective and pending
       ``G``, ``H`` and ``P`` and the class settings it applies (pool
       factors, lossless flags, ``hyst`` and caps); its class state starts
       from them with empty counters, and a hold that was requested or under
       way is dropped with its write. Cells in memory are lost. Every context
       relearns its starting number.
   * - ``tx``
     - The line sends nothing and the pause outputs stop, which the fabric
       takes as XOFF on every lossless class (see `Pause contract`_). ``core``
       holds every cell while the line FIFO refuses writes, so no cell is lost
       in ``core`` (second review, case 3). A departure decided on the last
       ready flag before the reset request reaches ``core`` is still taken into
       the line FIFO, because the FIFO judges a start by its flag of the cycle
       before, and the cell is sent after the reset. The line FIFO keeps its cells, and a
       frame cut by the reset is sent again whole after it. Lossy classes may drop at their
       limits as usual.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has a three-flop synchronizer that asserts its reset at once and
releases it on the third edge of the domain clock after the source clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted while
   * - ``rx_rst[n]``
     - ``rx_sclk[n]``
     - ``rst_n`` low, or the plane PLL unlocked (planes 1 and 3), or soft reset ``rx`` *n*,
       or the silence reset ``rx_silence_reset[n]``
   * - ``core_rst``
     - ``core_clk``
     - ``rst_n`` low, or PLL_UR unlocked, or soft reset ``core``
   * - ``core_register_rst``
     - ``core_clk``
     - ``rst_n`` low, or PLL_UR unlocked
   * - ``tx_rst``
     - ``tx_sclk``
     - ``rst_n`` low, or PLL_LR unlocked, or soft reset ``tx``

The soft resets and the silence resets come from ``core`` registers and reach
the other domains only through these synchronizers. ``core_register_rst``
serves the register block and the QSPI port, which the ``core`` soft reset
leaves running. Inside ``core`` the core side of each plane FIFO and the plane
monitor take ``core_rst``, and the clock restarters, each plane's error
count and the status path of each plane FIFO take ``core_register_rst``,
through one register of their own placed beside them, because the reset nets
would otherwise cross the die within a cycle. They enter and leave reset one
cycle after the rest of the domain. No cell is presented and no take reaches
a FIFO in that cycle, since admission's take register is itself in reset.
The monitor's plane status and the error counts only lag the rest of their
reset by that cycle. While a divider plane's forwarded clock is stopped its reset
can assert but not release, because the release needs its own SCLK.

The edge clock STOP inputs and the divider and plane PLL resets are ports of
the I/O wrappers driven from ``core`` (``rx_eclk_stop``, ``rx_clock_reset``,
``tx_eclk_stop``, ``tx_divider_reset``). ``rx_clock_reset`` resets CLKDIVF in
planes 0 and 2 and the PLL in planes 1 and 3. The receive side drives them
as described in `Clock restart`_. The line PLL runs from the board
oscillator and never loses its reference, so ``tx_eclk_stop`` and
``tx_divider_reset`` are held low.

Silence reset
~~~~~~~~~~~~~

``core`` resets the receiver of every plane whose heartbeat falls silent. A
divider plane needs this because nothing else resets its receiver when its
clock stops. We apply it to all four planes, since in a PLL plane it only
repeats the reset that the lost PLL lock already gives.

The plane monitor counts ``core`` cycles without a heartbeat toggle, and
after 32 of them it sees the plane down (see `Plane down`_). One cycle later
it raises ``rx_silence_reset[n]`` for 16 ``core`` cycles. The request comes from
a register, so it cannot glitch into the asynchronous assertion of the
synchronizer. The synchronizer puts the receiver and the write side of its
crossing FIFO into reset at once, with or without a clock, and releases them
on the third SCLK edge after the request falls. While the clock is stopped the
reset therefore stays asserted until the clock returns, however short the
request.

* The monitor makes one request per silence and rearms when it sees the next
  heartbeat toggle. The heartbeat is held while the receiver is in reset, so
  a request held until the heartbeat returned would keep the plane in reset
  for good. With its clock running the receiver leaves reset three SCLK
  cycles after the request ends and toggles within eight more, so a later
  silence gets a request of its own.
* A ``core`` reset clears the request and the count and arms every plane. It
  never resets a receiver by itself, and the planes keep their lock through
  it. A plane still silent 32 cycles after the ``core`` reset ends is reset
  then. A request cut short by a ``core`` reset has already put the receiver
  into reset.
* A soft reset of ``rx`` *n* held for more than 32 cycles silences the
  heartbeat too and gives one request, which changes nothing because the
  domain is in reset already. In a divider plane the receiver's first
  heartbeat after the soft reset then starts a clock restart, which holds it
  in reset for another 40 cycles.
* The silence reset is an ``rx`` *n* reset like any other and goes through
  the handshake of the crossing FIFO (second review, case 5). The write side
  raises its request with the asynchronous reset, so ``core`` runs its half
  while the clock is stopped. It finishes the cell it is reading, discards and
  counts any other complete cell, clears the assembly register and
  acknowledges. The write side completes the handshake when its clock
  returns. The request comes at least 32 cycles after the last heartbeat
  toggle and ``core`` reads a cell in 11, so unless the plane is waiting for
  a target every cell committed before the clock stopped has left the FIFO
  by then.
* The plane reads down from the moment the silence is seen. While the clock is
  stopped its lock flag keeps its last value, because the receiver clears it
  on its own clock, but the handshake keeps the plane down. The plane reads up
  again when the receiver has trained and locked on idle frames and the
  handshake is idle. Until then its pause transmitter sends no valid frames,
  so the fabric sprays nothing onto it and sends it the idle frames that
  training needs (see `Pause contract`_).
* The plane rejoins without a ``core`` reset. Its down event raised its epoch
  once, so its stale frontiers read as not passed until its next cell of
  each context. At full training length the rejoin takes about 290 us after
  the clock returns.

Clock restart
~~~~~~~~~~~~~

Each plane has a restart sequencer in ``core``. It runs on ``core_clk``,
which keeps running when a plane clock stops, and is reset only by
``core_register_rst``, so a ``core`` soft reset never restarts a plane
clock. It keeps the receiver in reset through ``rx_silence_reset[n]``, the
path of the silence reset, and holds the plane monitor's silence count at
zero while it does. Every step lasts one step time of 8 ``core`` cycles
(89 ns).

In a divider plane the restart brings CLKDIVF back in a known phase to the
edge clock. CLKDIVF is reset while ECLKSYNCB holds the edge clock stopped,
so the divider sees no edge near the release of its reset and starts from
its reset state on the first edge clock cycle after STOP falls. The
sequencer must see the forwarded clock running before it starts, and the
only sign of that in ``core`` is the heartbeat. After a silence, and after
``core_register_rst``, the receiver therefore leaves its reset once as a
probe. Its first heartbeat toggle starts the restart, which puts it back
into reset within about 10 ``core`` cycles, long before it could lock.
A soft reset of a divider plane's receiver that lasts longer than the
silence time stops its heartbeat too, so a restart follows it, and the
receiver leaves reset for good about 60 ``core`` cycles after the soft
reset bit clears.

.. list-table::
   :header-rows: 1

   * - ``core`` cycle
     - Divider plane (0 and 2)
   * - 0
     - The first heartbeat toggle after a silence or after
       ``core_register_rst`` is seen. The receiver is held, and
       ``rx_silence_reset[n]`` rises in the next cycle.
   * - 8
     - ECLKSYNCB STOP is asserted.
   * - 16
     - CLKDIVF RST is asserted.
   * - 24
     - CLKDIVF RST is released.
   * - 32
     - STOP is released. The edge clock runs and SCLK rises with its first
       rising edge.
   * - 40
     - The hold is released. The receiver leaves reset on the third SCLK
       edge after ``rx_silence_reset[n]`` falls.

The cycle counts are chosen as follows.

* The hold comes one step before STOP. The reset synchronizer asserts at
  once, but the receiver copies its reset into local registers, and the
  IDDRX2F reset follows the domain reset, so SCLK must run for a few cycles
  after the reset rises. One step gives 13 SCLK cycles.
* STOP is held for one step before RST and one step after it. ECLKSYNCB
  takes STOP at an edge of its input, and one step is 26 cycles of the
  300 MHz edge clock, so we rely on no particular latency of the gate.
* RST is one step wide. It is asserted and released with the edge clock
  stopped, so its timing against CLKDIVF's input never matters.
* The hold is released one step after STOP, so the divider has run for 13
  SCLK cycles before the reset synchronizer starts its release.

The PLL of a PLL plane runs on without its reference and drops LOCK. Its
first lock after that is taken as the sign that the forwarded clock is
back, and the PLL is then reset with its reference running. The plane has no
divider to restart, so its STOP stays low. ECLK comes back with the pin and
SCLK with the PLL, whose output divider may then stand one ECLK period away
from where it stood before. That moves the word boundary by two bits, which
the training that follows every loss of lock takes up.

.. list-table::
   :header-rows: 1

   * - Event
     - PLL plane (1 and 3)
   * - ``core_register_rst``, or LOCK lost
     - The receiver is held. LOCK holds it in reset as well.
   * - LOCK high for a whole step
     - The PLL RST is asserted for one step.
   * - RST released
     - The sequencer waits until LOCK has been high for a whole step.
   * - LOCK high for a whole step
     - The hold is released, and the receiver leaves reset on the third SCLK
       edge after.

LOCK is sampled through two flops. A PLL that never locks again keeps its
plane held and reads as down, as it would without the restart. We rely on
these primitive properties only: STOP stops the ECLKSYNCB output without a
runt pulse, CLKDIVF RST holds the divider in its reset state, and PLL RST
drops LOCK within one step. The simulation models of ECLKSYNCB, CLKDIVF and
EHXPLLL behave this way (STOP is taken at a falling edge of the input, both
resets act at once), and the receive bench checks the order and cycle counts
of both sequences at the primitive ports.

Port rules
~~~~~~~~~~

A port never accepts a transfer while the logic behind it is in reset. Each
crossing FIFO holds the side that is not in reset through a request and
acknowledge handshake (review finding R6). A transfer in the first cycle
after a reset ends is accepted normally. For a crossing FIFO the reset ends
when its handshake completes, so after a ``core`` reset the first cell can
reach admission only after the handshake, about a hundred cycles later.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data
     - Method
     - Bound
   * - ``rx`` *n*
     - ``core``
     - 72-bit cell words
     - EBR FIFO in cell slots, Gray cell pointers, two-flop synchronizers,
       reset handshake
     - 6.66 ns
   * - ``rx`` *n*
     - ``core``
     - lock, heartbeat, error counts
     - two-flop level and toggle synchronizers, error totals by toggle
       handshake, cleared by a level handshake
     - 6.66 ns, snapshot 11.11 ns
   * - ``core``
     - ``tx``
     - cells
     - EBR FIFO in cell slots, Gray cell pointers, reset handshake, slot
       flags read after the write pointer has crossed
     - 6.66 ns
   * - ``core``
     - ``tx``
     - pause vector
     - per-class two-flop synchronizer, each change held three ``tx`` cycles,
       a set kept until a frame has carried it
     - 6.66 ns
   * - ``core``
     - ``tx``
     - plane up, one bit per plane, forced low while ``core`` is in reset
     - two-flop level synchronizer, enables the valid pause frames
     - 6.66 ns
   * - ``tx``
     - ``core``
     - line up
     - two-flop level synchronizer
     - 11.11 ns
   * - ``core``
     - ``rx`` *n*, ``tx``
     - soft reset, silence reset, reset acknowledge
     - reset synchronizer, two-flop level synchronizer
     - 51.1 ns, acknowledge 6.66 ns
   * - ``core``
     - ECLKSYNCB, CLKDIVF of planes 0 and 2
     - edge clock stop, divider reset
     - levels from the restart sequencer, each held for one step of 8
       ``core`` cycles
     - 11.11 ns
   * - QSPI pins
     - ``core``
     - SCK, CS_N, IO0 to IO3
     - SCK up to 10 MHz sampled at 90 MHz through two flops
     - 3.00 ns

The bound is the longest routed delay, clock-to-output included, that a
crossing path may have. ``constraints/crossings.tsv`` lists every crossing
endpoint pattern with its bound, and ``make crossings`` checks the routed
delays of a run against it. We derive the bounds as follows, with a
150 MHz period of 6.66 ns and a 90 MHz period of 11.11 ns (both rounded
down).

* A Gray pointer bit must arrive within one period of the faster of its two
  clocks. Two successive changes of the pointer are then never in flight at
  once, so every sample differs by at most one code from a value the pointer
  has held. Every pointer here crosses between a 150 MHz clock and ``core``,
  so the bound is 6.66 ns. The request and acknowledge flags share the
  pointer's synchronizer bank and take the same bound.
* A level or toggle through a two-flop synchronizer must arrive within one
  destination period, so that it is seen no later than one edge after the
  synchronizer's own latency. The pause levels and plane up go to ``tx``
  (6.66 ns), line up to ``core`` (11.11 ns).
* The status snapshot is loaded on the ``rx`` edge that toggles its request,
  and ``core`` copies it no earlier than two ``core`` edges after the toggle
  reaches the first flop. We bound it at one ``core`` period, 11.11 ns, half
  of what the handshake allows.
* The uncorrectable flag of a line FIFO slot is written on the ``core``
  edge that advances the write pointer. The framer reads it no earlier than
  two ``tx`` edges after the new pointer reaches the first flop. We bound it
  at one ``tx`` period, 6.66 ns, half of what the pointer latency allows.
* A reset request reaches a reset synchronizer as a level. The synchronizer
  asserts at once and releases on the third edge of its own clock after the
  level falls at its input, so the route delay moves assertion and release
  alike and shortens neither. The design relies on the delay twice, both
  times in the clock restart of a divider plane. First, the hold raises
  ``rx_silence_reset[n]`` one ``core`` cycle after it is set and STOP
  follows seven cycles later, and the receiver needs its SCLK for up to four
  cycles after its reset rises (one to align, one to copy the reset into its
  local registers, one for them to act, and one for the IDDRX2F reset, whose
  timing no source at hand gives). With the STOP route taken as zero the
  request must arrive within 7 x 11.111 - 4 x 6.667 = 51.11 ns, which we
  round down to 51.1 ns. Second, after
  the hold ends the first heartbeat toggle must reach ``core`` inside the
  32-cycle silence window, which leaves more than 200 ns for the request.
  Nothing in the design counts cycles after any other source. The silence
  reset is held for 16 ``core`` cycles and a soft reset bit until the host
  writes the register again (at least 14 SCK cycles, 1.4 us), and the board
  reset and the PLL locks are not timed against anything. nextpnr gives a
  synchronizer input one arrival per source without naming the source, so
  every input of every reset synchronizer is held to 51.1 ns.
* The QSPI inputs take the 3.0 ns that the QSPI timing budget of the
  interface note allows for the input buffer and the route to the first
  flop. The QSPI data and enable outputs take the budget's 7.0 ns for the
  route and the output buffer. The routed delay covers the route to the I/O
  cell only, so the buffer itself is not checked.
* The status outputs (``alarm``, ``irq_n``, ``plane_up``, ``line_up``) have
  no board requirement. They are held to one period of their own clock.

The EBR arrays of the crossing FIFOs are written on one clock and read on the
other. nextpnr does not time a path through the array, so the array has no
bound of its own. The Gray pointers and slot flags above protect it.

Memory errors
-------------

Every word of a departing cell is checked. A single-bit error is corrected
and counted per bank. An uncorrectable error in any word is counted per bank,
the cell is sent with the line frame type ``8'h02`` so the packet processor
can drop its packet, and the ECC interrupt is raised. The addresses of the
last corrected and the last uncorrectable word are kept for the host.

Reference model
---------------

The reference model in ``model/`` is a cycle-based description of ``core``. It
is driven by a trace of the ``core`` boundary, one record per cycle: the cells
presented by the four assembly registers, whether the line FIFO can take a
cell, plane status, and register writes. It gives, per cycle, the admission
decision and region of every arrival, the targets, the XOFF vector, the
releases, the departures and the counters. The testbench records the trace
and compares the RTL with the model cycle by cycle.
