Clock and reset plan
====================

The device runs six clock domains. Each receive plane (``rx0`` to ``rx3``) is
clocked by its own forwarded clock, and ``core`` and ``tx`` come from two PLLs
on the board oscillator. Every domain has its own reset, asserted
asynchronously and released on its own clock. The rules behind this plan are
in the specification (sections Clocks, PLL settings and phase, Resets, Reset
synchronizers, Silence reset, Clock restart, Port rules and Clock crossings).
This note gathers the figures in one place for the board and for integration.
Every figure below was compared with the RTL (``rtl/fic_top.v`` and
``rtl/io``) and with ``constraints/fic_top.lpf``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock net
     - Source
     - Frequency
     - Resource
     - Domain and logic
     - Constraint
   * - ``osc_clk``
     - board oscillator on W25 (LRC_GPLL0T_IN, bank 3), LVCMOS25
     - 100 MHz, assumed
     - dedicated input of PLL_LR, primary clock network to PLL_UR
     - PLL reference only
     - ``FREQUENCY PORT "osc_clk" 100 MHZ``
   * - ``core_clk``
     - PLL_UR CLKOP
     - 90 MHz
     - primary clock network through a DCCA
     - ``core``: admission, cell memory, reorder, scheduler, registers, QSPI,
       plane monitor and clock restart sequencers
     - derived by nextpnr from ``osc_clk``
   * - ``tx_eclk``
     - PLL_LR CLKOP
     - 300 MHz
     - bank 3 ECLK0 (ECLKSYNCB ``ECLKSYNC0_BK3``)
     - ECLK of the line ODDRX2F cells
     - derived, no path timed
   * - ``tx_sclk``
     - CLKDIV_R0, ``tx_eclk`` / 2
     - 150 MHz
     - primary clock network through a DCCA
     - ``tx``: line framer, pause transmitters, read side of the line FIFO,
       SCLK of the ODDRX2F and ODDRX1F cells
     - derived
   * - ``rx_eclk[0]``
     - ``fab_rx_clk[0]`` on N6 (PCLKT7_0)
     - 300 MHz
     - bank 7 ECLK0, dedicated route
     - ECLK of the plane 0 IDDRX2F cells
     - ``FREQUENCY PORT "fab_rx_clk[0]" 300 MHZ``
   * - ``rx_sclk[0]``
     - CLKDIV_L0, ``rx_eclk[0]`` / 2
     - 150 MHz
     - primary clock network through a DCCA
     - ``rx0``: receiver, write side of its crossing FIFO
     - derived
   * - ``rx_eclk[1]``
     - ``fab_rx_clk[1]`` on C2 (ULC_GPLL0T_IN)
     - 300 MHz
     - bank 7 ECLK1 through ECLKCIB1, locked fabric route of 1.500 ns
     - ECLK of the plane 1 IDDRX2F cells
     - ``FREQUENCY PORT "fab_rx_clk[1]" 300 MHZ``
   * - ``rx_sclk[1]``
     - PLL_UL CLKOS, locked to ``fab_rx_clk[1]``
     - 150 MHz
     - primary clock network through a DCCA
     - ``rx1``
     - derived
   * - ``rx_eclk[2]``
     - ``fab_rx_clk[2]`` on H2 (PCLKT6_0)
     - 300 MHz
     - bank 6 ECLK1, dedicated route
     - ECLK of the plane 2 IDDRX2F cells
     - ``FREQUENCY PORT "fab_rx_clk[2]" 300 MHZ``
   * - ``rx_sclk[2]``
     - CLKDIV_L1, ``rx_eclk[2]`` / 2
     - 150 MHz
     - primary clock network through a DCCA
     - ``rx2``
     - derived
   * - ``rx_eclk[3]``
     - ``fab_rx_clk[3]`` on W2 (LLC_GPLL0T_IN)
     - 300 MHz
     - bank 6 ECLK0 through ECLKCIB0, locked fabric route of 1.940 ns
     - ECLK of the plane 3 IDDRX2F cells
     - ``FREQUENCY PORT "fab_rx_clk[3]" 300 MHZ``
   * - ``rx_sclk[3]``
     - PLL_LL CLKOS, locked to ``fab_rx_clk[3]``
     - 150 MHz
     - primary clock network through a DCCA
     - ``rx3``
     - derived

