source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the area of the ECO's cells, with a margin of 10 um
set block [ord::get_db_block]
set eco_cells {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend eco_cells $inst
    }
  }
}
if {[llength $eco_cells] == 0} {
  error "no cell matches $::env(ECO_CELLS)"
}
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin 10.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
puts "ECO cells: [llength $eco_cells], area $area"

# the cells of that area without wires, and the ECO's cells filled over them as ImageMagick draw
# commands, since a selection is drawn only in the graphical view
set width 1000
set options [list \
  -display_option [list Nets/* false] \
  -display_option [list Instances/Physical/* false] \
  -display_option [list Misc/Instances/Pins false]]
save_image -area $area -width $width {*}$options $::env(IMAGE)

lassign $area left bottom right top
set pixels [expr {$width / ($right - $left)}]
set overlay [open $::env(OVERLAY) w]
foreach inst $eco_cells {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] / double($dbu) - $left) * $pixels}]
  set x1 [expr {([$box xMax] / double($dbu) - $left) * $pixels}]
  set y0 [expr {($top - [$box yMax] / double($dbu)) * $pixels}]
  set y1 [expr {($top - [$box yMin] / double($dbu)) * $pixels}]
  puts $overlay [format "push graphic-context fill red stroke red stroke-width 1 rectangle %.1f,%.1f %.1f,%.1f pop graphic-context" \
    $x0 $y0 $x1 $y1]
}
close $overlay
exit
