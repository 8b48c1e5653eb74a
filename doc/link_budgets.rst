LVDS link timing budgets
========================

The device has three LVDS links, and each of them forwards its clock with the
data. The fabric planes send us four lanes and a clock each, we send the line
eight lanes and a clock, and we send every plane a pause lane and a clock.
Every forwarded clock is edge aligned, so its edges coincide with the data
transitions. The receiving end places its own sampling point. On the fabric
links that end is ours, and each lane's DELAYF is trained to the centre of its
eye.

We budget each link in the usual source-synchronous way. The data-valid window
starts as one unit interval (UI). Every term that narrows the window at the
sampling flip-flop is taken off as a peak-to-peak figure, and the terms are
added linearly. What remains is the margin, and the sampling point sits in its
middle with half the margin on either side. A term that can move the sampling
point by up to *s* either way costs 2\ *s*. Linear addition is pessimistic for
the random part of the jitter. A root-sum-square of the random terms would
give more margin, but it needs the split into random and deterministic jitter
that none of our sources gives yet.

The Basis column of every table says whether a figure is derived in this note
or from the specification, or assumed. An assumed figure names the document it
must come from. We found no timing figure stated for the LFE5U-85F at speed
grade 8 in the public documentation we searched. The *ECP5 and ECP5-5G
High-Speed I/O Interface* technical note gives three figures as worked
examples at 400 MHz, which it calls the maximum speed of its x2 interfaces,
and says that they come from the family data sheet's external switching
characteristics. It names no speed grade, so we use them as assumed figures
that are unconfirmed for speed grade 8. Every other device figure is a
conservative assumption of our own.

Unit intervals are rounded to the picosecond: 1667 ps at 600 Mb/s and 3333 ps
at 300 Mb/s.

Fabric receive
--------------

Each lane passes through a DELAYF into an IDDRX2F on its plane's edge clock.
In every plane the edge clock is the forwarded clock itself, through
ECLKSYNCB. In the divider planes (0 and 2) it comes from a PCLK pin on the
bank's dedicated edge clock input. The clock pins of the PLL planes (1 and 3)
reach ECLKSYNCB only through the ECLKCIB input, over a locked fabric route of
1.500 ns for plane 1 and 1.940 ns for plane 3 in nextpnr's delay model
(``runs/pllclk``). Their PLL supplies SCLK only, so its jitter, duty cycle and
phase drift act on the ECLK to SCLK transfer inside the IDDRX2F and not on the
data window. The training of the specification's receive path sweeps all four
delays of a plane from tap 0 to tap 127, finds the longest passing run of each
lane and sets the lane to its centre. It runs at link start and after every
loss of lock, never while the plane carries cells.

.. list-table:: Fabric receive, window at the IDDRX2F
   :header-rows: 1
   :name: budget-fabric-rx

   * - Term
     - Basis
     - Divider plane (ps)
     - PLL plane (ps)
   * - Unit interval
     - derived, 600 Mb/s
     - 1667
     - 1667
   * - Static skew of the transmitter lanes, the board pairs, the forwarded
       clock against the data and the receiver clock insertion
     - derived, removed by training (see `What training absorbs`_)
     - 0
     - 0
   * - Transmitter data jitter against its forwarded clock, total at a bit
       error ratio of 1e-12
     - assumed, fabric transmitter's data sheet
     - 150
     - 150
   * - Transmitter lane skew drift after training
     - assumed, fabric transmitter's data sheet (skew over temperature and
       supply)
     - 50
     - 50
   * - Board ISI and crosstalk under cell traffic
     - assumed, board signal-integrity simulation
     - 80
     - 80
   * - IDDRX2F setup and hold window
     - assumed, unconfirmed for speed grade 8: *ECP5 and ECP5-5G High-Speed
       I/O Interface*, receive interface timing, GDDRX2_RX.ECLK.Centered
       example at 400 MHz (320 ps setup, 320 ps hold). To be taken from the
       device data sheet's high-speed I/O switching characteristics
     - 640
     - 640
   * - Jitter of the clock input buffer, ECLKSYNCB and edge clock tree
     - assumed, device data sheet
     - 30
     - 30
   * - Jitter of the fabric route of the edge clock, from core supply noise
     - assumed, the 1.940 ns route of plane 3 varying by 3 % either way with
       the core supply. No data sheet gives a figure for a clock on fabric
       routing
     - \-
     - 120
   * - Duty-cycle distortion of the edge clock
     - assumed. Divider plane: receiver clock path. PLL plane: the same 50 ps
       plus 5 ps for each of the 15 fabric routing stages of plane 3, whose
       rise and fall delays nextpnr does not tell apart
     - 50
     - 125
   * - DELAYF step, sampling point up to one step off centre
     - assumed step of at most 30 ps (device data sheet), one step either way
       by the training rule below
     - 60
     - 60
   * - Training measurement, 1,280 bits a tap
     - assumed
     - 40
     - 40
   * - Drift of the sampling point after training (DELAYF, clock insertion
       and the fabric route) over temperature and supply
     - assumed, device data sheet (no published figure found). PLL plane: the
       divider plane's 120 ps plus the 1.940 ns route changing by up to 4 %
       either way (155 ps)
     - 120
     - 275
   * - Total
     - derived, sum of the terms
     - 1220
     - 1570
   * - Margin
     - derived, unit interval less the total
     - 447
     - 97

