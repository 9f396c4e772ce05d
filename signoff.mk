# make signoff: every level from its sources to GDS, sign-off at each level, then the project's
# own scripts on the routed design. Each step runs even when an earlier one fails; the summary
# names every step, and make fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := build/signoff
OWN_CHECKS := scan-shift-lane scan-shift-top reset-known divider-phase-netlist divider-phase divider-phase-timed \
	flat-timing clock-tree-report slvt-share ratio-crossings beam-inputs pass-through timing-faults \
	lane-equivalence-final top-equivalence-final top-equivalence-fault

# $(call signoff_step,NAME,COMMAND)
define signoff_step
if ( $(2) ) > $(SIGNOFF_DIR)/steps/$(1).log 2>&1; then echo "PASS  $(1)" | tee -a $(SIGNOFF_DIR)/steps/summary; \
else echo "FAIL  $(1), see $(SIGNOFF_DIR)/steps/$(1).log" | tee -a $(SIGNOFF_DIR)/steps/summary; fi; \
tail -n 1 $(SIGNOFF_DIR)/steps/$(1).log | sed 's/^/      /'
endef

.PHONY: signoff views
views: lane-final lane-abstract top-final pictures

signoff: | build
	@rm -rf $(SIGNOFF_DIR)/steps; mkdir -p $(SIGNOFF_DIR)/steps
	@$(call signoff_step,layout,$(MAKE) --no-print-directory views)
	@$(call signoff_step,ttd_lane,$(SIGNOFF) run signoff/ttd_lane.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/ttd_lane \
	  && grep -Eq '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/steps/ttd_lane.log)
	@$(call signoff_step,ttd_top,$(SIGNOFF) run signoff/ttd_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/ttd_top \
	  && grep -Eq '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/steps/ttd_top.log)
	@for check in $(OWN_CHECKS); do \
	  $(call signoff_step,$$check,$(MAKE) --no-print-directory $$check); \
	done
	@echo "make signoff: $$(grep -c '^PASS' $(SIGNOFF_DIR)/steps/summary) passed, $$(grep -c '^FAIL' $(SIGNOFF_DIR)/steps/summary) failed"
	@! grep -q '^FAIL' $(SIGNOFF_DIR)/steps/summary

# Release bars at each level, after make signoff on the same build: nothing may be open. Each
# level writes its own folder, so the sign-off runs of make signoff stay readable.
RELEASE_DIR := build/release
.PHONY: release
release: | build
	@rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR)
	@for level in ttd_lane ttd_top; do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$$level > $(RELEASE_DIR)/$$level.log 2>&1; \
	  echo "$$level: $$(tail -n 1 $(RELEASE_DIR)/$$level.log)" | tee -a $(RELEASE_DIR)/summary; \
	done
	@test $$(grep -c ': SIGNOFF PASS ' $(RELEASE_DIR)/summary) -eq 2
