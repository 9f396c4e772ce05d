SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := lane-place

THREADS ?= 8
export THREADS
export FLOW_DIR := flow
export SDC_READ_DIRS ?= /opt/signoff

LANE := build/ttd_lane
TOP := build/ttd_top
PICTURE_DIR := build/pictures

include flow/platform.mk
include flow/ttd_lane/config.mk
include flow/ttd_top/config.mk
include eco.mk
include tools/flow.mk
include tools/sim.mk
include tools/equivalence.mk
include ci.mk
include timing.mk
include signoff.mk
include handoff.mk
include power.mk

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-route lane-eco lane-final lane-abstract lane-equivalence
.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-route top-eco top-final pictures FORCE
lane-synth: $(LANE)/synth/ttd_lane.v
lane-floorplan: $(LANE)/floorplan/ttd_lane.odb
lane-gpl: $(LANE)/gpl/ttd_lane.def
lane-place: $(LANE)/place/ttd_lane.def
lane-cts: $(LANE)/cts/ttd_lane.odb
lane-route: $(LANE)/route/ttd_lane.odb
lane-eco: $(LANE)/eco_last/ttd_lane.odb
lane-final: $(LANE)/final/ttd_lane.def $(LANE)/final/ttd_lane.gds
lane-abstract: $(LANE)/abstract/ttd_lane.lef
lane-equivalence: $(LANE)/equivalence/passed
top-synth: $(TOP)/synth/ttd_top.v
top-floorplan: $(TOP)/floorplan/ttd_top.odb
top-gpl: $(TOP)/gpl/ttd_top.def
top-place: $(TOP)/place/ttd_top.def
top-cts: $(TOP)/cts/ttd_top.odb
top-route: $(TOP)/route/ttd_top.odb
top-eco: $(TOP)/eco_last/ttd_top.odb
top-final: $(TOP)/final/ttd_top.def $(TOP)/final/ttd_top.gds
pictures: $(PICTURE_DIR)/ttd_lane_routed.png $(PICTURE_DIR)/ttd_top_routed.png

# a fresh checkout builds into a plain folder; a working copy may link build to a cache of its own
build:
	mkdir -p build

build/platform/%_fast.lib: $(LIB_DIR)/%.lib | build
	mkdir -p $(@D)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

# a stage runs again when the content of its inputs changes, not their dates:
# its stamp holds a sum of the files and settings, and is rewritten only when that sum moves
stamp = mkdir -p $(@D); sum=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo $$sum > $@; fi

# $(call synthesize,LEVEL[,TOP]): TOP names the module where a variant of a level has a name of its own
synthesize = mkdir -p $(@D); find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +; \
	DESIGN=$(firstword $(2) $(1)) OUT_DIR=$(@D) RTL_FILES='$($(1)_RTL)' SDC_FILE='$($(1)_SDC)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_BLOCK_LIBS='$($(1)_BLOCK_SLOW_LIBS)' \
	SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' SYNTH_KEEP_CELLS='$($(1)_KEEP_CELLS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIKE='$($(1)_LIKE)' \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# $(call layout,LEVEL,STAGE,NETLIST,DATABASE)
layout = mkdir -p $(@D); find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +; \
	$(call layout_session,$(1),$(2),$(3),$(4),$(2))

# $(call layout_session,LEVEL,STAGE,NETLIST,DATABASE,LOG)
layout_session = LEVEL=$(1) OUT_DIR=$(@D) CLOCK_TREE_BUILT=$(if $(filter shift_hold route eco functional_eco final abstract,$(2)),1,0) NETLIST='$(3)' IN_DB='$(4)' SDC_FILE="$${SDC_FILE:-$($(1)_SDC)}" \
	EXTRA_LEFS='$($(1)_BLOCK_LEFS)' EXTRA_SLOW_LIBS='$($(1)_BLOCK_SLOW_LIBS)' \
	EXTRA_FAST_LIBS='$($(1)_BLOCK_FAST_LIBS)' EXTRA_TYPICAL_LIBS='$($(1)_BLOCK_TYPICAL_LIBS)' \
	$(PNR_RUN) flow/scripts/$(2).tcl > $(@D)/$(5).log 2>&1 || { tail -40 $(@D)/$(5).log; exit 1; }

layout_inputs = $(SRAM_FAST_LIBS) $($(1)_BLOCK_SLOW_LIBS) $($(1)_BLOCK_FAST_LIBS) $($(1)_BLOCK_TYPICAL_LIBS) $($(1)_BLOCK_INSERTION) \
	flow/scripts/load.tcl flow/platform.mk tools/flow.mk tools/pnr_settings.tcl flow/$(1)/config.tcl $($(1)_SDC)

