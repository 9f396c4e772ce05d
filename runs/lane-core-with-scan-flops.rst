Lane core sized with its scan flops
===================================

The lane's core is sized from the cell area of its netlist at the
specification's 58% starting utilization. The floorplan swapped the plain
flops for scan flops only after the die had been drawn, so the scan flops'
larger footprint came on top of the 58%. On the synthesized netlist of the
finished RTL (tree ``be7de35``, ``FARROW_TAPS`` = 6, committed constraints)
the floorplan check then failed after global placement:

``FAIL  ttd_lane gpl/ttd_lane.def: utilization 64.2% of 6900 um2 of rows (target 58% +- 3)``

The floorplan now swaps the flops first and draws the die from the cell area
with the scan flops in (5,119 flops, 4,004.4 um2 synthesized and 4,377.5 um2
swapped). The core grows by 9.4% and every later stage runs on the larger die.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Die
     - 60.372 x 120.690 um
     - 63.072 x 126.090 um
   * - Core
     - 1,078 sites x 439 rows, 6,899.9 um2
     - 1,128 sites x 459 rows, 7,548.8 um2
   * - Utilization at the floorplan (scan flops in)
     - 63.4%
     - 58.0%
   * - Utilization after global placement (floorplan check)
     - 64.2%
     - 58.7%
   * - Area added by timing-driven global placement
     - 49.2 um2 (+1.12%)
     - 51.5 um2 (+1.18%)
   * - Global placement overflow
     - 0.0990
     - 0.0990

The lane pitch at the top follows the die, from 66.852 um to 69.552 um, and
the top's die from 549.9 to 571.6 um wide. The floorplan check passes at both
levels (the top with all its checks on the placed DEF), and the row
``check_floorplan`` left the pending list. The before case was rerun in a
scratch copy of the flow with the old order of the floorplan script, through
global placement only.
