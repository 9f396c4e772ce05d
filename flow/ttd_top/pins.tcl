set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2.0}]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set spine_top [expr {$core_y1 - $north_strip - $lane_height}]

proc region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# DAC ports straight above the lane pins that drive them, on M7 over the lane's M5
foreach lane [instances_of ttd_lane] {
  regexp {(\d+)$} [$lane getName] -> index
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dac_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M7 -location [list $x $die_y1] -force_to_die_boundary
    }
  }
}

# clk_dac in the channel between lanes 3 and 4, straight above the divider
set channel_x [expr {$die_x0 + $edge_margin + 4 * $lane_pitch - $lane_channel / 2.0}]
place_pin -pin_name clk_dac -layer M7 -location [list $channel_x $die_y1] -force_to_die_boundary

# west: beam input and pass-through entry beside the spine; east: pass-through exit
set_io_pin_constraint -pin_names [get_ports {beam_* clk_thru thru_in*}] \
  -region [region left [expr {$die_y0 + 2.0}] [expr {$spine_top - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {thru_out* thru_clk_out}] \
  -region [region right [expr {$die_y0 + 2.0}] [expr {$spine_top - 2.0}]]

# south: feedback ADC in the west half, AHB in the east half, resets and test in the middle
set_io_pin_constraint -pin_names [get_ports {clk_obs obs_* rst_obs_n}] \
  -region [region bottom [expr {$die_x0 + 20.0}] [expr {$centre - 40.0}]]
set_io_pin_constraint -pin_names [get_ports {hclk ahb_*}] \
  -region [region bottom [expr {$centre + 40.0}] [expr {$die_x1 - 20.0}]]
set_io_pin_constraint -pin_names [get_ports {rst_dac_n rst_thru_n test_clk test_mode scan_en}] \
  -region [region bottom [expr {$centre - 10.0}] [expr {$centre + 10.0}]]

# each pair of chains starts and ends below the lane that it passes
for {set lane 0} {$lane < 8} {incr lane} {
  set first [expr {2 * $lane}]
  set second [expr {2 * $lane + 1}]
  set x [expr {$die_x0 + $edge_margin + $lane * $lane_pitch + $lane_width / 2.0}]
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$first\] scan_in\[$second\] scan_out\[$first\] scan_out\[$second\]]] \
    -region [region bottom [expr {$x - 4.0}] [expr {$x + 4.0}]]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
