# flat timing of the hierarchy, clock tree figures, SLVT share and the ratio-crossing report
TIMING_STAGE ?= final
TIMING_DIR := build/timing
TIMING_OUT = $(TIMING_DIR)/$(TIMING_STAGE)
TIMING_THREADS ?= 4
PYTHON3 ?= /usr/bin/python3

TIMING_LANE_NETLIST ?= $(LANE)/$(TIMING_STAGE)/ttd_lane.v
TIMING_TOP_NETLIST ?= $(TOP)/$(TIMING_STAGE)/ttd_top.v
TIMING_LANE_DEF ?= $(LANE)/$(TIMING_STAGE)/ttd_lane.def
TIMING_TOP_DEF ?= $(TOP)/$(TIMING_STAGE)/ttd_top.def
TIMING_LANE_LEF ?= $(ttd_top_BLOCK_LEFS)
TIMING_SDC ?= $(ttd_top_SDC)

# Every session of a run reads one copy of the layouts, so that the flow can move on meanwhile.
# The first rule that needs the copy takes it; make timing-inputs takes a new one.
TIMING_INPUTS = $(TIMING_OUT)/inputs
timing_sources = $(TIMING_LANE_NETLIST) $(TIMING_LANE_DEF) $(TIMING_TOP_NETLIST) $(TIMING_TOP_DEF) $(TIMING_LANE_LEF)
timing_copies = ttd_lane.v ttd_lane.def ttd_top.v ttd_top.def ttd_lane.lef

# A routed layout is extracted from its DEF, a placed one estimated. Sign-off's files can stand
# in: the word CORNER in these paths is replaced by slow or fast.
TIMING_PARASITICS ?= $(if $(filter final,$(TIMING_STAGE)),extract,estimate)
TIMING_LANE_SPEF ?= $(TIMING_OUT)/parasitics/ttd_lane.spef
TIMING_TOP_SPEF ?= $(TIMING_OUT)/parasitics/ttd_top.spef
TIMING_CLOCKS ?= $(if $(filter final,$(TIMING_STAGE)),propagated,ideal)

# targets
INSERTION_UNDIVIDED_PS ?= 600
INSERTION_DIVIDED_PS ?= 710
TOP_SHARE_PS ?= 330
LANE_SHARE_PS ?= 240
SKEW_PS ?= 100
CROSSING_SKEW_PS ?= 100
HALF_WINDOW_PS ?= 45
SLVT_LIMIT_PCT ?= 28

timing_spefs = $(filter $(TIMING_OUT)/parasitics/%,$(TIMING_LANE_SPEF) $(TIMING_TOP_SPEF))

# a file that changes while it is copied fails the copy
define timing_copy
rm -rf $(TIMING_INPUTS); mkdir -p $(TIMING_INPUTS)
@set -- $(timing_copies); for source in $(timing_sources); do \
  test -f $$source || { echo "$$source not found"; exit 1; }; \
  before=$$(sha256sum < $$source); cp $$source $(TIMING_INPUTS)/$$1; after=$$(sha256sum < $(TIMING_INPUTS)/$$1); \
  test "$$before" = "$$after" || { echo "$$source changed while it was copied"; exit 1; }; \
  echo "$${after%% *}  $$1  $$source" >> $(TIMING_INPUTS)/inputs.tmp; shift; \
done
@mv $(TIMING_INPUTS)/inputs.tmp $(TIMING_INPUTS)/inputs.sha256
@cat $(TIMING_INPUTS)/inputs.sha256
endef

.PHONY: timing-inputs
timing-inputs: | build
	$(timing_copy)
$(TIMING_INPUTS)/inputs.sha256: | build
	$(timing_copy)

# $(call timing_parasitics,LEVEL,BLOCK_LEFS)
timing_parasitics = mkdir -p $(@D); LEVEL=$(1) DEF=$(TIMING_INPUTS)/$(1).def BLOCK_LEFS='$(2)' \
	SPEF=$@.tmp PARASITICS=$(TIMING_PARASITICS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules THREADS=$(TIMING_THREADS) \
	openroad -no_splash -exit scripts/timing/parasitics.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; rm -f $@.tmp; exit 1; }; \
	mv $@.tmp $@

