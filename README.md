# Gunsaro-TTD

Gunsaro-TTD is an eight-element transmit true-time-delay beamformer with
feedback alignment, in ASAP7 at 1.0625 GHz. A beam stream of 1.0625 GS/s is
written once into eight delay buffers and leaves as eight element streams of
2.125 GS/s, each with its own integer delay (0 to 127 samples), fractional
delay (1/1024 sample), complex gain and phase trim, and 2x half-band
interpolation. An observation path captures a reference and a feedback
window, finds the loop lag with a 32-lag sign-data correlator and refines it
with an LMS aligner. A 256-bit bus of the neighbouring beamformer passes
through. One lane partition, `ttd_lane`, is placed eight times in a top,
`ttd_top`, that holds the shared logic and all ten SRAMs.

![Placed top: the lanes along the north edge, the delay-buffer SRAMs under them, the window SRAMs at the south centre](doc/images/ttd_top_placed.png)

**Status: release 1.3, signed off, with two of its recovery targets missed.**
Release 1.3 is commit `10424ee` (tag `release-1.3`). It adds a feedback
time-out (`OBS_STATUS[6]`) as a functional ECO on release 1.2's routed top
(specification, "Feedback time-out" and "Functional ECOs"; runs/functional-eco-1.rst),
and its clock-tree check counts every SRAM clock pin (runs/sram-clock-pins.rst).
The frozen RTL, bench and flow stay as released, and eco/eco1/ holds the
patches and the delta that make applies. From a clean clone, `make signoff`
gave SIGNOFF PASS at `ttd_lane` (26 checks), at release 1.2's top `ttd_top`
(28) and at the ECO top `ttd_top_eco1` (30), and passed all 29 of the
project's scripts. `make release` at `ttd_lane` and `ttd_top_eco1` and the
hand-off with its seven checks passed on the same build. The table below gives
that run's figures, the top's from the ECO top, and runs/release-1.3.rst
traces them. Releases 1.0 to 1.2 stay buildable from their tags.

## Targets and results

Pairs are slow / fast corner. The SRAMs have typical views only, so power and
IR drop are estimates. Runs are make targets or sign-off checks.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Clocks | clk_dac 1.0625 GHz, others as specified | setup lane +25.8, top +114.9, flat +27.7 ps | sign-off, `flat-timing` |
| Uncertainty | setup 3%, hold 8 ps | hold lane +8.1, top +7.7, flat +10.4 ps (shift +8.0) | same |
| DAC outputs | 330 ps | setup +351.0 / +480.0, hold +76.1 / +24.1 ps | `flat-timing` |
| Beam input | 2.0 ns | setup +1354.9 / +1507.6, hold +50.9 / +13.0 ps | `flat-timing` |
| Feedback ADC | 850 ps | setup +708.6 / +871.7 ps | `flat-timing` |
| Pass-through | 940 ps each way | setup in +492.9, out +285.3 ps (slow), hold in +24.2, out +130.6 ps (fast) | `pass-through` |
| AHB-Lite | 2.0 ns | setup +893.8 / +1401.0, output hold +182.2 / +79.5 ps | `flat-timing` |
| Insertion delay | 600 ps, divided 710 ps | clk_dac 425, clk_half 455, clk_qtr 439, test_clk 463 ps at every register and SRAM clock pin; SRAM pins 346 to 442 ps | `clock-tree-report` |
| Insertion split | top 330, lane 240 ps | top 276 to 284, lane 141 and 157 ps | `clock-tree-report` |
| Lane clock window | 45 ps | 40.1 / 24.4 ps | same |
| Skew in a domain | 100 ps | clk_half 56.7 / 38.4 ps, test_clk 76.0 / 39.9 ps, the 18 SRAM clock pins included | same |
| Skew at crossings | 100 ps | half-to-dac 14.4 to 17.0, qtr-to-half 11.4 ps | same, `ratio-crossings` |
| SLVT share | 28% | 6.0% | `slvt-share` |
| Static IR drop | 3% per rail, lane 0.4%, top 2.6% | lane 0.24%, top 2.43% | sign-off ir |
| Transmit latency | 24 clk_half cycles | 18.0 | sign-off bench |
| Aligner loop | 14 clk_half cycles | 10 | same |
| Lane output rate | 2.125 GS/s | 2.0 samples per clk_dac cycle | same |
| Pass-through latency | two clk_thru flops | two | same |
| Size | about 243,000 cells, 10 SRAMs | 10 SRAMs, 251,734 cells synthesized, 272,579 routed | synthesis, `slvt-share` |
| Farrow length | 6 taps (4 to 8) | 6 | RTL at `b7a0789` |
| Usable bandwidth | 0.7 to 0.85 of Nyquist | 0.716 at -20 dBc | `model/coefficients.py`, not in the release |
| Lane outline | 1:2, 58%, M1 to M5 | 62.856 x 125.820 um, 58.3% at floorplan, 60.6% routed | sign-off, floorplan check |
| Top outline | about 3:1, channels at most 10 um | 568.296 x 192.780 um, channels 6.264 um | same |
| Scan shift | 100 MHz | 16 chains flushed, shift timing met | `scan-shift-top`, sign-off |
| Mutants | 26 of 30, control 14 of 20 | lane 90% and 85%, top 87% and 80% | sign-off mutants |
| Coverage | 90% lines and branches | lane 100%, top 96.8% and 95.8% | sign-off coverage |
| Hold buffers (recovery) | top 2,070, lane 178 | top 1,936, **lane 257, missed** | `hold-buffers` |
| Power (recovery) | 202.3 mW | **210.87 mW, missed** | sign-off power |