The divider planes keep 447 ps, about 220 ps on either side of the trained
sampling point. The PLL planes keep 97 ps, about 50 ps on either side. What
separates the two kinds is the fabric route of the PLL planes' edge clock: its
jitter, its share of the duty-cycle distortion and its drift, 350 ps in all.

With the PLL driving the edge clock, as it did until the run recorded in
``runs/pllclk``, the PLL planes kept 17 ps on the same assumptions. Four terms
then sat in the window that are gone now:

* the forwarded clock jitter above the PLL bandwidth (100 ps),
* the PLL output jitter (200 ps),
* the PLL duty cycle with the transmitter's clock duty cycle, which the PLL did
  not share with the data (150 ps),
* the PLL's phase drift (60 ps of a 180 ps drift term).

With a PLL duty cycle only within 45 to 55 % that structure missed by 50 ps.
The PLL duty cycle now acts on SCLK alone.

The new terms have a weakness of their own. We expect no data sheet figure
for a clock on fabric routing, so the three fabric terms can be confirmed only
by measurement on a board. We therefore still count the PLL planes as
not closed. The drift term is the largest of them. Should the route change by
8 % either way instead of 4 %, the PLL planes would miss by 58 ps.

Some terms are left out on purpose.

* The SCLK phase of a PLL plane against its edge clock concerns the transfer
  inside the IDDRX2F gearing, not the data window at the pin, and is derived
  in the specification. The PLL's jitter and duty cycle act there too.
* The transmitter's own duty-cycle distortion is common to its clock and its
  data when it launches the data on both edges of the clock it forwards. Every
  plane samples on both edges of that same clock, so it sees none of it.
* Common jitter of the transmitter's clock and data cancels, because the
  forwarded clock reaches the IDDRX2F within a few nanoseconds of the data,
  about 2 ns later in a PLL plane than in a divider plane.

What training absorbs
~~~~~~~~~~~~~~~~~~~~~

Training removes every skew that stays fixed between training and use. The
sub-UI part of a lane's skew is taken up by its DELAYF, whole bits by the
nibble rotation of 0 to 3 bits, and whole plane words by the deskew of up to
three words. A lane can lag another by up to 11 UI (18.3 ns) at every phase,
because each lane settles on the centre of its own longest passing run and the
sweep spans more than one UI, so two lanes can settle in eyes one UI apart.
That is far more than the board or the transmitter produce.