# element lane
$(LANE)/synth/inputs.sha: FORCE | build
	@$(call stamp,$(ttd_lane_RTL) $(ttd_lane_SDC) tools/synth.tcl flow/platform.mk flow/ttd_lane/config.mk,$(SYNTH_EFFORT) $(SYNTH_DONT_USE))
$(LANE)/synth/ttd_lane.v: $(LANE)/synth/inputs.sha
	$(call synthesize,ttd_lane)

$(LANE)/floorplan/inputs.sha: $(LANE)/synth/ttd_lane.v $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pin_table.tcl $(addprefix flow/ttd_lane/,die.tcl pins.tcl pin_table.csv pdn.tcl))
$(LANE)/floorplan/ttd_lane.odb: $(LANE)/floorplan/inputs.sha
	$(call layout,ttd_lane,floorplan,$(LANE)/synth/ttd_lane.v,)

$(LANE)/gpl/inputs.sha: $(LANE)/floorplan/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/gpl.tcl flow/scripts/scan_stitch.tcl flow/scripts/checks.tcl)
$(LANE)/gpl/ttd_lane.odb: $(LANE)/gpl/inputs.sha
	$(call layout,ttd_lane,gpl,,$(LANE)/floorplan/ttd_lane.odb)
$(LANE)/gpl/ttd_lane.def $(LANE)/gpl/ttd_lane.v: $(LANE)/gpl/ttd_lane.odb ;

$(LANE)/place/inputs.sha: $(LANE)/gpl/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/place.tcl flow/scripts/timing_report.tcl)
$(LANE)/place/ttd_lane.odb: $(LANE)/place/inputs.sha
	$(call layout,ttd_lane,place,,$(LANE)/gpl/ttd_lane.odb)
$(LANE)/place/ttd_lane.def: $(LANE)/place/ttd_lane.odb ;

$(LANE)/cts/inputs.sha: $(LANE)/place/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/cts.tcl flow/ttd_lane/clock_balance.tcl flow/scripts/clock_delay.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(LANE)/cts/ttd_lane.odb: $(LANE)/cts/inputs.sha
	$(call layout,ttd_lane,cts,,$(LANE)/place/ttd_lane.odb)

# hold repair in shift mode, where every domain runs on test_clk
$(LANE)/shift/inputs.sha: $(LANE)/cts/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/shift_hold.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(LANE)/shift/ttd_lane.odb: $(LANE)/shift/inputs.sha
	export SIGNOFF_MODE=shift; $(call layout,ttd_lane,shift_hold,,$(LANE)/cts/ttd_lane.odb)

$(LANE)/route/inputs.sha: $(LANE)/shift/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/route.tcl)
$(LANE)/route/ttd_lane.odb: $(LANE)/route/inputs.sha
	$(call layout,ttd_lane,route,,$(LANE)/shift/ttd_lane.odb)

# the last misses mended on the routed database: every repair in functional mode, then the hold
# of the paths that only shift times, then setup and hold again on the wires that those left
$(LANE)/eco/inputs.sha: $(LANE)/route/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/eco.tcl flow/scripts/timing_report.tcl)
$(LANE)/eco/ttd_lane.odb: $(LANE)/eco/inputs.sha
	$(call layout,ttd_lane,eco,,$(LANE)/route/ttd_lane.odb)

$(LANE)/eco_shift/inputs.sha: $(LANE)/eco/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/eco.tcl flow/scripts/timing_report.tcl)
$(LANE)/eco_shift/ttd_lane.odb: $(LANE)/eco_shift/inputs.sha
	export SIGNOFF_MODE=shift; $(call layout,ttd_lane,eco,,$(LANE)/eco/ttd_lane.odb)

$(LANE)/eco_last/inputs.sha: $(LANE)/eco_shift/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/eco.tcl flow/scripts/timing_report.tcl)
$(LANE)/eco_last/ttd_lane.odb: $(LANE)/eco_last/inputs.sha
	export ECO_DESIGN_REPAIR=0; $(call layout,ttd_lane,eco,,$(LANE)/eco_shift/ttd_lane.odb)

$(LANE)/final/inputs.sha: $(LANE)/eco_last/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/final.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(LANE)/final/ttd_lane.def: $(LANE)/final/inputs.sha
	$(call layout,ttd_lane,final,,$(LANE)/eco_last/ttd_lane.odb)
$(LANE)/final/ttd_lane.v $(LANE)/final/ttd_lane.spef: $(LANE)/final/ttd_lane.def ;

