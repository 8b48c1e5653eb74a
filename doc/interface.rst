Ports and registers
===================

The device has three kinds of port. The fabric and line links are LVDS on
the left and right edges and carry the formats of the specification. The
host port is a quad SPI slave on the bottom edge, through which a host
controller reads and writes 32-bit registers. A few 3.3 V status outputs
sit beside it. This note gives what is seen at each of them, and at the
registers, closely enough to verify the device from its pins.

All registers are in the ``core`` domain. The QSPI pins are sampled by the
90 MHz ``core`` clock, so the host port needs no clock of its own.

Top-level ports
---------------

Balls are those of the pin note and ``constraints/fic_top.lpf``. An LVDS
port names the true pin of its pair, and the complement ball is taken with
it. Plane *p* lane *l* of ``fab_rx_data`` is bit ``4p + l``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - I/O standard
     - Bank
     - Balls (bit 0 first)
     - Domain
     - Function
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS25
     - 3
     - W25
     - own
     - board oscillator, 100 MHz (assumed), feeds PLL_LR and PLL_UR
   * - ``fab_rx_clk[3:0]``
     - in
     - 4
     - LVDS, 100 ohm on-die termination
     - 7, 7, 6, 6
     - N6, C2, H2, W2
     - ``rx0`` .. ``rx3``
     - forwarded clock of each plane, 300 MHz
   * - ``fab_rx_data[15:0]``
     - in
     - 16
     - LVDS, 100 ohm on-die termination
     - 7 (bits 0-7), 6 (bits 8-15)
     - K5, M6, J6, H4, C4, D4, B1, D2, K2, K3, L2, K1, V3, V1, U1, P2
     - ``rx`` of the plane
     - fabric lanes, 600 Mb/s DDR
   * - ``fab_pause[3:0]``
     - out
     - 4
     - LVDS
     - 2
     - C25, D25, F22, K22
     - ``tx``
     - pause frames, 300 Mb/s
   * - ``fab_pause_clk[3:0]``
     - out
     - 4
     - LVDS
     - 2
     - D23, F25, J21, K23
     - ``tx``
     - pause clock, 150 MHz
   * - ``line_data[7:0]``
     - out
     - 8
     - LVDS
     - 3
     - L25, N26, P23, R23, W23, T24, P25, V26
     - ``tx``
     - line lanes, 600 Mb/s DDR
   * - ``line_clk``
     - out
     - 1
     - LVDS
     - 3
     - V23
     - ``tx``
     - line clock, 300 MHz
   * - ``qspi_cs_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - 4
     - AA22
     - asynchronous
     - host port select, active low
   * - ``qspi_sck``
     - in
     - 1
     - LVCMOS33
     - 4
     - AA23
     - asynchronous
     - host port clock, up to 10 MHz
   * - ``qspi_io[3:0]``
     - inout
     - 4
     - LVCMOS33
     - 4
     - AB24, AA24, AB25, AA25
     - asynchronous in, ``core`` out
     - host port data
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - 4
     - AE25
     - asynchronous
     - board reset, active low
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33
     - 4
     - AD25
     - ``core``
     - interrupt, active low, driven high and low
   * - ``plane_up[3:0]``
     - out
     - 4
     - LVCMOS33
     - 4
     - AF25, AE26, AD26, AC26
     - ``core``
     - plane *p* up, as ``PLANE_STATUS``
   * - ``line_up``
     - out
     - 1
     - LVCMOS33
     - 4
     - AB26
     - ``tx``
     - line transmitter running, as ``CLOCK_STATUS``
   * - ``alarm``
     - out
     - 1
     - LVCMOS33
     - 4
     - AA26
     - ``core``
     - lossless loss or uncorrectable memory error, see `Interrupts`_

The status outputs are registered in ``core`` and are levels. They carry no
timing relation to any other pin.

Host port
---------

The host port is a quad SPI slave in SPI mode 0. SCK idles low, the host
drives IO0 to IO3 and samples them on the rising edge of SCK, and every
field is sent most significant nibble first. There is no single-line mode.

Every pin passes through two flip-flops clocked by ``core`` at 90 MHz. A
rising edge of SCK is seen when the second flop of SCK changes from 0 to 1,
and IO0 to IO3 are taken from their own second flops in that cycle. They
were therefore sampled by the same ``core`` edge that first caught the SCK
edge.

Transactions
~~~~~~~~~~~~

A transaction starts when CS_N falls and ends when it rises. It carries one
command, so it either reads or writes, never both.

