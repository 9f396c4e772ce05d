Release 1.2
===========

Release 1.2 is commit ``80ed928``. It fixes every signal pin of both levels
to the pin plan (specification, section "Pin plan"). It was made on this
machine from a clean clone of that commit, with an empty home folder and only
the installed tools, in the release procedure of the README: ``make
signoff``, ``make publish`` and a commit of what it copied (``94e39e6``),
``make release`` on the same build, ``make handoff handoff-faults``, and
``make publish-handoff RELEASE=1.2``. Every step passed. The commits after
``80ed928`` change documents and records only. None of them changes the
layout, its constraints or the scripts.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - 20 of 20 steps passed
     - 126.9 min (15:58 to 18:05 UTC)
   * - layout, both levels to GDS with their pictures
     - passed
     - 16.6 min
   * - sign-off, ``ttd_lane``
     - SIGNOFF PASS, 26 checks
     - 31.2 min, beside a CI trial and timing runs in the working copy
   * - sign-off, ``ttd_top``
     - SIGNOFF PASS, 28 checks
     - 61.2 min
   * - the project's 17 scripts
     - all passed (below)
     - 18.0 min
   * - ``make publish`` and its commit
     - the three pictures, doc/ratio_crossings.rst and runs/signoff.csv
       copied and committed as ``94e39e6``
     - under a minute
   * - ``make release``, ``ttd_lane``
     - SIGNOFF PASS, 27 checks (``record`` added)
     - 21.5 min
   * - ``make release``, ``ttd_top``
     - SIGNOFF PASS, 29 checks (``record`` added)
     - 80.6 min
   * - ``make handoff handoff-faults``
     - 22 views and 7 checks passed, each check failed on its bad input
     - 4.5 min

Sign-off did not apply ``lock`` at either level, because a clean clone has no
lock beside it, and ``signoff lock`` passed in the working tree on the same
commit. It did not apply ``frozen``, ``rebuilt`` and ``faults`` at either
level, nor ``macros`` and ``levels`` at the lane, because the configuration
names nothing for them, and ``antenna`` at neither, because the kit has no
antenna rules. signoff/pending held two rows, ``power_target`` and
``lane_hold_buffers``.

Layout
------

The release build's final DEFs are identical to those of run 3 of run record
"Pin plan" in the working copy (SHA-256 of ``ttd_lane.def`` ``e6c60503``,
``ttd_top.def`` ``df47f6b1``, ``ttd_top.v`` ``08caf9be``). ``make signoff``
wrote nothing into the tracked files: ``--record`` wrote the figures into
``build/signoff/signoff.csv`` and the pictures went to ``build/pictures``, and
``make publish`` copied both, with the ratio-crossing report, into doc/ and
runs/. The report names commit ``80ed928`` with no uncommitted changes.