# GDS: the routed DEF with the cells' own layouts; the abstract SRAMs have none
PYTHON_EXE ?= python3
# $(call merge_gds,LEVEL,MORE_LEFS,MORE_GDS)
merge_gds = $(PYTHON_EXE) scripts/gds_merge.py --def $< --tech $(KLAYOUT_TECH) \
	$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(2),--lef $(lef)) \
	$(foreach gds,$(CELL_GDS) $(3),--gds $(gds)) --allow-empty 'fake*' --out $@ > $(@D)/gds.log 2>&1 \
	|| { tail -20 $(@D)/gds.log; exit 1; }

$(LANE)/final/ttd_lane.gds: $(LANE)/final/ttd_lane.def scripts/gds_merge.py
	$(call merge_gds,ttd_lane,,)

# the lane's abstract for the top: one timing view per corner, each in a session of its own
$(LANE)/abstract/inputs.sha: $(LANE)/eco_last/ttd_lane.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_lane) flow/scripts/abstract.tcl flow/scripts/clock_delay.tcl)
$(LANE)/abstract/ttd_lane.lef: $(LANE)/abstract/inputs.sha
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	grep -v '^ *set_driving_cell' $(ttd_lane_SDC) > $(@D)/view.sdc
	for corner in fast typical slow; do \
	  CORNERS=$$corner SDC_FILE=$(@D)/view.sdc \
	    $(call layout_session,ttd_lane,abstract,,$(LANE)/eco_last/ttd_lane.odb,abstract_$$corner); \
	done
$(LANE)/abstract/ttd_lane_slow.lib $(LANE)/abstract/ttd_lane_fast.lib $(LANE)/abstract/ttd_lane_typical.lib: $(LANE)/abstract/ttd_lane.lef ;
$(LANE)/abstract/ttd_lane_slow.insertion: $(LANE)/abstract/ttd_lane.lef ;

# top
$(TOP)/synth/inputs.sha: $(LANE)/abstract/ttd_lane.lef FORCE | build
	@$(call stamp,$(ttd_top_RTL) $(ttd_top_SDC) $(ttd_top_BLOCK_SLOW_LIBS) tools/synth.tcl flow/platform.mk flow/ttd_top/config.mk,$(SYNTH_EFFORT) $(SYNTH_DONT_USE))
$(TOP)/synth/ttd_top.v: $(TOP)/synth/inputs.sha
	$(call synthesize,ttd_top)

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/ttd_top.v $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(ttd_top_BLOCK_LEFS) $(call layout_inputs,ttd_top) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pin_table.tcl $(addprefix flow/ttd_top/,die.tcl macros.tcl pins.tcl pin_table.csv pdn.tcl))
$(TOP)/floorplan/ttd_top.odb: $(TOP)/floorplan/inputs.sha
	$(call layout,ttd_top,floorplan,$(TOP)/synth/ttd_top.v,)

$(TOP)/gpl/inputs.sha: $(TOP)/floorplan/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/gpl.tcl flow/ttd_top/clock_cells.tcl flow/scripts/scan_stitch.tcl flow/scripts/checks.tcl)
$(TOP)/gpl/ttd_top.odb: $(TOP)/gpl/inputs.sha
	$(call layout,ttd_top,gpl,,$(TOP)/floorplan/ttd_top.odb)
$(TOP)/gpl/ttd_top.def $(TOP)/gpl/ttd_top.v: $(TOP)/gpl/ttd_top.odb ;

$(TOP)/place/inputs.sha: $(TOP)/gpl/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/place.tcl flow/scripts/timing_report.tcl)
$(TOP)/place/ttd_top.odb: $(TOP)/place/inputs.sha
	$(call layout,ttd_top,place,,$(TOP)/gpl/ttd_top.odb)
$(TOP)/place/ttd_top.def: $(TOP)/place/ttd_top.odb ;

$(TOP)/cts/inputs.sha: $(TOP)/place/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/cts.tcl flow/ttd_top/clock_trunks.tcl flow/ttd_top/clock_balance.tcl flow/scripts/clock_delay.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(TOP)/cts/ttd_top.odb: $(TOP)/cts/inputs.sha
	$(call layout,ttd_top,cts,,$(TOP)/place/ttd_top.odb)

# hold repair in shift mode, where every domain runs on test_clk
$(TOP)/shift/inputs.sha: $(TOP)/cts/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/shift_hold.tcl flow/ttd_top/test_clock_balance.tcl flow/ttd_top/shift_ports.tcl flow/scripts/clock_delay.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(TOP)/shift/ttd_top.odb: $(TOP)/shift/inputs.sha
	export SIGNOFF_MODE=shift; $(call layout,ttd_top,shift_hold,,$(TOP)/cts/ttd_top.odb)

$(TOP)/route/inputs.sha: $(TOP)/shift/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/route.tcl)
$(TOP)/route/ttd_top.odb: $(TOP)/route/inputs.sha
	$(call layout,ttd_top,route,,$(TOP)/shift/ttd_top.odb)

