Gunsaro-TTD integration notes
=============================

``ttd_top`` is a hard block of 568.296 x 192.780 um. Four of them stand side
by side under the row of DAC chains, and each feeds eight chains from the
eight lanes that stand in one row along its north edge, every lane directly
under the ports of its own chain. The beam stream enters on the west edge, the
neighbouring beamformer's bus crosses from the west edge to the east edge, and
the feedback ADC, AHB-Lite, resets and test ports are on the south edge. The
block has one supply, VDD with its ground VSS, whose pins are the block's M9
straps. Signals use M1 to M7 and the power grid takes M8 and M9 over the
whole die, which leaves no layer free for chip routing across the block.

``make handoff`` writes the views into ``build/handoff/ttd_top/``: GDS, LEF,
netlist, one Liberty view and one SPEF per corner, and one SDC per mode. The
committed pin table of each level is the contract for every pin, and the
hand-off fails unless the routed DEF and the LEF place
every port of the table on its edge and layer, with the middle of the pin's
edge at the table's position to the 0.001 um manufacturing grid. The views
of release 1.3 come from ``make signoff`` on a clean clone of commit
``10424ee``, which gave SIGNOFF PASS at every level and passed all 34 of its
steps, the top's from the ECO database (run record "Release 1.3"). The
positions and figures below are those of release 1.2, whose layout release
1.3 keeps but for the ECO's cells. Its timing at the ports is within 0.5 ps of
release 1.2's, and the section "Release 1.3" gives what changed. Timing
figures credited to the project's timing scripts come from ``make
clock-tree-report``, ``beam-inputs``, ``pass-through``, ``dac-group`` and
``flat-timing`` on the layout of release 1.2, with the final netlists and
extracted parasitics of both levels.

The SRAMs have typical Liberty views only, which the constraints
(``constraints/ttd_top.sdc``) derate by 10% at every corner. A figure that
rests on them is marked as an estimate. No port path passes through an SRAM,
so the port figures below are not estimates, but the top's power, current and
IR drop are.

Release 1.3
-----------

Release 1.3 adds the feedback time-out as a functional ECO on release 1.2's
routed top (specification, "Feedback time-out" and "Functional ECOs"). A
capture whose feedback stops now ends by itself with ``OBS_STATUS.timeout``
(bit 6), ``invalid`` and ``done`` set, at most ``OBS_OFFSET`` + 4098
``clk_half`` cycles after its start, and firmware no longer needs a reset to
leave it. Nothing else changes at the ports, in the register map or in the
transmit path.

For integration the block stays as released:

* The outline, every pin (the pin tables are unchanged), the power grid and
  the lanes with their views are those of release 1.2.
* The top's netlist, GDS, SPEF and timing views come from the ECO database.
  It holds 95 more gates and one more register,
  ``u_obs_path.u_capture.timeout``, all in the observation engine and its
  status read. No cell of release 1.2 was moved, resized or removed.
* Scan chain 8 is one flop longer: 3,029 flip-flops, so that
  ``scan_out[8]`` now returns the complement of what was shifted in (table
  under "Scan"). Test patterns for that chain must be generated anew.
* Timing at the ports is unchanged to within 0.5 ps at both corners (flat
  timing of the ECO top, run record "Functional ECO 1").

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 568.296 x 192.780 um, origin at the south-west corner
   * - Core
     - 1.08 um inside every edge
   * - Lanes
     - eight of 62.856 x 125.820 um in one row, lane i from x = 10.800 +
       69.120 i um, from y = 63.720 to 189.540 um
   * - North strip
     - y = 189.540 to 191.700 um, the buffers of the DAC ports
   * - Lane pitch
     - 69.120 um (lane and a channel of 6.264 um), exactly