.. list-table::
   :header-rows: 1

   * - Phase
     - SCK cycles
     - Driven by
     - Content
   * - command
     - 2
     - host
     - ``8'h0B`` read, ``8'h02`` write
   * - address
     - 4
     - host
     - 16-bit word address of the first register
   * - dummy (read only)
     - 2
     - nobody
     - turnaround
   * - data
     - 8 per word
     - device (read), host (write)
     - 32-bit register value

Data words follow each other while CS_N stays low, and the address counts
up by one for each word, wrapping from ``16'hFFFF`` to ``16'h0000``. A burst
may cross unmapped addresses.

Reads
~~~~~

The device reads the first register when the last address nibble is
sampled, and each following register when the first nibble of the word
before it goes out. A read of a register therefore returns its value at one
``core`` cycle between the address and the data, up to eight SCK periods
before the host sees it. No register has a read side effect, because a
prefetched word is lost when the host ends the transaction early.

The device drives IO0 to IO3 only in the data phase of a read. Its output
enable and its first nibble change together, after the rising edge of the
second dummy cycle. Each later nibble changes after the rising edge on
which the host sampled the one before it. The host must release IO0 to IO3
before the rising edge of the second dummy cycle.

We change the outputs after the rising edge as seen in ``core``, not after
the falling edge. Launched from the falling edge, the data would need 45.3 ns
plus the host's setup time within the 50 ns low time of a 10 MHz SCK, and it
fails by 0.3 ns (see `Timing budget`_). Launched from the rising edge, it has
a whole SCK period. A mode 0 host sees only that the data is valid earlier
than usual, and it holds for at least 26 ns after the sampling edge.

Two dummy cycles give at least 200 ns from the last address edge to the
first data nibble, 17 ``core`` cycles when the SCK edges fall badly against
the ``core`` clock. The slave needs 3 ``core`` cycles to see the edge and the
register block 5 cycles to return the word, 89 ns in all. A read of
``SOURCE_USE`` waits for admission, which answers within 10 cycles of the
strobe that the block sends a cycle after the address, and the block gives
up and returns zero 12 cycles after the strobe, so such a word is ready at
most 16 cycles after the edge.

Writes
~~~~~~

The host sends one or more data words after the address. A word is written
when its eighth nibble is sampled, at most five ``core`` cycles after that
SCK edge at the pins, or seven for a counter.

Errors and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

* A transaction whose CS_N rises after the first SCK edge and before the end
  of the address, or a write whose CS_N rises inside a data word or before
  the first one, is short. The
  partial word is ignored, every complete word before it has been written,
  and ``ACCESS_ERROR`` bit 3 is set. A read cut anywhere after its address
  sets nothing.
* An unknown command sets ``ACCESS_ERROR`` bit 2, and the device ignores the
  rest of the transaction.
* A read of an unmapped address returns zero. ``ACCESS_ERROR`` bit 0 is set
  when the host samples the first nibble of that word, so a prefetch past the
  end of the map that the host never takes sets nothing.
* A write to an unmapped or read-only address is ignored and sets
  ``ACCESS_ERROR`` bit 1.
* A write of ``G``, ``H`` or ``P`` whose strobe reaches the admission unit
  while the ``core`` datapath reset (``core_rst``) holds it is refused. The
  field, its pending bit and ``CONFIG_STATUS`` keep their values, and
  ``ACCESS_ERROR`` bit 4 is set two ``core`` cycles after the strobe. The
  reset may come from ``SOFT_RESET`` bit 4 or from any other source that
  holds the datapath while the register block runs.
* While ``core`` is held in the board reset the port is deselected. CS_N
  passes through two flip-flops, so a transaction whose CS_N falls in the
  last ``core`` cycle of the reset or later is accepted, and one whose CS_N
  falls earlier is ignored until CS_N rises.

Timing parameters
~~~~~~~~~~~~~~~~~

All figures are at the device pins. ``T`` is the ``core`` period, 11.1 ns.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - SCK period
     - 100 ns
     -
     - 10 MHz
   * - SCK high, SCK low
     - 40 ns
     -
     - each level must be caught by one ``core`` edge
   * - CS_N fall to first SCK rise
     - 25 ns
     -
     - ``T`` plus pin skew
   * - last SCK fall to CS_N rise
     - 10 ns
     -
     -
   * - CS_N high between transactions
     - 100 ns
     -
     - covers the output disable time
   * - IO setup before SCK rise
     - 5 ns
     -
     - pin-to-flop skew of 1.5 ns (estimated) and margin
   * - IO hold after SCK rise
     - 20 ns
     -
     - ``T`` plus skew and margin. A mode 0 host changes IO on the falling edge
   * - IO valid after SCK rise (read data)
     - 26.1 ns
     - 45.3 ns
     - the previous nibble holds until the minimum
   * - IO enable after the second dummy SCK rise
     - 26.1 ns
     - 45.3 ns
     -
   * - IO disable after CS_N rise
     -
     - 45.3 ns
     -