# the last misses mended on the routed database: every repair in functional mode, then the hold
# of the paths that only shift times, then setup and hold again on the wires that those left
$(TOP)/eco/inputs.sha: $(TOP)/route/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/eco.tcl flow/scripts/timing_report.tcl)
$(TOP)/eco/ttd_top.odb: $(TOP)/eco/inputs.sha
	$(call layout,ttd_top,eco,,$(TOP)/route/ttd_top.odb)

$(TOP)/eco_shift/inputs.sha: $(TOP)/eco/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/eco.tcl flow/scripts/timing_report.tcl flow/ttd_top/shift_ports.tcl flow/scripts/clock_delay.tcl)
$(TOP)/eco_shift/ttd_top.odb: $(TOP)/eco_shift/inputs.sha
	export SIGNOFF_MODE=shift; $(call layout,ttd_top,eco,,$(TOP)/eco/ttd_top.odb)

$(TOP)/eco_last/inputs.sha: $(TOP)/eco_shift/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/eco.tcl flow/scripts/timing_report.tcl)
$(TOP)/eco_last/ttd_top.odb: $(TOP)/eco_last/inputs.sha
	export ECO_DESIGN_REPAIR=0; $(call layout,ttd_top,eco,,$(TOP)/eco_shift/ttd_top.odb)

$(TOP)/final/inputs.sha: $(TOP)/eco_last/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/final.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(TOP)/final/ttd_top.def: $(TOP)/final/inputs.sha
	$(call layout,ttd_top,final,,$(TOP)/eco_last/ttd_top.odb)
$(TOP)/final/ttd_top.v $(TOP)/final/ttd_top.spef: $(TOP)/final/ttd_top.def ;

$(TOP)/final/ttd_top.gds: $(TOP)/final/ttd_top.def $(LANE)/final/ttd_lane.gds scripts/gds_merge.py
	$(call merge_gds,ttd_top,$(ttd_top_BLOCK_LEFS),$(LANE)/final/ttd_lane.gds)

# pictures of the routed levels, drawn by OpenROAD from the final DEF at four times their width
# and averaged down to a few colours, which keeps them small; make publish copies them into doc/images
PICTURE_SCALE := 4
define picture_rules
build/$(1)/final/picture.sha: build/$(1)/final/$(1).def FORCE
	@$$(call stamp,$$< flow/scripts/picture.tcl flow/$(1)/config.tcl,$(PICTURE_SCALE))
$(PICTURE_DIR)/$(1)_routed.png: build/$(1)/final/picture.sha
	mkdir -p $$(@D)
	LEVEL=$(1) DEF_FILE=build/$(1)/final/$(1).def IMAGE=build/$(1)/final/picture.png PICTURE_SCALE=$(PICTURE_SCALE) \
	  EXTRA_LEFS='$$($(1)_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/scripts/picture.tcl > build/$(1)/final/picture.log 2>&1
	convert build/$(1)/final/picture.png -resize $$$$((100 / $(PICTURE_SCALE)))% -colors 16 \
	  -set comment 'routed layout of $(1), drawn by make pictures from build/$(1)/final/$(1).def' \
	  -define png:exclude-chunks=date,time $$@
endef
$(foreach level,ttd_lane ttd_top,$(eval $(call picture_rules,$(level))))

# the top as placed, with the lanes and SRAMs outlined and named, because the wires hide them in the
# routed picture. The placed DEF holds the same macro positions as the final one.
pictures: $(PICTURE_DIR)/ttd_top_placed.png
$(TOP)/place/picture.sha: $(TOP)/place/ttd_top.def FORCE
	@$(call stamp,$< flow/scripts/picture_placement.tcl flow/ttd_top/config.tcl,$(PICTURE_SCALE))
$(PICTURE_DIR)/ttd_top_placed.png: $(TOP)/place/picture.sha
	mkdir -p $(@D)
	LEVEL=ttd_top DEF_FILE=$(TOP)/place/ttd_top.def IMAGE=$(TOP)/place/picture.png OVERLAY=$(TOP)/place/picture.mvg \
	  PICTURE_SCALE=$(PICTURE_SCALE) EXTRA_LEFS='$(ttd_top_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/scripts/picture_placement.tcl > $(TOP)/place/picture.log 2>&1
	convert $(TOP)/place/picture.png -resize $$((100 / $(PICTURE_SCALE)))% -draw "$$(< $(TOP)/place/picture.mvg)" -colors 16 \
	  -set comment 'placed layout of ttd_top with its macros outlined, drawn by make pictures from $(TOP)/place/ttd_top.def' \
	  -define png:exclude-chunks=date,time $@

FORCE:
