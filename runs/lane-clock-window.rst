The lane clock window at lanes 0 and 1
======================================

The lane's constraints assume that ``clk_half`` reaches each lane within a
45 ps window of ``clk_dac``, counted as the late arrival of one clock minus
the early arrival of the other beyond the path that they share (specification,
section "Clock insertion and IR-drop budgets"). On the layout first built for
release 1.1 (commit ``a04495c``, the layout of ``1636e60``) ``make
clock-tree-report`` failed it at two lanes at the slow corner:

.. code-block:: text

   info  u_lane0  clk_half at the pin minus clk_dac    -9.3, late arrivals
   FAIL  u_lane0  clk_dac  late minus clk_half early    46.7 beyond the common path, window 45
   info  u_lane1  clk_half at the pin minus clk_dac    -9.1, late arrivals
   FAIL  u_lane1  clk_dac  late minus clk_half early    46.5 beyond the common path, window 45

Cause
-----

An earlier reading put the gap between each lane's pin and the first cell
behind it. Flat timing of that layout shows otherwise: from the last trunk
buffer to the root buffer of the lane's tree the wire takes 0.2 to 0.4 ps for
both clocks, and the gap is already there at the trunk buffers' outputs. It
grows along the west half of the two trunks, which have the same buffers, the
same taps and nearly the same lengths (284 and 307 um on the roots' nets,
mostly M6), but not the same neighbours. The ``clk_dac`` trunk runs 1.08 um
nearer the lanes' south edge, among the port wires that enter the lanes, and
its wires carried more coupling capacitance on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Net (wire capacitance, fF)
     - ``clk_dac``
     - ``clk_half``
   * - root, to both halves
     - 62.6
     - 57.5
   * - west half, to the pairs
     - 34.4
     - 28.6
   * - pair of lanes 0 and 1
     - 13.9
     - 13.5

Late arrivals at the slow corner part by 2.6 ps at the gates (the ``clk_dac``
multiplexer also drives the divider's branch), 5.3 ps at the west half's
buffer and 9.3 ps at lane 0. The tree stage cannot see this, because it times
the trunks on placement estimates, which carry no coupling.

Attempts
--------

1. *Delay of the clk_half trunk's root at the tree stage* (commit
   ``65a5263``, taken out in ``1636e60``). The tree stage read the two clocks
   within 1.1 ps at the lanes' pins, so it inserted nothing.
2. *A spacing rule on the trunks* (scratch run a): every net of both trunks
   keeps three times the layer's spacing on M4 to M7. The two clocks then met
   within 2.4 ps at every lane and the window read at most 39.2 ps at the slow
   corner. The trunks became faster, and in shift the lanes' registers, which
   set flat timing's reference for the top's ports, reached ``test_clk`` 8.4
   ps before the top's own reference register at the slow corner (405.5
   against 413.9 ps, early arrivals; at the fast corner 7.2 ps after it).
   The top's repair held the shift inputs against its own register only, and
   flat shift hold failed by 3.4 ps at the slow corner, from ``ahb_hwdata[25]``
   to ``u_regfile.u_lane_shadow.coef_q[4][9]``.
3. *The spacing rule, with the shift inputs also held against the hierarchy's
   reference* (scratch run b, kept in commits ``abad8b9`` and ``8643c0f``).
   The repair adds a second minimum input delay against the lane's clock pin
   plus the earliest insertion of the lane's slow view, scaled from late to
   early under the 5% derate (123.2 ps). The shift stage inserted 172 hold
   buffers against 170, and flat timing and the clock-tree report passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``1636e60``
     - Run a
     - Run b
   * - ``clk_half`` minus ``clk_dac`` at the lanes, late, slow (ps)
     - -9.3 to -0.7
     - +1.1 to +2.4
     - +2.6 to +6.9
   * - Window, worst lane, slow / fast (ps)
     - 46.7 / 30.0
     - 39.2 / not read
     - 43.6 / 29.4
   * - Flat hold, shift, slow / fast (ps)
     - +7.3 (the worse of both corners)
     - -3.4 / not read
     - +7.2 / +6.0
   * - Flat hold, functional, fast (ps)
     - +9.5
     - not read
     - +7.8
   * - Flat setup, functional, slow (ps)
     - +36.6
     - +36.6
     - +36.6

In run b the ``clk_half`` trunk became the slower one: its root's net carried
47.3 fF of wire against 43.1 fF for ``clk_dac``, because the router took it
over a longer path. The spacing rule keeps neighbours off the trunks but does
not make the router give both the same route, so the window's margin at the
slow corner (1.4 ps in run b) still depends on the two routes. Release 1.1
was built from commit ``13ef397``, whose flow is that of run b, and its
layouts are the same files (SHA-256 of the top's DEF ``4ff5db21``), so its
figures are these (run record "Release 1.1").
