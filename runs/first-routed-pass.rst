First routed pass
=================

Both levels ran from synthesis to GDS at full size, with ``FARROW_TAPS`` = 6,
eight threads at every stage, and the stages that follow placement: clock
trees (``cts``), hold repair in shift mode (``shift``), global and detailed
routing with repair on the global routes (``route``), an ECO on the routed
database with extracted wires in functional mode (``eco``) and again in shift
mode (``eco_shift``), and the final views (``final``: DEF, netlist, SPEF,
constraints as read, GDS). The lane's abstract (LEF and one Liberty view per
corner, each in a session of its own, from the constraints without
``set_driving_cell``) comes from its routed database, and the top places the
eight lanes from it. Sign-off ran in full at both levels (tree
``45cbffb``; the CI and document commits after it change no layout input).

What stopped the flow, and the fixes
------------------------------------

Each item was a run that failed or a sign-off report line. The fix went into
the next run.

* The lane's detailed route ended with 57 violations, 48 of them end-of-line
  keep-outs on M5 where signal pins at the die edge met the ends of the M5
  straps, which ran to the die boundary. The straps now stop at the core
  edge. The lane then routed with no violation in 36 s.
* The first hold ECO on the routed lane reported ``No hold violations`` and
  left -17.8 ps in the final report. The router's extraction hands the timer
  nothing until it is written as SPEF and read back
  (``LPN-0014 Timing and power see no wires until write_spef and read_spef
  bring them``), so every stage since read placement estimates. Extraction
  now goes through a SPEF; the ECO then found and mended the misses.
* The top's detailed route stopped with ``DRT-0073`` on 1,942 SRAM pins:
  ``pins of blocks lie on no track of their layer``. The SRAMs' M4 pins sit
  0.012 um above a multiple of the 0.048 um track pitch, so the SRAMs now
  stand on a 2.16 um grid in y, where rows and M4 tracks meet.
* The top then left 1,741 violations, then 154, all at the lanes' pins. Two
  causes: the lanes stood on the 0.054 um site grid, which put every other
  lane's M5 pins half a track off the top's M5 tracks (lanes now stand on
  0.432 um), and the top's M5 straps ran under the lanes' south pins (a
  keep-out now holds them off while the grid is built). Lane pins are four
  tracks apart. The top then routed with no violation.
* Sign-off's electrical check found 71 lane ports and 368 top ports with no
  buffer. Every port now gets one. At the top the DAC ports' buffers could
  only stand below the lanes, 128 um from their pins, so the lanes now stand
  under a strip of eight rows that holds them (review table, L1 to L4).
* Sign-off found ``scan_en`` slews of up to 1.9 ns (619 pins). Its case
  analysis hides its loads from the repairs, so its tree is built with the
  case analysis lifted, at placement and again in the ECO.
* Sign-off's shift-mode hold missed by up to 176 ps at 668 endpoints, between
  domains that are unrelated in functional mode (``hclk`` to ``clk_half`` in
  the register file, the FIFO's synchronizers, scan links). The flow repaired
  hold in functional mode only. A stage after the tree and a second ECO now
  repair hold against the shift constraints; they added 7,372 and 284 hold
  buffers at the top.
* The top's static IR drop read 3.32% (VDD) and 3.71% (VSS) against its 2.6%
  share, at the east end of the die, where the bump list stopped at
  x = 487.6 um. The bumps now cover the whole die, in five rows.
* Sign-off's lane run failed removal in shift mode on ``lane_rst_n``
  (-48 ps), which is held inactive while the chains shift and now has the
  functional mode's bound and no hold check in shift mode too, as have the
  top's resets.
* ``ahb_htrans[0]`` is read by nothing, since the slave treats SEQ and NONSEQ
  alike; it is listed under ``[[allow]]``.
* The register-by-register comparison of the routed lane with the RTL found
  87 registers (the enable and valid pipelines and the output registers)
  with other next-state logic; the equivalence check proves the routed lane
  equal to the RTL in 27 s, and the registers are listed under
  ``[[retimed]]``. Which synthesis step moves them was not traced.
* The forwarded DAC clocks' zero output delay, which only keeps them from
  counting as unconstrained, compared their falling edge with the next
  master edge and failed by 107 ps; it now holds the rising edge alone.

Results
-------

Both levels, from sign-off's runs (slack over every mode and corner, with
extracted parasitics and 5% derates) and the project's own scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ttd_lane``
     - ``ttd_top``
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - Setup slack, worst (slow corner, functional mode)
     - +22.5 ps
     - +40.5 ps
   * - Hold slack, worst (fast corner)
     - +7.5 ps
     - +10.3 ps
   * - Router and DRC deck violations
     - 0 and 0
     - 0 and 0
   * - Cells placed (logic cells)
     - 29,716 (27,497)
     - 51,725 (29,880)
   * - Hold buffers (tree stage, shift stage, global route, ECOs)
     - 756, 4, 209, 12
     - 4,102, 4,707, 3,417, 300
   * - Utilization (cell area over core)
     - 61.2%
     - 68.1%
   * - Static IR drop (limit)
     - 0.21% (0.4%)
     - 2.56% (2.6%)
   * - Power in the workload
     - 18.5 mW
     - 214 mW with the eight lanes
   * - SLVT share of logic cells (hierarchy: 6.1%)
     - 6.3%
     - 5.3%