The pin tables ``flow/ttd_top/pin_table.csv`` and
``flow/ttd_lane/pin_table.csv`` are the contract for every signal pin: port,
edge, layer, and the middle of the pin's edge on the die boundary in um. The
floorplan places each pin from its table, and both the CI floorplan check and
the hand-off checks fail on any pin that differs from it. The specification
derives the plan in its section "Pin plan". From release 1.2 on, a pin moves
only when its table changes, and this section then gives the reason. Pin
shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.070 x 0.032 um on
M6 and 0.032 x 0.070 um on M7, all at the die edge. Within a group the pitch
is 0.192 um.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layer
     - Position (um)
   * - lane i's DAC group: ``dac_data[48i]`` to ``[48i+23]``,
       ``dac_valid[i]``, ``dac_clk_out[i]``, ``dac_data[48i+24]`` to
       ``[48i+47]``
     - north
     - M7
     - x = 37.456 to 46.864, plus 69.120 i
   * - ``clk_dac``
     - north
     - M7
     - x = 284.176, above the channel between lanes 3 and 4
   * - ``thru_in[0]`` to ``[127]``, ``clk_thru``, ``thru_in[128]`` to
       ``[255]``
     - west
     - M6
     - y = 7.312 to 56.464, ``clk_thru`` at 31.888
   * - ``beam_data[0]`` to ``[63]``, ``beam_valid``, ``beam_clk_qtr``,
       ``beam_data[64]`` to ``[127]``
     - west
     - M4
     - y = 2.604 to 27.372, ``beam_clk_qtr`` at 15.084
   * - ``thru_out[0]`` to ``[127]``, ``thru_clk_out``, ``thru_out[128]`` to
       ``[255]``
     - east
     - M6
     - the y of the matching west pin
   * - ``obs_data[0]`` to ``[31]``, ``clk_obs``, ``obs_valid``,
       ``obs_data[32]`` to ``[63]``, ``rst_obs_n``
     - south
     - M5
     - x = 213.852 to 226.524, ``clk_obs`` at 219.996
   * - ``rst_dac_n``, ``test_mode``, ``test_clk``, ``scan_en``,
       ``rst_thru_n``
     - south
     - M5
     - x = 283.740 to 284.508
   * - ``ahb_hwdata``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``,
       ``ahb_hwrite``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hresetn``,
       ``hclk``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, each
       from bit 0
     - south
     - M5
     - x = 325.020 to 342.492, ``hclk`` at 335.964
   * - ``scan_in[2i]``, ``scan_in[2i+1]``, ``scan_out[2i]``,
       ``scan_out[2i+1]``
     - south
     - M5
     - x = 41.964 to 42.540, plus 69.120 i
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - section "Power"

The edges hold 401, 387, 257 and 196 signal pins (north, west, east, south).
The west and east pins lie in the band beside the SRAM spine, below the lanes.

What moved against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 introduced the pin plan, so every signal pin moved once, apart
from the lanes' ``clk_dac``, ``clk_half`` and ``dac_clk_out`` pins, which kept
their positions in the lane. Releases 1.0 and 1.1 left the order within each
group to the pin placer.

.. list-table::
   :header-rows: 1

   * - Pins
     - Release 1.1
     - Release 1.2
     - Reason
   * - whole block
     - 569.808 x 193.050 um, lanes on a 0.432 um grid at a pitch of 69.120 or
       69.552 um
     - 568.296 x 192.780 um, lanes at 69.120 um exactly
     - every lane's pins, and so every DAC group, repeat at one pitch
   * - DAC groups
     - placer's order, M7, 16.5 um wide per lane
     - bit order by sample, I and Q, with ``dac_clk_out`` in the middle and
       ``dac_valid`` beside it, M7, 9.4 um per lane
     - a DAC row takes its bits in order, and each sample's bits stand on
       one side of the forwarded clock
   * - ``thru_in``, ``clk_thru``
     - M4 and M6 mixed, y = 2.2 to 59.6
     - M6 in bit order, y = 7.3 to 56.5, ``clk_thru`` in the middle
     - the bus crosses the die on M6
   * - ``thru_out``, ``thru_clk_out``
     - M4 and M6 mixed, up to 17.9 um from the matching entry pin
     - at the y and layer of the matching entry pin
     - two blocks side by side join the bus with straight wires
   * - ``beam_*``
     - M4 and M6 mixed, y = 25.0 to 62.0
     - M4 in bit order, y = 2.6 to 27.4, below the delay-buffer SRAMs, clock and valid in the middle
     - one layer, apart from the pass-through's
   * - feedback ADC, resets and test, AHB-Lite, scan
     - placer's order, M5 and M7, within their 1.1 regions
     - M5 in bit order at fixed positions within the same regions, and
       ``ahb_htrans[0]`` with its group
     - fixed positions for the board and the fabric

