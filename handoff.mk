# hand-off views of both levels, from their routed databases
HANDOFF_LANE_DIR ?= $(LANE)
# the top of the current release: the ECO top since release 1.3
HANDOFF_TOP_DIR ?= $(ECO1)
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_LEVELS := ttd_lane ttd_top
HANDOFF_WORK = $(HANDOFF_OUT)/work

HANDOFF_CHECK_CORNERS := slow fast typical

handoff_dir_ttd_lane = $(HANDOFF_LANE_DIR)
handoff_dir_ttd_top = $(HANDOFF_TOP_DIR)

# Every view is written from the database that the final stage reads. The GDS and the netlist
# are the final stage's own.
handoff_db = $(handoff_dir_$(1))/eco_last/$(1).odb

# the top's settings name no asynchronous inputs, so both levels' are given here
ttd_lane_ASYNCHRONOUS_INPUTS = lane_rst_n
ttd_top_ASYNCHRONOUS_INPUTS = rst_dac_n rst_obs_n rst_thru_n

# the top is timed against the lane's hand-off views
handoff_blocks_ttd_lane =
handoff_blocks_ttd_top = $(HANDOFF_OUT)/ttd_lane/ttd_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/ttd_lane/ttd_lane_$(corner).lib)
handoff_block_env_ttd_lane = EXTRA_LEFS= EXTRA_SLOW_LIBS= EXTRA_FAST_LIBS= EXTRA_TYPICAL_LIBS=
handoff_block_env_ttd_top = EXTRA_LEFS=$(HANDOFF_OUT)/ttd_lane/ttd_lane.lef \
	EXTRA_SLOW_LIBS=$(HANDOFF_OUT)/ttd_lane/ttd_lane_slow.lib EXTRA_FAST_LIBS=$(HANDOFF_OUT)/ttd_lane/ttd_lane_fast.lib \
	EXTRA_TYPICAL_LIBS=$(HANDOFF_OUT)/ttd_lane/ttd_lane_typical.lib

# $(call handoff_session,LEVEL,SCRIPT,SDC,LOG[,FOLDER]): a layout session on the level's database, in
# the environment of the layout stages, writing into the rule's folder
handoff_session = LEVEL=$(1) OUT_DIR=$(or $(5),$(@D)) CLOCK_TREE_BUILT=1 NETLIST= IN_DB='$(call handoff_db,$(1))' SDC_FILE='$(3)' \
	$(handoff_block_env_$(1)) ASYNCHRONOUS_INPUTS='$($(1)_ASYNCHRONOUS_INPUTS)' \
	$(PNR_RUN) scripts/handoff/$(2).tcl > $(or $(5),$(@D))/$(4).log 2>&1 || { tail -40 $(or $(5),$(@D))/$(4).log; exit 1; }

$(HANDOFF_OUT)/%: THREADS = $(HANDOFF_THREADS)

# $(call handoff_copy): the rule's first input, copied
handoff_copy = mkdir -p $(@D); cp $< $@.tmp; mv $@.tmp $@

# one corner a session: with several loaded, a view takes the slow clock-to-output
define handoff_corner_rules
$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).lib: $(call handoff_db,$(1)) $(HANDOFF_WORK)/$(1)/view.sdc $(handoff_blocks_$(1)) \
    scripts/handoff/views.tcl flow/scripts/abstract.tcl flow/scripts/clock_delay.tcl flow/scripts/load.tcl $(SRAM_FAST_LIBS)
	rm -rf $$(@D); mkdir -p $$(@D)
	CORNERS=$(2) $$(call handoff_session,$(1),views,$(HANDOFF_WORK)/$(1)/view.sdc,views)
$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).lib ;

$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).lib
	$$(handoff_copy)
$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).spef
	$$(handoff_copy)
endef

# each mode's constraints as the timer writes them, then read back alone
define handoff_mode_rules
$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc: $(call handoff_db,$(1)) $$($(1)_SDC) $(handoff_blocks_$(1)) \
    scripts/handoff/constraints.tcl scripts/handoff/read_back.tcl flow/scripts/load.tcl $(SRAM_FAST_LIBS)
	rm -rf $$(@D); mkdir -p $$(@D)
	export SIGNOFF_MODE=$(2); CORNERS=slow $$(call handoff_session,$(1),constraints,$$($(1)_SDC),constraints)
	export SIGNOFF_MODE=$(2); CORNERS=slow $$(call handoff_session,$(1),read_back,$$@,read_back)
	tail -n 1 $$(@D)/read_back.log

