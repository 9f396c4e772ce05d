Pin plan
========

Release 1.2 places every signal pin of both levels from a committed table
(specification, section "Pin plan"). The lane's DAC pins stand in bit order
with ``dac_clk_out`` in the middle, the top's ``thru_out`` pins stand opposite
their ``thru_in`` pins, and the lanes stand at one pitch of 69.12 um. No RTL,
constraint or test changed. These runs laid both levels out to the plan in a
working copy and decided the changes that went into the release.

Lane
----

The lane was laid out once, from the tables of commit ``8e83a91`` (the review
changed none of the lane's rows). The router reported no violation and the
pin-table check found all 172 pins at their rows in the placed and routed
DEF and in the abstract. Sign-off's slack check on this layout read a setup
slack of +25.8 ps and a hold slack of +8.1 ps (release 1.1: +35.0 and
+7.6 ps). The lane's ECO hands setup slack above 20 ps back for power, so the
smaller figure is the ECO's choice, not the pins' cost. The routed wire was
92,212 um against 93,689 um in release 1.1.

The lane's hold buffers rose from 203 to 257 (``make hold-buffers``, fast
corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Pin plan
   * - ``u_gearbox``, ``clk_half`` to ``clk_dac``, functional
     - 114 on 113 endpoints
     - 138 on 114 endpoints
   * - ``u_ports``, shift
     - 82 on 82 endpoints
     - 113 on 113 endpoints
   * - others
     - 7
     - 6

In shift the port registers are timed against the mean arrival of all the
lane's registers. All 113 port inputs now take one buffer each, where 31 took
none in release 1.1, and the gearbox takes more buffers on the same
endpoints. The row ``lane_hold_buffers`` in signoff/pending stays, with the
release's figure.

The 31 inputs were traced after the release, on the routed lanes at the fast
corner in shift. They are the coefficient inputs, ``cfg_coef_i`` and
``cfg_coef_q``, all but ``cfg_coef_q[4]``. Their clock is not the cause. The
port registers' clock reaches them 19.7 ps after the early arrival at the
reference register of the input budget, against 21.8 ps in release 1.1, so
each input needs 2.1 ps less delay than before. Their wire is the cause. In
release 1.1 global placement put the coefficient registers
(``u_ports.coef_*``) 45 to 52 um north of their pins' input buffers. Hold
repair had resized those buffers to HB2xp67_ASAP7_75t_R, and a resized cell
does not count as a hold buffer. The resized buffer driving that wire held
each input on its own (``cfg_coef_i[3]``: 47.4 ps from the pin to D, slack
+21.9 ps). The lane's synthesized netlist is the same in both layouts (SHA-256
``1c8f1a80``). With the pin plan's pins, global placement put the same
registers 5 to 32 um from their buffers, at a mean height of 24.8 um against
50.5 um, and repair left 20 of the 32 buffers at BUFx2_ASAP7_75t_R. The
shorter path no longer holds, and a hold buffer was added on each of the 31
(``cfg_coef_i[3]``: BUFx2 18.4 ps, then ``hold1468`` 25.8 ps, slack +15.6 ps).

.. list-table:: The 32 coefficient inputs, fast corner, shift
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Pin plan
   * - register from its input buffer (um)
     - 45 to 52
     - 5 to 32
   * - input buffers resized to HB2xp67
     - 32
     - 12
   * - hold buffers
     - 0
     - 31
   * - port registers' clock after the reference's early arrival (ps)
     - 21.8
     - 19.7

The lane's own budget is what asks for these buffers. It holds each input
from a driver that changes at the lane's mean clock arrival with no delay of
its own. In flat timing of the hierarchy (fast corner, shift) the same inputs
of lanes 0, 3 and 7 hold with at least +47.4 ps. With each lane buffer's own
delay taken off its path, at least +24.8 ps would remain, before the change
in the register's hold time at a sharper edge is counted. The top's
registers in ``u_delay_buffer`` launch these inputs through about 150 ps of
their own cells and wire. A fix would need a minimum input delay for the
lane's inputs in shift, taken from the top's shortest path to them, in
constraints/ttd_lane.sdc and in the lane's shift port budget in
signoff/ttd_lane.toml (now ``input_ns = [0.0, 2.0]``), with flat timing
holding the hierarchy to it. The lane's layout would then be rebuilt, so
this was left for a later release.

