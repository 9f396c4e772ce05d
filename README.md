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

![Placed top level with its macros outlined: the eight lanes in a row along the north edge, the eight delay-buffer SRAMs of the spine under them, and the reference and feedback window SRAMs at the south centre](doc/images/ttd_top_placed.png)

The routed pictures of both levels are in doc/images/.

**Status: release 1.2, signed off, with two of its recovery targets missed.** Release 1.2 is commit `80ed928`
(tag `release-1.2`). From a clean clone of it, `make signoff` rebuilt both
levels to GDS and gave SIGNOFF PASS at `ttd_lane` (26 checks) and at `ttd_top`
(28 checks), in both modes at every corner, and all 17 of the project's
scripts passed (20 steps in 127 minutes). `make release` on the same build
gave SIGNOFF PASS at both levels with sign-off's release bars, and `make
handoff handoff-faults` wrote the hand-off views and passed its seven checks,
among them the pin tables against the routed DEF and the LEF of each level,
each of which failed on its bad input. signoff/pending lists the two recovery
targets that release 1.2 misses: the lane's hold buffers (257 against the 178
aimed at) and the power (210.87 mW against 202.3 mW). Every figure below comes from that run (run record
runs/release-1.2.rst, which compares them line by line) unless a row names
another source. Releases 1.0 and 1.1, tags `release-1.0` and `release-1.1`,
stay buildable from their commits.

## What 1.2 changes

Release 1.2 fixes every signal pin of both levels to a pin plan (specification,
section "Pin plan"), held in the committed tables `flow/ttd_lane/pin_table.csv`
and `flow/ttd_top/pin_table.csv`, which `tclsh flow/pin_plan.tcl` writes. The
floorplan places each port from its table, CI's floorplan check holds each
placed level to it, and the hand-off holds the routed DEF and the LEF to it.
doc/integration.rst gives the tables as the contract, with what moved against
release 1.1 and why. No RTL, constraint or test changed, and `signoff lock`
passes. In detail:

- each lane's DAC pins stand in bit order (sample, I and Q, bit) with
  `dac_clk_out` in the middle and `dac_valid` beside it, and the top's DAC
  pins stand 4 nm from them at one lane pitch of 69.12 um;
- `thru_out[i]` and `thru_clk_out` stand at the position and layer (M6) of
  `thru_in[i]` and `clk_thru`, so that two blocks join the pass-through with
  straight wires; the beam input stands on M4 below the delay-buffer SRAMs;
- the top is 568.296 x 192.780 um, with channels of 6.264 um between the
  lanes, and its east VDD bump column stands on the last VDD strap (review
  table, N1 to N5, from the pin plan's review);
- `test_clk` reaches the pass-through's multiplexer through trunk buffers, so
  that the pass-through is no longer the deepest domain in shift (run record
  runs/pin-plan.rst);
- `make signoff` writes only into `build/`, and `make publish` copies its
  pictures, crossing report and record into doc/ and runs/, so that every
  report and manifest names the clean commit it was built from;
- CI runs its steps side by side, in 927 to 1001 s against 1584 s
  (runs/ci-parallel-steps.rst), and in 862 s in the last trial, on commit
  `58e5983` from a clean clone with the pin-table fault step added.

| Figure | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Setup slack, slow corner: lane / top / flat (sign-off, flat timing) | +35.0 / +182.0 / +36.6 ps | +25.8 / +114.9 / +27.7 ps |
| Hold slack, fast corner: lane / top / flat functional / flat shift | +7.6 / +6.4 / +7.8 / +6.0 ps | +8.1 / +7.6 / +10.4 / +8.0 ps |
| DAC outputs, slow / fast: setup, hold | +364.5 / +490.0, +77.5 / +25.2 ps | +351.0 / +480.0, +76.1 / +24.1 ps |
| DAC group at the pins, data and valid against `dac_clk_out`: spread, slow late / fast early | 75.2 / 28.4 ps | 86.4 / 35.9 ps |
| Pass-through entry, slow / fast: setup, hold | +497.3 / +734.1, +89.4 / +20.8 ps | +492.9 / +738.4, +114.8 / +24.2 ps |
| Pass-through exit, slow / fast: setup, hold | +291.5 / +548.2, +185.6 / +114.9 ps | +285.3 / +548.5, +218.7 / +130.6 ps |
| Beam inputs against `beam_clk_qtr`, slow / fast: setup, hold | +1337.4 / +1505.3, +124.1 / +59.3 ps | +1377.1 / +1521.2, +132.1 / +60.4 ps |
| Feedback ADC, slow / fast: setup | +706.9 / +876.2 ps | +708.6 / +871.7 ps |
| AHB-Lite, slow / fast: setup, outputs' hold | +848.8 / +1401.4, +157.4 / +73.5 ps | +893.8 / +1401.0, +182.2 / +79.5 ps |
| Hold buffers, each lane / top / hierarchy | 203 / 1,779 / 3,403 | 257 / 1,936 / 3,992 |
| Logic cells routed, lane / top / hierarchy | 29,174 / 40,314 / 273,706 | 29,031 / 40,235 / 272,483 |
| Routed wire, lane / top | 93,690 / 683,954 um | 92,282 / 662,890 um |
| Power in the workload, lane / top with lanes (typical, estimate) | 18.34 / 212.52 mW | 18.30 / 210.87 mW |
| Static IR drop, lane / top (estimate) | 0.20% / 2.53% | 0.24% / 2.43% |
| Lane clock window, slow / fast | 43.6 / 29.4 ps | 40.1 / 24.4 ps |
| Top outline | 569.808 x 193.050 um | 568.296 x 192.780 um |

## Targets and results

Slow corner SS, 0.63 V, 100 C, fast corner FF; the SRAMs have typical views
only, derated by 10%, so the power and IR-drop figures are estimates.

| Target | Specification | Result | Run and commit |
| --- | --- | --- | --- |
| Clock | clk_dac 1.0625 GHz (0.941176 ns), clk_half and clk_obs 531.25 MHz, clk_qtr 265.625 MHz, hclk 250 MHz | setup met in both modes at both corners: lane +25.8 ps, top +114.9 ps, flat hierarchy +27.7 ps | release 1.2: sign-off and flat timing |
| Uncertainty | setup 3% of each period, hold 8 ps | held in both levels' constraints and sign-off's clocks; hold slack lane +8.1 ps, top +7.6 ps, flat +10.4 ps (functional) and +8.0 ps (shift, +11.8 ps at the outputs) | same |
| DAC outputs | 330 ps | setup +351.0 / +480.0 ps, hold +76.1 / +24.1 ps (slow / fast); data and valid 122.5 to 208.9 ps after `dac_clk_out` at the pins (slow, late), 43.1 to 79.0 ps (fast, early) | flat timing and DAC group, release 1.2 |
| Beam input | 2.0 ns | setup +1354.9 / +1507.6 ps, hold +50.9 / +13.0 ps; against the `beam_clk_qtr` pin +1377.1 / +1521.2 and +132.1 / +60.4 ps | flat timing and beam inputs, release 1.2 |
| Feedback ADC | 850 ps | setup +708.6 / +871.7 ps | flat timing, release 1.2 |
| Pass-through | 940 ps each way | entry setup +492.9 / +738.4, hold +114.8 / +24.2 ps; exit setup +285.3 / +548.5, hold +218.7 / +130.6 ps | pass-through, release 1.2 |
| AHB-Lite | 2.0 ns in and out | setup at least +893.8 / +1401.0 ps; outputs' hold +182.2 / +79.5 ps | flat timing, release 1.2 |
| Insertion delay | 600 ps undivided, 710 ps divided | clk_dac 425 ps at the lanes' registers (459 at the divider's own); clk_half 455, clk_qtr 439; clk_obs 163, clk_thru 226, hclk 199; test_clk 463 in shift | clock tree, release 1.2 |
| Insertion split | (derived) top 330 ps, lane 240 ps | top 276 to 284 ps, lane 141 ps (clk_dac) and 157 ps (clk_half) | same |
| Lane clock window | (derived) clk_half within 45 ps of clk_dac at the lanes' pins, late against early | at most 40.1 ps at the slow corner and 24.4 ps at the fast one | same |
| Skew in each domain | 100 ps | at most 30.4 ps in functional mode; test_clk over every register in shift 53.9 ps slow, 36.3 ps fast | same |
| Skew at crossing registers | 100 ps between related clocks | lanes' half-to-dac 14.4 to 17.0 ps, top's qtr-to-half 11.4 ps slow | clock tree and ratio crossings (doc/ratio_crossings.rst), release 1.2 |
| SLVT share | at most 28% of cells | 6.0% of the hierarchy's 272,483 logic cells (lane 5.4%, top 9.7%) | SLVT share, release 1.2 |
| Static IR drop | 3% per rail, shared 0.4% lane and 2.6% top | lane 0.24%, top 2.43% (estimate), together 2.68% | sign-off ir, release 1.2 |
| Transmit latency | at most 24 clk_half cycles beyond the programmed delay | 18.0, checked against the stage count | sign-off bench, release 1.2 |
| Aligner loop | at most 14 clk_half cycles | 10, checked | same |
| Lane output rate | 2.125 GS/s, two samples per clk_dac cycle | 2.0 samples per cycle on every lane | sign-off bench, workload run, release 1.2 |
| Size | about 243,000 cells and 10 SRAMs as placed; lane about 28,000, top about 19,000 of its own | 10 SRAMs. 251,665 cells at synthesis (+3.6%; lane 27,718, top's own 29,921); 272,483 logic cells routed (+12.1%; lane 29,031, top 40,235), the rest being repair, clock and hold buffers | synthesis and SLVT share, release 1.2 |
| Farrow length | 6 taps planned, 4 to 8 accepted | 6 | RTL (`FARROW_TAPS`), frozen at `b7a0789` |
| Usable bandwidth | 0.7 to 0.85 of Nyquist | 0.716 of Nyquist at -20 dBc, the specification's criterion (0.225 at -40 dBc) | model/coefficients.py (specification, section "Filter design"), not run in the release |
| Lane outline | 1:2 at 58% starting utilization, M1 to M5 | 62.856 x 125.820 um, the outline of RTL freeze, 58.3% at the floorplan, 60.6% of the core in cells routed, signals on M1 to M5 | sign-off placement and size, release 1.2; floorplan check in CI |
| Top outline | about 3:1, signals M1 to M7, power M8 and M9, channels at most 10 um | 568.296 x 192.780 um (2.95:1), channels of 6.264 um at one lane pitch of 69.12 um | same |
| Pass-through latency | exactly two clk_thru flops | two, checked by the bench on every word | sign-off bench, release 1.2 |
| Scan shift | 100 MHz, test_clk replacing every domain | 16 chains of 3,028 to 3,030 flops flushed at 100 MHz on the routed netlists; shift timing met at both corners | scan shift and sign-off, release 1.2 |
| Mutants | 26 of 30, and 14 of 20 in control | lane 90% and 85%, top 87% and 80% | sign-off mutants, release 1.2 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 96.4% and 95.4% | sign-off coverage, release 1.2 |
| Hold buffers (recovery) | at most half of release 1.0's: top 2,070, lane 178 | top 1,936, **lane 257, missed** | hold buffers, release 1.2 |
| Power (recovery) | 202.3 mW, 5% under release 1.0 (specification, section "Power") | 210.87 mW, **missed** (release 1.1: 212.52 mW, release 1.0: 212.99 mW) | sign-off power, release 1.2 |

## What is closed and what is open

signoff/pending lists two open items, each with its best figure and cause:

- `lane_hold_buffers`: 257 hold buffers in each lane against the 178 aimed
  at (203 in release 1.1), after four attempts; the gearbox's crossing and
  the port registers' inputs in shift take about one each
  (runs/hold-buffers-at-causes.rst), and with the pin plan all 113 port
  inputs take one, where 82 did in release 1.1 (runs/pin-plan.rst);
- `power_target`: 210.87 mW against 202.3 mW (212.52 mW in release 1.1); in
  release 1.1's breakdown the registers' clock pins and the SRAMs' estimated
  figures, 62% of the power, lay beyond the layout's reach, and three
  attempts gave back at most 1.2 mW with the hold target kept
  (runs/power-breakdown.rst).

Closed:

- the pin plan (specification, section "Pin plan"): every pin of both levels
  at the position of its committed table in the placed and routed DEF and in
  the LEF, the DAC groups in bit order, `thru_out` opposite `thru_in`, the
  plan reviewed (review table, N1 to N5) and both levels signed off to it in
  release 1.2 (runs/release-1.2.rst, runs/pin-plan.rst);
- CI within about 20 minutes, its steps side by side
  (runs/ci-parallel-steps.rst), and reports that name the clean commit they
  were built from (`make publish`);
- the lane clock window, which the first build of release 1.1 missed at
  lanes 0 and 1 (46.7 ps against 45 ps) because the `clk_dac` trunk's wires
  carried more coupling than the `clk_half` trunk's; the spaced trunks bring
  it to at most 40.1 ps at the slow corner and 24.4 ps at the fast one in
  release 1.2 (runs/lane-clock-window.rst);
- releases 1.1 (runs/release-1.1.rst, manifest runs/release-1.1-handoff.rst)
  and 1.0 (runs/release-1.0.rst);
- the top's hold buffers at their causes, 43% of release 1.0's
  (runs/hold-buffers-at-causes.rst), and the power breakdown by group and
  clock domain (`make power-breakdown`, runs/power-breakdown.rst);
- the specification, interface specification and review table (doc/), the
  ratio-crossing report (doc/ratio_crossings.rst) and the integration notes
  (doc/integration.rst);
- the bit-exact reference model (model/), whose self-check passes at every
  accepted Farrow length, the RTL of every unit, frozen (below), and the
  self-checking testbench;
- constraints of both levels in both modes, and both levels routed to GDS
  with no router violation;
- the clock trees at both levels, in both modes, with the split derived from
  them (runs/clock-tree-closure.rst), and the divider's phase after reset
  asserted with the layout's delays at both corners;
- the pass-through's stages at the west edge (review table, R14).

Also open: the plan's matched bundle of `thru_out` and `thru_clk_out` was
built and dropped, since its tracks over the window SRAMs left the routing
after the ECO unclosable (runs/pass-through-bundle.rst); the bits reach the
east pins 253 ps apart at the slow corner, within their budget against
`thru_clk_out`. Their pins now stand opposite the `thru_in` pins, but blocks
in a row still need a routing channel between them for the eastern block's
beam bus (doc/integration.rst).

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
- sign-off's equivalence check is not a full proof at either level: 1,182 of
  15,413 compare points in the lane and 719 of 25,699 at the top rest on
  random simulation. The project's own proofs close that gap:
  `make lane-equivalence-final` and `make top-equivalence-final` proved the
  routed netlists equal to the RTL in release 1.2's `make signoff`, the top
  with the lanes as black boxes and `test_mode` and `scan_en` held low;
- the top's shift repairs and sign-off time the top's ports against different
  reference registers in shift, which the flow reproduces by script
  (flow/ttd_top/shift_ports.tcl); the router's extraction reads hold up to
  6.6 ps better than sign-off's at the fast corner, which the top's ECO margin
  covers (specification, section "Clock trees");
- the lane window's margin at the slow corner (4.9 ps in release 1.2, 1.4 ps
  in release 1.1) rests on the two trunks' routes, which the spacing rule
  keeps apart from their neighbours but does not make equal;
- the top's shift repairs hold the inputs against a lane's register through
  the lane view's earliest slow insertion scaled by 0.95/1.05, an estimate of
  its early arrival, not the arrival itself;
- flat timing's table of output ports shows, for a bus whose bits lie in
  several clock groups, the path of the last group it reads; the group table
  holds the worst;
- the DAC group's spread at the pins grew with the bit order, from 75.2 to
  86.4 ps at the slow corner (late arrivals) and from 28.4 to 35.9 ps at the
  fast one; the cause was not traced, and the output budget is met with
  +351.0 ps;
- the pass-through's clock reaches its stages 16 to 22 ps later than in
  release 1.1, which costs 157 more hold buffers on its inputs; its
  multiplexer, held at the pin before placement, ends up just east of the
  pass-through's region, and no shorter tree for `clk_thru` was tried
  (runs/pin-plan.rst);
- the top's test clock is balanced by the middle of each domain's arrivals at
  the slow corner, while shift hold is judged at the fast corner too, where
  the delay cells shrink more than the trees; the register file's update
  handshake takes 251 hold buffers in shift, against 131 in release 1.1;
- the hand-off's lane view keeps the clock window in its crossing
  uncertainty, and flat timing reads 41.8 to 43.4 ps of hold slack at the
  fast corner on the gearbox (doc/ratio_crossings.rst), so the lane pads that crossing more than the
  hierarchy needs.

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
check. The floorplan check holds each placed level to the floorplan and scan
targets and to its committed pin table (`flow/ttd_lane/pin_table.csv`,
`flow/ttd_top/pin_table.csv`, written by `tclsh flow/pin_plan.tcl`): every
port on the edge and layer of its row, with the middle of its edge at the
row's position to the 0.001 um manufacturing grid, and no other signal pin.
A copy of the placed lane with one pin moved by one track must fail it. The function checks run beside the layout, each on its own share of
the 15 cores (`CI_LANE_CORES`, `CI_TOP_CORES`, `CI_LAYOUT_CORES`), and the
verdicts are printed in a fixed order once every step has ended, each step's
log in `build/ci/`.

| Target | Does |
| --- | --- |
| `tclsh flow/pin_plan.tcl` | writes both levels' pin tables from the pin plan |
| `make lane-final`, `make top-final` | each level to its routed DEF, netlist, SPEF and GDS, from the last stage whose inputs changed (stages synth, floorplan, gpl, place, cts, shift, route, eco, eco_shift, eco_last, final) |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, from its routed database |
| `make lane-equivalence`, `lane-equivalence-final` | proves the lane's placed or routed netlist equal to the RTL |
| `make top-equivalence-final`, `top-equivalence-fault` | proves the top's routed netlist equal to the RTL, the lanes as black boxes, and shows the proof failing on a copy with one register input inverted |
| `make signoff` | builds both levels to GDS, runs sign-off at each (recording figures) and the project's own scripts below, writing only into `build/`; fails if any step fails |
| `make publish` | copies the pictures, the ratio-crossing report and sign-off's record of the last passing `make signoff` into doc/ and runs/ |
| `make release` | after `make signoff` on the same build and the commit of what `make publish` copied, sign-off's release bars at each level |
| `make scan-shift-lane`, `scan-shift-top` | flushes every scan chain of the routed netlists at 100 MHz, and checks that a broken chain fails |
| `make reset-known`, `divider-phase-netlist` | no control output unknown after reset; the divider's phase on the routed top |
| `make divider-phase-timed` | the divider's phase on the routed top with the layout's delays at both corners, and a broken copy that must fail |
| `make flat-timing`, `clock-tree-report`, `ratio-crossings`, `beam-inputs`, `pass-through`, `dac-group`, `slvt-share` | flat timing of the hierarchy, insertion and skew, the ratio-crossing report, the beam inputs against their port's clock, the pass-through at its pins, each lane's DAC group against `dac_clk_out` at the pins, the SLVT share |
| `make timing-faults` | shows the clock-tree, beam-input, pass-through, SLVT and ratio-crossing checks failing on bad inputs |
| `make hold-buffers` | the hold buffers of both routed levels by mode, clocks and endpoint group |
| `make handoff`, `handoff-faults` | the hand-off views of both levels with their manifest, the checks of the top's model against flat timing, of the LEF pins against the GDS and of the routed DEF's and the LEF's pins against the pin table, and those checks failing on bad inputs |
| `make publish-handoff RELEASE=N` | copies the hand-off manifest to runs/release-N-handoff.rst |
| `make power-breakdown`, `power-breakdown-fault` | the workload power of both levels by group and clock domain from sign-off's power runs, and the table failing on a cut or altered run |
| `make pictures` | the layout pictures in `build/pictures/`, the routed levels and the placed top with its macros outlined |
| `python3 tests/cases/gen_vectors.py` | regenerates the testbench vectors from the reference model |

A release is made from a clean clone of its commit, in five steps on one
build:

1. `make signoff` builds and checks both levels. It writes only into
   `build/`, so the ratio-crossing report names the commit as clean.
2. `make publish` copies the pictures from `build/pictures/` into
   doc/images/, the ratio-crossing report from `build/timing/final/` into
   doc/ratio_crossings.rst, and sign-off's record of figures from
   `build/signoff/signoff.csv` into runs/signoff.csv. These files are then
   committed.
3. `make release` applies sign-off's release bars at each level. Its record
   check compares the figures with the committed runs/signoff.csv.
4. `make handoff handoff-faults` writes the hand-off views and their manifest
   into `build/handoff/`. The manifest names the commit of step 2, which
   differs from the built one only in doc/ and runs/.
5. `make publish-handoff RELEASE=N` copies the manifest to
   runs/release-N-handoff.rst, which is committed with the release's run
   record.

Sign-off writes its record only to runs/signoff.csv. `make signoff` therefore
keeps each level's recorded figures in `build/signoff/signoff.csv` and puts
the committed file back before the project's own scripts run. `make publish`
refuses a `make signoff` that failed or did not finish, and a report made
from a checkout with uncommitted changes. Release 1.1 (runs/release-1.1.rst)
was made before these steps, so its ratio-crossing report and hand-off
manifest name commit `13ef397` with uncommitted changes. The manifest lists
them as the two routed pictures and runs/signoff.csv, which that
`make signoff` rewrote.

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
