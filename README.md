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

**Status: release 1.1, signed off, with two of its recovery targets missed.** Release 1.1 is commit `13ef397`
(tag `release-1.1`). From a clean clone of it, `make signoff` rebuilt both
levels to GDS and gave SIGNOFF PASS at `ttd_lane` (26 checks) and at `ttd_top`
(28 checks), in both modes at every corner, and all 16 of the project's
scripts passed (19 steps in 140 minutes). `make release` on the same build
gave SIGNOFF PASS at both levels with sign-off's release bars, and `make
handoff handoff-faults` wrote the hand-off views and passed its checks, each
of which failed on its bad input. signoff/pending lists the two recovery
targets that release 1.1 misses: the lane's hold buffers (203 against the 178
aimed at) and the power (212.52 mW against 202.3 mW). Every figure below comes from that run (run record
runs/release-1.1.rst, which compares them line by line) unless a row names
another source. Release 1.0, tag `release-1.0`, stays buildable from its
commit.

## What 1.1 changes

Release 1.1 removes hold buffers at their causes and breaks the power down
(run records runs/hold-buffers-at-causes.rst and runs/power-breakdown.rst).
No RTL and no port changed, but the top's pins stand in new places, and the
hand-off's LEF governs (doc/integration.rst). The flow changed as follows:

- hold repair pads only the endpoints under its margin, with the kit's slower
  hold buffers;
- the routed database is mended in three sessions, so that no repair
  lengthens paths of a mode that its session cannot see;
- the top's shift repairs hold its ports against the reference registers
  that sign-off and the whole hierarchy use;
- the router no longer buffers nets over the lanes against coupling;
- the lane's clock window is counted with on-chip variation and widened from
  40 to 45 ps (design review, P4);
- the two clock trunks to the lanes keep their neighbours three spacings
  away, so that they stay matched as routed (run record
  runs/lane-clock-window.rst);
- the lane keeps the outline of RTL freeze and builds its trees with clusters
  of 32.

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Hold buffers, each lane / top / hierarchy | 357 / 4,141 / 6,997 | 203 / 1,779 / 3,403 |
| Logic cells routed, lane / top / hierarchy | 29,075 / 44,296 / 276,896 | 29,174 / 40,314 / 273,706 |
| Setup slack, slow corner: lane / top / flat (sign-off, flat timing) | +27.8 / +119.3 / +29.5 ps | +35.0 / +182.0 / +36.6 ps |
| Hold slack, fast corner: lane / top / flat functional / flat shift | +9.7 / +1.9 / +10.3 / +10.3 ps | +7.6 / +6.4 / +7.8 / +6.0 ps |
| Power in the workload, lane / top with lanes (typical, estimate) | 18.43 / 212.99 mW | 18.34 / 212.52 mW |
| Static IR drop, lane / top (estimate) | 0.21% / 2.55% | 0.20% / 2.53% |
| SLVT share of logic cells | 6.9% | 6.5% |

## Targets and results

Slow corner SS, 0.63 V, 100 C, fast corner FF; the SRAMs have typical views
only, derated by 10%, so the power and IR-drop figures are estimates.

| Target | Specification | Result | Run and commit |
| --- | --- | --- | --- |
| Clock | clk_dac 1.0625 GHz (0.941176 ns), clk_half and clk_obs 531.25 MHz, clk_qtr 265.625 MHz, hclk 250 MHz | setup met in both modes at both corners: lane +35.0 ps, top +182.0 ps, flat hierarchy +36.6 ps | release 1.1: sign-off and flat timing |
| Uncertainty | setup 3% of each period, hold 8 ps | held in both levels' constraints and sign-off's clocks; hold slack lane +7.6 ps, top +6.4 ps, flat +7.8 ps (functional) and +6.0 ps (shift, +17.8 ps at the outputs) | same |
| DAC outputs | 330 ps | setup +364.5 / +490.0 ps, hold +77.5 / +25.2 ps (slow / fast) | flat timing, release 1.1 |
| Beam input | 2.0 ns | setup +1313.4 / +1490.3 ps, hold +42.2 / +11.5 ps; against the `beam_clk_qtr` pin +1337.4 / +1505.3 and +124.1 / +59.3 ps | flat timing and beam inputs, release 1.1 |
| Feedback ADC | 850 ps | setup +706.9 / +876.2 ps | flat timing, release 1.1 |
| Pass-through | 940 ps each way | entry setup +497.3 / +734.1, hold +89.4 / +20.8 ps; exit setup +291.5 / +548.2, hold +185.6 / +114.9 ps | pass-through, release 1.1 |
| AHB-Lite | 2.0 ns in and out | setup at least +848.8 / +1401.4 ps; outputs' hold +157.4 / +73.5 ps | flat timing, release 1.1 |
| Insertion delay | 600 ps undivided, 710 ps divided | clk_dac 427 ps at the lanes' registers (470 at the divider's own); clk_half 464, clk_qtr 454; clk_obs 170, clk_thru 204, hclk 196; test_clk 516 in shift | clock tree, release 1.1 |
| Insertion split | (derived) top 330 ps, lane 240 ps | top 284 to 292 ps, lane 141 ps (clk_dac) and 150 ps (clk_half) | same |
| Lane clock window | (derived) clk_half within 45 ps of clk_dac at the lanes' pins, late against early | at most 43.6 ps at the slow corner and 29.4 ps at the fast one | same |
| Skew in each domain | 100 ps | at most 32.4 ps in functional mode; test_clk over every register in shift 57.5 ps slow, 43.2 ps fast | same |
| Skew at crossing registers | 100 ps between related clocks | lanes' half-to-dac 16.4 to 20.8 ps, top's qtr-to-half 11.8 ps slow | clock tree and ratio crossings (doc/ratio_crossings.rst), release 1.1 |
| SLVT share | at most 28% of cells | 6.5% of the hierarchy's 273,706 logic cells (lane 5.8%, top 10.7%) | SLVT share, release 1.1 |
| Static IR drop | 3% per rail, shared 0.4% lane and 2.6% top | lane 0.20%, top 2.53% (estimate), together 2.74% | sign-off ir, release 1.1 |
| Transmit latency | at most 24 clk_half cycles beyond the programmed delay | 18.0, checked against the stage count | sign-off bench, release 1.1 |
| Aligner loop | at most 14 clk_half cycles | 10, checked | same |
| Lane output rate | 2.125 GS/s, two samples per clk_dac cycle | 2.0 samples per cycle on every lane | sign-off bench, workload run, release 1.1 |
| Size | about 243,000 cells and 10 SRAMs as placed; lane about 28,000, top about 19,000 of its own | 10 SRAMs. 251,654 cells at synthesis (+3.6%; lane 27,718, top's own 29,910); 273,706 logic cells routed (+12.6%; lane 29,174, top 40,314), the rest being repair, clock and hold buffers | synthesis and SLVT share, release 1.1 |
| Farrow length | 6 taps planned, 4 to 8 accepted | 6 | RTL (`FARROW_TAPS`), frozen at `b7a0789` |
| Usable bandwidth | 0.7 to 0.85 of Nyquist | 0.716 of Nyquist at -20 dBc, the specification's criterion (0.225 at -40 dBc) | model/coefficients.py (specification, section "Filter design"), not run in the release |
| Lane outline | 1:2 at 58% starting utilization, M1 to M5 | 62.856 x 125.820 um, the outline of RTL freeze, 58.3% at the floorplan, 60.6% of the core in cells routed, signals on M1 to M5 | sign-off placement and size, release 1.1; floorplan check in CI |
| Top outline | about 3:1, signals M1 to M7, power M8 and M9, channels at most 10 um | 569.808 x 193.050 um (2.95:1), channels 6.26 to 6.70 um | same |
| Pass-through latency | exactly two clk_thru flops | two, checked by the bench on every word | sign-off bench, release 1.1 |
| Scan shift | 100 MHz, test_clk replacing every domain | 16 chains of 3,028 to 3,030 flops flushed at 100 MHz on the routed netlists; shift timing met at both corners | scan shift and sign-off, release 1.1 |
| Mutants | 26 of 30, and 14 of 20 in control | lane 90% and 85%, top 87% and 80% | sign-off mutants, release 1.1 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 96.4% and 95.4% | sign-off coverage, release 1.1 |
| Hold buffers (recovery) | at most half of release 1.0's: top 2,070, lane 178 | top 1,779, **lane 203, missed** | hold buffers, release 1.1 |
| Power (recovery) | 202.3 mW, 5% under release 1.0 (specification, section "Power") | 212.52 mW, **missed** (release 1.0: 212.99 mW) | sign-off power and power breakdown, release 1.1 |

## What is closed and what is open

signoff/pending lists two open items, each with its best figure and cause:

- `lane_hold_buffers`: 203 hold buffers in each lane against the 178 aimed
  at, after four attempts; the gearbox's crossing and the port registers'
  inputs in shift take about one each (runs/hold-buffers-at-causes.rst);
- `power_target`: 212.52 mW against 202.3 mW; the registers' clock pins and
  the SRAMs' estimated figures, 62% of the power, lie beyond the layout's
  reach, and three attempts gave back at most 1.2 mW with the hold target
  kept (runs/power-breakdown.rst).

Closed:

- the lane clock window, which the first build of release 1.1 missed at
  lanes 0 and 1 (46.7 ps against 45 ps) because the `clk_dac` trunk's wires
  carried more coupling than the `clk_half` trunk's; the spaced trunks bring
  it to at most 43.6 ps at the slow corner and 29.4 ps at the fast one
  (runs/lane-clock-window.rst);
- release 1.1 (runs/release-1.1.rst) with its hand-off views, whose manifest
  is runs/release-1.1-handoff.rst, and release 1.0 (runs/release-1.0.rst);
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
after the ECO unclosable (runs/pass-through-bundle.rst); the bits now reach
the east pins 280 ps apart at the slow corner, within their budget against
`thru_clk_out`, and their pins do not mirror the `thru_in` pins, so two blocks
do not abut on the bus without a routing channel (doc/integration.rst).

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
- sign-off's equivalence check is not a full proof at either level: 1,175 of
  15,413 compare points in the lane and 724 of 25,699 at the top rest on
  random simulation. The project's own proofs close that gap:
  `make lane-equivalence-final` and `make top-equivalence-final` proved the
  routed netlists equal to the RTL in release 1.1's `make signoff`, the top
  with the lanes as black boxes and `test_mode` and `scan_en` held low;
- the top's shift repairs and sign-off time the top's ports against different
  reference registers in shift, which the flow reproduces by script
  (flow/ttd_top/shift_ports.tcl); the router's extraction reads hold up to
  6.6 ps better than sign-off's at the fast corner, which the top's ECO margin
  covers (specification, section "Clock trees");
- the lane window's margin at the slow corner (1.4 ps) rests on
  the two trunks' routes, which the spacing rule keeps apart from their
  neighbours but does not make equal: the `clk_half` trunk's root net took a
  longer path and carries 4 fF more wire than `clk_dac`'s;
- the top's shift repairs hold the inputs against a lane's register through
  the lane view's earliest slow insertion scaled by 0.95/1.05, an estimate of
  its early arrival, not the arrival itself;
- flat timing's table of output ports shows, for a bus whose bits lie in
  several clock groups, the path of the last group it reads (`dac_valid` at
  +364.6 ps where the DAC groups' worst is +364.5 ps); the group table holds
  the worst;
- the hand-off's lane view keeps the clock window in its crossing
  uncertainty, and flat timing reads 39.5 to 42.9 ps of hold slack at the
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
| `make flat-timing`, `clock-tree-report`, `ratio-crossings`, `beam-inputs`, `pass-through`, `slvt-share` | flat timing of the hierarchy, insertion and skew, the ratio-crossing report, the beam inputs against their port's clock, the pass-through at its pins, the SLVT share |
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
