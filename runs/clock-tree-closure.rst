Closure of the clock trees
==========================

The first routed pass (layout of tree ``45cbffb``) left four rows in
signoff/pending, all clock-tree misses, and the pass-through's stages spread
over the die. This record covers the changes that closed them, each judged at
the tree stage on the top with the committed lane first, then routed. The
figures after are from the project's scripts on the routed hierarchy of this
record's commit (``make clock-tree-report``, ``ratio-crossings``,
``pass-through``, ``beam-inputs``, ``flat-timing``, run with this layout
before ``make signoff``), the figures before from the same scripts on the first
pass.

Causes and fixes
----------------

``clk_dac`` at the top (pending ``clock_tree_top_share``). Stage by stage, the
first pass took 104 ps from the port to the multiplexers (the tree builder put
two ``BUFx4`` levels on the port's net down the channel), 40 ps in the
multiplexer, 22 ps in a buffer ahead of the gate, 28 ps in the gate and 24 ps
in a buffer ahead of the trunk: 220 ps before the trunk's root, where the
multiplexers and the divider stood 60 um below it. Now a ``BUFx24`` at the
port drives the whole descent to the multiplexers, which stand with the
divider under the channel where the trunks begin, and the tree builder leaves
the port's and the multiplexers' nets alone: the trunk's root is reached in
about 150 ps. The split was then derived from the measured trees, 330 ps at
the top and 240 ps in the lane (570 ps, 95% of 600), and given to the clock
tree script.

``test_clk`` in shift (pending ``clock_tree_shift`` and ``flat_timing``).
The domains' trees differ by 370 ps in depth, from ``clk_obs``'s 170 ps to the
lanes' 530 ps. The divider's three multiplexers now take ``test_clk`` on a
branch of their own from the port, and a stage before hold repair in shift
delays every multiplexer's test input by a chain of ``BUFx2`` cells until the
middle of its registers' arrivals meets that of the deepest domain
(``flow/ttd_top/test_clock_balance.tcl``), counting each lane's registers with
the insertion that its abstract stage writes beside its timing views. Three
functional branches had to be balanced first (``flow/ttd_top/clock_balance.tcl``
and ``flow/ttd_lane/clock_balance.tcl``): the divider's own registers, which
sat at the clock root 390 ps before the lanes' registers on the same
multiplexer; the top's ``clk_half`` registers, which the tree builder balanced
to the lanes' pins and not to their trees; and each lane's ``clk_half`` tree,
70 ps shorter than its ``clk_dac`` tree. The flat shift hold at the
pass-through outputs followed from the skew and is gone with it.

``clk_qtr`` against ``clk_half`` (pending ``clock_tree_crossing_skew``). The
``clk_qtr`` tree reaches 132 registers, the ``clk_half`` tree 4,400 behind a
deeper tree; a chain of ``BUFx2`` cells behind the ``clk_qtr`` gate now delays
the whole tree, ``beam_clk_qtr`` with it, until the two clocks meet at the
crossing registers.

Pass-through (review finding R14). The two stages stand in a region 24 um wide
along the west edge, and ``clk_thru``'s multiplexer at its pin. The bundle of
``thru_out`` and ``thru_clk_out`` was tried and left out (run record
"Pass-through bundle").

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Now
   * - ``test_clk`` skew, slow / fast
     - 364.8 / 248 ps
     - 56.2 / 58.3 ps (aim 70, target 100)
   * - ``test_clk`` insertion, slow
     - 551.7 ps
     - 545.7 ps
   * - hold buffers added by the shift-mode repairs (shift stage and ECO)
     - 4,992
     - 2,444 (688 and 1,756)
   * - flat shift hold at the fast corner, worst output group
     - -38.3 ps at 261 endpoints of ``thru_out``
     - +13.6 ps (``scan_out``); ``thru_out`` +105.4, ``ahb_hresp`` +23.4,
       ``dac_data`` +48.0 ps
   * - ``clk_dac``, port to the lanes' pins, slow
     - 379 to 388 ps
     - 305.8 to 313.1 ps (share 330)
   * - ``clk_half``, port to the lanes' pins, slow
     - 398 to 406 ps
     - 305.8 to 310.0 ps (share 330)
   * - lane's share, ``clk_dac`` and ``clk_half``
     - 142 and 73 ps
     - 141 and 141 ps (share 240)
   * - ``clk_dac`` at the lanes' registers, slow
     - 530 ps
     - 455.1 ps (target 600)
   * - ``clk_half`` skew over the domain, slow
     - 40.0 ps
     - 42.0 ps
   * - ``clk_qtr`` minus ``clk_half`` at the gearbox, slow / fast
     - -126.8 / -73 ps
     - -19.9 / -13.8 ps (setup paths), -8.7 / -11.9 ps (hold paths)
   * - lanes' half-to-dac crossing skew
     - -50 to -61 ps
     - -2.9 to -8.9 ps
   * - beam inputs against ``beam_clk_qtr``, hold slow / fast
     - +122.8 / +55.0 ps
     - +126.2 / +57.1 ps
   * - ``clk_thru`` at the stages, slow / fast
     - 277 to 331 / 184 to 223 ps
     - 162 to 203 / 98 to 124 ps
   * - hold buffers on ``thru_in``
     - 5,340 (859 at the tree stage)
     - 961
   * - ``thru_out`` setup and hold against ``thru_clk_out``, slow
     - +592.2 and +105.0 ps
     - +164.9 and +186.0 ps
   * - ``thru_out`` setup and hold, fast
     - +756.3 and +42.5 ps
     - +508.6 and +96.1 ps
   * - ``thru_out`` arrivals at the east pins, spread, slow / fast
     - 139.6 ps / not measured
     - 433.1 / 218.3 ps

Nothing fails in the clock-tree report in either mode at either corner, nor in
flat timing. ``make signoff`` from a clean clone of ``029e36d`` rebuilt the
same layout (its flat-timing and clock-tree reports equal these line for line)
and gave SIGNOFF PASS at ``ttd_lane`` (27 checks; setup +27.8 ps, hold
+9.7 ps, IR drop 0.21%, 18.43 mW) and at ``ttd_top`` (29 checks; setup
+119.3 ps, hold +1.9 ps, IR drop 2.55%, 212.99 mW with the lanes). Its one
failed step was the divider phase run with the layout's delays, whose rule
counted the timing checks' reports at the divider's reset synchronizer, where
one release fell, as a failure; with the rule corrected the run passed on
this layout (README). ``test_clk`` arrives over the die within the 70 ps aim at both
corners; the largest spread inside one domain is ``clk_half``'s, 42 ps. Not
done: the ``thru_out`` bits arrive 433 ps apart, since they travel on the
repairs' buffers and not as a matched bundle.
