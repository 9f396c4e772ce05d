# Gunsaro-TTD

Gunsaro-TTD is an eight-element transmit true-time-delay beamformer with
feedback alignment, implemented in ASAP7 at 1.0625 GHz. A beam stream of
1.0625 GS/s is written once into eight delay buffers and leaves as eight
element streams of 2.125 GS/s, each with its own integer delay (0 to 127
samples), fractional delay (1/1024 sample), complex gain and phase trim, and a
2x half-band interpolation. An observation path captures a reference and a
feedback window, finds the coarse loop lag with a 32-lag sign-data correlator
and refines it with an LMS aligner. A 256-bit bus of the neighbouring
beamformer passes through. The block is a hierarchy of one lane partition,
`ttd_lane`, placed eight times, and a top, `ttd_top`, that holds the shared
logic and all ten SRAMs.

![Routed top level: eight lanes under the strip of DAC port buffers along the north edge, the delay-buffer SRAM spine below them, the observation path and register file in the south half](doc/images/ttd_top_routed.png)

**Status: release 1.0, signed off.** Release 1.0 is commit `f7e7e85`. From a
clean clone of it, `make signoff` rebuilt both levels to GDS and passed all 16
of its steps in 64.5 minutes: SIGNOFF PASS at `ttd_lane` (27 checks) and at
`ttd_top` (29 checks), in both modes at every corner, and every project
script. `make release` then passed sign-off's release bars at both levels
(28 and 30 checks), and `make handoff` wrote and checked the hand-off views.
signoff/pending is empty. Every figure below comes from that run (run record
runs/release-1.0.rst, which compares them line by line), unless a row names
another source. The commits after `f7e7e85` change documents and records,
add a check of the top's typical-corner model to `make handoff` and proofs
of both routed netlists to `make signoff`; none changes the layout or its
constraints. `make signoff` from a clean clone of `bb70203`, with those
checks, passed all 19 steps on the same layout.

## Targets and results

Slow corner SS, 0.63 V, 100 C, fast corner FF; the SRAMs have typical views
only, derated by 10%, so the power and IR-drop figures are estimates.

