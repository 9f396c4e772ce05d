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

**Status: not signed off.** Both levels are routed to GDS at full size.
`make signoff`, run from a clean clone of commit `590d723`, rebuilt both
levels to GDS and gave SIGNOFF PASS at both levels, in both modes at every
corner, with the same figures as runs/signoff.csv; but the project's own
clock-tree and flat-timing scripts find four misses, listed below and in
signoff/pending, so the run ends with two failed steps. The figures below
come from those runs on the layout of commit `45cbffb`, which `590d723`
builds unchanged (run record runs/first-routed-pass.rst, verdict lines in
runs/first-routed-pass-signoff.txt). The beam-input check came after that run
and was run on the same layout.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Clock | clk_dac 1.0625 GHz (0.941176 ns) | setup met at every corner and mode: lane +22.5 ps, top +40.5 ps; flat hierarchy +24.6 ps, no failing endpoint in functional mode | sign-off slack; flat timing |
| Hold | 8 ps uncertainty | lane +7.5 ps, top +10.3 ps; flat +10.4 ps in functional mode | same |
| Size | about 243,000 cells and 10 SRAMs | 249,914 cells at synthesis (+2.8%); lane 27,504, top's own 29,882 (first estimated at 19,000) | synthesis |
| Lane output rate | 2.125 GS/s, two samples per clk_dac cycle | 2.0 samples per cycle on every lane | bench, workload run |
| Transmit latency | at most 24 clk_half cycles beyond the programmed delay | 18.5 | bench |
| Aligner loop | at most 14 clk_half cycles | 10 | bench |
| Insertion delay | 600 ps undivided, 710 ps divided | clk_dac 530 ps at the lanes' registers; clk_half 493, clk_qtr 362; clk_obs 177, clk_thru 331, hclk 212 | clock tree script, flat, slow corner |
| Insertion split (plan) | top 300 ps, lane 280 ps | lane 142 ps; top 379 to 388 ps (open) | same |
| Skew in each domain | 100 ps | at most 37 ps in functional mode; test_clk over all domains in shift 365 ps (open) | same |
| Skew at crossing registers | 100 ps | lanes' half-to-dac 54 to 58 ps; top's qtr-to-half 127 ps (open) | ratio-crossing report |
| SLVT share | at most 28% of cells | 6.1% of the hierarchy's logic cells (lane 6.3%, top 5.3%) | SLVT script |
| Static IR drop | 3% per rail: 0.4% lane, 2.6% top | lane 0.21%, top 2.56% | sign-off ir |
| Lane utilization | 58% at the start | 58% at the floorplan, 61.2% routed | sign-off placement |
| Top aspect and channels | about 3:1, channels at most 10 um | 569.8 x 193.1 um (2.95:1), channels 6.48 um | floorplan check |
| Mutants | 85% of 30, 70% of 20 in control | lane 90% and 85%; top 87% and 75% | sign-off mutants |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 96.4% and 95.4% | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface specification and review table (doc/);
the bit-exact reference model (model/); the RTL of every unit, frozen (below);
the self-checking testbench; constraints of both levels in both modes;
both levels synthesized, placed, with clock trees, routed with no router
violation, and written to GDS, with the lane's LEF and timing views; sign-off
in full at both levels, in both modes at every corner, with SIGNOFF PASS
(figures recorded in runs/signoff.csv); the scan chains flushed on the routed
netlists; no control output unknown after reset; the divider's reset phase on
the routed top; flat timing of the hierarchy with no failing endpoint in
functional mode; the ratio-crossing report; the beam inputs timed against the
`beam_clk_qtr` port (hold +55.0 ps at the fast corner).

Open, each with its figure in signoff/pending:

- the top's share of the `clk_dac` insertion: 379 to 388 ps at the slow
  corner against the plan's 300 ps, of which the port's net, the test
  multiplexer, the divider's gate and the tree builder's buffers before the
  trunk take about 225 ps; the whole insertion, 530 ps, meets 600;
