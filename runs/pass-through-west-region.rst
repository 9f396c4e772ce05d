Pass-through stages held at the west edge
=========================================

The routed top of the first pass (tree ``45cbffb``) carries 859 hold buffers
on the 256 ``thru_in`` paths, and ``clk_thru`` reaches the pass-through's
registers 280 to 330 ps after its pin at the slow corner. Review finding R14
asks for both stages at the west edge on a short local tree.

Diagnosis
---------

In the routed DEF the first stage (``u_passthru.stage``) stands at x = 158
to 232 um and the second (``u_passthru.thru_out``) at x = 432 to 551 um, near
the east pins that they drive: nothing held them at the west edge, so the
``clk_thru`` tree spans the die. The test multiplexer of ``clk_thru`` stood at
the south centre with the others.

Two trials, each taken to the clock tree stage with four threads in a scratch
copy of the flow (tree ``9f0885a`` with the changes below uncommitted; the
lane from its committed build):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_thru`` latency at the registers (min, fast to max, slow)
     - Hold buffers at the tree stage
     - ``clk_thru`` setup, hold
   * - first pass as committed
     - 197 to 346 ps
     - 4,102
     - +478.8, +16.6 ps
   * - multiplexers of ``clk_thru``, ``clk_obs`` and ``hclk`` moved beside
       their pins before legalization
     - 210 to 358 ps
     - 4,612
     - +374.1, +18.2 ps
   * - and the 512 pass-through cells in a region 24 um wide at the west edge
     - 121 to 229 ps
     - 3,532
     - +472.9, +12.8 ps

Moving the multiplexers alone changed nothing; the region brings both stages
to x = 14 and 21 um on average and shortens the tree by 120 ps. Neither change
is in the committed flow: the committed layout's sign-off and ``make signoff``
runs stand, and the region is the fix for the next pass, to be judged at
routing by the hold-cell count on ``thru_in`` and the output budget of
``thru_out`` against ``thru_clk_out`` (the trial's +369.2 ps setup and
+153.1 ps hold at the tree stage).
