# poppy runs on netlists: scan shift through every chain, known outputs after reset,
# and the divider phase on the top's netlist, with and without the layout's delays
SIM_THREADS ?= 4
PYTHON3 ?= /usr/bin/python3
DFT_DIR := build/dft
POPPY_RUN = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(DFT_DIR)/cache

KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv

# the routed netlist where there is one, else the placed one
newest_netlist = $(firstword $(wildcard build/$(1)/final/$(1).v) build/$(1)/gpl/$(1).v)
SCAN_LANE_NETLIST ?= $(call newest_netlist,ttd_lane)
SCAN_TOP_NETLIST ?= $(call newest_netlist,ttd_top)
RESET_NETLIST ?= $(TOP)/synth/ttd_top.v
DIVIDER_NETLIST ?= $(firstword $(wildcard $(TOP)/final/ttd_top.v $(TOP)/gpl/ttd_top.v) $(TOP)/synth/ttd_top.v)

# $(call sim_netlist,NETLIST,COPY,OTHER FILES): a copy whose cells all have kit models
sim_netlist = $(PYTHON3) scripts/sim_netlist.py $(1) $(2) --models $(KIT_MODELS) --others $(SRAM_MODELS) $(3)

# $(call need_file,FILE,LABEL)
need_file = test -f $(1) || { echo "$(2) FAIL: $(1) is missing"; exit 1; }

# $(call last_line_is,LOG,PREFIX)
last_line_is = case "$$(tail -n 1 $(1))" in "$(2)"*) true ;; *) false ;; esac

.PHONY: scan-shift-lane scan-shift-top reset-known reset-known-rtl reset-known-netlist divider-phase-netlist

# $(call scan_shift,NAME,NETLIST,BLOCK NETLISTS,TOP,TRACE OPTIONS,DEFINES)
# the chains are traced from the netlist and checked against the layout logs; the flush must then
# pass on the netlist and fail on a copy in which one SI pin of chain 1 is tied to 0
define scan_shift
	@$(call need_file,$(2),SCAN)
	@rm -rf $(DFT_DIR)/$(1); mkdir -p $(DFT_DIR)/$(1)
	@status=0; $(PYTHON3) scripts/scan_chains.py $(2) $(3) --top $(4) $(5) --report $(DFT_DIR)/$(1)/chains.txt \
	  --plusargs $(DFT_DIR)/$(1)/expected.args --break-chain 1 --broken $(DFT_DIR)/$(1)/broken.v \
	  > $(DFT_DIR)/$(1)/chains.log 2>&1 || status=$$?; cat $(DFT_DIR)/$(1)/chains.log; \
	  if [ $$status -ne 0 ]; then echo "SCAN FAIL: chains of $(2) not traced"; exit 1; fi
	@$(call sim_netlist,$(2),$(DFT_DIR)/$(1)/netlist.v,$(3))
	@$(call sim_netlist,$(DFT_DIR)/$(1)/broken.v,$(DFT_DIR)/$(1)/broken_sim.v,$(3))
	@blocks=""; for block in $(3); do \
	  copy=$(DFT_DIR)/$(1)/block_$$(basename $$block); \
	  $(call sim_netlist,$$block,$$copy,) || exit 1; blocks="$$blocks $$copy"; done; \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $$blocks $(DFT_DIR)/$(1)/netlist.v tb/scan_shift_tb.sv > $(DFT_DIR)/$(1)/good.f; \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $$blocks $(DFT_DIR)/$(1)/broken_sim.v tb/scan_shift_tb.sv > $(DFT_DIR)/$(1)/broken.f
	@start=$$(date +%s); status=0; \
	  $(POPPY_RUN) -f $(DFT_DIR)/$(1)/good.f $(6) $$(cat $(DFT_DIR)/$(1)/expected.args) --top scan_shift_tb \
	    > $(DFT_DIR)/$(1)/good.log 2>&1 || status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^(chain|ERROR)' $(DFT_DIR)/$(1)/good.log || true; \
	  if [ $$status -ne 0 ] || ! $(call last_line_is,$(DFT_DIR)/$(1)/good.log,SCAN PASS); then \
	    tail -n 5 $(DFT_DIR)/$(1)/good.log; echo "SCAN FAIL $(1): flush of $(2)"; exit 1; fi; \
	  echo "$(1) flush of $(2): $$(tail -n 1 $(DFT_DIR)/$(1)/good.log), $$seconds s" > $(DFT_DIR)/$(1)/summary.txt
	@$(POPPY_RUN) -f $(DFT_DIR)/$(1)/broken.f $(6) $$(cat $(DFT_DIR)/$(1)/expected.args) --top scan_shift_tb \
	    > $(DFT_DIR)/$(1)/broken.log 2>&1 || true; \
	  grep -E '^ERROR' $(DFT_DIR)/$(1)/broken.log | sed 's/^/broken copy: /' || true; \
	  if ! $(call last_line_is,$(DFT_DIR)/$(1)/broken.log,SCAN FAIL) || ! grep -q '^ERROR chain 1:' $(DFT_DIR)/$(1)/broken.log; then \
	    tail -n 5 $(DFT_DIR)/$(1)/broken.log; echo "SCAN FAIL $(1): the flush did not catch the broken chain 1"; exit 1; fi
	@cat $(DFT_DIR)/$(1)/summary.txt
	@echo "SCAN PASS $(1): $$(cat $(DFT_DIR)/$(1)/chains.txt | wc -l) chains flushed on $(2), broken chain 1 caught"