$(TIMING_OUT)/parasitics/ttd_lane.spef: $(TIMING_INPUTS)/inputs.sha256 scripts/timing/parasitics.tcl
	$(call timing_parasitics,ttd_lane,)
$(TIMING_OUT)/parasitics/ttd_top.spef: $(TIMING_INPUTS)/inputs.sha256 scripts/timing/parasitics.tcl
	$(call timing_parasitics,ttd_top,$(TIMING_INPUTS)/ttd_lane.lef)

# $(call timing_session,SCRIPT,MODE,CORNER,OUT_DIR): one sta session on the flat design
timing_session = mkdir -p $(4); lane_spef='$(TIMING_LANE_SPEF)'; top_spef='$(TIMING_TOP_SPEF)'; \
	THREADS=$(TIMING_THREADS) SIGNOFF_MODE=$(2) CORNER=$(3) OUT_DIR=$(4) CLOCKS=$(TIMING_CLOCKS) \
	LANE_NETLIST=$(TIMING_INPUTS)/ttd_lane.v TOP_NETLIST=$(TIMING_INPUTS)/ttd_top.v SDC_FILE=$(TIMING_SDC) \
	LANE_SPEF="$${lane_spef//CORNER/$(3)}" TOP_SPEF="$${top_spef//CORNER/$(3)}" \
	INSERTION_UNDIVIDED_PS=$(INSERTION_UNDIVIDED_PS) INSERTION_DIVIDED_PS=$(INSERTION_DIVIDED_PS) \
	TOP_SHARE_PS=$(TOP_SHARE_PS) LANE_SHARE_PS=$(LANE_SHARE_PS) SKEW_PS=$(SKEW_PS) \
	CROSSING_SKEW_PS=$(CROSSING_SKEW_PS) HALF_WINDOW_PS=$(HALF_WINDOW_PS) \
	$(FLAT_TIMING_RUN) scripts/timing/$(1).tcl > $(4)/$(1)_$(2)_$(3).log 2>&1

.PHONY: timing-parasitics flat-timing clock-tree-report slvt-share ratio-crossings beam-inputs pass-through
.PHONY: clock-tree-fault clock-tree-sram-fault slvt-share-fault beam-inputs-fault pass-through-fault ratio-crossings-fault timing-faults
timing-parasitics: $(timing_spefs)

flat-timing: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@for mode in func shift; do for corner in slow fast; do \
	  $(call timing_session,flat_timing,$${mode},$${corner},$(TIMING_OUT)) \
	    || { tail -20 $(TIMING_OUT)/flat_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON3) scripts/timing/tabulate.py flat --dir $(TIMING_OUT) --out $(TIMING_OUT)/flat_summary.rst

# Insertion and skew are measured on propagated clocks, on a placed design too, where they
# show only the unbuffered nets. Every session runs, and the rule fails after the last if any
# item failed or a session could not run.
clock-tree-report clock-tree-fault clock-tree-sram-fault: TIMING_CLOCKS = propagated
clock-tree-report: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  rm -f $(TIMING_OUT)/clock_tree_$${mode}_$$corner.rpt; \
	  if $(call timing_session,clock_tree,$${mode},$${corner},$(TIMING_OUT)); then status=0; else status=$$?; fi; \
	  report=$(TIMING_OUT)/clock_tree_$${mode}_$$corner.rpt; \
	  if [ $$status -le 1 ] && grep -Eq '^[0-9]+ failed$$' $$report 2>/dev/null; then \
	    echo "$$mode $$corner: $$(tail -n 1 $$report), see $$report"; { grep '^FAIL' $$report || true; } | head -n 12; \
	  else \
	    echo "$$mode $$corner: could not run"; tail -20 $(TIMING_OUT)/clock_tree_$${mode}_$$corner.log; \
	    status=1; \
	  fi; \
	  test $$status -eq 0 || failed=1; \
	done; done; test $$failed -eq 0

