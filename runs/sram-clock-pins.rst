SRAM clock pins in the clock-tree check
=======================================

The clock-tree check (``make clock-tree-report``, scripts/timing/clock_tree.tcl)
took its sinks from the timer's register clock pins and put every pin of a
cell that is not a standard cell into a list of its own. That list was printed
as information, so the ten SRAMs never entered the insertion and skew figures
that the README gave for ``clk_half`` and ``test_clk``. Setup and hold to and
from the SRAMs were signed off with propagated clocks throughout, so no path
was left untimed. What was missing was the evidence behind two rows of the
targets.

The list was also short. Each ``fakeregfile_64x64`` has a write clock
``wclk`` with setup and hold checks but no clock-to-output arc, so the timer
counts it among no register's clock pins, and only ten of the 18 SRAM clock
pins were listed.

Fix
---

The check now holds every clock pin of a domain to its insertion target and
counts it in its skew, in both modes at both corners: the registers' clock
pins and every clock pin of the SRAMs (``wclk`` and ``rclk`` of the eight
register files, ``clk`` of the two windows). It still lists each SRAM pin's
early and late arrival under the figures. An SRAM's arrival is taken at its
pin, since its timing view has no clock path inside the macro (specification,
"Clock trees"). No other target check leaves sinks out. The flow's balancing
of branches (flow/scripts/clock_delay.tcl) still sizes its delays from the
registers alone, and its comment now says so.

``make clock-tree-sram-fault``, part of ``make timing-faults``, reads the
constraints with one more line that assigns 400 ps to the last wire into lane
3's delay-buffer ``wclk``. The check then fails twice::

   FAIL  clk_half       insertion latest   859.5 (u_delay_buffer.g_lane[3].u_read.u_sram.u_mem/wclk), ... 5296 sinks (18 SRAM clock pins), target 710
   FAIL  clk_half       skew   460.8 (late 460.8, early 415.3), target 100

The check at commit ``ebaf17e``, which left the SRAMs out, passed the same
input with ``0 failed``, and its ``clk_half`` figures did not move (455.3 and
30.4 ps), since the late pin was not among its sinks at all.

Figures
-------

Both scripts ran on a working build of ``ebaf17e`` whose final DEFs and top
netlist are release 1.2's files (SHA-256 of ``ttd_lane.def`` ``e6c60503``,
``ttd_top.def`` ``df47f6b1``, ``ttd_top.v`` ``08caf9be``), and the new check
also on its ECO top. The check before the fix ran at the slow corner in both
modes and at the fast corner in shift. Its figures equal release 1.2's
published ones. The new check ran at both corners in both modes on both tops,
with equal figures to 0.1 ps. Pairs are slow / fast, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers only (before)
     - Every clock pin (after)
     - Target
   * - ``clk_half`` insertion, latest
     - 455.3
     - 455.3 / 285.6 (a register)
     - 710
   * - ``clk_half`` skew
     - 30.4
     - 56.6 / 38.3
     - 100
   * - ``test_clk`` insertion, latest
     - 463.4 / 275.4
     - 463.4 / 275.4
     - 600
   * - ``test_clk`` skew
     - 53.9 / 36.3
     - 76.0 / 39.9
     - 100

The SRAM pins arrive early, not late. At the slow corner their late arrivals
on ``clk_half`` run from 398.7 ps (lane 0's delay buffer) to 441.5 ps (lane
3's), and their early arrivals from 346.0 ps, which is now the domain's
earliest and widens its skew from 30.4 to 56.6 ps. Each register file's
``wclk`` and ``rclk`` lie within 0.5 ps of each other. In shift the SRAMs
arrive at 335.1 to 430.3 ps at the slow corner, and lane 0's ``rclk`` is the
earliest clock pin of the domain. No target is missed, so no layout change
followed.

Not checked: the SRAMs' arrivals are taken at their pins, and no view of the
macros' internal clock delay exists in the kit to add to them.
