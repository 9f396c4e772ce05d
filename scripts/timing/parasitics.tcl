set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)

# A routed layout is extracted with the platform's rules. A placed one gets the placer's
# estimate on the level's own routing layers, as its flow used.
if {$::env(PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
} elseif {$::env(PARASITICS) eq "estimate"} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
  source $::env(LAYER_RC_TCL)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  error "PARASITICS is '$::env(PARASITICS)': extract or estimate"
}

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "no parasitics written to $::env(SPEF)"
}
