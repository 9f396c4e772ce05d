source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a level may hold some cells in place while the rest are spread; they are legalized with the rest
set ::held_cells {}
if {[file exists $flow_dir/$level/clock_cells.tcl]} {
  source $flow_dir/$level/clock_cells.tcl
}
global_placement -timing_driven -density $place_density
foreach inst $::held_cells {
  $inst setPlacementStatus PLACED
}
source $flow_dir/scripts/scan_stitch.tcl
estimate_parasitics -placement

set cells_legal 0
source $flow_dir/scripts/checks.tcl

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
