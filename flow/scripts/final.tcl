source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted wires; the kit has one set of rules for every corner
extract_wires
file rename -force $out_dir/extracted.spef $out_dir/$level.spef

write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
write_sdc $out_dir/$level.sdc

tee -file $out_dir/latency.rpt {report_clock_latency -include_internal_latency}
source $flow_dir/scripts/timing_report.tcl

check_placement

set cells_legal 1
source $flow_dir/scripts/checks.tcl
