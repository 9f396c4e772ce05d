source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

# global route, then setup and hold on its wires at both corners
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $out_dir/congestion_after_repair.rpt
repair_antennas
check_placement

write_db $out_dir/${level}_global.odb

# detailed route, with the violations left at the end in a report
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# fillers close the rows; decaps go first where they fit
filler_placement $filler_cells
check_placement

write_db $out_dir/$level.odb
