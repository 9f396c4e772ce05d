Functional ECO 1: feedback time-out
===================================

Release 1.3 adds the feedback time-out (specification, "Feedback time-out")
as a functional ECO on release 1.2's routed top, following the plan in the
specification's section "Functional ECOs". The RTL change is
eco/eco1/rtl.patch. The layout change is a synthesized delta,
eco/eco1/delta.sv, joined to the locked start database by
flow/scripts/functional_eco.tcl in ``make eco1-final``. These runs were made
in a working copy on the build of release 1.2 (the top's final database of
commit ``80ed928``'s layout).

Three ways to the logic patch
-----------------------------

The goals were set before the first run (260 cells added, 260 removed, none
resized or moved, 400 nets rerouted). The first two runs copied the input
cones of the 38 changed registers from the patched synthesis into the
database, and removed the old gates that then drove nothing. Both missed the
nets' goal, because sign-off's ``nets_rerouted`` counts every new and every
removed net as well as each existing net whose wires changed, and the patched
synthesis had built the capture unit anew, so almost nothing of the old cones
could be kept:

.. list-table::
   :header-rows: 1

   * - Run
     - Logic patch
     - Cells added
     - Cells removed
     - Nets rerouted
   * - 1
     - the 38 registers' cones copied whole (206 gates)
     - 207
     - 123
     - 668
   * - 2
     - the same, with a start gate reused wherever it computes the same
       function of the same nets (55 of 206)
     - 152
     - 110
     - 578
   * - 3
     - the delta: each register's new input from its old input and the
       registers around it (95 gates)
     - 96
     - 0
     - 189

In run 2, 318 existing nets changed, of which 171 had not been touched by the
patch: the router moved them while it cleared its first 120 violations. In
the third run the old logic stays in place. Each changed register's old
input net now feeds the delta instead of the register, the registers that
the time-out clears take their old input masked by the time-out's end, and
the wait counter takes a decrement of its own while the window is open. The
delta names 38 old inputs and 41 register outputs (delta_ports.txt). The
router reported 31 violations after its first pass and none after the fifth.
Two new cells were legalized more than 12 rows from the centre of their
pins, the farthest by 6.7 um::

   functional ECO: added u_obs_path.u_capture.timeout$_SDFFE_PP0P_ after u_obs_path.u_capture.invalid$_SDFFE_PP0P_, before u_obs_path.u_aligner.block\[3\]$_SDFFE_PP0P_
   functional ECO: scan chain 8 now holds 471 of the top's flops
   functional ECO: 1 registers added, 95 gates added, 0 gates removed
   functional ECO: 178 nets routed again

Equivalence
-----------

The first sign-off equivalence run of the third layout proved every register
of the capture unit and the status bit, but left 39 registers of the
aligner's arithmetic undecided (``u_derotate.rounded``,
``u_differentiator.rounded``, ``u_farrow`` stage registers). The patched
synthesis had built those operators differently from the released one, while
the ECO keeps the released gates. The patched RTL is now synthesized like the
released top, from the record of operator choices that its synthesis writes
(all 86 operators built as recorded), and the same check then passed in
44 s. The project's own proof of the ECO netlist against the patched RTL
(``make eco1-equivalence-final``) passed as well, with the hints of the
patched synthesis. With the released synthesis's hints it ended undecided.

Figures
-------

The frozen figures of run 3 against the goals, from sign-off's frozen and
goals checks (run ``eco1/signoff_layout``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 3
   * - cells added
     - at most 260
     - 96
   * - cells removed
     - at most 260
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 400
     - 189

Sign-off
--------

``signoff run signoff/ttd_top_eco1.toml --record`` on the working build gave
SIGNOFF PASS with 31 checks, antenna, rebuilt and record not applicable
(run ``eco1/signoff_full``, 67 minutes beside other work), after a sign-off of
the release 1.2 lane on the same build (SIGNOFF PASS, 28 checks) so that the
top's power and drop count the lanes. The record it wrote was not kept: the
release records its figures from a clean clone. The project's own checks on
the ECO top passed: flat timing, clock tree and lane window, ratio crossings
(the report equals release 1.2's line for line), beam inputs, pass-through,
DAC group, SLVT share (6.0% of the hierarchy's 272,579 logic cells), hold
buffers, the pin table on the routed DEF, the scan shift through every chain of the ECO netlist
(chain 8 with 3,029 flops and inverting), the four-state reset run on the ECO
netlist, and the proof of the ECO netlist against the patched RTL. A hand-off
trial wrote the top's views from the ECO database and passed its seven checks.

.. list-table:: Release 1.2 against the ECO top
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Setup slack, slow corner, top (sign-off) / flat (ps)
     - +114.9 / +27.7
     - +114.9 / +27.7
   * - Hold slack, fast corner, top (sign-off) / flat func / flat shift (ps)
     - +7.6 / +10.4 / +8.0
     - +7.7 / +10.4 / +8.0
   * - Placed cells of the top
     - 40,235
     - 40,331
   * - Routed wire of the top (um)
     - 662,890
     - 663,909
   * - Hold buffers of the top
     - 1,936
     - 1,936
   * - Power with the lanes (mW, estimate)
     - 210.87
     - 210.87
   * - Static IR drop (estimate)
     - 2.43%
     - 2.43%
   * - DAC group spread, slow late / fast early (ps)
     - 86.4 / 35.9
     - 86.4 / 35.9
   * - Mutants, all / control
     - 87% / 80%
     - 87% / 80%
   * - Coverage, lines / branches
     - 96.4% / 95.4%
     - 96.8% / 95.8%

The bench adds two runs, ``timeout`` and ``timeout_edges``, which place each
event of the specification's time-out table on its ``clk_half`` cycle. Sign-off's
one fault moves the time-out one cycle late and was caught. The mutants drew
four survivors over all modules and four in control logic, none in the ECO's
logic. One of them is in the capture unit: ``reference_count == 8'd255``
inverted in the logic of ``reference_full``, which sets the flag early. No
run can show it, because the feedback window cannot take its 256th word
before the reference window is full, so ``finish`` never waits on that flag.

The bench's own limits: it takes the cycle that a status read samples from
the first reads of each run rather than from the interface's count, so a
change that moved only the status bits by one cycle would not be seen. It
places each cut from a delay measured by an earlier cut of the same run, and
finds the edge around T by trying neighbouring cycles. It reads the feedback
window at spot words and by search, not all 256 words, and runs ``clk_obs`` at
exactly the ``clk_half`` period. Neither the sign-off draw of mutants nor a
second draw (seed 2, 25 of 30, below the bar that holds for the sign-off draw)
placed a mutant on the ``timeout`` register, the time-out term or status bit
6, so those rest on the fault runs: the time-out one cycle late and one cycle
early each failed both new runs, and the unpatched RTL failed both.

What failed or went unchecked: the first two logic patches missed the nets'
goal and were dropped, and the first equivalence run was undecided, as
described above. ``make signoff``, ``make release`` and the hand-off from a
clean clone, which make release 1.3, were not run in this working copy (run record "Release 1.3").
