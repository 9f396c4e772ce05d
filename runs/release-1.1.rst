Release 1.1
===========

Release 1.1 is commit ``13ef397``. It was made on this machine from a clean
clone of that commit, with an empty home folder and only the installed tools,
in three steps: ``make signoff``, then ``make release`` (sign-off's release
bars at each level, on the same build), then ``make handoff handoff-faults``.
Every step passed. The commits after ``13ef397`` change documents and records
only. None of them changes the layout, its constraints or the scripts.

A first build for this release, from ``a04495c`` (the layout of
``1636e60``), passed sign-off at both levels but failed the lane clock window
in ``make clock-tree-report`` at lanes 0 and 1. Its cause lay in the clock
trunks' wires, and the two flow changes that closed it are the last commits
before the release (run record "The lane clock window at lanes 0 and 1").
That build was stopped before ``make release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - 19 of 19 steps passed
     - 140.0 min (09:28 to 11:48 UTC)
   * - layout, both levels to GDS with their pictures
     - passed
     - 16.3 min
   * - sign-off, ``ttd_lane``
     - SIGNOFF PASS, 26 checks
     - 33.6 min
   * - sign-off, ``ttd_top``
     - SIGNOFF PASS, 28 checks
     - 71.6 min, with other jobs on the machine
   * - the project's 16 scripts
     - all passed (below)
     - 18.6 min
   * - ``make release``, ``ttd_lane``
     - SIGNOFF PASS, 27 checks (``record`` added)
     - 28.1 min
   * - ``make release``, ``ttd_top``
     - SIGNOFF PASS, 29 checks (``record`` added)
     - 71.0 min
   * - ``make handoff handoff-faults``
     - 22 views and 5 checks passed, each check failed on its bad input
     - 4.7 min

Sign-off did not apply ``lock`` at either level, because a clean clone has no
lock beside it, and ``signoff lock`` passed in the working tree on the same
commit. It did not apply ``frozen``, ``rebuilt`` and ``faults`` at either
level, nor ``macros`` and ``levels`` at the lane, because the configuration
names nothing for them, and ``antenna`` at neither, because the kit has no
antenna rules. signoff/pending held two rows, ``power_target`` and
``lane_hold_buffers``.

Layout
------

