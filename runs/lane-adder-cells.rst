Lane: adder cells in synthesis
==============================

The platform's own notes warn that ASAP7's full-adder cells slow a datapath
when synthesis maps sums onto them in ripple chains. Synthesis here builds its
own carry networks and takes ``FAx1`` only where it rates better, and the
lane's worst ``clk_dac`` path after placement does pass three of them
(``u_gain.high_sum[1][3]`` to ``u_gain.result[6]``). The lane was therefore
built once more with ``FAx1`` barred (``SYNTH_DONT_USE='FAx1*'``), on the same
RTL and scratch constraints, and taken through placement.

.. list-table::
   :header-rows: 1

   * - 
     - ``FAx1`` allowed
     - ``FAx1`` barred
   * - Synthesized cells
     - 31,769
     - 34,843
   * - Synthesized area
     - 4,165.4 um2
     - 4,548.8 um2
   * - Placed cells and taps
     - 32,196 and 1,346
     - 35,644 and 1,406
   * - Placed cell area
     - 4,548.7 um2
     - 4,963.0 um2
   * - ``clk_dac`` setup WNS (slow)
     - +36.0 ps
     - +35.0 ps
   * - SLVT share
     - 12.6%
     - 13.3%

Barring the adder cells cost 9% of area and 3,400 cells and gained no time,
so the flow keeps them (``SYNTH_DONT_USE`` stays empty). The comparison rests
on one seed each and the scratch constraints.
