# one corner a session: with several loaded, a view takes the slow clock-to-output
source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
