# one corner a session: with several loaded, a view takes the slow clock-to-output
source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_wires

set corner [lindex $corners 0]
set view $out_dir/${level}_$corner.lib
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $view

# The model writes the recovery checks of an asynchronous input as setup checks, which the top
# lists as unconstrained because its reset has no clock. They are written back as recovery and
# removal, once every path from the pin is seen to end on a recovery check.
foreach pin $asynchronous_inputs {
  set ends [llength [find_timing_paths -from [get_ports $pin] -path_delay max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]]
  set recovery_ends [llength [find_timing_paths -from [get_ports $pin] -path_group [list asynchronous] \
    -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]]
  if {$ends == 0 || $recovery_ends != $ends} {
    error "$pin reaches $ends timed ends, of which $recovery_ends are recovery checks"
  }
}
set check_types {setup_rising recovery_rising setup_falling recovery_falling
                 hold_rising removal_rising hold_falling removal_falling}
set input [open $view]
set lines [split [read $input] "\n"]
close $input
set pin ""
set changed {}
set rewritten {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {$pin in $asynchronous_inputs && [regexp {^(\s*timing_type : )(\w+);} $line -> prefix type]
      && [dict exists $check_types $type]} {
    set line "$prefix[dict get $check_types $type];"
    dict incr changed $pin
  }
  lappend rewritten $line
}
foreach pin $asynchronous_inputs {
  if {![dict exists $changed $pin]} {
    error "the view of $corner has no setup or hold check on the asynchronous input $pin"
  }
  puts "view $corner: [dict get $changed $pin] checks on $pin written as recovery and removal"
}
set output [open $view w]
puts -nonewline $output [join $rewritten "\n"]
close $output

# The insertion behind each clock pin, earliest, latest and mean late arrival at the registers
# with their count, which a timing view does not carry: the top balances its own branches against
# it, and finds the mean arrival of the whole hierarchy's registers from it.
source $flow_dir/scripts/clock_delay.tcl
set insertion {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {![llength [get_clocks -quiet $name]]} continue
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins -edge_triggered] {
    lappend arrivals [late_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set insertion $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $arrivals]]
}
if {[dict size $insertion] == 0} {
  error "no clock port with registers behind it"
}
set output [open $out_dir/${level}_$corner.insertion w]
puts $output [list $level $insertion]
close $output
puts "insertion $corner: $insertion"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