endef

scan-shift-lane: | build
	$(call scan_shift,scan_lane,$(SCAN_LANE_NETLIST),,ttd_lane,--log $(LANE)/gpl/gpl.log,)

# a functional ECO that adds scan flops gives its own table of the top's chains
SCAN_TOP_LOG ?= $(TOP)/gpl/gpl.log
scan-shift-top: | build
	@$(call need_file,$(SCAN_LANE_NETLIST),SCAN)
	$(call scan_shift,scan_top,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),ttd_top,--log $(SCAN_TOP_LOG) --block-log ttd_lane=$(LANE)/gpl/gpl.log,-DSCAN_TOP)

# $(call reset_run,NAME,FILES): known outputs in reset and after release, from X
define reset_run
	@mkdir -p $(DFT_DIR)/reset
	@printf '%s\n' $(2) tb/reset_known_tb.sv > $(DFT_DIR)/reset/$(1).f
	@status=0; $(POPPY_RUN) -f $(DFT_DIR)/reset/$(1).f --top reset_known_tb > $(DFT_DIR)/reset/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(in reset|after release|ERROR)' $(DFT_DIR)/reset/$(1).log | sed 's/^/$(1): /' || true; \
	  if [ $$status -ne 0 ] || ! $(call last_line_is,$(DFT_DIR)/reset/$(1).log,RESET PASS); then \
	    tail -n 1 $(DFT_DIR)/reset/$(1).log; exit 1; fi
endef

RESET_RTL_FILES = $(ttd_top_RTL) $(SRAM_MODELS) $(KIT_MODELS)

# the reset of the AHB state register is dropped from a copy of the RTL; ahb_hreadyout and
# ahb_hresp must then show unknown
reset-known-rtl: | build
	$(call reset_run,rtl,$(RESET_RTL_FILES))
	@mkdir -p $(DFT_DIR)/reset/fault
	@sed '/^ *state <= STATE_READY;$$/d' rtl/regfile/ahb_slave.sv > $(DFT_DIR)/reset/fault/ahb_slave.sv
	@test "$$(diff rtl/regfile/ahb_slave.sv $(DFT_DIR)/reset/fault/ahb_slave.sv | grep -c '^<')" -eq 1 \
	  || { echo "RESET FAIL: the fault was not placed in the copy of ahb_slave.sv"; exit 1; }
	@printf '%s\n' $(subst rtl/regfile/ahb_slave.sv,$(DFT_DIR)/reset/fault/ahb_slave.sv,$(RESET_RTL_FILES)) \
	  tb/reset_known_tb.sv > $(DFT_DIR)/reset/fault.f
	@$(POPPY_RUN) -f $(DFT_DIR)/reset/fault.f --top reset_known_tb > $(DFT_DIR)/reset/fault.log 2>&1 || true; \
	  grep -E '^ERROR' $(DFT_DIR)/reset/fault.log | sed 's/^/state reset removed: /' || true; \
	  if ! $(call last_line_is,$(DFT_DIR)/reset/fault.log,RESET FAIL) || ! grep -q 'ahb_hreadyout' $(DFT_DIR)/reset/fault.log; then \
	    echo "RESET FAIL: an unreset AHB state register went unseen"; exit 1; fi
	@echo "RESET PASS rtl: no control output unknown, an unreset state register caught"