The LPF constrains only the five clock inputs. nextpnr derives every other
target through the PLLs and dividers, and ``make pnr`` fails unless
``core_clk`` is timed at 90 MHz and ``tx_sclk`` and the four ``rx_sclk`` at
150 MHz. The 300 MHz edge clocks get derived targets, but nextpnr times no
path against them. The QSPI clock (``qspi_sck``, up to 10 MHz) is not a clock
of the device. It is sampled by ``core_clk`` through two flip-flops.

The pause clocks (150 MHz) and the line clock (300 MHz) at the pins are data
patterns from ODDRX1F and ODDRX2F cells on the ``tx`` clocks, not clock nets.
The pin note gives the ball of every clock pin and why each was chosen.

PLL settings
~~~~~~~~~~~~

Every PLL uses internal feedback (``FEEDBK_PATH = INT_OP``). The settings are
those of ``rtl/io/clock_generation.v``, ``rtl/io/rx_clock_pll.v`` and the
parameters given to ``rx_clock_pll`` in ``fic_top``.

.. list-table::
   :header-rows: 1

   * - PLL, BEL
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - CLKOP DIV, CPHASE, FPHASE
     - CLKOS DIV, CPHASE, FPHASE
     - RST
   * - PLL_UR, ``X125/Y4``
     - 10
     - 9
     - 10 MHz
     - 630 MHz
     - 7, 3, 0 (90 MHz ``core_clk``)
     - unused
     - tied low
   * - PLL_LR, ``X124/Y94``
     - 1
     - 3
     - 100 MHz
     - 600 MHz
     - 2, 1, 0 (300 MHz ``tx_eclk``)
     - unused
     - tied low
   * - PLL_UL, ``X1/Y4``
     - 1
     - 1
     - 300 MHz
     - 600 MHz
     - 2, 1, 0 (feedback only)
     - 4, 1, 6 (``rx_sclk[1]``, lag 1.250 ns)
     - ``rx_clock_reset[1]``
   * - PLL_LL, ``X2/Y94``
     - 1
     - 1
     - 300 MHz
     - 600 MHz
     - 2, 1, 0 (feedback only)
     - 4, 2, 1 (``rx_sclk[3]``, lag 1.875 ns)
     - ``rx_clock_reset[3]``

The CLKOS lag of a PLL plane follows the routed delay of its edge clock, as
derived in the specification's PLL settings and phase.
``scripts/check_edge_clocks.py`` fails a run whose locked routes or lag
settings disagree with it. The ECLKSYNCB, CLKDIVF and PLL cell delays are
not modelled, so the PLL planes stay a listed risk among the README's known
issues.

Clock resources
~~~~~~~~~~~~~~~

The ring run (``runs/ioring``) used 4 of 4 EHXPLLL, 5 of 10 ECLKSYNCB, 3 of 4
CLKDIVF and 6 of 56 DCCA. The ECLKSYNCB and CLKDIVF of the receive planes
are placed by nextpnr in the order in which it meets the front ends, so the
instance names in ``fic_top`` (``rx_bank7_eclk0`` and so on) carry the
assignment and the ring flow checks it in the log. The BEL attributes on
these cells state the intent but do not place them. nextpnr chooses the six
DCCA itself.

Resets
------

Reset sources
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source
     - Acts on
     - How it reaches the domain
   * - ``rst_n`` low (board pin AE25)
     - every domain, the register block and the restart sequencers
     - directly into the asynchronous input of every synchronizer
   * - PLL_UR unlocked
     - ``core_rst``, ``core_register_rst``
     - LOCK directly into the synchronizers
   * - PLL_LR unlocked
     - ``tx_rst``
     - LOCK directly into the synchronizer
   * - PLL_UL or PLL_LL unlocked
     - ``rx_rst[1]`` or ``rx_rst[3]``
     - LOCK directly into the synchronizer, and through two flip-flops into
       the restart sequencer, which then holds the plane
   * - ``SOFT_RESET`` bits 0 to 3
     - ``rx_rst[n]``
     - ``core`` register level into the synchronizer
   * - ``SOFT_RESET`` bit 4
     - ``core_rst`` only
     - ``core`` register level into the synchronizer
   * - ``SOFT_RESET`` bit 5
     - ``tx_rst``
     - ``core`` register level into the synchronizer
   * - silence of a plane heartbeat for 32 ``core`` cycles
     - ``rx_rst[n]``
     - ``rx_silence_reset[n]``, a ``core`` register, high for 16 ``core``
       cycles
   * - clock restart hold
     - ``rx_rst[n]``
     - ``rx_silence_reset[n]``

