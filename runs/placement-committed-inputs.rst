Both levels placed on the committed inputs
==========================================

The lane and then the top ran from synthesis through placement at full size
on the committed RTL, with ``FARROW_TAPS`` = 6, and the committed constraints
of both levels read as they stand in functional mode, without patched copies
(tree ``be7de35``, with the flow changes named below uncommitted). Every stage
ran with eight threads. The flops are scan flops, stitched into four chains
in the lane and sixteen at the top, the divider's three clock gates are in,
and the constraints' 5% derates and clock uncertainties apply. Setup is read
at the slow corner and hold at the fast corner, with ideal clocks and
placement parasitics.

What stopped the flow
---------------------

* The lane started global placement at 64.2% utilization. Its core is now
  sized with the scan flops in (see the record of the lane's core).
* The top's macro placement stopped with ``[ERROR MPL-0041] Couldn't place
  u_obs_path.u_reference_window.u_mem. Found overlap with other macros:
  u_obs_path.u_feedback_window.u_mem.`` The macro script looked for
  ``*ref_window*`` to put the reference window west of the centre, and the
  RTL names it ``u_reference_window``, so both windows went east at R0. The
  script now matches both window names and stops on any other.
* The top's global placement stopped on eight unconstrained endpoints at the
  lanes' ``lane_rst_n`` pins. The lane's timing views now carry recovery
  checks there (see the record of the lane reset in the timing views).

The floorplan check on the top's placed DEF also asked for the flow's
``sram_halo``. The 2 um halo that the tap step keeps around every macro is now
that setting, with the same value, and the check passes.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock or group
     - Setup WNS
     - TNS
     - Hold WNS
   * - lane
     - ``clk_dac``
     - +44.2 ps
     - 0
     - -17.7 ps
   * - lane
     - ``clk_half``
     - +595.7 ps
     - 0
     - -11.6 ps
   * - lane
     - ``dac_clk_out``
     - +366.0 ps
     - 0
     - +43.5 ps
   * - lane
     - recovery (``lane_rst_n``)
     - +275.0 ps
     - 0
     - none
   * - top
     - ``clk_dac`` (divider)
     - +668.7 ps
     - 0
     - +23.4 ps
   * - top
     - ``clk_dac_gated``
     - +442.4 ps
     - 0
     - -8.0 ps
   * - top
     - ``clk_half``
     - +148.9 ps
     - 0
     - +4.6 ps
   * - top
     - ``clk_qtr``
     - +1,563.7 ps
     - 0
     - -8.0 ps
   * - top
     - ``clk_obs``
     - +864.6 ps
     - 0
     - -6.4 ps
   * - top
     - ``clk_thru``
     - +29.8 ps
     - 0
     - -8.0 ps
   * - top
     - ``hclk``
     - +993.2 ps
     - 0
     - +20.4 ps
   * - top
     - ``thru_clk_out``
     - +598.9 ps
     - 0
     - +54.1 ps
   * - top
     - ``dac_clk_out_0`` to ``_7``
     - +425.8 ps
     - 0
     - +43.5 ps
   * - top
     - recovery (resets)
     - +296.6 ps
     - 0
     - none
   * - top
     - ``set_max_delay`` paths
     - +1,118.5 ps
     - 0
     - none

Every clock meets setup with room. ``beam_clk_qtr`` has no path of its own,
since the beam inputs are timed on ``clk_qtr``.

.. list-table::
   :header-rows: 1

   * -
     - Lane
     - Top
   * - Synthesized cells
     - 27,787 (5,123 registers)
     - 29,835 (18 of them lanes and SRAMs, 7,586 registers)
   * - Die
     - 63.072 x 126.090 um
     - 571.590 x 190.620 um, lane pitch 69.552 um
   * - Area added by timing-driven global placement
     - 51.5 um2 (+1.18%)
     - 448.8 um2 (+8.91%)
   * - Global placement overflow
     - 0.0990
     - 0.0990
   * - Placed cells and taps
     - 28,423 and 1,379
     - 35,241 and 6,699
   * - Placed cell area, taps included
     - 4,483.5 um2
     - 5,706.6 um2
   * - Utilization
     - 59.4% (58.7% after global placement, taps left out)
     - 67.3% (lanes and SRAMs counted)
   * - SLVT share
     - 10.9%
     - 3.3%

Worst paths
-----------

* Lane, ``clk_dac``: ``u_farrow.per_part[0].u_horner2.result[1]`` to
  ``u_farrow.per_part[0].u_horner1.low_product[19]``, 821.2 ps of arrival
  against 865.4 ps required, through 17 cells, five of them full adders. It is
  the product of one Horner stage within its own register stage. Before setup
  repair the lane missed by 18.1 ps on three endpoints
  (``u_farrow.per_part[0].u_order3.tap[2].partial[18]`` the worst); repair
  resized 8,199 cells, 7,022 of them to another threshold.
* Top, ``clk_half``: the correlator's accumulator,
  ``u_obs_path.u_correlator.acc_i[0]`` to ``acc_i[25]``, 1,634.6 ps through a
  ripple chain of 20 full adders against 1,783.5 ps.
* Top, ``clk_thru``: ``u_regfile.u_access_handshake.request_data[6]``
  (``hclk``) into the scan input of ``u_passthru.stage[91]``, a scan link
  between two asynchronous clocks that the timer takes at their closest edges,
  235 ps apart. It carries no data in functional mode. It read -32.1 ps
  before setup repair, which buffered it.

No path misses, and none points at the RTL's structure.

The hold misses come before any clock tree and hold repair. In the lane they
are scan links from ``clk_half`` into ``clk_dac`` flops (``u_ports.word[34]``
into the scan input of ``u_gearbox.word_q[34]``, 32.5 ps of arrival against
50.2 ps required, most of it the 48 ps of crossing uncertainty). At the top the -8.0 ps are the forwarded clock ports,
whose clock reaches them in no time while clocks are ideal, and the -6.4 ps
is ``obs_data`` into the FIFO's input registers.

Always-enabled clock gate
-------------------------

``u_clocks.u_divider.u_gate_dac.u_icg`` (``ICGx2_ASAP7_75t_R``, ``ENA`` tied
high, ``SE`` on ``scan_en``) gives ``clk_dac_gated`` to the lanes and the
forwarded DAC clocks. The figures above use ideal clocks, so no figure holds
its delay. The placer's timer keeps its rising ``CLK`` to ``GCLK`` arc
(``report_edges``, and a propagated-clock report of the lanes' ``clk_dac``
pins through ``GCLK`` rising). OpenROAD, reading the placed DEF with the same
constraints, reports that arc ``Disabled by constant`` and keeps only the
falling one, so where it times propagated clocks, ``clk_dac_gated`` loses the
gate's rising delay. Its size was not measured here, since before the clock
tree the gate drives an unbuffered net of about 18 pF. The design was left as
it is.

Pictures and sign-off
---------------------

The pictures of both placed levels (cells, macros and pins, drawn from the
placed DEF and reduced to 16 colours) replace the density maps:
``ttd_lane_placed.png`` (400 x 789, 93 kB) and ``ttd_top_placed.png``
(1200 x 400, 31 kB).

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL at both levels,
with lock, placement (taps), exceptions, constrained and sdc passed: 1.5
minutes for the lane, 4.4 for the top.

Each stage took seconds: lane synthesis 9 s, floorplan 2 s, global placement
9 s, placement 11 s, views 8 s, equivalence 29 s; top synthesis 10 s,
floorplan 4 s, global placement 25 to 38 s, placement 17 s. In a copy of
the tree with an empty build folder, ``make lane-gpl`` took 19 to 21 s,
``make lane-equivalence`` 29 to 30 s after it, and ``make top-synth`` 29 s
after that, with the same DEF and views as the working tree. The equivalence
checker proved the lane's netlist after global placement equal to the RTL.

Not checked: the shift mode, the clock trees, hold repair, routing and
anything after placement.
