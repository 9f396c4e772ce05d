# the pin plan: each lane's DAC group on the north edge straight above the lane's own pins, the
# beam input and the pass-through entry on the west edge, the pass-through exit opposite its
# entry on the east edge, the feedback ADC, AHB, resets, test and scan on the south edge, each
# port at the position of the committed table
source $flow_dir/scripts/pin_table.tcl
place_pins_from_table $flow_dir/ttd_top/pin_table.csv

# each DAC pin must stand within half an M7 track of the lane pin that drives it, which holds
# the table to the lanes as placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misplaced {}
foreach lane [instances_of ttd_lane] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dac_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set lane_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      if {abs($pin_x - $lane_x) > 0.032} {
        lappend misplaced [format "%s at %.3f, lane pin at %.3f" [$bterm getName] $pin_x $lane_x]
      }
    }
  }
}
if {[llength $misplaced] > 0} {
  error "[llength $misplaced] DAC pins not above their lane pins, such as [lrange $misplaced 0 2]"
}
