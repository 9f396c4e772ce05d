source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  error "the DAC group is reported in func mode only, SIGNOFF_MODE is $mode"
}

set name dac_group_$corner
set report [open $out_dir/$name.rpt w]
foreach line $header {
  puts $report $line
}
puts $report "arrivals in ps at the top's DAC pins from the rising edge of clk_dac, data over rise and fall, dac_clk_out as its generated clock at the pin"
puts $report "offset: a data pin's arrival minus dac_clk_out's at its pin, late against late and early against early\n"
puts $report [format "%-8s %-6s %9s %9s %9s %9s %9s %9s %9s" \
  lane arrival clock data_min data_max spread offset_min offset_max pins]

# late or early arrival over rise and fall of a data pin, launched by clk_dac_gated
proc data_arrival {port which} {
  with_output_to_variable text [list report_arrival -digits 3 $port]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk_dac_gated \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      if {$which eq "late"} {
        lappend found $rise_late $fall_late
      } else {
        lappend found $rise_early $fall_early
      }
    }
  }
  set values [lsearch -all -inline -not -exact $found ---]
  if {[llength $values] == 0} {
    error "no arrival from clk_dac_gated at [get_full_name $port]: $text"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks clk_dac_gated] waveform] 0]]
  if {$which eq "late"} {
    return [expr {[tcl::mathfunc::max {*}$values] - $edge}]
  }
  return [expr {[tcl::mathfunc::min {*}$values] - $edge}]
}

set lanes_seen 0
for {set lane 0} {$lane < 8} {incr lane} {
  set clock_port [get_ports "dac_clk_out\[$lane\]"]
  set data_ports [list [get_ports "dac_valid\[$lane\]"]]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend data_ports [get_ports "dac_data\[[expr {48 * $lane + $bit}]\]"]
  }
  lassign [clock_arrival $clock_port dac_clk_out_$lane] clock_early clock_late
  foreach which {late early} {
    set clock [expr {$which eq "late" ? $clock_late : $clock_early}]
    set arrivals [lmap port $data_ports {data_arrival $port $which}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d" u_lane$lane $which \
      $clock $low $high [expr {$high - $low}] [expr {$low - $clock}] [expr {$high - $clock}] [llength $arrivals]]
  }
  incr lanes_seen
}
puts $report "\n$lanes_seen lanes reported"
close $report