## What is closed and what is open

Open, as signoff/pending lists them:

| Item | Best figure | Cause |
| --- | --- | --- |
| `lane_hold_buffers` | 257 per lane against 178 (203 in 1.1) | The gearbox's 114 crossing endpoints take 138, and since the pin plan all 113 port inputs take one in shift (82 in 1.1). Four attempts (runs/hold-buffers-at-causes.rst, runs/pin-plan.rst). |
| `power_target` | 210.87 mW against 202.3 mW (212.52 in 1.1) | Clock pins and SRAM estimates, 62% of the power, lie beyond the layout's reach. Three attempts gave back at most 1.2 mW with the hold target kept (runs/power-breakdown.rst). |

The planned matched bundle of `thru_out` and `thru_clk_out` also stays open.
It was dropped because its tracks over the window SRAMs left the routing after
the ECO unclosable (runs/pass-through-bundle.rst). The bits reach the east
pins 253 ps apart at the slow corner, within their budget, and blocks in a
row need a channel between them for the eastern block's beam bus
(doc/integration.rst).

Closed:

- the documents in doc/ and the bit-exact reference model
- the RTL, frozen at `b7a0789`, its testbench and the constraints of both modes
- both levels routed to GDS with no router violation, and their clock trees
  (runs/clock-tree-closure.rst)
- the ratio-crossing report (doc/ratio_crossings.rst) and the divider's phase
  after reset, asserted with the layout's delays at both corners
- the feedback time-out, made as functional ECO 1 on release 1.2's routed top
  (runs/functional-eco-1.rst), and the SRAM clock pins in the clock-tree
  targets (runs/sram-clock-pins.rst)
- the pin plan, CI within 20 minutes, and releases 1.0 to 1.3 (runs/)

Since the freeze only the 5- and 7-tap coefficients in rtl/ttd_coef_pkg.sv
were regenerated (`54b51d5`), with the 6-tap design and both netlists
unchanged. An RTL change needs a reason from a report, a review finding or a
failing test.

Weaknesses of the checks that a reader must know (the full list is in
runs/release-1.2.rst and runs/release-1.3.rst, sections "Known weaknesses of
the checks"):

- Sign-off's equivalence check leaves 1,182 of 15,413 compare points in the
  lane and 719 of 25,699 at the top to random simulation. The project's own
  proofs of both routed netlists pass.
- The Farrow's error is under -40 dBc only up to 0.225 of Nyquist.
- The DAC group's spread at the pins grew from 75.2 to 86.4 ps (slow) in 1.2,
  because `dac_valid`'s register stands in the middle of each lane and moved
  further from its pin with the pin plan (runs/pin-plan.rst).
- The lane window's 4.9 ps of slow margin rests on the routes of two trunks.
- No mutant fell on the time-out's register, term or status bit. They rest on
  fault runs that move the time-out one cycle either way.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks, the lane through global placement with its equivalence
proof, early sign-off and the floorplan check, which also holds each level to
its pin table. It also applies the ECO's patches to a copy and runs the ECO
configuration's lock, design and bench checks. The last trial, on a clean
clone of `51285b1` with an empty home, passed all 13 steps in 695 s. Logs go
to `build/ci/`.

| Target | Does |
| --- | --- |
| `lane-final`, `top-final`, `lane-abstract` | a level to GDS, rebuilding changed stages, and the lane's LEF and Liberty |
| `signoff` | both levels and the ECO top, sign-off and the project's scripts, into `build/` |
| `lane-equivalence[-final]`, `top-equivalence-final`, `top-equivalence-fault` | netlists proved against the RTL |
| `scan-shift-lane`, `scan-shift-top`, `reset-known`, `divider-phase-netlist`, `divider-phase-timed` | scan, reset and divider simulations |
| `flat-timing`, `clock-tree-report`, `ratio-crossings`, `beam-inputs`, `pass-through`, `dac-group`, `slvt-share`, `timing-faults` | timing checks and their fault cases |
| `hold-buffers`, `power-breakdown[-fault]`, `pictures` | hold buffers and power by group, pictures |
| `eco1-src`, `eco1-final`, `eco1-pictures`, `eco1-equivalence-final`, `eco1-scan-shift` and the other `eco1-` checks | functional ECO 1: patched sources, the ECO top to GDS, its pictures, its proof against the patched RTL, and the project's checks on it |

`tclsh flow/pin_plan.tcl` writes the pin tables and
`python3 tests/cases/gen_vectors.py` the testbench vectors.

A release is built from a clean clone of its commit: `make signoff`, `make
publish` and a commit of its copies, `make release`, `make handoff
handoff-faults`, then `make publish-handoff RELEASE=N`. runs/release-1.2.rst,
section "Release procedure", gives the details, and runs/release-1.3.rst the
one change of order that release 1.3 made.

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module for the GDS merge, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface, design review, integration notes, pictures |
| rtl/, model/ | RTL with its wrappers, and the reference model |
| tb/, tests/cases/ | testbenches and vectors |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, settings and pin tables |
| eco/ | patches of functional ECOs, applied by make to a copy under `build/` |
| tools/ | the tool layer and its versions |
| signoff/ | sign-off configurations, limits, pending list |
| scripts/ | checks, GDS merge, timing scripts |
| runs/ | run table, sign-off figures, run records |