.. list-table:: Static skew taken up by training
   :header-rows: 1

   * - Skew
     - Bound
     - Taken up by
   * - Forwarded clock to data at the IDDRX2F, including the insertion delay
       of the clock path (ECLKSYNCB and edge tree, and the fabric route in a
       PLL plane)
     - any phase (derived: the clock path is not matched to the data path)
     - DELAYF
   * - Transmitter lane-to-lane skew
     - 200 ps either way (assumed, fabric transmitter's data sheet)
     - DELAYF, rotation
   * - Board skew between the pairs of a plane
     - 25 ps either way (assumed, board length-matching rule: every lane
       within 25 ps of flight time of its clock pair, about 3.5 mm of
       stripline)
     - DELAYF
   * - Pin to IDDRX2F skew inside the DQS group (lanes up to six tile rows
       from the clock)
     - not published (device data sheet)
     - DELAYF

What stays in the budget is whatever changes after training or is not seen
during it: the drift of the delays and of the clock path over temperature and
supply, the transmitter's skew drift, the DELAYF step, the short measurement
and the board's ISI under cell traffic. Idle frames are an alternating
pattern, so training never sees the long runs of cell payload.

Training resolution
~~~~~~~~~~~~~~~~~~~

Let the eye run from *a* to *b* taps, in real numbers. The sweep finds the
first passing tap ``ceil(a)`` and the last ``floor(b)``, and the receiver sets
``centre = first + floor(length / 2)``. Working through the two roundings
gives a centre between half a step early and one step late against the true
centre (*a* + *b*) / 2. We budget one step either way, 60 ps at the largest
assumed step of 30 ps.

DELAYF range
~~~~~~~~~~~~

The DELAYF step is not published for the device. We assume 25 ps nominal,
between 20 and 30 ps over process, supply and temperature, all unconfirmed.
The sweep covers 127 steps, 2540 ps at the smallest step.

Let 2\ *h* be the part of the budget that training cannot see. From the table
it is 350 ps for a divider plane and 505 ps for a PLL plane (transmitter skew
drift, board ISI, DELAYF step, training measurement and drift after
training). The trained point must lie at least *h* inside both edges of the
eye that it was trained on.

* When the sweep holds one whole eye the centre of that eye is found, and it
  lies *h* inside both edges whenever the eye is at least 2\ *h* wide.
* When the forwarded clock's phase puts an eye edge near tap 0, the sweep cuts
  one eye at each end. The longest run is then cut at one end, and its centre
  lies only half its length inside the real edge. The worst phase makes both
  cut runs equally long.

Both cases hold for every phase and every eye width from 2\ *h* to 1 UI when
the sweep covers ``UI + 2h``, plus one step to see the failing tap at each
edge of a run. That is 2047 ps for the divider planes and 2202 ps for the PLL
planes, against 2540 ps available at the smallest step. The range suffices as
long as the step is at least 17.3 ps (2202 ps over 127 steps).

The passing run must also be at least 2\ *h* wide, or the point cannot keep
*h* on both sides. At the smallest step that is 26 taps for a PLL plane and 18
for a divider plane. The receiver restarts training below 26 taps, so no
lane locks on an eye too narrow to survive the drift that follows. The limit
was 21 taps while the PLL drove the edge clock, and 8 taps before that, when
an eye of 160 ps was accepted.

Retraining at intervals would take the drift terms out of the budget. A plane
can be taken out of the spray for it under the pause contract, at the cost of
a plane-down period of about 290 us, so it is not part of normal operation.

Line transmit
-------------

Eight ODDRX2F lanes and a clock ODDRX2F run on the bank 3 edge clock, 300 MHz
from PLL_LR through ECLKSYNCB, with the 150 MHz SCLK from CLKDIVF. The clock
ODDRX2F sends ``1010`` each ``tx`` cycle, so the line clock is a 300 MHz clock
whose rising edge starts the first bit of each nibble and whose falling edge
starts the second. It is edge aligned with the data. The receiving device must
place its sampling point half a UI (833 ps) after each clock edge, or centre
it by training as the specification expects of the line receiver.

.. list-table:: Line transmit, window at our pins and at the line receiver
   :header-rows: 1
   :name: budget-line-tx

   * - Term
     - Basis
     - At our pins (ps)
     - At the receiving flip-flop (ps)
   * - Unit interval
     - derived, 600 Mb/s
     - 1667
     - 1667
   * - ODDRX2F clock-to-data skew across bank 3, a data change within 160 ps
       of a clock edge
     - assumed, unconfirmed for speed grade 8: *ECP5 and ECP5-5G High-Speed
       I/O Interface*, DDR Clock to Out Constraints for Transmit Interfaces,
       GDDRX2_TX.Aligned example at 400 MHz (160 ps either side of the clock
       edge). To be taken from the device data sheet's high-speed I/O
       switching characteristics
     - 320
     - 320
   * - Duty-cycle distortion of the line edge clock (PLL_LR CLKOP and the
       bank 3 edge tree), 3 % of 3.333 ns
     - assumed, device data sheet, sysCLOCK PLL timing
     - 100
     - 100
   * - PLL_LR period jitter
     - assumed, device data sheet, sysCLOCK PLL timing
     - 100
     - 100
   * - Crosstalk and simultaneous switching of the nine outputs
     - assumed, package and board simulation
     - 50
     - 50
   * - Board skew between the pairs of the link, 25 ps either way
     - assumed, board length-matching rule
     - \-
     - 50
   * - Board ISI and crosstalk
     - assumed, board signal-integrity simulation
     - \-
     - 80
   * - Receiver setup and hold window
     - assumed, line receiver's data sheet
     - \-
     - 400
   * - Receiver sampling point uncertainty (its training step and drift)
     - assumed, line receiver's data sheet
     - \-
     - 100
   * - Total
     - derived, sum of the terms
     - 570
     - 1200
   * - Margin
     - derived, unit interval less the total
     - 1097
     - 467

We guarantee a window of 1097 ps at our pins, centred half a UI after each
edge of the line clock. The line receiver needs its board terms, its setup and
hold window and its sampling uncertainty to fit in that window. With the
figures assumed above it keeps 467 ps.

The PLL's jitter moves the clock and the data together at our pins. Only its
period jitter shortens a bit, so only that is counted. A line receiver that
takes its sampling clock from a PLL of its own would also see the clock jitter
above that PLL's bandwidth, which belongs in its own budget.

The line pins span rows 53 to 89 of bank 3 with the clock on row 77. We do
not know whether the technical note's skew covers pins spread this far, so a
figure for this placement is needed from the device data sheet.

Pause transmit
--------------

Each plane's pause lane and its clock are ODDRX1F cells on the ``tx`` SCLK,
150 MHz on the primary clock network, in bank 2. The clock ODDRX1F sends 1 then
0, so the pause clock is a 150 MHz clock edge aligned with the 300 Mb/s pause
data. Its rising edge starts bit 1 of each pair and its falling edge bit 0.
The fabric end must sample half a UI (1667 ps) after each clock edge, or train.
Each pause lane sits three tile rows from its own clock, and the four planes
are independent links, so no skew between planes enters a budget.

.. list-table:: Pause transmit, window at our pins and at the fabric end
   :header-rows: 1
   :name: budget-pause-tx

   * - Term
     - Basis
     - At our pins (ps)
     - At the receiving flip-flop (ps)
   * - Unit interval
     - derived, 300 Mb/s
     - 3333
     - 3333
   * - ODDRX1F clock-to-data skew, pause pair against its clock pair,
       300 ps either way
     - assumed, device data sheet, high-speed I/O switching characteristics
       for x1 outputs (no figure found)
     - 600
     - 600
   * - Duty-cycle distortion of SCLK (CLKDIVF output on the primary network),
       3 % of 6.667 ns
     - assumed, device data sheet
     - 200
     - 200
   * - PLL_LR period jitter
     - assumed, device data sheet, sysCLOCK PLL timing
     - 100
     - 100
   * - Crosstalk and simultaneous switching
     - assumed, package and board simulation
     - 50
     - 50
   * - Board skew between the pause pair and its clock pair, 25 ps either way
     - assumed, board length-matching rule
     - \-
     - 50
   * - Board ISI and crosstalk
     - assumed, board signal-integrity simulation
     - \-
     - 80
   * - Receiver setup and hold window
     - assumed, fabric receiver's data sheet
     - \-
     - 600
   * - Receiver sampling point uncertainty
     - assumed, fabric receiver's data sheet
     - \-
     - 200
   * - Total
     - derived, sum of the terms
     - 950
     - 1880
   * - Margin
     - derived, unit interval less the total
     - 2383
     - 1453

We guarantee a window of 2383 ps at our pins, centred half a UI after each
pause clock edge. The ODDRX1F sends its second bit on the falling edge of
SCLK, so the SCLK duty cycle sets the width of every other bit directly. That
is the main reason for the large duty-cycle term.

Where the assumed figures come from
-----------------------------------

* The device data sheet, high-speed I/O and sysCLOCK PLL switching
  characteristics for speed grade 8: DELAYF step and its spread, IDDRX2F
  setup and hold, ODDRX2F and ODDRX1F clock-to-data skew, edge clock and PLL
  jitter, PLL duty cycle, and the drift of the delays over temperature and
  supply.
* Measurement on a board: the jitter, duty-cycle distortion and drift of the
  PLL planes' edge clocks on their fabric routes, for which no data sheet
  gives figures.
* The fabric transmitter's data sheet: data jitter against its clock, lane
  skew and its drift, clock jitter.
* The data sheets of the line receiver and the fabric end's pause receiver:
  setup and hold window and sampling uncertainty.
* The board: the length-matching rule of 25 ps either way between the pairs of
  a link and their clock, and a signal-integrity simulation for ISI and
  crosstalk.

No term here has been measured. The budgets hold only as far as these figures
do.

Checks
------

``scripts/check_budgets.py`` reads every list-table of this note and checks
each table named ``budget-...``. It fails when a table cannot be parsed, when
one of the three links is missing, when a term is not marked derived or
assumed, when a column of terms does not add up to its total, when a margin is
not the unit interval less the total, or when a margin is not positive.
``tests/budgets/selftest.sh`` runs it on this note and then on bad copies made
by the edits in ``tests/cases/budgets/``, and requires each copy to be
rejected for its stated reason.
