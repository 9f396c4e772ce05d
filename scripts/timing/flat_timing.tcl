source [file join [file dirname [info script]] flat_load.tcl]

set name flat_${mode}_$corner
set report [open $out_dir/$name.rpt w]
set table [open $out_dir/$name.tsv w]
foreach line $header {
  puts $report $line
}

# constraints as read on the flat design
puts $report "\nconstraint messages"
set messages 0
foreach line [split $sdc_messages "\n"] {
  if {$line eq ""} continue
  puts $report "  $line"
  incr messages
}
if {!$messages} {
  puts $report "  none"
}

with_output_to_variable setup_messages { check_setup -verbose }
puts $report "\ncheck_setup"
puts $report [expr {[string trim $setup_messages] eq "" ? "  clean" : $setup_messages}]

proc failing_slacks {group delay} {
  set slacks {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# worst slack, total and count of failing endpoints, for each path group
set groups [lsort [sta::path_group_names]]
if {![llength $groups]} {
  error "no path groups: nothing is timed in mode $mode"
}
puts $report "\nslack by path group (ps), setup and hold at the $corner corner"
puts $report [format "%-16s %10s %12s %8s   %10s %12s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
puts $table "group\tsetup_wns\tsetup_tns\tsetup_failing\thold_wns\thold_tns\thold_failing"
foreach group $groups {
  set figures {}
  foreach delay {max min} {
    set wns none
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -slack_max 1e30] {
      set wns [format %.1f [get_property $path slack]]
    }
    set failing [failing_slacks $group $delay]
    set tns [format %.1f [tcl::mathop::+ 0.0 {*}$failing]]
    lappend figures $wns $tns [llength $failing]
  }
  puts $report [format "%-16s %10s %12s %8d   %10s %12s %8d" $group {*}$figures]
  puts $table [join [list [string map {" " _} $group] {*}$figures] "\t"]
}
close $table

# worst slack at each group of output ports, a bus by its name
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  dict lappend outputs [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
puts $report "\nslack at the output ports (ps), setup and hold at the $corner corner"
puts $report [format "%-16s %6s %10s %10s" outputs ports "setup WNS" "hold WNS"]
foreach bus [lsort [dict keys $outputs]] {
  set figures {}
  foreach delay {max min} {
    set worst none
    foreach path [find_timing_paths -to [dict get $outputs $bus] -path_delay $delay -group_path_count 1 -slack_max 1e30] {
      set worst [format %.1f [get_property $path slack]]
    }
    lappend figures $worst
  }
  puts $report [format "%-16s %6d %10s %10s" $bus [llength [dict get $outputs $bus]] {*}$figures]
}

# worst paths of each group
puts $report "\nworst setup paths"
close $report
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $out_dir/$name.rpt
set report [open $out_dir/$name.rpt a]
puts $report "\nworst hold paths"
close $report
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $out_dir/$name.rpt

puts "wrote $out_dir/$name.rpt"
