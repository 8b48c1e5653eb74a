Pin and bank plan
=================

The fabric receive pairs enter on the left edge in banks 6 and 7, every LVDS
output leaves on the right edge in banks 2 and 3, and the host port and the
status outputs sit on the bottom edge in bank 4. Banks 2, 3, 6 and 7 run at
2.5 V and bank 4 at 3.3 V. The plan is written once for the LFE5U-85F in the
CABGA554 package and is not changed afterwards.

Only the true pin of an LVDS pair is a port of ``fic_top``. The complement
ball is taken by the pair and carries no other signal.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Side
     - Bank
     - VCCIO
     - Use
     - Pairs or pins used
   * - left
     - 7
     - 2.5 V
     - planes 0 and 1, LVDS in
     - 10 of 16 pairs
   * - left
     - 6
     - 2.5 V
     - planes 2 and 3, LVDS in
     - 10 of 24 pairs
   * - right
     - 2
     - 2.5 V
     - pause and pause clock of each plane, LVDS out
     - 8 of 8 A/B pairs
   * - right
     - 3
     - 2.5 V
     - line data and line clock, LVDS out, board oscillator
     - 9 of 12 A/B pairs, 1 single pin
   * - bottom
     - 4
     - 3.3 V
     - QSPI, board reset, interrupt, status
     - 14 of 14 pins

Bank 7 holds the two planes whose clocks have a home there: the PLL_UL input
pair (C2/C1) and the PCLKT7 pins. Bank 6 holds the other two for the same
reason (PLL_LL input W2/W3 and PCLKT6). Each bank has two edge clocks, one for
each of its planes.

True LVDS outputs exist only on the A/B pairs of banks 2, 3, 6 and 7. Bank 2
has exactly eight A/B pairs, so it carries the eight pause signals and bank 3
takes the nine line pairs. The line clock sits on the middle pair (V23) with
four data pairs on either side of it. The A/B pairs at rows 47, 50 and 92 of
bank 3 stay free. The free pair at row 92 keeps the line outputs away from
the oscillator input.

The oscillator is on W25, the C pin at row 92 of bank 3 and the dedicated
input of PLL_LR. Because it is a C pin it takes no A/B pair from the LVDS
outputs. It is LVCMOS25, which the 2.5 V bank supports. PLL_UR gets the same
clock over the primary clock network.

Bank 4 has fourteen bonded pins in this package and we need all fourteen. It
has no clock pins, which is fine because SCK is sampled by ``core``.

Clock pins
----------

* Divider planes 0 and 2 need a pin that reaches an edge clock directly. The
  edge clock multiplexers of the left side accept only the PCLKT pins of
  banks 6 and 7 (besides PLL outputs and two ECLKCIB inputs from the fabric),
  not the GR_PCLK pins. Plane 0 uses PCLKT7_0 (N6) and plane 2 uses PCLKT6_0
  (H2).
* PLL planes 1 and 3 use the dedicated PLL input pairs, C2 for PLL_UL and W2
  for PLL_LL. No other pin reaches these PLLs without the primary clock
  network. The same pins drive their bank's edge clock over a locked fabric
  route into an ECLKCIB input, from C2 (row 11) to the upper ECLKCIB1 input,
  fed at row 45, and from W2 (row 92) to the lower ECLKCIB0 input, fed at row
  48. The PLL supplies SCLK only. The specification gives the routes and the SCLK
  phase derived from them.
* The oscillator uses W25 for PLL_LR as described above.

Each plane keeps its clock and its four data lanes in one DQS group: plane 0
in LDQ41, plane 1 in LDQ17, plane 2 in LDQ53 and plane 3 in LDQ89. The lanes
sit on the pairs nearest to the clock pair, so the farthest lane of a plane
is two PIO groups (six tile rows) from its clock. The pause
and pause clock of planes 0 and 1 share group RDQ17, and those of planes 2 and
3 share RDQ41.

I/O settings
------------

* LVDS inputs use the internal 100 ohm differential termination
  (``DIFFRESISTOR=100``), so the board needs no resistor at the receiver.
* LVDS outputs have no settings beyond ``IO_TYPE=LVDS``.
* ``rst_n`` and ``qspi_cs_n`` have the internal pull-up, so an unconnected
  host leaves the QSPI port deselected and ``rst_n`` high. The board must
  drive ``rst_n`` low at power-up (see the clock and reset plan).