The project's scripts on the flat hierarchy (``build/timing/final``, each
level's final netlist under its instances, parasitics extracted from the final
DEFs, slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - ``clk_dac`` insertion to the lanes' registers
     - 446 to 530 ps
     - 600 ps
   * - ``clk_half`` and ``clk_qtr`` insertion to the top's registers
     - 493 and 362 ps
     - 710 ps
   * - ``clk_obs``, ``clk_thru``, ``hclk`` insertion
     - 177, 331, 212 ps
     - 600 ps
   * - Top's share of ``clk_dac`` (port to lane pin)
     - 379 to 388 ps (open)
     - 300 ps (plan)
   * - Lane's share of ``clk_dac`` and ``clk_half``
     - 142 and 73 ps
     - 280 ps (plan)
   * - ``clk_half`` at each lane pin after ``clk_dac``
     - 14 to 19 ps
     - within 40 ps
   * - Skew within each domain, functional mode
     - at most 37 ps
     - 100 ps
   * - Skew at the lanes' half-to-dac crossing registers
     - 54 to 58 ps
     - 100 ps
   * - Skew at the top's qtr-to-half crossing registers
     - 127 ps (open)
     - 100 ps
   * - ``test_clk`` skew over all domains in shift
     - 365 ps (open)
     - 100 ps

The ratio-crossing report is ``build/timing/final/ratio_crossings.rst``;
``make ratio-crossings`` writes it. Its setup and hold slacks are positive at
both corners in every lane and at the top. The top owns no ``clk_dac``
register, so it has no half-to-dac crossing.

The beam inputs, held to 2000 ps and 0 ps against the ``beam_clk_qtr`` port
where their source takes its clock (``make beam-inputs``), meet setup by
1417.5 ps and hold by 122.8 ps at the slow corner, and by 1538.9 ps and
55.0 ps at the fast one.

The scan chains (four of 1,279 and 1,280 flops in the lane, sixteen of 3,028
to 3,030 at the top) flushed on the routed netlists at 100 MHz, and the broken
copies failed. No control output of the top was unknown after reset, and the
divider's clocks rose on the first ``clk_dac`` edge after its synchronizer on
the routed top. The verdict lines of both sign-off runs and of the project's
checks are in ``runs/first-routed-pass-signoff.txt``.

Not run or not met
------------------

* The top's share of the ``clk_dac`` insertion, the skew at the top's
  qtr-to-half crossing and the skew of ``test_clk`` in shift are listed in
  ``signoff/pending`` with their figures.
* Nothing holds the pass-through's stages at the west edge: the placer put
  the second stage by the east pins, so ``clk_thru`` reaches the stages 280 to
  330 ps after its pin and the 256 inputs carry 859 hold buffers (review
  table, R14; run record "Pass-through stages held at the west edge").
* Shift mode's hold is met by 4,992 hold buffers at the top, between domains
  whose trees were built for functional mode alone.
* ``make signoff`` from a clean clone of ``590d723`` (88 min on a loaded
  machine, 11 steps passed and 2 failed) rebuilt both levels, gave SIGNOFF
  PASS at both with figures equal to ``runs/signoff.csv``, and passed its
  scan, reset, divider, SLVT, ratio-crossing and fault steps; its flat-timing
  step failed on the shift-mode hold at the pass-through outputs (-38.3 ps,
  261 endpoints) and its clock-tree step on the misses listed above, as in the
  working copy.