DAC ports
~~~~~~~~~

Lane i owns ``dac_data[48i+47:48i]``, ``dac_valid[i]`` and
``dac_clk_out[i]``. Its 50 ports stand on M7 on the track nearest each of the
lane's own pins, 4 nm east of it, and each leaves the lane through a port
buffer in the north strip. Within every group the ports run in bit order
from west to east: sample 0 (I in bits 0 to 11, Q in 12 to 23),
``dac_valid[i]``, ``dac_clk_out[i]``, then sample 1 (I in 24 to 35, Q in 36 to
47), 0.192 um apart. The first port of lane i is ``dac_data[48i]`` at
x = 37.456 + 69.120 i um and its last ``dac_data[48i+47]`` at
46.864 + 69.120 i um.

The requirements set the block's width by the pitch of the DAC row but give
no figure for that pitch. The block therefore offers the lane pitch of
69.120 um. A DAC row at another pitch needs its own routing between the row
and the north edge.

``make dac-group`` times each lane's group at the top's pins as the DAC sees
it, against ``dac_clk_out[i]`` at its own pin. Arrivals count from the rising
edge at ``clk_dac``'s pin and cover rise and fall of the lane's 48 data pins
and its valid pin. The offset is a pin's arrival minus that of
``dac_clk_out[i]``. The table gives late arrivals at the slow corner and early
arrivals at the fast corner as ranges over the eight lanes, on the layout of
release 1.2. The lanes differ by at most 2.8 ps in arrival and 0.2 ps in
spread and offset.

.. list-table::
   :header-rows: 1

   * - Corner, arrivals
     - ``dac_clk_out[i]`` (ps)
     - First data or valid pin (ps)
     - Last data or valid pin (ps)
     - Spread (ps)
     - Offset (ps)
   * - slow, late
     - 483.7 to 486.4
     - 606.2 to 609.0
     - 692.5 to 695.2
     - 86.2 to 86.4
     - 122.5 to 208.9
   * - fast, early
     - 267.9 to 270.0
     - 311.1 to 313.2
     - 346.9 to 349.0
     - 35.8 to 35.9
     - 43.1 to 79.0

On the layout of release 1.1 the same script gave a spread of 74.8 to 75.2 ps
and offsets of 119.3 to 194.6 ps at the slow corner, and 28.3 to 28.4 ps and
41.9 to 70.3 ps at the fast corner, so each group's spread is about 11 ps
wider at the slow corner and 7.5 ps wider at the fast corner in release 1.2.

Clocks
------

The chip supplies four functional clocks and the test clock. ``clk_half`` and
``clk_qtr`` are divided inside from ``clk_dac``, and three clocks are returned
on output ports beside the data that they time. Every clock that the chip
supplies is taken with a 50% duty cycle, the constraints' default waveform.
The constraints hold 3% of each period as setup uncertainty and 8 ps for hold,
and give source jitter no further allowance.

Clocks into the block
~~~~~~~~~~~~~~~~~~~~~