slvt-share: $(TIMING_INPUTS)/inputs.sha256
	$(PYTHON3) scripts/timing/slvt_share.py --level ttd_lane $(TIMING_INPUTS)/ttd_lane.def 8 \
	  --level ttd_top $(TIMING_INPUTS)/ttd_top.def 1 --limit $(SLVT_LIMIT_PCT) | tee $(TIMING_OUT)/slvt_share.txt

ratio-crossings: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@for corner in slow fast; do \
	  $(call timing_session,ratio_crossings,func,$${corner},$(TIMING_OUT)) \
	    || { tail -20 $(TIMING_OUT)/ratio_crossings_func_$$corner.log; exit 1; }; \
	done
	$(PYTHON3) scripts/timing/tabulate.py crossings --dir $(TIMING_OUT) --out $(TIMING_OUT)/ratio_crossings.rst \
	  --stage $(TIMING_STAGE) --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"

# the beam inputs against the beam_clk_qtr port, where their source takes its clock; the timer
# can't replace a delay given with a reference pin, so they are read from a copy of the
# constraints without the beam inputs' own delays
$(TIMING_OUT)/beam_inputs.sdc: $(ttd_top_SDC)
	mkdir -p $(@D)
	grep -v -E '^ *set_input_delay .*\$$beam_inputs$$' $< > $@
	test $$(grep -c -E '^ *set_input_delay .*\$$beam_inputs$$' $<) -eq 2