The release build's final DEFs are identical to those of the scratch run that
closed the lane window (run b of "The lane clock window at lanes 0 and 1";
SHA-256 of ``ttd_lane.def`` ``4c1e532c``, ``ttd_top.def`` ``4ff5db21``,
``ttd_top.v`` ``c9849f1e``). The lane's layout is that of the first build of
this release. ``--record`` wrote release 1.1's figures into
runs/signoff.csv, and the layout step drew the three pictures in
doc/images, which are committed from this run. doc/ratio_crossings.rst is this
run's report; it names its commit "with uncommitted changes" because those
pictures and runs/signoff.csv had been rewritten in the clone by then.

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
       corner, no timing-check report; the faulty gate caught
   * - ``flat-timing``
     - no failing endpoint in either mode at either corner
   * - ``clock-tree-report``
     - 0 failed in both modes at both corners
   * - ``slvt-share``
     - 6.5% of the hierarchy's logic cells, limit 28%
   * - ``ratio-crossings``
     - every required crossing present (doc/ratio_crossings.rst is this
       run's report)
   * - ``beam-inputs``
     - setup and hold met against the ``beam_clk_qtr`` pin, worst hold
       59.3 ps (fast)
   * - ``pass-through``
     - both budgets met at the pins; ``thru_out`` 152.2 ps apart at the fast
       corner, 280.3 ps at the slow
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

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, three Liberty views, three SPEF
files and two SDC files of each level from the release build. Its manifest,
copied unchanged to runs/release-1.1-handoff.rst as
scripts/handoff/manifest.py generated it, lists each with its stage and
SHA-256, and names the three tracked files that ``make signoff`` had
rewritten in the clone (the two routed pictures and runs/signoff.csv). The
views themselves are not committed. The top's slow, fast and typical models
agree with flat timing of its ports on every one of 4,923 arcs within 1% or
0.5 ps, and the LEF pins of both levels (175 and 1,244) match the GDS's pin
shapes and labels. ``make handoff-faults`` showed the model check failing on
a shifted hold arc and on the fast model against slow flat timing, the pin
check on a GDS with pin shapes removed, and the constraint read-back on a
mode-dependent SDC and on a written file with one line added.

Figures against the README
--------------------------

Each README figure was compared with the release run's own output. All are
equal. The hold-buffer counts and the power breakdown come from scripts that
``make signoff`` does not run: ``make hold-buffers`` and ``make
power-breakdown`` were run on the scratch build of run b, whose layouts are
the release's files, the breakdown on this run's own sign-off power runs.

.. list-table::
   :header-rows: 1

   * - README figure
     - Release run
   * - setup: lane +35.0 ps, top +182.0 ps
     - sign-off figures ``setup_slack_ns`` 0.034983 and 0.182014
   * - hold: lane +7.6 ps, top +6.4 ps
     - ``hold_slack_ns`` 0.007639 and 0.006391
   * - flat setup +36.6 ps; flat hold +7.8 ps functional, +6.0 ps shift,
       +17.8 ps at the outputs in shift
     - ``flat-timing``: ``clk_dac_gated`` +36.6 (slow), worst hold +7.8
       (``clk_half``, fast) and +6.0 (``test_clk``, fast), output groups
       +17.8 (``scan_out``, shift, fast)
   * - DAC +364.5 / +490.0, hold +77.5 / +25.2 ps
     - ``flat-timing``, groups ``dac_clk_out_0`` to ``_7``
   * - beam +1313.4 / +1490.3, hold +42.2 / +11.5 ps; at the pin
       +1337.4 / +1505.3 and +124.1 / +59.3 ps
     - ``flat-timing`` (``clk_qtr``) and ``beam-inputs``
   * - feedback ADC setup +706.9 / +876.2 ps
     - ``flat-timing`` (``clk_obs``)
   * - pass-through entry +497.3 / +734.1, hold +89.4 / +20.8 ps; exit
       +291.5 / +548.2, hold +185.6 / +114.9 ps; bits 280 ps apart (slow)
     - ``pass-through``
   * - AHB-Lite setup at least +848.8 / +1401.4 ps, outputs' hold
       +157.4 / +73.5 ps
     - ``flat-timing`` (``hclk``, output ports)
   * - insertion: ``clk_dac`` 427 at the lanes (470 at the divider),
       ``clk_half`` 464, ``clk_qtr`` 454, ``clk_obs`` 170, ``clk_thru`` 204,
       ``hclk`` 196, ``test_clk`` 516 ps
     - ``clock-tree-report``, slow corner
   * - split: top 284 to 292 ps, lane 141 and 150 ps
     - ``clock-tree-report``
   * - lane window at most 43.6 ps slow, 29.4 ps fast
     - ``clock-tree-report``
   * - skew: at most 32.4 ps in a functional domain, ``test_clk`` 57.5 / 43.2 ps
     - ``clock-tree-report``
   * - crossings: half-to-dac 16.4 to 20.8 ps, qtr-to-half 11.8 ps (slow)
     - ``clock-tree-report``
   * - SLVT 6.5% of 273,706 logic cells (lane 5.8%, top 10.7%)
     - ``slvt-share``
   * - IR drop lane 0.20%, top 2.53%, together 2.74%
     - ``ir_drop_pct`` 0.204 and 2.534
   * - power 18.34 mW lane, 212.52 mW top with the lanes
     - ``power_mw`` 18.338 and 212.522
   * - latency 18.0, aligner loop 10, 2.0 samples a cycle
     - bench figures at both levels
   * - synthesis: lane 27,718, top 29,910 cells
     - ``synth_cells``
   * - routed: lane 29,174, top 40,314 logic cells
     - ``placed_cells`` and ``slvt-share``
   * - outlines 62.856 x 125.820 and 569.808 x 193.050 um
     - ``die_width_um`` and ``die_height_um``
   * - mutants lane 90% and 85%, top 87% and 80%
     - ``mutants_percent`` and ``control_mutants_percent``
   * - coverage lane 100% and 100%, top 96.4% and 95.4%
     - ``lines_percent`` and ``branches_percent``
   * - 16 chains of 3,028 to 3,030 flops
     - ``scan-shift-top``
   * - hold buffers: lane 203, top 1,779
     - ``make hold-buffers`` on the same layouts
   * - power by group (run record "Power breakdown")
     - ``make power-breakdown`` on this run's power runs, which it matched to
       0.0000%

Hold buffers by group
---------------------

From ``make hold-buffers`` on the release's layouts, at the fast corner, each
buffer counted once in the group of the endpoint that needs it most. Groups
of fewer than 20 buffers are summed in the last row.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clocks
     - Endpoint group
     - Buffers
     - Endpoints
   * - ``ttd_lane``
     - func
     - ``clk_half`` to ``clk_dac``
     - ``u_gearbox``
     - 114
     - 113
   * - ``ttd_lane``
     - shift
     - ``test_clk``
     - ``u_ports``
     - 82
     - 82
   * - ``ttd_lane``
     - both
     - several
     - three other groups
     - 7
     - 6
   * - ``ttd_top``
     - func
     - ``clk_thru``
     - ``u_passthru``
     - 866
     - 256
   * - ``ttd_top``
     - shift
     - ``test_clk``
     - ``u_beam_in``
     - 283
     - 178
   * - ``ttd_top``
     - func
     - ``clk_obs``
     - ``u_obs_path.u_fifo``
     - 195
     - 65
   * - ``ttd_top``
     - shift
     - ``test_clk``
     - ``u_regfile.u_update_handshake``
     - 131
     - 131
   * - ``ttd_top``
     - func
     - ``clk_half``
     - ``u_obs_path.u_feedback_window``
     - 96
     - 38
   * - ``ttd_top``
     - func
     - ``clk_half``
     - ``u_obs_path.u_aligner``
     - 55
     - 50
   * - ``ttd_top``
     - shift
     - ``test_clk``
     - ``u_regfile.u_access_handshake``
     - 34
     - 34
   * - ``ttd_top``
     - shift
     - ``test_clk``
     - ``u_regfile.u_ahb_slave``
     - 25
     - 15
   * - ``ttd_top``
     - shift
     - ``test_clk``
     - ``u_obs_path.u_fifo``, ``u_regfile.u_lane_shadow``
     - 42
     - 42
   * - ``ttd_top``
     - both
     - several
     - ten other groups
     - 52
     - 45

The top's total is 1,779 and each lane's 203.

What 1.1 changes
----------------

Release 1.1 removes hold buffers at their causes and breaks the power down
(run records "Hold buffers at their causes" and "Power breakdown"). No RTL and
no port changed, but the top's pins stand in new places, and the hand-off's
LEF governs (integration notes). The flow changed as follows:

* Hold repair pads only the endpoints under its margin, with the kit's slower
  hold buffers.
* The routed database is mended in three sessions, so that no repair
  lengthens paths of a mode that its session cannot see.
* The top's shift repairs hold its ports against the reference registers
  that sign-off and the whole hierarchy use.
* The router no longer buffers nets over the lanes against coupling.
* The lane's clock window is counted with on-chip variation and widened from
  40 to 45 ps (design review, finding P4).
* The two clock trunks to the lanes keep their neighbours three spacings
  away, so that they stay matched as routed (run record "The lane clock
  window at lanes 0 and 1").
* The lane keeps the outline of RTL freeze and builds its trees with clusters
  of 32.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - placed logic cells, lane / top / hierarchy
     - 29,075 / 44,296 / 276,896
     - 29,174 / 40,314 / 273,706
   * - hold buffers, lane / top / hierarchy
     - 357 / 4,141 / 6,997
     - 203 / 1,779 / 3,403
   * - power, lane / top with lanes (mW)
     - 18.43 / 212.99
     - 18.34 / 212.52
   * - IR drop, lane / top
     - 0.21% / 2.55%
     - 0.20% / 2.53%
   * - worst setup, slow: lane / top / flat (ps)
     - +27.8 / +119.3 / +29.5
     - +35.0 / +182.0 / +36.6
   * - worst hold, fast: lane / top / flat functional / flat shift (ps)
     - +9.7 / +1.9 / +10.3 / +10.3
     - +7.6 / +6.4 / +7.8 / +6.0
   * - SLVT share of logic cells
     - 6.9%
     - 6.5%

What the run did not cover
--------------------------

* The Farrow length and its usable bandwidth come from the reference model
  (``python3 model/coefficients.py``), which ``make signoff`` does not run.
* Sign-off's equivalence check is not a full proof at either level: 1,175 of
  15,413 compare points in the lane and 724 of 25,699 at the top rest on
  20,000 random cycles. The project's own proofs of both routed netlists
  passed in this run.
* Sign-off's DRC judged no marker in the rules that stock blocks break too
  (12,540 markers in the lane, 164,617 at the top, in 11 such rules at the
  lane). The kit has no LVS deck, so LVS traced metal and vias to the cells'
  pins.
* The power figures come from a run without cell delays, so glitch power is
  left out, and the SRAMs' typical-only views make the top's power and IR
  drop estimates.
