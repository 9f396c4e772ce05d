source $::env(FLOW_DIR)/scripts/load.tcl

# scan flops first, so that the die is sized with them
source $flow_dir/scripts/scan_swap.tcl

source $flow_dir/$level/die.tcl
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[file exists $flow_dir/$level/macros.tcl]} {
  source $flow_dir/$level/macros.tcl
}
source $flow_dir/$level/pins.tcl

# taps within 25 um along every row, the rows' ends capped and kept sram_halo clear of the
# macros' sides, where the SRAMs have their pins. Above and below a macro one row stays free,
# which keeps the row's rail off the macro's obstruction, and the next rows hold the lanes'
# port buffers and the clock trunks' taps. Row pieces narrower than 5 um, as in the channels
# between lanes, are dropped, since they would hold endcaps and little else
set halo [expr {[info exists sram_halo] ? $sram_halo : 0.0}]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y 0.27 -row_min_width 5.0

source $flow_dir/$level/pdn.tcl
pdngen
if {[info exists pdn_keepouts]} {
  foreach keepout $pdn_keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
global_connect

report_design_area
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
