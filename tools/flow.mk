# gatesyn synthesizes, laypnr places, eqcheck proves equivalence
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit

# laypnr's hold repair also pads, by default, ends that meet the margin narrowly; this keeps it
# to the ends under the margin, which the flow's margins are set for
export PNR_HOLD_OPTIONS := -hold_missed_only

# settings of laypnr's own, which each layout session reads after the design
export PNR_SETTINGS_TCL := tools/pnr_settings.tcl

# flat timing of the hierarchy: laypnr reads both netlists and their SPEFs in about half a
# minute, where OpenSTA takes five, with slacks within a picosecond of OpenSTA's
FLAT_TIMING_RUN = laypnr -no_splash -threads $(TIMING_THREADS) -exit

SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?=

# eqcheck proves the lane's netlist after global placement, scan chains stitched, equal to the RTL.
# It refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below; the scan outputs leave both designs and scan_en is held low.
EQ_BUDGET_S ?= 3600
comma := ,
space := $(subst x, ,x)
EQ_LIBS = $(SLOW_LIBS)

# $(call equivalence_rules,FOLDER,NETLIST): eqcheck on one of the lane's netlists
define equivalence_rules
$(LANE)/$(1)/inputs.sha: $(2) $(LANE)/synth/ttd_lane.v FORCE
	@$$(call stamp,$(2) $$(ttd_lane_RTL) tools/flow.mk,$$(EQ_BUDGET_S))
$(LANE)/$(1)/passed: $(LANE)/$(1)/inputs.sha
	rm -rf $$(@D)/in $$(@D)/passed $$(@D)/job.yaml
	mkdir -p $$(@D)/in
	gatesyn ref --top ttd_lane $$(foreach lib,$$(SYNTH_LIBS),--lib $$(lib)) --remove-port scan_out \
	  -o $$(@D)/in/ref.v --findings $$(@D)/in/ref.findings $$(ttd_lane_RTL) > $$(@D)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/\bscan_out,\s*(?=[^;]*\);)//; s/\boutput\s+\[3:0\]\s+scan_out;/wire [3:0] scan_out;/' \
	  $(2) > $$(@D)/in/net.v
	cp -r $(LANE)/synth/stages $$(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ttd_lane'"; \
	  echo "verilog_design2_top: 'ttd_lane'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(EQ_LIBS),'$$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_dac', 'clk_half']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [$$(subst $$(space),$$(comma) ,$$(foreach cell,$$(EQ_IGNORED_CELLS),'$$(cell)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $$(EQ_BUDGET_S)"; \
	  echo "threads: $$(THREADS)"; } > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence not proved: eqcheck exit $$$$status"; exit 1; fi
	touch $$@
endef

# the netlist after global placement (in CI) and the routed one (at sign-off); the routed one
# carries taps, fillers and decaps, which have no function
EQ_IGNORED_CELLS = $(TAP_CELL) FILLER* DECAP*
$(eval $(call equivalence_rules,equivalence,$(LANE)/gpl/ttd_lane.v))
$(eval $(call equivalence_rules,equivalence_final,$(LANE)/final/ttd_lane.v))

.PHONY: lane-equivalence-final
lane-equivalence-final: $(LANE)/equivalence_final/passed

# the programs that the flow and the tests call
.PHONY: tools-check
tools-check:
	@missing=""; for program in gatesyn laypnr eqcheck poppy verilator openroad signoff; do \
	  command -v $$program > /dev/null || missing="$$missing $$program"; done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi

# simulations in four states, with the kit's cell models for the wrapped cells
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_RUNS := workload delays steps updates resets_dac resets_obs resets_other clock_stop observe
DIVIDER_FILES := rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/reset_sync.sv rtl/top/clock_divider.sv rtl/top/clocks.sv

.PHONY: bench-four-state divider-phase
bench-four-state: | build
	@mkdir -p build/sim
	@printf '%s\n' $(ttd_top_RTL) rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv $(CELL_MODELS) tb/ttd_tb.sv > build/sim/bench.f
	@for run in $(BENCH_RUNS); do \
	  poppy sim -f build/sim/bench.f --top ttd_tb -nospecify +test=$$run +period_ns=0.941176 --cache build/sim/cache > build/sim/$$run.log 2>&1; \
	  last=$$(tail -n 1 build/sim/$$run.log); echo "$$run: $$last"; \
	  test "$$last" = "BENCH PASS" || exit 1; \
	done

divider-phase: | build
	@mkdir -p build/sim
	@printf '%s\n' $(DIVIDER_FILES) $(CELL_MODELS) tb/divider_phase_tb.sv > build/sim/divider.f
	@poppy sim -f build/sim/divider.f --top divider_phase_tb -nospecify --cache build/sim/cache > build/sim/divider.log 2>&1; \
	  last=$$(tail -n 1 build/sim/divider.log); echo "divider phase: $$last"; test "$$last" = "BENCH PASS"
