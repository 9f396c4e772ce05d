CI steps side by side
=====================

``make ci`` has eleven steps: the divider phase and four-state simulations,
the function checks of sign-off at both levels (lock, design, bench, mutants,
coverage), the lane through global placement with its equivalence proof and
early sign-off, the top through placement with its early sign-off, and the
floorplan check with its fault case. Run one after another, they took 1584 s
in the last CI of main (11 passed, 0 failed), against the 20 minutes that CI
aims at.

Where the time went
-------------------

A serial run of ``96aaff2`` from a clean clone took 1809 s, timed from the
lines of its log. The function checks took 989 s of it. Each level builds the
top's testbench at least three times in Verilator (bench, coverage and mutants),
because the lane's bench runs inside the top's, and the mutant runs follow
the builds. The layout is one chain. The top's synthesis reads the lane's
abstract, so the lane is laid out whole before the top is synthesized and
placed (248 s for ``top_place``). Early sign-off of the top took 346 s, of
which 257 s went to two timing audits that run on one core each (functional
and shift mode at the slow corner).

Schedule
--------

Each step is now a make target of its own, which writes its log and a result
file in ``build/ci``. ``make ci`` runs them with make's ``-j`` and prints the
results in the old order once all have ended, followed by the tally. Three
branches start at once, each with its share of the 15 cores:

* the lane's function checks, sign-off at ``-j 5`` (``CI_LANE_CORES``);
* the top's function checks, at ``-j 8`` (``CI_TOP_CORES``);
* the layout: ``lane_gpl``, then ``lane_equivalence``, ``lane_early`` and
  ``top_place`` side by side, then ``top_early`` and the floorplan check. Its
  make steps run with ``THREADS=4`` and its early runs at ``-j 4``
  (``CI_LAYOUT_CORES``).

The two simulations run one after the other beside these, because they share
the simulator's cache, and the floorplan fault case runs at the start. Every
layout step calls make with ``-j 1``, so a stage runs as it did before.

The steps after ``lane_gpl`` only read the lane's stages up to global
placement, whose stamps no longer change, so no stage is built by two makes
at once. Should ``lane_gpl`` fail, ``lane_equivalence`` and ``top_place`` fail
at once with ``not run: lane_gpl failed`` rather than rebuild it side by side.
This was tried on a copy of the working tree, with a stand-in for the
synthesis program that always fails first on PATH and with
``SIGNOFF=false``. The run showed the synthesis error under ``lane_gpl``, that
line under both steps, and ``3 passed, 8 failed``.

Result
------

Two CI trials of ``18bc475`` were run exactly as CI runs, each in a clean
clone with the lock copied beside it, and every step passed in both. The end
of trial 1's log, with the time measured around ``.ci/run``::

   11 passed, 0 failed
   wall 1000.98 s, max rss 3092332 kB

Step times in seconds, from the start and end that each step writes to
``build/ci/times`` (the serial run's from its log lines):

.. list-table::
   :header-rows: 1

   * - Step
     - Serial, ``96aaff2``
     - Trial 1, ``18bc475``
     - Trial 2, ``18bc475``
   * - ``divider_phase``
     - 2
     - 0
     - 2
   * - ``bench_four_state``
     - 14
     - 14
     - 11
   * - ``lane_function``
     - 394
     - 789
     - 662
   * - ``top_function``
     - 595
     - 941
     - 900
   * - ``lane_gpl``
     - 28
     - 33
     - 30
   * - ``lane_equivalence``
     - 40
     - 74
     - 84
   * - ``lane_early``
     - 126
     - 260
     - 245
   * - ``top_place``
     - 248
     - 452
     - 397
   * - ``top_early``
     - 346
     - 505
     - 492
   * - ``floorplan``
     - 7
     - 9
     - 8
   * - ``floorplan_fault``
     - 0
     - 0
     - 2
   * - whole run, with the package step
     - 1809
     - 1001
     - 927

Each step takes longer than in the serial run because it has fewer cores, but
the run ends after its longest branch. The top's function checks (900 to
941 s) and the layout chain (919 to 990 s to the end of ``top_early``) end
within a minute of each other, so moving cores from one branch to the other
would gain little. The lane's function checks end three to four minutes
earlier.

Other layout jobs ran on the machine during both trials. The one-minute load
averaged 14.8 in trial 1 (23.4 at most) and 15.8 in trial 2 (25.5 at most),
while the CI's own processes used 8,151 and 7,665 CPU seconds, about 8 cores
on average. The other jobs therefore held about 7 cores, and the figures
above are pessimistic for a machine that runs CI alone. The serial run saw a
mean load of 9.9 with the same kind of jobs beside it.

Memory stays well inside the 48 GiB. Sampled every 2 s, the resident memory of
all the CI's processes together peaked at 14.2 GiB in trial 1 and 13.8 GiB in
trial 2, while both function checks were building their testbenches. The top's
function checks reached 6.9 and 8.7 GiB, the lane's 5.6 and 5.1 GiB. The
largest single process took 2.9 GiB, and the whole machine, the other jobs
included, used at most 16.0 GiB (11.9 GiB in the serial run).

Not measured
------------

No trial ran on an idle machine, as CI does, and none ran in CI itself. Only
one split of the cores was tried. The CPU and memory of each step come from
sampling ``/proc`` every 2 s, which misses the last seconds of every process.
The serial run had no such sampling, so its CPU use is not known.