# the synthesized top with the lane's RTL in each lane
reset-known-netlist: | build
	@$(call need_file,$(RESET_NETLIST),RESET)
	@mkdir -p $(DFT_DIR)/reset
	@$(call sim_netlist,$(RESET_NETLIST),$(DFT_DIR)/reset/netlist.v,$(ttd_lane_RTL))
	$(call reset_run,netlist,$(KIT_MODELS) $(SRAM_MODELS) $(ttd_lane_RTL) $(DFT_DIR)/reset/netlist.v)
	@echo "RESET PASS netlist: no control output unknown on $(RESET_NETLIST) with the lane RTL"

reset-known: reset-known-rtl reset-known-netlist
	@echo "RESET PASS rtl and $(RESET_NETLIST)"

# the divider bench drives a harness that stands for the clocks module and reads the divider's
# gates and reset synchronizers inside the top's netlist by their instance names; a copy of the
# netlist whose quarter gate takes the half gate's enable must fail
DIVIDER_GATES := u_clocks.u_divider.u_gate
divider-phase-netlist: | build
	@$(call need_file,$(DIVIDER_NETLIST),DIVIDER)
	@rm -rf $(DFT_DIR)/divider; mkdir -p $(DFT_DIR)/divider
	@$(call sim_netlist,$(DIVIDER_NETLIST),$(DFT_DIR)/divider/netlist.v,$(ttd_lane_RTL))
	@$(PYTHON3) scripts/netlist_fault.py $(DFT_DIR)/divider/netlist.v $(DFT_DIR)/divider/fault.v \
	  --instance $(DIVIDER_GATES)_qtr.u_icg --pin ENA --net-of $(DIVIDER_GATES)_half.u_icg.ENA
	@for run in netlist fault; do \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(ttd_lane_RTL) $(DFT_DIR)/divider/$$run.v \
	    tb/divider_netlist_harness.sv tb/divider_phase_tb.sv > $(DFT_DIR)/divider/$$run.f; done
	@status=0; $(POPPY_RUN) -f $(DFT_DIR)/divider/netlist.f --top divider_phase_tb > $(DFT_DIR)/divider/netlist.log 2>&1 || status=$$?; \
	  grep -E '^release|releases|ERROR|[Ee]rror' $(DFT_DIR)/divider/netlist.log | head -20 || true; \
	  seen=$$(grep -c 'counter synchronizer released, clk_half and clk_qtr rose' $(DFT_DIR)/divider/netlist.log || true); \
	  if [ $$status -ne 0 ] || [ $$seen -lt 6 ] || ! $(call last_line_is,$(DFT_DIR)/divider/netlist.log,BENCH PASS); then \
	    echo "DIVIDER FAIL on $(DIVIDER_NETLIST)"; exit 1; fi
	@status=0; $(POPPY_RUN) -f $(DFT_DIR)/divider/fault.f --top divider_phase_tb > $(DFT_DIR)/divider/fault.log 2>&1 || status=$$?; \
	  grep -m 3 -E 'ERROR|[Ee]rror' $(DFT_DIR)/divider/fault.log | sed 's/^/quarter gate on the half enable: /' || true; \
	  if [ $$status -eq 0 ] && $(call last_line_is,$(DFT_DIR)/divider/fault.log,BENCH PASS); then \
	    echo "DIVIDER FAIL: a quarter gate on the half enable went unseen"; exit 1; fi
	@echo "DIVIDER PASS on $(DIVIDER_NETLIST), a quarter gate on the half enable caught"

