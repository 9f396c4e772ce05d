source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

# global route, then setup on its wires. Hold is left to the ECO on extracted wires: read on
# global-route wires it comes out far worse than either the placement estimate or the extraction
# (runs/hold-buffers.rst), and repairing it here added thousands of buffers that routing did not need
# Slew and load are mended before routing, with a fifth of each limit kept in hand, since the
# routed nets run longer than placement estimates them. Repairs after the tree, hold buffers
# among them, have moved cells since the placement's repair, and the trees of scan_en and
# test_mode are mended with their case analysis lifted. The repair after routing is then small.
estimate_parasitics -placement
foreach port $static_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
detailed_placement

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin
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
