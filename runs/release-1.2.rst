Release 1.2
===========

Release 1.2 is commit ``80ed928``. It fixes every signal pin of both levels
to the pin plan (specification, section "Pin plan"). It was made on this
machine from a clean clone of that commit, with an empty home folder and only
the installed tools, in the release procedure (section "Release
procedure"): ``make signoff``, ``make publish`` and a commit of what it
copied (``94e39e6``), ``make release`` on the same build, ``make handoff
handoff-faults``, and ``make publish-handoff RELEASE=1.2``. Every step passed. The commits after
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

What 1.2 changes
----------------

Release 1.2 places every signal pin of both levels from a committed pin
table, flow/ttd_lane/pin_table.csv and flow/ttd_top/pin_table.csv, which
``tclsh flow/pin_plan.tcl`` writes from the pin plan. The floorplan places
each port from its table, CI's floorplan check holds each placed level to it,
and the hand-off holds the routed DEF and the LEF to it. The integration
notes give the tables as the contract, with what moved against release 1.1
and why. No RTL, constraint or test changed, and ``signoff lock`` passes.

* Each lane's DAC pins stand in bit order (sample, I and Q, bit), with
  ``dac_clk_out`` in the middle and ``dac_valid`` beside it. The top's DAC
  pins stand 4 nm from them, at one lane pitch of 69.12 um.
* ``thru_out[i]`` and ``thru_clk_out`` stand at the position and layer (M6)
  of ``thru_in[i]`` and ``clk_thru``, so that two blocks join the
  pass-through with straight wires. The beam input stands on M4 below the
  delay-buffer SRAMs.
* The top is 568.296 x 192.780 um, with channels of 6.264 um between the
  lanes, and its east VDD bump column stands on the last VDD strap (design
  review, findings N1 to N5).
* ``test_clk`` reaches the pass-through's multiplexer through trunk buffers,
  so the pass-through is no longer the deepest domain in shift (run record
  "Pin plan").
* ``make signoff`` writes only into ``build/``, and ``make publish`` copies
  its pictures, crossing report and record into doc/ and runs/. Every report
  and manifest therefore names the clean commit it was built from (section
  "Release procedure").
* CI runs its steps side by side, in 927 to 1001 s against 1584 s (run record
  "CI steps side by side"). The last trial, on commit ``58e5983`` from a
  clean clone with the pin-table fault step added, took 862 s.

Against release 1.1, from the release build of each, with the hold buffers
from ``make hold-buffers`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow: lane / top / flat (ps)
     - +35.0 / +182.0 / +36.6
     - +25.8 / +114.9 / +27.7
   * - hold slack, fast: lane / top / flat functional / flat shift (ps)
     - +7.6 / +6.4 / +7.8 / +6.0
     - +8.1 / +7.6 / +10.4 / +8.0
   * - DAC outputs, slow / fast: setup, hold (ps)
     - +364.5 / +490.0, +77.5 / +25.2
     - +351.0 / +480.0, +76.1 / +24.1
   * - DAC group spread at the pins, data and valid against ``dac_clk_out``: slow late / fast early (ps)
     - 75.2 / 28.4
     - 86.4 / 35.9
   * - pass-through entry, slow / fast: setup, hold (ps)
     - +497.3 / +734.1, +89.4 / +20.8
     - +492.9 / +738.4, +114.8 / +24.2
   * - pass-through exit, slow / fast: setup, hold (ps)
     - +291.5 / +548.2, +185.6 / +114.9
     - +285.3 / +548.5, +218.7 / +130.6
   * - beam inputs against ``beam_clk_qtr``, slow / fast: setup, hold (ps)
     - +1337.4 / +1505.3, +124.1 / +59.3
     - +1377.1 / +1521.2, +132.1 / +60.4
   * - feedback ADC, slow / fast: setup (ps)
     - +706.9 / +876.2
     - +708.6 / +871.7
   * - AHB-Lite, slow / fast: setup, outputs' hold (ps)
     - +848.8 / +1401.4, +157.4 / +73.5
     - +893.8 / +1401.0, +182.2 / +79.5
   * - hold buffers, lane / top / hierarchy
     - 203 / 1,779 / 3,403
     - 257 / 1,936 / 3,992
   * - logic cells routed, lane / top / hierarchy
     - 29,174 / 40,314 / 273,706
     - 29,031 / 40,235 / 272,483
   * - routed wire, lane / top (um)
     - 93,690 / 683,954
     - 92,282 / 662,890
   * - workload power, lane / top with lanes (mW, typical, estimate)
     - 18.34 / 212.52
     - 18.30 / 210.87
   * - static IR drop, lane / top (estimate)
     - 0.20% / 2.53%
     - 0.24% / 2.43%
   * - lane clock window, slow / fast (ps)
     - 43.6 / 29.4
     - 40.1 / 24.4
   * - top outline (um)
     - 569.808 x 193.050
     - 568.296 x 192.780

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

Release procedure
-----------------

A release is made from a clean clone of its commit, in five steps on one
build:

#. ``make signoff`` builds and checks both levels. It writes only into
   ``build/``, so the ratio-crossing report names the commit as clean.
#. ``make publish`` copies the pictures from ``build/pictures/`` into
   doc/images/, the ratio-crossing report from ``build/timing/final/`` into
   doc/ratio_crossings.rst, and sign-off's record of figures from
   ``build/signoff/signoff.csv`` into runs/signoff.csv. These files are then
   committed.
#. ``make release`` applies sign-off's release bars at each level. Its record
   check compares the figures with the committed runs/signoff.csv.
#. ``make handoff handoff-faults`` writes the hand-off views and their
   manifest into ``build/handoff/``. The manifest names the commit of step 2,
   which differs from the built one only in doc/ and runs/.
#. ``make publish-handoff RELEASE=N`` copies the manifest to
   runs/release-N-handoff.rst, which is committed with the release's run
   record.

Sign-off writes its record only to runs/signoff.csv. ``make signoff``
therefore keeps each level's recorded figures in
``build/signoff/signoff.csv`` and puts the committed file back before the
project's own scripts run. ``make publish`` refuses a ``make signoff`` that
failed or did not finish, and a report made from a checkout with uncommitted
changes. Release 1.1 was made before these steps, so its ratio-crossing
report and hand-off manifest name commit ``13ef397`` with uncommitted
changes, which the manifest lists as the two routed pictures and
runs/signoff.csv (run record "Release 1.1").

Known weaknesses of the checks
------------------------------

These hold for the release 1.2 build. None of them fails a check, but each
limits what a passing check shows.

* The Farrow's error stays under -40 dBc only up to 0.225 of Nyquist. The
  requirements give no criterion for it, and the specification's -20 dBc
  holds up to 0.716 of Nyquist (specification, section "Filter design").
* The lane's six surviving mutants change no output that the specification
  defines, as argued in its section "Lane mutants that no port shows". No
  proof of that was completed.
* The known-outputs run on the netlist runs without delays.
* The register comparison of the routed lane with the RTL rests, for the 87
  registers under ``[[retimed]]``, on the equivalence proof. Which synthesis
  step changes them was not traced.
* Only the feedback window is compared in full. The reference window is
  checked at spot words.
* Sign-off's equivalence check is not a full proof at either level. In the
  lane 1,182 of 15,413 compare points, and at the top 719 of 25,699, rest on
  random simulation. The project's own proofs close that gap, because ``make
  lane-equivalence-final`` and ``make top-equivalence-final`` proved the
  routed netlists equal to the RTL in this release's ``make signoff``, the
  top with the lanes as black boxes and ``test_mode`` and ``scan_en`` held
  low.
* The top's shift repairs and sign-off time the top's ports against
  different reference registers in shift, which the flow reproduces by
  script (flow/ttd_top/shift_ports.tcl). The router's extraction reads hold
  up to 6.6 ps better than sign-off's at the fast corner, which the top's ECO
  margin covers (specification, section "Clock trees").
* The lane window's margin at the slow corner (4.9 ps in release 1.2, 1.4 ps
  in release 1.1) rests on the routes of the two trunks. The spacing rule
  keeps them apart from their neighbours but does not make them equal.
* The top's shift repairs hold the inputs against a lane's register through
  the lane view's earliest slow insertion scaled by 0.95/1.05. That is an
  estimate of its early arrival, not the arrival itself.
* For a bus whose bits lie in several clock groups, the output-port table of
  flat timing shows the path of the last group it reads. The group table
  holds the worst.
* The DAC group's spread at the pins grew from 75.2 to 86.4 ps at the slow
  corner (late arrivals) and from 28.4 to 35.9 ps at the fast one. The spread
  is ``dac_valid``'s lag behind the data bits: its register stands in the
  middle of the lane and moved 6 um further south with the pin plan, which
  added 9.9 ps of clock-to-output delay (run record "Pin plan"). The output
  budget is met with +351.0 ps.
* The pass-through's clock reaches its stages 17 to 24 ps later than in
  release 1.1, which costs 157 more hold buffers on its inputs. The tree
  builder put its first branch 85 um east, toward ``thru_clk_out``'s buffer
  and the ``rst_thru_n`` synchronizer. The multiplexer stands where it stood
  in release 1.1. A tree of the stages' own is left for a later release (run
  record "Pin plan").
* Each lane's 31 coefficient inputs take a hold buffer in shift since the pin
  plan put their registers 5 to 32 um from the pins, against about 50 um. The
  lane's own budget asks for them, while flat timing holds these inputs with
  at least +47.4 ps (run record "Pin plan").
* The top's test clock is balanced by the middle of each domain's arrivals
  at the slow corner, while shift hold is judged at the fast corner too,
  where the delay cells shrink more than the trees. The register file's
  update handshake takes 251 hold buffers in shift, against 131 in release
  1.1.
* The hand-off's lane view keeps the clock window in its crossing
  uncertainty, while flat timing reads 41.8 to 43.4 ps of hold slack at the
  fast corner on the gearbox (report "Ratio crossings"). The lane therefore
  pads that crossing more than the hierarchy needs.

Causes traced after the release
-------------------------------

Sign-off's ``ir`` check run alone on the release's top (``signoff run
signoff/ttd_top.toml --only ir``) read 2.01%, where ``make signoff`` reads
2.43%. The check alone did not count the lanes' power. Sign-off counts each
copy of a hardened block with the power of the block's own sign-off run. It
looks for that run as a report.json beside its output folder or under
build/signoff/ whose inputs hold the block's GDS with the same SHA-256. In
``make signoff`` the lane's run on the same GDS comes first, and each lane
counts with its 18.30 mW. In the working copy, build/signoff/ttd_lane and
build/signoff/ttd_top still held the runs of release 1.1 (the top's report
names release 1.1's DEF, ``4ff5db21``), so no run matched the release's
lane. The eight lanes then counted with the power of their timing view,
which has none, and the grid carried 64.5 mW instead of 210.9 mW. Nothing
fails in that case. The check ``levels``, which would fail, is not part of
such a run, and the only sign is that the power check's note "each ttd_lane
counts with the ... mW of its own run" is missing.

This was shown on the release's layout with output folders of their own
under the build cache, outside build/signoff/:

.. list-table::
   :header-rows: 1

   * - Run
     - Each lane
     - Grid load
     - IR drop
   * - ``--only ir``, no lane run found
     - 0 mW (power/instances.tsv, ir/VDD.tcl)
     - 64.5 mW
     - 2.013%, VDD at ``u_delay_buffer.g_lane[6].u_read.u_sram.u_mem``
   * - lane ``--only power,drc``, then top ``--only ir`` beside it
     - 18.299 mW
     - 211 mW
     - 2.432%, VSS at ``u_lane6``
   * - ``make signoff`` of the release
     - 18.2995 mW
     - 210.869 mW
     - 2.432%

The 2.01% is therefore the drop without the lanes, and 2.43% stands. A
partial run of ``ir`` needs the lane's run on the same GDS: either with
``levels`` in the same run (``--only levels,ir``), which fails when no passing
lane run on the same GDS and RTL is found, or after the lane's own sign-off
in the same build. No figure of this record changes.

The causes of the lane's 31 added hold buffers in shift, of the DAC group's
larger spread and of ``clk_thru``'s later arrival at the pass-through's
stages were traced in run record "Pin plan". Each needs a layout change,
left for a later release.