Every pin of both levels stands at its table's row. The floorplan check on
the placed DEFs, in the CI trial of ``4e8bc6b`` (the release's scripts, with
records added), and the hand-off's pin-table check on the routed DEFs and the
LEFs (below) found 172 lane pins and 1,241 top pins at their rows with no
miss.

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
     - DIVIDER PASS with the layout's delays at both corners
   * - ``flat-timing``
     - no failing endpoint in either mode at either corner
   * - ``clock-tree-report``
     - 0 failed in both modes at both corners
   * - ``slvt-share``
     - 6.0% of the hierarchy's logic cells, limit 28%
   * - ``ratio-crossings``
     - every required crossing present (doc/ratio_crossings.rst is this
       run's report)
   * - ``beam-inputs``
     - setup and hold met against the ``beam_clk_qtr`` pin, worst hold
       60.4 ps (fast)
   * - ``pass-through``
     - both budgets met at the pins; ``thru_out`` 142.5 ps apart at the fast
       corner, 253.2 ps at the slow
   * - ``dac-group``
     - 8 lanes reported at both corners
   * - ``timing-faults``
     - the clock-tree, SLVT, beam-input, pass-through and crossing checks
       each failed on their bad inputs
   * - ``lane-equivalence-final``
     - EQUIVALENT: the lane's routed netlist equal to the RTL
   * - ``top-equivalence-final``
     - EQUIVALENT: the top's routed netlist equal to the RTL, the lanes as
       black boxes, ``test_mode`` and ``scan_en`` held low
   * - ``top-equivalence-fault``
     - the proof failed as expected on the inverted input of
       ``u_regfile.u_ahb_slave.state[1]``

DAC group
---------

``make dac-group`` reports each lane's data and valid arrivals at the top's
pins against ``dac_clk_out[i]`` at its pin, from flat timing. All eight lanes
agree within 2.8 ps. The same script on release 1.1's layout gave a spread of
74.8 to 75.2 ps (slow, late) and 28.3 to 28.4 ps (fast, early).

.. list-table::
   :header-rows: 1

   * - Corner, arrivals
     - ``dac_clk_out`` at its pin (ps)
     - Data and valid (ps)
     - Spread (ps)
     - Data minus ``dac_clk_out`` (ps)
   * - slow, late
     - 483.7 to 486.4
     - 606.2 to 695.2
     - 86.2 to 86.4
     - 122.5 to 208.9
   * - slow, early
     - 414.2 to 416.6
     - 517.9 to 600.7
     - 80.3 to 80.5
     - 103.7 to 184.2
   * - fast, late
     - 309.1 to 311.5
     - 359.6 to 401.4
     - 39.3 to 39.4
     - 50.5 to 89.9
   * - fast, early
     - 267.9 to 270.0
     - 311.1 to 349.0
     - 35.8 to 35.9
     - 43.1 to 79.0

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, three Liberty views, three SPEF
files and two SDC files of each level from the release build. Its manifest,
copied unchanged to runs/release-1.2-handoff.rst by ``make publish-handoff
RELEASE=1.2``, lists each with its stage and SHA-256, and names commit
``94e39e6`` as clean. The views themselves are not committed. The top's slow,
fast and typical models agree with flat timing of its ports on every one of
4,923 arcs, and the LEF pins of both levels (175 and 1,244) match the GDS's
pin shapes and labels. The pin-table check found all 172 lane ports and all
1,241 top ports at their rows in the routed DEF and in the LEF of each level.
``make handoff-faults`` showed the model check failing on a shifted hold arc
and on the fast model against slow flat timing, the pin check and the
pin-table check failing on an abstract with one pin moved by 0.5 um and
another on the wrong layer, the pin-table check failing on a routed DEF with
one pin moved by one track, and the constraint read-back failing on a
mode-dependent SDC and on a written file with one line added.

Figures against the README
--------------------------

Each README figure was compared with the release run's own output. All are
equal. The hold-buffer counts come from ``make hold-buffers``, which ``make
signoff`` does not run; it was run on run 3 of run record "Pin plan" in the
working copy, whose final DEFs are the release's files.

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
   * - setup: lane +25.8 ps, top +114.9 ps
     - sign-off figures ``setup_slack_ns`` 0.025756 and 0.1149
   * - hold: lane +8.1 ps, top +7.6 ps
     - ``hold_slack_ns`` 0.008096 and 0.007608
   * - flat setup +27.7 ps; flat hold +10.4 ps functional, +8.0 ps shift,
       +11.8 ps at the outputs in shift
     - ``flat-timing``: ``clk_dac_gated`` +27.7 (slow), worst hold +10.4
       (``clk_half``, fast) and +8.0 (``test_clk``, fast), output groups
       +11.8 (``scan_out``, shift, fast)
   * - DAC +351.0 / +480.0, hold +76.1 / +24.1 ps
     - ``flat-timing``, groups ``dac_clk_out_0`` to ``_7``
   * - DAC group spread 86.4 ps (slow, late) and 35.9 ps (fast, early),
       data 122.5 to 208.9 and 43.1 to 79.0 ps after ``dac_clk_out``
     - ``dac-group``
   * - beam +1354.9 / +1507.6, hold +50.9 / +13.0 ps; at the pin
       +1377.1 / +1521.2 and +132.1 / +60.4 ps
     - ``flat-timing`` (``clk_qtr``) and ``beam-inputs``
   * - feedback ADC setup +708.6 / +871.7 ps
     - ``flat-timing`` (``clk_obs``)
   * - pass-through entry +492.9 / +738.4, hold +114.8 / +24.2 ps; exit
       +285.3 / +548.5, hold +218.7 / +130.6 ps; bits 253 ps apart (slow)
     - ``pass-through``
   * - AHB-Lite setup at least +893.8 / +1401.0 ps, outputs' hold
       +182.2 / +79.5 ps
     - ``flat-timing`` (``hclk``, output ports)
   * - insertion: ``clk_dac`` 425 at the lanes (459 at the divider),
       ``clk_half`` 455, ``clk_qtr`` 439, ``clk_obs`` 163, ``clk_thru`` 226,
       ``hclk`` 199, ``test_clk`` 463 ps
     - ``clock-tree-report``, slow corner
   * - split: top 276 to 284 ps, lane 141 and 157 ps
     - ``clock-tree-report``
   * - lane window at most 40.1 ps slow, 24.4 ps fast
     - ``clock-tree-report``
   * - skew: at most 30.4 ps in a functional domain, ``test_clk`` 53.9 / 36.3 ps
     - ``clock-tree-report``
   * - crossings: half-to-dac 14.4 to 17.0 ps, qtr-to-half 11.4 ps (slow)
     - ``clock-tree-report``
   * - SLVT 6.0% of 272,483 logic cells (lane 5.4%, top 9.7%)
     - ``slvt-share``
   * - IR drop lane 0.24%, top 2.43%, together 2.68%
     - ``ir_drop_pct`` 0.243 and 2.432
   * - power 18.30 mW lane, 210.87 mW top with the lanes
     - ``power_mw`` 18.2995 and 210.869
   * - routed wire 92,282 um lane, 662,890 um top
     - ``wire_length_um``
   * - latency 18.0, aligner loop 10, 2.0 samples a cycle
     - bench figures at both levels
   * - synthesis: lane 27,718, top 29,921 cells
     - ``synth_cells``
   * - routed: lane 29,031, top 40,235 logic cells
     - ``slvt-share``
   * - outlines 62.856 x 125.820 and 568.296 x 192.780 um
     - ``die_width_um`` and ``die_height_um``
   * - mutants lane 90% and 85%, top 87% and 80%
     - ``mutants_percent`` and ``control_mutants_percent``
   * - coverage lane 100% and 100%, top 96.4% and 95.4%
     - ``lines_percent`` and ``branches_percent``
   * - 16 chains of 3,028 to 3,030 flops
     - ``scan-shift-top``
   * - hold buffers: lane 257, top 1,936
     - ``make hold-buffers`` on the same layouts