# divider phase with the layout's delays: laypnr writes one SDF a corner from the routed database,
# each corner in a session of its own; the inputs are read where they stand and never rebuilt
DIVIDER_DB ?= $(TOP)/eco_last/ttd_top.odb
DIVIDER_SPEF ?= $(TOP)/final/ttd_top.spef
DIVIDER_TIMED_NETLIST ?= $(TOP)/final/ttd_top.v
DIVIDER_LANE_VIEWS ?= $(LANE)/abstract
DIVIDER_TIMED_DIR ?= $(DFT_DIR)/divider_timed
DIVIDER_CORNERS := slow fast

.PHONY: divider-sdf
divider-sdf: THREADS = $(SIM_THREADS)
divider-sdf: | build
	@for file in $(DIVIDER_DB) $(DIVIDER_SPEF) $(SRAM_FAST_LIBS) \
	  $(addprefix $(DIVIDER_LANE_VIEWS)/,ttd_lane.lef ttd_lane_slow.lib ttd_lane_fast.lib ttd_lane_typical.lib); do \
	  $(call need_file,$$file,DIVIDER) || exit 1; done
	@mkdir -p $(DIVIDER_TIMED_DIR)
	@for corner in $(DIVIDER_CORNERS); do \
	  start=$$(date +%s); rm -f $(DIVIDER_TIMED_DIR)/ttd_top_$$corner.sdf; \
	  LEVEL=ttd_top OUT_DIR=$(DIVIDER_TIMED_DIR) CORNERS=$$corner CLOCK_TREE_BUILT=1 NETLIST= IN_DB=$(DIVIDER_DB) \
	    SDC_FILE=$(ttd_top_SDC) SPEF_FILE=$(DIVIDER_SPEF) EXTRA_LEFS=$(DIVIDER_LANE_VIEWS)/ttd_lane.lef \
	    EXTRA_SLOW_LIBS=$(DIVIDER_LANE_VIEWS)/ttd_lane_slow.lib EXTRA_FAST_LIBS=$(DIVIDER_LANE_VIEWS)/ttd_lane_fast.lib \
	    EXTRA_TYPICAL_LIBS=$(DIVIDER_LANE_VIEWS)/ttd_lane_typical.lib \
	    $(PNR_RUN) flow/scripts/sdf.tcl > $(DIVIDER_TIMED_DIR)/sdf_$$corner.log 2>&1 \
	    || { tail -20 $(DIVIDER_TIMED_DIR)/sdf_$$corner.log; echo "DIVIDER FAIL: no $$corner SDF"; exit 1; }; \
	  test -s $(DIVIDER_TIMED_DIR)/ttd_top_$$corner.sdf || { echo "DIVIDER FAIL: no $$corner SDF"; exit 1; }; \
	  echo "$$corner SDF of $(DIVIDER_DB): $$(( $$(date +%s) - start )) s"; \
	done

# Each corner's SDF annotates a copy of the routed netlist, the slow one with its late and the fast
# one with its early delays, and the bench measures at the divider's gate outputs. The gates sit
# behind test multiplexers of their own, which leave their outputs about 20 ps apart at the slow
# corner. The bench allows 40 ps, the clk_half window at the lane pins, while an edge from the wrong
# clk_dac cycle would be a whole period off. Timing checks only report here, so any violation fails
# the run. A copy whose half gate takes its enable inverted must fail on the phase after release.
DIVIDER_TOLERANCE_PS ?= 40
DIVIDER_PHASES := 8

# A release that falls inside the window of the divider's reset synchronizer is what the
# synchronizer is there for; the timing checks may report it at its two stages, and the run
# accepts reports there and nowhere else. The phase is asserted from the synchronizer's output.
DIVIDER_SYNCHRONIZER := u_clocks\.u_divider\.u_reset_sync\.stage
POPPY_TIMED_RUN = poppy sim +neg_tchk --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(DFT_DIR)/cache

# $(call divider_timed,RUN,CORNER): the bench on one copy with one corner's delays
define divider_timed
start=$$(date +%s); status=0; delays=min; if [ $(2) = slow ]; then delays=max; fi; \
  $(POPPY_TIMED_RUN) -f $(DIVIDER_TIMED_DIR)/$(1).f --top divider_timed_tb +tolerance_ps=$(DIVIDER_TOLERANCE_PS) \
    -sdf $$delays:divider_timed_tb.top=$(DIVIDER_TIMED_DIR)/$(2).sdf \
    -tchk_report $(DIVIDER_TIMED_DIR)/$(1)_$(2).checks.txt > $(DIVIDER_TIMED_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start ))
