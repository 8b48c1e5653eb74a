Design review
=============

The plan was reviewed before design work started, by reviewers who had only
the requirements and the plan. Each finding below was shown with a concrete
case, and the plan was fixed before any RTL was written. Findings R1 to R10
come from that review. S1 to S5 come from a second reading of the plan and the
requirements, done later, and were settled in the specification and the
reference model. D1 to D7 come from a review of the specification itself by a
reader who saw only it and the requirements. M1 was found by the Murphi
message model, F1 by the first full-device run and F2 by the top-level smoke
run. F3 to F6 were found in later work on the reorder pipeline, the link
budgets and the plane clocks; the changes they brought have not had a
review of their own. R11 to R15 come from a review of the revised admission
loop of the plan, made after the first full-device runs. R16 is the charged
pool test that replaced the exact one, with the faults that a review of its
text found before it landed. R17 is the change to one decision a cycle that
replaced it in turn, and R18 the fault that the review of that change showed
by a failing case. R19 comes from the review of the decision slot chosen a
cycle ahead; R20 to R23 from the same review belong to the per-source
fairness caps. The last column names the test or run that covers each row
and says whether it has been run. Model tests are in ``tests/model``. A row whose cover is not yet built is
marked open and is also in the known issues of the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both divider planes needed CLKDIV_L0, because each PLL plane took the
       second edge clock of its bank. The I/O ring would not pack.
     - high
     - Plane 0 uses bank 7 ECLK0 with CLKDIV_L0, plane 2 bank 6 ECLK1 with
       CLKDIV_L1. The PLL planes take the other edge clock of their bank.
       Clock cells are placed by LOC.
     - I/O ring run (``make ring``, ``runs/ioring``): both dividers placed,
       routes and packs on seeds 1 to 4
   * - R2
     - A lossless class held in XOFF for 100 us while a plane holds cell 900
       of the class. The gap timer expires and 900 is discarded as late after
       XON. Freezing the timers instead deadlocks.
     - high
     - Pause contract: XOFF stops spraying, planes keep delivering what was
       sprayed. Gap timeout above the plane skew.
     - Message model (pause under the contract). Top-level ``r2`` case of
       ``make top-long``: plane 1 skewed by 1 us, class 4 held in XOFF for
       at least 20 us by strict class 7, 4 us gap timeout, no late cell
       (passes)
   * - R3
     - P = 2,600, alpha 1, 420 free. Lossless class 3 holds 300 pool cells,
       lossy class 7 admits 150 and the limit falls to 270. An edge-triggered
       XOFF is never sent and the 40 headroom cells go in 2.7 us.
     - high
     - XOFF is a level computed every cycle from the state of all classes.
       Headroom use is kept apart from pool use.
     - Model test ``test_r3_falling_limit_sets_xoff_without_own_admission``
       (passes). The admission bench and every top-level case compare the
       XOFF level with the model in every cycle, the bench with random writes
       of P, G and alpha under load (pass)
   * - R4
     - Plane 2 stops for 3 ms while a context advances 33,750 numbers. Its
       frozen frontier reads as 31,786 ahead after the wrap, so its first
       cell after rejoin is discarded as late.
     - high
     - Frontiers are offsets from the expected number, clamped at -1. Plane
       epochs make a frontier from before a down event read as not passed.
     - Message model with 3-bit numbers and rejoin. Model tests
       ``test_stale_frontier_after_16_bit_wrap``,
       ``test_stale_frontier_after_down_event_reads_not_passed`` and
       ``test_frontier_clamped_below_expected`` (pass). Reorder bench cases
       ``plane-rejoin``, ``epoch-tag``, ``clamp`` and ``wrap`` on the 16-bit
       RTL (pass)
   * - R5
     - Cells 501, (12,3) and 500 issued in that order. Event 500 reads the
       context as 501 is written back, misses it, and 501 is never released.
     - high
     - The context, bitmap and window pointer RAM pipelines forward from
       every stage between read and write-back.
     - Pipeline model (A, B, A order) passes, and each removed forwarding
       source is caught. Model test ``test_three_events_of_one_context``, the
       reorder bench's interleaved cases and the top-level ``burst3`` case of
       ``make top-long``, which asserts cycles with three arrivals of one
       context (pass)
   * - R6
     - ``core`` reset alone after reading 891 of 900 words. The read pointer
       restarts at 0 and every later cell is assembled one word off.
     - high
     - Crossing FIFOs in cell slots with whole-cell Gray pointers, committed
       only after a good CRC. A request and acknowledge handshake on reset.
     - Receive-plane bench with each reset alone (passes). Top-level
       ``resets``, ``stopreset``, ``readreset`` and ``smoke`` cases: every
       reset in mid-traffic with no committed cell lost (pass)
   * - R7
     - Plane 3 stops under a full-rate context. A 64-entry window is full
       after 5.7 us, before a 10 us timeout, and no XOFF is sent.
     - high
     - 128-entry window, the window term in XOFF, and a cap on the plane-down
       timeout (restated in S4).
     - Model test ``test_window_term_sets_xoff_at_86`` (passes). Reorder
       bench ``window-term`` case. Top-level ``stopwait`` and ``stopreset``
       cases with plane 3 stopped under traffic (pass)
   * - R8
     - P written from 2,480 to 1,480 and then G7 raised to 1,064. Each write
       passes the sum check but the pool holds 646 cells more than P.
     - medium
     - ``sum(G) + max(P, pool) + sum(max(H, h)) <= 3072`` kept at every
       instant. A fall applies at once, a rise waits with a pending bit.
     - Model test ``test_r8_pool_shrink_then_reserve_rise`` (passes). Top-level case ``r8``
       (``make top-planes-r8``, pass): the fall of P applies at once with the
       pool at 1,610, the rise of G7 reads pending over the host port and in
       ``CONFIG_PENDING`` and applies eight cycles after it first fits, no
       arrival waits, no lossless loss and the memory sum at most 3,072 in
       every cycle. ``make top-review-bad`` fails it with every rise let fit
       at once (pass)
   * - R9
     - Four chained admit slices with bank choice are about 12.6 ns against
       11.1 ns, plus 4.5 ns of route to the banks.
     - medium
     - Compare bits registered a cycle ahead and selected per arrival slot,
       targets refilled from registered state, register writes in an
       admission hold, bank-side write registers.
     - Out-of-context run of ``admit`` at 120 MHz (``runs/admit-ooc``): run,
       not met. The registered compare grid routed at 52.7 to 53.4 MHz on
       seeds 1 to 3, and two further attempts (registered bank pops, 48.7 to
       54.0 MHz; thermometer margins, 49.2 to 53.0 MHz, not landed) did no
       better; the one-cycle loop before them reached 10.4 MHz. Missed after
       three attempts, listed with its cause (README known issue 1). The
       charged pool test (R16) then halved the unit and reached 69.1 to 72.0
       MHz, still a miss. In the release run (``runs/release-1.0``) ``core``
       routes at 52.9 to 57.3 MHz against 90 MHz, its worst paths running
       from the receive crossing FIFOs through the four decisions. With one
       decision a cycle (R17) the unit reaches 84.2 to 92.5 MHz alone and
       ``core`` 66.3 to 67.8 MHz on 2ca562d (``runs/full-device-14``), the
       worst paths the decision loop through the eight classes into XOFF,
       75 to 86 % routing
   * - R10
     - The unit table was low: the write steering alone is about 7,800 LUTs
       and the window RAM needs 24 EBR.
     - medium
     - The plan's table was recounted to about 51,300 LUTs and 166 EBR.
     - ``synth_ecp5`` statistics of each unit alone, in its ``runs`` record,
       and of the whole design in ``runs/full-device-1`` (65,044 LUT, 159
       EBR)
   * - S1
     - P = 900 and a lossy class with alpha 8 holds 800 pool cells. A
       lossless class with alpha 1/16 has a limit of 6. Once in XOFF it
       drains to zero and stays in XOFF, because clearing needs pool use
       below -2. With P = 0 it is in XOFF from reset. Its reserve is never
       usable.
     - high
     - The pool condition sets XOFF only when the reserve is full. XOFF also
       clears when the reserve has room less the hysteresis.
     - Model tests
       ``test_lossless_xoff_clears_while_lossy_class_congested`` and
       ``test_zero_pool_lossless_class_not_in_xoff_from_reset`` (pass)
   * - S2
     - All planes lose their clocks for 20 us while a source keeps sending.
       On rejoin its numbers are about 300 ahead, every cell is beyond the
       window and the context never recovers. A restarted source numbering
       from 0 is late for 20,000 cells.
     - high
     - A context that receives only late or beyond-window cells for one gap
       timeout flushes and relearns its starting number alone.
     - Model test ``test_stray_context_relearns`` (passes). Reorder bench
       ``stray-flush-floor`` case (passes)
   * - S3
     - ``tx`` reset for 10 us with a lossless class near its limit. Cells
       would be dropped in ``core``, pause stops with the ``tx`` domain, and
       the fabric, which last saw XON, overruns the headroom in 2.7 us.
     - high
     - ``core`` holds every cell while the line FIFO refuses writes. The
       pause contract makes 400 ns without a valid pause frame on every
       plane mean a pause of every class, inside the 500 ns budget that
       sizes headroom.
     - Model test ``test_line_not_ready_holds_cells`` (passes). Top-level
       ``resets`` and ``smoke`` cases with ``tx`` soft resets and a ``tx``
       PLL lock loss in mid-traffic (pass)
   * - S4
     - One lossless source at 15 numbers/us loses plane 1 while 1 us ahead.
       The span from the expected number reaches 128 at 7.5 us, but XOFF on
       held entries comes only at 7.1 us, and 2 us of cells in flight fall
       outside the window.
     - high
     - The window term uses the distance from the expected number to the
       highest seen, at 90 positions. Timeout caps computed at 15
       numbers/us with the plane skew: plane-down timeout at most 4 us, gap
       timeout at most 5 us.
     - Model test ``test_lost_plane_under_full_rate_lossless_source``
       (passes). Top-level ``stopwait`` case: a lossless context behind a
       stopped plane skipped within the plane-down and gap timeouts (passes)
   * - S5
     - An ``rx`` reset after four of nine words have been gathered. The
       assembly register keeps the four old words and is completed with five
       from a new cell, which passes every check.
     - high
     - Before ``core`` acknowledges an ``rx`` reset it finishes the cell from
       its own slot, discards the other complete cells, and clears the
       assembly register and its word count.
     - Crossing FIFO unit testbench, ``rx`` reset at each of the nine words
   * - D1
     - The forwarded clock of divider plane 0 stops. Its receiver has no clock
       and no PLL, so it still reads as locked, its pause frames stay valid,
       and the fabric keeps spraying a quarter of every flow onto the dead
       plane.
     - high
     - Valid pause frames depend on ``core`` seeing the plane up, which the
       heartbeat clears within 0.5 us, crossed into ``tx`` as a listed
       crossing.
     - Top-level ``stoptwice`` and ``pllstop`` cases: plane 0 and plane 1
       stopped under traffic in every class, lossless ones included, with
       the fabric sending only on valid pause frames (pass)
   * - D2
     - A ``tx`` reset stops every pause pair, so the fabric idled every plane
       and withheld cells already sprayed. The gap timer skipped cell 200,
       which arrived 20 us later and was discarded as late.
     - high
     - Missing pause frames stop new spraying only. Cells already sprayed are
       still delivered.
     - Top-level ``resets`` case: ``tx`` soft reset and ``tx`` PLL lock loss
       with the plane models obeying the pause contract (passes)
   * - D3
     - ``G[6] = 4`` and ``hyst = 8`` with the pool limit at 0. Once in XOFF the
       class drains to empty and can never clear, because ``0 + 8 <= 4``
       fails.
     - high
     - The reserve clause uses ``min(hyst, G[c])``.
     - Model tests ``test_d3_small_reserve_clears_when_empty_with_zero_pool``,
       ``test_d3_small_reserve_clears_with_pool_held_full_by_lossy_class``
       and ``test_reserve_clause_boundary`` (pass). Admission bench, equal to
       the model, with G falling to zero under hysteresis 8 and random G and
       hysteresis writes (pass)
   * - D4
     - An alignment failure with the clock running was seen only after 16
       bad-CRC frames (4.3 us), beyond the 0.5 us that sized the plane-down
       timeout cap.
     - medium
     - Lock is lost after four bad frames of either kind (1.07 us), the cap is
       recomputed with 1.2 us and the register limited to 3 us.
     - Receive-plane bench ``loss`` case, with runs of four bad sync words,
       four bad CRCs and four of both kinds mixed, each losing lock, and a
       mixed run of three that keeps it (pass)
   * - D5
     - The pause latency table left out the window-term path through the
       event queue and pipeline and the hold of the crossing. The worst case
       is 226.4 ns, not 126.4 ns.
     - medium
     - Table corrected. It is still within 500 ns. The six-stage reorder
       pipeline makes the window-term path 293.0 ns.
     - Pause transmitter bench against the latency table (104 ns at the
       transmitter output on 0ea6fd5). The top-level scoreboard fails any XOFF that
       reaches the pins of a plane later than 500 ns, in every case (pass)
   * - D6
     - Memory nearly full with free pointers only in banks 0 and 1, held as
       targets by idle planes 0 and 1. Plane 2 waits for a target without
       limit, and its cell is later discarded as late.
     - medium
     - A waiting plane takes over the target of an idle plane at the end of
       the cycle.
     - Model tests ``test_d6_*``, among them
       ``test_d6_wait_bounded_under_load`` (pass). Admission bench scenario
       12 and the top-level ``stoptarget`` case, equal to the model (pass)
   * - D7
     - An XOFF level that lasts one ``core`` cycle is held 20 ns at the
       crossing, while frames sample it every 80 ns, so it can miss every
       frame.
     - low
     - A set XOFF bit is kept in ``tx`` until a frame has carried it.
     - Pause transmitter bench: a kept set is held to the latency table
       and cleared only after a frame has carried it (passes)
   * - M1
     - Plane 1 down and not yet excluded, so every other number is missing.
       The highest number seen jumps from 88 to 90 in one event, XOFF is set
       at 90 instead of 89, and the 38 numbers still in flight reach 128, one
       past the window, which is discarded in a lossless class.
     - medium
     - The window term is set at 86, leaving room for a rise of four in one
       event.
     - Message model ``make model`` (passes) and its self-test variant with
       the old term (caught). Model tests
       ``test_window_term_sets_xoff_at_86`` and
       ``test_window_term_room_after_a_rise_of_two`` (pass). Reorder bench
       ``window-term`` and ``term-rise-four`` cases (pass)
   * - F1
     - The first full-device run: router2 still has 38,945 overused wires
       after five iterations. Half of the congestion is the 648-bit cell
       moved in one cycle from four assembly registers into six write muxes
       and from six banks into one read mux.
     - high
     - Write and read the cell memory one 72-bit word per cycle over nine
       cycles. Each word has its own column of two EBR with its own ports,
       so cells admitted into one bank in different cycles never meet on a
       port and bank choice is unchanged. Alone this did not clear the
       congestion, which moved into the two EBR rows holding all six banks,
       so the floorplan gives each bank a row of its own.
     - Cell bank and read benches, the top-level column order checker and
       ECC case (pass). ``runs/full-device-2``: routes on seeds 1 to 4
   * - F2
     - The forwarded clock of divider plane 2 stops for 3 us in the smoke
       case. Its receiver has no clock and keeps its lock. The plane reads as
       up 44 ns after the clock returns, the fabric sprays onto it, and the
       misaligned receiver rejects frames until it loses lock 1.3 us later.
       Six cells are lost, one in each of classes 2 to 7, four of them in
       lossless classes.
     - high
     - After 32 ``core`` cycles without a heartbeat toggle the plane monitor
       raises the plane's silence reset for 16 cycles, once per silence, into
       the ``rx`` reset synchronizer. The receiver is reset at once, stays in
       reset until its clock returns, and the plane reads as up only after it
       has retrained. All four planes take part.
     - Top-level smoke case (``make top-smoke``): passes with no cell lost,
       plane 2 up again 81.4 us after its clock returns, with the bench's
       shortened training. The same case with the silence reset removed
       (``tests/cases/top/smoke-no-silence-reset.sed``, ``make
       top-smoke-bad``) fails with the six lost cells
   * - F3
     - With the six-stage reorder pipeline an event waits up to six cycles
       (67 ns) for issue. The gap timer was stamped in R4, so a gap opened by
       an event that waited could be timed from later than the admission of
       the cells behind it. At the 4 us default a full-rate lossy context
       could put one number past the window.
     - medium
     - The gap timer takes its start from a tick count 11 cycles old, the
       longest time from admission to R4, so the issue wait never adds to
       the gap and the bound of the specification holds at 4 us.
     - Model test and the reorder bench's directed ``gap-wait`` case (pass);
       the old stamp (``tests/cases/reorder/gap_stamp_in_r4.sed``) is caught.
   * - F4
     - The link budget leaves 350 to 410 ps of jitter and drift after
       training. The receiver restarted training only on an eye under 8
       taps, so with 20 ps taps it could lock on a 160 ps eye that the drift
       then closes.
     - medium
     - An eye under 21 taps restarts training.
     - ``check_budgets.py`` on the budget tables (pass). The receive bench's
       ``narrow`` case gives every lane an eye of 19 taps: the receiver
       restarts its training and never locks (pass); with the limit set back
       to 8 taps it locks and the case fails (``make planerx-test-bad``).
   * - F5
     - The edge-clock stop of ECLKSYNCB and the reset of CLKDIVF were tied
       low. A divider plane whose forwarded clock stops and returns restarts
       its divider in an unknown phase to the edge clock, and the IDDRX2F
       gearing relies on that phase. The PLL of a PLL plane was never reset
       after it lost its reference.
     - medium
     - A restart sequencer per plane in ``core`` holds the receiver, stops
       the edge clock, resets the divider and releases both in order, and
       resets a PLL plane's PLL once its lock returns.
     - ``tb_clock_restart`` checks the order and cycle counts at the
       primitive ports on a divider and a PLL plane (pass); the order
       swapped (``tests/cases/planerx/restart-order-swapped.sed``) is caught.
       The top-level ``pllstop``, ``stoptwice`` and ``resets`` cases pass with
       it.
   * - F6
     - With the PLL driving the edge clock of a PLL plane, its jitter, duty
       cycle and phase drift and the forwarded clock jitter above its
       bandwidth sat in the data window. The receive budget kept 17 ps on
       assumed figures and missed by 50 ps with a PLL duty cycle within 45
       to 55 %.
     - medium
     - The edge clock comes from the plane's clock pin through an ECLKCIB
       input over a fabric route locked before routing, and the PLL gives
       SCLK only, at a lag derived from the routed delays. The budget keeps
       97 ps on assumed fabric figures that only a board measurement can
       confirm. The eye limit rises to 26 taps.
     - Ring run on seeds 1 to 4 and a full-device recording run of seed 2,
       each with the edge clock check (``runs/pllclk``, pass); the check
       rejects the former PLL-driven edge clock, a PLL reference over fabric
       and each bad copy in ``tests/cases/ring`` (``make ring-selftest``).
       The ``narrow23`` receive case (23-tap eye) restarts training (pass)
       and fails with the limit back at 21 taps (``make planerx-test-bad``).
       The top-level benches pass with the new wiring on behavioural models
   * - R11
     - After cycle 99 a lossless class has ``g = G``, ``p = 1``, ``h = 0``,
       and the scheduler picks it in cycles 100 and 101. Both regions are
       read from the registers of cycle 99, so both take the pool and ``p``
       ends at -1.
     - high
     - A departure's region is judged in the cycle before it from the
       counters with the departure in flight applied, so two departures of
       one class in a row read "at least two".
     - Model tests ``test_r11_departures_in_consecutive_cycles`` (seven
       cases) and ``test_r11_headroom_cell_of_the_cycle_before_is_not_seen``
       (pass); the model asserts that no counter goes below zero, and the
       model test bench checks every departure's region. The admission unit
       bench matches the model cycle by cycle (pass). Top-level case ``r11``
       (``make top-planes-r11``, pass): class 4 departs in consecutive cycles
       from ``g, p, h = 3, 1, 0`` and from ``3, 0, 1``, taking the pool or
       headroom cell and then the reserve, with no counter below zero in any
       cycle. ``make top-review-bad`` fails it with the departure in flight
       left out of the region choice (pass)
   * - R12
     - ``P = 2,008``, ``G7 = 1,024`` held full by a starved lossy class,
       ``H0 = 40``. The host writes ``G7 = 0`` and then ``G6 = 1,024``. If
       the invariant counted only the new ``G``, class 6 would be credited
       with about 2,800 cells while 2,040 are free.
     - high
     - The invariant is ``sum(G) + max(P, pool) + sum(max(H, h))``, and the
       excess of ``g`` over a fallen ``G`` moves into pool use in the
       admission hold.
     - Model test ``test_r12_fall_of_g_keeps_cells_counted`` (pass: no wait,
       no lossless loss, the invariant every cycle, the rise applied eight
       cycles after it fits). Top-level case ``r12`` (``make
       top-planes-r12``, pass): the fall of G7 moves its 1,024 cells into pool
       use (pool 2,176 against P = 2,008), the rise of G6 waits pending, read
       over the host port and ``CONFIG_PENDING``, while 336 class 6 arrivals
       are dropped, and applies eight cycles after it fits. No arrival waits
       and no lossless cell is lost. ``make top-review-bad`` fails it with a
       stuck pool total (pass)
   * - R13
     - With XOFF formed from the state after cycle *t* - 1, a fourth arrival
       that takes a class's pool margin to zero in cycle *t* leaves XOFF
       clear until *t* + 1.
     - medium
     - XOFF stays registered at the end of the cycle from the state after
       it, its bits selected from the compare grid by the cycle's counts.
     - Model tests of the fourth arrival of a cycle, of the class itself and
       of another class (pass); the admission unit bench compares XOFF with
       the model every cycle (pass)
   * - R14
     - A 2 us ``tx`` reset starts while a lossless class is one cell below
       its limit. If the fabric kept the last pause state, about 63 cells
       would arrive against 40 of headroom.
     - medium
     - Already handled: a plane with no valid pause frame for 400 ns takes
       no new cells, so no source sprays while every plane is silent.
     - The top-level ``resets`` case runs a ``tx`` reset in mid-traffic with
       no lossless loss and the headroom marks within 38 (pass). Top-level
       case ``r14`` (``make top-planes-r14``, pass): a 2.27 us ``tx`` reset
       starts with class 4 at 63 of 64 cells and XOFF clear, and from its
       first edge class 4 is offered more than the planes carry. The planes
       spray 8 class 4 cells before they stop taking cells 0.35 us into the
       reset, the class ends the reset with 7 headroom cells, and its mark is
       19 with no lossless loss. ``make top-review-bad`` fails it with the
       fabric keeping its last pause state through the silence, which sprays
       36 class 4 cells during the reset and loses 11 lossless cells at a mark
       of 40 (pass)
   * - R15
     - The compare grid alone could exceed the unit's LUT estimate.
     - medium
     - Only reachable offsets are formed, one subtractor per step of the
       larger constant. The estimate for the unit is restated at about
       9,000 LUTs.
     - Out-of-context synthesis (``runs/admit-ooc``): the unit on the exact
       test was 22,713 LUT4 and 2,937 CCU2C, 2.5 times the estimate (the
       registered compare grid 23,954 and 3,581, the thermometer version
       23,779 and 1,786). On the charged pool test (R16) it was 13,208 LUT4
       and 2,567 CCU2C, 1.5 times the estimate. With one decision a cycle
       (R17, 6a45793) it is 9,409 LUT4, 2,606 CCU2C and 5,703 flip-flops,
       about the restated estimate, and with every class value kept for
       each pair of decision and departure (2ca562d) 9,716 LUT4, 2,608
       CCU2C and 6,878 flip-flops
   * - R16
     - The exact pool test needs, per slot and class, compare bits for every
       pattern of earlier admissions of the cycle, formed for every outcome
       of the cycle before. Three versions of that structure were 22,700 to
       24,000 LUT4 and routed at 48.7 to 54.0 MHz alone against 120 (R9,
       R15).
     - high
     - The charged pool test (specification, Accounting): every earlier
       arrival past its reserve test is charged ``2^|a| + 1``, the largest
       cost of one admission, against the margin of two cycles before,
       which is registered as twelve compares per class. It never admits
       where the exact test refuses and refuses only within ``13 * w[c]`` of
       the exact limit. The review of the text found: XOFF taken from the
       charged test pulsed on other classes' admissions (``P = 50``,
       ``a = -4``, three class 1 pool admissions set XOFF of class 4 at an
       exact margin of 47), so XOFF reads the exact margin after the cycle;
       "pool use never passes P" is false after a fall of ``G``, reworded to
       no pool admission taking pool use past ``P``; the loss near the limit
       also comes from departures and from charged arrivals that take no pool
       cell; the reset value and the register stages were not stated, now
       given with a table. Admission sees the departures of the last two
       cycles late, which only makes it more conservative.
     - Superseded by R17, which decides against the exact margin. Until then:
       model tests ``tests/model/test_charged_pool.py`` (19 cases: the text
       recomputed on random runs, the 13 and 5 ``w`` bounds, one class alone
       decided exactly, alpha 2^-7 and 8 beside another class, the first
       cycle after a hold, XOFF on the exact margin; 13 planted model faults
       each caught, pass). Unit bench seed 4 (``+scenario=3``, reserves of 2,
       P of 100 to 160, alpha -7 to +3, 409 pool refusals, pass). The 174
       earlier model tests and every top-level case pass unchanged.
       Out of context 69.1 to 72.0 MHz against 120 (``runs/admit-ooc``):
       still open under R9
   * - R17
     - Four dependent decisions a cycle, against the exact or the charged pool
       margin of eight classes, did not reach 120 MHz alone in any of five
       versions (48.7 to 72.0 MHz), and ``core`` routed at 52.9 to 57.3 MHz
       in the device. The charged test also refused up to thirteen pool
       admissions near the limit.
     - high
     - One decision a cycle, the first arrival from the rotating pointer,
       against the exact margin (specification, Order of decisions). The
       arrival ports are registered beside admission. The others wait in
       their assembly registers, so four arrivals presented together are
       decided over four cycles. This does not meet the requirement that the
       arrivals of one cycle see each other's results within that cycle; it
       is listed in the known issues. The review of the change found R18, a
       wrong issue cycle in the window-term latency text (now *a* + 8 and
       R5 in *a* + 13, ten cycles after the last admitting edge, inside the
       thirteen budgeted), and stale text in the README and the model notes.
       It worked without a fault: starvation (every arrival decided within
       three cycles outside holds, within 36 in a train of holds; since the
       pick a cycle ahead four and 23, see R19), target
       waits (at most 8 cycles from presentation to decision near a full
       memory), the reorder issue wait (at most 5 cycles, so known issue 21
       no longer arises), the pause latency and the headroom mark with one
       hold (33 to 35).
     - Model tests ``tests/model/test_exact_pool.py`` and
       ``test_serial_order.py`` (96 cases, four planted model faults each
       caught, pass); unit bench equal to the model on four seeds; top-level
       smoke and rates equal to the model. Out of context 84.2 to 92.5 MHz
       against 120 (``runs/admit-ooc``), ``core`` 55.6 to 72.6 MHz against
       90 in the device (``runs/full-device-11`` to ``runs/full-device-14``,
       66.3 to 67.8 MHz on 2ca562d): the closure target of R9 stays open,
       listed
   * - R18
     - One falling write can make a pending rise fit in every hold that
       follows. With 13 rises pending, a write of ``H5 = 0`` gave 14 holds
       one cycle apart, one decision every nine cycles against four
       arrivals in 24. A lossless class fed by all four planes reached a
       headroom mark of 40 of 40 and lost one cell, with arrivals waiting up
       to 76 cycles from the pins to their decision.
     - high
     - The rise check requests no hold in the first seven cycles after a
       hold, so at least eight cycles (nine since holds start two cycles
       after their request) decide arrivals between its holds. The same
       train then gives a mark of 33 and no loss, with at most 28 cycles from
       the pins to a decision. The specification now states the starvation
       bound (23 cycles from presentation to decision with a train of holds)
       and derives ``C_rx`` from it (three cells a plane in a train of
       holds), which asks for ``H >= 42`` against the default of 40 (listed).
     - Model tests ``tests/model/test_hold_train.py`` and
       ``test_starvation.py``; unit bench and top-level smoke equal to the
       model with the check in RTL. The top-level assertions of the two
       bounds are listed in the README where they are not yet in the suite
   * - R19
     - The reorder engine went from 121 MHz alone to about 80 MHz in the
       device, and admission from 85.8 to 92.5 MHz to 66.3 to 67.8 MHz: the
       device adds 3.1 to 4.3 ns to a unit's worst path. A unit at 130 MHz
       alone would reach only 84 to 93 MHz in ``core``.
     - high
     - Each ``core`` unit is left at 145 MHz alone, or a floorplan region keeps
       its worst paths compact and the device run shows them within 11.1 ns.
       Admission picks the arrival a cycle ahead and decides in a block of its
       own, with a region near the middle of the die; it applies each
       departure a cycle after the class queues make it, and a hold starts two
       cycles after its request (specification, Order of decisions, Accounting
       and Register writes).
     - Out of context at 145 MHz: admission 96.7 to 103.1 MHz
       (``runs/admit-ooc``) and the reorder engine 121.2 to 124.6 MHz
       (``runs/reorder-ooc``) miss; the register block (163.1 to 165.3), the
       class queues (159.2 to 169.9) and the cell reader (193.2 to 232.2) meet
       (``runs/regs-ooc``, ``runs/queues-ooc``, ``runs/cellbank-ooc``).
       Device (``runs/full-device-15``): ``core`` 71.5 to 83.7 MHz on
       bc0f909 with 43 to 107 endpoints missing, 72.0 to 77.5 MHz on the head
       commit; missed and listed in the known issues
   * - R20
     - With ``G = 64`` a class, ``H = 40`` in classes 6 and 7, alpha 8 and
       ``P = 2400``, classes 0 to 3 hold 2,320 pool cells and ``P`` is
       lowered to 2,000. ``F = -320`` and a share ``G + alpha F`` below zero
       drop every cell of an empty capped lossy class for about 42 us
       although its reserve is free, and keep a capped lossless class paused.
     - high
     - The share is ``G + alpha * max(F, 0)`` (specification, Fairness
       caps), so ``2^-k`` of the reserve stays open to every source.
     - Model tests ``test_r20_lossy_class_keeps_its_reserve_with_pool_above_p``
       and ``test_r20_lossless_class_not_paused_by_its_cap`` in
       ``tests/model/test_caps.py`` (a share without the max is caught);
       unit bench seed 20 equal to the model; top-level case ``r20`` (``P``
       lowered from 400 to 200 below a pool of 382, the capped classes
       admitted to their reserves without XOFF, a share without the max
       planted and caught)
   * - R21
     - The sign bits of the pool margin and of ``G + p - 2^k u`` do not
       decide the sign of their sum, so the picked class's full margin
       would meet ``u`` after the pick, about 11 LUT levels and two carry
       chains, or about 1,600 LUTs formed per plane before it.
     - high
     - The RTL tests the count: ``u < K`` with ``K`` the least count that
       fails, formed from the scaled share by one three-stage pipeline for
       one plane a cycle in turn. The share is therefore read five to eight
       cycles back, with the class settings of the same cycle, which the
       specification and the model state exactly; ``u`` stays exact. At the
       pick each plane compares ``K`` with its live count for the two
       outcomes of the last decision, one carry chain.
     - Out of context (``runs/admit-ooc``, the caps section): the unit grows
       by 14.6 % in LUT4, 5.0 % in CCU2C and 11.1 % in flip-flops,
       more than the tenth that the requirements allow, listed in the known
       issues; a first form with a pipeline per plane grew by a third. Model tests of the lag per plane and of the settings read
       at *y* (``test_caps.py``)
   * - R22
     - A source at its cap of 50 reserve cells has one cell depart in the
       cycle in which its next cell is decided. Cap bits formed a cycle
       earlier from ``u = 50`` drop it, where ``u = 49`` should pass.
     - medium
     - ``u`` is exact at the decision. Each plane's live count includes the
       departure applied in the deciding cycle, which is known two cycles
       ahead, and the decision block selects between the cap bits for ``u``
       and ``u + 1`` by whether the last decision admitted a cell of the
       same source and class. The class queues keep the source of every
       cell beside its pointer.
     - Model test ``test_r22_departure_in_the_deciding_cycle_is_seen``;
       unit bench seed 18 equal to the model, with a planted swap of the
       ``u`` and ``u + 1`` bits caught (``make admit-test``); class queue
       bench checks every departure's source against the model and a
       planted stale head source is caught (``make queues-test``);
       top-level ``caps-lossy`` and ``caps-lossless``, a heavy source
       at its cap beside a light one, equal to the model
   * - R23
     - An admission and a departure of one source and class in one cycle
       write two values to one block RAM address, which is undefined; a
       lost update accumulates until a count wraps and locks the source
       out. A ``core`` reset in mid-traffic leaves stale counts.
     - medium
     - Admissions and departures are counted in RAMs of their own, and
       ``u`` is their difference, so no address is written twice in a
       cycle. A ``core`` reset clears 16 row flags at once, and the first
       admission into a row afterwards rewrites the row, so no stale count
       shows and no clearing pass delays decisions.
     - Source-count unit bench (``make sourceuse-test``, eight seeds, more
       than 200 same-cycle pairs on the heavy seeds, 19 and 32 resets in
       mid-traffic, a planted loss of the departure forward caught); model
       test ``test_r23_admission_and_departure_in_one_cycle_keep_the_count``;
       unit bench seeds 19 and 23 (resets in mid-traffic) equal to the model;
       in every top-level case the count RAMs equal the cells each source
       holds at the end, and ``caps-write`` makes a ``core`` reset with a cap
       on (valid rows kept through the reset planted and caught)

