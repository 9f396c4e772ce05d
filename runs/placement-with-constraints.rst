Both levels placed on the project's constraints
===============================================

With the constraints of both levels in place and ``FARROW_TAPS`` = 4, the lane
and then the top ran from synthesis through placement (tree ``2211b63`` with
the RTL, constraints and flow uncommitted; the figures below are from the last
of several such runs, as the RTL moved). The lane came out at
54.162 x 108.270 um, the top at 500.256 x 166.860 um with a lane pitch of
60.642 um.

Global placement checks
-----------------------

The stage after global placement fails at both levels on the committed
constraints, as it is meant to:

* lane: ``check_setup: 1 unconstrained endpoint dac_clk_out``. The forwarded
  clock is a generated clock on its port, and the port itself has no delay.
* top: ``check_setup: 18 unconstrained endpoints``, the ten forwarded clock
  ports (``beam_clk_qtr``, ``thru_clk_out``, ``dac_clk_out[7:0]``) and
  ``u_lane0/lane_rst_n`` to ``u_lane7/lane_rst_n``. The lane's timing view turns
  the recovery check of its reset synchronizers into a setup check against
  ``clk_dac`` and ``clk_half``; ``rst_dac_n`` has no clock, and
  ``set_max_delay -to`` on those pins does not make them constrained.

Both want a change in the constraints. To measure placement meanwhile, copies
of the two files in the build folder cut the forwarded clock ports
(``set_output_delay 0`` and ``set_false_path -to``) and give ``rst_dac_n`` an
input delay of 0 on ``clk_dac``; the figures below rest on those copies.

Scan links in functional mode
-----------------------------

With the chains stitched by place alone, the first placement of the lane
failed on the chains' ends: ``scan_in[0]`` (1,129 ps on ``clk_half``) into the
first flop of a chain, a ``clk_dac`` flop, at -317.5 ps, and the last flop into
``scan_out[3]`` at -261.2 ps. The top failed on links between flops of
unrelated clocks, such as ``u_passthru.stage[251]`` (``clk_thru``) into the SI
pin of ``u_regfile.u_update_handshake.held[52]`` (``hclk``) at -19.9 ps, with
64 such ends on ``hclk``.

``set_case_analysis 0`` on ``scan_en`` does not stop the timer from checking
the SI pins: their checks in the kit's Liberty are conditional (``when :
"(D * SE)"``), and the timer keeps them. The stitching therefore now

* starts and ends every chain on a flop of ``clk_half``, the clock on which the
  constraints time the scan ports, the one nearest to each port;
* orders each chain's flops by clock (``scan_domain_order``: lane ``clk_half``,
  ``clk_dac``; top ``clk_obs``, ``clk_qtr``, ``clk_dac``, ``clk_half``, ``hclk``,
  ``clk_thru``), so that a chain changes clock a few times instead of at every
  other flop.

Links between ``hclk`` and ``clk_thru``, which the constraints do not relate,
remain, and are timed at the closest edges of the two clocks (235 ps apart):
the worst ``clk_thru`` end below is such a link. These links carry no data in
functional mode.

Result
------

Setup at the slow corner, hold at the fast corner, ideal clocks, placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Setup WNS
     - TNS
     - Hold WNS
   * - lane
     - ``clk_dac``
     - +26.7 ps
     - 0
     - -16.0 ps
   * - lane
     - ``clk_half``
     - +539.2 ps
     - 0
     - -90.9 ps
   * - lane
     - ``dac_clk_out``
     - +83.7 ps
     - 0
     - +334.9 ps
   * - top
     - ``clk_dac``
     - +662.1 ps
     - 0
     - +23.1 ps
   * - top
     - ``clk_half``
     - +214.8 ps
     - 0
     - +1.0 ps
   * - top
     - ``clk_qtr``
     - +1,460.7 ps
     - 0
     - -6.5 ps
   * - top
     - ``clk_obs``
     - +877.6 ps
     - 0
     - -5.4 ps
   * - top
     - ``clk_thru``
     - +32.5 ps
     - 0
     - +22.3 ps
   * - top
     - ``hclk``
     - +966.2 ps
     - 0
     - -4.2 ps
   * - top
     - ``thru_clk_out``, ``dac_clk_out_0`` to ``_7``
     - +443.6 ps or more
     - 0
     - +35.0 ps or more

The hold misses come from the constraints' clock windows (``clk_half`` at the
lane's ports arrives 260 to 340 ps against 300 ps for ``clk_dac``) and from
scan links; hold repair follows the clock tree.

.. list-table::
   :header-rows: 1

   * - 
     - Lane
     - Top
   * - Synthesized cells
     - 22,447
     - 27,536 (18 of them lanes and SRAMs)
   * - Placed cells and taps
     - 22,954 and 1,181
     - 32,316 and 5,488
   * - Utilization
     - 65.0%
     - 67.1% (lanes and SRAMs counted)
   * - SLVT share
     - 5.1%
     - 3.9%
   * - Global placement overflow
     - 0.0987
     - 0.0999

A trial global route of the top placed one run earlier (not part of the flow) ended without
overflow, at 11.7% of the tracks; its tightest gcell, 122% of what detailed
routing can fill, lies in the south centre by the feedback window SRAM, and
4.5% of the die is above 100%. A target density of 0.45 in place of 0.60 left
that at 123% and 4.0%, so the density stays.

The lane's netlist after global placement is equivalent to the RTL (the equivalence
checker exited 0 after 50 s). A copy of the same job in which one ``XOR2x2`` of
the netlist was made an ``XNOR2x2`` failed with exit 1 and named
``u_halfband.per_part[0].u_odd.result[13]`` as the register behind it.

Not checked: the shift mode, the constraints as committed (the checks above
stop them), anything after placement.