| Target | Specification | Result | Run and commit |
| --- | --- | --- | --- |
| Clock | clk_dac 1.0625 GHz (0.941176 ns), clk_half and clk_obs 531.25 MHz, clk_qtr 265.625 MHz, hclk 250 MHz | setup met in both modes at both corners: lane +27.8 ps, top +119.3 ps, flat hierarchy +29.5 ps | release 1.0: sign-off and flat timing |
| Uncertainty | setup 3% of each period, hold 8 ps | held in both levels' constraints and sign-off's clocks; hold slack lane +9.7 ps, top +1.9 ps, flat +10.3 ps in both modes (+13.6 ps at the outputs in shift) | same |
| DAC outputs | 330 ps | setup +355.0 / +483.3 ps, hold +77.6 / +25.8 ps (slow / fast) | flat timing, release 1.0 |
| Beam input | 2.0 ns | setup +1291.6 / +1480.9 ps, hold +49.6 / +11.6 ps; against the `beam_clk_qtr` pin +1314.2 / +1494.1 and +126.2 / +57.1 ps | flat timing and beam inputs, release 1.0 |
| Feedback ADC | 850 ps | setup +601.2 / +830.7 ps | flat timing, release 1.0 |
| Pass-through | 940 ps each way | entry setup +476.4 / +726.5, hold +104.0 / +24.9 ps; exit setup +164.9 / +508.6, hold +186.0 / +96.1 ps | pass-through, release 1.0 |
| AHB-Lite | 2.0 ns in and out | setup at least +807.6 / +1381.4 ps; outputs' hold +203.0 / +93.2 ps | flat timing, release 1.0 |
| Insertion delay | 600 ps undivided, 710 ps divided | clk_dac 455 ps at the lanes' registers; clk_half 451, clk_qtr 425; clk_obs 174, clk_thru 203, hclk 205; test_clk 546 in shift | clock tree, release 1.0 |
| Insertion split | (derived) top 330 ps, lane 240 ps | top 306 to 313 ps, lane 141 ps, for clk_dac and clk_half | same |
| Skew in each domain | 100 ps | at most 42 ps in functional mode; test_clk over every register in shift 56.2 ps slow, 58.3 ps fast | same |
| Skew at crossing registers | 100 ps between related clocks | lanes' half-to-dac 3 to 9 ps, top's qtr-to-half 20 ps slow, 14 ps fast | ratio crossings (doc/ratio_crossings.rst), release 1.0 |
| SLVT share | at most 28% of cells | 6.9% of the hierarchy's 276,896 logic cells (lane 6.2%, top 10.9%) | SLVT share, release 1.0 |
| Static IR drop | 3% per rail, shared 0.4% lane and 2.6% top | lane 0.21%, top 2.55% (estimate), together 2.76% | sign-off ir, release 1.0 |
| Transmit latency | at most 24 clk_half cycles beyond the programmed delay | 18.0, checked against the stage count | sign-off bench, release 1.0 |
| Aligner loop | at most 14 clk_half cycles | 10, checked | same |
| Lane output rate | 2.125 GS/s, two samples per clk_dac cycle | 2.0 samples per cycle on every lane | sign-off bench, workload run, release 1.0 |
| Size | about 243,000 cells and 10 SRAMs as placed; lane about 28,000, top about 19,000 of its own | 10 SRAMs. 249,914 cells at synthesis (+2.8%; lane 27,504, top's own 30,043); 276,896 logic cells routed (+13.9%; lane 29,075, top 44,296), the rest being repair, clock and hold buffers | synthesis and SLVT share, release 1.0 |
| Farrow length | 6 taps planned, 4 to 8 accepted | 6 | RTL (`FARROW_TAPS`), frozen at `b7a0789` |
| Usable bandwidth | 0.7 to 0.85 of Nyquist | 0.716 of Nyquist at -20 dBc, the specification's criterion (0.225 at -40 dBc) | model/coefficients.py (specification, section "Filter design"), not run in the release |
| Lane outline | 1:2 at 58% starting utilization, M1 to M5 | 62.856 x 125.820 um, 58% at the floorplan, 59.8% of the core in cells routed, signals on M1 to M5 | sign-off placement and size, release 1.0; floorplan check in CI |
| Top outline | about 3:1, signals M1 to M7, power M8 and M9, channels at most 10 um | 569.808 x 193.050 um (2.95:1), channels 6.26 to 6.70 um | same |
| Pass-through latency | exactly two clk_thru flops | two, checked by the bench on every word | sign-off bench, release 1.0 |
| Scan shift | 100 MHz, test_clk replacing every domain | 16 chains of 3,028 to 3,030 flops flushed at 100 MHz on the routed netlists; shift timing met at both corners | scan shift and sign-off, release 1.0 |
| Mutants | 26 of 30, and 14 of 20 in control | lane 90% and 85%, top 87% and 80% | sign-off mutants, release 1.0 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 96.4% and 95.4% | sign-off coverage, release 1.0 |

## What is closed and what is open

signoff/pending is empty: every check of sign-off and every script of
`make signoff` passes.

Closed: release 1.0 (runs/release-1.0.rst) with its hand-off views, whose
manifest is runs/release-1.0-handoff.rst; the specification, interface
specification and review table (doc/);
the bit-exact reference model (model/), whose self-check passes at every
accepted Farrow length; the RTL of every unit, frozen (below); the
self-checking testbench; constraints of both levels in both modes; both levels
routed to GDS with no router violation; the clock trees at both levels, in
both modes, with the split derived from them (run record
runs/clock-tree-closure.rst); the pass-through's stages at the west edge
(review table, R14); the hold buffers tabulated by cause
(runs/hold-buffers.rst); the divider's phase after reset asserted with the
layout's delays at both corners; the ratio-crossing report
(doc/ratio_crossings.rst) and the integration notes (doc/integration.rst).

Open:

- the plan's matched bundle of `thru_out` and `thru_clk_out` was built and
  dropped, since its tracks over the window SRAMs left the routing after the
  ECO unclosable (runs/pass-through-bundle.rst); the bits now reach the east
  pins 433 ps apart at the slow corner, within their budget against
  `thru_clk_out`, and their pins do not mirror the `thru_in` pins, so two
  blocks do not abut on the bus without a routing channel (doc/integration.rst);
- 2,444 hold buffers of the shift-mode repairs keep 36 ps or more of hold
  slack at the fast corner, more than the paths need, because the router's
  hold repair also pads ends that meet its margin narrowly; limiting it to the
  ends that miss cut the hold buffers by 40% at both levels, but flat shift
  hold then failed by 5.7 ps at two `scan_out` ports and the trial was not
  kept (runs/hold-repair-missing-ends.rst).

Known weaknesses of the checks:

- the Farrow's error stays under -40 dBc only up to 0.225 of Nyquist; the
  requirements give no criterion, and the specification's -20 dBc is met
  (section "Filter design");
- the lane's six surviving mutants change no output that the specification
  defines, as argued in the specification, section "Lane mutants that no port
  shows"; no proof of that was completed;
- the known-outputs run on the netlist runs without delays;
- the register comparison of the routed lane with the RTL rests, for the 87
  registers under `[[retimed]]`, on the equivalence proof; which synthesis
  step changes them was not traced;
- only the feedback window is compared in full; the reference window is
  checked at spot words;
- sign-off's equivalence check is not a full proof at either level: 1,177 of
  15,413 compare points in the lane and 722 of 25,699 at the top rest on
  random simulation. The project's own proofs close that gap:
  `make lane-equivalence-final` and `make top-equivalence-final` proved the
  routed netlists of release 1.0 (the same files, built again) equal to the
  RTL after the release, the top with the lanes as black boxes and
  `test_mode` and `scan_en` held low. `make signoff` runs both since (passed
  from a clean clone of `bb70203`), but release 1.0's run did not.

## RTL freeze

The RTL is frozen at commit `b7a0789`. The one change since is in
rtl/ttd_coef_pkg.sv, which the coefficient generator writes: its blocks for
`FARROW_TAPS` 5 and 7 were regenerated with the corrected odd-length design
(commit `54b51d5`, from the model's failing self-check); the committed length,
6, its coefficients and both levels' netlists are unchanged. Coverage is 100%
of lines and branches in the lane and 96.4% and 95.4% at the top, and the
mutant bars pass at both levels. From here an RTL change needs a reason from a
report, a review finding or a failing test.

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs what it uses
and calls it). It runs the function checks of sign-off at both levels
(lock, design, bench, mutants, coverage), the lane through global placement
with its equivalence proof, early sign-off at both levels and the floorplan
check.

| Target | Does |
| --- | --- |
| `make lane-final`, `make top-final` | each level to its routed DEF, netlist, SPEF and GDS, from the last stage whose inputs changed (stages synth, floorplan, gpl, place, cts, shift, route, eco, eco_shift, final) |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, from its routed database |
| `make lane-equivalence`, `lane-equivalence-final` | proves the lane's placed or routed netlist equal to the RTL |
| `make top-equivalence-final`, `top-equivalence-fault` | proves the top's routed netlist equal to the RTL, the lanes as black boxes, and shows the proof failing on a copy with one register input inverted |
| `make signoff` | builds both levels to GDS, runs sign-off at each (recording figures) and the project's own scripts below; fails if any step fails |
| `make release` | after `make signoff` on the same build, sign-off's release bars at each level |
| `make scan-shift-lane`, `scan-shift-top` | flushes every scan chain of the routed netlists at 100 MHz, and checks that a broken chain fails |
| `make reset-known`, `divider-phase-netlist` | no control output unknown after reset; the divider's phase on the routed top |
| `make divider-phase-timed` | the divider's phase on the routed top with the layout's delays at both corners, and a broken copy that must fail |
| `make flat-timing`, `clock-tree-report`, `ratio-crossings`, `beam-inputs`, `pass-through`, `slvt-share` | flat timing of the hierarchy, insertion and skew, the ratio-crossing report, the beam inputs against their port's clock, the pass-through at its pins, the SLVT share |
| `make timing-faults` | shows the clock-tree, beam-input, pass-through, SLVT and ratio-crossing checks failing on bad inputs |
| `make hold-buffers` | the hold buffers of both routed levels by mode, clocks and endpoint group |
| `make handoff`, `handoff-faults` | the hand-off views of both levels with their manifest, the checks of the top's model against flat timing and of the LEF pins against the GDS, and those checks failing on bad inputs |
| `make pictures` | the layout pictures in doc/images |
| `python3 tests/cases/gen_vectors.py` | regenerates the testbench vectors from the reference model |

A release is made from a clean clone with `make signoff`, then
`make release` and `make handoff handoff-faults` on the same build, which
leaves the hand-off views and their manifest in `build/handoff/`
(runs/release-1.0.rst).

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module for the GDS merge, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface specification, design review, integration notes, pictures |
| rtl/ | RTL: lane/, top/, obs/ (observation path), regfile/, lib/ (wrappers), models/ (SRAM models) |
| model/ | bit-exact reference model and filter coefficient generator |
| tb/, tests/cases/ | testbench, scan shift, reset and divider benches, and the vectors with their generator |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| tools/ | the tool layer: synthesis script, make includes, versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | GDS merge, floorplan check, scan chain tracing, timing scripts (timing/) |
| runs/ | run table, sign-off figures and run records |
