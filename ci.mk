CI_DIR := build/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF ?= signoff
PYTHON3 ?= /usr/bin/python3
ci_comma := ,

CI_STEPS := divider_phase bench_four_state lane_function top_function eco1_function lane_gpl lane_equivalence \
	lane_early top_place top_early floorplan floorplan_fault pin_table_fault

# cores of each branch: the function checks of each level, and the layout with its early runs
CI_LANE_CORES ?= 5
CI_TOP_CORES ?= 8
CI_LAYOUT_CORES ?= 4
CI_ECO_CORES ?= 2

# $(call ci_step,NAME,COMMAND): the step passes when COMMAND exits 0, and shows as open when its last line
# says so; its output goes to $(CI_DIR)/NAME.log and its verdict to $(CI_DIR)/NAME.result
define ci_step
start=$$(date +%s); \
if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
  label=PASS; if grep -q '^OPEN' <<< "$$(tail -n 1 $(CI_DIR)/$(1).log)"; then label=OPEN; fi; \
  echo "$$label  $(1)" > $@; \
else \
  { echo "FAIL  $(1), see $(CI_DIR)/$(1).log"; tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/      /'; } > $@; \
fi; \
echo "$(1) $$start $$(date +%s)" >> $(CI_DIR)/times
endef

# $(call ci_signoff,NAME,ARGUMENTS): sign-off exits 0 only on PASS, OPEN or PARTIAL, and its last line must say so
define ci_signoff
$(call ci_step,$(1),$(SIGNOFF) run $(2) --out $(CI_DIR)/$(1) && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' <<< "$$(tail -n 1 $(CI_DIR)/$(1).log)")
endef

# $(call ci_needs,STEP): a step whose inputs come from a failed step fails at once, so that no two
# makes rebuild the same stage side by side
ci_needs = { ! grep -q '^FAIL' $(CI_DIR)/$(1).result || { echo "not run: $(1) failed"; false; }; }

# Every step runs as a target of its own, side by side with those it does not depend on, and the
# verdicts are printed in the order of CI_STEPS when all have ended. A layout stage is never built by
# two steps at once: the steps after lane_gpl only read the lane's stages up to global placement.
.PHONY: ci
ci: | build
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_DIR)/%.result) || true
	@passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    if [ -s $(CI_DIR)/$$step.result ]; then cat $(CI_DIR)/$$step.result; \
	    else echo "FAIL  $$step, no verdict written" | tee $(CI_DIR)/$$step.result; fi; \
	    if grep -q '^FAIL' $(CI_DIR)/$$step.result; then failed=$$((failed + 1)); else passed=$$((passed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0 && test "$$passed" -gt 0

# simulations, one after the other because they share the simulator's cache
$(CI_DIR)/divider_phase.result:
	@$(call ci_step,divider_phase,$(MAKE) --no-print-directory divider-phase)

$(CI_DIR)/bench_four_state.result: $(CI_DIR)/divider_phase.result
	@$(call ci_step,bench_four_state,$(MAKE) --no-print-directory bench-four-state)

# function checks
$(CI_DIR)/lane_function.result:
	@$(call ci_signoff,lane_function,signoff/ttd_lane.toml -j $(CI_LANE_CORES) --only $(CI_CHECKS))

$(CI_DIR)/top_function.result:
	@$(call ci_signoff,top_function,signoff/ttd_top.toml -j $(CI_TOP_CORES) --only $(CI_CHECKS))

# the ECO's patches applied to a copy, and its configuration's own checks on the patched design
$(CI_DIR)/eco1_function.result:
	@$(call ci_step,eco1_function,$(MAKE) --no-print-directory eco1-src \
	  && $(SIGNOFF) run signoff/ttd_top_eco1.toml -j $(CI_ECO_CORES) --only lock$(ci_comma)design$(ci_comma)bench \
	  --out $(CI_DIR)/eco1_function && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' <<< "$$(tail -n 1 $(CI_DIR)/eco1_function.log)")

# lane through global placement
$(CI_DIR)/lane_gpl.result:
	@$(call ci_step,lane_gpl,$(MAKE) --no-print-directory -j 1 lane-gpl THREADS=$(CI_LAYOUT_CORES))

$(CI_DIR)/lane_equivalence.result: $(CI_DIR)/lane_gpl.result
	@$(call ci_step,lane_equivalence,$(call ci_needs,lane_gpl) \
	  && $(MAKE) --no-print-directory -j 1 lane-equivalence THREADS=$(CI_LAYOUT_CORES))

$(CI_DIR)/lane_early.result: $(CI_DIR)/lane_gpl.result
	@$(call ci_signoff,lane_early,signoff/ttd_lane.toml -j $(CI_LAYOUT_CORES) --early $(LANE)/gpl/ttd_lane.def)

# The top is placed too: its scan-link exceptions match paths only once the chains are stitched,
# and its keep-outs can be judged only on legal positions. Its synthesis needs the lane's abstract,
# so the lane is laid out whole first.
$(CI_DIR)/top_place.result: $(CI_DIR)/lane_gpl.result
	@$(call ci_step,top_place,$(call ci_needs,lane_gpl) \
	  && $(MAKE) --no-print-directory -j 1 top-place THREADS=$(CI_LAYOUT_CORES))

$(CI_DIR)/top_early.result: $(CI_DIR)/top_place.result
	@$(call ci_signoff,top_early,signoff/ttd_top.toml -j $(CI_LAYOUT_CORES) --early $(TOP)/place/ttd_top.def)

# floorplan check; a miss listed in signoff/pending leaves the step open, as sign-off does with its own rows
$(CI_DIR)/floorplan.result: $(CI_DIR)/lane_gpl.result $(CI_DIR)/top_place.result
	@$(call ci_step,floorplan,{ $(PYTHON3) scripts/check_floorplan.py --level ttd_lane --def $(LANE)/gpl/ttd_lane.def \
	  && $(PYTHON3) scripts/check_floorplan.py --level ttd_top --def $(TOP)/place/ttd_top.def; }; status=$$?; \
	  if grep -q '^check_floorplan[[:space:]]' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "nothing fails under the pending row check_floorplan: remove the row"; false; \
	    else echo "OPEN: the misses above stand in signoff/pending"; fi; \
	  else test $$status -eq 0; fi)

# the floorplan check must fail on a top with a rotated SRAM and a pass-through pin on the west edge
$(CI_DIR)/floorplan_fault.result:
	@$(call ci_step,floorplan_fault,$(PYTHON3) scripts/check_floorplan.py --level ttd_top \
	  --def tests/cases/top_floorplan_faults.def --only orientation$(ci_comma)pin_sides > $(CI_DIR)/floorplan_fault.out; \
	  status=$$?; cat $(CI_DIR)/floorplan_fault.out; test $$status -eq 1 \
	  && grep -q 'not at R0 or MY: .*R270' $(CI_DIR)/floorplan_fault.out \
	  && grep -q 'thru_out\[0\] on west' $(CI_DIR)/floorplan_fault.out)

# the pin table check must fail on the placed lane with dac_data[3] one track west of its row, and on
# nothing else; the pattern writes the DEF's parenthesis as \x28 because make counts a bare one in the call
$(CI_DIR)/pin_table_fault.result: $(CI_DIR)/lane_gpl.result
	@$(call ci_step,pin_table_fault,$(call ci_needs,lane_gpl) \
	  && perl -0pe 's/(\n *- dac_data\[3\] \+ NET [^;]*?(?:PLACED|FIXED) \x28 )(\d+)/$$1 . ($$2 - 48)/se' \
	  $(LANE)/gpl/ttd_lane.def > $(CI_DIR)/pin_moved.def \
	  && test "$$(diff $(LANE)/gpl/ttd_lane.def $(CI_DIR)/pin_moved.def | grep -c '^>')" -eq 1 \
	  && { $(PYTHON3) scripts/check_floorplan.py --level ttd_lane --def $(CI_DIR)/pin_moved.def --only pin_table \
	  > $(CI_DIR)/pin_table_fault.out; status=$$?; cat $(CI_DIR)/pin_table_fault.out; test $$status -eq 1; } \
	  && grep -q '^ *dac_data\[3\] at x [0-9.]*$(ci_comma) table [0-9.]*$$' $(CI_DIR)/pin_table_fault.out \
	  && test "$$(grep -c '^      ' $(CI_DIR)/pin_table_fault.out)" -eq 1)