endef

.PHONY: divider-phase-timed
divider-phase-timed: divider-sdf
	@$(call need_file,$(DIVIDER_TIMED_NETLIST),DIVIDER)
	@$(call sim_netlist,$(DIVIDER_TIMED_NETLIST),$(DIVIDER_TIMED_DIR)/netlist.v,$(ttd_lane_RTL) \
	  $(foreach corner,$(DIVIDER_CORNERS),--sdf $(DIVIDER_TIMED_DIR)/ttd_top_$(corner).sdf $(DIVIDER_TIMED_DIR)/$(corner).sdf))
	@$(PYTHON3) scripts/netlist_fault.py $(DIVIDER_TIMED_DIR)/netlist.v $(DIVIDER_TIMED_DIR)/fault.v \
	  --instance $(DIVIDER_GATES)_half.u_icg --pin ENA --invert INVx1_ASAP7_75t_R
	@for run in netlist fault; do \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(ttd_lane_RTL) $(DIVIDER_TIMED_DIR)/$$run.v \
	    tb/divider_timed_tb.sv > $(DIVIDER_TIMED_DIR)/$$run.f; done
	@rm -f $(DIVIDER_TIMED_DIR)/summary.txt
	@for corner in $(DIVIDER_CORNERS); do \
	  $(call divider_timed,netlist,$$corner); log=$(DIVIDER_TIMED_DIR)/netlist_$$corner.log; \
	  grep -m 30 -E '^\[sdf\]|^release|releases|^clk_dac gate|ERROR|^\[tchk\]' $$log | cut -c1-240 | sed "s/^/$$corner: /" || true; \
	  annotated=$$(grep -c '^\[sdf\].* (0 not found, 0 CELLTYPE mismatch).*parse errors 0' $$log || true); \
	  releases=$$(grep -c '^release .*divided clocks from edge' $$log || true); \
	  checks=$(DIVIDER_TIMED_DIR)/netlist_$$corner.checks.txt; tchk=pass; \
	  if ! grep -q '^\[tchk\] .*: 0 violation(s)' $$log; then \
	    if [ ! -s $$checks ] || tail -n +2 $$checks | grep -v -q '$(DIVIDER_SYNCHRONIZER)'; then tchk=fail; \
	    else echo "$$corner: $$(tail -n +2 $$checks | wc -l) timing-check reports at the reset synchronizer's stages, where a release may fall"; fi; \
	  fi; \
	  if [ $$status -ne 0 ] || [ $$annotated -ne 1 ] || [ $$releases -ne $$(( $(DIVIDER_PHASES) + 1 )) ] \
	    || [ $$tchk != pass ] || ! $(call last_line_is,$$log,[tchk]) \
	    || [ "$$(grep -B 1 '^\[tchk\]' $$log | head -n 1)" != "BENCH PASS" ]; then \
	    echo "DIVIDER FAIL at the $$corner corner, see $$log"; exit 1; fi; \
	  echo "$$corner: $$releases releases passed with the layout's delays in $$seconds s" >> $(DIVIDER_TIMED_DIR)/summary.txt; \
	done
	@$(call divider_timed,fault,slow); log=$(DIVIDER_TIMED_DIR)/fault_slow.log; \
	  grep -m 3 -E 'ERROR.*(missing|without)' $$log | sed 's/^/half gate on the inverted enable: /' || true; \
	  if [ $$status -eq 0 ] || ! grep -q 'ERROR.*clk_half missing at clk_dac edge' $$log; then \
	    echo "DIVIDER FAIL: a half gate on the inverted enable went unseen"; exit 1; fi; \
	  echo "slow: a half gate on the inverted enable caught in $$seconds s" >> $(DIVIDER_TIMED_DIR)/summary.txt
	@cat $(DIVIDER_TIMED_DIR)/summary.txt
	@echo "DIVIDER PASS on $(DIVIDER_TIMED_NETLIST) with the delays of $(DIVIDER_DB) at $(DIVIDER_CORNERS)"
