PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, the first sets the flops and clock buffers
VT_TAGS ?= L R SL

# library files of one flavour and corner: $(call cell_libs,VT,CORNER)
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),SS))
export FAST_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),FF))
export TYPICAL_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),TT))

# synthesis maps to low and regular threshold only; placement repair may take super-low
SYNTH_LIBS := $(call cell_libs,L,SS) $(call cell_libs,R,SS)

# memories: one typical view, used at every corner under a 10% derate
SRAM_NAMES := fakeregfile_64x64 fakeram_256x64
export SRAM_LEFS := $(foreach m,$(SRAM_NAMES),$(LEF_DIR)/$(m).lef)
export SRAM_LIBS := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)

# the timer takes one library of a name, so the fast corner reads renamed run-time copies
export SRAM_FAST_LIBS := $(foreach m,$(SRAM_NAMES),build/platform/$(m)_fast.lib)

# layouts of the cells for the GDS merge, and the layer map of the DEF
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export LAYER_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L

# cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin; SDF and ICG cells are placed by the flow and the RTL only
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
