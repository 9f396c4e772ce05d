source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins without the supply grid and taps; drawn at several times the
# final width, since single cells fall below a pixel there and are averaged down afterwards
set options [list \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list Instances/Physical/* false] \
  -display_option [list Misc/Instances/Pins false]]
save_image -width [expr {$picture_width * $::env(PICTURE_SCALE)}] {*}$options $::env(IMAGE)
exit