beam-inputs: TIMING_SDC = $(TIMING_OUT)/beam_inputs.sdc
beam-inputs: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs) $(TIMING_OUT)/beam_inputs.sdc
	@failed=0; for corner in slow fast; do \
	  $(call timing_session,beam_inputs,func,$${corner},$(TIMING_OUT)) || failed=1; \
	  grep -E '^(PASS|FAIL)' $(TIMING_OUT)/beam_inputs_$$corner.rpt 2>/dev/null | sed "s/^/$$corner: /" \
	    || { echo "$$corner: could not run"; tail -20 $(TIMING_OUT)/beam_inputs_func_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0

# the pass-through's budgets at both corners, with its clock at the stages, the hold buffers on
# its inputs and the bundle's arrivals at the east pins
pass-through: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@failed=0; for corner in slow fast; do \
	  $(call timing_session,pass_through,func,$${corner},$(TIMING_OUT)) || failed=1; \
	  grep -E '^(PASS|FAIL|info)' $(TIMING_OUT)/pass_through_$$corner.rpt 2>/dev/null | sed "s/^/$$corner: /" \
	    || { echo "$$corner: could not run"; tail -20 $(TIMING_OUT)/pass_through_func_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0

# each lane's DAC group at the top's pins as the DAC sees it: data and valid against dac_clk_out
.PHONY: dac-group
dac-group: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@failed=0; for corner in slow fast; do \
	  $(call timing_session,dac_group,func,$${corner},$(TIMING_OUT)) || failed=1; \
	  grep -Eq '^8 lanes reported$$' $(TIMING_OUT)/dac_group_$$corner.rpt 2>/dev/null \
	    || { echo "$$corner: could not run"; tail -20 $(TIMING_OUT)/dac_group_func_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0
	@cat $(TIMING_OUT)/dac_group_slow.rpt $(TIMING_OUT)/dac_group_fast.rpt

# The checks must fail on bad inputs: every clock target tightened to 1 ps (the window to 0),
# one SRAM clock pin made 400 ps late, a layout in which half the logic cells are SLVT, the pass-through's output budget widened
# to the whole clk_thru period, and a crossing report that lacks one lane's hold path.
timing-faults: clock-tree-fault clock-tree-sram-fault slvt-share-fault beam-inputs-fault pass-through-fault ratio-crossings-fault

clock-tree-fault: INSERTION_UNDIVIDED_PS = 1
clock-tree-fault: INSERTION_DIVIDED_PS = 1
clock-tree-fault: TOP_SHARE_PS = 1
clock-tree-fault: LANE_SHARE_PS = 1
clock-tree-fault: SKEW_PS = 1
clock-tree-fault: CROSSING_SKEW_PS = 1
clock-tree-fault: HALF_WINDOW_PS = 0
clock-tree-fault: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs)
	@rm -rf $(TIMING_DIR)/faults/clock_tree_*
	@if $(call timing_session,clock_tree,func,slow,$(TIMING_DIR)/faults); then \
	  echo "the clock tree check passed with its targets tightened"; exit 1; fi; \
	report=$(TIMING_DIR)/faults/clock_tree_func_slow.rpt; \
	grep -Eq '^[1-9][0-9]* failed$$' $$report \
	  || { echo "the clock tree check did not run"; tail -20 $(TIMING_DIR)/faults/clock_tree_func_slow.log; exit 1; }; \
	for pattern in 'clk_dac_gated +insertion' 'clk_half +insertion' 'clk_dac_gated +skew' \
	    'u_lane0 +clk_dac +top share' 'u_lane0 +clk_dac +lane share' 'u_lane0 +clk_dac +late minus clk_half early' \
	    'u_lane0 +clk_half to clk_dac_gated' 'top +clk_qtr to clk_half'; do \
	  grep -Eq "^FAIL  $$pattern" $$report || { echo "no failing line '$$pattern' in $$report"; exit 1; }; \
	done; \
	echo "the clock tree check failed as expected, $$(tail -n 1 $$report), see $$report"

# lane 3's delay-buffer write clock 400 ps late, by a delay annotated on the last wire of its
# clock net, must fail clk_half's insertion in its name, and the skew
SRAM_FAULT_PIN := u_delay_buffer.g_lane?3?.u_read.u_sram.u_mem/wclk
$(TIMING_DIR)/faults/sram_clock_late.sdc: $(ttd_top_SDC)
	mkdir -p $(@D)
	{ cat $<; echo; echo 'set sram_clock_pin [get_pins $(SRAM_FAULT_PIN)]'; \
	  echo 'set sram_clock_driver [get_pins -of_objects [get_nets -of_objects $$sram_clock_pin] -filter "direction == output"]'; \
	  echo 'set_assigned_delay -net -from $$sram_clock_driver -to $$sram_clock_pin 400'; } > $@
clock-tree-sram-fault: TIMING_SDC = $(TIMING_DIR)/faults/sram_clock_late.sdc
clock-tree-sram-fault: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs) $(TIMING_DIR)/faults/sram_clock_late.sdc
	@rm -rf $(TIMING_DIR)/faults/sram_clock
	@if $(call timing_session,clock_tree,func,slow,$(TIMING_DIR)/faults/sram_clock); then \
	  echo "the clock tree check passed with $(SRAM_FAULT_PIN) 400 ps late"; exit 1; fi; \
	report=$(TIMING_DIR)/faults/sram_clock/clock_tree_func_slow.rpt; \
	grep -Eq '^[1-9][0-9]* failed$$' $$report \
	  || { echo "the clock tree check did not run"; tail -20 $(TIMING_DIR)/faults/sram_clock/clock_tree_func_slow.log; exit 1; }; \
	grep -Eq '^FAIL  clk_half +insertion latest .*\($(subst ?,.,$(SRAM_FAULT_PIN))\)' $$report \
	  || { echo "no failing clk_half insertion at $(SRAM_FAULT_PIN) in $$report"; exit 1; }; \
	grep -Eq '^FAIL  clk_half +skew' $$report || { echo "no failing clk_half skew in $$report"; exit 1; }; \
	grep -E '^FAIL' $$report; \
	echo "the clock tree check failed as expected, $$(tail -n 1 $$report), see $$report"

slvt-share-fault:
	@mkdir -p $(TIMING_DIR)/faults
	@if $(PYTHON3) scripts/timing/slvt_share.py --level ttd_lane tests/cases/slvt_swapped.def 1 --limit $(SLVT_LIMIT_PCT) \
	    > $(TIMING_DIR)/faults/slvt_share.txt; then status=0; else status=$$?; fi; \
	cat $(TIMING_DIR)/faults/slvt_share.txt; \
	test $$status -eq 1 && grep -q '^FAIL  ttd_lane, logic cells: SLVT 50.0%' $(TIMING_DIR)/faults/slvt_share.txt \
	  || { echo "the SLVT check did not fail on the swapped layout"; exit 1; }; \
	echo "the SLVT check failed as expected"

ratio-crossings-fault:
	@rm -rf $(TIMING_DIR)/faults/crossings; mkdir -p $(TIMING_DIR)/faults/crossings
	@for corner in slow fast; do \
	  cp $(TIMING_OUT)/ratio_crossings_$$corner.csv $(TIMING_OUT)/ratio_crossings_func_$$corner.log $(TIMING_DIR)/faults/crossings/ \
	    || { echo "no crossing report to damage: run make ratio-crossings"; exit 1; }; \
	done
	@grep -v '^u_lane3,clk_half,clk_dac_gated,fast,hold,' $(TIMING_OUT)/ratio_crossings_fast.csv > $(TIMING_DIR)/faults/crossings/ratio_crossings_fast.csv
	@test $$(diff $(TIMING_OUT)/ratio_crossings_fast.csv $(TIMING_DIR)/faults/crossings/ratio_crossings_fast.csv | grep -c '^<') -eq 1
	@if $(PYTHON3) scripts/timing/tabulate.py crossings --dir $(TIMING_DIR)/faults/crossings --commit fault \
	    --out $(TIMING_DIR)/faults/crossings/ratio_crossings.rst > $(TIMING_DIR)/faults/crossings/tabulate.log 2>&1; then \
	  echo "the crossing report passed without lane 3's hold path"; exit 1; fi
	@grep '^FAIL  u_lane3: no hold path from clk_half to clk_dac_gated at the fast corner' $(TIMING_DIR)/faults/crossings/tabulate.log \
	  || { echo "the crossing report failed for another cause"; tail -20 $(TIMING_DIR)/faults/crossings/tabulate.log; exit 1; }
	@echo "the crossing report failed as expected without lane 3's hold path"

# the beam check must fail when the source may change its data 100 ps before the port's edge
beam-inputs-fault: TIMING_SDC = $(TIMING_OUT)/beam_inputs.sdc
beam-inputs-fault: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs) $(TIMING_OUT)/beam_inputs.sdc
	@mkdir -p $(TIMING_DIR)/faults
	@if export BEAM_MIN_PS=-100; $(call timing_session,beam_inputs,func,fast,$(TIMING_DIR)/faults); then \
	  echo "the beam check passed a source that changes its data 100 ps early"; exit 1; fi
	@grep -q '^FAIL  hold' $(TIMING_DIR)/faults/beam_inputs_fast.rpt \
	  || { echo "the beam check failed without a hold miss"; tail -20 $(TIMING_DIR)/faults/beam_inputs_func_fast.log; exit 1; }
	@grep '^FAIL  hold' $(TIMING_DIR)/faults/beam_inputs_fast.rpt

