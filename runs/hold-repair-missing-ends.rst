Hold repair of missing ends only
================================

The hold-buffer record left 2,444 buffers of the top's shift-mode repairs
with 36 ps or more of hold slack at the fast corner, and named corner mixing
in the ECO's two-corner sessions as the likely cause. This run traced the
cause and tried a fix on the tree of commit ``f7e7e85``. The fix was not kept.

Cause
-----

Corner mixing is not the cause. A path into
``u_regfile.u_update_handshake.applied[1][37]`` reads the same hold slack,
56.1 ps at the fast corner, in a session with both corners loaded and in one
with the fast corner alone, and 172.8 ps at the slow corner. Without its three
hold buffers (47 ps) the path would still meet hold by 9 ps.

The shift ECO's log shows the real cause. It found 6 endpoints under the
4 ps margin, worst -10.6 ps, and inserted 1,756 hold buffers:

::

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   ...
       0 |  0 |    0 | 0 | +0.0% | -10.636 | -22.958 | u_regfile.u_update_handshake.applied\[7\]\[1\]$_SDFFE_PP0P_/D
   final | 97 | 1756 | 0 | +0.1% |   8.515 |   0.000 | u_beam_in.beam_word\[19\]$_DFF_P_/D

The router's hold repair also pads, by default, the ends that meet the
margin only narrowly, and at this top that reaches far beyond the ends that
miss. The setting that limits the repair to the ends under the margin is
given in tools/README.rst, section "Hold repair".

Trial
-----

Every hold repair of both levels was limited to the ends under the margin,
with the margins unchanged (5 ps at the tree stage, 4 ps in the ECOs), and
both levels were rebuilt from synthesis. In a second step the top's two ECOs
were swapped, shift first and functional last, by hand from the routed
database. In the first order the shift ECO's design repair (215 buffers
against slew and long wires, timed in shift mode only) had lengthened a
``clk_half`` path in ``u_delay_buffer`` to -84 ps and a ``thru_out`` bit to
-42 ps in functional mode, where the shift session cannot see them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``f7e7e85``
     - Ends under the margin only
     - The same, functional ECO last
   * - hold buffers, top
     - 4,141
     - 2,478
     - 2,477
   * - hold buffers, each lane
     - 357
     - 214
     - 214
   * - sign-off slack, lane: setup / hold
     - +27.8 / +9.7 ps
     - +24.6 / +3.8 ps
     - (same lane)
   * - sign-off slack, top: setup / hold
     - +119.3 / +1.9 ps
     - -40.5 / +1.5 ps
     - +8.6 / +1.2 ps
   * - flat timing, ``thru_out`` setup, slow
     - +164.9 ps
     - -25.8 ps
     - +25.1 ps
   * - flat timing, shift hold, fast
     - +10.3 ps (+13.6 ps at the outputs)
     - -5.7 ps at 2 endpoints
     - -5.7 ps at 2 endpoints
   * - flat timing, functional hold, fast
     - +10.3 ps
     - +0.9 ps (``clk_dac``)
     - +0.9 ps (``clk_dac``)

The sign-off figures are from ``signoff run --only slack`` at each level on
these trial layouts, the flat figures from ``make flat-timing``. Nothing else
was run on them.

The two failing shift endpoints are ``scan_out`` ports, whose output budget
is taken against the mean arrival of their registers, lanes' registers
included. The top's session sees the lanes only through their timing views,
so its repair stops at 4 ps where flat timing reads -5.7 ps. The default
padding had hidden that, as it had hidden the lane's thin hold margin, which
flat timing reads 4 to 6 ps worse inside the hierarchy than alone.

Outcome
-------

The fix cuts the hold buffers by 40% at both levels, but it leaves flat
timing failing and the top's setup margin at a tenth of what it was, so it was
not adopted for release 1.0. A later attempt needs the ECO order above, a
hold margin at the lane that covers the flat loss, and the ``scan_out`` ports
repaired against their reference register in the hierarchy.