Pin table
---------

The PIO column gives the row, the column and the PIO letter in the device
grid. Function and DQS group are those of the Trellis database for the
device.

==================  =====  ==========  ====  =========  ===============  ======  =========  =====
Port                Ball   Complement  Bank  PIO        Function         DQS     Standard   Dir
==================  =====  ==========  ====  =========  ===============  ======  =========  =====
osc_clk             W25    -           3     R92C126C   LRC_GPLL0T_IN    RDQ89   LVCMOS25   in
fab_rx_clk[0]       N6     N5          7     R44C0C     PCLKT7_0         LDQ41   LVDS       in
fab_rx_clk[1]       C2     C1          7     R11C0A     ULC_GPLL0T_IN    LDQ17   LVDS       in
fab_rx_clk[2]       H2     H1          6     R47C0C     PCLKT6_0         LDQ53   LVDS       in
fab_rx_clk[3]       W2     W3          6     R92C0C     LLC_GPLL0T_IN    LDQ89   LVDS       in
fab_rx_data[0]      K5     J4          7     R41C0A     GR_PCLK7_1       LDQ41   LVDS       in
fab_rx_data[1]      M6     M4          7     R41C0C     GR_PCLK7_0       LDQ41   LVDS       in
fab_rx_data[2]      J6     K6          7     R38C0A     -                LDQ41   LVDS       in
fab_rx_data[3]      H4     L5          7     R38C0C     -                LDQ41   LVDS       in
fab_rx_data[4]      C4     C3          7     R11C0C     -                LDQ17   LVDS       in
fab_rx_data[5]      D4     D3          7     R14C0A     -                LDQ17   LVDS       in
fab_rx_data[6]      B1     B3          7     R14C0C     -                LDQ17   LVDS       in
fab_rx_data[7]      D2     E1          7     R17C0A     -                LDQ17   LVDS       in
fab_rx_data[8]      K2     J1          6     R50C0A     GR_PCLK6_0       LDQ53   LVDS       in
fab_rx_data[9]      K3     L3          6     R50C0C     GR_PCLK6_1       LDQ53   LVDS       in
fab_rx_data[10]     L2     M1          6     R53C0A     -                LDQ53   LVDS       in
fab_rx_data[11]     K1     L1          6     R53C0C     -                LDQ53   LVDS       in
fab_rx_data[12]     V3     W1          6     R92C0A     -                LDQ89   LVDS       in
fab_rx_data[13]     V1     U2          6     R89C0A     -                LDQ89   LVDS       in
fab_rx_data[14]     U1     T1          6     R89C0C     -                LDQ89   LVDS       in
fab_rx_data[15]     P2     P1          6     R86C0A     -                LDQ89   LVDS       in
fab_pause[0]        C25    C26         2     R11C126A   URC_GPLL0T_IN    RDQ17   LVDS       out
fab_pause[1]        D25    E26         2     R17C126A   -                RDQ17   LVDS       out
fab_pause[2]        F22    F23         2     R35C126A   -                RDQ41   LVDS       out
fab_pause[3]        K22    J23         2     R41C126A   GR_PCLK2_1       RDQ41   LVDS       out
fab_pause_clk[0]    D23    D24         2     R14C126A   -                RDQ17   LVDS       out
fab_pause_clk[1]    F25    F26         2     R20C126A   -                RDQ17   LVDS       out
fab_pause_clk[2]    J21    K21         2     R38C126A   -                RDQ41   LVDS       out
fab_pause_clk[3]    K23    L23         2     R44C126A   PCLKT2_1         RDQ41   LVDS       out
line_data[0]        L25    M26         3     R53C126A   -                RDQ53   LVDS       out
line_data[1]        N26    N25         3     R56C126A   -                RDQ53   LVDS       out
line_data[2]        P23    P22         3     R71C126A   -                RDQ77   LVDS       out
line_data[3]        R23    T22         3     R74C126A   -                RDQ77   LVDS       out
line_data[4]        W23    V21         3     R80C126A   -                RDQ77   LVDS       out
line_data[5]        T24    U24         3     R83C126A   -                RDQ89   LVDS       out
line_data[6]        P25    P26         3     R86C126A   -                RDQ89   LVDS       out
line_data[7]        V26    U25         3     R89C126A   -                RDQ89   LVDS       out
line_clk            V23    U22         3     R77C126A   -                RDQ77   LVDS       out
qspi_cs_n           AA22   -           4     R95C107A   -                -       LVCMOS33   in
qspi_sck            AA23   -           4     R95C107B   -                -       LVCMOS33   in
qspi_io[0]          AB24   -           4     R95C110A   -                -       LVCMOS33   inout
qspi_io[1]          AA24   -           4     R95C110B   -                -       LVCMOS33   inout
qspi_io[2]          AB25   -           4     R95C112A   -                -       LVCMOS33   inout
qspi_io[3]          AA25   -           4     R95C112B   -                -       LVCMOS33   inout
rst_n               AE25   -           4     R95C114A   -                -       LVCMOS33   in
irq_n               AD25   -           4     R95C114B   -                -       LVCMOS33   out
plane_up[0]         AF25   -           4     R95C116A   -                -       LVCMOS33   out
plane_up[1]         AE26   -           4     R95C116B   -                -       LVCMOS33   out
plane_up[2]         AD26   -           4     R95C119A   -                -       LVCMOS33   out
plane_up[3]         AC26   -           4     R95C119B   -                -       LVCMOS33   out
line_up             AB26   -           4     R95C121A   -                -       LVCMOS33   out
alarm               AA26   -           4     R95C121B   -                -       LVCMOS33   out
==================  =====  ==========  ====  =========  ===============  ======  =========  =====

