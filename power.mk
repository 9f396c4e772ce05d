# power by group and clock domain at both levels, from sign-off's power runs on the routed layouts
POWER_DIR := build/power
POWER_THREADS ?= 4
SIGNOFF ?= signoff
PYTHON3 ?= /usr/bin/python3

# Sign-off's power runs go to these folders, unless existing runs of the same layouts are named.
# The top's run counts each lane with the newest lane run, so the lane runs first.
POWER_LANE_RUN ?=
POWER_TOP_RUN ?=
power_lane_run = $(or $(POWER_LANE_RUN),build/signoff/power_lane)
power_top_run = $(or $(POWER_TOP_RUN),build/signoff/power_top)

# $(call power_signoff,LEVEL,RUN)
power_signoff = $(SIGNOFF) run signoff/$(1).toml --only power -j $(POWER_THREADS) --out $(2) > $(POWER_DIR)/signoff_$(1).log 2>&1 \
	|| { tail -20 $(POWER_DIR)/signoff_$(1).log; exit 1; }; tail -n 1 $(POWER_DIR)/signoff_$(1).log

# $(call power_domains,LEVEL,DEF,BLOCK_LEFS,BLOCK_TYPICAL_LIBS)
power_domains = LEVEL=$(1) DEF=$(2) SDC_FILE=$($(1)_SDC) BLOCK_LEFS='$(3)' BLOCK_TYPICAL_LIBS='$(4)' \
	OUT_FILE=$(POWER_DIR)/$(1)_pins.tsv THREADS=$(POWER_THREADS) \
	openroad -no_splash -exit scripts/power/domains.tcl > $(POWER_DIR)/domains_$(1).log 2>&1 \
	|| { tail -20 $(POWER_DIR)/domains_$(1).log; exit 1; }; tail -n 1 $(POWER_DIR)/domains_$(1).log

# $(call power_breakdown,LANE_RUN,TOP_RUN,OUT_DIR)
power_breakdown = $(PYTHON3) scripts/power/breakdown.py --lane-run $(1) --top-run $(2) \
	--lane-pins $(POWER_DIR)/ttd_lane_pins.tsv --top-pins $(POWER_DIR)/ttd_top_pins.tsv \
	--lane-config signoff/ttd_lane.toml --top-config signoff/ttd_top.toml --out $(3)

.PHONY: power-breakdown power-breakdown-fault
power-breakdown: | build
	@mkdir -p $(POWER_DIR)
	@$(if $(POWER_LANE_RUN),echo "ttd_lane: power run $(POWER_LANE_RUN)",$(call power_signoff,ttd_lane,$(power_lane_run)))
	@$(if $(POWER_TOP_RUN),echo "ttd_top: power run $(POWER_TOP_RUN)",$(call power_signoff,ttd_top,$(power_top_run)))
	@$(call power_domains,ttd_lane,$(LANE)/final/ttd_lane.def,,)
	@$(call power_domains,ttd_top,$(TOP)/final/ttd_top.def,$(ttd_top_BLOCK_LEFS),$(ttd_top_BLOCK_TYPICAL_LIBS))
	@$(call power_breakdown,$(power_lane_run),$(power_top_run),$(POWER_DIR))

# The table must fail on a lane run whose largest instance gains 1 mW of internal power, which
# sign-off's total does not hold, and on one whose instance list ends in a cut line.
power-breakdown-fault:
	@test -f $(POWER_DIR)/ttd_lane_pins.tsv -a -f $(POWER_DIR)/ttd_top_pins.tsv \
	  || { echo "no domain files in $(POWER_DIR): run make power-breakdown"; exit 1; }
	@rm -rf $(POWER_DIR)/fault; mkdir -p $(POWER_DIR)/fault/raised/power $(POWER_DIR)/fault/cut/power
	@for case in raised cut; do cp $(power_lane_run)/report.json $(POWER_DIR)/fault/$$case/; done
	@awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g 'NR > 1 && $$6 > top { top = $$6; row = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) { if (n == row) { $$0 = line[n]; $$3 += 0.001; $$6 += 0.001; print } else print line[n] } }' \
	  $(power_lane_run)/power/instances.tsv > $(POWER_DIR)/fault/raised/power/instances.tsv
	@head -n 20000 $(power_lane_run)/power/instances.tsv > $(POWER_DIR)/fault/cut/power/instances.tsv
	@sed -n 20001p $(power_lane_run)/power/instances.tsv | cut -f 1-3 >> $(POWER_DIR)/fault/cut/power/instances.tsv
	@for case in raised cut; do \
	  if $(call power_breakdown,$(POWER_DIR)/fault/$$case,$(power_top_run),$(POWER_DIR)/fault/$$case) \
	      > $(POWER_DIR)/fault/$$case.log 2>&1; then \
	    echo "the breakdown passed the $$case lane run"; exit 1; fi; \
	done
	@grep -q '^FAIL  ttd_lane: groups add up to' $(POWER_DIR)/fault/raised.log \
	  || { echo "the raised run failed for another cause"; cat $(POWER_DIR)/fault/raised.log; exit 1; }
	@grep -q '^FAIL  .*instances.tsv:20001: 3 fields, expected 6' $(POWER_DIR)/fault/cut.log \
	  || { echo "the cut run failed for another cause"; cat $(POWER_DIR)/fault/cut.log; exit 1; }
	@echo "the breakdown failed as expected: $$(cat $(POWER_DIR)/fault/raised.log)"
	@echo "the breakdown failed as expected: $$(cat $(POWER_DIR)/fault/cut.log)"