A ``SOFT_RESET`` bit holds its domain while it is one, so the host writes it
to one and then to zero. The register block and the restart sequencers are
reset by ``core_register_rst`` only, so a ``core`` soft reset leaves the host
port, every register and every plane clock running. The clock restart also
drives the ECLKSYNCB STOP and CLKDIVF RST of planes 0 and 2 and the PLL RST of
planes 1 and 3. These reset clocks, not domains. ``tx_eclk_stop`` and
``tx_divider_reset`` are tied low in ``fic_core``.

Synchronizers
~~~~~~~~~~~~~

Every reset goes through ``reset_sync`` with three flip-flops. It asserts at
once, with or without a clock, and releases on the third rising edge of its
clock after every input has cleared. While a plane clock is stopped its reset
can assert but not release.

A ``core_rst`` must last three ``core_clk`` cycles or more, because admission
loads the class state in the last cycle of the reset from rebuild registers
that take the reset values a cycle after the reset starts. The synchronizer
gives three cycles after the shortest input pulse and four after a soft
reset, whose register holds its bit for at least a cycle. The admission bench
checks the class state after resets of exactly three cycles and rejects
resets of two (``make admit-selftest``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Inputs (OR)
     - Logic it resets
   * - ``core_rst``
     - ``core_clk``
     - ``~rst_n``, PLL_UR unlocked, ``SOFT_RESET[4]``
     - admission, cell memory, reorder, class queues, plane monitor, ``core``
       side of every crossing FIFO
   * - ``core_register_rst``
     - ``core_clk``
     - ``~rst_n``, PLL_UR unlocked
     - register block, QSPI slave, clock restart sequencers, plane error
       counts and the status path of each plane FIFO
   * - ``tx_rst``
     - ``tx_sclk``
     - ``~rst_n``, PLL_LR unlocked, ``SOFT_RESET[5]``
     - line framer, pause transmitters (each through a reset register of
       its own, one ``tx`` cycle later), ``tx`` side of the line FIFO, RST of
       the ODDRX1F cells, RST of the line ODDRX2F cells (through registers
       of their own, two ``tx`` cycles after the framer, once the line clock
       has stopped)
   * - ``rx_rst[n]``
     - ``rx_sclk[n]``
     - ``~rst_n``, plane PLL unlocked (planes 1 and 3),
       ``SOFT_RESET[n]``, ``rx_silence_reset[n]``
     - receiver, ``rx`` side of its crossing FIFO, RST of its IDDRX2F cells

Each crossing FIFO then holds the side that is not in reset through its
request and acknowledge handshake, and no port accepts a transfer while the
logic behind it is in reset (specification, Port rules). The reset inputs
from ``core`` are held to 51.1 ns of routed delay, as derived in the
specification's Clock crossings. What each domain's reset does alone is
given in the specification's Resets table.

Order after power-up
~~~~~~~~~~~~~~~~~~~~

No PLL is reset by ``rst_n``. PLL_UR and PLL_LR lock on the oscillator and
each plane PLL on its forwarded clock, in any order.

#. ``core_rst`` and ``core_register_rst`` release together, on the third
   ``core_clk`` edge after ``rst_n`` is high and PLL_UR is locked. The
   ``SOFT_RESET`` bits are zero after the register reset.
#. ``tx_rst`` releases on the third ``tx_sclk`` edge after ``rst_n`` is high
   and PLL_LR is locked. This has no fixed order against ``core``, and the
   line FIFO handshake accepts either.
#. A divider plane (0 or 2) with its clock running leaves reset on the third
   ``rx_sclk`` edge after ``rst_n`` rises. This release is only a probe. The
   first heartbeat toggle that ``core`` sees after ``core_register_rst``
   starts the clock restart, which holds the receiver again and releases it
   40 ``core`` cycles later, and the receiver leaves reset on the third SCLK
   edge after that (specification, Clock restart).
#. A PLL plane (1 or 3) is held by its restart sequencer from
   ``core_register_rst``. When LOCK has been high for a whole step of
   8 ``core`` cycles the PLL is reset for one step, and when it has locked
   again for a whole step the hold is released.
#. Each crossing FIFO completes its handshake, so a first cell can reach
   admission about a hundred ``core`` cycles after ``core_rst`` ends.
#. Each receiver trains on idle frames (about 290 us) and locks. Its plane
   then reads up, its pause transmitter starts sending valid frames, and the
   fabric starts spraying cells onto it.

A board reset later on follows the same order, except that the PLLs stay
locked throughout.

Order after each kind of reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains in reset
     - Release and what follows
   * - PLL_UR loses lock
     - ``core`` and the register block
     - As after power-up. Registers and counters return to their reset
       values, and every plane goes through its clock restart once PLL_UR has
       locked again.
   * - ``core`` soft reset
     - ``core`` datapath only
     - ``core_rst`` releases on the third ``core_clk`` edge after the bit is
       cleared. Registers, planes and their clocks keep running, and the
       planes keep their lock. Every crossing FIFO goes through its handshake
       and the contexts relearn. A plane still silent 32 cycles after the
       release is reset then.
   * - ``tx`` soft reset, or PLL_LR loses lock
     - ``tx``
     - ``tx_rst`` releases on the third ``tx_sclk`` edge after the source
       clears. Meanwhile the pause outputs stop, which the fabric takes as
       XOFF. The line FIFO keeps its cells and ``core`` holds its own, so no
       cell is lost in ``core``.
   * - ``rx`` *n* soft reset
     - ``rx`` *n*
     - The receiver leaves reset on the third SCLK edge after the bit clears
       and retrains. In a divider plane a soft reset held longer than the
       silence time is followed by a clock restart, and the receiver leaves
       reset for good about 60 ``core`` cycles after the bit clears.
   * - Forwarded clock stops (silence reset)
     - ``rx`` *n*
     - The reset stays asserted until the clock returns. A divider plane
       then leaves reset once as a probe, is restarted in 40 ``core``
       cycles and retrains. A PLL plane waits for LOCK, resets its PLL,
       waits for LOCK again and retrains. The plane rejoins without a
       ``core`` reset, about 290 us after its clock returns.
   * - Several ``SOFT_RESET`` bits written together
     - those domains
     - Each domain releases on its own clock, so the order is free, and the
       handshakes accept any order.

Board requirements
------------------

The board must provide the following. Figures marked assumed are not device
or board data.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Oscillator
     - 100 MHz (assumed), LVCMOS25 into W25 in bank 3 at 2.5 V. It must run
       whenever the device is in use. The PLL dividers assume exactly this
       frequency, so it sets the ``core`` and line rates directly.
   * - Oscillator stability
     - Not set by any of our documents. The top-level testbench runs it at
       its nominal frequency, and the line budget counts an assumed 100 ps of
       PLL_LR period jitter.
   * - ``rst_n``
     - Active low on AE25, LVCMOS33 in bank 4 at 3.3 V, with the internal
       pull-up. It may change at any time with respect to every clock. An
       open pin reads high, so the device then leaves reset as soon as its
       PLLs lock.
   * - ``rst_n`` at power-up
     - Low for at least 1 us after configuration (assumed). This is what the
       top-level and netlist testbenches apply, and no top-level run starts
       without it. The RTL does not rely on it, because PLL lock and the
       clock restart reset every domain.
   * - Forwarded clocks
     - 300 MHz LVDS from each plane on N6, C2, H2 and W2 with their
       complement balls, terminated on the die (100 ohm). A plane clock may
       stop and return at any time.

Checks
------

This note was checked by reading. Every clock, divider, phase, BEL and
synchronizer input above was compared with ``rtl/fic_top.v``,
``rtl/io/clock_generation.v``, ``rtl/io/rx_clock_divider.v``,
``rtl/io/rx_clock_pll.v``, ``rtl/io/rx_clock_restart.v``,
``rtl/io/reset_sync.v``, ``rtl/core/plane_monitor.v`` and
``constraints/fic_top.lpf``. The dividers of PLL_UR and PLL_LR were computed
again with ``ecppll`` and agree. The resource counts and derived targets are
those of the ring run (``runs/ioring``). Nothing was simulated, placed or
routed for this note.

The following are not checked anywhere.

* The PLL lock times, which set how long after power-up the domains leave
  reset. No figure for them is in our documents.
* A power-up with ``rst_n`` held high, which the RTL handles through PLL
  lock and the clock restart, but which no testbench runs.
* The removal timing of the asynchronous resets, which has no timing arc in
  nextpnr.
* The PLL lock levels into ``core`` and into the reset synchronizers, which
  nextpnr does not time.
