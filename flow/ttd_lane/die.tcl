# the core holds the synthesized cells, scan flops swapped in, at the starting utilization;
# the die is twice as tall as it is wide
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$cell_area / $core_utilization}]

set site_width 0.054
set row_height 0.270
set margin $core_margin

# Once frozen, the outline stays: a later netlist keeps it and starts at what utilization its cells
# give there, which the floorplan check holds to the target.
if {[info exists die_outline]} {
  lassign $die_outline die_width die_height
  set sites [expr {int(round(($die_width - 2.0 * $margin) / $site_width))}]
  set rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
  set core_area [expr {$sites * $site_width * $rows * $row_height}]
  puts [format "lane: cells %.1f um2, frozen core %d sites x %d rows, %.1f%% used, die %.3f x %.3f um" \
    $cell_area $sites $rows [expr {100.0 * $cell_area / $core_area}] $die_width $die_height]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  return
}

# (W - 2m)(aW - 2m) = core area, for a die W wide and aW tall
set a $die_aspect
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {int(round(($die_width - 2.0 * $margin) / $site_width))}]
set die_width [expr {$sites * $site_width + 2.0 * $margin}]
set rows [expr {int(round(($a * $die_width - 2.0 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2.0 * $margin}]

puts [format "lane: cells %.1f um2, core %d sites x %d rows, die %.3f x %.3f um" \
  $cell_area $sites $rows $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
