set port_budgets 0
source [file join [file dirname [info script]] flat_load.tcl]

if {$clocks ne "propagated"} {
  error "insertion delay and skew need propagated clocks, CLOCKS is $clocks"
}

set undivided_target $::env(INSERTION_UNDIVIDED_PS)
set divided_target $::env(INSERTION_DIVIDED_PS)
set top_share_target $::env(TOP_SHARE_PS)
set lane_share_target $::env(LANE_SHARE_PS)
set skew_target $::env(SKEW_PS)
set crossing_skew_target $::env(CROSSING_SKEW_PS)
set window_target $::env(HALF_WINDOW_PS)

set name clock_tree_${mode}_$corner
set report [open $out_dir/$name.rpt w]
foreach line $header {
  puts $report $line
}
puts $report "arrivals in ps from the rising edge at the clock's port, divided clocks from clk_dac's port"
puts $report "skew is the spread of late arrivals, or of early ones where that is wider"
if {$mode eq "func"} {
  puts $report "clk_dac clocks the divider's registers only, clk_dac_gated the rest of the domain from its always-enabled gate"
}
puts $report ""

set failures 0
proc item {verdict text} {
  upvar report report failures failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-4s  %s" $verdict $text]
}
proc judge {figure limit} {
  expr {$figure <= $limit ? "PASS" : "FAIL"}
}

# every clock of the mode that clocks registers, with its insertion target
if {$mode eq "func"} {
  set domains [dict create clk_dac $undivided_target clk_dac_gated $undivided_target \
    clk_half $divided_target clk_qtr $divided_target \
    clk_obs $undivided_target clk_thru $undivided_target hclk $undivided_target]
  set lane_clocks {clk_dac clk_dac_gated clk_half clk_half}
} else {
  set domains [dict create test_clk $undivided_target]
  set lane_clocks {clk_dac test_clk clk_half test_clk}
}

# register and SRAM clock pins of each clock, the SRAMs' also listed apart
set sinks {}
set sram_pins {}
set unclocked {}
set clock_pins [all_registers -clock_pins -edge_triggered]

# an SRAM's write clock has timing checks but no clock-to-output arc, so the timer counts it
# among no register's clock pins: every clock pin of the SRAMs is added
set listed {}
foreach pin $clock_pins {
  dict set listed [get_full_name $pin] 1
}
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
if {![llength $sram_cells]} {
  error "no SRAM found"
}
foreach pin [get_pins -of_objects $sram_cells -filter "is_clock == 1"] {
  if {![dict exists $listed [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}

foreach pin $clock_pins {
  set found [pin_arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set sram [string match fake* $master]
  if {!$sram && ![string match *_ASAP7_75t_* $master]} {
    error "[get_full_name $pin] is a clock pin of $master, neither a standard cell nor an SRAM"
  }
  dict for {clock times} $found {
    if {![dict exists $domains $clock]} {
      error "[get_full_name $pin] is clocked by $clock, which is none of [dict keys $domains]"
    }
    dict lappend sinks $clock [list [get_full_name $pin] {*}$times]
    if {$sram} {
      dict lappend sram_pins $clock [list [get_full_name $pin] {*}$times]
    }
  }
}

if {[llength $unclocked]} {
  item FAIL "clock pins that no clock of the mode reaches: [llength $unclocked], e.g. [lrange $unclocked 0 4]"
} else {
  item PASS "clock pins that no clock of the mode reaches: 0"
}

# insertion delay and skew in each domain, over every clock pin that it reaches
puts $report "\ninsertion delay and skew"
dict for {clock target} $domains {
  if {![dict exists $sinks $clock]} {
    item FAIL "$clock reaches no register"
    continue
  }
  set pins [dict get $sinks $clock]
  set sram_count [expr {[dict exists $sram_pins $clock] ? [llength [dict get $sram_pins $clock]] : 0}]
  set by_early [lsort -real -index 1 $pins]
  set by_late [lsort -real -index 2 $pins]
  lassign [lindex $by_late end] latest_pin - latest
  lassign [lindex $by_early 0] earliest_pin earliest
  item [judge $latest $target] [format "%-14s insertion latest %7.1f (%s), earliest %7.1f (%s), %d sinks (%d SRAM clock pins), target %s" \
    $clock $latest $latest_pin $earliest $earliest_pin [llength $pins] $sram_count $target]
  set late_spread [expr {$latest - [lindex $by_late 0 2]}]
  set early_spread [expr {[lindex $by_early end 1] - $earliest}]
  set skew [expr {max($late_spread, $early_spread)}]
  item [judge $skew $skew_target] [format "%-14s skew %7.1f (late %.1f, early %.1f), target %s" \
    $clock $skew $late_spread $early_spread $skew_target]
}

# the SRAMs' clock pins, each within its domain's figures above
if {[dict size $sram_pins]} {
  puts $report "\nSRAM clock pins, early and late arrival"
  dict for {clock pins} $sram_pins {
    foreach sink [lsort -real -index 2 $pins] {
      lassign $sink pin early late
      puts $report [format "info  %-14s %s early %.1f late %.1f" $clock $pin $early $late]
    }
  }
}

# register clock pins behind a clock pin's buffers and inverters
proc tree_sinks {pins} {
  set sinks {}
  set seen {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net in {"" NULL}} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![dict exists $seen [get_full_name $load]]} {
          dict set seen [get_full_name $load] 1
          lappend pins $load
        }
      }
    }
  }
  return $sinks
}

