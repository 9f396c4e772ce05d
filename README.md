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

![Placed top level: eight lanes along the north edge, the delay-buffer SRAM spine below them, the window SRAMs at the south centre](doc/images/ttd_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size and meet setup at the slow corner after placement. Clock trees, routing,
GDS and the full sign-off runs are not done yet. The layout figures come from
the run record runs/placement-committed-inputs.rst (commit `9626ded`), the
testbench and mutant figures from sign-off's function checks at commit
`6284d8f`.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Clock | clk_dac 1.0625 GHz (0.941176 ns) | lane clk_dac +44.2 ps, top clk_half +148.9 ps, every clock positive, placed, slow corner, ideal clocks | runs/placement-committed-inputs.rst |
| Hold | 8 ps uncertainty | lane -17.7 ps (scan links), top -8.0 ps, before hold repair | same |
| Size | about 243,000 cells and 10 SRAMs | 252,113 cells at synthesis (+3.7%), 262,625 placed; lane 27,787, top's own 29,817 (planned 19,000) | runs/first-synthesis-cell-counts.rst |
| Lane output rate | 2.125 GS/s, two samples per clk_dac cycle | 2.0 samples per cycle on every lane | bench, workload run |
| Transmit latency | at most 24 clk_half cycles beyond the programmed delay | 18.5 | bench |
| Aligner loop | at most 14 clk_half cycles | 10 | bench |
| SLVT share | at most 28% of cells | lane 10.9%, top 3.3% | runs/placement-committed-inputs.rst |
| Lane utilization | 58% at the start | 58.0% at the floorplan | same |
| Top aspect and channels | about 3:1, channels at most 10 um | 571.6 x 190.6 um (3.0:1), channels 6.48 um | same |
| Insertion delay and skew | 600 / 710 ps, 100 ps | not measured: no clock trees yet | |
| Static IR drop | 3% per rail (0.4% lane, 2.6% top) | not measured: no routed levels yet | |
| Mutants | 85% of 30, 70% of 20 in control | top 87% (26 of 30) and control passing; lane 83% (25 of 30), control passing | sign-off mutant check |
| Coverage | 90% of lines and branches | not run yet (from RTL freeze on) | |

## What is closed and what is open

Closed in this state: the specification, interface specification and review
table (doc/), the bit-exact reference model (model/), the full-size RTL of
every unit, the self-checking testbench with every run passing on the RTL,
the constraints of both levels in both modes, synthesis and placement of both
levels within the setup target, and early sign-off (constraints and taps) at
both levels.

Open, each listed with its figure in signoff/pending or below:

- the lane's mutant score, 83% against 85% (signoff/pending);
- clock trees, routing, GDS, lane views from the routed lane, and the full
  sign-off runs at both levels and in both modes;
- the top's own logic is 1.6 times its planned 19,000 cells
  (runs/top-unit-synthesis.rst);
- the Farrow's usable bandwidth reaches 0.716 of Nyquist at -20 dBc but only
  0.225 at -40 dBc (the specification, section "Filter design");
- the reference model's self-check `python3 model/test_model.py` fails its
  aligner case for the odd Farrow lengths 5 and 7 (misses of 84/1024 and
  66/1024 sample, against 16/1024); the committed length, 6, passes;
- the transmit latency's stage count and the testbench's figure differ by
  half a `clk_half` cycle (the specification, section "Transmit latency");
- scan shift simulation, four-state reset simulation, flat timing, the
  ratio-crossing report and the insertion and skew script.

Known weaknesses of the checks, found while writing them:

- the update handshake's wait that keeps the holding registers still on the
  edge where a resuming `clk_half` captures them is argued from the design,
  and no simulation shows it;
- the testbench checks that the lanes of one update apply no earlier than
  each other, not that they apply on the same word, and it does not compare
  the captured feedback window word for word with `obs_data`;
- `ALIGN_LOOP` is printed as a figure but its value is not checked against
  the specification's 10 cycles;
- surviving mutants judged invisible at the outputs (reset values that are
  always overwritten before use) and low sum bits that change an output only
  near a rounding boundary are not answered yet.

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs what it uses
and calls it). It runs the function checks of sign-off at both levels, the
lane through global placement with its equivalence proof, early sign-off at
both levels and the floorplan check.

| Target | Does |
| --- | --- |
| `make lane-synth`, `lane-floorplan`, `lane-gpl`, `lane-place`, `lane-abstract` | the lane's stages, each from the last one whose inputs changed |
| `make top-synth`, `top-floorplan`, `top-gpl`, `top-place` | the top's stages |
| `make lane-equivalence` | proves the lane's placed netlist equal to the RTL |
| `make pictures` | the layout pictures in doc/images |
| `python3 tests/cases/gen_vectors.py` | regenerates the testbench vectors from the reference model |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts' ASAP7
platform under `$FLOW_HOME`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface specification, design review, pictures |
| rtl/ | RTL: lane/, top/, obs/ (observation path), regfile/, lib/ (wrappers), models/ (SRAM models) |
| model/ | bit-exact reference model and filter coefficient generator |
| tb/, tests/cases/ | testbench and its vectors, with their generator |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | floorplan, pins, macros, power grid, scan and placement scripts and settings |
| tools/ | the tool layer: synthesis script, make include, versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | the floorplan and scan target check |
| runs/ | run table and run records |