The table gives the clocks that the chip supplies, with the two divided
clocks for reference. Insertion is the arrival at the domain's registers and
SRAM clock pins after the rising edge at the clock's pin, from the project's
timing scripts on the ECO top of release 1.3 (``make
eco1-clock-tree-report``), where it equals release 1.2's but for the SRAM
pins. The target is
600 ps for every clock here and 710 ps for the divided ones.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
     - Insertion, slow corner (ps)
     - Insertion, fast corner (ps)
   * - ``clk_dac``
     - 0.941176 ns
     - converter clock, master of the divided clocks
     - 356.1 to 424.5 at the lanes' registers
     - 233.3 to 278.1
   * - ``clk_half`` (inside)
     - 1.882353 ns
     - divided from ``clk_dac``
     - 346.0 to 455.3, the SRAMs' clock pins included
     - 216.4 to 285.6
   * - ``clk_qtr`` (inside)
     - 3.764706 ns
     - divided from ``clk_dac``
     - 377.8 to 438.6
     - 240.6 to 279.1
   * - ``clk_obs``
     - 1.882353 ns
     - forwarded by the feedback ADC with ``obs_data``, asynchronous
     - 134.4 to 163.2
     - 78.0 to 94.9
   * - ``clk_thru``
     - 1.882353 ns
     - forwarded by the western neighbour with ``thru_in``, asynchronous,
       clocks only the pass-through
     - 188.6 to 225.8
     - 116.0 to 138.7
   * - ``hclk``
     - 4.000 ns
     - AHB fabric clock, asynchronous
     - 160.8 to 198.5
     - 99.1 to 125.8
   * - ``test_clk``
     - 10.0 ns
     - scan shift only, replaces every clock above
     - 335.1 to 463.4 over every register and SRAM clock pin
     - 205.6 to 275.4

The widest skew within a functional domain is 56.7 ps (``clk_half``, slow
corner), and ``test_clk`` reaches every register and SRAM clock pin within
76.0 ps (slow) and 39.9 ps (fast) in shift mode. At the slow corner the
earliest pin of both is an SRAM's (run record "SRAM clock pins in the clock-tree check"), and these
figures come from release 1.3's ECO top. ``clk_half`` reaches each lane's pins 1.1 to
5.0 ps before ``clk_dac`` at both corners, by late arrivals. The late arrival
of one of the two clocks against the early arrival of the other, beyond the
path that they share, comes to at most 40.1 ps at the slow corner and 24.4 ps
at the fast corner, within the 45 ps window that the lanes' constraints
assume. Both trunks that carry the two clocks along the lanes keep their
neighbours three spacings away on M4 to M7, so that their wires see the same
coupling.

The AHB-Lite budgets count from ``hclk`` as it reaches the block's port
registers (the register nearest the mean arrival), not from its pin. The
fabric's clock must therefore be balanced to the ``hclk`` insertion above.

Clocks that the block returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals at the output pin are counted from the rising edge at the source
clock's pin and include the constraints' 5% derates. They come from the
project's timing scripts on the layout of release 1.2. The
``dac_clk_out`` figures are from ``make flat-timing``, with early arrivals
taken from the setup checks and late ones from the hold checks. The
``beam_clk_qtr`` figure is the early arrival in ``make beam-inputs``, and
``thru_clk_out``'s is from ``make pass-through``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Taken from
     - At its pin, slow corner (ps)
     - At its pin, fast corner (ps)
   * - ``dac_clk_out[i]``
     - north, M7, in lane i's group
     - 0.941176 ns
     - ``clk_dac``, from lane i's output-register tree
     - 414.2 to 416.6 early, 483.7 to 486.4 late
     - 267.9 to 270.0 early, 309.1 to 311.5 late
   * - ``beam_clk_qtr``
     - west, M4
     - 3.764706 ns
     - ``clk_qtr``, behind the delay chain that also delays the beam
       registers' clock
     - 406.1 after ``clk_dac``
     - 257.1 after ``clk_dac``
   * - ``thru_clk_out``
     - east, M6
     - 1.882353 ns
     - ``clk_thru``
     - 313.6 after ``clk_thru``
     - 194.8 after ``clk_thru``

``dac_clk_out`` runs whenever ``clk_dac`` runs, in reset too.
``beam_clk_qtr`` stops while ``rst_dac_n`` is asserted, because the divider
stops. In shift mode all three carry ``test_clk``.

Beam source
~~~~~~~~~~~

The beam source is clocked by ``beam_clk_qtr``. It must drive ``beam_data``
and ``beam_valid`` so that they change no earlier than 0 ps and settle no
later than 2000 ps after the rising edge of ``beam_clk_qtr`` at the block's
west pin, with its clock wire, its clock-to-output delay and the data wires
counted in. Sign-off holds this budget against the mean arrival of ``clk_qtr``
at the beam registers. ``make beam-inputs`` holds it against the
``beam_clk_qtr`` pin, which is what the source sees, and on the layout of
release 1.2 it leaves 1377.1 ps of setup and 132.1 ps of hold slack at the
slow corner, and 1521.2 ps and 60.4 ps at the fast corner. The
specification, section "Beam input", explains why the source's clock follows
the beam registers' clock.

