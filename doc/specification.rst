Gunsaro-TTD specification
=========================

Gunsaro-TTD is an eight-element transmit true-time-delay beamformer for ASAP7
at 1.0625 GHz. One beam stream of 1.0625 GS/s enters on the west edge, is
written once into eight delay buffers, and leaves as eight element streams of
2.125 GS/s each toward the DAC row on the north edge. Each element lane applies
an integer delay of 0 to 127 samples, a fractional delay in steps of 1/1024
sample, a complex gain and phase trim, and a 2x interpolation. An observation
path captures a reference window and a feedback window, finds the coarse loop
lag with a sign-data correlator, and refines it with an LMS aligner. A 256-bit
bus of the neighbouring beamformer passes through west to east.

Ports and registers are listed in the interface specification. This document gives the function, the arithmetic, the
clocking, the resets and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Element lane
     - ``ttd_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - 28,000 each
   * - Top
     - ``ttd_top``
     - 1
     - 30,000 of its own (section "Sizes"), and all ten SRAMs

The sizing parameter ``FARROW_TAPS`` (the length of every Farrow sub-filter,
in the lanes and in the aligner) stands in the package ``ttd_pkg``. Its planned
value is 6, and 4 to 8 are accepted.

Sample formats
--------------

Every sample is complex, with I and Q as signed two's-complement integers. A
sample of 16 bits per part occupies 32 bits, I in the low half. Where a bus
carries several samples, the earliest stands in the lowest bits.

.. list-table::
   :header-rows: 1

   * - Bus
     - Samples
     - Layout
   * - ``beam_data[127:0]``
     - 4 x 16-bit complex
     - sample k: I in [32k+15:32k], Q in [32k+31:32k+16]
   * - delay-buffer word, ``rd_data[63:0]``, window word
     - 2 x 16-bit complex
     - sample 0: I [15:0], Q [31:16]; sample 1: I [47:32], Q [63:48]
   * - ``obs_data[63:0]``
     - 2 x 16-bit complex
     - as the delay-buffer word
   * - lane ``dac_data[47:0]``
     - 2 x 12-bit complex
     - sample 0: I [11:0], Q [23:12]; sample 1: I [35:24], Q [47:36]

Arithmetic conventions
----------------------

All arithmetic is on integers. ``a >>> s`` is an arithmetic right shift,
which rounds toward minus infinity. Rounding to nearest is written
``rnd(a, s) = (a + 2^(s-1)) >>> s``, so halves round up. ``sat(a, w)`` clips
``a`` to the range of a signed ``w``-bit number. Sums are exact: every adder
is wide enough that no intermediate result wraps, so the order of additions
does not change a result.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_dac``
     - port, north edge
     - 0.941176 ns
     - master
   * - ``clk_half``
     - ``clk_dac`` through a clock gate enabled every second cycle
     - 1.882353 ns
     - rising edges coincide with every second ``clk_dac`` rising edge
   * - ``clk_qtr``
     - ``clk_dac`` through a clock gate enabled every fourth cycle
     - 3.764706 ns
     - rising edges coincide with every second ``clk_half`` rising edge
   * - ``beam_clk_qtr``
     - forwarded ``clk_qtr`` on an output port, west edge
     - 3.764706 ns
     - clock of the beam source
   * - ``clk_obs``
     - port, south edge, forwarded by the feedback ADC
     - 1.882353 ns
     - asynchronous
   * - ``clk_thru``
     - port, west edge, forwarded with the neighbour's bus
     - 1.882353 ns
     - asynchronous, clocks only the pass-through
   * - ``thru_clk_out``
     - forwarded ``clk_thru`` on an output port, east edge
     - 1.882353 ns
     - travels with ``thru_out``
   * - ``dac_clk_out[i]``
     - forwarded ``clk_dac`` from lane i's output-register tree, north edge
     - 0.941176 ns
     - travels with lane i's ``dac_data`` and ``dac_valid``
   * - ``hclk``
     - port, south edge
     - 4.000 ns
     - asynchronous
   * - ``test_clk``
     - port, south edge
     - 10.0 ns
     - replaces every clock above in scan shift

Divider
~~~~~~~

The divider sits at the centre of the SRAM spine. A two-bit counter on
``clk_dac`` drives the enables of two integrated clock gates, and ``clk_dac``
passes through a third, identical gate whose enable is always high, so the
three clocks leave the divider through matched cells. ``clk_half`` and
``clk_qtr`` are therefore pulses of the high phase of ``clk_dac`` with duties
of 25% and 12.5%. The counter has its own reset synchronizer, and these are
the only registers at the clock root.

While ``rst_dac_n`` is low, both enables are low and the divided clocks are
stopped. The counter's synchronizer releases on a rising ``clk_dac`` edge E.
The first rising edges of ``clk_half`` and ``clk_qtr`` both coincide with the
first ``clk_dac`` rising edge after E, and from there ``clk_half`` rises on
every second and ``clk_qtr`` on every fourth ``clk_dac`` edge. The generated
clocks of the constraints assume exactly this phase (edges 1, 2, 5 and 1, 2, 9
of ``clk_dac``). A short simulation of the divider checks it.

Every lane receives ``clk_dac`` and ``clk_half`` through its own ports.
``clk_qtr`` stays at the top.

Reset phase with the layout's delays
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The phase is also simulated on the routed top with the delays of the final
layout. The timer writes one SDF file per corner from the routed database and
its extracted parasitics, each corner in its own session. The slow corner is
simulated with its late delays and the fast corner with its early ones. The
lanes run as RTL, timed at their pins.

``rst_dac_n`` is released at eight phases spread over one ``clk_dac`` cycle
(0.02 to 0.89 of the period) and once while ``clk_dac`` is stopped, where the
release meets no clock edge. Edges are measured at the outputs of the three
gates. After each release both divided clocks must rise on the first
``clk_dac`` edge after E, ``clk_half`` on every second and ``clk_qtr`` on
every fourth edge from there, and every ``clk_qtr`` rise must come with a
``clk_half`` rise. Neither may pulse while the counter is held. With the
clock stopped, E must be exactly the second edge after the restart.

Each gate sits behind its own test multiplexer, so the gate outputs are not
exactly simultaneous. Corresponding edges of the three gates may be 45 ps
apart, the window that ``clk_half`` has against ``clk_dac`` at the lane pins.
An edge taken from the wrong ``clk_dac`` cycle would be a whole period off.

The results below come from the run of ``make divider-phase-timed`` in
release 1.0 (run record "Release 1.0").

.. list-table::
   :header-rows: 1

   * - Corner
     - Releases passed
     - E after a release at the pin
     - Widest gap between gates
     - Timing-check reports
   * - slow, late delays
     - 9 of 9
     - next edge at phases 0.02 to 0.27, second edge from 0.39
     - 7 ps
     - 3, at the synchronizer's stages, release at phase 0.39
   * - fast, early delays
     - 9 of 9
     - next edge at phases 0.02 and 0.14, second edge from 0.27
     - 2 ps
     - 0

The counter's clock reaches its synchronizer through a delay line, 0.39 to
0.45 ns after the pin at the slow corner (``make clock-tree-report`` in the
same release), so a release early in the cycle is still taken by the edge
that came before it at the pin.

At the slow corner the release at phase 0.39 fell 4 ps inside the removal
window of the synchronizer's two stages, and the simulator reported the three
checks there. The simulated flip-flops do not go metastable, so the run shows
the outcome on either side of the window but not a metastable one. Either
outcome only moves E by one edge. The run therefore accepts timing-check
reports at the synchronizer's stages and fails on any other. A copy of the
netlist whose ``clk_half`` gate takes its enable inverted fails, because
``clk_half`` is then missing on the first edge after E.

Ratio crossings
~~~~~~~~~~~~~~~

Two crossings are timed as synchronous: ``clk_qtr`` to ``clk_half`` in the
beam input, and ``clk_half`` to ``clk_dac`` in the gearbox of every lane. The
top launches nothing from ``clk_half`` to ``clk_dac``, because each lane takes
its reset from the pin through its own synchronizers. In each crossing the
receiving side finds its phase from a toggle register on the slower clock, so
the logic does not depend on the reset phase. Data launched on a slow edge is
captured by the next fast edge, one fast period later. No multicycle path is
used. ``make ratio-crossings`` reports the worst setup and hold of each
crossing in every instance at both corners, with both clocks' arrivals at the
worst path's registers, in the report "Ratio crossings".

Asynchronous crossings
~~~~~~~~~~~~~~~~~~~~~~

Every other crossing goes through a synchronizer wrapper of two stages:

* register file (``hclk``) to ``clk_half``: a four-phase request and
  acknowledge handshake for configuration updates, and another for window and
  status accesses;
* ``clk_half`` status to ``hclk``: the reset state of the ``clk_half`` domain,
  a toggle of ``clk_half`` that shows whether the clock runs, and the
  observation engine's busy flag, which the register file reads before it
  takes a window access or ``OBS_CMD``;
* ``clk_obs`` to ``clk_half``: the observation FIFO, 16 entries, Gray
  pointers.

``clk_thru`` has no crossing.

Modes
~~~~~