The DAC group's spread at the top's pins (``make dac-group``) grew from 75.2
to 86.4 ps at the slow corner (late arrivals) and from 28.4 to 35.9 ps at the
fast one (early arrivals). The cause, traced after the release, is not the bit
order. The 48 data bits of a lane arrive within 16.2 ps of each other in
release 1.1 and within 13.9 ps in the pin plan's layout (slow, late). The
spread is set in both layouts by ``dac_valid``, which at the slow corner
arrives 59 to 72 ps after the last data bit. Its register,
``u_output.dac_valid``, is the one DAC output register that global placement
leaves in the middle of the lane, next to the logic that drives its D input,
52 to 58 um south of its pin. The data registers stand within 9 um of theirs.
Its only output, QN of an SDFHx1_ASAP7_75t_R, drives that distance to an
inverter and the port buffer. In the pin plan's layout the register stands
6 um further south and 11 um further west, its QN carries 6.58 fF against
4.91 fF, and its clock-to-output delay grows from 122.3 to 132.2 ps. The lane's
netlist is the same in both layouts, so the move comes from the placer's
answer to the new pins.

.. list-table:: Lane 0 at the top's pins, flat timing, slow corner, late arrivals
   :header-rows: 1

   * - Figure (ps)
     - Release 1.1
     - Pin plan
   * - data bits
     - 604.5 to 620.7
     - 608.0 to 622.0
   * - ``dac_valid``
     - 679.3
     - 694.3
   * - spread
     - 74.8
     - 86.2
   * - ``u_output.dac_valid``, clock to QN (lane alone)
     - 122.3
     - 132.2

At the fast corner (early arrivals) ``dac_valid`` arrives 10.4 ps later and
the earliest data bit 2.8 ps later. A fix would need ``u_output.dac_valid``
placed with the data registers under the DAC pins, for example by a
placement region for ``u_output`` in the lane's floorplan, so that the
distance falls on its D input. The path into that input, from
``u_reset_dac.stage2``, has 600.2 ps of setup slack at the slow corner. That
changes the lane's layout and so every lane, and it was left for a later
release, since the output budget is met with +351.0 ps.

Top
---

The top was laid out three times from the tables of commit ``f3f30f9``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Shift stage: hold buffers
     - Hold buffers, routed
     - Router violations
   * - release 1.1
     -
     - 172
     - 1,779
     - 0
   * - 1
     - the pin plan
     - 638
     - 2,144
     - 0
   * - 2
     - test_clk to the pass-through's multiplexer on a chain of trunk
       buffers
     - 456
     - 2,000
     - 0
   * - 3
     - as 2, the chain's first buffer at the port (kept)
     - 365
     - 1,936
     - 0

Run 1 missed the top's target of 2,070 hold buffers. Two groups grew:
the pass-through's inputs in functional mode (866 to 1,023) and the
register file's update handshake in shift (131 to 371).

The pass-through's clock reached its stages 16 to 22 ps later than in
release 1.1 (186.4 to 223.4 ps after ``clk_thru``'s pin at the slow corner,
114.7 to 137.4 ps at the fast one, from ``make pass-through``). Its
multiplexer stands just east of the pass-through's region in both layouts,
and the tree builder gave both the same five levels. Every input of the entry
is held against the pin, so every picosecond at the stages costs padding on
all 256 inputs. No change was made for this.

In shift, the path from ``test_clk``'s port to the pass-through's multiplexer
ran 260 um west through the repairs' small inverters and reached it 316 ps
after the port at the slow corner, 36 ps later than in release 1.1. The pass-through became the
deepest domain by 140 ps, and the test clock balance delayed every other
domain's multiplexer to meet it, the register file's ``hclk`` domain by
283 ps of delay cells. These cells shrink more than the trees from the slow to
the fast corner, where hold is judged, so the domains drifted apart there.
The register file's shadow registers on ``clk_half`` take the holding
registers on ``hclk`` in shift, and 327 of them needed padding.

