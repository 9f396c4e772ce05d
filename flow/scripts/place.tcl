source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at every port but those wired straight to a partition's pin, whose own port
# buffer serves; then slew, load and fanout, then legal sites
set kept_nets [get_nets -quiet -of_objects [get_ports -quiet $unbuffered_ports]]
if {[llength $kept_nets] > 0} {
  set_dont_touch $kept_nets
}
buffer_ports -inputs -outputs
if {[llength $kept_nets] > 0} {
  unset_dont_touch $kept_nets
}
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
