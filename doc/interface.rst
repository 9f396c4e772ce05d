Gunsaro-TTD interface specification
===================================

This document lists every port and register of ``ttd_top`` and ``ttd_lane``
and the outcome wherever two requests can meet on one address or resource.
Sample formats, arithmetic and reset behaviour are in the specification.

Top ports
---------

Directions are seen from the block. Budgets are for the functional mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_dac``
     - in
     - 1
     - north
     - 
     - converter clock, 1.0625 GHz
   * - ``dac_data``
     - out
     - 384
     - north
     - ``dac_clk_out``
     - lane i drives bits 48i+47 to 48i, two 12-bit complex samples per cycle
   * - ``dac_valid``
     - out
     - 8
     - north
     - ``dac_clk_out``
     - bit i: lane i's samples are valid
   * - ``dac_clk_out``
     - out
     - 8
     - north
     - 
     - bit i: forwarded ``clk_dac`` from lane i's output-register tree
   * - ``beam_data``
     - in
     - 128
     - west
     - ``clk_qtr``
     - four complex 16-bit samples per ``clk_qtr`` cycle
   * - ``beam_valid``
     - in
     - 1
     - west
     - ``clk_qtr``
     - ``beam_data`` holds a valid word
   * - ``beam_clk_qtr``
     - out
     - 1
     - west
     - 
     - forwarded ``clk_qtr`` for the beam source
   * - ``clk_thru``
     - in
     - 1
     - west
     - 
     - neighbour's forwarded bus clock, 531.25 MHz
   * - ``thru_in``
     - in
     - 256
     - west
     - ``clk_thru``
     - neighbour's bus, entry
   * - ``thru_out``
     - out
     - 256
     - east
     - ``thru_clk_out``
     - neighbour's bus, exit, two ``clk_thru`` cycles after ``thru_in``
   * - ``thru_clk_out``
     - out
     - 1
     - east
     - 
     - forwarded ``clk_thru``
   * - ``clk_obs``
     - in
     - 1
     - south
     - 
     - feedback ADC's forwarded clock, 531.25 MHz
   * - ``obs_data``
     - in
     - 64
     - south
     - ``clk_obs``
     - two complex 16-bit feedback samples per cycle
   * - ``obs_valid``
     - in
     - 1
     - south
     - ``clk_obs``
     - ``obs_data`` holds a valid word
   * - ``hclk``
     - in
     - 1
     - south
     - 
     - AHB clock, 250 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - south
     - ``hclk``
     - AHB reset, active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - south
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - south
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``rst_dac_n``
     - in
     - 1
     - south
     - async
     - reset of ``clk_dac``, ``clk_half``, ``clk_qtr`` and the lanes
   * - ``rst_obs_n``
     - in
     - 1
     - south
     - async
     - reset of ``clk_obs``
   * - ``rst_thru_n``
     - in
     - 1
     - south
     - async
     - reset of ``clk_thru``
   * - ``test_clk``
     - in
     - 1
     - south
     - 
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - selects ``test_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - south
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - ``test_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - ``test_clk``
     - scan chain outputs

Lane ports
----------

Every lane input but ``lane_rst_n`` is registered at the boundary, and every
output leaves from a register or, for ``dac_clk_out``, from the clock tree.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_dac``
     - in
     - 1
     - south
     - 
     - from the top's ``clk_dac`` trunk
   * - ``clk_half``
     - in
     - 1
     - south
     - 
     - from the top's ``clk_half`` trunk
   * - ``lane_rst_n``
     - in
     - 1
     - south
     - async
     - reset, active low
   * - ``rd_data``
     - in
     - 64
     - south
     - ``clk_half``
     - delay-buffer word, two samples
   * - ``rd_valid``
     - in
     - 1
     - south
     - ``clk_half``
     - valid bit of ``rd_data``
   * - ``rd_update``
     - in
     - 1
     - south
     - ``clk_half``
     - first word read with a new configuration
   * - ``cfg_frac_delay``
     - in
     - 10
     - south
     - ``clk_half``
     - fractional delay F, in 1/1024 sample
   * - ``cfg_odd``
     - in
     - 1
     - south
     - ``clk_half``
     - bit 0 of the integer delay
   * - ``cfg_coef_i``, ``cfg_coef_q``
     - in
     - 16 each
     - south
     - ``clk_half``
     - complex gain and phase trim, 16384 for a gain of 1
   * - ``cfg_enable``
     - in
     - 1
     - south
     - ``clk_half``
     - lane enable
   * - ``dac_data``
     - out
     - 48
     - north
     - ``dac_clk_out``
     - two 12-bit complex samples
   * - ``dac_valid``
     - out
     - 1
     - north
     - ``dac_clk_out``
     - ``dac_data`` is valid
   * - ``dac_clk_out``
     - out
     - 1
     - north
     - 
     - forwarded ``clk_dac`` from the output registers' tree
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - 
     - the lane's four scan chains