- the skew between `clk_qtr` and `clk_half` at the top's input gearbox,
  127 ps against 100;
- the skew of `test_clk` over all domains in shift, 365 ps against 100;
  shift-mode hold is met by 4,992 hold buffers at the top;
- nothing holds the pass-through's stages at the west edge, so the placer
  spread them over the die, `clk_thru`'s tree reaches them 280 to 330 ps after
  its pin and the 256 inputs carry 859 hold buffers (review table, R14); a
  region at the west edge, tried to the clock tree stage, is the fix for the
  next pass (runs/pass-through-west-region.rst);
- the Farrow's usable bandwidth reaches 0.716 of Nyquist at -20 dBc but only
  0.225 at -40 dBc (the specification, section "Filter design");
- the reference model's self-check `python3 model/test_model.py` fails its
  aligner case for the odd Farrow lengths 5 and 7 (misses of 84/1024 and
  66/1024 sample, against 16/1024); the committed length, 6, passes;
- the transmit latency's stage count and the testbench's figure differ by
  half a `clk_half` cycle (the specification, section "Transmit latency");
- `make signoff` fails at its flat-timing and clock-tree steps on the misses
  above; every other step passes.

Known weaknesses of the checks:

- the testbench checks the window access wait states on two accesses only,
  both in the `clock_stop` run, and their phase against `hclk` decides
  whether the 6 or the 7 case is seen;
- the bench checks that the lanes of one update apply no earlier than each
  other, not on the same word, and does not compare the captured feedback
  window word for word with `obs_data`;
- `ALIGN_LOOP` is printed as a figure but not checked against the
  specification's 10 cycles;
- the lane's surviving mutants (held configuration reset values, the first
  cycle of the odd shift, the gain's low sum bit, a reset synchronizer's
  first stage, the Farrow's coefficient delay reset) change no output that
  the specification defines, as argued in the survivors' notes of the
  mutant runs; no proof of that was completed;
- the divider phase and the known-outputs runs on netlists run without
  delays, so they check the logical phase, not the edges' timing;
- the register comparison of the routed lane with the RTL rests, for the 87
  registers under `[[retimed]]`, on the equivalence proof; which synthesis
  step changes them was not traced.

## RTL freeze

The RTL is frozen at commit `b7a0789` (the last change to rtl/). Coverage is
100% of lines and branches in the lane and 96.4% and 95.4% at the top, and the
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
| `make signoff` | builds both levels to GDS, runs sign-off at each (recording figures) and the project's own scripts below; fails if any step fails |
| `make scan-shift-lane`, `scan-shift-top` | flushes every scan chain of the routed netlists at 100 MHz, and checks that a broken chain fails |
| `make reset-known`, `divider-phase-netlist` | no control output unknown after reset; the divider's phase on the routed top |
| `make flat-timing`, `clock-tree-report`, `ratio-crossings`, `beam-inputs`, `slvt-share` | flat timing of the hierarchy, insertion and skew, the ratio-crossing report, the beam inputs against their port's clock, the SLVT share |
| `make timing-faults` | shows the clock-tree, beam-input and SLVT checks failing on bad inputs |
| `make pictures` | the layout pictures in doc/images |
| `python3 tests/cases/gen_vectors.py` | regenerates the testbench vectors from the reference model |

The project needs the machine's `signoff` command, which is its sign-off, the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module for the GDS merge, and OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface specification, design review, pictures |
| rtl/ | RTL: lane/, top/, obs/ (observation path), regfile/, lib/ (wrappers), models/ (SRAM models) |
| model/ | bit-exact reference model and filter coefficient generator |
| tb/, tests/cases/ | testbench, scan shift, reset and divider benches, and the vectors with their generator |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| tools/ | the tool layer: synthesis script, make includes, versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | GDS merge, floorplan check, scan chain tracing, timing scripts (timing/) |
| runs/ | run table, sign-off figures and run records |
