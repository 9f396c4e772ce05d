CI_DIR := build/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF ?= signoff
PYTHON3 ?= /usr/bin/python3
ci_comma := ,

# $(call ci_step,NAME,COMMAND): the step passes when COMMAND exits 0, and shows as open when its last line
# says so; its output goes to $(CI_DIR)/NAME.log
define ci_step
if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
  label=PASS; if grep -q '^OPEN' <<< "$$(tail -n 1 $(CI_DIR)/$(1).log)"; then label=OPEN; fi; \
  echo "$$label  $(1)"; echo pass >> $(CI_DIR)/tally; \
else \
  echo "FAIL  $(1), see $(CI_DIR)/$(1).log"; tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/      /'; echo fail >> $(CI_DIR)/tally; \
fi
endef

# $(call ci_signoff,NAME,ARGUMENTS): sign-off exits 0 only on PASS, OPEN or PARTIAL, and its last line must say so
define ci_signoff
$(call ci_step,$(1),$(SIGNOFF) run $(2) --out $(CI_DIR)/$(1) && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' <<< "$$(tail -n 1 $(CI_DIR)/$(1).log)")
endef

.PHONY: ci
ci: | build
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); : > $(CI_DIR)/tally

	@$(call ci_step,divider_phase,$(MAKE) --no-print-directory divider-phase)
	@$(call ci_step,bench_four_state,$(MAKE) --no-print-directory bench-four-state)

	@$(call ci_signoff,lane_function,signoff/ttd_lane.toml --only $(CI_CHECKS))
	@$(call ci_signoff,top_function,signoff/ttd_top.toml --only $(CI_CHECKS))

	@$(call ci_step,lane_gpl,$(MAKE) --no-print-directory lane-gpl)
	@$(call ci_step,lane_equivalence,$(MAKE) --no-print-directory lane-equivalence)
	@$(call ci_signoff,lane_early,signoff/ttd_lane.toml --early $(LANE)/gpl/ttd_lane.def)

	@# the top is placed too: its scan-link exceptions match paths only once the chains are stitched,
	@# and its keep-outs can be judged only on legal positions
	@$(call ci_step,top_place,$(MAKE) --no-print-directory top-place)
	@$(call ci_signoff,top_early,signoff/ttd_top.toml --early $(TOP)/place/ttd_top.def)

	@# a miss listed in signoff/pending leaves the step open, as sign-off does with its own rows
	@$(call ci_step,floorplan,{ $(PYTHON3) scripts/check_floorplan.py --level ttd_lane --def $(LANE)/gpl/ttd_lane.def \
	  && $(PYTHON3) scripts/check_floorplan.py --level ttd_top --def $(TOP)/place/ttd_top.def; }; status=$$?; \
	  if grep -q '^check_floorplan[[:space:]]' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "nothing fails under the pending row check_floorplan: remove the row"; false; \
	    else echo "OPEN: the misses above stand in signoff/pending"; fi; \
	  else test $$status -eq 0; fi)

	@# the floorplan check must fail on a top with a rotated SRAM and a pass-through pin on the west edge
	@$(call ci_step,floorplan_fault,$(PYTHON3) scripts/check_floorplan.py --level ttd_top \
	  --def tests/cases/top_floorplan_faults.def --only orientation$(ci_comma)pin_sides > $(CI_DIR)/floorplan_fault.out; \
	  status=$$?; cat $(CI_DIR)/floorplan_fault.out; test $$status -eq 1 \
	  && grep -q 'not at R0 or MY: .*R270' $(CI_DIR)/floorplan_fault.out \
	  && grep -q 'thru_out\[0\] on west' $(CI_DIR)/floorplan_fault.out)

	@# the pin table check must fail on the placed lane with dac_data[3] one track west of its row, and on
	@# nothing else; the pattern writes the DEF's parenthesis as \x28 because make counts a bare one in the call
	@$(call ci_step,pin_table_fault,perl -0pe 's/(\n *- dac_data\[3\] \+ NET [^;]*?(?:PLACED|FIXED) \x28 )(\d+)/$$1 . ($$2 - 48)/se' \
	  $(LANE)/gpl/ttd_lane.def > $(CI_DIR)/pin_moved.def \
	  && test "$$(diff $(LANE)/gpl/ttd_lane.def $(CI_DIR)/pin_moved.def | grep -c '^>')" -eq 1 \
	  && { $(PYTHON3) scripts/check_floorplan.py --level ttd_lane --def $(CI_DIR)/pin_moved.def --only pin_table \
	  > $(CI_DIR)/pin_table_fault.out; status=$$?; cat $(CI_DIR)/pin_table_fault.out; test $$status -eq 1; } \
	  && grep -q '^ *dac_data\[3\] at x [0-9.]*$(ci_comma) table [0-9.]*$$' $(CI_DIR)/pin_table_fault.out \
	  && test "$$(grep -c '^      ' $(CI_DIR)/pin_table_fault.out)" -eq 1)

	@passed=$$(grep -c pass $(CI_DIR)/tally || true); failed=$$(grep -c fail $(CI_DIR)/tally || true); \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0 && test "$$passed" -gt 0