# Hold buffers of both levels by the mode, clocks and endpoint group of their worst hold path,
# from the routed layouts in build/ or from HOLD_INPUTS, a folder that holds both levels' DEF
# and SPEF with the lane's abstract. Each level and mode is a session of its own, so make -j4
# runs the four side by side. A layout rebuilt during the run would be read half old, half new;
# a copy in HOLD_INPUTS avoids that.
HOLD_INPUTS ?=
HOLD_OUT ?= $(TIMING_DIR)/hold_buffers
HOLD_CORNER ?= fast
HOLD_THREADS ?= 1
HOLD_DIR_ttd_lane = $(LANE)/final
HOLD_DIR_ttd_top = $(TOP)/final
hold_input = $(if $(HOLD_INPUTS),$(addprefix $(HOLD_INPUTS)/,$(notdir $(1))),$(1))

# $(call hold_session,LEVEL,MODE,DEF,OUT_DIR)
hold_session = mkdir -p $(4); \
	LEVEL=$(1) SIGNOFF_MODE=$(2) CORNER=$(HOLD_CORNER) DEF=$(3) OUT_DIR=$(4) THREADS=$(HOLD_THREADS) \
	SPEF=$(call hold_input,$(HOLD_DIR_$(1))/$(1).spef) SDC_FILE=$($(1)_SDC) \
	BLOCK_LEFS='$(call hold_input,$($(1)_BLOCK_LEFS))' \
	BLOCK_FAST_LIBS='$(call hold_input,$($(1)_BLOCK_FAST_LIBS))' BLOCK_SLOW_LIBS='$(call hold_input,$($(1)_BLOCK_SLOW_LIBS))' \
	openroad -no_splash -exit scripts/timing/hold_buffers.tcl > $(4)/hold_$(1)_$(2)_$(HOLD_CORNER).log 2>&1