``func`` is the functional mode. In ``shift`` (scan shift at 100 MHz),
``test_mode`` = 1 and ``scan_en`` = 1, and a plain two-input clock multiplexer
at the root of every domain (``clk_dac``, ``clk_half``, ``clk_qtr``,
``clk_obs``, ``clk_thru``, ``hclk``) selects ``test_clk``. The multiplexer is
deliberately not glitch-free. A glitch-free multiplexer cannot leave a stopped
clock, and its select registers would make the timer trace clock latency
through them. ``test_mode`` changes only while the clocks are quiet. The
divider is bypassed in shift, so all domains shift on one clock. Capture is
not a signed-off mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Release
   * - ``rst_dac_n``
     - ``clk_dac``, ``clk_half``, ``clk_qtr``, the lanes, the divider
     - two-stage synchronizer in each domain
   * - ``rst_obs_n``
     - ``clk_obs``
     - two-stage synchronizer
   * - ``rst_thru_n``
     - ``clk_thru``
     - two-stage synchronizer
   * - ``ahb_hresetn``
     - ``hclk``
     - used directly as a synchronous reset

``rst_dac_n``, ``rst_obs_n`` and ``rst_thru_n`` are asserted asynchronously
and released through a synchronizer wrapper in each domain that they reset.
Every other register has a synchronous reset taken from such a synchronizer,
because ASAP7 has no scan flip-flop with an asynchronous reset. The
synchronizers of ``clk_half`` and ``clk_qtr`` are asserted from the pin and
released on their own clocks once the divider runs again, so every half and
quarter register sees at least two edges in reset. ``ahb_hresetn`` is released
synchronously by the AHB fabric, so it is used directly and timed as an AHB
input. A synchronizer on it would lose the first transfers after release.

Each lane receives ``lane_rst_n`` from ``rst_dac_n`` as an asynchronous input
and has its own synchronizers on ``clk_dac`` and ``clk_half``. The ``clk_dac``
synchronizer takes the output of the ``clk_half`` one as its asynchronous
reset, so both assert at once, but the ``clk_dac`` side is released two
``clk_dac`` edges after the ``clk_half`` side. Because ``clk_half`` is stopped
during reset, the gearbox would otherwise read ``clk_half`` registers that had
not yet been clocked.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_dac_n`` alone
   The divider stops. Within two ``clk_dac`` cycles of the pin every lane
   drives ``dac_data`` to zero and ``dac_valid`` low, while ``clk_dac`` runs.
   ``beam_data`` is not accepted. The delay-buffer valid flags, the lane
   filters and the observation engine are cleared. A run in progress ends,
   and its status and results are cleared with the rest of the domain. The observation FIFO clears both pointers. The
   pass-through and the register file are not affected. AHB accesses that need
   ``clk_half`` end with ERROR. Lane configuration writes complete into the
   shadow registers. After release the register file applies every lane's
   shadow configuration once, as if software had requested an update of all
   lanes, unless ``ahb_hresetn`` is still asserted then (interface
   specification, "Update during clk_half reset or with clk_dac stopped").

``rst_obs_n`` alone
   The write side of the observation FIFO is held in reset, and ``obs_data``
   is not accepted. Both FIFO pointers are cleared, and the read side reports
   the FIFO empty until both sides are out of reset. A capture is marked
   invalid if its feedback window is open in the cycle in which the read side
   sees the write side stop. Nothing else is affected.

``rst_thru_n`` alone
   Both pass-through stages are cleared, and ``thru_out`` is zero until
   ``thru_in`` has passed both stages after release. Nothing else is affected.

``ahb_hresetn`` alone
   The register file, its shadow registers and its handshake state return
   to their reset values, and the held low half of a window write is cleared
   to zero. The holding registers and the data fields of the
   handshakes keep their contents, because the ``clk_half`` side may be
   sampling them at that moment. They are not visible until they are loaded
   again. The first transfer after release is
   served. The lanes keep their applied configuration, and the observation
   engine finishes a run in progress.

The four resets may be asserted in any combination and order. A port never
accepts a transfer while the logic behind it is in reset.

Transmit path
-------------

Beam input
~~~~~~~~~~

``beam_in`` registers ``beam_data`` and ``beam_valid`` on every rising
``clk_qtr`` edge. Each registered word becomes two delay-buffer words on
``clk_half``: first samples 0 and 1, then samples 2 and 3. A word is valid if
``beam_valid`` was high. The beam source is clocked by ``beam_clk_qtr``, so
that clock is taken from the balanced ``clk_qtr`` tree and reaches its port no
earlier than ``clk_qtr`` reaches the beam registers. Otherwise data launched
with the permitted minimum delay could change up to 280 ps before the capture
edge, while timing against the mean internal arrival would show no hold miss.
A flat check of the beam inputs' setup and hold against the ``beam_clk_qtr``
port covers this on the routed hierarchy.

Delay buffer
~~~~~~~~~~~~

The delay buffer consists of eight ``fakeregfile_64x64`` SRAMs, one per lane,
each a circular buffer of 64 words (128 samples), and a 64-entry array of
valid flags in flip-flops. Both SRAM clocks are ``clk_half``.

Write side
   One write pointer ``wp`` advances by one every ``clk_half`` cycle and wraps
   at 64. Every cycle the word from the beam input is written at ``wp`` into
   all eight SRAMs. A word that is not valid is written as zeros, and
   ``flag[wp]`` takes its valid bit. Reset clears all flags.

Read side
   Lane i reads address ``ra = (wp - floor(D/2)) mod 64`` in the same cycle,
   where D (0 to 127) is the lane's integer delay. For D = 0 and 1 the read
   address equals the address being written, which the SRAM does not define,
   so the lane then receives the registered write word and its valid bit
   through a bypass. The read data reaches the lane's ports as ``rd_data``
   with ``rd_valid = flag[ra]``. A word whose flag is clear reaches the lane
   as zeros, so words not written since reset never enter the filters. The
   read in cycle t returns the word written in cycle ``t - floor(D/2)``. Until
   the first update after reset, every lane reads with D = 0.

Configuration update
   A configuration applied by the register file moves the lane's read pointer
   to the new integer delay. The first word read with the new pointer is
   marked with ``rd_update``, and ``cfg_odd``, ``cfg_frac_delay``,
   ``cfg_coef_i``, ``cfg_coef_q`` and ``cfg_enable`` present the new values in
   that same cycle and hold them until the next update. ``cfg_odd`` is bit 0
   of D.

Element lane
~~~~~~~~~~~~

The lane takes the word marked ``rd_update`` and every later word with the
configuration presented beside it. Until the first ``rd_update`` after a
reset, the lane's configuration is zero: even delay, fraction 0, coefficient
0 and disabled.

Each sample carries the configuration of the word that it came from, and every
later stage uses the configuration carried by its own sample. Integer and
fractional delay therefore change on the same sample.

1. **Port registers** on ``clk_half``.

2. **Odd shift.** With ``cfg_odd`` = 0 the pair passes as it is. With
   ``cfg_odd`` = 1 the lane emits the pair (sample 1 of the previous word,
   sample 0 of the current word). Each sample keeps the valid bit of the word
   it came from, and the pair takes the configuration of the current word.
   After reset the previous word is taken as zero and invalid.

3. **Gearbox** to ``clk_dac``. Sample 0, then sample 1, one per ``clk_dac``
   cycle. This is the ``clk_half`` to ``clk_dac`` crossing.

4. **Farrow fractional delay.** With ``N = FARROW_TAPS`` and input ``x(n)``,
   each of four sub-filters ``l = 0..3`` forms, for I and Q apart,

   ``c_l(n) = rnd( sum_{k=0}^{N-1} H_l[k] * x(n-k), 12 )``

   with the 16-bit coefficients ``H_l[k]`` of the next section. The sum is
   exact. The delay word ``F = cfg_frac_delay`` (0 to 1023) gives
   ``U = F - 512`` (-512 to 511). Horner's rule then forms

   ``p3 = c_3``, ``p2 = rnd(p3 * U, 10) + c_2``,
   ``p1 = rnd(p2 * U, 10) + c_1``, ``p0 = rnd(p1 * U, 10) + c_0``

   and the output is ``y(n) = sat(rnd(p0, 2), 16)``. The sub-filters use the
   transposed form. ``U`` is the one carried by the sample ``x(n)``.
   The output approximates ``x(n - (N/2 - 1) - F/1024)``.

5. **Gain and phase trim.** With ``G = cfg_coef_i + j*cfg_coef_q`` (two 16-bit
   signed numbers, 16384 for a gain of 1),

   ``z_I = sat(rnd(y_I*G_I - y_Q*G_Q, 14), 16)``,
   ``z_Q = sat(rnd(y_I*G_Q + y_Q*G_I, 14), 16)``.

6. **Half-band 2x interpolator** in transposed polyphase form. For input
   ``z(m)`` at one sample per ``clk_dac`` cycle it gives two output samples
   per cycle, the even sample first:

   ``w(2m) = sat(rnd(32768 * z(m-8), 19), 12)``,
   ``w(2m+1) = sat(rnd( sum_{k=0}^{15} B[k] * z(m-k), 19), 12)``,

   with the 16 coefficients ``B[k]`` of the next section. The sum is exact.

7. **Output registers.** ``dac_data`` carries ``(w(2m), w(2m+1))`` and
   ``dac_valid`` the valid bit carried by ``z(m-8)``. When the configuration
   carried by ``z(m-8)`` has the lane disabled, ``dac_data`` is zero and
   ``dac_valid`` is low. The filters run on whatever enters them, so invalid
   words, which are zeros, flush them.

Filter coefficients
~~~~~~~~~~~~~~~~~~~

The coefficients are constants in the package ``ttd_coef_pkg``, which
``model/coefficients.py`` generates for every accepted ``FARROW_TAPS``. Their
derivation and the usable bandwidth that follows from each length are in the
section "Filter design" below.

