Synthesis of the top's units
============================

The top's units were synthesized one at a time at the slow corner while their
RTL was written, each with a scratch constraint file of its clocks (3% setup
uncertainty, 5% late derate) and the window SRAMs as macros. The figures show
where the top's own cells go. They are unit runs, so they differ a little from
the cells of the same units in the top's own synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Worst setup slack
   * - observation path
     - 16,300
     - 3,678
     - about 10% of the 1,882 ps period (met when built at 1,694 ps)
   * - of which the aligner's Farrow
     - 5,841
     -
     -
   * - of which the observation FIFO
     - 4,075
     -
     -
   * - of which the aligner control, correlator, differentiator and derotation
     - 5,498
     -
     -
   * - register file
     - 6,708
     - 2,010
     - +550 ps on ``clk_half``, +1,023 ps on ``hclk``
   * - beam input, delay buffer, pass-through and clocks
     - 6,683
     - 1,885
     - +504 ps on ``clk_half``

Of the register file's registers, 1,616 are the four banks of lane
configuration (shadow, held, holding and applied) that the update rules of the
interface specification need.

Two changes would save about 3,600 cells in the observation path and were
measured on the unit but not taken. A direct-form Farrow in the aligner
(4,918 to 3,182 cells stand-alone, same results and latency) departs from the
transposed form that the requirements ask for. A clock gate for each FIFO
entry (4,162 to 2,246 cells) needs a test-enable input on the observation
path, and it is left for the clock tree work.