Checks
------

``make pins`` runs ``scripts/check_pins.py`` on ``constraints/fic_top.lpf``,
the port list of ``rtl/fic_top.v``, the Trellis ``iodb.json`` of the device
and the table above. It fails when any of these rules is broken:

* every port bit has exactly one LOCATE and one IO_TYPE, and the LPF names no
  other port,
* every ball is bonded in CABGA554 and lies in the bank of the plan,
* the I/O types of a bank agree with one VCCIO, and that is the VCCIO of the
  plan,
* an LVDS output is on an A pin and an LVDS input on an A or C pin, in bank
  2, 3, 6 or 7,
* no ball is used twice, a complement ball included,
* the clock inputs are on the pins given above and carry a FREQUENCY
  constraint,
* the clock and lanes of a plane share one DQS group,
* the pin table above agrees with the LPF and the database.

``make pins-selftest`` runs the checker on each bad LPF in
``tests/cases/pins/`` and on missing input files, and fails unless each one is
rejected for its stated reason.

Floorplan
---------

The LFE5U-85F has four rows of 52 EBR, at Y 22, 46, 70 and 82. The cell
memory takes 108 of them, 18 per bank. Left to itself, the placer put all six
banks into the two lower rows, and the router could not clear the
congestion between those rows even with the word-serial memory (finding F1).
We therefore give each bank a row:

.. list-table::
   :header-rows: 1

   * - EBR row
     - Banks
     - Cell memory EBR
   * - Y 22
     - 0, 1
     - 36
   * - Y 46
     - 2, 3
     - 36
   * - Y 70
     - 4
     - 18
   * - Y 82
     - 5
     - 18

The other 51 EBR and all logic are placed by the placer, except for the
regions below, which ``constraints/floorplan.py`` sets through nextpnr's
``--pre-place`` option. The script stops the run if it does not find the
cells of any region.

