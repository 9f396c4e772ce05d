# port budgets are left on the clock edge: every figure here is taken relative to the port's own arrival
set port_budgets 0
source [file join [file dirname [info script]] .. timing flat_load.tcl]

if {$mode ne "func"} {
  error "the timing model is written in func mode, SIGNOFF_MODE is $mode"
}

# clock inputs are no data ports
set source_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend source_ports [get_full_name $source]
    }
  }
}

set table [open $out_dir/port_timing_$corner.tsv w]
foreach line $header {
  puts $table "# $line"
}
puts $table "kind\tport\tclock\tclock_edge\ttransition\tvalue_ps\tdetail"

# Setup and hold of each input against each capture clock, worst over its endpoints: the data delay
# from the port, plus the check's margin, less the capture clock's delay from its port (setup), or
# the other way round (hold). The model holds these with the OCV derates of the constraints.
set kinds {setup setup hold hold recovery recovery removal removal "clock gating setup" setup "clock gating hold" hold}
proc port_checks {port} {
  global kinds
  set name [get_full_name $port]
  set rows {}
  set unchecked {}
  foreach transition {rise fall} {
    foreach delay {max min} {
      set worst {}
      foreach path [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 1e30] {
        if {![$path is_check]} {
          lappend unchecked [get_full_name [get_property $path endpoint_clock]]
          continue
        }
        set role [$path check_role]
        if {![dict exists $kinds $role]} {
          error "$name: check $role at [get_full_name [get_property $path endpoint]] has no arc kind"
        }
        # the points keep the launch on its first edge, where the path's own arrival may be moved
        # to a later one, so the data delay is taken between the first and the last point
        set points [get_property $path points]
        set first [lindex $points 0]
        set last [lindex $points end]
        if {[get_full_name [$first pin]] ne $name || [$last pin] ne [get_property $path endpoint]} {
          error "$name: a path to [get_full_name [get_property $path endpoint]] runs from [get_full_name [$first pin]] to [get_full_name [$last pin]]"
        }
        set data [sta::time_sta_ui [expr {[$last arrival] - [$first arrival]}]]
        set margin [sta::time_sta_ui [$path margin]]
        set clock_delay [sta::time_sta_ui [$path target_clk_delay]]
        if {$delay eq "max"} {
          set value [expr {$data + $margin - $clock_delay}]
        } else {
          set value [expr {$margin + $clock_delay - $data}]
        }
        set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key [list [dict get $kinds $role] [get_full_name [get_property $path endpoint_clock]] $edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [get_property $path endpoint]]]
        }
      }
      dict for {key found} $worst {
        lassign $key kind clock edge
        lassign $found value endpoint
        lappend rows [list $kind $name $clock $edge $transition [format %.3f $value] $endpoint]
      }
    }
  }
  return [list $rows $unchecked]
}

set inputs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $source_ports} continue
  incr inputs
  lassign [port_checks $port] rows unchecked

  # The resets' paths end on max-delay budgets of the top's own, which no arc of the model carries.
  # Such a budget is lifted and the port put on the edge of a clock that it reaches, so that its
  # paths end on their recovery checks as in the model.
  if {[llength $unchecked]} {
    unset_path_exceptions -setup -from $port
    set_input_delay 0 -clock [get_clocks [lindex $unchecked 0]] $port
    lassign [port_checks $port] rows unchecked
  }
  foreach row $rows {
    puts $table [join $row "\t"]
  }
  if {[llength $unchecked]} {
    puts $table [join [list unchecked $name - - - - "[llength $unchecked] paths end on no check"] "\t"]
  }
}

# Early and late arrival of each output from each clock edge, less the edge's time. The model's
# delay arcs carry no OCV derate, which the timer that reads them applies, so the derates are lifted.
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr outputs
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  with_output_to_variable text [list report_arrival -digits 4 $port]
  foreach line [split $text "\n"] {
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "arrival at $name not understood: $line"
    }
    set waveform [[get_clocks $clock] waveform]
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      foreach kind {delay_min delay_max} arrival [list $early $late] {
        if {$arrival eq "---"} continue
        puts $table [join [list $kind $name $clock $edge $transition [format %.3f [expr {$arrival - $edge_time}]] \
          [format "load %.4f" $load]] "\t"]
      }
    }
  }
}
close $table
puts "port timing of $inputs inputs and $outputs outputs written to $out_dir/port_timing_$corner.tsv"

