Lane placement on scratch constraints
=====================================

The lane ran from synthesis through placement at ``FARROW_TAPS`` = 6 on the
scratch SDC (the specification's clock periods, 3% setup uncertainty, 8 ps of
hold uncertainty, 5% early and late derates, DAC outputs 330 ps against the
forwarded ``dac_clk_out``). Its die came out at 61.560 x 123.120 um around a
core of 1,100 sites by 448 rows, 58.0% filled by the synthesized cells and
63.3% after the scan swap, taps and repair.

First run
---------

Global placement passed, but the stage's own checks stopped it twice:

* ``check_power_grid`` found every cell cut off from the grid
  (``PSM-9098 Cut off from the main part of net VDD: 27001 part(s) with 29800
  cell ... pins``), since cells stand off the rails until they are legalized.
  The check after global placement now takes the grid alone
  (``-floorplanning``); the placed stage checks the cells.
* With ``dac_clk_out`` as a plain output under a 0 ps output delay, the
  clock ran as data and read ``-2204.685`` ps; as a generated clock without a
  delay it failed ``check_setup: 1 unconstrained endpoint dac_clk_out``. The
  scratch SDC now cuts that port. How the forwarded clock is constrained is
  the constraints' own matter.

Both checks were so seen to fail on a bad input.

Result
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (slow)
     - TNS
     - Hold WNS (fast, ideal clocks)
   * - ``clk_dac``
     - +36.0 ps
     - 0
     - +17.5 ps
   * - ``clk_half``
     - +219.8 ps
     - 0
     - +22.3 ps
   * - ``dac_clk_out``
     - +430.6 ps
     - 0
     - +373.7 ps

Timing-driven global placement added 1.3% of area and ended at an overflow of
0.0995, with the top 1% of routing estimated at 0.87 of its target. Setup
repair in the placed stage swapped 14,288 cells to another threshold and left
12.6% of the cells on SLVT. The worst ``clk_dac`` path runs from
``u_gain.high_sum[1][3]`` through three full adders to ``u_gain.result[6]``,
840 ps of arrival against 876 ps required: logic within one stage, no RTL
change asked for.

The four chains hold 994 to 995 flops each; the two reset synchronizers'
asynchronous flops stay plain. Equivalence of the netlist after global
placement with the RTL passed (the equivalence checker exited 0 after 75 s).

Not checked: the project's own constraints, the shift mode, and anything after
placement (clock tree, routing, DRC).
