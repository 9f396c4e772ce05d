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
endpoints. Why the port registers' clock now arrives later against that mean
was not traced. The row ``lane_hold_buffers`` in signoff/pending stays,
with the release's figure.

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

The narrower die lost the top's easternmost VDD strap on M9, so the east VDD
bump column moved onto the last VDD strap at 557.608 um (review table, N1).
Sign-off's ``ir`` check run alone on run 3 read 2.01%, and the full sign-off
of the same layout in release 1.2 reads 2.43% (release 1.1: 2.53%), within
the top's 2.6%. Why the check alone reads less was not traced.

What was not tried: a shorter tree for ``clk_thru``, and balancing the test
clock at the fast corner or toward the domain that each crossing captures in.