# clk_dac and clk_half part at the divider, where clk_dac's net enters the gates: the timer
# takes the spread of early and late arrival up to there off every crossing between them
set lane_clock_names [dict create clk_dac [lindex $lane_clocks 1] clk_half [lindex $lane_clocks 3]]
proc clock_drivers {pin clock} {
  set drivers {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    lappend drivers [get_full_name $driver]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {![catch {pin_arrivals $input} found] && [dict exists $found $clock]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} break
    set pin [lindex $inputs 0]
  }
  return $drivers
}
if {$mode eq "func"} {
  set half_drivers [clock_drivers [get_pins u_clocks.u_divider.u_gate_half.u_icg/CLK] clk_dac]
  set dac_drivers [clock_drivers [get_pins u_clocks.u_divider.u_gate_dac.u_icg/CLK] clk_dac]
  set common_pin ""
  foreach driver $half_drivers {
    if {$driver in $dac_drivers} {
      set common_pin [get_pins $driver]
      break
    }
  }
  if {$common_pin eq ""} {
    error "the divider's gates share no driver on clk_dac's path"
  }
  lassign [clock_arrival $common_pin clk_dac] common_early common_late
  set common_spread [expr {$common_late - $common_early}]
  item info [format "clk_dac and clk_half part at %s, early %.1f, late %.1f" \
    [get_full_name $common_pin] $common_early $common_late]
}