$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc
	$$(handoff_copy)
endef

define handoff_level_rules
# the timing views' constraints, without the drivers that name the slow library
$(HANDOFF_WORK)/$(1)/view.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(HANDOFF_WORK)/$(1)/slow/$(1).lef: $(HANDOFF_WORK)/$(1)/slow/$(1)_slow.lib ;
$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/slow/$(1).lef
	$$(handoff_copy)
$(HANDOFF_OUT)/$(1)/$(1).gds: $(handoff_dir_$(1))/final/$(1).gds
	$$(handoff_copy)
$(HANDOFF_OUT)/$(1)/$(1).v: $(handoff_dir_$(1))/final/$(1).v
	$$(handoff_copy)

# the abstract's pins against the GDS's pin labels and pin shapes: name, layer and position
$(HANDOFF_WORK)/pin_check/$(1).rpt: $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).gds scripts/handoff/pin_check.py
	mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/handoff/pin_check.py --lef $(HANDOFF_OUT)/$(1)/$(1).lef --gds $(HANDOFF_OUT)/$(1)/$(1).gds \
	  --tech $$(KLAYOUT_TECH) --report $$@.tmp || { mv $$@.tmp $$(@D)/$(1).failed; exit 1; }
	mv $$@.tmp $$@

# the routed DEF's and the abstract's pins against the level's committed pin table
$(HANDOFF_WORK)/pin_table/$(1).rpt: $(handoff_dir_$(1))/final/$(1).def $(HANDOFF_OUT)/$(1)/$(1).lef flow/$(1)/pin_table.csv \
    scripts/check_pin_table.py
	mkdir -p $$(@D)
	$$(PYTHON3) scripts/check_pin_table.py --table flow/$(1)/pin_table.csv --tech-lef $$(TECH_LEF) \
	  --def $(handoff_dir_$(1))/final/$(1).def --lef $(HANDOFF_OUT)/$(1)/$(1).lef --report $$@.tmp \
	  || { mv $$@.tmp $$(@D)/$(1).failed; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level_rules,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

handoff_views = $(foreach level,$(HANDOFF_LEVELS), \
	$(addprefix $(HANDOFF_OUT)/$(level)/$(level),.gds .v .lef \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
handoff_pin_reports = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/pin_check/$(level).rpt $(HANDOFF_WORK)/pin_table/$(level).rpt)

# The top's timing model against flat timing of its ports on the handed-off netlists and SPEF of
# both levels: every setup, hold, recovery and removal arc and every clocked output delay must
# agree within 1% or 0.5 ps, whichever is larger.
HANDOFF_MODEL_DIR = $(HANDOFF_WORK)/model_check
handoff_model_reports = $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_MODEL_DIR)/model_check_$(corner).rpt)

$(HANDOFF_MODEL_DIR)/port_timing_%.tsv: $(HANDOFF_OUT)/ttd_lane/ttd_lane.v $(HANDOFF_OUT)/ttd_top/ttd_top.v \
    $(HANDOFF_OUT)/ttd_lane/ttd_lane_%.spef $(HANDOFF_OUT)/ttd_top/ttd_top_%.spef $(HANDOFF_WORK)/ttd_top/view.sdc \
    scripts/handoff/port_timing.tcl scripts/timing/flat_load.tcl
	mkdir -p $(@D)
	THREADS=$(TIMING_THREADS) SIGNOFF_MODE=func CORNER=$* OUT_DIR=$(@D) CLOCKS=propagated \
	  LANE_NETLIST=$(HANDOFF_OUT)/ttd_lane/ttd_lane.v TOP_NETLIST=$(HANDOFF_OUT)/ttd_top/ttd_top.v \
	  LANE_SPEF=$(HANDOFF_OUT)/ttd_lane/ttd_lane_$*.spef TOP_SPEF=$(HANDOFF_OUT)/ttd_top/ttd_top_$*.spef \
	  SDC_FILE=$(HANDOFF_WORK)/ttd_top/view.sdc \
	  $(FLAT_TIMING_RUN) scripts/handoff/port_timing.tcl > $(@D)/port_timing_$*.log 2>&1 \
	  || { tail -30 $(@D)/port_timing_$*.log; exit 1; }
	tail -n 1 $(@D)/port_timing_$*.log