.. list-table::
   :header-rows: 1

   * - Set
     - Length
     - Format
     - Use
   * - ``H_l[k]``, l = 0..3
     - ``FARROW_TAPS`` each
     - 16-bit signed, 14 fraction bits
     - Farrow sub-filters, in the lanes and in the aligner
   * - ``B[k]``
     - 16
     - 16-bit signed, 15 fraction bits
     - odd phase of the half-band interpolator, order 30
   * - ``R[m]``, m = -4..4
     - 9
     - 16-bit signed, 14 fraction bits
     - windowed first-order differentiator in the aligner

Filter design
~~~~~~~~~~~~~

The sub-filters follow the time-domain design of the reference paper ("A
0.9-Nyquist-Band Digital Timing Mismatch Correction for Time-Interleaved
ADCs", section IV-A): ideal differentiator impulse responses, multiplied by a
window, with the higher orders formed by repeated convolution of the first
and cut to the window. Because the delay word spans one sample, the Taylor
expansion is taken at the midpoint between taps ``N/2 - 1`` and ``N/2``
(integer division, so an odd length has its extra tap on the late side),
where ``U = 0``.

* Sub-filter 0 is the ideal half-sample interpolator, ``sinc(t)`` at the tap
  offsets ``t_k = N/2 - 1/2 - k``, and sub-filter 1 the ideal derivative of
  it.
* Sub-filters 2 and 3 follow by convolving the uncut sub-filter 1 with the
  integer-offset differentiator ``(-1)^n / n`` of the paper's equation (2),
  once and twice.
* Each is cut to ``N`` taps, multiplied by an ``N``-tap Kaiser window with
  beta 3.0 centred on the midpoint, and scaled by ``(-1)^l / l!``, so that
  ``sum_l c_l U^l`` approximates the signal ``U/1024`` samples from the
  midpoint.
* Each sub-filter then gets the least window-weighted change that makes the
  bank exact for polynomial signals up to degree 2. Without it the cut leaves
  an error floor near -28 dBc at low frequencies.
* The same change also brings to zero the odd moments
  ``sum_k H_l[k] t_k^j`` of sub-filters 0 and 2 and the even moments of
  sub-filters 1 and 3, for ``j`` up to ``N - 2``. Even lengths meet these
  conditions by symmetry, so their coefficients are unchanged. An odd length
  cannot be symmetric about the midpoint, because the lane's delay and the
  aligner's read index are both defined from tap ``N/2 - 1``. Without the
  conditions its sub-filter 0 keeps a third moment, which shifts the delay of
  every delay word the same way (0.041 sample at a quarter of Nyquist for
  ``N`` = 5 and ``F`` = 512). The errors of the lane's Farrow and the
  aligner's Farrow then add instead of cancelling.

The half-band filter is a Kaiser-windowed (beta 5.0) ideal half-band low-pass
of order 30. Its 16 odd-phase coefficients are symmetric and sum to exactly
32768. ``R`` is the Kaiser-windowed (beta 3.0) first-order differentiator of
the paper's equation (2), of order 8.

The usable bandwidth of the Farrow is the highest frequency below which the
worst error over all 1024 delay words,
``|H(w, F) - exp(-jw(N/2 - 1 + F/1024))|``, stays under -20 dBc. The
requirements give no criterion, and -20 dBc is the level at which the planned
length reaches their expected 0.7 to 0.85 of Nyquist. The figures below are
printed by ``model/coefficients.py`` with the quantized coefficients.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Usable bandwidth at -20 dBc
     - at -30 dBc
     - at -40 dBc
     - Worst error at 0.7 of Nyquist
   * - 4
     - 0.479
     - 0.352
     - 0.261
     - -8.7 dBc
   * - 5
     - 0.504
     - 0.376
     - 0.282
     - -9.4 dBc
   * - 6
     - 0.716
     - 0.340
     - 0.225
     - -22.8 dBc
   * - 7
     - 0.461
     - 0.300
     - 0.214
     - -23.7 dBc
   * - 8
     - 0.787
     - 0.324
     - 0.211
     - -24.8 dBc

Note that this method does not reach -40 dBc beyond 0.29 of Nyquist at any
length. A cubic Taylor expansion over half a sample either side limits that
level to about 0.45 of Nyquist whatever the length, so a tighter criterion
would need another design method than the reference paper's. Length 7 stays
below length 6 at every level. Its error rises to -18.6 dBc at 0.54 of
Nyquist and is below -20 dBc again from 0.61 to 0.75.

The model's self-check (``python3 model/test_model.py``) runs the aligner
case of the section "Aligner" at every length and requires the final position
within 16/1024 sample of the true loop delay. All five lengths pass. Without
the added moment conditions, lengths 5 and 7 miss by -84 and +66 and the check
fails.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Final position
     - True loop delay
     - Miss (1/1024 sample)
   * - 4
     - 5419
     - 5420
     - -1
   * - 5
     - 5426
     - 5420
     - +6
   * - 6
     - 6440
     - 6444
     - -4
   * - 7
     - 6439
     - 6444
     - -5
   * - 8
     - 7466
     - 7468
     - -2

The half-band filter has a passband ripple of 0.022 dB up to 0.8 of the input
Nyquist frequency and a stopband attenuation of 52.1 dB.

Transmit latency
~~~~~~~~~~~~~~~~

The transmit latency is counted for the last sample of a beam word, the
latest of the four to reach a lane. It runs from the ``clk_qtr`` edge on which
``beam_in`` registers the word to the ``clk_dac`` edge on which the lane's
output register launches that sample as an even output sample, less the
programmed delay D, with ``F`` = 0, where the Farrow's output stands for the
sample at its tap ``N/2 - 1``. It is counted in ``clk_half`` cycles, and the
requirement is at most 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_half`` cycles
   * - beam register to the top's lane-port register, sample 3 (unit run of
       the top's units)
     - 4
   * - into the lane's port registers
     - 1
   * - lane pipeline, port registers to output register, with the half-band
       group delay of 8 samples (23 ``clk_dac`` cycles, unit run of the lane)
     - 11.5
   * - Farrow tap ``N/2 - 1``, 2 samples at ``N`` = 6
     - 1
   * - sample 1 of a lane word, one ``clk_dac`` cycle after sample 0
     - 0.5
   * - sum
     - 18.0

The Farrow row is (N/2 - 1)/2 cycles, and no other row depends on
``FARROW_TAPS``, so the sum is 17.0 + (N/2 - 1)/2 cycles (18.5 at N = 8).

The testbench measures 18.0 ``clk_half`` cycles in every run, which leaves
6 cycles of the requirement. It finds the offset in ``clk_dac`` cycles
between each lane's output and the reference model's, and adds the model's
own count from the ``clk_qtr`` edge of a word to sample 3 as an even output
with D = 0: 3 samples, ``N/2 - 1`` in the Farrow and 8 in the half-band
filter. A run fails if the figure differs from the sum of the table.

Observation path
----------------

Observation FIFO
~~~~~~~~~~~~~~~~

``obs_fifo`` carries ``obs_data`` (two samples per ``clk_obs`` cycle, when
``obs_valid`` is high) into ``clk_half``. It has 16 entries and Gray-coded
pointers behind synchronizer wrappers. A word that arrives while the FIFO is
full is dropped and sets a sticky overflow flag, which reaches ``clk_half``.
The read side pops one word in every ``clk_half`` cycle in which the FIFO is
not empty.

The FIFO is cleared, both pointers together, while ``rst_obs_n`` is asserted,
while the ``clk_half`` domain is in reset, and on a flush request from the
capture unit. Each side takes the other side's reset and the flush through a
synchronizer, holds its pointer at zero until both sides have seen the clear
end, and the read side reports the FIFO empty until then.

Capture
~~~~~~~

A start command from the register file runs capture, correlation and alignment
in turn. At the start the capture unit flushes the observation FIFO, so that
drift between ``clk_obs`` and ``clk_half`` cannot accumulate between captures.
It then writes the reference window, 256 consecutive words (512 samples) of
the delay-buffer read data of the lane selected in ``OBS_CTRL``, from the
cycle after the start, into the reference SRAM. The feedback window opens
``OBS_OFFSET`` (0 to 4095) ``clk_half`` cycles after the reference window, and
takes the first 256 words that the FIFO delivers in or after cycle S + 1 +
``OBS_OFFSET`` (W) into the feedback SRAM. The offset takes the loop's own
latency through lane, DAC, radio and ADC out, so that the 32 lags straddle
only the residual. Both SRAMs are ``fakeram_256x64``. Word j of the feedback
window holds the j-th word that the window takes. Word j of the reference
window holds beam samples 2k and 2k + 1, with k = S - 2 + j - floor(D/2) and D
the selected lane's integer delay, where the beam word registered on the
``clk_qtr`` edge that begins ``clk_half`` cycle c holds samples 2c to 2c + 3.
S and W are the cycles of the section "Feedback time-out".

Reference words whose ``ref_valid`` is low are captured as zeros. A word that
the FIFO is delivering when the flush arrives is discarded. A capture is
marked invalid if the FIFO has overflowed between the start and the end of the
feedback window, or if the read side sees the write side stop (``rst_obs_n``)
in a cycle in which the feedback window is open. A write side held in reset
from before the window opens therefore does not cut the capture. With the
overflow or the stop first seen in open-window cycle X, the run ends at once:
``invalid`` (and ``overflow`` for an overflow) is set from cycle X + 1, and
``done`` is set and ``busy`` low from cycle X + 2. A word that the FIFO
delivers in cycle X is still taken. An overflow seen before the window opens
cuts the run in cycle W. Correlation and alignment are skipped. Every result
is cleared at the start, and ``ALIGN_POS`` and ``ALIGN_LOOP`` stay zero when
alignment is off or skipped.

Feedback time-out
~~~~~~~~~~~~~~~~~

A run whose feedback stops (the ADC off, ``obs_valid`` held low or
``clk_obs`` stopped) ends by itself. Let S be the ``clk_half`` cycle in which
the engine takes the start, so that the feedback window opens in cycle
W = S + 1 + ``OBS_OFFSET``, and let T = W + 4095 be the window's 4096th cycle.
If the window is still open in cycle T and does not take its 256th word in
that cycle, the run times out in T: the window closes and takes no further
word, ``invalid`` and ``timeout`` are set from cycle T + 1, and the run ends
as a cut capture does, with ``done`` set and ``busy`` low from cycle T + 2. Correlation and alignment are skipped and their results stay zero. The
feedback SRAM keeps the words taken in cycles W to T at addresses 0 up, and
its other words keep their old contents. ``timeout`` clears at the next
start, like every result.

The time-out was added in release 1.3 as a functional ECO on the routed top
of release 1.2 (section "Functional ECOs"). Release 1.2's top, which make
still builds, has no time-out: it reads ``OBS_STATUS[6]`` as zero, and a run
whose feedback never arrives stays busy until it is reset. The window's wait
counter times the window. It is loaded with ``OBS_OFFSET`` at the start, so
that it reads ``OBS_OFFSET`` in cycle S + 1, counts down to 0 in W, and then
counts on through the open window from 4095 in W + 1 to 1 in T. The ECO
therefore adds one register (``timeout``) and the logic around it.

Where the time-out meets other events, the outcome is:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - 256th word taken in cycle T - 1 or earlier
     - normal end, ``timeout`` low
   * - 256th word taken in cycle T
     - normal end, ``timeout`` low: the word is taken and the window has
       closed before it could time out
   * - FIFO overflow or write-side stop first seen by the read side in an
       open-window cycle before T
     - the run is cut in that cycle as described above, ``timeout`` low
   * - the same, first seen in cycle T, with no 256th word in T
     - cut and time-out in one cycle: ``invalid`` and ``timeout`` set from
       T + 1, ``overflow`` set for an overflow, ``done`` set and ``busy`` low
       from T + 2
   * - the same, first seen in cycle T, with the 256th word taken in T
     - cut alone: ``invalid`` set, ``overflow`` for an overflow, ``timeout``
       low
   * - write side held in reset, or ``clk_obs`` stopped, from before W, and
       no word taken from W on
     - time-out in T
   * - FIFO overflow or write-side stop first seen after T
     - time-out alone: ``invalid`` and ``timeout`` set, ``overflow`` not
       recorded
   * - ``rst_dac_n`` at any time during the run
     - the ``clk_half`` domain is reset: the run ends with every status bit
       and result cleared, ``timeout`` included, and no time-out follows
   * - start command after a time-out
     - taken by the engine from cycle T + 2. A new run clears ``done``,
       ``invalid``, ``overflow`` and ``timeout`` and runs as any other

A status read samples the status in one ``clk_half`` cycle. One that samples
cycle T + 1 returns ``busy``, ``invalid`` and ``timeout`` high and ``done``
low. From T + 2 it returns ``busy`` low and ``done``, ``invalid`` and
``timeout`` high.

Correlator
~~~~~~~~~~

With reference ``r(n)`` and feedback ``f(n)``, n = 0..511, the correlator
forms for every lag k = 0..31

``C(k) = sum_{n=0}^{479} conj(csgn(r(n))) * f(n+k)``

where ``csgn(a) = sgn(a_I) + j*sgn(a_Q)`` and ``sgn(v)`` is +1 for v >= 0 and
-1 otherwise. So ``C_I(k) = sum s_I f_I + s_Q f_Q`` and
``C_Q(k) = sum s_I f_Q - s_Q f_I``, exact, in 26 bits. The peak lag ``K`` is
the k with the largest ``|C_I(k)| + |C_Q(k)|``, the lowest k on a tie. ``K``
and ``C(K)`` go to the status registers.

Aligner
~~~~~~~

The aligner refines the position of the feedback against the reference to
1/1024 sample, with an LMS loop that steers a Farrow interpolator on the
feedback.

Derotation
   The feedback is first derotated by the conjugate of the correlator's
   complex peak, scaled by a power of two. With ``s`` the least shift for
   which both ``C_I(K) >>> s`` and ``C_Q(K) >>> s`` lie in -16384..16383,
   ``Q = (C_I(K) >>> s) + j*(C_Q(K) >>> s)`` and

   ``g_I(n) = sat(rnd(f_I*Q_I + f_Q*Q_Q, 15), 16)``,
   ``g_Q(n) = sat(rnd(f_Q*Q_I - f_I*Q_Q, 15), 16)``.

   The lane's gain and phase trim and the radio path rotate the feedback, and
   an unremoved rotation would drive the loop away from the true delay.

Reference derivative
   ``d(n) = sat(rnd( sum_{m=-4}^{4} R[m] * r(n-m), 14), 16)``, I and Q apart.

Position and interpolation
   The position ``P = 1024*K + A`` is in 1/1024 sample, with the adaptive
   part ``A`` held in -2048..2047 and zero at the start. For
   ``Pi = floor(P/1024)`` and ``Pf = P mod 1024``, the interpolated feedback
   ``y(n)`` is the lane's Farrow (item 4 above, same coefficients and
   rounding) applied to ``g``, evaluated at input index
   ``n + Pi + (N/2 - 1)`` with ``F = 0`` when ``Pf`` = 0, and at
   ``n + Pi + (N/2 - 1) + 1`` with ``F = 1024 - Pf`` otherwise. So ``y(n)``
   approximates ``g(n + P/1024)``.