Timing budget
~~~~~~~~~~~~~

The read data path sets the limits. It runs from an SCK rising edge at the
host to the new nibble at the host.

.. list-table::
   :header-rows: 1

   * - Step
     - Min
     - Max
   * - board trace, host to device (assumed)
     - 0.2 ns
     - 1.0 ns
   * - input buffer and route to the first flop (estimated)
     - 1.0 ns
     - 3.0 ns
   * - wait for the next ``core`` edge
     - 0
     - 11.1 ns
   * - second flop, edge detect, output register (two ``core`` cycles)
     - 22.2 ns
     - 22.2 ns
   * - route and LVCMOS33 output buffer (estimated)
     - 2.5 ns
     - 7.0 ns
   * - board trace, device to host (assumed)
     - 0.2 ns
     - 1.0 ns
   * - total, SCK rise to data change at the host
     - 26.1 ns
     - 45.3 ns

Against a host setup time of 5 ns and hold time of 2 ns (both assumed), the
setup slack at 10 MHz is 100 - 45.3 - 5 = 49.7 ns and the hold slack is
26.1 - 2 = 24.1 ns. The estimated buffer and route figures are to be replaced
by the routed figures of the full device.

The unit testbench puts 3 ns from the host to the device pins and 7 ns back,
and measures 32.2 ns to 43.3 ns from SCK rise to data change at the host.

The budgets of the LVDS links are in the link budget note (``doc/link_budgets.rst``).

Register map
------------

Registers are 32 bits wide and addressed by word. Unused bits read as zero
and are ignored on write. Every address not listed is unmapped.

.. list-table:: Access types
   :header-rows: 1

   * - Type
     - Meaning
   * - RO
     - read only
   * - RW
     - read and write
   * - W1C
     - set by hardware, a written one clears the bit
   * - CNT
     - counter, a write loads the written value and hardware adds to it
   * - HWM
     - high-water mark, a write loads the written value and hardware raises it
   * - ADM
     - held by the admission unit, a write requests a new value

.. list-table:: Map
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x46494331``
   * - ``0x0001``
     - ``VERSION``
     - RO
     - ``0x00010000``
   * - ``0x0002``
     - ``SCRATCH``
     - RW
     - 0
   * - ``0x0003``
     - ``SOFT_RESET``
     - RW
     - 0
   * - ``0x0008``
     - ``INT_STATUS``
     - W1C
     - 0
   * - ``0x0009``
     - ``INT_ENABLE``
     - RW
     - 0
   * - ``0x000A``
     - ``ACCESS_ERROR``
     - W1C
     - 0
   * - ``0x0010``
     - ``PLANE_STATUS``
     - RO
     - inputs
   * - ``0x0011``
     - ``CLOCK_STATUS``
     - RO
     - inputs
   * - ``0x0020`` + *c*
     - ``CLASS_CONFIG[c]``
     - RW
     - ``0x00010000`` for *c* < 4, ``0x00010100`` for *c* >= 4
   * - ``0x0028`` + *c*
     - ``G[c]``
     - ADM
     - 64
   * - ``0x0030`` + *c*
     - ``H[c]``
     - ADM
     - 0 for *c* < 4, 40 for *c* >= 4
   * - ``0x0038``
     - ``P``
     - ADM
     - 2400
   * - ``0x0039``
     - ``CONFIG_PENDING``
     - RO
     - 0
   * - ``0x003A``
     - ``CONFIG_STATUS``
     - W1C
     - 0
   * - ``0x003B``
     - ``HYSTERESIS``
     - RW
     - 8
   * - ``0x003C``
     - ``GAP_TIMEOUT``
     - RW
     - 4
   * - ``0x003D``
     - ``PLANE_DOWN_TIMEOUT``
     - RW
     - 3
   * - ``0x0100`` + *c*
     - ``CLASS_DROP[c]``
     - CNT
     - 0
   * - ``0x0108``
     - ``LOSSLESS_LOSS``
     - CNT
     - 0
   * - ``0x0110`` .. ``0x0116``
     - reorder counters
     - CNT
     - 0
   * - ``0x0120`` + 8 *p* + *k*, *k* < 5
     - ``PLANE_ERROR[p][k]``
     - CNT
     - 0
   * - ``0x0140`` + 2 *b*
     - ``ECC_CORRECTED[b]``
     - CNT
     - 0
   * - ``0x0141`` + 2 *b*
     - ``ECC_UNCORRECTABLE[b]``
     - CNT
     - 0
   * - ``0x014C``
     - ``ECC_LAST_CORRECTED``
     - RO, bit 31 W1C
     - 0
   * - ``0x014D``
     - ``ECC_LAST_UNCORRECTABLE``
     - RO, bit 31 W1C
     - 0
   * - ``0x0180`` + *s*
     - ``SOURCE_DROP[s]``
     - CNT
     - 0
   * - ``0x0200`` + *c*
     - ``HWM_TOTAL[c]``
     - HWM
     - 0
   * - ``0x0208`` + *c*
     - ``HWM_HEADROOM[c]``
     - HWM
     - 0
   * - ``0x0210`` + *c*
     - ``HWM_WINDOW[c]``
     - HWM
     - 0
   * - ``0x0400`` + 8 *s* + *c*
     - ``SOURCE_USE[s][c]``
     - RO
     - 0