Pass-through and the neighbouring beamformer
--------------------------------------------

The neighbour's 256-bit bus enters on the west edge with ``clk_thru`` and
leaves on the east edge with ``thru_clk_out``, exactly two ``clk_thru``
cycles later (specification, section "Pass-through"). Both register stages
stand in a region 24 um wide along the west edge. ``clk_thru``'s test
multiplexer is held at its pin before placement, and the legalizer leaves it
just east of that region, about 26 um from the pin, so the entry is timed
against a short tree.
``thru_out`` and ``thru_clk_out`` cross the die on the repairs' buffers and
not as a matched bundle (run record "Pass-through bundle").

Both budgets are taken at the pins, each against the clock that travels with
the bus. ``thru_in`` must arrive between 0 and 940 ps after the rising edge of
``clk_thru`` at the west pin, and ``thru_out`` is timed as if its receiver
needed 940 ps of setup and no hold against ``thru_clk_out`` at the east pin.
The slacks come from the project's timing scripts on the layout of release
1.2 (``make pass-through``).

.. list-table::
   :header-rows: 1

   * - Check
     - Setup slack, slow (ps)
     - Hold slack, slow (ps)
     - Setup slack, fast (ps)
     - Hold slack, fast (ps)
   * - ``thru_in`` against ``clk_thru`` at its pin, 940 ps
     - 492.9
     - 114.8
     - 738.4
     - 24.2
   * - ``thru_out`` against ``thru_clk_out`` at its pin, 940 ps
     - 285.3
     - 218.7
     - 548.5
     - 130.6

In the same runs ``clk_thru`` reaches the stages 188.6 to 225.8 ps after its
pin at the slow corner (116.0 to 138.7 ps fast). ``thru_out`` reaches the east
pins 640.8 to 893.9 ps after ``clk_thru``'s pin at the slow corner and 376.4
to 518.9 ps at the fast corner, so its bits arrive up to 253.2 ps apart. The
entry carries 1,023 hold buffers, on all 256 inputs.

Each budget is about half the ``clk_thru`` period, so the exit budget of one
block is the entry budget of the next, and two of these blocks meet each
other when the wires between them delay the clock and the bus alike. A
difference between those wires is taken from the exit slack, which allows
about 285 ps more delay on the bus than on the clock at the slow corner and
about 131 ps more on the clock than on the bus at the fast corner. This follows
from the budgets and was not timed on two blocks together.

The east edge mirrors the west edge for the bus: ``thru_out[k]`` stands at
the y and on the layer (M6) of ``thru_in[k]``, and ``thru_clk_out`` at those
of ``clk_thru``, with the same pin shapes. Two blocks placed edge to edge
therefore join the pass-through by abutment, and two blocks with a channel
between them join it with 257 straight M6 wires across the channel, 0.192 um
apart.

The eastern block's beam bus cannot reach its west pins through an abutted
edge, because the western block uses every layer up to M7 for signals and M8
and M9 for power across its whole die. Blocks in a row therefore stand with a
routing channel between them. The beam bus of the eastern block comes up the
channel from the south on vertical layers (M5 and M7), past the M6
pass-through wires, and turns onto M4 into the ``beam_*`` pins at y = 2.604
to 27.372 um. ``beam_clk_qtr`` leaves on M4 at y = 15.084 um and goes down the
channel with the bus to the beam source. The 130 beam wires need about 4 um of
the channel's width on M5 and M7 at their minimum pitches, and more at the
spacing that the source's budget allows.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Assertion and release
     - Bound inside the block
   * - ``rst_dac_n``
     - ``clk_dac``, ``clk_half``, ``clk_qtr``, the lanes, the divider
     - asserted asynchronously, released by a two-stage synchronizer in each
       domain
     - 641 ps to every synchronizer, so that every lane sees it within one
       ``clk_dac`` period (300 ps of it inside the lane)
   * - ``rst_obs_n``
     - ``clk_obs``
     - as ``rst_dac_n``
     - 1882.353 ps
   * - ``rst_thru_n``
     - ``clk_thru``
     - as ``rst_dac_n``
     - 1882.353 ps
   * - ``ahb_hresetn``
     - ``hclk``
     - released synchronously by the fabric, used directly as a synchronous
       reset
     - timed as an AHB-Lite input, 2.0 ns

