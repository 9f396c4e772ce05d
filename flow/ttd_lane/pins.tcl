lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2.0}]

# both clocks at the middle of the south edge, where the top's trunks end
set clock_pitch 0.48
place_pin -pin_name clk_dac -layer $pin_layer -force_to_die_boundary \
  -location [list [expr {$centre - $clock_pitch / 2.0}] $die_y0]
place_pin -pin_name clk_half -layer $pin_layer -force_to_die_boundary \
  -location [list [expr {$centre + $clock_pitch / 2.0}] $die_y0]

# the DAC port on the north edge, under the top's DAC pins
set north_span 20.0
set_io_pin_constraint -pin_names [get_ports {dac_data* dac_valid dac_clk_out}] \
  -region [format "top:%.3f-%.3f" [expr {$centre - $north_span / 2.0}] [expr {$centre + $north_span / 2.0}]]

# every other port near the middle of the south edge
set south_span 30.0
set south_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match dac_* $name] && $name ni {clk_dac clk_half}} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $south_span / 2.0}] [expr {$centre + $south_span / 2.0}]]

# four tracks between pins leave room for the top's vias and landing pads at each of them
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 4 -min_distance_in_tracks
