source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the last setup and hold misses, repaired on extracted wires
extract_wires
set out_dir_final $out_dir
set out_dir $out_dir/before
file mkdir $out_dir
source $flow_dir/scripts/timing_report.tcl
set out_dir $out_dir_final

# the incremental route takes the timer back to global-route wires, so the extraction is read again
remove_fillers
global_route -start_incremental
extract_wires

# A shift session mends hold alone: a design or setup repair there cannot see the functional paths
# that it lengthens. The first functional session repairs the design too, and its new wires are
# only estimated when it times them; the last one, on the wires that the others left, repairs
# setup and hold alone.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]
set design_repair [expr {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)}]
if {$mode eq "func" && $design_repair} {

  # the trees of the ports under case analysis, scan_en and test_mode, are mended with the case
  # analysis lifted, since the repairs since placement do not see their loads
  foreach port $static_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]

}
if {$mode eq "func"} {
  # the hold buffers of the sessions before may load a long net beyond its limits again
  if {!$design_repair} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin

  # the last session hands the slack beyond the margin back for power, where the level asks:
  # smaller cells and higher thresholds where the paths allow
  if {!$design_repair && $eco_recover_power} {
    repair_timing -recover_power 100 -setup_margin $eco_setup_margin
  }
} elseif {[file exists $flow_dir/$level/shift_ports.tcl]} {
  source $flow_dir/$level/shift_ports.tcl
}
repair_hold $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement

write_db $out_dir/$level.odb

extract_wires
source $flow_dir/scripts/timing_report.tcl
