# make signoff: every level from its sources to GDS, the ECO top on the base top, sign-off at each
# level, then the project's own scripts on the routed design and on the ECO top. Each step runs even when an earlier one fails; the summary
# names every step, and make fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := build/signoff
OWN_CHECKS := scan-shift-lane scan-shift-top reset-known divider-phase-netlist divider-phase divider-phase-timed \
	flat-timing clock-tree-report slvt-share ratio-crossings beam-inputs pass-through dac-group timing-faults \
	lane-equivalence-final top-equivalence-final top-equivalence-fault

# $(call signoff_step,NAME,COMMAND)
define signoff_step
if ( $(2) ) > $(SIGNOFF_DIR)/steps/$(1).log 2>&1; then echo "PASS  $(1)" | tee -a $(SIGNOFF_DIR)/steps/summary; \
else echo "FAIL  $(1), see $(SIGNOFF_DIR)/steps/$(1).log" | tee -a $(SIGNOFF_DIR)/steps/summary; fi; \
tail -n 1 $(SIGNOFF_DIR)/steps/$(1).log | sed 's/^/      /'
endef

.PHONY: signoff views
views: lane-final lane-abstract top-final pictures

# Sign-off writes its record only to runs/signoff.csv, so the build keeps that record in
# build/signoff/signoff.csv and puts the committed file back before the reports that name the
# commit are written. make publish copies the record in.
signoff: | build
	@rm -rf $(SIGNOFF_DIR)/steps $(SIGNOFF_DIR)/signoff.csv; mkdir -p $(SIGNOFF_DIR)/steps
	@$(call signoff_step,layout,$(MAKE) --no-print-directory views)
	@cp runs/signoff.csv $(SIGNOFF_DIR)/steps/committed.csv
	@$(call signoff_step,ttd_lane,$(SIGNOFF) run signoff/ttd_lane.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/ttd_lane \
	  && grep -Eq '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/steps/ttd_lane.log)
	@$(call signoff_step,ttd_top,$(SIGNOFF) run signoff/ttd_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/ttd_top \
	  && grep -Eq '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/steps/ttd_top.log)
	@$(call signoff_step,eco1_layout,$(MAKE) --no-print-directory eco1-final eco1-pictures)
	@$(call signoff_step,ttd_top_eco1,$(SIGNOFF) run signoff/ttd_top_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/ttd_top_eco1 \
	  && grep -Eq '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/steps/ttd_top_eco1.log)
	@cp runs/signoff.csv $(SIGNOFF_DIR)/signoff.csv; cp $(SIGNOFF_DIR)/steps/committed.csv runs/signoff.csv
	@for check in $(OWN_CHECKS) $(ECO1_CHECKS); do \
	  $(call signoff_step,$$check,$(MAKE) --no-print-directory $$check); \
	done
	@echo "make signoff: $$(grep -c '^PASS' $(SIGNOFF_DIR)/steps/summary) passed, $$(grep -c '^FAIL' $(SIGNOFF_DIR)/steps/summary) failed" \
	  | tee -a $(SIGNOFF_DIR)/steps/summary
	@! grep -q '^FAIL' $(SIGNOFF_DIR)/steps/summary

# make publish: the pictures, the ratio-crossing report of the released top (the ECO top since
# release 1.3) and the sign-off record of the last make signoff, copied into doc/ and runs/ to be
# committed. It refuses a make signoff that failed, did not finish or ran on a checkout with
# uncommitted changes.
PUBLISH_CROSSINGS = $(ECO1)/timing/final/ratio_crossings.rst
.PHONY: publish
publish:
	@grep -Eq '^make signoff: [0-9]+ passed, 0 failed$$' <<< "$$(tail -n 1 $(SIGNOFF_DIR)/steps/summary 2>/dev/null)" \
	  || { echo "no passing make signoff in $(SIGNOFF_DIR)/steps/summary: nothing published"; exit 1; }
	@grep -o 'from commit ``[^`]*``' $(PUBLISH_CROSSINGS) | grep -v 'uncommitted' \
	  || { echo "$(PUBLISH_CROSSINGS) names no clean commit: nothing published"; exit 1; }
	cp $(PICTURE_DIR)/ttd_lane_routed.png doc/images/ttd_lane_routed.png
	cp $(PICTURE_DIR)/ttd_top_routed.png doc/images/ttd_top_routed.png
	cp $(PICTURE_DIR)/ttd_top_placed.png doc/images/ttd_top_placed.png
	cp $(PICTURE_DIR)/ttd_top_eco1_routed.png doc/images/ttd_top_eco1_routed.png
	cp $(PICTURE_DIR)/ttd_top_eco1_cells.png doc/images/ttd_top_eco1_cells.png
	cp $(PUBLISH_CROSSINGS) doc/ratio_crossings.rst
	cp $(SIGNOFF_DIR)/signoff.csv runs/signoff.csv
	@git status --short -- doc runs

# Release bars at each level: nothing may be open. They run on the build of make signoff once what
# make publish copied is committed, because their record check reads runs/signoff.csv. Each level
# writes its own folder, so the sign-off runs of make signoff stay readable.
RELEASE_DIR := build/release
RELEASE_LEVELS ?= ttd_lane ttd_top_eco1
.PHONY: release
release: | build
	@rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR)
	@for level in $(RELEASE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$$level > $(RELEASE_DIR)/$$level.log 2>&1; \
	  echo "$$level: $$(tail -n 1 $(RELEASE_DIR)/$$level.log)" | tee -a $(RELEASE_DIR)/summary; \
	done
	@test $$(grep -c ': SIGNOFF PASS ' $(RELEASE_DIR)/summary) -eq $(words $(RELEASE_LEVELS))
