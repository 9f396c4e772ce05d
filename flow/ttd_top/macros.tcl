set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# snap to the placement grid so that rows meet the macros' edges cleanly
# the SRAMs' pins lie on M4 at 0.012 um above a multiple of the 0.048 um track pitch, so their
# south edges stand on a multiple of 2.16 um, where the M4 tracks and the 0.27 um rows both meet
set sram_grid_y 2.16

# lanes stand on a multiple of 0.432 um, where the 0.054 um sites and the 0.048 um M5 tracks
# meet, so that their M5 pins lie on the top's tracks
set lane_grid_x 0.432

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# lanes in one row under the north strip, west to east by index
set lane_x {}
foreach inst [instances_of ttd_lane] {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "lane [$inst getName] carries no index"
  }
  set x [on_grid [expr {$die_x0 + $edge_margin + $index * $lane_pitch}] $lane_grid_x]
  set y [expr {$core_y1 - $north_strip - $lane_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set lane_x $index $x
}

# one delay-buffer SRAM under each lane, beside the lane's ports at its centre, with the
# pin edge toward them: west of the centre at MY in the west half, east of it at R0 in the east
# half, so that the middle of the spine stays open for the divider and the window SRAMs
foreach inst [instances_of fakeregfile_64x64] {
  if {![regexp {g_lane\\?\[(\d+)} [$inst getName] -> index]} {
    error "delay-buffer SRAM [$inst getName] names no lane"
  }
  lassign [size_of $inst] width height
  set lane_centre [expr {[dict get $lane_x $index] + $lane_width / 2.0}]
  if {$index < 4} {
    set x [on_grid [expr {$lane_centre - $sram_offset - $width}] 0.054]
    set orientation MY
  } else {
    set x [on_grid [expr {$lane_centre + $sram_offset}] 0.054]
    set orientation R0
  }
  set y [expr {floor(($core_y1 - $north_strip - $lane_height - $spine_gap - $height) / $sram_grid_y) * $sram_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# both window SRAMs at the south centre, on the first SRAM grid line above the core's south
# edge, pin edges facing each other across the observation logic between them
set centre [expr {($die_x0 + $die_x1) / 2.0}]
foreach inst [instances_of fakeram_256x64] {
  lassign [size_of $inst] width height
  if {[string match *reference_window* [$inst getName]]} {
    set x [on_grid [expr {$centre - $window_gap / 2.0 - $width}] 0.054]
    set orientation MY
  } elseif {[string match *feedback_window* [$inst getName]]} {
    set x [on_grid [expr {$centre + $window_gap / 2.0}] 0.054]
    set orientation R0
  } else {
    error "window SRAM [$inst getName] is neither the reference nor the feedback window"
  }
  set y [expr {ceil($core_y0 / $sram_grid_y) * $sram_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Both pass-through stages stay at the west edge, beside thru_in and clk_thru, so that clk_thru's
# tree to them is short and the inputs' hold against the pin needs little padding. thru_out and
# thru_clk_out then cross the die to the east pins behind the repairs' buffers.
set passthru_region [odb::dbRegion_create $block passthru]
$passthru_region setRegionType INCLUSIVE
odb::dbBox_create $passthru_region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $passthru_width) * $dbu)}] [expr {round(($core_y1 - $north_strip - $lane_height) * $dbu)}]
set passthru_group [odb::dbGroup_create $passthru_region passthru]
set passthru_cells 0
foreach inst [$block getInsts] {
  if {[string match u_passthru.* [$inst getName]]} {
    $passthru_group addInst $inst
    incr passthru_cells
  }
}
if {$passthru_cells != 512} {
  error "pass-through region: [expr {$passthru_cells}] cells of u_passthru, not the 512 flops of its two stages"
}
