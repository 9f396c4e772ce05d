# eqcheck proves the top's routed netlist equal to its RTL with the lanes as black boxes, each
# proved at its own level, and the SRAMs compared at their pins. test_mode and scan_en are held
# low. The synthesis stages name the lanes without defining them, so each stage's copy gets the
# lanes' box, or eqcheck reads none of the stages.
TOP_EQ_DIR = $(TOP)/equivalence_final
TOP_EQ_CLOCKS = 'clk_dac', 'clk_obs', 'clk_thru', 'hclk', 'test_clk'

# $(call top_equivalence,FOLDER,NETLIST[,RTL,STAGES]): the job in FOLDER on NETLIST, which must lie in
# FOLDER/in, against the top's RTL or the RTL given, with the hints of the synthesis stages given
define top_equivalence
	rm -rf $(1)/in/stages $(1)/job.yaml $(1)/report.json
	mkdir -p $(1)/in
	gatesyn ref --top ttd_top $(foreach lib,$(SYNTH_LIBS) $(SRAM_LIBS),--lib $(lib)) --blackbox ttd_lane --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(or $(3),$(ttd_top_RTL)) > $(1)/ref.log 2>&1
	perl -0pi -e 's/,\s*scan_out\s*\);/);/; s/\bscan_out,\s*(?=[^;]*\);)//; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(2)
	cp -r $(or $(4),$(TOP)/synth/stages) $(1)/in/stages
	for stage in $(1)/in/stages/*.v; do grep -q '^module ttd_lane' $$stage || cat $(1)/in/ref.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(notdir $(2))', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ttd_top'"; \
	  echo "verilog_design2_top: 'ttd_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS) $(SRAM_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(TOP_EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma) ,$(foreach cell,$(EQ_IGNORED_CELLS),'$(cell)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
endef

$(TOP_EQ_DIR)/inputs.sha: $(TOP)/final/ttd_top.v $(TOP)/synth/ttd_top.v FORCE
	@$(call stamp,$(TOP)/final/ttd_top.v $(ttd_top_RTL) tools/equivalence.mk,$(EQ_BUDGET_S))
$(TOP_EQ_DIR)/passed: $(TOP_EQ_DIR)/inputs.sha
	rm -rf $(@D)/passed $(@D)/in
	mkdir -p $(@D)/in
	cp $(TOP)/final/ttd_top.v $(@D)/in/net.v
	$(call top_equivalence,$(@D),$(@D)/in/net.v)
	cd $$(realpath $(@D)) && if eqcheck --config job.yaml > eqcheck.log 2>&1; then status=0; else status=$$?; fi; \
	  tail -1 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved: eqcheck exit $$status"; exit 1; fi
	touch $@

# The proof must fail on a netlist whose AHB state register takes its input inverted. Only a
# difference found counts; any other verdict fails the rule.
TOP_EQ_FAULT_DIR = $(TOP)/equivalence_fault
TOP_EQ_FAULT_PIN = u_regfile.u_ahb_slave.state[1]$$_SDFFE_PP0P_
.PHONY: top-equivalence-final top-equivalence-fault
top-equivalence-final: $(TOP_EQ_DIR)/passed
top-equivalence-fault: $(TOP)/final/ttd_top.v $(TOP)/synth/ttd_top.v
	rm -rf $(TOP_EQ_FAULT_DIR); mkdir -p $(TOP_EQ_FAULT_DIR)/in
	$(PYTHON3) scripts/netlist_fault.py $(TOP)/final/ttd_top.v $(TOP_EQ_FAULT_DIR)/in/fault.v \
	  --instance '$(TOP_EQ_FAULT_PIN)' --pin D --invert INVx1_ASAP7_75t_R
	$(call top_equivalence,$(TOP_EQ_FAULT_DIR),$(TOP_EQ_FAULT_DIR)/in/fault.v)
	cd $$(realpath $(TOP_EQ_FAULT_DIR)) && if eqcheck --config job.yaml > eqcheck.log 2>&1; then status=0; else status=$$?; fi; \
	  tail -1 eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "the proof passed a netlist with an inverted register input"; exit 1; fi; \
	  test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.log \
	    || { echo "eqcheck exit $$status without a difference found"; exit 1; }
	@echo 'the proof failed as expected on the inverted input of $(TOP_EQ_FAULT_PIN)'

# the ECO top against the patched RTL, with the hints of the patched synthesis
ECO1_EQ_DIR = $(ECO1)/equivalence_final
$(ECO1_EQ_DIR)/inputs.sha: $(ECO1)/final/ttd_top.v $(ECO1_SRC)/applied FORCE
	@$(call stamp,$(ECO1)/final/ttd_top.v $(ttd_top_eco1_RTL) tools/equivalence.mk,$(EQ_BUDGET_S))
$(ECO1_EQ_DIR)/passed: $(ECO1_EQ_DIR)/inputs.sha $(ECO1)/synth/ttd_top.v
	rm -rf $(@D)/passed $(@D)/in
	mkdir -p $(@D)/in
	cp $(ECO1)/final/ttd_top.v $(@D)/in/net.v
	$(call top_equivalence,$(@D),$(@D)/in/net.v,$(ttd_top_eco1_RTL),$(ECO1)/synth/stages)
	cd $$(realpath $(@D)) && if eqcheck --config job.yaml > eqcheck.log 2>&1; then status=0; else status=$$?; fi; \
	  tail -1 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved: eqcheck exit $$status"; exit 1; fi
	touch $@

.PHONY: eco1-equivalence-final
eco1-equivalence-final: $(ECO1_EQ_DIR)/passed