hold_tables = $(foreach level,ttd_lane ttd_top,$(foreach mode,func shift,$(HOLD_OUT)/hold_$(level)_$(mode)_$(HOLD_CORNER).tsv))
hold_mode = $(lastword $(subst _, ,$*))
hold_level = $(patsubst %_$(hold_mode),%,$*)

.PHONY: hold-buffers hold-buffers-fault
hold-buffers: $(hold_tables)
	$(PYTHON3) scripts/timing/hold_table.py --dir $(HOLD_OUT) --corner $(HOLD_CORNER) --level ttd_lane --level ttd_top

$(hold_tables): $(HOLD_OUT)/hold_%_$(HOLD_CORNER).tsv: scripts/timing/hold_buffers.tcl $(SRAM_FAST_LIBS) FORCE
	@rm -f $@
	@$(call hold_session,$(hold_level),$(hold_mode),$(call hold_input,$(HOLD_DIR_$(hold_level))/$(hold_level).def),$(@D)) \
	  || { tail -20 $(@D)/hold_$*_$(HOLD_CORNER).log; exit 1; }
	@tail -n 1 $(@D)/hold_$*_$(HOLD_CORNER).log

# the script must stop on a layout without hold buffers: the lane's, every hold<N> renamed
hold-buffers-fault: $(SRAM_FAST_LIBS)
	@mkdir -p $(HOLD_OUT)/fault
	sed -E 's/\bhold([0-9]+)\b/held\1/g' $(call hold_input,$(LANE)/final/ttd_lane.def) > $(HOLD_OUT)/fault/ttd_lane.def
	@if $(call hold_session,ttd_lane,func,$(HOLD_OUT)/fault/ttd_lane.def,$(HOLD_OUT)/fault); then \
	  echo "the hold buffer table passed a layout without hold buffers"; exit 1; fi
	@grep -q 'no hold buffers' $(HOLD_OUT)/fault/hold_ttd_lane_func_$(HOLD_CORNER).log \
	  || { echo "the hold buffer table failed for another cause"; tail -20 $(HOLD_OUT)/fault/hold_ttd_lane_func_$(HOLD_CORNER).log; exit 1; }
	@echo "the hold buffer table failed as expected: $$(grep -m 1 'no hold buffers' $(HOLD_OUT)/fault/hold_ttd_lane_func_$(HOLD_CORNER).log)"

$(TIMING_DIR)/faults/pass_through.sdc: $(ttd_top_SDC)
	mkdir -p $(@D)
	sed -E 's/^( *set_output_delay -clock thru_clk_out -max) 940 /\1 1880 /' $< > $@
	test $$(grep -c 'set_output_delay -clock thru_clk_out -max 1880 ' $@) -eq 1
pass-through-fault: TIMING_SDC = $(TIMING_DIR)/faults/pass_through.sdc
pass-through-fault: $(TIMING_INPUTS)/inputs.sha256 $(timing_spefs) $(TIMING_DIR)/faults/pass_through.sdc
	@if $(call timing_session,pass_through,func,slow,$(TIMING_DIR)/faults); then \
	  echo "the pass-through check passed with the output budget at 1880 ps"; exit 1; fi
	@grep -q '^FAIL  thru_out setup' $(TIMING_DIR)/faults/pass_through_slow.rpt \
	  || { echo "the pass-through check failed without a setup miss"; tail -20 $(TIMING_DIR)/faults/pass_through_func_slow.log; exit 1; }
	@grep '^FAIL  thru_out setup' $(TIMING_DIR)/faults/pass_through_slow.rpt