Run 2 took ``test_clk`` to the multiplexer on a chain of trunk buffers, one
every 90 um or less along the south edge. The pass-through's domain then came
in at 386 ps, and the divider's domains set the balance. The chain's first
buffer stood 86 um from the port, and its wire slowed the port's net for the
divider's branch by 33 ps. Run 3 put the first buffer at the port, as the
divider's branch has. The balance target fell from 567 ps in run 1 to 442 ps,
the register file's ``hclk`` domain needs 138 ps of delay cells, and the top
carries 1,936 hold buffers, within its target.

.. list-table:: Run 3 against release 1.1, hold buffers by group
   :header-rows: 1

   * - Group
     - Release 1.1
     - Run 3
   * - ``u_passthru``, functional
     - 866
     - 1,023
   * - ``u_regfile.u_update_handshake``, shift
     - 131
     - 251
   * - ``u_beam_in``, shift
     - 283
     - 184
   * - ``u_obs_path.u_fifo``, functional
     - 195
     - 195
   * - others
     - 304
     - 283

``clk_thru``'s later arrival at the stages was traced after the release on
run 3, the release's layout. There the clock reaches the stages 188.6 to
225.8 ps after the pin at the slow corner and 116.0 to 138.7 ps at the fast
one, against 164.4 to 204.4 and 98.6 to 121.9 ps in release 1.1
(``make clock-tree-report`` on each layout), so 17 to 24 ps later. The
multiplexer is not the cause. It stands 25.2 um east of the pin in run 3 and
stood 26.1 um east of it in release 1.1, and the pin's net up to it takes
9.2 and 8.3 ps. The added delay lies in the tree's
upper levels. The tree builder makes one tree of the multiplexer's 515
sinks: the 512 stages, the output buffer of ``thru_clk_out`` at the east
edge, and the two flops of the ``rst_thru_n`` synchronizer. In release 1.1 it
put the root buffer beside the multiplexer and the first branch 45 um from
the root, at x = 49.5 um. In run 3 it put the root buffer 17 um from the
multiplexer and the first branch at x = 119.3 um. The branch to the stages
then runs 85 um east and 69 um back west before the second level, the last
buffer that all 512 stages share. Up to that buffer the clock takes 28.6 ps
more at the slow corner (late arrival, 147.5 against 118.8 ps) and 18.6 ps
more at the fast one. Of this, 8.6 ps (slow) fall at the multiplexer, whose
output drives 4.71 fF against 2.44 fF. Below the second level the tree is a
few picoseconds shorter than in release 1.1. The tree builder's own estimate
at the tree stage shows the same step: 157.0 to 169.1 ps from the
multiplexer's output in release 1.1, 186.8 to 194.3 ps in run 3
(``cts.log``). The synchronizer's flops stand at x = 112 um in run 3,
against 79 um in release 1.1, but why the builder put its first branch
there was not traced.

A fix would need the 512 stages in a tree of their own, rooted at the
multiplexer, with ``thru_clk_out``'s buffer and the synchronizer on a
separate branch from it, built in flow/ttd_top/clock_trunks.tcl as
``test_clk``'s branch is. The builder then sees only the stages, which lie
within 64 um of each other along the west edge. The exit's budgets leave
room for the forwarded clock's own branch, with a worst slack of +285.3 ps
for setup and +130.6 ps for hold. This changes the top's layout from the
tree stage on, and the entry's hold buffers would be counted again after
it.

The reports in the copy of release 1.1's build do not all belong to it. Its
``timing/final/pass_through_slow.rpt`` and ``pass_through_fast.rpt``, and the
logs beside them written at the same time, were made from another layout
(937 drivers without a load, where release 1.1's own reports give 881). They
hold the figures quoted above for run 1, not release 1.1's.

The narrower die lost the top's easternmost VDD strap on M9, so the east VDD
bump column moved onto the last VDD strap at 557.608 um (review table, N1).
Sign-off's ``ir`` check run alone on run 3 read 2.01%, and the full sign-off
of the same layout in release 1.2 reads 2.43% (release 1.1: 2.53%), within
the top's 2.6%. The check alone counted the eight lanes at no power, since it
found no sign-off report of the pin plan's lane beside it, and 2.43% stands
(run record "Release 1.2", section "Causes traced after the release").

What was not tried: a shorter tree for ``clk_thru``, and balancing the test
clock at the fast corner or toward the domain that each crossing captures in.