$(HANDOFF_MODEL_DIR)/model_check_%.rpt: $(HANDOFF_MODEL_DIR)/port_timing_%.tsv $(HANDOFF_OUT)/ttd_top/ttd_top_%.lib \
    $(HANDOFF_OUT)/ttd_top/ttd_top_func.sdc scripts/handoff/model_check.py
	$(PYTHON3) scripts/handoff/model_check.py --model $(HANDOFF_OUT)/ttd_top/ttd_top_$*.lib --flat $< \
	  --sdc $(HANDOFF_OUT)/ttd_top/ttd_top_func.sdc --report $@.tmp || { mv $@.tmp $(@D)/model_check_$*.failed; exit 1; }
	mv $@.tmp $@

# every view with the stage it came from, its checksum and the commit
$(HANDOFF_OUT)/manifest.rst: $(handoff_views) $(handoff_model_reports) $(handoff_pin_reports) scripts/handoff/manifest.py FORCE
	$(PYTHON3) scripts/handoff/manifest.py --out $@ --root $(HANDOFF_OUT) \
	  $(foreach level,$(HANDOFF_LEVELS), \
	    --view $(level) GDS $(HANDOFF_OUT)/$(level)/$(level).gds 'final, $(handoff_dir_$(level))/final/$(level).gds' \
	    --view $(level) netlist $(HANDOFF_OUT)/$(level)/$(level).v 'final, $(handoff_dir_$(level))/final/$(level).v' \
	    --view $(level) LEF $(HANDOFF_OUT)/$(level)/$(level).lef 'eco_last, $(call handoff_db,$(level))' \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	      --view $(level) 'Liberty, $(corner)' $(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib 'eco_last, $(call handoff_db,$(level))' \
	      --view $(level) 'SPEF, $(corner)' $(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef 'eco_last, $(call handoff_db,$(level))') \
	    $(foreach mode,$(HANDOFF_MODES), \
	      --view $(level) 'SDC, $(mode)' $(HANDOFF_OUT)/$(level)/$(level)_$(mode).sdc 'eco_last, $(call handoff_db,$(level))')) \
	  $(foreach report,$(handoff_model_reports) $(handoff_pin_reports),--check $(report))

.PHONY: handoff handoff-views handoff-model-check handoff-pin-check handoff-faults publish-handoff
handoff: $(HANDOFF_OUT)/manifest.rst
handoff-views: $(handoff_views)
handoff-model-check: $(handoff_model_reports)
	@for report in $^; do tail -n 1 $$report; done
handoff-pin-check: $(handoff_pin_reports)
	@for report in $^; do tail -n 1 $$report; done

# the manifest of a release, copied into runs/ to be committed with its run record
publish-handoff:
	@test -n "$(RELEASE)" || { echo "name the release: make publish-handoff RELEASE=1.2"; exit 1; }
	@grep -o 'from commit ``[^`]*`` ([^)]*)' $(HANDOFF_OUT)/manifest.rst | grep '(clean)$$' \
	  || { echo "$(HANDOFF_OUT)/manifest.rst names no clean commit: nothing published"; exit 1; }
	cp $(HANDOFF_OUT)/manifest.rst runs/release-$(RELEASE)-handoff.rst
	@git status --short -- runs

.PRECIOUS: $(HANDOFF_MODEL_DIR)/port_timing_%.tsv

# Each check must fail on a bad input: a model whose hold arc at ahb_haddr[0] is 1 ps too large,
# the fast model against slow flat timing, an abstract with one pin moved by 0.5 um and another
# on the wrong layer (against the GDS and against the pin table), a routed DEF with one pin moved
# by one track, the constraints as written by hand, which source the sign-off helper, and
# written constraints with a line that names a port the lane does not have.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
handoff-faults: THREADS = $(HANDOFF_THREADS)
handoff-faults: $(HANDOFF_OUT)/ttd_top/ttd_top_slow.lib $(HANDOFF_OUT)/ttd_top/ttd_top_fast.lib \
    $(HANDOFF_MODEL_DIR)/port_timing_slow.tsv $(HANDOFF_OUT)/ttd_top/ttd_top_func.sdc $(HANDOFF_OUT)/ttd_lane/ttd_lane_func.sdc \
    $(HANDOFF_OUT)/ttd_lane/ttd_lane.lef $(HANDOFF_OUT)/ttd_lane/ttd_lane.gds $(call handoff_db,ttd_lane) $(SRAM_FAST_LIBS) \
    $(handoff_dir_ttd_lane)/final/ttd_lane.def
	@rm -rf $(HANDOFF_FAULTS); mkdir -p $(HANDOFF_FAULTS)
	@perl -0pe 's/(pin\("ahb_haddr\[0\]"\)(?:(?!pin\().)*?timing_type : hold_rising;\s*rise_constraint\(\w+\) \{\s*values\(")(-?[\d.]+)/$$1 . ($$2 + 1)/se' \
	  $(HANDOFF_OUT)/ttd_top/ttd_top_slow.lib > $(HANDOFF_FAULTS)/hold_shifted.lib
	@test "$$(cmp $(HANDOFF_OUT)/ttd_top/ttd_top_slow.lib $(HANDOFF_FAULTS)/hold_shifted.lib | wc -l)" -eq 1
	@if $(PYTHON3) scripts/handoff/model_check.py --model $(HANDOFF_FAULTS)/hold_shifted.lib --flat $(HANDOFF_MODEL_DIR)/port_timing_slow.tsv \
	    --sdc $(HANDOFF_OUT)/ttd_top/ttd_top_func.sdc --report $(HANDOFF_FAULTS)/hold_shifted.rpt > $(HANDOFF_FAULTS)/hold_shifted.log; then \
	  echo "the model check passed a hold arc 1 ps too large"; exit 1; fi
	@grep -E '^FAIL  hold +ahb_haddr\[0\] +hclk +rise/rise ' $(HANDOFF_FAULTS)/hold_shifted.rpt \
	  || { echo "the model check failed without the shifted arc"; cat $(HANDOFF_FAULTS)/hold_shifted.log; exit 1; }
	@echo "the model check failed as expected on the shifted hold arc: $$(tail -n 1 $(HANDOFF_FAULTS)/hold_shifted.rpt)"
	@if $(PYTHON3) scripts/handoff/model_check.py --model $(HANDOFF_OUT)/ttd_top/ttd_top_fast.lib --flat $(HANDOFF_MODEL_DIR)/port_timing_slow.tsv \
	    --sdc $(HANDOFF_OUT)/ttd_top/ttd_top_func.sdc --report $(HANDOFF_FAULTS)/corner_swapped.rpt > $(HANDOFF_FAULTS)/corner_swapped.log; then \
	  echo "the model check passed the fast model against slow timing"; exit 1; fi
	@echo "the model check failed as expected on the fast model against slow flat timing: $$(tail -n 1 $(HANDOFF_FAULTS)/corner_swapped.rpt)"
	@perl -0pe 's/(PIN dac_data\[0\]\n(?:(?!END dac_data).)*?RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)/$$1 . ($$2 + 0.5) . $$3 . ($$4 + 0.5)/se; \
	  s/(PIN dac_valid\n(?:(?!END dac_valid).)*?LAYER )M5/$${1}M4/s' $(HANDOFF_OUT)/ttd_lane/ttd_lane.lef > $(HANDOFF_FAULTS)/pins_moved.lef
	@test "$$(diff $(HANDOFF_OUT)/ttd_lane/ttd_lane.lef $(HANDOFF_FAULTS)/pins_moved.lef | grep -c '^>')" -eq 2
	@if $(PYTHON_EXE) scripts/handoff/pin_check.py --lef $(HANDOFF_FAULTS)/pins_moved.lef --gds $(HANDOFF_OUT)/ttd_lane/ttd_lane.gds \
	    --tech $(KLAYOUT_TECH) --report $(HANDOFF_FAULTS)/pins_moved.rpt > $(HANDOFF_FAULTS)/pins_moved.log; then \
	  echo "the pin check passed a moved pin and a pin on the wrong layer"; exit 1; fi
	@grep -E '^FAIL  (dac_data\[0\]|dac_valid):' $(HANDOFF_FAULTS)/pins_moved.rpt
	@test $$(grep -cE '^FAIL  (dac_data\[0\]|dac_valid):' $(HANDOFF_FAULTS)/pins_moved.rpt) -eq 2 \
	  || { echo "the pin check did not fail on both pins"; exit 1; }
	@echo "the pin check failed as expected: $$(tail -n 1 $(HANDOFF_FAULTS)/pins_moved.rpt)"
	@if $(PYTHON3) scripts/check_pin_table.py --table flow/ttd_lane/pin_table.csv --tech-lef $(TECH_LEF) --lef $(HANDOFF_FAULTS)/pins_moved.lef \
	    --report $(HANDOFF_FAULTS)/pins_moved_table.rpt > $(HANDOFF_FAULTS)/pins_moved_table.log; then \
	  echo "the pin table check passed a moved pin and a pin on the wrong layer"; exit 1; fi
	@grep -E '^ +(dac_data\[0\] at x|dac_valid on M4, table M5$$)' $(HANDOFF_FAULTS)/pins_moved_table.rpt
	@test $$(grep -cE '^ +(dac_data\[0\] at x|dac_valid on M4, table M5$$)' $(HANDOFF_FAULTS)/pins_moved_table.rpt) -eq 2 \
	  && test $$(grep -c '^ ' $(HANDOFF_FAULTS)/pins_moved_table.rpt) -eq 2 \
	  || { echo "the pin table check did not fail on exactly those two pins"; cat $(HANDOFF_FAULTS)/pins_moved_table.rpt; exit 1; }
	@echo "the pin table check failed as expected on the abstract: $$(tail -n 1 $(HANDOFF_FAULTS)/pins_moved_table.rpt)"
	@perl -0pe 's/(\n *- dac_data\[0\] \+ NET [^;]*?(?:PLACED|FIXED) \( )(\d+)/$$1 . ($$2 + 48)/se' \
	  $(handoff_dir_ttd_lane)/final/ttd_lane.def > $(HANDOFF_FAULTS)/pin_moved.def
	@test "$$(diff $(handoff_dir_ttd_lane)/final/ttd_lane.def $(HANDOFF_FAULTS)/pin_moved.def | grep -c '^>')" -eq 1
	@if $(PYTHON3) scripts/check_pin_table.py --table flow/ttd_lane/pin_table.csv --tech-lef $(TECH_LEF) --def $(HANDOFF_FAULTS)/pin_moved.def \
	    --report $(HANDOFF_FAULTS)/pin_moved_table.rpt > $(HANDOFF_FAULTS)/pin_moved_table.log; then \
	  echo "the pin table check passed a routed DEF with a moved pin"; exit 1; fi
	@grep -E '^ +dac_data\[0\] at x' $(HANDOFF_FAULTS)/pin_moved_table.rpt && test $$(grep -c '^ ' $(HANDOFF_FAULTS)/pin_moved_table.rpt) -eq 1 \
	  || { echo "the pin table check did not fail on exactly the moved pin"; cat $(HANDOFF_FAULTS)/pin_moved_table.rpt; exit 1; }
	@echo "the pin table check failed as expected on the routed DEF: $$(tail -n 1 $(HANDOFF_FAULTS)/pin_moved_table.rpt)"
	@if ( CORNERS=slow SIGNOFF_MODE=func $(call handoff_session,ttd_lane,read_back,$(ttd_lane_SDC),read_back_source,$(HANDOFF_FAULTS)) ) \
	    > /dev/null; then echo "the constraint read-back passed a file that sources the sign-off helper"; exit 1; fi
	@grep -A1 'depend on the session' $(HANDOFF_FAULTS)/read_back_source.log \
	  || { echo "the constraint read-back failed for another cause"; tail -20 $(HANDOFF_FAULTS)/read_back_source.log; exit 1; }
	@echo "the constraint read-back failed as expected on $(ttd_lane_SDC)"
	@{ cat $(HANDOFF_OUT)/ttd_lane/ttd_lane_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(HANDOFF_FAULTS)/unknown_port.sdc
	@if ( CORNERS=slow SIGNOFF_MODE=func $(call handoff_session,ttd_lane,read_back,$(HANDOFF_FAULTS)/unknown_port.sdc,read_back_port,$(HANDOFF_FAULTS)) ) \
	    > /dev/null; then echo "the constraint read-back passed a file that names no port of the level"; exit 1; fi
	@grep -A1 'read with 1 messages' $(HANDOFF_FAULTS)/read_back_port.log \
	  || { echo "the constraint read-back failed for another cause"; tail -20 $(HANDOFF_FAULTS)/read_back_port.log; exit 1; }
	@echo "the constraint read-back failed as expected on a written file with one line added"
