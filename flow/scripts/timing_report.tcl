# setup at the slow corner, hold at the fast one, by clock
set report $out_dir/timing.rpt
set metrics [open $out_dir/metrics.txt w]
set summary {}

proc path_slacks {group delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# clocks, then the groups of recovery checks and of set_max_delay paths
set groups {}
foreach clock [get_clocks *] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay}

foreach name $groups {
  set setup [path_slacks $name max slow]
  set hold [path_slacks $name min fast]
  set wns [expr {[llength $setup] ? [lindex $setup 0] : "none"}]
  set tns 0.0
  set failing 0
  foreach slack $setup {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set whs [expr {[llength $hold] ? [lindex $hold 0] : "none"}]
  set key [string map {" " _} $name]
  puts $metrics "setup_wns_ps.$key $wns"
  puts $metrics "setup_tns_ps.$key [format %.1f $tns]"
  puts $metrics "setup_failing.$key $failing"
  puts $metrics "hold_wns_ps.$key $whs"
  lappend summary [format "%-14s setup WNS %9s ps  TNS %11.1f ps  failing %6d  endpoints %6d  hold WNS %9s ps" \
    $name $wns $tns $failing [llength $setup] $whs]
}

# cells, area and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set area 0.0
set flavours {L 0 R 0 SL 0}
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set area [expr {$area + $size}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts $metrics "cells $cells"
puts $metrics "tap_cells $taps"
puts $metrics "cell_area_um2 [format %.1f $area]"
puts $metrics "macros $macros"
puts $metrics "core_area_um2 [format %.1f $core_area]"
puts $metrics "utilization_pct [format %.1f $utilization]"
dict for {flavour count} $flavours {
  puts $metrics "cells_${flavour}vt $count"
}
puts $metrics "slvt_pct [format %.1f $slvt_share]"
close $metrics

set output [open $report w]
puts $output "timing at the slow corner (setup) and the fast corner (hold), ideal clocks, placement parasitics\n"
foreach line $summary {
  puts $output $line
}
puts $output [format "\ncells %d and %d taps, area %.1f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
  $cells $taps $area $utilization $slvt_share]
close $output
foreach line $summary {
  puts $line
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
