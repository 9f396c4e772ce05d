set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# low threshold first: it sets the units and leads the mix
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)]

# registers pair by name with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -no_port_buffers

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

set sdc_options {}
foreach dir $::env(SDC_READ_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# clock gates and clock multiplexers stay as the wrappers place them,
# the always-enabled gate of the divider included
foreach pattern $::env(SYNTH_KEEP_CELLS) {
  set cells [get_cells -quiet -hierarchical $pattern]
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}

# a functional ECO builds the patched RTL as the released synthesis built its operators, so that
# the two netlists prove equal where the RTL is
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  lappend like_options -like $::env(SYNTH_LIKE)
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages {*}$like_options
report_choices > $out_dir/choices.txt

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results
