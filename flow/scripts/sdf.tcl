# one corner a session, so each file holds that corner's delays alone
source $::env(FLOW_DIR)/scripts/load.tcl

# the kit has one set of extraction rules for every corner
read_spef $::env(SPEF_FILE)

# the timer leaves out the set and reset arcs of the flops unless asked, and the simulation needs them
set sta_preset_clear_arcs_enabled 1

set corner [lindex $corners 0]
write_sdf -corner $corner -digits 2 $out_dir/${level}_$corner.sdf
