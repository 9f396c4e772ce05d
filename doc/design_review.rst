Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below is a case that failed on the plan as first written, the
fix now in the specification, and the test or run that covers it. A second
reading of the corrected plan added the cases S1 to S5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one write per ``clk_half`` cycle, integer delays 0 and 1 read the
       address being written on the same edge, which the delay-buffer SRAM
       does not define. A one-word offset only moves the collision to delays
       126 and 127.
     - serious
     - The registered write word is bypassed to a lane whose read address
       equals the write address. The range stays 0 to 127.
     - bench run ``delays`` (delays 0, 1, 63, 64, 126, 127, sample-exact). The
       SRAM model returns neither word on such a read.
   * - R2
     - Resetting one side of the observation FIFO alone (write pointer 9,
       read pointer 7) changes three Gray bits at once, so the read side sees
       25 words in a 16-word FIFO and reads stale samples into the window.
     - serious
     - Both pointers are cleared while either side's reset is asserted. Data
       is dropped until both sides are out, and a capture in progress is
       marked invalid.
     - bench runs ``resets_obs`` and ``resets_dac`` (each reset alone with the
       FIFO partly full, then a capture in the first cycle after release)
   * - R3
     - ``rst_dac_n`` stops ``clk_half`` and ``clk_qtr``, so their synchronous
       resets never act. The lane port registers freeze with valid data and
       the DACs repeat one word for the whole reset.
     - serious
     - Half and quarter synchronizers are asserted from the pin and released
       on their own clocks after the divider runs. Each lane has its own
       synchronizers and zeroes its outputs within two ``clk_dac`` cycles.
     - bench run ``resets_dac``
   * - R4
     - An AHB window read or lane programming during ``rst_dac_n``, or before
       the converter clock starts, waits for a ``clk_half`` acknowledge that
       never comes, so the bus stalls.
     - serious
     - The ``clk_half`` reset state is synchronized into ``hclk``. Accesses
       that need ``clk_half`` end with ERROR. Configuration writes complete
       into shadow registers and are applied once ``clk_half`` runs.
     - bench runs ``resets_dac`` and ``clock_stop``
   * - R5
     - Glitch-free test clock multiplexers cannot leave a stopped clock, so
       ``clk_dac`` and ``clk_obs`` domains never shift. In the functional mode
       their select registers make the timer trace clock latency through a
       register.
     - serious
     - Plain two-input clock multiplexers behind a wrapper, selected by the
       static ``test_mode`` and resolved by case analysis.
     - scan shift simulation with the functional clocks held still, and
       sign-off timing in both modes (neither run yet; early sign-off checks
       the case analysis of both modes)
   * - R6
     - The loop from the delay-buffer read to the feedback input is at least
       38 samples before radio and ADC latency, beyond the correlator's 32
       lags.
     - serious
     - The feedback window opens a programmable number of ``clk_half``
       cycles (up to 4095) after the reference window.
     - bench run ``observe`` (loop of more than 32 samples)
   * - R7
     - The aligner diverges when the path rotates the phase: with a trim of
       120 degrees the mean update has the wrong sign, and at 45 degrees it
       settles 1.06 samples off.
     - serious
     - The feedback is derotated by the conjugate of the correlator's
       complex peak, scaled by a power of two.
     - bench run ``observe`` (trim 120 degrees, path phase 45 degrees)
   * - R8
     - The ``clk_dac`` insertion delay can reach 690 ps against 600 ps, and
       each level can pass alone while the flat sum misses.
     - serious
     - Divider built from matched clock gates, trunks on M6 and M7 with
       low-threshold buffers, a split of 300 ps at the top and 280 ps in the
       lane.
     - clock tree script on the routed flat design (run record "Closure of
       the clock trees"): ``clk_dac`` reaches the lanes' registers in 455 ps
       at the slow corner, of which the top takes 306 to 313 ps and the lane
       141 ps, within the split of 330 and 240 ps that replaced 300 and 280
       (P2)
   * - R9
     - The delayed valid has nowhere to be stored: at a burst end a lane at a
       long delay loses its last samples' valid, and after reset unwritten
       words reach the DACs.
     - moderate
     - A word is written every ``clk_half`` cycle (zeros when invalid), and
       64 valid flags in flip-flops are read at each lane's address and
       cleared by reset.
     - bench runs ``steps`` (burst end at different delays) and
       ``resets_dac`` (first samples after reset)
   * - R10
     - Integer and fractional delay change on different samples, so a step
       from 5 + 1023/1024 to 6.0 gives a delay of 4.0 for about two
       ``clk_half`` cycles.
     - moderate
     - ``rd_update`` marks the first word read with the new pointer, and the
       lane applies odd bit, fraction and coefficient from that word on.
     - bench run ``steps`` (delay steps across integer boundaries,
       sample-exact)
   * - R11
     - A synchronizer on the AHB reset drops the first transfers after
       release.
     - moderate
     - ``ahb_hresetn``, released synchronously by the fabric, is used
       directly as a synchronous reset and timed as an AHB input.
     - bench run ``resets_other`` (a write and a read in the first cycle
       after ``ahb_hresetn`` rises)
   * - R12
     - One ``rst_dac_n`` synchronizer cannot serve both the divider at the
       clock root and the lane-facing registers on the trunk within 100 ps of
       skew.
     - moderate
     - The divider's counter has its own synchronizer and is the only logic
       at the root. Lane-facing registers sit on the balanced trunk with
       their own synchronizers.
     - ratio-crossing report on the routed flat design (run record "Closure
       of the clock trees"): 3 to 9 ps in the lanes and 20 ps between
       ``clk_qtr`` and ``clk_half`` at the top's input gearbox, at either
       corner. The top has no ``clk_dac`` register, so its half-to-dac
       crossing does not exist
   * - R13
     - With one source point per bump, the top's IR drop scales to about
       3.4% against its 2.5% share.
     - moderate
     - Split of 0.4% in the lane and 2.6% at the top, feed points along each
       bump's footprint, bumps at most 50 um apart over the lanes, M8 and M9
       straps at least 1.6 um wide.
     - sign-off IR drop at both levels with the stated sources: lane 0.21%;
       top 2.56%, after the top's M7 to M9 straps were brought to 10 um (4.25% at 20 um)
   * - R14
     - With the pass-through's stages at opposite edges, each of the 256
       inputs needs 130 to 170 ps of hold padding at the fast corner.
     - moderate
     - Both stages at the west edge on a short local tree, and ``thru_out``
       sent east with ``thru_clk_out`` as one bundle of matched length.
     - ``make pass-through`` on the routed hierarchy (run record "Closure of
       the clock trees"): both stages in a region at the west edge,
       ``clk_thru`` 98 to 124 ps after its pin at the fast corner, 961 hold
       buffers on the inputs (5,340 before); ``thru_out`` meets its budget
       against ``thru_clk_out`` at both corners. The matched bundle was tried
       and dropped (P3)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Software writes lane 3's next delay in the transfer after an update
       request. The shadow register changes while the ``clk_half`` side is
       still copying it, so the lane gets a value that was not part of the
       update, and coinciding edges can copy a mixture of two values.
     - serious
     - At the request the shadow registers are copied into holding
       registers on ``hclk`` that stay frozen until the acknowledge. A later
       request is held until then.
     - bench run ``updates`` (shadow write right after ``UPDATE``, two
       updates in flight)
   * - S2
     - The DAC outputs have no clock that follows the block's insertion
       delay. With 580 ps of insertion and a 330 ps budget only 3 ps remain
       for the output register and buffer, while timing against the internal
       clock arrival hides the miss.
     - serious
     - Each lane forwards ``clk_dac`` from its output registers' tree as
       ``dac_clk_out``, and ``dac_data`` and ``dac_valid`` are constrained
       against it.
     - sign-off timing of the DAC outputs against ``dac_clk_out`` at every
       corner: met, by 356 ps at the slow corner in the layout's report
   * - S3
     - With ``clk_dac`` stopped after reset, nothing tells the register file,
       so a window read waits for ever. A plain time-out is not enough: an
       abandoned request still in the synchronizer is served when the clock
       returns, and its acknowledge is taken by the next access.
     - serious
     - A toggle of ``clk_half`` is monitored in ``hclk``. When it stops,
       waiting accesses end with ERROR, and later accesses that need
       ``clk_half`` end with ERROR until the abandoned handshake has
       returned to idle on both sides.
     - bench run ``clock_stop``
   * - S4
     - ``clk_obs`` 20 ppm fast fills the FIFO in about 1.2 ms. The feedback
       then arrives 26 samples later than at calibration, the true peak falls
       outside the 32 lags, and words are lost without a mark.
     - serious
     - The capture flushes the FIFO at every start, and a FIFO overflow
       while the feedback window is open marks the capture invalid.
     - bench run ``updates`` (a ten-word FIFO backlog before the start, and a
       capture whose FIFO overflows)
   * - S5
     - Beam input hold is signed off against the mean internal clock
       arrival, while the beam source is clocked from ``beam_clk_qtr``,
       whose port arrival nothing ties to that mean. Data can change up to
       280 ps before the capture edge.
     - serious
     - ``beam_clk_qtr`` is taken from the balanced ``clk_qtr`` tree with a
       port arrival no earlier than the beam registers'.
     - flat check of beam setup and hold against the ``beam_clk_qtr`` port
       (``make beam-inputs``) on the routed hierarchy: setup +1314.2 ps and
       hold +126.2 ps at the slow corner, +1494.1 ps and +57.1 ps at the fast
       one, with ``beam_clk_qtr`` taken behind the delay that balances
       ``clk_qtr`` against ``clk_half``

Layout review
-------------

The first routed pass changed the floorplan, and the change was read against
the requirements and the plan in the same way, by a reading that had no part
in it. Its findings were fixed before the runs recorded in "First routed
pass".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - With the lanes flush with the north edge, the top's ``dac_*`` ports
       have no buffer of their own, which sign-off's electrical check fails
       (368 ports). Added by the layout, the buffers can only stand below
       the lanes, 128 um from their pins, so each DAC output runs about
       260 um out of the 60 ps that the budget leaves the top.
     - serious
     - The lanes stand under a strip of eight rows along the north edge that
       holds the DAC port buffers, each between its lane pin and its port,
       with a core margin above it. The die grows by 3.24 um.
     - top sign-off, electrical and DAC output timing; the floorplan check
       in CI
   * - L2
     - The tap step keeps rows 2 um clear of every macro, so with a strip of
       2.16 um no row over a lane would survive, and the buffers would go to
       the channels, 21 to 38 um from their pins.
     - serious
     - Rows keep clear of the macros' sides only, where the SRAMs have their
       pins; they run up to the macros' north and south edges.
     - top placement: every DAC buffer stands in the strip above its lane
   * - L3
     - The top's M7 straps run up to the north edge, where 26 of the 400 DAC
       ports on M7 fall on a strap or closer to one than its spacing.
     - serious
     - The M5 and M7 straps are kept out of the strip over each lane's pin
       span.
     - top detailed route (no violation)
   * - L4
     - With the core reaching the die's north edge, the top row's rails and
       the buffers' supply pins stand 0.009 um beyond the die.
     - minor
     - A core margin of 1.08 um above the strip.
     - top DRC

Plan changes
------------

A figure of the plan that the measured design overturned is corrected in the
specification and listed here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The plan gave the top 19,000 cells of its own, the estimate in the
       requirements, with no share for any unit. The top synthesizes to
       29,882 cells, 1.6 times as many. More than half of them go to the
       aligner's Farrow, the observation FIFO's entries in flip-flops and the
       register file's four banks of lane configuration.
     - minor
     - The plan gives the top 30,000 cells of its own, with the cells,
       registers and reason of each unit (specification, section "Sizes").
       The design is unchanged.
     - unit runs of the top (run record "Synthesis of the top's units",
       commit ``a9a440a``) and the top's synthesis in the first routed pass:
       29,882 cells, 7,586 registers
   * - P2
     - The plan split the ``clk_dac`` insertion into 300 ps at the top and
       280 ps in the lane. The measured trees, after the top's path from the
       port to the trunks was shortened from about 220 to 150 ps, take 306 to
       313 ps at the top and 141 ps in the lane, so the top missed its share
       while the lane kept 139 ps unused.
     - minor
     - The split is 330 ps at the top and 240 ps in the lane, 570 ps in all,
       5% under the 600 ps target; ``clk_half`` keeps the same split within
       its 710 ps (specification, section "Clock insertion and IR-drop
       budgets").
     - clock tree script on the routed flat design (run record "Closure of
       the clock trees")
   * - P3
     - The plan sends ``thru_out`` and ``thru_clk_out`` east as one repeated
       bundle of matched length. Built as 257 repeater chains in columns, it
       took the east-west tracks over the window SRAMs that the observation
       logic needs; nets there detoured up to six times their length and the
       routing after the ECO's repairs did not close in any of five layouts.
     - moderate
     - ``thru_out`` and ``thru_clk_out`` travel on the repairs' buffers; the
       output budget against ``thru_clk_out`` is met at both corners, and
       the bits reach the pins 433 ps apart instead of matched.
     - run record "Pass-through bundle"; ``make pass-through``
   * - P4
     - The lane constraints gave ``clk_half`` a 40 ps window against
       ``clk_dac`` at the lane's pins, and release 1.0 measured the two
       within 4 ps there, by their late arrivals alone. A crossing inside
       the lane meets the late arrival of one clock against the early
       arrival of the other, and the two share only the path up to
       ``clk_dac``'s port buffer. Counted that way the window was 41.8 ps at
       the slow corner (lane 1, ``clk_dac`` late against ``clk_half``
       early) and 27.4 ps at the fast one, so the lane was timed with 1.8 ps
       less than the top delivered. A narrower window, which would have
       saved hold buffers in the gearbox, is not available.
     - minor
     - The window is defined as above and set to 45 ps, which also covers a
       top that uses its whole 330 ps share with a 4 ps mismatch (about
       44.4 ps); the lane's crossing uncertainties become 73.236 and
       101.471 ps for setup and 53 ps for hold (specification, section
       "Clock insertion and IR-drop budgets"). An independent reading of
       the new budget recomputed every lane's window at both corners from
       the arrivals and found them within 0.1 ps of the report. It also
       noted that the ``clk_dac`` to ``clk_half`` setup uncertainty takes
       3% of the ``clk_half`` period over a ``clk_dac`` interval, which is
       pessimistic by 28 ps and is kept, since the flat design applies the
       capturing clock's uncertainty the same way. The first layout of
       release 1.1 read 46.7 ps at lane 0, from unequal coupling on the two
       trunks' wires; every trunk net now keeps its neighbours three
       spacings away (run record "The lane clock window at lanes 0 and 1").
     - ``make clock-tree-report``, which checks the window at each lane's
       pins in both directions at both corners

Pin plan review
---------------

The pin plan of release 1.2 (specification, section "Pin plan") changes the
block's interface to its neighbours, so it was read by a review that had no
part in it, with the tables, the floorplan scripts and the first lane layout
to the plan. The top's layout to the plan that is judged below came after its
findings. The reading checked every pin
against its layer's tracks and the power straps, the pass-through's route, the
DAC group against ``dac_clk_out`` and the lane's routing, and found the cases
below. It found the tables on their own consistent: every pin on its track at
0.192 um, no group overlapping another, every top DAC pin 4 nm from its lane
pin, and the power keep-outs covering both lane spans. The lane's first layout
to the plan routed 1.6% shorter than release 1.1's with no router violation,
and its DAC group's hold slack moved by about 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The narrower die (568.3 um, from 569.8 um) loses the easternmost VDD
       strap on M9 at x = 567.608 um, where 25 of sign-off's 375 VDD feed
       points stood, so the east end would have had no VDD bump within
       40 um while the top's drop had 0.08% of margin in release 1.1.
     - serious
     - The east VDD bump column stands on the last VDD strap at
       557.608 um, 30 um from the one before it (``signoff/ttd_top.toml``,
       ``[power]``).
     - sign-off's ``ir`` check on the top (run record "Pin plan")
   * - N2
     - At a uniform pitch, 41 of the 257 pass-through pins lie on M6 tracks
       that the top's M6 power straps take, on both edges, so those wires
       cannot run straight across the die on their pins' tracks.
     - moderate
     - None in the pins: the plan keeps one pitch over the whole group, and
       those wires leave their pin's track within the edge margin and cross
       on a free M6 track beside the strap. The band holds 644 free M6
       tracks for the bus, the write bus and other traffic. The
       specification says so.
     - the router's violation count and ``make pass-through`` on the
       routed top (run record "Pin plan")
   * - N3
     - The integration notes still gave release 1.1's outline, pins and DAC
       order, and did not say how the eastern block's beam bus reaches its
       west pins, which an abutted western block covers.
     - moderate
     - doc/integration.rst gives the tables as the contract, what moved and
       why, and the routing channel between blocks that carries the beam
       bus to the M4 pins while the pass-through crosses it straight on M6.
     - the hand-off's pin-table checks on the routed DEF and the LEF
   * - N4
     - 73 of the 130 beam pins on M4 ran into lane 0's delay-buffer SRAM,
       which blocks M1 to M4 from y = 30.24 um, 28 um from the west edge.
     - minor
     - The beam group stands at y = 2.6 to 27.4 um, below the SRAMs, and
       the floorplan stops if a beam pin reaches their south edge.
     - the top's floorplan
   * - N5
     - A rounding in the outline's arithmetic added one site to the top's
       width (568.350 um, an east margin of 10.854 um), and the trunk length
       was quoted as 243 um for 3.5 pitches of 69.12 um (241.92 um).
     - minor
     - The width is computed with a small offset and is 568.296 um, with
       margins of 10.8 um. The trunk is quoted as 242 um.
     - the top's floorplan log

Time-out ECO review
-------------------

The feedback time-out of release 1.3 and its ECO plan were read against the
requirements before the RTL patch was settled, from the specification, the
interface specification and the ECO's sign-off configuration alone. These
cases failed on the first draft.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The start layout's rows are full of filler cells, so a legalizer with
       every start cell locked finds no site for the new cells, and a refill
       could show in the [frozen] comparison.
     - serious
     - The patch takes the filler cells out, legalizes the new cells among
       the locked start cells and places the fillers again. [frozen]
       placement and the cell figures leave the fillers out, as the ECO's
       sign-off shows (0 placement changes, 96 cells added).
     - the ECO's frozen and goals checks (run record "Functional ECO 1")
   * - E2
     - [frozen] kept placement and the clock tree with no exception named,
       although the plan removed old gates and added a clock sink.
     - moderate
     - The delta leaves the old logic in place, so no start cell is
       removed. The added register is the one exception, with its reason.
     - the ECO's frozen check
   * - E3
     - The patched testbench and its case file stand outside the lock,
       which holds only the base bench.
     - moderate
     - None in the project, since the lock is not the project's to extend.
       The bench patch is written from the specification by an engineer who
       did not write the RTL patch, its checks are shown to fail on the
       unpatched RTL and on the one-cycle fault, and the base bench stays
       equal to the lock.
     - the ECO's bench, mutants and fault; ``signoff lock``
   * - E4
     - ``rst_obs_n`` held from before the window opened until after T was
       a cut in W by "Capture" and a time-out in T by the time-out table.
     - moderate
     - A capture is cut only when the read side sees the write side stop in
       an open-window cycle. A write side held in reset from before W leads
       to the time-out. "Capture", "What each reset does alone" and the
       table say so alike.
     - bench run ``timeout``
   * - E5
     - How soon ``hclk`` sees the engine idle was not given, so a start
       racing the end of a run had two outcomes.
     - moderate
     - The busy synchronizer is listed among the asynchronous crossings.
       The interface gives the ``hclk`` edge at which the busy view falls
       and the outcome of an ``OBS_CMD`` right after a status read.
     - bench run ``timeout``
   * - E6
     - S and the cycle that a status read samples were not tied to a port
       event, so the time-out's cycles could not be checked at the ports.
     - moderate
     - The interface ("Handshake timing") counts both in ``clk_half`` edges
       after the request edge R. The verification table has rows for the
       time-out.
     - bench run ``timeout``
   * - E7
     - The plan named only [frozen], equiv and rtl for the ECO top, though
       the added flop lengthens a scan chain and needs a known value after
       reset.
     - moderate
     - Every project script runs on the ECO top in ``make signoff``, the
       scan shift with its chains traced from the ECO netlist.
     - ``make signoff``
   * - E8
     - "Ends at once" for a cut capture and "from T + 2" for the time-out
       gave different cycles for the same end.
     - moderate
     - "Capture" gives the cut's cycles (``invalid`` from X + 1, ``done``
       and ``busy`` low from X + 2), and the time-out ends the same way.
     - bench runs ``observe`` and ``timeout``
   * - E9
     - The 256th word and an overflow both in cycle T had two outcomes.
     - minor
     - The word wins over the time-out and the overflow cuts the capture:
       ``invalid`` and ``overflow`` set, ``timeout`` low.
     - bench run ``timeout``
   * - E10
     - The wait counter's values were not given, and a counter that times
       out at zero gives a window of 4097 cycles.
     - minor
     - The specification gives the counter's value in S + 1, W, W + 1 and
       T.
     - bench run ``timeout`` at ``OBS_OFFSET`` 0 and a larger offset
   * - E11
     - The goals' estimate of removed cells and rerouted nets had no
       derivation, and cones share logic, so fewer old gates fall away than
       are copied.
     - minor
     - Kept as set. The first ECO run copied whole cones and missed the nets'
       goal (668 against 400). The delta that followed leaves the old logic
       in place: 96 cells added, none removed, 189 nets rerouted.
     - the ECO's goals check (run record "Functional ECO 1")
   * - E12
     - Register names carry a suffix that synthesis derives from the reset
       and enable form, which a patch may change.
     - minor
     - Registers are matched without the suffix, and a name that matches
       nothing stops the patch.
     - the logic patch's log, then equiv
   * - E13
     - With "There is no time-out" deleted, nothing said how release 1.2's
       top behaves.
     - minor
     - One sentence under "Feedback time-out".
     - the base bench, unchanged
