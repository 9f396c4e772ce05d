source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# a level may first balance test_clk's branches ahead of its domains' multiplexers
if {[file exists $flow_dir/$level/test_clock_balance.tcl]} {
  source $flow_dir/$level/test_clock_balance.tcl
}

# a level may hold its outputs against another reference register in shift
if {[file exists $flow_dir/$level/shift_ports.tcl]} {
  source $flow_dir/$level/shift_ports.tcl
}

# In shift, test_clk reaches every domain through its own tree, so paths between domains that
# are unrelated in functional mode, and the scan links between them, need hold repair of their own
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/$level.odb
source $flow_dir/scripts/timing_report.tcl

set cells_legal 1
source $flow_dir/scripts/checks.tcl
