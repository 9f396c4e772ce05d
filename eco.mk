# Functional ECO 1 (release 1.3): the feedback time-out, on release 1.2's routed top.
# The frozen sources stay as they are. The patches in eco/eco1 are applied to a copy under
# build/eco1/src, which the ECO's synthesis, bench and sign-off read.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb tests/cases model
ECO1_COPIED_FILES = $(shell find $(ECO1_COPIED) -type f | sort)

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1)/synth/ttd_top.v

# a patch that does not apply exactly, without fuzz, stops the build
$(ECO1_SRC)/inputs.sha: FORCE | build
	@$(call stamp,$(ECO1_COPIED_FILES) $(ECO1_PATCHES) eco.mk,)
$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	for folder in $(ECO1_COPIED); do mkdir -p $(@D)/$$(dirname $$folder); cp -r $$folder $(@D)/$$folder; done
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	! find $(@D) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# the patched RTL, synthesized as the base top is and with its operators built as there
ttd_top_eco1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(ttd_top_RTL))
ttd_top_eco1_SDC = $(ttd_top_SDC)
ttd_top_eco1_BLOCK_SLOW_LIBS = $(ttd_top_BLOCK_SLOW_LIBS)
ttd_top_eco1_BLACKBOXES = $(ttd_top_BLACKBOXES)
ttd_top_eco1_KEEP_CELLS = $(ttd_top_KEEP_CELLS)
ttd_top_eco1_LIKE = $(TOP)/synth/choices.txt

$(ECO1)/synth/inputs.sha: $(ECO1_SRC)/applied $(TOP)/synth/ttd_top.v $(LANE)/abstract/ttd_lane.lef FORCE
	@$(call stamp,$(ttd_top_eco1_RTL) $(ttd_top_SDC) $(ttd_top_BLOCK_SLOW_LIBS) $(ttd_top_eco1_LIKE) tools/synth.tcl flow/platform.mk flow/ttd_top/config.mk,$(SYNTH_EFFORT) $(SYNTH_DONT_USE))
$(ECO1)/synth/ttd_top.v: $(ECO1)/synth/inputs.sha
	$(call synthesize,ttd_top_eco1,ttd_top)

# The logic patch on release 1.2's routed top. The delta (eco/eco1/delta.sv) gives each changed
# register's new input from its old one and the registers around it, and is synthesized alone.
# Its gates are added to the start layout at the nets that eco/eco1/delta_ports.txt names, the new
# cells legalized among the locked start cells, and the changed nets routed again.
ECO1_START_DB := $(TOP)/eco_last/ttd_top.odb
ECO1_LIBS = $(SYNTH_LIBS) $(call cell_libs,SL,SS) $(SRAM_LIBS) $(ttd_top_BLOCK_SLOW_LIBS)

eco1_delta_RTL = eco/eco1/delta.sv
eco1_delta_SDC = eco/eco1/delta.sdc
eco1_delta_BLOCK_SLOW_LIBS =
eco1_delta_BLACKBOXES =
eco1_delta_KEEP_CELLS =

$(ECO1)/delta/inputs.sha: FORCE | build
	@$(call stamp,$(eco1_delta_RTL) $(eco1_delta_SDC) tools/synth.tcl flow/platform.mk,$(SYNTH_EFFORT) $(SYNTH_DONT_USE))
$(ECO1)/delta/eco1_delta.v: $(ECO1)/delta/inputs.sha
	$(call synthesize,eco1_delta)

$(ECO1)/eco_last/inputs.sha: $(ECO1)/synth/ttd_top.v $(ECO1)/delta/eco1_delta.v $(ECO1_START_DB) $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(ECO1)/delta/eco1_delta.v $(ECO1_START_DB) $(TOP)/gpl/gpl.log $(call layout_inputs,ttd_top) eco/eco1/delta_ports.txt scripts/eco/netlist.py scripts/eco/delta_patch.py flow/scripts/functional_eco.tcl flow/scripts/timing_report.tcl,)
$(ECO1)/eco_last/ttd_top.odb: $(ECO1)/eco_last/inputs.sha
	mkdir -p $(@D); find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	$(PYTHON3) scripts/eco/delta_patch.py $(ECO1)/delta/eco1_delta.v --ports eco/eco1/delta_ports.txt \
	  --patched $(ECO1)/synth/ttd_top.v $(foreach lib,$(ECO1_LIBS),--lib $(lib)) --out $(@D)/delta_patch.tcl \
	  > $(@D)/delta_patch.log 2>&1 || { cat $(@D)/delta_patch.log; exit 1; }
	export ECO_PATCH_TCL=$(@D)/delta_patch.tcl SCAN_LOG=$(TOP)/gpl/gpl.log; $(call layout_session,ttd_top,functional_eco,,$(ECO1_START_DB),functional_eco)

