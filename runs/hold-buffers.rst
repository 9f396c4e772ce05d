Hold buffers
============

The routed layout of the first pass carried 12,526 hold buffers at the top,
24% of its placed cells, and 982 in the lane. ``make hold-buffers`` assigns
each of them to the mode, launch and capture clock and endpoint group of the
worst hold path through it (fast corner, one session a level and mode) and
tabulates them. This record names the cause of every group of more than 200,
the fix where there is one, and the measurement behind the repair's margin.

Before
------

The first pass's layout (tree ``45cbffb``), top:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Mode, clocks
     - Endpoint group
     - Cause
   * - 5,340
     - func, ``clk_thru``
     - ``u_passthru``
     - stages spread over the die (review table, R14), and hold repaired
       again on global-route wires, which read it far worse than the
       extraction: up to 26 buffers on one input
   * - 3,322 and 755
     - shift, ``test_clk``
     - ``u_regfile`` update and access handshakes
     - ``test_clk`` reached the domains through trees 365 ps apart
   * - 682
     - func, ``clk_obs``
     - ``u_obs_path.u_fifo``
     - ``obs_data`` is held against ``clk_obs``'s pin, with no earliest delay
       before the edge, and the tree takes 140 to 170 ps
   * - 619 and 398
     - shift, ``test_clk``
     - observation FIFO, beam input
     - as the handshakes
   * - 547
     - func, ``clk_qtr`` to ``clk_half``
     - ``u_beam_in``
     - ``clk_qtr`` reached the gearbox 127 ps before ``clk_half``

and in each lane 834 buffers on the gearbox's ``clk_half`` to ``clk_dac``
crossing, where the lane's ``clk_half`` tree came out 70 ps shorter than its
``clk_dac`` tree.

The repair's margin
-------------------

The tree stage repaired hold with 10 ps on top of the 8 ps uncertainty. The
hold slack of every endpoint was read on the first pass's databases after the
tree stage (placement estimates) and after routing (extraction), at the fast
corner, in a scratch script; the routed minus the tree-stage slack, over the
endpoints that had less than 20 ps at the tree stage:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Endpoints
     - 1st percentile
     - Worst
   * - lane, func
     - 700
     - -4.5 ps
     - -7.5 ps (input ports into ``u_ports``)
   * - lane, shift
     - 486
     - -2.6 ps
     - -3.0 ps
   * - top, func
     - 1,008
     - -1.5 ps
     - -4.4 ps
   * - top, shift, without the lanes' ``scan_in`` pins
     - 737
     - -2.0 ps
     - -5.1 ps

The margin is now 5 ps, the rounded 1st-percentile loss. The lanes'
``scan_in`` pins at the top lose about 33 ps in shift (the reference register
of the port budget moves and the long nets speed up), which no margin at the
tree stage covers; the ECO on extracted wires, with 4 ps, takes those and the
few others. The same data showed the route stage's own hold repair, on
global-route wires, reading near-critical endpoints 17 ps worse at the 1st
percentile than the extraction does; it added 3,417 buffers and is gone.

Fixes
-----

* ``test_clk`` balanced ahead of the multiplexers, the clocks of the crossings
  balanced, the pass-through held at the west edge (run record "Closure of the
  clock trees").
* Hold repair may take the kit's ``HB*xp67`` hold buffers, which delay about
  twice as long as the smallest plain buffer. With plain buffers alone the
  2,000 buffers of ``thru_in`` crowded out of the west edge up to 100 um
  away, and the ECO's routing failed there (run record "Pass-through
  bundle").
* No hold repair on global-route estimates; 5 ps of margin at the tree stage.

After
-----

On the layout of this record's commit (``make hold-buffers``), 4,141 hold
buffers at the top, against 12,526, and 357 in each lane, against 982; by
stage at the top 1,268 at the tree stage, 688 in shift, 75 at routing, 354
and 1,756 in the two ECOs. The groups of more than 200:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Mode, clocks
     - Endpoint group
     - Cause
   * - 1,266, 654, 287 and 271
     - shift, ``test_clk``
     - ``u_regfile`` update and access handshakes, ``u_beam_in``, the
       observation FIFO
     - In shift the timer also holds the scan flops' D inputs to the one test
       clock, so the crossings between domains that are asynchronous in
       functional mode become short same-clock paths across ``test_clk``'s
       56 ps of skew. Their least slack at the fast corner is 36 to 43 ps in
       the table's one-corner sessions (5 ps at one ``u_beam_in`` endpoint),
       far above the 4 ps that the ECO aims at, so most of these buffers are
       more than the paths need. The ECO's sessions load both corners, which
       can mix the corners' clock latencies; that is the likely cause, not
       traced here, and the next fix to try is a hold repair in a one-corner
       session.
   * - 963
     - func, ``clk_thru``
     - ``u_passthru``
     - ``thru_in`` is held against ``clk_thru``'s pin with no earliest delay,
       and the stages' tree takes 98 to 124 ps at the fast corner: the
       padding is the tree's latency, about four hold buffers an input. A
       two-level tree built by hand (one root, 16 or 32 registers a leaf)
       came out no faster than the tree builder's at the tree stage (115 to
       124 ps), and was not kept.
   * - 335
     - func, ``clk_obs``
     - ``u_obs_path.u_fifo``
     - as the pass-through: ``obs_data`` against ``clk_obs``'s pin, behind a
       tree of 88 to 105 ps at the fast corner
   * - 240 in each lane
     - func, ``clk_half`` to ``clk_dac``
     - ``u_gearbox``
     - the lane's constraints add the 40 ps window within which the top
       brings ``clk_half`` to the pin on the ``clk_dac`` crossing's hold
       uncertainty (48 ps in all); the top now brings it within 4 ps,
       so the window could be narrowed, which was not done

A later trace found that corner mixing is not the cause of the shift-mode
groups. The router's hold repair also pads ends that meet its margin narrowly
(run record "Hold repair of missing ends only").
