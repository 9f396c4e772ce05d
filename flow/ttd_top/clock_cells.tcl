# Clock cells stand where their trees start, fixed while the placer spreads the rest around
# them: the divider and the multiplexers of its three clocks under the middle of the lane row,
# where the trunks begin, and each other domain's multiplexer beside its clock's pin, so that
# no clock crosses the die before its tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc lane_box {index} {
  set inst [[ord::get_db_block] findInst u_lane$index]
  if {$inst eq "NULL"} {
    error "clock cells: no lane u_lane$index"
  }
  return [$inst getBBox]
}

proc pin_centre {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock cells: no port $port"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells of a module, by the instance names that synthesis keeps
proc cells_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "clock cells: nothing matches $pattern"
  }
  return $found
}

set ::held_cells {}
proc hold_at {insts x y} {
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
  }
}

# under the channel between lanes 3 and 4, a little below the trunks' roots
set trunk_x [expr {([[lane_box 3] xMax] + [[lane_box 4] xMin]) / 2}]
set trunk_y [expr {[[lane_box 3] yMin] - round(6.0 * $dbu)}]
hold_at [concat [cells_of u_clocks.u_mux_dac.*] [cells_of u_clocks.u_mux_half.*] [cells_of u_clocks.u_mux_qtr.*] \
  [cells_of u_clocks.u_divider.*]] $trunk_x $trunk_y

# the other domains' multiplexers one row inside their pins
set inset [expr {round(2.0 * $dbu)}]
foreach {module port} {u_mux_thru clk_thru u_mux_obs clk_obs u_mux_hclk hclk} {
  lassign [pin_centre $port] x y
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  hold_at [cells_of u_clocks.$module.*] $x $y
}
puts "clock cells: [llength $::held_cells] cells held at their trees' roots"
