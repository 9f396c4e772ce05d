source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# placement density over the macros, with the metal of picture_layers alone;
# single cells fall below a pixel at this scale
set options [list -display_option [list "Heat Maps/Placement Density" true] \
  -display_option [list Instances/StdCells/* false]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $picture_layers} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $picture_width {*}$options $::env(IMAGE)
exit
