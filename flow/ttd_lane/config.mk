ttd_lane_RTL = rtl/ttd_pkg.sv rtl/ttd_coef_pkg.sv \
               $(sort $(wildcard rtl/lib/*.sv)) \
               $(sort $(wildcard rtl/lane/*_pkg.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
ttd_lane_SDC ?= constraints/ttd_lane.sdc
ttd_lane_BLACKBOXES =
ttd_lane_BLOCK_LEFS =
ttd_lane_BLOCK_SLOW_LIBS =
ttd_lane_BLOCK_FAST_LIBS =
ttd_lane_KEEP_CELLS = *.u_icg
