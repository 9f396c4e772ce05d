Hold buffers at their causes
============================

Release 1.0 carried 4,141 hold buffers at the top and 357 in each lane. Its
records named three causes: the router's hold repair also padded ends that met
its margin narrowly, the lane's constraints widened the hold uncertainty of the
``clk_half`` to ``clk_dac`` crossing by a 40 ps window, and ``thru_in`` and
``obs_data`` are held against their clocks' pins behind trees of about 100 ps.
An earlier trial that limited the repair to the ends under the margin cut the
buffers by 40% but broke flat shift hold at two ``scan_out`` ports and took
the top's setup margin, because the shift ECO's design repair lengthened
functional paths that its session could not see (run record "Hold repair of
missing ends only"). This record traces each cause on layouts built from
synthesis in scratch copies of the tree, one idea at a time, and names what
was kept.

Causes and fixes
----------------

*Padding of ends that meet the margin.* Every hold repair now pads only the
ends under its margin (tools/README.rst, section "Hold repair"). The margins
were set for that: the top keeps 5 ps at the tree stage and 4 ps on extracted
wires, as measured for the routing's loss (run record "Hold buffers"); the
lane adds the 3 ps that flat timing read worse inside the hierarchy than
alone, 8 and 7 ps.

*A design repair in a session blind to the other mode.* The routed database
is now mended in three sessions: every repair in functional mode, hold alone
in shift mode, then setup and hold alone in functional mode on the wires that
the first two left. In the trials with two sessions the functional ECO's
design repair either came after the shift ECO and buffered the net of
``test_clk`` (a data net in functional mode), which broke a shift hold path
by 0.5 ps in flat timing, or its new buffers, timed on estimated wires, left
``thru_out`` 16 to 20 ps short of its budget once routed. The third session
times those wires as routed.

*The shift outputs' reference register.* In shift the outputs are timed
against the register nearest the mean arrival of ``test_clk``. The top alone
takes one of its own; the whole hierarchy takes a lane's, about 30 ps later at
the fast corner and on another branch of the tree, so that the timer also
credits less common path (2 ps against 29 ps on ``scan_out[6]``). The top's
shift repairs now hold the outputs against the ``clk_dac`` pin of the lane
whose registers come nearest the hierarchy's mean, plus the mean insertion
behind it, which the lane's view now states with the register count. On the
first trial's database the top's session then read ``scan_out[6]`` at
-5.0 ps, where flat timing read -4.7 ps; with the top's own register it had
read +37.0 ps.

*The lane's window.* Counted as a crossing meets it, late arrival against
early beyond the port buffer where the two clocks part, the window that the
top delivers is 41.8 ps at the slow corner, not 4 ps, so it cannot be
narrowed; it is now 45 ps (design review, P4). Aiming the lane's ``clk_half``
tree 24 ps later than ``clk_dac`` at the crossing was tried instead: the
gearbox then needed 118 buffers, but the port registers' inputs, which in
shift are timed against the mean arrival of all the lane's registers, needed
171, and the lane rose to 303.

*The source-synchronous inputs.* ``thru_in`` and ``obs_data`` need about
110 ps of padding at the fast corner against trees of 98 to 124 ps. Without
the smallest hold buffer (13 ps at the fast corner; the others add 20 to 40 ps)
the repair reaches it with fewer cells: 886 for the 256 ``thru_in`` bits and
195 for the 65 ``obs_data`` and ``obs_valid`` bits on the layout of the fifth
trial, 3.5 and 3.0 a bit, against 963 and 335 in release 1.0.

*The extraction.* Sign-off of the top on trial 8 failed shift hold by
7.6 ps at 58 beam inputs. Two causes added up. Sign-off times the top's shift
inputs against the top's own register nearest the mean, without the SRAMs,
while the flow's session could take an SRAM's clock pin; the top's shift
repairs now take sign-off's register for the inputs. And the router's
extraction reads hold better than sign-off's: the same session gave -0.35 ps
for that path with its own parasitics and -7.3 ps with sign-off's, and over
the endpoints within 20 ps of hold the difference reached 6.2 ps in shift and
6.6 ps in functional mode at the fast corner (1st percentile 5.0 and 3.0 ps).
The top's ECO margin is therefore 4 + 7 = 11 ps. The lane's sign-off hold
slack, +7.5 ps where the flow read +9.2 ps, did not need more.

*Buffers against coupling.* The router buffers nets that run over the lanes
against coupling from their neighbours unless told otherwise, about 2,000
buffers in each functional ECO of the top, which no limit asks for. A setting
in tools/pnr_settings.tcl turns that off (tools/README.rst, section "Settings
of its own").

Trials
------

Each row is a full build from synthesis; setup and hold are the last ECO's or
final stage's own report (slow and fast corner), hold buffers are counted in
the final DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane: buffers, setup, hold
     - Top: buffers, setup, hold
     - Notes
   * - release 1.0
     - 357, +27.8, +9.7 (sign-off)
     - 4,141, +119.3, +1.9 (sign-off)
     -
   * - 1: missing ends only, window 42 ps, ``clk_half`` 24 ps late, two
       ECOs with shift first
     - 303, +19.9, +10.3
     - 2,083, +49.8, +4.6
     - flat shift hold -4.7 ps at 5 ``scan_out`` ports (reference register)
   * - 2: window 45 ps, no late ``clk_half``, lane margins 8 and 7 ps
     - 211, +20.6, +8.3
     - 2,390, -15.8, +5.1
     - ``thru_out`` after the functional ECO's design repair
   * - 3: hold buffers ``HB2`` to ``HB4`` only
     - 204, +20.6, +8.6
     - 1,533, -19.8, +2.7
     - as 2; flat shift hold -0.5 ps (``test_clk`` net rebuffered)
   * - 4: three ECO sessions, shift outputs against a lane pin
     - 204, +20.6, +8.6
     - 2,034, +26.4, +4.2
     -
   * - 5: no buffering against coupling
     - 196, +23.7, +8.3
     - 1,617, +115.3, +4.4
     - flat: setup +31.9, hold +2.6 (func) and +0.9 ps (shift)
   * - 6: lane clusters of 32, power recovery in both last ECOs
     - 154, +20.3, +9.2
     - 1,405, -19.7, +4.5
     - ``thru_out`` repeaters downsized, then routed 20 ps short
   * - 7: as 6, lane clock buffers of low threshold, no recovery at the top
     - 238, +20.6, +7.1
     - 2,125, +160.4, +4.6
     - not kept
   * - 8: as 6, no recovery at the top
     - 154, +20.3, +9.2
     - 1,405, +101.2, +4.5
     - flat: setup +26.9, hold +3.2 (func) and +3.2 ps (shift); sign-off of
       the top: shift hold -7.6 ps at 58 beam inputs (reference register,
       extraction)
   * - 9: as 8, lane clusters of 64
     - 205, +23.3, +8.5
     - 1,595, +141.2, +4.6
     - not kept
   * - 10: as 8, clusters of 48 at both levels
     - 257, +23.4, +7.7
     - 1,895, +144.4, +4.3
     - not kept
   * - 11: as 8, shift inputs against sign-off's register, top ECO margin
       11 ps
     - 154 (the same layout as 8)
     - 1,542, +101.5, +11.0
     - sign-off of the top: slack passed; slew 329 ps against 320 ps on 4
       pins at the slow corner
   * - 12: as 11, the ECO's design repair with 10% in hand and again in the
       last session
     - 154 (the same layout as 8)
     - 1,546, +101.5, +11.1
     - sign-off slack and electrical passed at both levels (lane +25.1 and
       +7.5 ps, top +133.4 and +6.6 ps); flat setup +26.9 ps, hold +9.9
       (func) and +9.1 ps (shift); but sign-off's goals failed at the lane:
       its die, sized for 58% of a netlist that the wider window had grown
       by 214 cells, was 7,952.7 um2 against the locked 7,950
   * - 13: as 12, the lane's outline frozen at RTL freeze (58.3% used)
     - 203, +28.4, +9.8
     - 1,656, +182.6, +11.3
     - the release's settings; the lane's port inputs take 82 buffers in
       shift (30 in trial 12)
   * - 14: as 13, the lane's shift sessions at the top's margins (5 and
       4 ps)
     - 203, +22.1, +10.1
     - (not built)
     - not kept
   * - release 1.1: as 13, with the spaced clock trunks and the shift
       inputs' second reference
     - 203, +35.0, +7.6 (sign-off)
     - 1,779, +182.0, +6.4 (sign-off)
     - run record "Release 1.1"

The lane's tree with clusters of 32 registers (24 before) was tried for power
(run record "Power breakdown"); it also cut the lane's hold buffers from 196 to
154, mostly at the gearbox.

Outcome
-------

Release 1.1 takes the settings of trial 13 with the spaced clock trunks and
the shift inputs' second reference (run record "The lane clock window at
lanes 0 and 1"): 1,779 hold buffers at the top (1,656 in trial 13), 43% of
release 1.0's 4,141 and under the 2,070 aimed at, and 203 in each lane, 57%
of 357 and over the 178 aimed at. The lane's target stays open in
signoff/pending. Four attempts at it were made: the late ``clk_half`` tree
(trial 1, 303), the slower hold buffers (trial 3, 204), clusters of 32
(trial 8, 154, but on a die that the locked outline does not allow, and 203
once the outline was kept) and the shift sessions at smaller margins
(trial 14, 203).

What remains in the lane is two groups of about a hundred endpoints, one
buffer each. The gearbox's crossing takes one per endpoint, since the 45 ps
window and 8 ps uncertainty exceed its register-to-register delay at the fast
corner; narrowing the window would need the two clocks to part closer to the
lanes than the port buffer. The port registers' inputs take one in shift,
where sign-off times them against the mean arrival of all the lane's
registers, which the ``clk_dac`` tree sets, while the ``clk_half`` tree that
clocks the port registers is balanced to the gearbox's ``clk_dac`` registers,
which arrive 10 to 20 ps after that mean.