.. list-table::
   :header-rows: 1

   * - Region (X, Y, inclusive)
     - Cells
     - Reason
   * - EBR rows 22, 46, 70, 82, whole width
     - the block RAMs of banks 0 to 5, as in the table above
     - the router could not clear the congestion with the banks packed into
       two rows
   * - X 0 to 20 of row 22 (planes 0 and 1), 46 (plane 2), 82 (plane 3)
     - the block RAM of each plane's crossing FIFO
     - a FIFO placed at X 87 put a 7.8 ns receive write address across the die
   * - X 4 to 28, Y 5 to 25; X 20 to 50, Y 2 to 14; X 2 to 24, Y 28 to 48;
       X 2 to 26, Y 70 to 90
     - the reset synchronizer of planes 0, 1, 2 and 3, with the driver of
       its domain reset net
     - beside the plane logic they reset, not beside the board reset pin
   * - X 95 to 124, Y 15 to 70
     - the ``tx`` reset synchronizer
     - between the line and pause pins on the right edge
   * - sites X 118 and X 120 of row 70, bound before placement
     - the line FIFO's two block RAMs
     - the line pins sit at X 126, Y 53 to 89; at X 44 the framer spread
       across the die (an 8.0 ns path against 6.67 ns in the ninth device
       run), and a region shared with the reorder window RAMs did not keep
       them at the right end
   * - X 104 to 125, Y 54 to 90
     - the line framer's flip-flops
     - beside the line pins and the line FIFO
   * - X 98 to 125, Y 4 to 48
     - each pause transmitter's ``tx`` flip-flops: synchronizer, frame, kept
       XOFF, position and its own reset register
     - beside the pause pins at X 126, Y 11 to 41; the pause transmitters
       spread from X 14 before, and the ``tx`` reset net reached one 48 rows
       away
   * - X 104 to 125, Y 82 to 94
     - the four ``plane_up`` output registers
     - beside their pins at Y 95, X 116 to 119. Placed freely they lay up to
       9 ns of routing away, and one output passed its 11.11 ns bound
   * - X 54 to 78, Y 27 to 45
     - the admission decision block, the departure region flags and the
       arrival boundary registers of ``fic_core``
     - the pick, the flags and the sign bits meet here. With the flags among
       the classes and the boundary beside the receivers, each gave a worst
       path with 86 % routing
   * - X 48 to 84, Y 11 to 45
     - the flip-flops of the eight admission classes
     - the classes spread over a third of the die, and the flags' paths into
       the class margins were 75 to 90 % routing
   * - X 80 to 103, Y 65 to 81
     - the reorder engine's R4 and R5 registers
     - the R4 tests into the R5 copy were the worst path on three seeds of
       the fifteenth device run, with 9.4 to 10.4 ns of routing
   * - X 70 to 113, Y 59 to 85
     - R3, the holding registers and the registered RAM output of the
       reorder engine
     - around R4 and R5, which forward to R3 and the holding registers
   * - X 58 to 116 of row 70
     - the reorder window RAM's 24 block RAMs
     - read with an address from R4, and its output reaches the class
       queues' append in the same cycle. Placed freely it lay in all four
       rows
   * - X 69 to 124 of row 82
     - the reorder context and bitmap RAMs
     - read and written from registers only, below R4 and R5

Only flip-flops carry the names of their registers after synthesis, so the
logic regions name flip-flops and the look-up tables follow them. The write
and read buses of the banks are 72 bits wide, so spreading the banks over the
die costs little wire.

A logic region is sized from its unit's synthesized cells, counting a LUT4 as
one and a CCU2C as two of the eight LUT positions of a logic tile, so that its
own logic fills 55 to 65 % of it. The R4 and R5 region is the exception: its
look-up tables overfill it by a tenth and spill into the region around it.

.. list-table::
   :header-rows: 1

   * - Region
     - LUT positions
     - Flip-flops
     - Logic tiles
     - Fill
   * - admission decision, flags and boundary
     - about 2,200
     - 232
     - 450
     - 60 %
   * - admission classes (decision region inside)
     - about 6,400 with the decision
     - 1,321
     - 1,221
     - 65 %
   * - reorder R4 and R5
     - about 3,500
     - 745
     - 384
     - 113 %
   * - reorder R3 to R5 (R4 and R5 region inside)
     - about 5,000
     - 965 besides R4 and R5
     - 1,100
     - 57 %

In nextpnr's source the spreading of the static placer does not read the
regions, and a constrained cell is moved into its region when the placement is
legalized. Look-up tables therefore follow their flip-flops only as far as the
annealing after legalization brings them. A constrained flip-flop can also end
outside its region, for a reason we have not traced. In the sixteenth device
run 29 to 53 of the 232 flip-flops of the decision region lay up to 14 tiles
outside it, most of them arrival boundary registers loaded straight from
another flip-flop, and 7 to 21 flip-flops of each of the class and R4 and R5
regions up to 5 tiles outside.