Here *c* is a class 0 to 7, *p* a plane 0 to 3, *b* a memory bank 0 to 5 and
*s* a source 0 to 31.

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` holds the ASCII characters ``FIC1``. ``VERSION`` holds the major
version in ``[31:16]`` and the minor version in ``[15:0]``. ``SCRATCH`` has no
effect and serves to test the port. ``ACCESS_ERROR`` bits 0 to 4 flag the
host port errors listed in `Errors and special cases`_, and each raises
``INT_STATUS`` bit 5.

``SOFT_RESET`` holds one reset per domain. A bit holds its domain in reset
while it is one, so the host writes it to one and then to zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
   * - 0 .. 3
     - ``rx0`` .. ``rx3``
   * - 4
     - ``core`` datapath: admission, memory, reorder, scheduler and the
       ``core`` side of every crossing FIFO
   * - 5
     - ``tx``

The ``core`` datapath reset leaves the register block and the host port
running. Registers, counters, high-water marks and interrupt status keep
their values through it, and so do the effective and pending values of
``G``, ``H`` and ``P`` and the class settings that the admission unit
applies. The source counts of ``SOURCE_USE`` start from zero. The reset runs
the reset handshake of every plane FIFO, so every plane reads down until its
handshake ends, which sets its down and up bits in ``INT_STATUS``, and its
epoch starts again and reads 1. Only the board
reset (``rst_n``) and a loss of the ``core`` PLL lock reset the register
block and these values.

While the datapath is held, host accesses behave as follows:

* A write of ``G``, ``H`` or ``P`` is refused and sets ``ACCESS_ERROR``
  bit 4, and the host writes it again after the reset. A write taken before
  the reset is never lost (see `Requests that meet`_).
* A write of ``CLASS_CONFIG``, ``HYSTERESIS``, ``GAP_TIMEOUT`` or
  ``PLANE_DOWN_TIMEOUT`` is kept in the register block and reads back at
  once. The reorder engine and the scheduler use it from the end of the
  reset, and admission takes it at cycle 2 of its first hold after the
  reset, which the change requests.
* A read of ``SOURCE_USE`` returns zero, the count that the reset leaves.
* Reads of ``G``, ``H``, ``P`` and ``CONFIG_PENDING`` return the kept values.
* Every other register, counter, high-water mark and W1C bit lives in the
  register block and behaves as outside the reset.

Configuration
~~~~~~~~~~~~~

.. list-table:: ``CLASS_CONFIG[c]``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - ``[3:0]``
     - pool factor shift ``a[c]``, two's complement, clamped to -7 .. +3 on write
     - 0
   * - ``[8]``
     - lossless
     - 1 for classes 4 to 7
   * - ``[9]``
     - strict priority (0 is weighted); the scheduler reads it a cycle
       before the departure it decides, so a change decides departures one
       cycle later than the other fields
     - 0
   * - ``[14:12]``
     - fairness cap shift ``k[c]``: a source may hold fewer than
       ``2^-k[c]`` of the class's share, read only while bit 15 is set
     - 0
   * - ``[15]``
     - fairness cap on
     - 0
   * - ``[23:16]``
     - quantum ``Q[c]``, a write of 0 is stored as 1
     - 1

``G[c]``, ``H[c]`` and ``P`` live in the admission unit, which applies the
pending rule of the specification. A write to one of them passes the value
to that unit. A value above 4095 is passed as 4095, which the unit then
refuses. A read returns the effective value in ``[11:0]`` and the field's
pending bit in ``[31]``. ``CONFIG_PENDING`` holds every pending bit: ``G[c]`` in
bit *c*, ``H[c]`` in bit 8 + *c* and ``P`` in bit 16. ``CONFIG_STATUS`` bit 0 is
set when a write is refused.

The fairness cap of a class is the specification's rule: with the cap on, an
arrival of source *s* in class *c* passes while ``2^k[c] x u[s][c]`` is below
``G[c] + alpha[c] x max(P - pool, 0)``, with the free pool space and the class
settings of five to eight ``core`` cycles before the decision, as the
specification gives them. A lossy arrival over its cap is
dropped and counted in ``CLASS_DROP[c]`` and ``SOURCE_DROP[s]`` like any
other drop. A lossless arrival over its cap takes headroom and
pauses its class, and is dropped as a lossless loss only when the headroom
is full. The cap reserves no memory, and the cap fields apply at the next
admission hold like the pool factor.

``HYSTERESIS`` ``[7:0]`` is ``hyst`` in cells. ``GAP_TIMEOUT`` ``[2:0]`` is the gap
timeout in microseconds, clamped to 2 .. 4 on write. ``PLANE_DOWN_TIMEOUT``
``[2:0]`` is the plane-down timeout in microseconds, clamped to 1 .. 3 on
write. The comparison for a clamp uses the whole written word, so a read
always returns the value in force.

The reset values give ``sum(G) + P + sum(H) = 512 + 2400 + 160 = 3072``.

Status
~~~~~~

``PLANE_STATUS`` has one byte per plane, plane *p* in bits ``[8p+7:8p]``.

.. list-table::
   :header-rows: 1

   * - Bit of the byte
     - Meaning
   * - 0
     - receiver locked
   * - 1
     - plane up
   * - 2
     - excluded from the frontier test
   * - ``[5:4]``
     - epoch, the count of down events modulo 4

A plane whose heartbeat falls silent, for example because its forwarded
clock stops, reads as not up within 0.5 us, and ``core`` resets its receiver
as the specification's silence reset describes. While the clock stays
stopped in a divider plane, bit 0 keeps the value it had, because the
receiver clears its lock on its own clock. In a PLL plane the lost PLL lock
resets the receiver, which clears bit 0. Bit 1 is set again only once the receiver has retrained
after the clock returns, so the whole stop gives one plane-down and one
plane-up event in ``INT_STATUS`` and raises the epoch by one.

``CLOCK_STATUS`` bits 0 to 3 are the lock of the ``core`` PLL, the ``tx``
PLL, the plane 1 PLL and the plane 3 PLL, and bit 8 is line up. Bit 0 always
reads 1, because the register block is held in reset while the ``core`` PLL
is unlocked.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Counts
   * - ``CLASS_DROP[c]``
     - arrivals of class *c* dropped by admission
   * - ``LOSSLESS_LOSS``
     - drops in a lossless class, and late or beyond-window discards in a
       lossless class
   * - ``0x0110``
     - expected entries skipped because every plane had passed them
   * - ``0x0111``
     - entries skipped by the gap timer
   * - ``0x0112``
     - frontier skips that needed an excluded plane
   * - ``0x0113``
     - late cells
   * - ``0x0114``
     - duplicate cells
   * - ``0x0115``
     - cells beyond the window
   * - ``0x0116``
     - stray relearns
   * - ``PLANE_ERROR[p][0]`` .. ``[4]``
     - frames with a bad CRC, bad sync words, frames with a wrong plane
       number, cells dropped on a full crossing FIFO, cells dropped during a
       reset handshake
   * - ``ECC_CORRECTED[b]``
     - corrected 72-bit words read from bank *b*
   * - ``ECC_UNCORRECTABLE[b]``
     - uncorrectable 72-bit words read from bank *b*
   * - ``SOURCE_DROP[s]``
     - arrivals from source *s* dropped by admission, all classes

Every counter is 32 bits and saturates at ``0xFFFFFFFF``. A write loads the
written value, normally zero. Reading has no side effect.

``ECC_LAST_CORRECTED`` and ``ECC_LAST_UNCORRECTABLE`` hold in ``[15:0]`` the
address of the last such word, the cell pointer in ``[15:4]`` and the word
number 0 to 8 in ``[3:0]``. Bit 31 is set with each new address and cleared
by writing one.

Source use
~~~~~~~~~~

``SOURCE_USE[s][c]`` ``[11:0]`` is ``u[s][c]``, the cells of source *s*
that class *c* holds in the memory, in every region: in a reorder window,
in the class queue or in the discard queue. It counts whether or not the
class has a cap, and a ``core`` reset clears it. The value is that of one
cycle between the bus strobe and the return of the data; the order against
an admission or departure in those cycles is free. Admission answers a read
within 10 cycles, since it serves the planes' reads of new headers first.
A read that meets a ``core`` reset is dropped there, and
the register block then returns zero, 12 cycles after its strobe. Zero is the
count that the reset leaves, so such a read sets no error bit.

High-water marks
~~~~~~~~~~~~~~~~

``HWM_TOTAL[c]`` ``[11:0]`` is the highest ``g[c] + p[c] + h[c]`` seen,
``HWM_HEADROOM[c]`` ``[11:0]`` the highest ``h[c]`` and ``HWM_WINDOW[c]``
``[6:0]`` the highest distance from ``expected`` to the highest sequence
number seen, over the contexts of class *c*, as the reorder engine reports
it. The total is summed and the distance registered one cycle before they
are compared. A write loads the mark, and in the cycle of the write the mark
becomes the larger of the written value and the use seen then.

Interrupts
~~~~~~~~~~

``INT_STATUS`` bits are set by the events below and cleared by writing one.
``INT_ENABLE`` has the same layout. ``irq_n`` is low while any bit is set in
both, one ``core`` cycle after the status changes. ``alarm`` is high while
bit 0 or bit 1 of ``INT_STATUS`` is set, whatever ``INT_ENABLE`` holds.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - a drop in a lossless class
   * - 1
     - an uncorrectable memory word
   * - 2
     - a corrected memory word
   * - 3
     - a refused configuration write
   * - 4
     - a pending bit falling, that is a rise applied
   * - 5
     - any ``ACCESS_ERROR`` event
   * - 6
     - any PLL lock falling
   * - 7
     - line up falling
   * - 8 .. 11
     - plane *p* going down after it has been up
   * - 12 .. 15
     - plane *p* coming up, including the first time after reset
   * - 16
     - counts lost (see `Counter implementation`_)

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write of a counter and a hardware increment of it in the same cycle
     - the counter holds the written value plus the increment
   * - host read of a counter in the cycle it increments
     - the read returns the value before the increment, and the next read
       includes it
   * - read and write of one register in one transaction
     - cannot occur, a transaction has one command. A write reaches its
       register at most five ``core`` cycles after its last SCK edge, before
       any later transaction can sample it
   * - several arrivals in one cycle
     - admission decides one a cycle, picked in the cycle before as the
       first from the rotating pointer other than the plane then being
       decided, and the others are presented again, so arrivals presented
       together in cycle *a* are decided in cycles *a* + 1 to *a* + 4. Every
       drop is counted in the class counter, the lossless-loss counter and
       its source counter
   * - a write of ``G``, ``H`` or ``P`` and the pending rule
     - one strobe per write reaches the admission unit one cycle after the
       bus write, in the order written, and requests an admission hold. A
       fall is read back as the effective value from the end of hold cycle 2,
       a refusal sets ``CONFIG_STATUS`` then, and a rise sets its pending bit
       then. A pending rise clears its bit and shows its value from the end
       of cycle 5 of the hold in which it applies. A hold starts two cycles
       after its request, and a hold for a pending rise alone starts at the
       earliest ten cycles after the previous hold
   * - a write of ``G``, ``H`` or ``P`` and an arrival
     - an arrival decided in the strobe's cycle is decided with the old
       values. Arrivals picked for the eight hold cycles are not decided and
       are picked again, and those decided from the cycle after the hold are
       decided with the new values
   * - a write of ``G``, ``H`` or ``P`` and a departure
     - admission applies each departure in the cycle after the class queues
       make it. The departure made in the cycle after the strobe is applied in
       hold cycle 1, before the write. The queues make no departure in the
       eight hold cycles
   * - a write of ``G``, ``H`` or ``P`` and a read of the use counters
     - a read during the hold returns the counters frozen at the end of hold
       cycle 1, with the move of a fallen ``G`` included from the end of hold
       cycle 2 and that of a risen ``G`` from the end of hold cycle 5
   * - a write of ``CLASS_CONFIG[c]`` (pool factor, lossless or fairness cap) or ``HYSTERESIS``
     - the register reads back the new value at once, and the reorder engine
       counts lossless loss with the new flags at once. Admission and XOFF
       take the value at the end of cycle 2 of the next admission hold, which
       the change itself requests
   * - a write of the strict flag or quantum of ``CLASS_CONFIG[c]`` and a line
       departure
     - the quantum applies to a class newly taken by the round robin from the
       cycle after the write. The strict flags decide the departures
       registered from the second cycle after the write, because the
       scheduler forms its choice a cycle ahead. Neither write causes a hold
   * - an admission and a departure of one source and class applied in one
       cycle
     - ``u[s][c]`` keeps its value, and a read of ``SOURCE_USE[s][c]`` never
       shows the one without the other
   * - a fairness cap turned on or lowered while a source holds more than it
       allows
     - the source's arrivals fail the cap from the first decision after the
       hold that applies it, until its use falls below the cap. No cell
       already held is dropped
   * - two writes that reach admission within one hold
     - the second waits in a one-entry buffer and requests the next hold.
       Burst words are 72 ``core`` cycles apart at a 10 MHz SCK, so a third
       write cannot arrive while the buffer is full, and the specification's
       spacing of 72 cycles always holds
   * - a write of ``G``, ``H`` or ``P`` and the start or end of a ``core``
       reset
     - admission reports each strobe that it does not take, so the write is
       refused exactly when ``core_rst`` is asserted in the strobe's cycle, one
       cycle after the bus write, and taken otherwise. ``core_rst`` is released
       on the third ``core`` edge after bit 4 of the ``SOFT_RESET`` register
       clears. A taken write has applied, set its pending bit or been refused
       within 13 cycles of its bus write, before a write of ``SOFT_RESET``
       can follow it, and the reset keeps a pending value
   * - two soft-reset bits written together
     - both change in the same ``core`` cycle. Each domain synchronizes its own
       reset, so the order in which the domains leave reset is free, and the
       crossing handshakes accept any order
   * - a W1C bit set by hardware in the cycle the host clears it
     - the bit stays set (``INT_STATUS``, ``ACCESS_ERROR``, ``CONFIG_STATUS`` and
       bit 31 of the last-address registers)
   * - a high-water mark written in a cycle with higher use
     - the mark takes the use
   * - a status input changing in the cycle a read samples it
     - either value, the order is free

Counter implementation
----------------------

The counters share one block RAM, which the register block updates by
read-modify-write at one operation per cycle. Each event counter gathers its
increments in an 8-bit accumulator, and a scanner visits the 48 event
counters in turn and adds their accumulators into the RAM. A host read or
write of a counter takes the next operation slot ahead of everything else,
and the counter's accumulator is taken in the same cycle as the value, so a
read is exact and a write keeps the increments of its own cycle. The cycle
that counts for the cases above is two ``core`` cycles after the bus strobe.

Source drops come one per plane and cycle. Each plane parks its drop in a
holding register, and the holding registers take the slots left by the host,
plane 0 first. A plane drops at most one cell in nine cycles and waits at
most four, so a holding register is always free in time. A drop still
waiting is not yet in a read of its source counter, and a write of a source
counter can take effect before a drop presented up to four cycles earlier,
which is then added to the written value.

The scanner has every slot that the host and the holding registers leave.
The holding registers take at most four slots in nine cycles and the host one
in 72, so the scanner has more than half the slots and visits every counter
within 89 cycles. The largest increase in that time, plus three pipeline
cycles, is below the 255 that an accumulator holds:

* class drops and lossless loss, four per nine cycles: 44,
* reorder counters, one per cycle: 92,
* ECC counters, nine words per departure and departures nine cycles apart:
  101,
* plane errors, one frame in 24 cycles per plane, delivered in batches of
  up to 15: 19.

If an accumulator would still pass 255, or a plane drops again while its
holding register is full, the excess is lost and ``INT_STATUS`` bit 16 is set.

A RAM entry not written since the register block was reset reads as zero,
so the counters need no clearing pass and read zero in the first cycle
after reset.

Plane error counts
~~~~~~~~~~~~~~~~~~

Each receiver keeps 16-bit counts of its errors. A count steps by one, wraps
from 65,535 to 1 and falls to zero only at an ``rx`` reset. The ``rx`` side
of the plane's crossing FIFO totals the steps of each count modulo 2^16, and
the totals are reset by nothing but the clear below, so an ``rx`` reset
neither loses nor repeats an error, even while a copy is in flight or the
plane's clock is stopped. The FIFO copies the totals into ``core`` by its
toggle handshake, and ``plane_counts`` adds to each counter the difference
from the copy it took before. A ``core`` reset leaves this path running, and
a ``PLANE_ERROR`` counter passes 65,535 and saturates like any other.
``plane_counts`` has these ports.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1 each
     - ``core`` clock and the register reset, synchronous
   * - ``status``
     - in
     - 5 x 16
     - totals of kind *k* in ``[16k+15:16k]``, modulo 2^16, in the order of
       ``PLANE_ERROR[p][k]``
   * - ``discard``
     - in
     - 1
     - a cell discarded by the FIFO's ``rx`` reset handshake, counted in kind 4
   * - ``increment``
     - out
     - 5 x 4
     - added to ``PLANE_ERROR[p][k]``, kind *k* in ``[4k+3:4k]``

``status`` and ``discard`` sampled at one edge give ``increment`` in the
following cycle. A kind takes the difference from the totals it last took,
at most 15 a cycle (14 for kind 4, which leaves room for a discard) and the
rest in the cycles after, so a difference must stay below 65,536. An edge
with ``rst`` high zeroes the next ``increment`` and the totals last taken.

A register reset (``core_register_rst``) clears the totals through a level
handshake with the ``rx`` side, and no copy is taken until it ends. The
``rx`` side takes steps again once it sees the clear end. The clear ends
only after the plane's ``rx`` reset has ended, about 50 ns after the register
reset at nominal clocks, or after a stopped plane clock has returned. A step
that the receiver makes before then is not added, which loses no real error,
because a receiver trains for longer than that before it counts.

Register block connections
--------------------------

``regs`` joins the host port to the other ``core`` units. Every input is
synchronous to ``core``. A unit that crosses from another domain (plane
errors, PLL locks) synchronizes before this boundary.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``class_alpha_shift``
     - out
     - 8 x 4
     - ``a[c]`` of ``CLASS_CONFIG``, class *c* in ``[4c+3:4c]``
   * - ``class_lossless``, ``class_strict``
     - out
     - 8 each
     - per-class flags
   * - ``class_cap``
     - out
     - 8 x 4
     - cap on and ``k[c]`` of ``CLASS_CONFIG``, class *c* in ``[4c+3:4c]``,
       on in bit ``4c+3``
   * - ``class_quantum``
     - out
     - 8 x 8
     - ``Q[c]``
   * - ``hysteresis``, ``gap_timeout``, ``plane_down_timeout``
     - out
     - 12, 3, 3
     - as the registers
   * - ``soft_reset``
     - out
     - 6
     - ``SOFT_RESET`` bits 0 to 5, levels
   * - ``config_write``, ``config_field``, ``config_value``
     - out
     - 1, 5, 12
     - one-cycle strobe. Field 0 to 7 is ``G[c]``, 8 to 15 ``H[c]``, 16 ``P``
   * - ``config_effective``, ``config_pending``
     - in
     - 17 x 12, 17
     - effective values and pending bits, field order as above
   * - ``config_refused``
     - in
     - 1
     - one-cycle pulse per refused write
   * - ``config_dropped``
     - in
     - 1
     - one-cycle pulse per strobe that admission did not take because its
       reset held it, sets ``ACCESS_ERROR`` bit 4
   * - ``drop_valid``, ``drop_class``, ``drop_source``, ``drop_lossless``
     - in
     - 4, 4 x 3, 4 x 5, 4
     - one drop slot per plane and cycle
   * - ``reorder_event``
     - in
     - 7
     - one pulse per event, bits in the order of registers ``0x0110`` to
       ``0x0116``
   * - ``plane_error_count``
     - in
     - 20 x 4
     - increment 0 to 15 for plane *p* and kind *k* in ``[4(5p+k)+3:4(5p+k)]``
   * - ``ecc_corrected_count``, ``ecc_uncorrectable_count``
     - in
     - 6 x 4 each
     - increment 0 to 9 per bank
   * - ``ecc_corrected_valid``, ``ecc_corrected_address``, and the same for
       uncorrectable
     - in
     - 1, 16
     - address of the error word, loaded into the last-address register
   * - ``use_reserve``, ``use_pool``, ``use_headroom``
     - in
     - 8 x 12 each
     - ``g[c]``, ``p[c]``, ``h[c]`` every cycle
   * - ``source_use_read``, ``source_use_address``
     - out
     - 1, 8
     - one-cycle strobe to read ``u[s][c]``, address ``8s + c``
   * - ``source_use_valid``, ``source_use_data``
     - in
     - 1, 12
     - the value read, returned within ten cycles of the strobe
   * - ``window_span_valid``, ``window_span_class``, ``window_span``
     - in
     - 1, 3, 7
     - one window distance report per cycle
   * - ``plane_locked``, ``plane_up``, ``plane_excluded``, ``plane_epoch``
     - in
     - 4, 4, 4, 4 x 2
     - plane status
   * - ``pll_locked``, ``line_up``
     - in
     - 4, 1
     - clock status, order as ``CLOCK_STATUS``
   * - ``irq``, ``alarm``
     - out
     - 1 each
     - registered, ``irq_n`` is the inverse of ``irq``
