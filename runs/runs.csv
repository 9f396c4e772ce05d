run,level,stage,constraints,tree,cells,taps,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
first-synthesis-cell-counts,ttd_lane,synth,scratch,1ac3e05 with uncommitted lane RTL and flow,31769,,4165.4,,,,,,not run,FARROW_TAPS 6; 4/5/7/8 gave 23080/29587/31947/35501 cells
first-synthesis-cell-counts,ttd_top,synth,scratch,1ac3e05 with uncommitted RTL and flow,30418,,,,,,,,not run,own cells without lanes and SRAMs; earlier RTL gave 29449/31444/32189/32838/34296 for 4 to 8
lane-placement-bringup,ttd_lane,gpl,scratch,1ac3e05 with uncommitted lane RTL and flow,,,,,-2204.7 (dac_clk_out as data),,,0.0995,not run,check_power_grid failed off the rails; check_setup failed on dac_clk_out
lane-placement-bringup,ttd_lane,place,scratch,1ac3e05 with uncommitted lane RTL and flow,32196,1346,4548.7,63.3,+36.0 (clk_dac),0,+17.5 (clk_dac),0.0995,not run,clk_half +219.8; SLVT 12.6%; equivalence after gpl passed
top-floorplan-spine,ttd_top,floorplan,scratch,1ac3e05 with uncommitted RTL and flow,,,,,,,,,not run,MPL-0041 window SRAM over delay-buffer SRAM 3
top-floorplan-spine,ttd_top,place,scratch,1ac3e05 with uncommitted RTL and flow,35563,6479,5748.4,67.4,-49.4 (clk_dac from scan_en),-119.2,-1.0 (clk_half),0.0997,not run,channel rows dropped; all misses from scan_en; gpl added 8.1% area
lane-adder-cells,ttd_lane,place,scratch,1ac3e05 with uncommitted lane RTL and flow,35644,1406,4963.0,63.2,+35.0 (clk_dac),0,+15.7 (clk_dac),,not run,FAx1 barred in synthesis; not kept
placement-with-constraints,ttd_lane,gpl,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,0.0987,not run,fails check_setup: dac_clk_out unconstrained endpoint
placement-with-constraints,ttd_lane,place,committed with two bring-up lines,2211b63 with uncommitted RTL constraints and flow,22954,1181,3585.7,65.0,+26.7 (clk_dac),0,-90.9 (clk_half),0.0987,not run,FARROW_TAPS 4; clk_half +539.2; dac_clk_out +83.7; SLVT 5.1%; equivalence after gpl passed
placement-with-constraints,ttd_top,gpl,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,0.0999,not run,fails check_setup: 10 forwarded clock ports and 8 lane_rst_n pins unconstrained
placement-with-constraints,ttd_top,place,committed with three bring-up lines,2211b63 with uncommitted RTL constraints and flow,32316,5488,5223.8,67.1,+32.5 (clk_thru),0,-6.5 (clk_qtr),0.0999,not run,all clocks meet setup; SLVT 3.9%; trial global route one run earlier: 0 overflow 11.7% usage
first-synthesis-cell-counts,both,synth,committed,2211b63 with uncommitted RTL constraints and flow,,,,,,,,,not run,FARROW_TAPS 4..8 totals 211804/278369/263741/305608/294143
