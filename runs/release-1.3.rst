Release 1.3
===========

Release 1.3 is commit ``10424ee``. It adds the feedback time-out
(``OBS_STATUS[6]``) as functional ECO 1 on release 1.2's routed top
(specification, "Feedback time-out" and "Functional ECOs"; run record
"Functional ECO 1"), and its clock-tree check holds every SRAM clock pin to
the insertion and skew targets (run record "SRAM clock pins in the clock-tree
check"). It was made on this machine from a clean clone of that commit, with
an empty home folder and only the installed tools, in the release procedure
of run record "Release 1.2" with one change of order, given below. Every step
passed. The commits after ``10424ee`` change documents and records only.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - 34 of 34 steps passed
     - 178.1 min (16:42 to 19:40 UTC)
   * - layout, both levels to GDS with their pictures
     - passed
     - 13.6 min
   * - sign-off, ``ttd_lane``
     - SIGNOFF PASS, 26 checks
     - 21.7 min
   * - sign-off, ``ttd_top`` (release 1.2's top, the ECO's start)
     - SIGNOFF PASS, 28 checks
     - 50.4 min
   * - the ECO top to GDS with its pictures
     - passed
     - 3.8 min
   * - sign-off, ``ttd_top_eco1``
     - SIGNOFF PASS, 30 checks
     - 54.3 min
   * - the project's 29 scripts (17 on the base top, 12 on the ECO top)
     - all passed (below)
     - 34.3 min
   * - commit of the ECO top's sign-off record (``93f74b6``)
     - runs/signoff.csv with the rows of ``ttd_top_eco1``
     - 19:13 UTC
   * - ``make release``, ``ttd_lane``
     - SIGNOFF PASS, 27 checks (``record`` added)
     - 22.9 min, beside the project's scripts
   * - ``make release``, ``ttd_top_eco1``
     - SIGNOFF PASS, 31 checks (``record`` added)
     - 50.4 min, beside the scripts for its first 4.5
   * - ``make publish`` and its commit (``77f713b``)
     - the ECO top's routed picture and ratio-crossing report; the record
       and the other pictures unchanged
     - under a minute
   * - ``make handoff handoff-faults``
     - 22 views and 7 checks passed, each check failed on its bad input
     - 3.1 min

The change of order: the record that ``make release`` compares with was
committed as soon as the ECO top's sign-off had written it, and ``make
release`` started then, while ``make signoff`` ran the project's scripts. The
ECO top's ratio-crossing report, made after that commit, therefore names
``93f74b6``, which differs from ``10424ee`` only in runs/signoff.csv. The base
top's report was made before it and names ``10424ee``. ``make publish`` ran after ``make
signoff`` had passed, as before.

Sign-off did not apply ``lock`` at any level, because a clean clone has no
lock beside it, and ``signoff lock`` passed in the working tree on the same
commit. It did not apply ``antenna`` (the kit has no antenna rules) and
``rebuilt`` (no committed view), nor ``frozen`` and ``faults`` at the lane and
the base top, nor ``macros`` and ``levels`` at the lane, because the
configurations name nothing for them. signoff/pending held two rows,
``power_target`` and ``lane_hold_buffers``, as in release 1.2.

Layout
------

The release build's lane and base top are release 1.2's files (SHA-256 of
``ttd_lane.def`` ``e6c60503``, ``ttd_top.def`` ``df47f6b1``, ``ttd_top.v``
``08caf9be``), and the ECO top's are those of the working build of run record
"Functional ECO 1" (``ttd_top.def`` ``6e642b35``, ``ttd_top.v``
``964c4d85``). Sign-off's frozen and goals checks of the ECO top read 96 cells
added (95 gates and ``u_obs_path.u_capture.timeout``), none removed, resized
or moved, and 189 nets rerouted, against goals of 260, 260, 0, 0 and 400.

Figures against release 1.2, from the release builds, with the hold buffers
from ``make eco1-hold-buffers``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow: lane / top / flat (ps)
     - +25.8 / +114.9 / +27.7
     - +25.8 / +114.9 / +27.7
   * - hold slack, fast: lane / top / flat functional (ps)
     - +8.1 / +7.6 / +10.4
     - +8.1 / +7.7 / +10.4
   * - DAC outputs, slow / fast: setup, hold (ps)
     - +351.0 / +480.0, +76.1 / +24.1
     - +351.0 / +480.0, +76.1 / +24.1
   * - ``clk_half`` skew, slow / fast (ps)
     - 30.4 without the SRAMs
     - 56.7 / 38.4 with the 18 SRAM clock pins
   * - ``test_clk`` skew, slow / fast (ps)
     - 53.9 / 36.3 without the SRAMs
     - 76.0 / 39.9 with the 18 SRAM clock pins
   * - lane clock window, slow / fast (ps)
     - 40.1 / 24.4
     - 40.1 / 24.4
   * - hold buffers, lane / top
     - 257 / 1,936
     - 257 / 1,936
   * - top: synthesized cells / cell area (um2) / routed wire (um)
     - 29,921 / 5,989.8 / 662,890
     - 29,990 / 5,998.6 / 663,909
   * - workload power, top with lanes (mW, typical, estimate)
     - 210.87
     - 210.87
   * - static IR drop, top (estimate)
     - 2.43%
     - 2.43%
   * - top mutants, all / control
     - 87% / 80%
     - 87% / 80%
   * - top coverage, lines / branches
     - 96.4% / 95.4%
     - 96.8% / 95.8%

The ECO top's synthesized cells are those of the patched RTL synthesized like
release 1.2's top, which sign-off's equivalence check compares. The routed
ECO database keeps release 1.2's gates and adds the delta.

The project's scripts
---------------------

On the lane and the base top all 17 passed, as in release 1.2.
``clock-tree-report`` now counts the SRAM clock pins, and ``timing-faults``
also shows the clock-tree check failing with lane 3's delay-buffer write clock
400 ps late (``clk_half`` insertion 859.5 ps at that pin, skew 460.8 ps). On
the ECO top:

.. list-table::
   :header-rows: 1

   * - Script
     - Last line of its run
   * - ``eco1-scan-shift``
     - SCAN PASS: 16 chains flushed on the ECO netlist, broken chain caught
   * - ``eco1-reset-known``
     - RESET PASS: no control output unknown on the ECO netlist with the lane
       RTL
   * - ``eco1-flat-timing``
     - no failing endpoint in either mode at either corner
   * - ``eco1-clock-tree-report``
     - 0 failed in both modes at both corners, every SRAM clock pin counted
   * - ``eco1-ratio-crossings``
     - every required crossing present (doc/ratio_crossings.rst is this
       run's report)
   * - ``eco1-beam-inputs``
     - setup and hold met against the ``beam_clk_qtr`` pin, worst hold
       60.4 ps (fast)
   * - ``eco1-pass-through``
     - both budgets met at the pins; ``thru_out`` 141.8 ps apart at the fast
       corner
   * - ``eco1-dac-group``
     - 8 lanes reported at both corners
   * - ``eco1-slvt-share``
     - 6.5% of the hierarchy's cells with fill and taps, limit 28%
   * - ``eco1-hold-buffers``
     - lane 257, top 1,936 at the fast corner
   * - ``eco1-pin-table``
     - every port of the top's table at its row in the ECO top's DEF
   * - ``eco1-equivalence-final``
     - EQUIVALENT: the ECO netlist equal to the patched RTL

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, three Liberty views, three SPEF
files and two SDC files of each level, the top's from the ECO database. Its
manifest, copied unchanged to runs/release-1.3-handoff.rst by ``make
publish-handoff RELEASE=1.3``, lists each with its stage, source and SHA-256,
and names commit ``77f713b`` as clean. The top's slow, fast and typical
models agree with flat timing of its ports on every one of 4,923 arcs, the
LEF pins of both levels (175 and 1,244) match the GDS's pin shapes and
labels, and every port of both pin tables stands at its row in the routed DEF
and in the LEF. ``make handoff-faults`` showed each of these checks, and the
constraint read-back, failing on its bad input, as in release 1.2.

Known weaknesses of the checks
------------------------------

Those listed in run record "Release 1.2" hold for this build too, with the
figures given there. The ECO adds these:

* The time-out bench takes the cycle that a status read samples from its own
  first reads, not from the interface's count, and finds the cuts around T by
  trying neighbouring cycles (run record "Functional ECO 1").
* No mutant of either draw fell on the ``timeout`` register, the time-out term
  or status bit 6. Those rest on the fault runs, which moved the time-out one
  cycle early and one cycle late and ran the unpatched RTL, each failing both
  time-out runs.
* The SRAMs' clock arrivals are taken at their pins. The kit gives no view of
  the macros' internal clock delay to add.
