ttd_top_RTL = rtl/ttd_pkg.sv rtl/ttd_coef_pkg.sv \
              $(sort $(wildcard rtl/lib/*.sv)) \
              $(sort $(wildcard rtl/lane/*_pkg.sv)) \
              $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
              $(sort $(wildcard rtl/regfile/*.sv)) \
              $(sort $(wildcard rtl/obs/*.sv)) \
              $(sort $(wildcard rtl/top/*.sv))
ttd_top_SDC ?= constraints/ttd_top.sdc
ttd_top_BLACKBOXES = ttd_lane
ttd_top_BLOCK_LEFS = build/ttd_lane/abstract/ttd_lane.lef
ttd_top_BLOCK_SLOW_LIBS = build/ttd_lane/abstract/ttd_lane_slow.lib
ttd_top_BLOCK_FAST_LIBS = build/ttd_lane/abstract/ttd_lane_fast.lib
ttd_top_KEEP_CELLS = *.u_icg *.u_mux *.u_inv
ttd_top_BLOCK_TYPICAL_LIBS = build/ttd_lane/abstract/ttd_lane_typical.lib
ttd_top_BLOCK_INSERTION = build/ttd_lane/abstract/ttd_lane_slow.insertion
