# In shift, test_clk reaches every register through one multiplexer per domain, ahead of trees
# of very different depth: the lanes' registers lie behind the trunks and the lanes' own trees,
# the other domains' behind short local ones. Each multiplexer's test input is delayed until the
# middle of its registers' arrivals meets that of the deepest domain. Only the test side is
# delayed, so no functional insertion changes.
source $flow_dir/scripts/clock_delay.tcl
set block_insertion [read_block_insertion]
set delay_master BUFx2_ASAP7_75t_SL

proc mid {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# the multiplexers are the clock wrappers' AND-OR cells, each with test_clk on A1
set muxes {}
foreach cell [get_cells *.u_mux] {
  if {[string match AO22* [get_property $cell ref_name]]} {
    lappend muxes [get_full_name $cell]
  }
}
if {[llength $muxes] != 6} {
  error "test clock balance: found [llength $muxes] clock multiplexers, not 6"
}

proc domain_range {mux} {
  global block_insertion
  set output [get_pins $mux/Y]
  set sinks [clock_sinks $output]
  set range [arrival_range $sinks $block_insertion]
  return [list [llength $sinks] {*}$range]
}

set ranges {}
foreach mux $muxes {
  dict set ranges $mux [domain_range $mux]
}
set target 0
dict for {mux range} $ranges {
  set target [expr {max($target, [mid [lrange $range 1 2]])}]
}

set block [ord::get_db_block]
dict for {mux range} $ranges {
  set wanted [expr {$target - [mid [lrange $range 1 2]]}]
  if {$wanted > 5.0} {
    set prefix test_delay_[string map {u_clocks. "" .u_mux ""} $mux]
    delay_by [[$block findInst $mux] findITerm A1] $wanted $delay_master $prefix
  }
}

set low {}
set high {}
foreach mux $muxes {
  lassign [domain_range $mux] count first last
  lappend low $first
  lappend high $last
  puts [format "test clock balance: %-24s %6d sinks, %.1f to %.1f ps (before %.1f to %.1f)" $mux $count $first $last \
    {*}[lrange [dict get $ranges $mux] 1 2]]
}
puts [format "test clock balance: test_clk at the registers %.1f to %.1f ps, %.1f ps apart at the slow corner" \
  [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] \
  [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]]
global_connect