The floorplan script counts the cells it constrains in each region and stops
the run with an error when a region finds fewer than expected, so a renamed
register cannot leave a region empty.

Hold analysis
-------------

nextpnr-ecp5 computes hold slack internally but prints none, and it gives
every global clock route zero delay. ``make hold`` therefore runs our own
min-delay analysis (``scripts/check_hold.py``) on the SDF that nextpnr writes
from the routed JSON (``make sta-sdf``). The routed JSON gives the cell types
and the clock net on every clock pin.

For each endpoint check in the SDF the analysis finds the earliest arrival
from any launching cell on the same clock net. The arrival is the minimum
clock-to-output plus the minimum interconnect and cell delays along the path,
taking the smallest figure of every min:typ:max triple, rise or fall. The
slack is that arrival less the largest hold figure of the check and less the
clock skew allowance. Pairing fast-corner delays with slow-corner hold
figures is pessimistic, which we accept.

* Endpoints checked are the flip-flop DI, M and CE inputs and the LSR input
  where the reset is synchronous, the DP16KD address, data, clock enable and
  write enable, the distributed RAM write address, data and enable, and the
  IOLOGIC inputs checked against the IOLOGIC SCLK.
* Paths between different clocks are not hold paths. Every crossing is
  synchronized, and ``make crossings`` bounds its delay (see the clock
  crossings of the specification).
* Not analysed are the IOLOGIC paths on the edge clocks (the SDF has no check
  against ECLK), the removal of asynchronous resets, and a distributed RAM
  read just after a write on the same edge (the SDF has no WCK to F arc).

The skew allowance is 0.30 ns on every clock and is assumed
(``CLOCK_SKEW_ALLOWANCE_NS``). It stands for the largest difference in clock
arrival between two clock pins of one clock. We looked for a basis for it in
the device data at hand and found none.

* nextpnr gives a global net zero route delay and its DCCA zero delay.
* The Trellis timing database has no class for any wire or switch of the
  global network. nextpnr's chip database therefore puts every switch of it
  (centre feed, quadrant feed, spine, tap and branch) in its default class of
  50 ps, a placeholder that no fit has set. Of the switches below the branch
  only the last one into a slice has a fitted figure (24 to 34 ps), and the
  one into a block RAM has a class that the fit holds at zero.
* Taken at face value that database gives every clock pin of one kind on one
  clock the same insertion delay, because every path through the network
  passes the same switches above the branch. Below the branch a flip-flop
  takes 0.134 ns, an IOLOGIC 0.100 ns, distributed RAM 0.084 ns and a block
  RAM 0.050 ns, so the modelled skew of every clock is at most 0.084 ns
  (``make clock-insertion`` on seeds 2 and 4 of the fifth full-device run).
  The length of spine and branch wire between two pins, which is where real
  skew arises, is not modelled at all.

No skew figure, per clock or for the device, can therefore be derived from
these data. The allowance stays one assumed figure for every clock, to be
replaced by the device's primary clock skew once a figure from the device
data sheet is at hand. With it the worst slack on the routed seeds is
0.017 ns, so the result holds for any skew up to 0.317 ns. At 0.40 ns several
hundred endpoints fail on each of the two seeds tried (``runs/hold-crossings``).

To show where the assumption bites, ``make hold`` also sorts every launch and
capture pair that arrives within 1 ns of its hold time by where the two clock
paths part. A primary clock leaves the centre through one feed per quadrant,
runs along the quadrant's horizontal spine, drops down a vertical spine at a
tap column and reaches the tile along a branch in its row. The check reads
the quadrant, tap and spine layout from the Trellis database and the branch
that feeds each clock pin from the routed clock nets. The further up the
tree two pins part, the more skew they can see. The least margin (arrival
less hold time, which is the skew a pair tolerates) is as follows, in ns,
with the least of the four planes and ``tx`` in one column.

.. list-table::
   :header-rows: 1

   * - Clock paths part
     - ``core``, seed 2
     - ``core``, seed 4
     - planes and ``tx``, seed 2
     - planes and ``tx``, seed 4
   * - in one tile
     - 0.359
     - 0.359
     - 0.359
     - 0.359
   * - on one branch
     - 0.402
     - 0.385
     - 0.402
     - 0.402
   * - on one vertical spine
     - 0.317
     - 0.317
     - 0.404
     - 0.404
   * - on one horizontal spine
     - 0.402
     - 0.402
     - 0.532
     - 0.406
   * - at the centre
     - 0.535
     - 0.539
     - 0.552
     - 0.548

