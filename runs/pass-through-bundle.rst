Pass-through bundle
===================

The plan sends ``thru_out`` and ``thru_clk_out`` east from the pass-through's
west-edge stages as one repeated bundle of matched length (review table,
R14). A placement-stage script built it: 257 chains of repeaters of one type,
in columns at fixed x, each bit running east at its pin's height. Every top
layout with the bundle routed clean at the route stage, and every one then
failed in the ECO stage: the repair of slew and load on the extracted wires
added 3,400 to 4,400 buffers, and the incremental detailed route ended with
thousands of violations. The bundle was left out; the layout without it
closes. All runs are top-level runs from the committed lane, at eight
threads, on the tree of this record's commit with the changes named.

Runs
----

.. list-table::
   :header-rows: 1

   * - Bundle
     - ECO repair on extracted wires
     - Detailed route after the ECO
   * - ``BUFx4f`` every 60 um from x = 27 um, pins at y = 2 to 62 um; hold
       repair at the tree stage with plain buffers only
     - 454 slew violations, 902 long wires; 3,447 buffers in 3,133 nets,
       468 hold buffers
     - 8,637 violations, most at x = 20 to 80 um, where 2,000 hold buffers of
       ``thru_in`` crowd beside the region
   * - columns skipping the window SRAMs; hold buffers ``HB*xp67``
     - 421 slews, 900 long wires; 3,705 buffers, 431 hold buffers
     - 6,237 violations at x = 240 to 340 um, y = 20 to 80 um
   * - ``BUFx6f`` in seven columns under the lane channels
     - 762 slews; 3,935 buffers, 389 hold buffers
     - 25,352 violations before the run was stopped
   * - as above, with the exit pins level with the window SRAMs and a soft
       half-density blockage between the window SRAMs and the lanes
     - 783 slews, 1,529 long wires; 4,403 buffers
     - stopped at 25,188 violations
   * - as above, with slew and load repaired on global-route estimates
       before detailed routing
     - 16,856 buffers at the route stage
     - global routing overflowed (GRT-0116) at x = 243 to 266 um, y = 37 to
       64 um
   * - none: ``thru_out`` and ``thru_clk_out`` repeated by the repairs
     - 38 slews, 355 long wires; 1,880 buffers, 524 hold buffers
     - 0 violations

Diagnosis
---------

On the routed database of the third run, 470 nets ran more than three times
their bounding box's half perimeter, 80% of them at x = 240 to 360 um: the
observation logic between the window SRAMs, such as the correlator's
accumulators (280 um of wire on a net of 43 um), and the gap above them. The
bundle crosses exactly there: over the window SRAMs only M6 runs east-west,
and it took 257 of those tracks along the whole south band. The detours left
762 pins over their slew limit, so the ECO added thousands of buffers to a
crowded place, which the incremental route then could not close. Without the
bundle, the same place routes with no detour worth a repair.

Result
------

Without the bundle, the output budget is met against ``thru_clk_out``: setup
+164.9 ps and hold +186.0 ps at the slow corner, +508.6 and +96.1 ps at the
fast one, with the ``thru_out`` bits reaching the east pins 433 ps apart at the
slow corner on the repairs' buffers (``make pass-through`` on the layout of
this record's commit). The bundle's matched length is not met; the case of
R14, the hold padding of the inputs, is (run record "Closure of the clock
trees").
