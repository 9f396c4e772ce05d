source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at every port, then slew, load and fanout, then legal sites. scan_en and test_mode
# are constants under both modes' case analysis, which hides their loads from the repair, so
# they get their buffer trees with the case analysis lifted, and the constraints are read again
buffer_ports -inputs -outputs
foreach port $static_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, before the clock tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v

source $flow_dir/scripts/timing_report.tcl

set cells_legal 1
source $flow_dir/scripts/checks.tcl
