# the width is the lane row: eight lane pitches and a margin at each end;
# the die is about a third as tall as it is wide, with the strip of the DAC ports' buffers
# added above the lanes and the core margin above that
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster ttd_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_pitch [expr {$lane_width + $lane_channel}]

set site_width 0.054
set row_height 0.270
set die_width [expr {8 * $lane_width + 7 * $lane_channel + 2 * $edge_margin}]
# the small offset keeps a width that is already a whole number of sites from rounding up
set sites [expr {int(ceil(($die_width - 2.0 * $core_margin) / $site_width - 1e-6))}]
set die_width [expr {$sites * $site_width + 2.0 * $core_margin}]
set rows [expr {int(round(($die_width / $die_aspect - $core_margin) / $row_height))}]
set die_height [expr {$rows * $row_height + $core_margin + $north_strip + $core_margin}]

puts [format "top: lane %.3f x %.3f um at a pitch of %.3f um, die %.3f x %.3f um" \
  $lane_width $lane_height $lane_pitch $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
