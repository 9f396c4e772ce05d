Release 1.0
===========

Release 1.0 is commit ``f7e7e85``. It was made on this machine from a clean
clone of that commit, with an empty home folder and only the installed tools,
in three steps: ``make signoff``, then ``make release`` (sign-off's release
bars at each level, on the same build), then ``make handoff handoff-faults``.
Every step passed. The commits after ``f7e7e85`` change documents and
records, add the typical-corner model check to ``make handoff`` and the
proofs of both routed netlists to ``make signoff`` (below). None of them
changes the layout or its constraints.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - 16 of 16 steps passed
     - 64.5 min (21:57 to 23:02 UTC)
   * - layout, both levels to GDS with their pictures
     - passed
     - 8.7 min
   * - sign-off, ``ttd_lane``
     - SIGNOFF PASS, 27 checks
     - 14.6 min
   * - sign-off, ``ttd_top``
     - SIGNOFF PASS, 29 checks
     - 35.1 min
   * - the project's 13 scripts
     - all passed (below)
     - 6.1 min
   * - ``make release``, ``ttd_lane``
     - SIGNOFF PASS, 28 checks (``record`` added)
     - 15.4 min
   * - ``make release``, ``ttd_top``
     - SIGNOFF PASS, 30 checks (``record`` added)
     - 37.0 min
   * - ``make handoff handoff-faults``
     - 22 views and 4 checks passed, each check failed on its bad input
     - 1.8 min

Sign-off did not apply ``frozen``, ``rebuilt`` and ``faults`` at either
level, nor ``macros`` and ``levels`` at the lane, because the configuration
names nothing for them, and ``antenna`` at neither, because the kit has no
antenna rules. signoff/pending was empty.

Layout
------

