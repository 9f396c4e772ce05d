source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# slew, load and fanout, then legal sites
repair_design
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