The three asynchronous resets have no budget at their pins, only the bound
inside the block, so their sources need not be timed. The bound on
``rst_dac_n`` inside the block leaves 316.8 ps (slow) and 460.4 ps (fast),
from the project's timing scripts on the layout of release 1.2 (``make
flat-timing``).

The four resets may be asserted in any combination and order, and no port
accepts a transfer while the logic behind it is in reset (specification,
section "Resets"). What each does alone, as seen at the ports, is summarized
below from the specification, section "What each reset does alone", and the
interface specification, section "Where requests meet".

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_dac_n``
     - Within two ``clk_dac`` cycles of the pin every lane drives
       ``dac_data`` to zero and ``dac_valid`` low, provided ``clk_dac`` runs.
       ``dac_clk_out`` keeps running and ``beam_clk_qtr`` stops.
       ``beam_data`` is not accepted. AHB accesses that need ``clk_half`` end
       with ERROR, and lane configuration writes complete into the shadow
       registers.
     - ``clk_half`` and ``clk_qtr`` rise on the first ``clk_dac`` edge after
       the divider's synchronizer releases. The beam input sees exactly two
       ``beam_clk_qtr`` edges in reset and takes its first word on the third.
       Every lane's shadow configuration is applied once, as if an update of
       all lanes had been written, unless ``ahb_hresetn`` is still asserted
       then (interface specification, "Update during clk_half reset or with
       clk_dac stopped").
   * - ``rst_obs_n``
     - ``obs_data`` is not accepted and the observation FIFO is cleared. A
       capture whose feedback window is open is marked invalid.
     - The FIFO reports empty until both of its sides are out of reset.
   * - ``rst_thru_n``
     - Both pass-through stages are cleared.
     - ``thru_out`` is zero until ``thru_in`` has passed both stages.
   * - ``ahb_hresetn``
     - Any access ends at once. The register file, its shadow registers and
       its handshake state return to their reset values.
     - The first transfer is served, at once for a register on ``hclk`` and
       after about 25 wait states for an access that needs ``clk_half``.

``rst_dac_n`` may be released while ``clk_dac`` is stopped. The divider's
synchronizer then releases on the second ``clk_dac`` edge after the clock
starts (specification, section "Reset phase with the layout's delays"), and
until the ``clk_half`` domain is out of reset every AHB access that needs
``clk_half`` ends with ERROR.

The resets may be released in any order. A start from power-up can hold all
four resets, start the clocks, release ``ahb_hresetn`` and write each lane's
configuration, which waits in the shadow registers, and then release
``rst_dac_n``, ``rst_obs_n`` and ``rst_thru_n`` in any order. The
configuration then reaches the lanes without an ``UPDATE`` write, which needs
``ahb_hresetn`` released first (interface specification, "Update during
clk_half reset or with clk_dac stopped").

Power
-----

The block has one voltage domain with the rails VDD and VSS. Each level has
its own grid, and the top's M6 straps join the lanes' M5 supply pins, while
its M5 straps join the SRAMs' M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``ttd_lane``
     - ``ttd_top``
   * - M1, M2
     - rails of 0.018 um on every row
     - rails of 0.018 um on every row
   * - M5
     - a VDD and a VSS strap of 0.12 um every 4.32 um, the lane's supply pins
     - a pair of 0.12 um every 5.4 um, clear of the lanes' south pins and of
       the north strip over the DAC ports
   * - M6
     -
     - a pair of 0.288 um every 5.4 um
   * - M7
     -
     - a pair of 0.544 um every 10 um, under the M9 straps and clear of the
       north strip over the DAC ports
   * - M8
     -
     - a pair of 1.6 um every 10 um
   * - M9
     -
     - a pair of 1.6 um every 10 um, the block's supply pins

The supply pins are the M9 straps, 56 of VDD and 57 of VSS, 1.6 um wide and
running from y = 1.071 to 191.709 um. VDD straps are centred at
x = 7.608 + 10k um for k = 0 to 55, and VSS straps at x = 2.608 + 10k um for
k = 0 to 56.

The IR drop below was computed with the bumps of the top's sign-off
configuration. One bump of each rail stands every 40 um in x, in five rows
40 um apart, centred at y = 20, 60, 100, 140 and 180 um. VDD bumps sit on the
straps at x = 7.608 + 40k um (k = 0 to 13) and on the last VDD strap at
x = 557.608 um, 30 um east of the column before it, because the die has no
VDD strap at 567.608 um. VSS bumps sit on the straps at x = 22.608 + 40k um
(k = 0 to 13). Each is a pad 16 um long that feeds its strap at five points
4 um apart, 375 points for VDD and 350 for VSS. A bump map that feeds the
straps less densely will give a larger drop.

The figures come from ``make signoff`` in release 1.2. The power is
sign-off's ``power_mw`` figure, and the IR drop is from sign-off's ``ir``
check in the same run. Sign-off computes both at the typical corner, 0.70 V.
The current is derived here as power over 0.70 V. No power figure exists at
the slow corner's 0.63 V, so no current at 0.63 V is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ttd_lane``
     - ``ttd_top``
     - Levels together
   * - Power in the workload, typical corner
     - 18.30 mW
     - 210.87 mW with the eight lanes (estimate)
     -
   * - Current of each rail at 0.70 V
     - 26.1 mA
     - 301 mA with the eight lanes (estimate)
     -
   * - Static IR drop on VDD
     - 0.243% (1.70 mV)
     - 2.374% (16.6 mV, estimate)
     - 2.617%, 18.3 mV (estimate)
   * - Static IR drop on VSS
     - 0.220% (1.54 mV)
     - 2.432% (17.0 mV, estimate)
     - 2.652%, 18.6 mV (estimate)
   * - Limit per rail
     - 0.4%
     - 2.6%
     - 3%

The top's figures count each lane at the 18.30 mW of its
own run and each SRAM at what its typical-only Liberty view states plus the 2 mW
(``fakeregfile_64x64``) or 3 mW (``fakeram_256x64``) that the specification
assumes, so they are estimates. The levels' drops add because the top's drop
is measured to the lanes' supply pins and the lane's from them. Their sum is
that of the two worst points, which lie in different places, so it bounds the
drop at any cell of a lane.

Scan
----

Every functional register except the synchronizer stages is a scan flip-flop.
In shift mode ``test_mode`` and ``scan_en`` are high, a clock multiplexer at
the root of every domain selects ``test_clk``, the divider is bypassed, and
every domain shifts on ``test_clk`` at 100 MHz. ``test_mode`` is static and
may change only while the clocks are quiet. Capture is not a signed-off mode.
In functional mode ``test_mode`` and ``scan_en`` must be held low.

The top has 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k runs
through two of the four chains of lane k/2 (integer division) and then
through 470 or 471 of the top's own flip-flops (471 in chain 8 from release
1.3 on). The lengths below come from
the scan shift run of the first routed pass (``make scan-shift-top``), which
flushed every chain at 100 MHz on the routed netlists and failed on a copy
with a broken chain (run record "First routed pass"). ``make signoff`` ran it
again in release 1.2 and found the same lengths, and the routed netlists of
release 1.2 connect the chains as the table shows.

.. list-table::
   :header-rows: 1

   * - Chains k
     - Lane chains in it
     - Flip-flops
     - ``scan_out[k]``
   * - 0, 4, 12
     - 0 and 1 (1,279 each)
     - 3,028
     - as shifted in
   * - 8 (release 1.3; 3,028 and as shifted in before)
     - 0 and 1 (1,279 each)
     - 3,029
     - inverted
   * - 2, 6, 10, 14
     - 0 and 1 (1,279 each)
     - 3,029
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 2 and 3 (1,279 and 1,280)
     - 3,030
     - as shifted in

Every flip-flop's scan path inverts, so a chain of odd length returns the
complement of what was shifted in.

In shift mode every data port is held to 2.0 ns of input and output delay
against ``test_clk`` at the mean arrival of its registers. ``dac_clk_out``,
``beam_clk_qtr`` and ``thru_clk_out`` then carry ``test_clk``, and
``dac_data``, ``thru_out`` and the AHB-Lite outputs toggle while the chains
shift. In functional mode the scan ports carry no data and keep the lanes'
``clk_half`` budgets (1129.411 ps in, 941.176 ps out).

Port budgets
------------

The budgets below stand in the top's sign-off configuration
(``signoff/ttd_top.limits.toml``, with the scan ports' functional budgets in
``signoff/ttd_top.toml``) and in ``constraints/ttd_top.sdc``. Every minimum
delay is 0 ps. Sign-off passed them at both levels in release 1.2. The slacks
are from the project's timing scripts on the layout of the release (``make
flat-timing``, and ``pass-through`` and ``beam-inputs`` where named), in
functional mode unless stated. Where a port group's slack is not reported
apart, the worst slack of its clock domain is given as a bound.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Budget
     - Setup slack, slow / fast (ps)
     - Hold slack, slow / fast (ps)
   * - DAC
     - ``dac_data[48i+47:48i]``, ``dac_valid[i]``
     - ``dac_clk_out[i]`` at its pin
     - output 330 ps
     - 351.0 / 480.0
     - 76.1 / 24.1
   * - Beam
     - ``beam_data``, ``beam_valid``
     - ``clk_qtr`` at the beam registers' mean arrival
     - input 2000 ps
     - 1354.9 / 1507.6
     - 50.9 / 13.0
   * - Beam, against the source's clock
     - ``beam_data``, ``beam_valid``
     - ``beam_clk_qtr`` at its pin (``make beam-inputs``)
     - input 2000 ps
     - 1377.1 / 1521.2
     - 132.1 / 60.4
   * - Pass-through entry
     - ``thru_in``
     - ``clk_thru`` at its pin (``make pass-through``)
     - input 940 ps
     - 492.9 / 738.4
     - 114.8 / 24.2
   * - Pass-through exit
     - ``thru_out``
     - ``thru_clk_out`` at its pin (``make pass-through``)
     - output 940 ps
     - 285.3 / 548.5
     - 218.7 / 130.6
   * - Feedback ADC
     - ``obs_data``, ``obs_valid``
     - ``clk_obs`` at its pin
     - input 850 ps
     - 708.6 / 871.7
     - not apart, at least 56.1 / 14.4
   * - AHB-Lite inputs
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk`` at the port registers' mean arrival
     - input 2000 ps
     - not apart, at least 893.8 / 1401.0
     - not apart, at least 52.4 / 15.8
   * - AHB-Lite outputs
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - as the inputs
     - output 2000 ps
     - 893.8 / 1401.0
     - 182.2 / 79.5
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - ``clk_half`` at the mean arrival
     - input 1129.411 ps, output 941.176 ps
     - ``scan_out`` 613.8 / 756.4
     - ``scan_out`` 112.0 / 37.7
   * - Every port, shift mode
     - all data ports
     - ``test_clk`` at the mean arrival
     - input and output 2000 ps
     - outputs 6658.4 / 7203.9
     - outputs 68.7 / 11.8
   * - Reset
     - ``rst_dac_n``
     - none, a bound inside the block
     - 641 ps
     - 316.8 / 460.4
     -
   * - Resets
     - ``rst_obs_n``, ``rst_thru_n``
     - none, a bound inside the block
     - 1882.353 ps
     - not apart, at least 316.8 / 460.4
     -

Sign-off also holds the spread of clock arrival over each interface's port
registers to 5% of the clock's period. In release 1.2 the widest distance
of a port register's clock arrival from the mean was 11.3 ps (``clk_half``,
fast corner, of 94.1 ps allowed) in functional mode and 20.4 ps
(``test_clk``, fast corner, of 500 ps allowed) in shift mode.