The release build's final DEFs and netlists are identical to those of the
development build of ``029e36d`` (SHA-256 of ``ttd_lane.def`` ``830ff6c5``,
``ttd_top.def`` ``044bb729``, ``ttd_lane.v`` ``67775c7a``, ``ttd_top.v``
``294a85ab``), and so are the reports of the project's timing scripts, byte
for byte. ``--record`` left runs/signoff.csv unchanged.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Last line of its run
   * - ``scan-shift-lane``
     - SCAN PASS: 4 chains flushed on the lane's routed netlist, broken chain
       caught
   * - ``scan-shift-top``
     - SCAN PASS: 16 chains of 3,028 to 3,030 flops flushed on the top's
       routed netlist, broken chain caught
   * - ``reset-known``
     - RESET PASS on the RTL and the top's synthesized netlist
   * - ``divider-phase-netlist``
     - DIVIDER PASS on the routed top, the faulty half gate caught
   * - ``divider-phase``
     - BENCH PASS on the RTL
   * - ``divider-phase-timed``
     - DIVIDER PASS with the layout's delays at both corners, 9 releases a
       corner; 3 timing-check reports at the synchronizer's stages (slow,
       release at phase 0.39), none elsewhere
   * - ``flat-timing``
     - no failing endpoint in either mode at either corner
   * - ``clock-tree-report``
     - 0 failed in both modes at both corners
   * - ``slvt-share``
     - 6.9% of the hierarchy's logic cells, limit 28%
   * - ``ratio-crossings``
     - every required crossing present (doc/ratio_crossings.rst is this
       run's report)
   * - ``beam-inputs``
     - setup and hold met against the ``beam_clk_qtr`` pin, worst hold
       57.1 ps (fast)
   * - ``pass-through``
     - both budgets met at the pins; ``thru_out`` 218.3 ps apart at the fast
       corner, 433.1 ps at the slow
   * - ``timing-faults``
     - the clock-tree, SLVT, beam-input, pass-through and crossing checks
       each failed on their bad inputs

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, three Liberty views, three SPEF
files and two SDC files of each level from the release build. Its
manifest, copied unchanged to runs/release-1.0-handoff.rst as
scripts/handoff/manifest.py generated it, lists each with its stage and
SHA-256. The views themselves are not committed. The top's slow and fast
models agree with flat timing of its ports on every one of 4,923 arcs within
1% or 0.5 ps, and the LEF pins of both levels (175 and 1,244) match the GDS's
pin shapes and labels. ``make handoff-faults`` showed each of these checks
and the constraint read-back failing on its bad input.

Figures against the README
--------------------------

Each README figure was compared with the release run's own output. All are
equal.

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
   * - setup: lane +27.8 ps, top +119.3 ps
     - sign-off figures ``setup_slack_ns`` 0.027809 and 0.119266
   * - hold: lane +9.7 ps, top +1.9 ps
     - ``hold_slack_ns`` 0.009742 and 0.001882
   * - flat setup +29.5 ps, flat hold +10.3 ps in both modes, +13.6 ps at the
       outputs in shift
     - ``flat-timing``: ``clk_dac_gated`` +29.5 (slow), worst hold +10.3 in
       each mode (fast), output groups +13.6 (``scan_out``, shift, fast)
   * - DAC +355.0 / +483.3, hold +77.6 / +25.8 ps
     - ``flat-timing`` output groups
   * - beam +1291.6 / +1480.9, hold +49.6 / +11.6 ps; at the pin
       +1314.2 / +1494.1 and +126.2 / +57.1 ps
     - ``flat-timing`` and ``beam-inputs``
   * - feedback ADC setup +601.2 / +830.7 ps
     - ``flat-timing``
   * - pass-through entry +476.4 / +726.5, hold +104.0 / +24.9 ps; exit
       +164.9 / +508.6, hold +186.0 / +96.1 ps
     - ``pass-through``
   * - AHB-Lite setup at least +807.6 / +1381.4 ps, outputs' hold
       +203.0 / +93.2 ps
     - ``flat-timing``
   * - insertion: ``clk_dac`` 455, ``clk_half`` 451, ``clk_qtr`` 425,
       ``clk_obs`` 174, ``clk_thru`` 203, ``hclk`` 205, ``test_clk`` 546 ps
     - ``clock-tree-report``, slow corner
   * - split: top 306 to 313 ps, lane 141 ps
     - ``clock-tree-report``
   * - skew: at most 42 ps in a functional domain, ``test_clk`` 56.2 / 58.3 ps
     - ``clock-tree-report``
   * - crossings: half-to-dac 3 to 9 ps, qtr-to-half 20 / 14 ps
     - ``ratio-crossings``
   * - SLVT 6.9% of 276,896 logic cells (lane 6.2%, top 10.9%)
     - ``slvt-share``
   * - IR drop lane 0.21%, top 2.55%, together 2.76%
     - ``ir_drop_pct`` 0.21 and 2.546
   * - power 18.43 mW lane, 212.99 mW top with the lanes
     - ``power_mw`` 18.432 and 212.989
   * - latency 18.0, aligner loop 10, 2.0 samples a cycle
     - bench figures at both levels
   * - synthesis: lane 27,504, top 30,043 cells
     - ``synth_cells``
   * - routed: lane 29,075, top 44,296 logic cells
     - ``placed_cells`` and ``slvt-share``
   * - outlines 62.856 x 125.820 and 569.808 x 193.050 um
     - ``die_width_um`` and ``die_height_um``
   * - mutants lane 90% and 85%, top 87% and 80%
     - ``mutants_percent`` and ``control_mutants_percent``
   * - coverage lane 100% and 100%, top 96.4% and 95.4%
     - ``lines_percent`` and ``branches_percent``
   * - 16 chains of 3,028 to 3,030 flops
     - ``scan-shift-top``

What the run did not cover
--------------------------

* The Farrow length and its usable bandwidth come from the reference model
  (``python3 model/coefficients.py``), which ``make signoff`` does not run.
* The hand-off's typical Liberty views were written but not checked against
  flat timing in the release, whose flat timing loaded the slow and fast
  corners only. ``make handoff`` checks the top's typical model since the
  commit after the release; run on the development build, whose views equal
  the release's (SHA-256 as in the manifest), it passed 4,923 of 4,923 arcs.
* Sign-off's equivalence check is not a full proof at either level: 1,177 of
  15,413 compare points in the lane (the Farrow's Horner products) and 722 of
  25,699 at the top (the aligner's accumulator) rest on 20,000 random cycles.
  The lane's placed netlist is proved equal to the RTL by the equivalence
  checker in CI. The routed netlists were not proved in the release run.
  After it, on the development build, whose routed netlists are the same
  files (SHA-256 ``67775c7a`` and ``294a85ab``), ``make
  lane-equivalence-final`` proved the lane equal to the RTL in 24 s, and the
  new ``make top-equivalence-final`` proved the top, with the lanes as black
  boxes and ``test_mode`` and ``scan_en`` held low, in 2.9 minutes
  (EQUIVALENT, exit 0). ``make top-equivalence-fault`` showed the top's proof
  coming out NOT-EQUIVALENT on a copy whose ``u_regfile.u_ahb_slave.state[1]``
  register takes its input inverted. ``make signoff`` runs all three since.
* Sign-off's DRC ran on 36 of the lane's 91 windows and 228 of the top's
  1,140, as it draws them, and judged no marker in the rules that stock
  blocks break too. The kit has no LVS deck, so LVS traced metal and vias to
  the cells' pins.
* The power figures come from a run without cell delays, so glitch power is
  left out, and the SRAMs' typical-only views make the top's power and IR
  drop estimates.

After the release
-----------------

``make signoff`` was run once more from a clean clone of ``bb70203``, the
release with the later checks, and passed all 19 of its steps in 78.7
minutes: the 16 of the release, with the same layout (DEF SHA-256
``830ff6c5`` and ``044bb729``) and SIGNOFF PASS at both levels, and the proofs
of both routed netlists and the top's proof failing on its faulty copy.
runs/signoff.csv was again unchanged.

