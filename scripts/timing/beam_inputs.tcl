source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  error "the beam inputs are timed in func mode only, SIGNOFF_MODE is $mode"
}

# The beam source launches on beam_clk_qtr as it leaves its port, so its budget is held here
# against that port's arrival instead of the mean arrival at the beam registers
set beam_inputs [get_ports {beam_data[*] beam_valid}]
set min_delay [expr {[info exists ::env(BEAM_MIN_PS)] ? $::env(BEAM_MIN_PS) : 0}]
set_input_delay -clock beam_clk_qtr -max 2000 $beam_inputs
set_input_delay -clock beam_clk_qtr -min $min_delay $beam_inputs

set name beam_inputs_$corner
set report [open $out_dir/$name.rpt w]
foreach line $header {
  puts $report $line
}
puts $report "beam_data and beam_valid at 2000 ps (max) and $min_delay ps (min) after beam_clk_qtr at its port\n"

set failures 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $beam_inputs -path_delay $delay -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 1e30]
  if {[llength $paths] == 0} {
    puts $report "FAIL  $check: no path from the beam inputs"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }]] 0]
  lassign $worst slack endpoint
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%s  %s: worst slack %.1f ps at %s, %d endpoints" $verdict $check \
    $slack $endpoint [llength $paths]]
}

with_output_to_variable text {
  report_checks -from $beam_inputs -path_delay min -format full_clock_expanded -digits 1
}
puts $report "\n$text"
puts $report "\n$failures failed"
close $report
set channel [open $out_dir/$name.rpt]
puts -nonewline [read $channel]
close $channel
if {$failures} {
  exit 1
}
