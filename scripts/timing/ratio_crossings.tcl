set port_budgets 0
source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  error "the ratio crossings are timed in func mode only, SIGNOFF_MODE is $mode"
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
# The top owns no clk_dac register: the lanes take their configuration on clk_half and their
# reset from the pin, so its half-to-dac crossing is required only while such a register exists
set required {{clk_qtr clk_half top}}
set top_dac_registers 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk_dac_gated]] {
  if {![string match u_lane* [get_full_name $pin]]} {
    incr top_dac_registers
  }
}
puts "top registers on clk_dac_gated: $top_dac_registers"
if {$top_dac_registers > 0} {
  lappend required {clk_half clk_dac_gated top}
}
foreach lane $lanes {
  lappend required [list clk_half clk_dac_gated $lane]
}

# worst setup and hold path of each crossing in each instance, with the late arrival of the
# launching and the capturing register's clock
set rows {}
foreach {from to} {clk_qtr clk_half clk_half clk_qtr clk_half clk_dac_gated clk_dac_gated clk_half
                   clk_qtr clk_dac_gated clk_dac_gated clk_qtr} {
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
      if {[scan_input [get_property $path endpoint]]} continue
      set launch [register_clock_pin [get_property $path startpoint]]
      set capture [get_property $path endpoint_clock_pin]
      set launch_level [level_of $launch]
      set capture_level [level_of $capture]
      set where [expr {$launch_level eq $capture_level ? $capture_level : "$launch_level to $capture_level"}]
      set key [list $from $to $where $check]
      set slack [get_property $path slack]
      if {[dict exists $rows $key] && [lindex [dict get $rows $key] 0] <= $slack} continue
      dict set rows $key [list $slack $launch $capture \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# clock arrivals at the worst paths' registers, once the paths are read: the timer frees them at its next report
dict for {key row} $rows {
  lassign $key from to
  lassign $row slack launch capture startpoint endpoint
  if {$slack eq "none"} continue
  set launch_arrival [lindex [clock_arrival $launch $from] 1]
  set capture_arrival [lindex [clock_arrival $capture $to] 1]
  dict set rows $key [list $slack $launch_arrival $capture_arrival $startpoint $endpoint]
}

# a crossing of the plan that the netlist lacks stays in the table, and the table's check fails on it
foreach crossing $required {
  foreach check {setup hold} {
    if {![dict exists $rows [list {*}$crossing $check]]} {
      dict set rows [list {*}$crossing $check] {none none none none none}
    }
  }
}

set table [open $out_dir/ratio_crossings_$corner.csv w]
puts $table "instance,launch_clock,capture_clock,corner,check,slack_ps,launch_arrival_ps,capture_arrival_ps,startpoint,endpoint"
foreach key [lsort [dict keys $rows]] {
  lassign $key from to where check
  lassign [dict get $rows $key] slack launch_arrival capture_arrival startpoint endpoint
  if {$slack ne "none"} {
    set slack [format %.1f $slack]
    set launch_arrival [format %.1f $launch_arrival]
    set capture_arrival [format %.1f $capture_arrival]
  }
  if {[string first "," "$startpoint$endpoint"] >= 0} {
    error "a comma in $startpoint or $endpoint"
  }
  puts $table [join [list $where $from $to $corner $check $slack $launch_arrival $capture_arrival $startpoint $endpoint] ","]
}
close $table
puts "wrote $out_dir/ratio_crossings_$corner.csv"
