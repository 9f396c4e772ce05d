source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform takes clock wires at 51 ohm/um; the trees run on the upper layers, which have about 19
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# a level with trunks of its own builds them first and names the nets left to the tree builder
set tree_nets {}
if {[file exists $flow_dir/$level/clock_trunks.tcl]} {
  source $flow_dir/$level/clock_trunks.tcl
  set tree_nets [list -clk_nets $cts_nets]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$tree_nets
estimate_parasitics -placement
tee -file $out_dir/latency_before_repair.rpt {report_clock_latency -include_internal_latency}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a level may then balance branches that the tree builder could not see against each other
if {[file exists $flow_dir/$level/clock_balance.tcl]} {
  source $flow_dir/$level/clock_balance.tcl
  tee -file $out_dir/latency_balanced.rpt {report_clock_latency -include_internal_latency}
}

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v

tee -file $out_dir/latency.rpt {report_clock_latency -include_internal_latency}
source $flow_dir/scripts/timing_report.tcl

set cells_legal 1
source $flow_dir/scripts/checks.tcl
