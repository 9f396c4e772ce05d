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
  if {[string match $::env(ECO_CELLS) [$inst getName]]} {
    lappend eco_cells $inst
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

# the ECO's cells highlighted over the routed layout, without the supply grid
select -type Inst -name $::env(ECO_CELLS) -highlight 0
set options [list \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list Instances/Physical/* false]]
save_image -area $area -width 1000 {*}$options $::env(IMAGE)
exit
