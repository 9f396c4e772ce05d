First synthesis and cell counts
===============================

Both levels were synthesized at full size from the RTL of tree ``1ac3e05``
(lane and top RTL still uncommitted), at the slow corner with the low- and
regular-threshold libraries, medium effort, registers kept by name. The
project's constraints did not exist yet, so a scratch SDC with the
specification's clocks, uncertainties, derates and port budgets stood in. The
top was built with ``ttd_lane`` as a black box and counts its own cells only.

``FARROW_TAPS`` sizes every Farrow sub-filter, in the lanes and in the aligner.
Values other than the one in the package were built from a copied package in
the build folder. The total counts eight lanes and the top's standard cells
(the 8 lane boxes and 10 SRAMs taken off).

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Lane cells
     - Lane registers
     - Top cells
     - 8 x lane + top
     - Distance to 243,000
   * - 4
     - 23,080
     - 3,363
     - 29,449
     - 214,089
     - -28,911
   * - 5
     - 29,587
     - 3,727
     - 31,444
     - 268,140
     - +25,140
   * - 6 (package value)
     - 31,769
     - 3,983
     - 32,189
     - 286,341
     - +43,341
   * - 7
     - 31,947
     - 4,197
     - 32,838
     - 288,414
     - +45,414
   * - 8
     - 35,501
     - 4,455
     - 34,296
     - 318,304
     - +75,304

By the synthesized counts 5 is nearest. Placement then adds buffers, resizes
and taps: the lane at 6 went from 31,769 cells to 32,196 cells and 1,346 taps
after placement, and the top from 30,418 to 35,563 and 6,479 taps. Counted as
placed, 4 comes nearer. The top's own count is about 1.6 times the planned
19,000; most of it is the observation path (aligner and correlator).

The top's counts for other values come from an earlier state of the top RTL
than the flow run at 6, which gave 30,418 top cells with the later RTL.

Counts with the project's constraints
-------------------------------------

Once the constraints existed, and after the lane's Farrow and the aligner had
been reworked (tree ``2211b63``, RTL uncommitted), every value was synthesized
again, the top with the lane's placed timing view as its black box.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Lane cells
     - Lane registers
     - Top cells
     - 8 x lane + top
     - Distance to 243,000
   * - 4 (package value)
     - 23,027
     - 4,531
     - 27,588
     - 211,804
     - -31,196
   * - 5
     - 31,102
     - 5,407
     - 29,553
     - 278,369
     - +35,369
   * - 6
     - 29,162
     - 5,215
     - 30,445
     - 263,741
     - +20,741
   * - 7
     - 34,348
     - 6,203
     - 30,824
     - 305,608
     - +62,608
   * - 8
     - 32,760
     - 5,893
     - 32,063
     - 294,143
     - +51,143

The even lengths now come out smaller than the odd ones below them. By the
synthesized counts 6 is nearest. As placed at 4 the lane has 23,561 cells and
the top 32,482, 220,952 in all (-22,048), since the top gains some 18% in
global placement and repair; 6 would then be about 31,000 over.

Not checked: the counts at high effort.

Counts of the finished RTL
--------------------------

With the RTL of every level finished and ``FARROW_TAPS`` at 6 in the
package, both levels were synthesized again on the committed constraints
(tree ``be7de35``, flow changes of the placement run uncommitted), medium
effort. The other values were built from a copy of the package in the build
folder. The top's black box is the lane's placed timing view at 6, whose ports
do not depend on the filter length. Top cells are its own, the 8 lanes and 10
SRAMs taken off.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Lane cells
     - Lane registers
     - Top cells
     - Top registers
     - 8 x lane + top
     - Distance to 243,000
   * - 4
     - 21,971
     - 4,171
     - 26,983
     - 6,963
     - 202,751
     - -40,249
   * - 5
     - 29,029
     - 5,315
     - 28,895
     - 7,330
     - 261,127
     - +18,127
   * - 6 (package value)
     - 27,787
     - 5,123
     - 29,817
     - 7,586
     - 252,113
     - +9,113
   * - 7
     - 31,819
     - 6,111
     - 30,382
     - 7,800
     - 284,934
     - +41,934
   * - 8
     - 31,011
     - 5,801
     - 31,739
     - 8,058
     - 279,827
     - +36,827

The even lengths still come out smaller than the odd ones below them, and 6 is
the nearest value to the statement of work's estimate. Placed at 6 (see the
record of the placement on the committed inputs), the lane has 28,423 cells and
1,379 taps, the top 35,241 cells and 6,699 taps. Eight lanes and the top then
hold 262,625 cells (+19,625), or 280,356 with the taps. The top grows in
timing-driven global placement (+8.9% of its area) and in the repair of slew
and fanout before legalization (1,130 buffers).

Not checked: the counts at high effort, and the placed counts at other
values than 6.