The tightest pairs are a flip-flop into the M input of its neighbour in the
same tile (0.59 ns of clock-to-output and route), whose clock paths share
all but the switches inside the tile, and an address register one row above
its block RAM (0.40 ns), whose clock paths share all but a row of spine and
a few tiles of branch. Neighbouring registers on either side
of a quadrant boundary share only the centre, and keep at least 0.535 ns.

The SDF that nextpnr writes from a routed JSON gives both halves of every
carry slice the first half's figures, so it charges the carry-through delay
(FCI to FCO, 50 ps) twice per slice. nextpnr's own analysis charges it once,
on the first half. The hold check therefore sets the second half's FCI to FCO
to zero. It keeps the first half's FCI to F figure on the second half too,
which is the smaller and so errs early.

The same run compares every minimum arrival with nextpnr's own, taken from
the detailed net timings of its report. nextpnr pairs the fast cell figures
with the slow route figure, so ours must never be the later. The check fails
where ours is later by more than 2 ps, which would point to an arc the
analysis has missed or mistimed. Before the carry correction, ours was later
by up to 58 ps on carry chains of seed 3.

Setup analysis
--------------

nextpnr-ecp5 reports only the worst path of each clock. ``make setup`` runs
a max-delay analysis (``scripts/check_setup.py``) on the same SDF and routed
JSON as the hold check, so that every endpoint of one clock (``core`` by
default) is timed and the misses can be counted by unit.

For each endpoint check the analysis finds the latest arrival from any
launching cell on the same clock net. The arrival is the largest
clock-to-output plus the largest interconnect and cell delays along the path
plus the largest setup figure of the check, so it compares directly with the
period. An LSR input is timed whether its reset is synchronous or not,
because the SDF gives both kinds a setup figure (a recovery time for the
asynchronous one). Each endpoint is counted in the unit two levels down
its instance name (``core.admission``), and each missing path also in the
unit of its launching register, which is often a different one.

The run fails unless the worst arrival agrees within 2 ps with the figure
behind nextpnr's maximum frequency of that clock and with the sum of its
critical path, and every arrival that the detailed net timings of the report
list for the clock agrees within 2 ps as well. It also fails on an input it
cannot parse. ``SETUP_OPTIONS=--fail-on-miss`` makes a negative slack fail
too. Without it the target only reports, because ``core`` still misses.

The SDF carries the first half's FCI to F figure (328 ps at speed grade 8)
on the second half of every carry slice. nextpnr charges the slice's FCI to
FCO (56 ps) to the first half and the rest of FCI to F1 (349 ps) to the
second, which leaves 293 ps there. The setup check reads both figures from
the Trellis speed-grade database and refuses a design with such cells when
it is not given. Before this correction, ours was later than nextpnr's by more
than 5 ps at 1,799 endpoints of seed 3, and by up to 70 ps.

``make setup`` on the four recording runs of the design at commit fe8a31d
gave the following at 11.111 ns. Every worst arrival matched nextpnr's to
the picosecond, and so did each of the 38,137 listed arrivals per seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst arrival (ns)
     - nextpnr fmax (MHz)
     - Endpoints missing
     - ``core.admission``
     - ``core.reordering``
     - ``core.registers``
     - Other units
   * - 1
     - 17.154
     - 58.30
     - 1756
     - 1138
     - 311
     - 258
     - 49
   * - 2
     - 17.099
     - 58.48
     - 2685
     - 2242
     - 251
     - 122
     - 70
   * - 3
     - 15.893
     - 62.92
     - 1653
     - 1237
     - 202
     - 178
     - 36
   * - 4
     - 16.450
     - 60.79
     - 2074
     - 1497
     - 374
     - 142
     - 61

Each seed has 38,651 ``core`` endpoints, of which 607 have no path from a
``core`` register and are not timed. On every seed the 128 distributed RAM
write enables of ``core.reordering`` and six reset or data inputs in each
receive plane miss on paths that start in the admission unit.
