Lane reset in the lane's timing views
=====================================

The top's global placement stopped on its own checks with the committed
constraints (tree ``be7de35``, lane placed at ``FARROW_TAPS`` = 6):

::

   CHECKS FAILED
     check_setup: 8 unconstrained endpoints
       u_lane0/lane_rst_n
       ...
       u_lane7/lane_rst_n

Inside the lane, ``lane_rst_n`` reaches only the asynchronous reset pins of
its two synchronizers (``u_reset_dac`` and ``u_reset_half``), which the lane's
constraints bound with ``set_max_delay -ignore_clock_latency 300`` and time
as recovery checks. The placer's ``write_timing_model`` writes those checks
into the lane's Liberty views as ``setup_rising`` against ``clk_dac`` and
``clk_half``. At the top the pin then carries a setup check on a data pin
whose only driver, ``rst_dac_n``, has no clock, and the timer lists it as
unconstrained, although the top's ``set_max_delay 641`` from ``rst_dac_n``
covers it. The top's own synchronizers on the same reset, timed as recovery
checks, are not listed.

The view is now written as the lane is timed. For every input named in the
lane's ``asynchronous_inputs`` setting (``lane_rst_n``), the abstract step
checks that every path from the pin ends on a recovery check, then rewrites
that pin's ``setup_*`` and ``hold_*`` timing types in each corner's view to
``recovery_*`` and ``removal_*``. The tables stay as written. The lane's
constraints, the top's constraints and the design are unchanged.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - ``lane_rst_n`` checks in each view
     - 2 ``setup_rising`` (``clk_dac``, ``clk_half``)
     - 2 ``recovery_rising``
   * - Top after global placement, ``check_setup``
     - 8 unconstrained endpoints
     - clean
   * - Top after placement, ``rst_dac_n`` to ``u_lane7``
     - not timed
     - 304.7 ps against 601.3 ps (641 ps less 39.7 ps recovery), +296.6 ps
   * - Early sign-off of the top, ``constrained``
     - not run
     - 19 of 19 items passed, 0 unconstrained endpoints in either mode

The step was seen to fail on a bad input: with ``rd_valid``, a synchronous
port, added to ``asynchronous_inputs`` in a scratch copy of the flow, the
abstract step stopped with ``rd_valid reaches 1 timed ends, of which 0 are
recovery checks``.

Not checked: whether sign-off's full timing run, which reads these views at
the top, times the lanes' reset pins the same way; it needs the routed levels.
