set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

source $flow_dir/$level/config.tcl

# physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [concat $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}

# slow corner SS 0.63 V 100 C, fast FF 0.77 V 25 C, typical TT 0.70 V 25 C
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set corner_libs [dict create \
  slow [concat $::env(SLOW_LIBS) $::env(SRAM_LIBS) $::env(EXTRA_SLOW_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(SRAM_FAST_LIBS) $::env(EXTRA_FAST_LIBS)] \
  typical [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIBS) $::env(EXTRA_TYPICAL_LIBS)]]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# settings of the router's own, if the tools' settings give a file of them
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}

# after the tree, port budgets count from its mean arrival and every clock is propagated
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}

# constraints, with every unmatched name collected for the checks
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the memories have a typical view only
foreach sram {fakeregfile_64x64 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

source $::env(LAYER_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# extracted wires reach the timer through a SPEF
proc extract_wires {} {
  global out_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
}

# Hold repair may take the kit's hold buffers, which the platform bars from every other repair.
# One of them delays about twice as long as the smallest plain buffer, so half as many cells
# pad a path, and fewer are pushed out of the crowded places where padding gathers.
if {![info exists hold_buffer_masters]} {
  set hold_buffer_masters {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
}
set hold_cells [get_lib_cells -quiet [lmap master $hold_buffer_masters {string cat */ $master}]]
# The router's own options for hold repair, if the tools' settings give any, come from PNR_HOLD_OPTIONS.
proc repair_hold {margin} {
  global hold_cells
  set options {}
  if {[info exists ::env(PNR_HOLD_OPTIONS)]} {
    set options $::env(PNR_HOLD_OPTIONS)
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $hold_cells
}

