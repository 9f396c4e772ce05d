source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  error "the pass-through is timed in func mode only, SIGNOFF_MODE is $mode"
}

set thru_inputs [get_ports {thru_in[*]}]
set thru_outputs [get_ports {thru_out[*]}]
if {[llength $thru_inputs] != 256 || [llength $thru_outputs] != 256} {
  error "found [llength $thru_inputs] thru_in and [llength $thru_outputs] thru_out ports, not 256 each"
}

set name pass_through_$corner
set report [open $out_dir/$name.rpt w]
foreach line $header {
  puts $report $line
}
puts $report "thru_in against clk_thru at its pin, thru_out against thru_clk_out at its pin, 940 ps each way\n"

set failures 0
proc item {verdict text} {
  upvar report report failures failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-4s  %s" $verdict $text]
}

# worst slack over the paths from or to a set of ports
proc worst_slack {direction ports delay} {
  set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $paths]} {
    return {}
  }
  set slacks [lmap path $paths {get_property $path slack}]
  return [list [tcl::mathfunc::min {*}$slacks] [llength $paths]]
}

foreach {group direction ports} [list thru_in -from $thru_inputs thru_out -to $thru_outputs] {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack $direction $ports $delay]
    if {![llength $worst]} {
      item FAIL "$group $check: no timed path"
      continue
    }
    lassign $worst slack count
    item [expr {$slack >= 0 ? "PASS" : "FAIL"}] [format "%-8s %-5s worst slack %7.1f ps over %d paths" $group $check $slack $count]
  }
}

# clk_thru at the two stages
puts $report "\nfigures"
set stage_pins [get_pins -filter "is_register_clock == 1" u_passthru.*/*]
if {[llength $stage_pins] != 512} {
  error "found [llength $stage_pins] pass-through register clock pins, not 512"
}
set early {}
set late {}
foreach pin $stage_pins {
  lassign [clock_arrival $pin clk_thru] first last
  lappend early $first
  lappend late $last
}
item info [format "clk_thru at the stages: %.1f to %.1f ps after its pin, %d registers" \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $stage_pins]]

# hold buffers between each input pin and its first stage
set hold_cells 0
set padded 0
foreach port $thru_inputs {
  set own 0
  set frontier [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  while {[llength $frontier]} {
    set pin [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[get_property $pin is_register_clock] || [string match u_passthru.* [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_full_name $cell]]} {
      incr own
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend frontier {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
  }
  incr hold_cells $own
  if {$own} {
    incr padded
  }
}
item info "hold buffers on thru_in: $hold_cells, on $padded of the 256 inputs"

# the bundle at the east pins: data arrival spread, and the forwarded clock against it
set arrivals {}
foreach path [find_timing_paths -to $thru_outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 1e30] {
  lappend arrivals [get_property $path arrival]
}
if {[llength $arrivals] != 256} {
  error "found [llength $arrivals] arrivals at the thru_out pins, not 256"
}
set clock_late [lindex [clock_arrival [get_ports thru_clk_out] thru_clk_out] 1]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
item info [format "thru_out at the east pins: %.1f to %.1f ps after clk_thru's pin (%.1f ps apart), thru_clk_out at %.1f ps" \
  $first $last [expr {$last - $first}] $clock_late]

puts $report "\n$failures failed"
close $report
set channel [open $out_dir/$name.rpt]
puts -nonewline [read $channel]
close $channel
if {$failures} {
  exit 1
}
