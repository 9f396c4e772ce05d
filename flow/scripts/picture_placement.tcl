source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# drawn area: the die and a margin for the pin markers
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set margin 10.0
set left [expr {[$die xMin] / $microns - $margin}]
set bottom [expr {[$die yMin] / $microns - $margin}]
set right [expr {[$die xMax] / $microns + $margin}]
set top [expr {[$die yMax] / $microns + $margin}]

# macros and standard cells without the supply grid, taps and names. The cells are drawn as
# outlines only, and the reduction averages them to a faint grey.
set options [list \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list Instances/Physical/* false] \
  -display_option [list Misc/Instances/Pins false] \
  -display_option [list Misc/Instances/Names false]]
save_image -area [list $left $bottom $right $top] -width [expr {$picture_width * $::env(PICTURE_SCALE)}] \
  {*}$options $::env(IMAGE)

# macro outlines and labels, as ImageMagick draw commands in pixels of the reduced picture
set pixels [expr {$picture_width / ($right - $left)}]
set overlay [open $::env(OVERLAY) w]
puts $overlay "font DejaVu-Sans text-anchor middle"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] / $microns - $left) * $pixels}]
  set x1 [expr {([$box xMax] / $microns - $left) * $pixels}]
  set y0 [expr {($top - [$box yMax] / $microns) * $pixels}]
  set y1 [expr {($top - [$box yMin] / $microns) * $pixels}]
  puts $overlay [format "push graphic-context fill none stroke white stroke-width 2 rectangle %.1f,%.1f %.1f,%.1f pop graphic-context" \
    $x0 $y0 $x1 $y1]

  regexp {\d+} [$inst getName] number
  switch [$master getName] {
    ttd_lane {
      set label "lane $number"
      set size 20
    }
    fakeregfile_64x64 {
      set label "buffer $number"
      set size 10
    }
    fakeram_256x64 {
      regexp {u_(\w+)_window} [$inst getName] -> use
      set label "$use\nwindow"
      set size 11
    }
    default {
      set label [$inst getName]
      set size 10
    }
  }

  # labels run down the SRAMs, which are narrower than their names
  set rotation [expr {[$master getName] eq "ttd_lane" ? 0 : -90}]
  set lines [llength [split $label \n]]
  puts $overlay [format "push graphic-context translate %.1f,%.1f rotate %d fill black stroke none font-size %d text 0,%.1f '%s' pop graphic-context" \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $rotation $size [expr {(0.35 - 0.6 * ($lines - 1)) * $size}] $label]
}
close $overlay
exit