``cfg_*`` are taken only with a word marked ``rd_update``. Between updates
the top holds them stable.

AHB-Lite
--------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) on word-aligned
addresses. A transfer starts in a cycle with ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` high. Every other size, and every address outside the map,
ends with an ERROR response. An ERROR response takes two cycles, as AMBA
specifies: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.
A transfer that ends with ERROR has no effect, except an access cut by a
stopped ``clk_half``, which can still be carried out once when the clock
resumes (see "Handshake timing"). Writes to read-only registers
are ignored with an OKAY response, and reads of write-only registers return
zero.

Registers on ``hclk`` answer with no wait state. Accesses marked ``clk_half``
below are carried to ``clk_half`` by a handshake and insert wait states until
it returns. Such an access ends at once with ERROR while the ``clk_half``
domain is in reset (``STATUS.half_reset``), while ``clk_half`` does not run
(``STATUS.half_stopped``), while an abandoned handshake has not returned to
idle (``STATUS.abandoned``), or while the observation engine is busy
(window accesses and ``OBS_CMD`` only).

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - ``hclk``
     - 0x47540001
   * - 0x0004
     - ``STATUS``
     - RO
     - ``hclk``
     - [0] ``half_reset``, [1] ``half_stopped``, [2] ``update_pending``, [3] ``abandoned``
   * - 0x0008
     - ``UPDATE``
     - WO
     - ``hclk``
     - [7:0] lane mask: apply these lanes' shadow configuration
   * - 0x0010
     - ``OBS_CTRL``
     - RW
     - ``hclk``
     - [2:0] ``ref_lane``, [8] ``align_enable``, [19:16] ``passes``, [28:24] ``step_shift``
   * - 0x0014
     - ``OBS_OFFSET``
     - RW
     - ``hclk``
     - [11:0] feedback window offset in ``clk_half`` cycles
   * - 0x0018
     - ``OBS_TOL``
     - RW
     - ``hclk``
     - [11:0] convergence tolerance in 1/1024 sample
   * - 0x001C
     - ``OBS_CMD``
     - WO
     - ``clk_half``
     - [0] start capture, correlation and alignment
   * - 0x0020
     - ``OBS_STATUS``
     - RO
     - ``clk_half``
     - [0] ``busy``, [1] ``done``, [2] ``invalid``, [3] ``overflow``, [4] ``converged``, [5] ``written_back``, [6] ``timeout``
   * - 0x0024
     - ``CORR_LAG``
     - RO
     - ``clk_half``
     - [4:0] peak lag K
   * - 0x0028
     - ``CORR_PEAK_I``
     - RO
     - ``clk_half``
     - C_I(K), 26 bits, sign-extended
   * - 0x002C
     - ``CORR_PEAK_Q``
     - RO
     - ``clk_half``
     - C_Q(K), 26 bits, sign-extended
   * - 0x0030
     - ``ALIGN_POS``
     - RO
     - ``clk_half``
     - P = 1024 K + A, signed
   * - 0x0034
     - ``ALIGN_LOOP``
     - RO
     - ``clk_half``
     - [7:0] longest loop latency of the last run, in ``clk_half`` cycles
   * - 0x0100 + 0x10 i
     - ``LANE_DELAY``
     - RW
     - ``hclk``
     - [6:0] integer delay D, [25:16] fractional delay F
   * - 0x0104 + 0x10 i
     - ``LANE_COEF``
     - RW
     - ``hclk``
     - [15:0] ``coef_i``, [31:16] ``coef_q``
   * - 0x0108 + 0x10 i
     - ``LANE_CTRL``
     - RW
     - ``hclk``
     - [0] ``enable``
   * - 0x1000 to 0x17FC
     - reference window
     - RW
     - ``clk_half``
     - word j at 0x1000 + 8j (low half) and 0x1004 + 8j (high half)
   * - 0x1800 to 0x1FFC
     - feedback window
     - RW
     - ``clk_half``
     - word j at 0x1800 + 8j and 0x1804 + 8j

Reset values: ``LANE_DELAY`` 0, ``LANE_COEF`` 0x00004000 (gain 1), ``LANE_CTRL``
0, ``OBS_CTRL`` 0x0A010000 (lane 0, alignment off, one pass, step shift 10),
``OBS_OFFSET`` 0, ``OBS_TOL`` 0. ``OBS_CTRL.passes`` = 0 is taken as 1.
Bits outside the fields read as zero, and writes to them are ignored.
``OBS_CTRL``, ``OBS_OFFSET`` and ``OBS_TOL`` are taken with the start
command, so writes during a run act at the next start.

``OBS_STATUS``: ``busy`` is high from the start command until the run ends.
``done`` is high once a run has ended and stays high until the next start.
``invalid`` marks a capture cut short by a reset, by a FIFO overflow in the
feedback window or by a feedback time-out. ``overflow`` records the overflow
itself and ``timeout`` the time-out: a feedback window that stayed open for
4096 ``clk_half`` cycles without taking its 256th word (specification,
"Feedback time-out"). A run therefore never stays busy for more than
``OBS_OFFSET`` + 4098 ``clk_half`` cycles of capture, plus correlation and
alignment. ``converged``
and ``written_back`` report the aligner. Correlation results are valid when
``done`` is high and ``invalid`` low.

A window write of a low half is held on ``hclk``. A high-half write writes
the whole 64-bit word into the SRAM at its own word address, with the held low
half. The held low half stays until the next low-half write, and every
high-half write until then takes it. ``ahb_hresetn`` clears the held low half
to zero. A window read returns one half of the word. ``ALIGN_LOOP`` and the
correlation and alignment results keep their values until the next start.

Handshake timing
----------------

With ``clk_half`` running, the wait states of an access that needs
``clk_half`` depend on its gap and on the phase of ``clk_half`` against
``hclk``. The gap is the number of ``hclk`` cycles between the end of the last
access through the handshake and the address phase of this one, 0 for
back-to-back transfers. Window reads, high-half window writes, status
reads (``OBS_STATUS`` to ``ALIGN_LOOP``) and ``OBS_CMD`` writes that end with
OKAY go through the handshake. Low-half window writes and accesses that end
with ERROR do not. At the rated clocks the counts are:

.. list-table::
   :header-rows: 1

   * - Access
     - Gap 0
     - Gap 1
     - Gap 2
     - Gap 3 or more
   * - Window read, high-half window write
     - 8 or 9
     - 7 or 8
     - 6 or 7
     - 6 or 7
   * - Status read, ``OBS_CMD`` write
     - 7 or 8
     - 6 or 7
     - 5 or 6
     - 5 or 6
   * - Low-half window write
     - 2 or 3
     - 1 or 2
     - 0 or 1
     - 0

The access itself is carried out on ``clk_half``. Counting the ``clk_half``
edges after the request edge R, the request is seen at the second edge. A
status read returns the status of the ``clk_half`` cycle that begins at that
edge, and an ``OBS_CMD`` start is taken by the engine in the cycle that begins
at the third (cycle S of the specification, section "Feedback time-out").

The phase decides the count as follows, with edges counted in ``hclk``
cycles. Let P be the ``hclk`` edge that ends the last wait state of the
previous access through the handshake. The handshake is free again at edge F,
two cycles after P when the first ``clk_half`` edge after P comes within
0.24 ns (4 ns less two ``clk_half`` periods), and three cycles after P
otherwise. An access whose address phase is taken at edge A raises its request
at edge R, two cycles after the later of A and F. A window read or high-half
write then takes R - A + 4 wait states when the first ``clk_half`` edge after R
comes within 0.47 ns (8 ns less four ``clk_half`` periods), and R - A + 5
otherwise. A status read or ``OBS_CMD`` write takes R - A + 3 within 0.24 ns,
and R - A + 4 otherwise. A low-half window write takes F - A + 1 wait states
when A is not later than F, and none otherwise. A phase at one of these bounds
can be resolved either way by the synchronizers, which still gives a count of
the table.

The ERROR cases are decided in the address phase, so
such an access ends with a two-cycle ERROR at once. The one exception is a
window access or ``OBS_CMD`` that arrives while the handshake of a previous
access is still finishing: it waits for that handshake and then ends with
ERROR if the observation engine is busy.

The toggle that shows ``clk_half`` running changes every fourth ``clk_half``
cycle. ``STATUS.half_stopped`` is set after 8 ``hclk`` cycles (32 ns) with no
change and clears on the next change, so a ``clk_half`` slower than about
140 MHz is reported as stopped. It is also set while the ``clk_half`` domain
is in reset, because the toggle is held there. The toggle's counter is reset
on ``clk_half`` edges, so while ``clk_dac`` has not run since power-up it
holds whatever value it powered up with, and the first ``clk_half`` edge after
``clk_dac`` starts may count as one change.

A request that is cut because ``clk_half`` stopped or entered reset sets
``STATUS.abandoned``. No new request leaves ``hclk`` until it has seen 8
toggle changes with no acknowledge, which lets the ``clk_half`` side finish
and drop the old request. ``STATUS.abandoned`` then clears. An access cut by a
stopped clock can still be carried out once on the ``clk_half`` side when the
clock resumes, but its acknowledge is never taken for a later request. After
``ahb_hresetn`` the same wait applies, but as wait states rather than ERROR,
so the first access that needs ``clk_half`` after an AHB reset is served after
about 25 wait states.

A low-half window write needs no handshake, and follows the same ERROR rules
as other window accesses. Writes to the read-only
registers on ``clk_half`` and reads of ``OBS_CMD`` are answered on ``hclk``
with OKAY, even while ``clk_half`` is down. An ``UPDATE`` write with a zero
mask does nothing. An ``OBS_CMD`` write with bit 0 clear is carried and
answered as any ``OBS_CMD`` write, and starts nothing.

Where requests meet
-------------------

Shadow write against update
   A lane register written after an ``UPDATE`` write does not reach the lanes
   with that update, even if the handshake is still in flight. It reaches
   them with the next update, or with a held update that a later ``UPDATE``
   merges into.

Two updates
   An ``UPDATE`` written while one is in flight is held and issued when the
   first is acknowledged, with the shadow values of its own write. A third
   merges its lane mask into the held one, and the held update then carries
   every lane's shadow values at the third write. An ``UPDATE`` written in
   the ``hclk`` cycle right after another merges into it, and both take
   effect on one word. Each lane still gets the shadow values of its own
   write, since no lane write can fall between two consecutive transfers.
   ``STATUS.update_pending`` is high while any update is in flight or held.

Update against delay-buffer reads
   An applied configuration takes effect on the next word read for that lane,
   which is marked ``rd_update``. All lanes of one update take their new
   configuration on the same word. The words before it are read with the old
   configuration. There is no word read with a mixture of the two. With
   ``clk_dac`` at its rated frequency, the first word of an update is read at
   most 100 ns after its ``UPDATE`` write, or, when the update is held, at
   most 100 ns after the update ahead of it took effect.

Update during ``clk_half`` reset or with ``clk_dac`` stopped
   The ``UPDATE`` write completes with OKAY and stays pending. After the
   ``clk_half`` domain leaves reset, every lane's shadow configuration is
   applied once, and a pending update is then dropped, since its values are
   included. The apply follows at most 150 ns after ``rst_dac_n`` is released
   with ``clk_dac`` running. If ``ahb_hresetn`` is still asserted when the
   register file sees the ``clk_half`` domain leave reset, which is within
   60 ns of the release at the rated clocks, no apply follows, and the lanes
   keep the zero configuration of the specification's "Element lane" until
   the next update.

Window access against a run
   While ``OBS_STATUS.busy`` is high, window accesses and ``OBS_CMD`` end with
   ERROR. Status reads are served.

Start command during a run
   Ends with ERROR, and the run goes on.

Time-out against the 256th word, an overflow or ``rst_obs_n``
   The specification's table under "Feedback time-out" gives the outcome
   cycle by cycle. A 256th word taken in the time-out's own cycle wins over
   the time-out. An overflow or write-side stop seen in that cycle without the
   256th word sets ``invalid``, ``timeout`` and, for an overflow,
   ``overflow`` together.

Start command after a time-out
   ``busy`` falls on ``clk_half`` at the start of cycle T + 2, and the
   register file's view of it on ``hclk``, through a two-stage synchronizer,
   falls at the second ``hclk`` edge after the ``clk_half`` edge that begins
   cycle T + 3. ``OBS_CMD`` and window accesses whose ERROR decision comes
   earlier end with ERROR. An access that follows another through the
   handshake waits for that handshake to return to idle before the decision,
   which takes longer, so an ``OBS_CMD`` that follows a status read that
   sampled cycle T + 1 or later is accepted. It starts a new run, which clears
   ``done``, ``invalid``, ``overflow`` and ``timeout``.

Simultaneous resets
   Any combination of the four resets leaves each domain as the specification
   states for its own reset. The FIFO stays cleared until the last of
   ``rst_obs_n`` and the ``clk_half`` reset has been released on both sides.

Reset against an AHB access
   ``ahb_hresetn`` ends any access at once. A handshake that was in flight is
   cleared on the ``hclk`` side, and the ``clk_half`` side returns to idle
   when it sees the request low. An access in the first cycle after
   ``ahb_hresetn`` rises is served: at once for a register on ``hclk``, and
   after the wait described under "Handshake timing" (about 25 wait states)
   for an access that needs ``clk_half``.