# the levels' shares at each lane's clock pins, measured at the lane's first cells on the pin's net
puts $report "\nshares of the levels"
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
  foreach {port clock} $lane_clocks {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
      set pin_name [get_full_name $pin]
      if {[string match $lane/* $pin_name] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      item FAIL "$lane/$port drives no cell in the lane"
      continue
    }
    set at_pin {}
    foreach pin $loads {
      lappend at_pin [lindex [clock_arrival $pin $clock] 1]
    }
    set top_share [tcl::mathfunc::max {*}$at_pin]
    dict set pin_arrival $lane $port $top_share
    dict set pin_load $lane $port [lindex $loads 0]
    set lane_latest {}
    foreach pin [tree_sinks $loads] {
      lappend lane_latest [lindex [clock_arrival $pin $clock] 1]
    }
    if {![llength $lane_latest]} {
      item FAIL "$lane has no register on $clock"
      continue
    }
    set lane_share [expr {[tcl::mathfunc::max {*}$lane_latest] - [tcl::mathfunc::min {*}$at_pin]}]
    # the split is a budget of the functional trees; in shift the test side is padded on purpose
    set verdicts [expr {$mode eq "func" ? [list [judge $top_share $top_share_target] [judge $lane_share $lane_share_target]] : {info info}}]
    item [lindex $verdicts 0] [format "%-8s %-9s top share %7.1f, target %s" \
      $lane $port $top_share $top_share_target]
    item [lindex $verdicts 1] [format "%-8s %-9s lane share %7.1f over %d registers, target %s" \
      $lane $port $lane_share [llength $lane_latest] $lane_share_target]
  }
  if {$mode eq "func"} {
    set window [expr {[dict get $pin_arrival $lane clk_half] - [dict get $pin_arrival $lane clk_dac]}]
    item info [format "%-8s clk_half at the pin minus clk_dac %7.1f, late arrivals" $lane $window]

    # the window that the lane's constraints assume: the late arrival of one clock against the
    # early arrival of the other, less the spread that their common path brings to both
    foreach {late_clock early_clock} {clk_dac clk_half clk_half clk_dac} {
      set late [lindex [clock_arrival [dict get $pin_load $lane $late_clock] [dict get $lane_clock_names $late_clock]] 1]
      set early [lindex [clock_arrival [dict get $pin_load $lane $early_clock] [dict get $lane_clock_names $early_clock]] 0]
      set spread [expr {$late - $early - $common_spread}]
      item [judge $spread $window_target] [format "%-8s %-8s late minus %-8s early %7.1f beyond the common path, window %s" \
        $lane $late_clock $early_clock $spread $window_target]
    }
  }
}

# skew between related clocks at the registers of each crossing, launch minus capture
if {$mode eq "func"} {
  puts $report "\nskew at crossing registers, launch minus capture"
  # the top's half-to-dac crossing is required only while the top owns a clk_dac register
  set required {{clk_qtr clk_half top}}
  set top_dac_registers 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_dac_gated]] {
    if {![string match u_lane* [get_full_name $pin]]} {
      incr top_dac_registers
    }
  }
  if {$top_dac_registers > 0} {
    lappend required {clk_half clk_dac_gated top}
  } else {
    item info "top      owns no clk_dac_gated register, so it has no half-to-dac crossing"
  }
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
    lappend required [list clk_half clk_dac_gated $lane]
  }
  set found {}
  foreach {from to} {clk_half clk_dac_gated clk_dac_gated clk_half clk_qtr clk_half clk_half clk_qtr
                     clk_qtr clk_dac_gated clk_dac_gated clk_qtr} {
    # register pairs first: the timer frees the paths at its next report
    set pairs {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max 1e30] {
      if {[scan_input [get_property $path endpoint]]} continue
      set launch [register_clock_pin [get_property $path startpoint]]
      set capture [get_property $path endpoint_clock_pin]
      dict set pairs [list [get_full_name $launch] [get_full_name $capture]] [list $launch $capture]
    }
    set worst {}
    foreach pair [dict values $pairs] {
      lassign $pair launch capture
      set launch_level [level_of $launch]
      set capture_level [level_of $capture]
      set where [expr {$launch_level eq $capture_level ? $capture_level : "$launch_level to $capture_level"}]
      set difference [expr {[lindex [clock_arrival $launch $from] 1] - [lindex [clock_arrival $capture $to] 1]}]
      if {![dict exists $worst $where] || abs($difference) > abs([lindex [dict get $worst $where] 0])} {
        dict set worst $where [list $difference [get_full_name $launch] [get_full_name $capture]]
      }
    }
    foreach where [lsort [dict keys $worst]] {
      lassign [dict get $worst $where] difference launch capture
      item [judge [expr {abs($difference)}] $crossing_skew_target] [format "%-8s %s to %s %7.1f (%s, %s), target %s" \
        $where $from $to $difference $launch $capture $crossing_skew_target]
      dict set found [list $from $to $where] 1
    }
  }
  foreach crossing $required {
    if {![dict exists $found $crossing]} {
      item FAIL "[lindex $crossing 2] has no path from [lindex $crossing 0] to [lindex $crossing 1]"
    }
  }
}

puts $report "\n$failures failed"
close $report
set report_text [read [set channel [open $out_dir/$name.rpt]]]
close $channel
puts -nonewline $report_text
if {$failures} {
  exit 1
}
