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

# the beam input runs east on M4, which the delay-buffer SRAMs block, so its pins stay below them
set sram_bottom {}
foreach inst [instances_of fakeregfile_64x64] {
  lappend sram_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
}
set sram_bottom [tcl::mathfunc::min {*}$sram_bottom]
foreach bterm [$block getBTerms] {
  if {[string match beam_* [$bterm getName]] && [$bterm getBBox] ne "NULL"} {
    if {[[$bterm getBBox] yMax] / double($dbu) >= $sram_bottom} {
      error "[$bterm getName] at or above the delay-buffer SRAMs' south edge at $sram_bottom um"
    }
  }
}