# extraction, netlist, DEF and GDS of the ECO top, as for the base top
$(ECO1)/final/inputs.sha: $(ECO1)/eco_last/ttd_top.odb $(SRAM_FAST_LIBS) FORCE
	@$(call stamp,$< $(call layout_inputs,ttd_top) flow/scripts/final.tcl flow/scripts/timing_report.tcl flow/scripts/checks.tcl)
$(ECO1)/final/ttd_top.def: $(ECO1)/final/inputs.sha
	$(call layout,ttd_top,final,,$(ECO1)/eco_last/ttd_top.odb)
$(ECO1)/final/ttd_top.v $(ECO1)/final/ttd_top.spef: $(ECO1)/final/ttd_top.def ;

$(ECO1)/final/ttd_top.gds: $(ECO1)/final/ttd_top.def $(LANE)/final/ttd_lane.gds scripts/gds_merge.py
	$(call merge_gds,ttd_top,$(ttd_top_BLOCK_LEFS),$(LANE)/final/ttd_lane.gds)

.PHONY: eco1-final
eco1-final: $(ECO1)/final/ttd_top.def $(ECO1)/final/ttd_top.gds

# The project's own checks on the ECO top with its lanes, each as on the base top, writing into
# build/eco1/. The scan shift traces the chains of the ECO netlist and holds them to the ECO's
# chain table, in which the added register's chain is one flop longer.
ECO1_TIMING = TIMING_DIR=$(ECO1)/timing TIMING_TOP_NETLIST=$(ECO1)/final/ttd_top.v TIMING_TOP_DEF=$(ECO1)/final/ttd_top.def
ECO1_CHECKS := eco1-scan-shift eco1-reset-known eco1-flat-timing eco1-clock-tree-report eco1-ratio-crossings \
	eco1-beam-inputs eco1-pass-through eco1-dac-group eco1-slvt-share eco1-hold-buffers eco1-pin-table \
	eco1-equivalence-final

.PHONY: $(filter-out eco1-equivalence-final,$(ECO1_CHECKS))
eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top DFT_DIR=$(ECO1)/dft SCAN_TOP_NETLIST=$(ECO1)/final/ttd_top.v \
	  SCAN_TOP_LOG=$(ECO1)/eco_last/scan.log

eco1-reset-known:
	$(MAKE) --no-print-directory reset-known-netlist DFT_DIR=$(ECO1)/dft RESET_NETLIST=$(ECO1)/final/ttd_top.v

eco1-flat-timing eco1-clock-tree-report eco1-ratio-crossings eco1-beam-inputs eco1-pass-through eco1-dac-group eco1-slvt-share:
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_TIMING)

eco1-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers HOLD_DIR_ttd_top=$(ECO1)/final HOLD_OUT=$(ECO1)/timing/hold_buffers

eco1-pin-table: $(ECO1)/final/ttd_top.def
	$(PYTHON3) scripts/check_pin_table.py --table flow/ttd_top/pin_table.csv --tech-lef $(TECH_LEF) \
	  --def $(ECO1)/final/ttd_top.def --report $(ECO1)/final/pin_table.rpt

# the routed ECO top, and its new cells marked in the area that they take
.PHONY: eco1-pictures
eco1-pictures: $(PICTURE_DIR)/ttd_top_eco1_routed.png $(PICTURE_DIR)/ttd_top_eco1_cells.png
$(PICTURE_DIR)/ttd_top_eco1_routed.png: $(ECO1)/final/ttd_top.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	LEVEL=ttd_top DEF_FILE=$< IMAGE=$(ECO1)/final/picture.png PICTURE_SCALE=$(PICTURE_SCALE) \
	  EXTRA_LEFS='$(ttd_top_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/scripts/picture.tcl > $(ECO1)/final/picture.log 2>&1
	convert $(ECO1)/final/picture.png -resize $$((100 / $(PICTURE_SCALE)))% -colors 16 \
	  -set comment 'routed layout of ttd_top with ECO 1, drawn by make eco1-pictures from $<' \
	  -define png:exclude-chunks=date,time $@
$(PICTURE_DIR)/ttd_top_eco1_cells.png: $(ECO1)/final/ttd_top.def flow/scripts/picture_eco.tcl
	mkdir -p $(@D)
	LEVEL=ttd_top DEF_FILE=$< IMAGE=$(ECO1)/final/cells.png OVERLAY=$(ECO1)/final/cells.mvg \
	  ECO_CELLS='eco1_* u_obs_path.u_capture.timeout*' EXTRA_LEFS='$(ttd_top_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/scripts/picture_eco.tcl > $(ECO1)/final/cells_picture.log 2>&1
	convert $(ECO1)/final/cells.png -draw "$$(< $(ECO1)/final/cells.mvg)" -colors 32 \
	  -set comment 'the cells of ECO 1 marked red among the cells of the routed top, drawn by make eco1-pictures from $<' \
	  -define png:exclude-chunks=date,time $@