Update
   For n in 16..463 (448 samples, 14 blocks of 32), the error is
   ``e(n) = y(n) - r(n)`` and the gradient term
   ``v(n) = e_I(n)*d_I(n) + e_Q(n)*d_Q(n)``. The loop updates once per block:
   every sample of block b uses the same ``A_b``, and
   ``A_{b+1} = clip(A_b - (sum_{n in b} v(n) >>> S), -2048, 2047)``, where
   ``S`` is the step shift in ``OBS_CTRL``. A pass runs the 14 blocks, and
   ``OBS_CTRL`` sets the number of passes (1 to 15).

Convergence and write-back
   All passes always run. The loop has converged when no value of ``A`` in
   the last pass lies more than ``OBS_TOL`` from its value at the start of
   that pass. It then writes ``y(n)`` for n in 16..463, computed with the
   final ``A``, back into the feedback window at sample n, for the DPD
   adaptation to read over AHB. The other feedback samples are left as
   captured. If it has not converged, the window is left as captured. The
   final position ``P`` goes to ``ALIGN_POS``.

Accuracy
   On the model's check (a lane output through a loop with a 120 degree trim
   and a 45 degree path phase, an odd integer delay, ``F`` = 300, ten passes,
   ``S`` = 19, ``OBS_TOL`` = 12), the final position lies within 16/1024
   sample of the true loop delay for ``FARROW_TAPS`` = 4, 6 and 8 (the model
   gives errors of 1 to 4). For 5 and 7 it misses by 84 and 66, because of the
   odd lengths' delay error. The step shift must suit the signal level: on the
   testbench's loop signal ``S`` = 19 diverges, while ``S`` = 23 with six passes
   converges within 34/1024 sample.

Loop latency
   The time from the read of the last feedback word of a block from its
   window to the write of the updated ``A`` is at most 14 ``clk_half``
   cycles. The aligner counts it for every block and reports the largest in
   ``ALIGN_LOOP``, which the testbench requires to be 10. The loop takes
   10 cycles, counted in ``clk_half`` edges from the one that takes the last
   feedback word of a block from the window:

   .. list-table::
      :header-rows: 1

      * - Edge
        - Register loaded
      * - 1
        - feedback sample from the window output
      * - 2, 3
        - derotation, I half then Q half
      * - 4
        - ``g`` saturated, and the four sub-filters with their rounding
      * - 5, 6
        - Horner ``p2`` and ``p1``
      * - 7
        - ``rnd(p0, 2)``
      * - 8
        - ``e = sat(y) - r``
      * - 9
        - block sum of ``e d``
      * - 10
        - ``A``, updated and clipped

Pass-through
------------

``thru_in`` reaches ``thru_out`` through exactly two register stages on
``clk_thru``, a fixed latency of two ``clk_thru`` cycles. Both stages sit at
the west edge on a short local tree. ``thru_out`` and ``thru_clk_out`` then
travel east to their pins, repeated by the layout's repairs (section "Clock
trees").

Register file
-------------

The register file is an AHB-Lite slave on ``hclk``. Its map is in the
interface specification. Lane configuration is written into shadow registers
on ``hclk``, and an update request applies the selected lanes' shadow values
in ``clk_half``.

Update request
   At the request the shadow registers of the selected lanes are copied into
   holding registers on ``hclk``, which stay frozen from the next cycle,
   when the request leaves, until the acknowledge returns. Shadow writes
   after the request therefore never reach the lanes with this update. A
   request in the ``hclk`` cycle right after another reloads the holding
   registers with both masks and merges into it, and a further request while
   one is in flight is held and issued after the acknowledge (interface
   specification, "Two updates").

Accesses that need ``clk_half``
   Window accesses, observation status and the start command are carried to
   ``clk_half`` by a second handshake, with wait states. Such an access ends
   at once with an ERROR response while the ``clk_half`` domain is in reset,
   while ``clk_half`` does not run, or while the observation engine is busy.
   The register file sees that ``clk_half`` runs from a toggle register on
   ``clk_half``, synchronized into ``hclk``. If the toggle stops for 8
   ``hclk`` cycles, a waiting access ends with ERROR and the handshake is
   marked abandoned. Every later access that needs ``clk_half`` ends with
   ERROR until the abandoned handshake has returned to idle on both sides.
   An acknowledge can therefore never be taken for a later request.

Floorplan
---------

The lane is a 1:2 rectangle, tall, at 58% starting utilization, routed on M1
to M5, with its ``dac_*`` pins on the north edge and every other pin on the
south edge near its centre. Its data flow runs south to north: port registers
and gearbox at the south, Farrow and gain in the middle, interpolator and
output registers at the north.

The top is about 3:1, wider east-west. The eight lanes stand in one row at a
pitch of the lane width plus a channel of at most 10 um, under a strip of eight
rows along the north edge. The strip holds the buffers of the top's ``dac_*``
ports, each between the lane pin that drives it and the port above it, so
every DAC output leaves through a port buffer on a wire of a few micrometres.
The SRAM spine runs below the lanes, one ``fakeregfile_64x64`` under each lane with its read
logic. The beam input sits at the west end of the spine, the divider at its
centre, and the observation path and register file in the south half near
their pins. Routing is on M1 to M7, with M8 and M9 for power. SRAM pins are on
their left edge on M4, so the SRAMs stay at R0 or MY with the pin edge facing
their logic. SRAMs stand on a 2.16 um grid in y, where the rows meet the M4
tracks, and lanes at a pitch of 69.12 um from x = 10.8 um (pin plan below), so
that their pins lie on the top's tracks. The top's M5 straps stop short of the lanes' south pins, and
its M5 and M7 straps stay out of the north strip over the DAC pins.

Sizes
~~~~~

The outlines follow from the synthesis at ``FARROW_TAPS`` = 6 (run record
"First routed pass").

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Die
     - Derivation
   * - ``ttd_lane``
     - 27,504
     - 62.856 x 125.820 um
     - cell area with the scan flops swapped in, over 58% utilization, at a
       height of twice the width, rounded to the row and track grid
   * - ``ttd_top``
     - 29,882 of its own
     - 568.296 x 192.780 um
     - eight lane pitches of 69.12 um (the lane width and a channel of
       6.264 um) and the edge margins of 10.8 um, at a height of a third of
       the width, with the north strip (2.16 um) and a core margin above it.
       Releases 1.0 and 1.1 had a channel of 6.48 um, snapped each lane to a
       0.432 um grid, and were 569.808 x 193.050 um.

Eight lanes and the top's own logic come to 249,914 cells at synthesis,
2.8% above the estimate of 243,000. ``FARROW_TAPS`` = 6 is the accepted value
nearest the estimate (4 gives 202,751 and 5 gives 261,127). The lane is near
its planned 28,000 cells.

The top was first planned at 19,000 cells of its own, the estimate in the
requirements, which gave no share to any unit. Its synthesis gives
29,882, so the plan is corrected to 30,000. With the lanes at 28,000 the
corrected plan adds up to 254,000, 4.5% above 243,000. The design itself
stays within 2.8% because the eight lanes synthesize 3,968 cells below their
plan.

The cells of each unit come from unit runs at the slow corner (run record
"Synthesis of the top's units", commit ``a9a440a``), which add up to 29,691,
0.6% below the top's own synthesis. The registers come from the top's
synthesis in the first routed pass (run record "First routed pass"), which
keeps 7,586 registers and removes 15 unused ones. Because the estimate had
no share for any unit, the table gives for each unit what takes its cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Cells
     - Registers
     - Reason
   * - observation FIFO
     - not split
     - 4,075
     - 1,211
     - The 16 entries of 64 bits are flip-flops, each entry with its own
       write enable, and they are read through a 64-bit multiplexer of 16
       inputs.
   * - aligner's Farrow
     - not split
     - 5,841
     - 1,380
     - Four sub-filters of six taps in transposed form make 24 constant
       multipliers of the 16-bit feedback. I and Q take turns through one
       filter, so every delay holds two registers of the full chain width
       (1,259 registers in the sub-filters). Horner's rule adds three
       multipliers by the 10-bit delay word.
   * - aligner control, correlator, differentiator and derotation
     - not split
     - 5,498
     - 991
     - The derotation takes two 16-bit multipliers, and the update a 17 by
       16-bit multiplier, a 40-bit block sum and a 40-bit variable shift by
       ``S``. The differentiator keeps 18 half samples of the reference
       for four constant multipliers. The correlator runs one lag at a time,
       two sign-data terms a cycle into 26-bit sums.
   * - capture, run sequence and window ports
     - not split
     - about 900, not in the run record (the observation path's 16,300 less
       the three parts above)
     - 108
     - The reference word is held for a cycle, counters run both windows and
       the feedback offset, and the ports of the two window SRAMs are shared
       by capture, correlator, aligner and AHB.
   * - register file
     - not split
     - 6,708
     - 2,011
     - Lane configuration takes four banks of 400 bits, 1,616 registers with
       their masks. These are the shadow registers written over AHB, the held
       copy of a request made while another is in flight, the holding
       registers frozen until the acknowledge, and the applied copy on
       ``clk_half``, and the update rules (section "Register file") need
       all four. The access handshake holds a request's 64 data and 10
       address bits on ``hclk`` and the window data and observation control
       on ``clk_half`` (272 registers).
   * - beam input, delay buffer, pass-through and clocks
     - not split
     - 6,683 together, not recorded apart
     - 1,885
     - The delay buffer (1,167 registers) keeps the 64 valid flags in
       flip-flops, read through a 64-to-1 multiplexer for each lane, and
       registers the 110 port bits of every lane on the top's side. The
       pass-through holds two stages of 256 bits (512 registers), the beam
       input a 128-bit word on ``clk_qtr`` and a 64-bit word on ``clk_half``
       (196), and the clocks 10 registers besides six clock multiplexers and
       three clock gates.
   * - top's own logic
     - 19,000, corrected to 30,000
     - 29,882 in the top's synthesis
     - 7,586
     - the units above, in one synthesis

Registers weigh more in the cell count than their number suggests. The
ASAP7 flip-flop has an inverted output only, and synthesis keeps every
register by name and in its own polarity, so a register whose output the
following logic cannot take inverted brings an inverter with it. In the
netlist of the top's synthesis, 5,039 of the 7,586 registers drive an
inverter directly, among them 1,800 of the register file's 2,011 and 1,094
of the delay buffer's 1,167. The FIFO's entries have almost none, because
their read multiplexer takes the inverted outputs.

The corrected plan follows the function. Two savings of about 3,600 cells
together were measured on the units and not taken (run record "Synthesis of
the top's units"). A direct-form Farrow in the aligner departs from the
transposed form of the filters, and a clock gate for each FIFO entry needs a
test enable on the observation path.

Pin plan
~~~~~~~~

Every signal pin of both levels stands at a fixed position, which chip
integration can build on. The plan below gives, for each edge, the order,
layer, pitch and first position of every group of ports. ``flow/pin_plan.tcl``
writes it out as one table per level (``flow/ttd_lane/pin_table.csv`` and
``flow/ttd_top/pin_table.csv``: port, edge, layer, x, y), the floorplan places
each port from its table with ``place_pin``, and the floorplan and hand-off
checks hold the placed and routed DEF and the LEF to it. A pin moves only when
the table changes, and doc/integration.rst gives the reason for each move.

Positions are the middle of the pin's edge on the die boundary, in um from the
die's lower-left corner. Pins lie on their layer's routing tracks (M4 and M5 at
0.048 um from 0.012 um, M6 and M7 at 0.064 um from 0.016 um). Within a group,
ports follow bit order from west to east on the north and south edges and from
south to north on the west and east edges. Every group has a pitch of
0.192 um, which is four tracks of M4 or M5 and three of M6 or M7, and leaves
room for a via and its landing pad between neighbours.

.. list-table:: Lane (``ttd_lane``, 62.856 x 125.820 um, all pins on M5)
   :header-rows: 1

   * - Edge
     - Ports in order
     - From x (um)
     - To x (um)
   * - north
     - ``dac_data[0]`` to ``[23]`` (sample 0: I then Q), ``dac_valid``,
       ``dac_clk_out``, ``dac_data[24]`` to ``[47]`` (sample 1)
     - 26.652
     - 36.060
   * - south
     - ``scan_en``, ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``,
       ``cfg_coef_i``, ``cfg_coef_q``, ``cfg_frac_delay``, ``cfg_odd``,
       ``cfg_enable``, ``lane_rst_n``
     - 20.844
     - 31.020
   * - south
     - ``clk_dac``, ``clk_half``
     - 31.212
     - 31.692
   * - south
     - ``rd_valid``, ``rd_update``, ``rd_data[0]`` to ``[63]``
     - 31.884
     - 44.364

The DAC group is centred on the lane, with ``dac_clk_out`` on the track next
to the centre line, so that each sample's bits leave on the same side of the
forwarded clock in every lane. The two clock pins keep the positions where the
top's trunks end, 0.48 um apart about the centre. The read word stands east of
them and the configuration, reset and scan west of them, so that the port
registers of each group sit together at the lane's south edge.

.. list-table:: Top (``ttd_top``, 568.296 x 192.780 um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports in order
     - First position (um)
   * - north
     - M7
     - for lane i: the lane's own order, as ``dac_data[48i]`` to
       ``[48i+23]``, ``dac_valid[i]``, ``dac_clk_out[i]``, ``dac_data[48i+24]``
       to ``[48i+47]``
     - x = 37.456 + 69.12 i
   * - north
     - M7
     - ``clk_dac``, in the channel between lanes 3 and 4
     - x = 284.176
   * - west
     - M6
     - ``thru_in[0]`` to ``[127]``, ``clk_thru``, ``thru_in[128]`` to ``[255]``
     - y = 7.312
   * - west
     - M4
     - ``beam_data[0]`` to ``[63]``, ``beam_valid``, ``beam_clk_qtr``,
       ``beam_data[64]`` to ``[127]``
     - y = 2.604
   * - east
     - M6
     - ``thru_out[i]`` at the y of ``thru_in[i]``, ``thru_clk_out`` at that
       of ``clk_thru``
     - y = 7.312
   * - south
     - M5
     - ``obs_data[0]`` to ``[31]``, ``clk_obs``, ``obs_valid``,
       ``obs_data[32]`` to ``[63]``, ``rst_obs_n``
     - x = 213.852
   * - south
     - M5
     - ``rst_dac_n``, ``test_mode``, ``test_clk``, ``scan_en``, ``rst_thru_n``
     - x = 283.740
   * - south
     - M5
     - ``ahb_hwdata``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``,
       ``ahb_hwrite``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hresetn``,
       ``hclk``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - x = 325.020
   * - south
     - M5
     - for lane i: ``scan_in[2i]``, ``scan_in[2i+1]``, ``scan_out[2i]``,
       ``scan_out[2i+1]``
     - x = 41.964 + 69.12 i

The lanes stand at a pitch of 69.12 um, which is a whole number of placement
sites, M5 tracks and M7 tracks, so every lane's pins fall on the top's tracks
and the DAC groups repeat exactly at the lane pitch. Each top DAC pin lies on
the M7 track nearest the lane pin below it, 4 nm east of it, and its port
buffer in the north strip joins the two.

The west edge holds 387 pins in the band beside the spine, below the lanes.
The pass-through entry takes M6, on which the bus crosses the die, and is
centred on the band (y = 7.3 to 56.5 um) with ``clk_thru`` in its middle. At a
uniform pitch, 41 of its 257 tracks lie under the top's M6 power straps, which
run from 1.3 um inside the west edge to about 5 um short of the east edge.
Those wires leave their pin's track within that margin and cross the die on a
free M6 track beside the strap, which the plan accepts for the sake of one
pitch across the whole group. The beam input takes M4 at the foot of the band
(y = 2.6 to 27.4 um), below the delay-buffer SRAMs, which block M1 to M4 from
y = 30.24 um, so its bits run straight east to the beam registers. Its
``beam_valid`` and ``beam_clk_qtr`` stand in its middle. The east edge holds
only the pass-through exit, each pin at the y and layer of its entry, so two
blocks side by side join ``thru_out`` to the neighbour's ``thru_in`` with
straight M6 wires. doc/integration.rst says how the eastern block's beam bus
then reaches its west pins.

The south edge holds the feedback ADC's group in the west half, between the
lanes' scan pairs under lanes 2 and 3, the resets and test pins at the centre
between the two window SRAMs, and the AHB group in the east half, past the
feedback window SRAM. Each lane's pair of scan chains starts and ends under the
lane's centre.

Clock insertion and IR-drop budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of ``clk_dac`` is split between the levels: at most
330 ps from the top's port to a lane's clock pin and at most 240 ps inside the
lane, 570 ps in all, which keeps 5% of the 600 ps target in hand. The split
was derived from the measured trees once the top's path from the port to the
trunks had been shortened (run record "Closure of the clock trees"): the top
takes about 300 ps to the lanes' pins and the lane about 145 ps to its
registers, so each level keeps some margin within its share. ``clk_half``
follows the same trunks and gates and is held to the same split (570 ps of its
710 ps target). ``clk_qtr`` stays at the top, with the same 710 ps target.

The top brings ``clk_half`` to each lane's pin within a window of 45 ps of
``clk_dac``. The window is the late arrival of either clock at the pin minus
the early arrival of the other, less the spread between early and late
arrival on the path that the two share, because that is what a crossing
between them inside the lane meets in the flat design. The two clocks part
at the output of ``clk_dac``'s port buffer. From there each passes its own
test multiplexer, its own gate and its own trunk, about 280 ps at the slow
corner and 190 ps at the fast one. The 5% on-chip variation, compounded
along the stages, opens each clock's early and late arrivals there by 37 to
39 ps at the slow corner and 23 to 24 ps at the fast one, while the nominal
arrivals of the two clocks at the lanes' first cells differed by 4 ps at most
in release 1.0. On the layout of release 1.0 the window measured up to
41.8 ps at the slow corner and 27.4 ps at the fast one (``make
clock-tree-report``), so the 40 ps that the lane assumed then was 1.8 ps
short at the slow corner. A top that used its whole 330 ps share with a 4 ps
mismatch would reach about 44.4 ps, so the window is 45 ps. The mismatch
depends on the two trunks' wires as routed, which the tree stage does not see:
without a spacing rule the ``clk_dac`` trunk's wires took 5 to 6 fF more
coupling than the ``clk_half`` trunk's, the two clocks parted by 9.3 ps at
lane 0 and the window reached 46.7 ps (run record "The lane clock window at
lanes 0 and 1"). With the rule, release 1.1 reads the window at most
43.6 ps at the slow corner and 29.4 ps at the fast one, and release 1.2
40.1 ps and 24.4 ps. The constraints carry
one window for both corners, so it is set by the slow corner and cannot be
narrowed without moving the point where the two clocks part. The lane
constraints add it to the uncertainty of the crossing paths in both
directions, for setup and hold, and the clock-tree report checks it at every
lane's pins in both directions at both corners.

The static IR-drop limit of 3% per rail is shared, because the drops of the
levels add: 0.4% in the lane and 2.6% at the top. At about 2 W/mm2 over the
lane row the top's mesh carries the larger share, so it is fed at points along
each bump's footprint on its M9 straps, with bumps at most 50 um apart over
the lanes and M8 and M9 straps at least 1.6 um wide. Macro power is taken as
2 mW for each ``fakeregfile_64x64`` and 3 mW for each ``fakeram_256x64``.

The lane's grid has rails on M1 and M2 and straps on M5 every 4.32 um, which
are its supply pins. The top's grid has rails on M1 and M2, straps on M5 and
M6 every 5.4 um, and straps on M7, M8 and M9 every 10 um, with the bumps one
rail every 40 um over the whole die in five rows, each fed at five points along
its 16 um footprint. In the workload each lane takes 18.5 mW, a third more
than the estimate behind the split (run record "First routed pass").

Clock trees
~~~~~~~~~~~

``clk_dac`` enters on the north edge above the channel between lanes 3 and 4.
A ``BUFx24`` in the north strip drives the whole descent down the channel,
which holds no rows, to the three test multiplexers and the divider, which
stand under the channel where the trunks begin. From the divider's gates,
``clk_dac`` and ``clk_half`` each reach the eight lanes through a trunk of
fifteen buffers: a root at the middle of the row, a buffer at the middle of
each half, at the middle of each pair of lanes, and one under each lane's
clock pins. Every lane pin therefore lies four buffers and the same 242 um of
trunk (3.5 lane pitches) from its gate, and the ``clk_half`` trunk repeats the
``clk_dac`` trunk 1.08 um lower. Every trunk net keeps its neighbours three
spacings away on M4 to M7, because the two trunks match only if their wires
see the same coupling, and the lanes' port wires crowd the one nearer the
lanes. The root and the halves, which drive the
longest wires, are ``BUFx24`` cells, the others ``BUFx12f``, all of super-low
threshold. The trunks are built and fixed before the tree builder runs, which
then builds every other clock net: the gates' outputs with the top's own
registers, whose ``clk_half`` branch it balances against the lanes' trees
behind the trunk, and the other domains near their pins, where their
multiplexers stand.

Four branches have no tree to balance against, so they are delayed by chains
of ``BUFx2`` cells, each sized on the built tree at the slow corner:

.. list-table::
   :header-rows: 1

   * - Branch
     - Delayed to meet
     - Reason
   * - the divider's own registers (counter and its synchronizer)
     - the lanes' ``clk_dac`` registers
     - in shift they share ``test_clk``'s multiplexer with the lanes
   * - the top's own ``clk_half`` registers, where their branch leaves the
       trunk's root
     - the lanes' ``clk_half`` registers
     - the tree builder balances them to the lanes' pins, not to the lanes'
       trees behind them, and in shift the domain is one with the lanes
   * - the ``clk_qtr`` tree, behind its gate
     - the ``clk_half`` registers of the input gearbox
     - the gearbox's ratio crossing
   * - a lane's ``clk_half`` tree, behind its pin
     - the lane's ``clk_dac`` registers
     - the lane gearbox's ratio crossing; the ``clk_half`` tree reaches far
       fewer registers and would come out about 70 ps shorter

``beam_clk_qtr`` leaves from the ``clk_qtr`` tree after its delay, so the
beam source's clock follows the beam registers' clock.

In shift mode ``test_clk`` replaces every domain and is one domain. The three
multiplexers behind the divider, whose domains lie deepest, take ``test_clk``
on a branch of their own from its port; the other three share a tree. Each
multiplexer's test input is then delayed until the middle of its registers'
arrivals meets that of the deepest domain, on the test side only, so that no
functional insertion changes. The lanes' registers count with the insertion
that each lane's abstract gives behind its clock pins. Paths between domains
that are unrelated in functional mode, and the scan links between them, are
repaired for hold in shift mode too.

The insertion delay and skew targets hold for every clock pin of a domain,
the SRAMs' as well as the registers': the write and read clocks of the eight
``fakeregfile_64x64`` and the clocks of the two ``fakeram_256x64``, on
``clk_half`` in functional mode and on ``test_clk`` in shift, at both corners.
An SRAM's arrival is taken at its clock pin and nothing is added to it,
because its timing view has no clock path inside the macro: the macro's own
clock delay lies within the view's clock-to-output, setup and hold figures.
The branch delays above are sized from the registers' arrivals alone.

The pass-through's two stages stand in a region 24 um wide along the west
edge, beside ``thru_in`` and ``clk_thru``, whose multiplexer stands at the pin.
``thru_out`` and ``thru_clk_out`` then cross the die to the east pins behind
the repairs' buffers. A bundle of the 257 nets through the same repeaters,
placed in columns under the lane channels, was tried and left out: it took
the horizontal tracks at the middle of the spine that the observation logic
needs, and the routing after the repairs no longer closed (run record
"Pass-through bundle"). The output budget is met against ``thru_clk_out``
at both corners without it.

Hold repair takes the kit's ``HB2xp67`` to ``HB4xp67`` hold buffers, which the
platform bars from every other repair, and pads only the endpoints under its
margin. The smallest hold buffer, ``HB1xp67``, adds about 13 ps at the fast
corner where these add 20 to 40 ps, so without it a path takes fewer cells.
The top repairs at the tree stage with a margin of 5 ps over the 8 ps
uncertainty, which covers the change in hold slack that routing brings at the
1st percentile of the near-critical endpoints (run record "Hold buffers"), and
again on extracted wires after routing with 11 ps: 4 ps for the ECO's own new
wires, and 7 ps because the router's extraction read the top's hold up to
6.6 ps better than sign-off's at the fast corner (run record "Hold buffers at
their causes"). The lane's margins are 8 and 7 ps, 3 ps above the top's first
figures, because flat timing read the lane's hold 3 ps worse inside the
hierarchy than alone (run record "Hold repair of missing ends only").
Hold is not repaired on global-route estimates, which read it far worse than
both the placement estimate and the extraction. Slew and load are mended once
more just before routing, with a fifth of each limit kept in hand, since the
routed nets run longer than placement estimates them.

The routed database is mended in three sessions. The first repairs the design
(slew, load and the trees of the static ports), setup with 20 ps kept in hand,
and hold, in functional mode. The second repairs hold alone in shift mode, so
that it lengthens no functional path that it cannot time. The third repairs
setup and hold alone in functional mode on the wires that the first two left,
because the first one times its new buffers' wires only as estimates. In the
lane the third also hands the setup slack beyond 20 ps back for power.

In shift the top's ports are timed against the register nearest the mean
arrival of ``test_clk``. Sign-off of the top alone takes it among the top's
own registers, without the SRAMs, and the top's shift repairs time the inputs
against that register too. In the whole hierarchy, where the lanes hold 41,000
of 48,500 registers, it is a lane's, on another branch of the tree and about
30 ps later at the fast corner, and flat timing then reads the outputs' hold
far worse. The top's shift repairs therefore hold the outputs against the
``clk_dac`` pin of the lane whose registers come nearest the hierarchy's mean,
plus the mean insertion behind that pin that the lane's view gives. At the
slow corner that lane register can also arrive before the top's own reference
(8.4 ps before it once the trunks were spaced), which shortens the inputs'
hold in flat timing, so the inputs are held against the same lane pin as well,
plus the earliest insertion of the lane's slow view taken as an early arrival
(scaled by 0.95/1.05 for the 5% derate).

Power
~~~~~

The workload power at the typical corner, which sign-off measures, was
212.99 mW for the top with its eight lanes in release 1.0 (run record "Power
breakdown"). Registers take 39% of it, nine tenths of that in the lanes'
40,064 scan flops at 1.0625 GHz, mostly the energy of their clock pins. The
SRAMs take 23%, the Liberty figure of the abstract models and the fixed
figure added for each of them (2 mW a register file, 3 mW a window SRAM), so
that part is an estimate and no layout changes it. Other logic takes 25%,
mainly the lanes' adders, the clock network 12%, more than half of it the
switching of the flops' clock pins, hold buffers 0.2% and leakage 0.7%.

What the layout can give back lies in the clock buffers' internal power
(about 10 mW over the design), in repeaters at the top (about 7 mW), in cell
sizes and thresholds on paths with slack (a few mW), and in hold buffers
(0.4 mW). If half of that can be recovered without giving timing margin away,
the design saves about 10 mW, so the target is 202.3 mW, 5% under release
1.0. Gating the clocks of the
lanes' registers that carry the delay word and coefficient down the pipeline
(316 flops a lane, about 4 mW in all) would need an RTL change and tests of
its own. Release 1.1 takes 212.52 mW and release 1.2 210.87 mW, so the
target is not met (run record "Power breakdown").

Functional ECOs
---------------

A functional change to a released top is made as an ECO on its routed
database, the way the release 1.3 time-out was made. The frozen design stays
as released: rtl/, tb/, tests/cases/, constraints/ and the flow, so that make
still rebuilds the released databases. Each ECO has a folder under eco/ with
its patches and the logic change, and its own sign-off configuration,
signoff/ttd_top_eco1.toml for the first, which includes the same locked
limits as the top.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - Patches
     - eco/eco1/ holds the change as unified diffs against the frozen tree:
       the RTL, the reference model, the testbench and its new case file.
       make copies rtl/, tb/, tests/cases/ and model/ to build/eco1/src/ and
       applies them there, without fuzz. A patch that does not apply stops
       the build.
   * - Patched synthesis
     - The patched RTL is synthesized with the top's own settings, and its
       operators are built as the released synthesis built them, from the
       record of choices that every synthesis of the top writes. Its netlist
       is the reference for the ECO's equivalence checks and names the added
       register. Without the record, synthesis built the aligner's arithmetic
       anew, and 39 of its registers stayed undecided in equiv against the
       ECO netlist, which keeps the released arithmetic.
   * - Delta
     - eco/eco1/delta.sv gives each changed register's new input as a
       function of its input in release 1.2 and of the registers around it,
       so that release 1.2's logic stays in place. It is synthesized alone.
       eco/eco1/delta_ports.txt ties each of its ports to the start layout by
       register name: a register's output pin, a changed register's input as
       it was, or the input that a new output drives.
   * - Logic patch
     - On release 1.2's routed top the delta's gates are added and joined to
       those nets, and each changed register's input moves to the delta. The
       registers are found by their RTL names, without the suffix that
       synthesis appends, and a name that matches nothing stops the patch.
       The added register is a scan flop of the type that the patched
       synthesis gives it, keeps its RTL name, sits on the clock net and
       scan enable of its neighbour ``u_obs_path.u_capture.invalid`` and is
       stitched into that register's chain right after it, which makes the
       chain one flop longer. Old gates that no longer drive anything are
       removed.
   * - Placement
     - The start layout's filler cells are taken out. New cells are placed at
       the centre of the cells that they join and legalized with every start
       cell locked, and the fillers are placed again around them.
   * - Routing
     - The nets whose pins changed lose their wires and are routed again
       incrementally, global then detailed. Extraction, views and pictures
       follow as for the base top.
   * - Sign-off
     - The lanes are not touched: their release 1.2 databases and views
       serve the ECO top. The [frozen] table compares the ECO layout with
       release 1.2's routed top and keeps its ports, pins, pin order,
       outline, placement and clock tree. Its one exception is the added
       register, a new sink of its neighbour's clock net. equiv compares the
       ECO netlist with the patched synthesis, and rtl with the patched RTL.
       The project's own scripts run on the ECO top and its lanes as on the
       base top, the scan shift with its chains traced from the ECO netlist.

The ECO's goals bound the change. They were set before the first ECO run from
the patch's estimate: the listed registers' cones in the patched synthesis
held 206 gates, against an old logic of about the same size to be removed,
and the goals allow 260 cells added, 260 removed, no start cell resized or
moved, and 400 nets rerouted. The first run copied those cones whole and
missed the nets' goal (668, run record "Functional ECO 1"), because the
figure counts every new and removed net as well as those routed again. The
delta, which leaves the old logic in place, needs 95 gates and the register.

Verification
------------

The testbench drives ``ttd_top`` at its ports alone. It compares every
lane's output sample by sample with the reference model's, and the
observation results with its own correlator and aligner, which must first
reproduce the model's cases. The checks below hold the counts of this
specification and of the interface specification exactly, in the runs named.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - Runs
   * - All lanes of one update take it on the same word (interface
       specification, "Where requests meet")
     - Around each update, every lane's output must fit exactly one word
       boundary, and all lanes of the update the same one.
     - every run with an update; ``updates`` ends with one update of all
       eight lanes
   * - The feedback window holds the words that entered on ``obs_data``
       (section "Capture")
     - A capture of a known word pattern with alignment off, after which all
       256 words of the feedback window are read and compared with the words
       sent.
     - ``observe``
   * - Loop latency of 10 ``clk_half`` cycles, at most 14 (section
       "Aligner")
     - ``ALIGN_LOOP`` must read 10 after every run with alignment.
     - ``workload``, ``observe``
   * - Transmit latency (section "Transmit latency")
     - The measured figure must equal the sum of the stage table, 18.0
       ``clk_half`` cycles at ``N`` = 6, and stay within 24.
     - all
   * - Wait states of accesses that need ``clk_half`` (interface
       specification, "Handshake timing")
     - Every window access, status read and ``OBS_CMD`` write that ends with
       OKAY must take a count of the table for its gap. Where no phase lies
       within 20 ps of an edge or a bound of the rule, it must take exactly
       the count that the phases give. The testbench finds the ``clk_half``
       edges from ``beam_clk_qtr``.
     - all; ``observe`` must see each of 6 to 9 for window reads and
       high-half writes, and each of 5 to 8 for status reads and
       ``OBS_CMD`` writes

Time-out checks
~~~~~~~~~~~~~~~

The testbench of release 1.3 adds two runs for the feedback time-out. They
place each event on one ``clk_half`` cycle, counted in window cycles from W. The first capture of a run measures the cycles from
``obs_data`` to the window cycle that takes a word, and every later window
must open where that count gives, so the checks rest neither on the FIFO's
latency nor on the handshake's.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - Runs
   * - The feedback window opens in W = S + 1 + ``OBS_OFFSET`` (section
       "Capture")
     - Every capture of the two runs must open its window in the cycle that
       the first capture gives, with ``OBS_OFFSET`` 60, 77, 83, 93 and the
       loop offset.
     - ``timeout``, ``timeout_edges``
   * - A window that has not taken its 256th word by T = W + 4095 times out
       in T, and a 256th word in T wins (section "Feedback time-out")
     - The window takes 255 words from W on and its 256th in T - 1, in T or
       in T + 1. The first two runs must end with ``done`` alone and the
       correlation of the testbench's correlator. The third must end with
       ``done``, ``invalid`` and ``timeout``, zero results, and window word
       255 unchanged.
     - ``timeout_edges``
   * - A run whose feedback stops ends by itself, and the window keeps the
       words it took (section "Feedback time-out")
     - The feedback stops after 100 words of the window, once with
       ``obs_valid`` held low and once with ``clk_obs`` stopped. The run must
       end with ``OBS_STATUS`` 0x46 and zero correlation and alignment
       results. The window must hold the words sent before the stop and keep
       its other words. A word in T + 1 must not be taken, and an
       ``OBS_CMD`` during the wait must end with ERROR and leave T where it
       was.
     - ``timeout``
   * - Status in T + 1 and from T + 2 (section "Feedback time-out")
     - Status reads placed on single ``clk_half`` cycles must show ``busy``
       alone up to T, ``busy``, ``invalid`` and ``timeout`` in T + 1, and
       ``done``, ``invalid`` and ``timeout`` with ``busy`` low from T + 2.
       The testbench takes the cycle that a status read samples from the
       first reads of a run and holds every later read to it. It does not
       hold that cycle to the count that the interface specification gives
       under "Handshake timing".
     - ``timeout``, ``timeout_edges``
   * - Overflow against the time-out (section "Feedback time-out")
     - Overflows one cycle apart around T. Seen in T - 1, the run must end
       with ``invalid`` and ``overflow`` and its last word from T - 1. Seen
       in T, it must end with ``invalid``, ``overflow`` and ``timeout`` and
       its last word from T. Seen in T + 1, it must end as a time-out alone.
       An overflow early in the window must cut the run alone.
     - ``timeout``
   * - ``rst_obs_n`` against the time-out (section "Feedback time-out")
     - ``rst_obs_n`` one cycle apart around T. Seen in T - 2 or T - 1, the
       run must end with ``invalid`` and ``timeout`` low. Seen in T, it must
       end with ``invalid`` and ``timeout`` and its last word from T. The
       cycle in which the read side sees the reset is taken from the
       window's last word, as the window takes the word of the cut's own
       cycle.
     - ``timeout_edges``
   * - Start command after a time-out (interface specification, "Where
       requests meet")
     - After an overflow in T, a status read in T + 2 must return ``busy``
       low, and an ``OBS_CMD`` in the next ``hclk`` cycle must start a run
       with ``done``, ``invalid``, ``overflow`` and ``timeout`` clear. That
       run, a loop capture with alignment, must give the correlation,
       position, convergence and window words of the testbench's correlator
       and aligner.
     - ``timeout``
   * - ``rst_dac_n`` during the time-out count (section "Feedback time-out")
     - ``rst_dac_n`` 800 cycles before T must clear ``OBS_STATUS`` and the
       results, and ``OBS_STATUS`` must still read zero 200 cycles after the
       old T.
     - ``timeout``

Handshake wait states
~~~~~~~~~~~~~~~~~~~~~

The feedback window of the ``observe`` run is read with three patterns in
turn: a word after an idle gap of 12 ``hclk`` cycles, a word read as two
single transfers, and a word read as a burst of both halves. The run then
reads 64 reference window words, each followed after a gap of 0 to 3 ``hclk``
cycles by a status read, a window read or a low-half window write. Over the
run the counts are:

.. list-table::
   :header-rows: 1

   * - Wait states
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Window reads and high-half writes
     - 0
     - 48
     - 264
     - 258
     - 58
     - 0
   * - Status reads and ``OBS_CMD`` writes
     - 27
     - 724
     - 13
     - 5
     - 0
     - 0

Of these and the low-half writes, 1354 accesses had every phase clear of the
rule's bounds and took exactly the count that the phases give.

No access can take 10 with ``clk_half`` at its rated period. An access that
finds the handshake free raises its request two ``hclk`` edges after its
address phase. The acknowledge of a window access returns through the
two-stage synchronizer 4 or 5 ``hclk`` cycles later, which gives 6 or 7, and
that of a status read one cycle sooner, which gives 5 or 6. The previous
access's request falls at the edge that ends its last wait state, and its
acknowledge has fallen and passed the synchronizer two or three cycles later.
A back-to-back access therefore raises its request one or two cycles late. It
is one cycle late only when the first ``clk_half`` edge after that edge came
within 0.24 ns, and because four ``hclk`` cycles are 8.5 ``clk_half``
periods, the first ``clk_half`` edge after the request then comes more than
0.9 ns after it. A back-to-back window access therefore takes 8 or 9 and
never 7, and a status read 7 or 8. Each cycle of gap takes one off, down to
the counts of a free handshake at a gap of 2.

Lane mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six of the mutants that sign-off draws in ``ttd_lane`` survive every run,
because no port of the block can show them while ``ttd_top`` drives the lane.
Sign-off's proof does not decide them within its time. They are answered
here and not by a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - What the logic is for
   * - Reset value of ``u_gearbox.held_frac`` changed (0 to 4)
     - Until the first ``rd_update`` after a reset the held coefficient is
       zero too, so every sample leaves the gain as zero whatever its
       fraction, and the lane is disabled.
     - The section "Element lane" gives a fraction of 0 until the first
       ``rd_update``. The reset keeps the fraction known in four-state
       simulation.
   * - ``u_gearbox.held_frac`` taken in every cycle instead of with
       ``rd_update``
     - ``ttd_top`` changes ``cfg_frac_delay`` only with ``rd_update``
       (interface specification, "Lane ports"), and after a reset the held
       coefficient is zero. The four-state run of the testbench does show
       it: ``cfg_frac_delay`` is unknown until the first update, and the
       unknown fraction reaches ``dac_data`` through the interpolator's
       history.
     - The lane takes ``cfg_*`` only with a word marked ``rd_update``, so
       that it does not depend on how the level above holds them.
   * - ``u_gearbox.first`` stuck at 1 in the choice of the valid bit
     - In the second ``clk_dac`` cycle of a word, ``previous_valid`` has
       just been loaded from the same word and equals ``word_valid_q``. They
       could differ only if a word lasted other than two ``clk_dac`` cycles,
       which the fixed ratio of the clocks rules out.
     - Each sample keeps the valid bit of the word it came from (item 2 of
       "Element lane").
   * - Bit 1 of the gain's ``Q`` sum stuck at 0
     - ``rnd(., 14)`` adds 8192, whose low 13 bits are zero, and the shift
       drops them, so bits 0 to 12 of the sum never reach ``z``. Only their
       carries count, and those are formed inside the adder.
     - The sum is exact, as item 5 of "Element lane" requires.
   * - ``u_reset_dac.stage1`` never reset
     - The ``clk_dac`` side is released one ``clk_dac`` edge after the
       ``clk_half`` side instead of two. In that edge the ``clk_half``
       registers still hold their reset values, so every ``clk_dac``
       register takes a value equal to its reset value.
     - The section "Resets" releases the ``clk_dac`` side two edges after
       the ``clk_half`` side. The lane uses the same two-stage wrapper as
       every other reset, whose first stage must reset for a release to take
       two edges.
   * - Reset of ``u_farrow.coef_delay`` removed
     - A stale coefficient could only outlast a ``rst_dac_n`` shorter than
       the eight stages of the coefficient pipeline, and the sample that
       carries it is disabled. After any ``rst_dac_n`` the lane stays
       disabled until the register file applies the configuration. In the
       ``resets_dac`` run the first enabled sample reaches the interpolator
       44 ``clk_dac`` cycles after the release, when its 16-sample history
       holds only zeros.
     - The Horner registers have no reset, so every sample in flight at a
       reset must carry a zero coefficient for the lane filters to be cleared
       (section "Resets", ``rst_dac_n`` alone), however soon the first
       update follows.
