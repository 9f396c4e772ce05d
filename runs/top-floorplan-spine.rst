Top floorplan: spine and channels
=================================

The top was floorplanned around the lane abstract of the scratch lane run
(61.560 x 123.120 um). Eight lanes at a pitch of 68.040 um (a 6.48 um channel)
and 10.8 um margins give a die of 559.494 x 186.570 um, 3.0:1, with 63.45 um
below the lane row for the spine and the south logic.

SRAMs
-----

With every delay-buffer SRAM east of its lane's ports at R0, the first
placement of the window SRAMs stopped:

``[ERROR MPL-0041] Couldn't place u_obs_path.u_ref_window.u_mem. Found overlap
with other macros: u_delay_buffer.g_lane[3].u_read.u_sram.u_mem.``

A 28 um delay-buffer SRAM under a 4.32 um gap and a 42 um window SRAM need
74 um of height, and there are 63.45 um. The window SRAMs therefore go between
the middle two spine SRAMs. The four delay-buffer SRAMs of the west half now
stand west of their lane's ports at MY, the four of the east half east of them
at R0, so every pin edge still faces its read logic and the lane's ports, and
the middle of the spine has 80 um free for the two window SRAMs, their logic
and the divider.

Channel rows
------------

The rows cut around the lanes left 2.48 um pieces in each channel, which took
only endcaps. Row pieces under 5 um are now dropped.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Row pieces
     - 5,685
     - 2,317
   * - Endcaps and taps
     - 11,370 and 1,845
     - 4,634 and 1,845
   * - Area added by timing-driven global placement
     - 1,100.7 um2 (+21.5%)
     - 415.0 um2 (+8.1%)
   * - Routing estimate, top 1% of the target
     - 1.197
     - 1.129

Both runs were made on scratch constraints. The only setup misses after
placement are from ``scan_en`` (given a 400 ps input delay on ``clk_dac`` by
the scratch SDC) into the lanes' ``scan_en`` pins, -49.4 ps on ``clk_dac`` and
-7.4 ps on ``clk_half``; every other clock meets. Horizontal routing under the
lanes is the tightest (top 5% at 1.07 of the target): the pass-through, the
write bus and the lanes' configuration run east-west there.

Not checked: the project's constraints, the grid's vias above M6 against the
rule deck, and whether the router joins the M7 DAC ports to the lanes' M5 pins.
