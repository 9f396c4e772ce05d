#!/usr/bin/env tclsh
# writes flow/ttd_lane/pin_table.csv and flow/ttd_top/pin_table.csv from the pin plan
# (specification, "Pin plan"); run from the repository's root

proc level_settings {level} {
  set settings [interp create]
  $settings eval [list source flow/$level/config.tcl]
  return $settings
}

set lane [level_settings ttd_lane]
set top [level_settings ttd_top]

# routing tracks of the pin layers: offset and pitch in um
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc track {layer index} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {$offset + $index * $pitch}]
}

proc nearest_track {layer value} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {int(round(($value - $offset) / $pitch))}]
}

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# one group: ports in order from west to east or from south to north, a pitch in tracks
proc group {ports layer first_track step} {
  set placed {}
  set index $first_track
  foreach port $ports {
    lappend placed $port [track $layer $index]
    incr index $step
  }
  return $placed
}

set rows {}
proc add_row {level port edge layer x y} {
  dict lappend ::rows $level [format "%s,%s,%s,%.3f,%.3f" $port $edge $layer $x $y]
}

# lane: outline frozen at RTL freeze
lassign [$lane eval {set die_outline}] lane_width lane_height
set lane_layer [$lane eval {set pin_layer}]
set lane_step 4

# lane north: the DAC samples in bit order, sample 0 west of the lane's centre, sample 1 east of
# it, dac_clk_out between them and dac_valid beside it
set dac_clock_track 655
set dac_west [concat [bits dac_data 0 23] dac_valid]
set lane_north [concat \
  [group $dac_west $lane_layer [expr {$dac_clock_track - $lane_step * [llength $dac_west]}] $lane_step] \
  [group [concat dac_clk_out [bits dac_data 24 47]] $lane_layer $dac_clock_track $lane_step]]

# lane south: the clocks where the top's trunks end, the delay buffer's read word to the east of
# them, the configuration, reset and scan to the west
set clock_dac_track 650
set clock_half_track 660
set west_ports [concat scan_en [bits scan_in 0 3] [bits scan_out 0 3] \
  [bits cfg_coef_i 0 15] [bits cfg_coef_q 0 15] [bits cfg_frac_delay 0 9] cfg_odd cfg_enable lane_rst_n]
set lane_south [concat \
  [group $west_ports $lane_layer [expr {$clock_dac_track - $lane_step * [llength $west_ports]}] $lane_step] \
  [group clk_dac $lane_layer $clock_dac_track 1] \
  [group clk_half $lane_layer $clock_half_track 1] \
  [group [concat rd_valid rd_update [bits rd_data 0 63]] $lane_layer [expr {$clock_half_track + $lane_step}] $lane_step]]

foreach {port x} $lane_north {
  add_row ttd_lane $port north $lane_layer $x $lane_height
}
foreach {port x} $lane_south {
  add_row ttd_lane $port south $lane_layer $x 0.0
}

# top: the outline as the floorplan derives it from the lane and the channel
foreach name {north_strip lane_channel edge_margin die_aspect core_margin} {
  set $name [$top eval [list set $name]]
}
set site_width 0.054
set row_height 0.270
set top_width [expr {8 * $lane_width + 7 * $lane_channel + 2 * $edge_margin}]
set sites [expr {int(ceil(($top_width - 2.0 * $core_margin) / $site_width - 1e-6))}]
set top_width [expr {$sites * $site_width + 2.0 * $core_margin}]
set top_rows [expr {int(round(($top_width / $die_aspect - $core_margin) / $row_height))}]
set top_height [expr {$top_rows * $row_height + $core_margin + $north_strip + $core_margin}]
set lane_pitch [expr {$lane_width + $lane_channel}]
set lane_y [expr {$top_height - $core_margin - $north_strip - $lane_height}]
set top_step 4

# the lanes' DAC pins come out on M7 straight above the lanes' own, at the lane pitch
for {set index 0} {$index < 8} {incr index} {
  set lane_x [expr {$edge_margin + $index * $lane_pitch}]
  foreach {port x} $lane_north {
    if {[regexp {^dac_data\[(\d+)\]$} $port -> bit]} {
      set top_port "dac_data\[[expr {48 * $index + $bit}]\]"
    } else {
      set top_port "$port\[$index\]"
    }
    add_row ttd_top $top_port north M7 [track M7 [nearest_track M7 [expr {$lane_x + $x}]]] $top_height
  }
}
set channel_x [expr {$edge_margin + 4 * $lane_pitch - $lane_channel / 2.0}]
add_row ttd_top clk_dac north M7 [track M7 [nearest_track M7 $channel_x]] $top_height

# west and east: the pass-through centred in the band beside the spine, below the lanes, with
# its clock in the middle, and thru_out exactly opposite thru_in; the beam input at the foot of
# the band, below the delay-buffer SRAMs, which block M4, so that its bits run straight east
set band_centre [expr {(2.0 + $lane_y - 2.0) / 2.0}]
set thru_ports [concat [bits thru_in 0 127] clk_thru [bits thru_in 128 255]]
set thru_first [expr {[nearest_track M6 $band_centre] - 3 * 128}]
set beam_ports [concat [bits beam_data 0 63] beam_valid beam_clk_qtr [bits beam_data 64 127]]
set beam_first [nearest_track M4 2.6]
foreach {port y} [group $thru_ports M6 $thru_first 3] {
  add_row ttd_top $port west M6 0.0 $y
  if {$port eq "clk_thru"} {
    set out_port thru_clk_out
  } else {
    set out_port [string map {thru_in thru_out} $port]
  }
  add_row ttd_top $out_port east M6 $top_width $y
}
foreach {port y} [group $beam_ports M4 $beam_first $top_step] {
  add_row ttd_top $port west M4 0.0 $y
}

# south: the feedback ADC in the west half, the AHB in the east half, resets and test at the
# centre, and each lane's pair of scan chains below the lane's centre
set top_centre [expr {$top_width / 2.0}]
set obs_ports [concat [bits obs_data 0 31] clk_obs obs_valid [bits obs_data 32 63] rst_obs_n]
set obs_centre 220.0
set obs_first [expr {[nearest_track M5 $obs_centre] - $top_step * 32}]
set test_ports {rst_dac_n test_mode test_clk scan_en rst_thru_n}
set test_first [expr {[nearest_track M5 $top_centre] - $top_step * 2}]
set ahb_ports [concat [bits ahb_hwdata 0 31] [bits ahb_haddr 0 15] [bits ahb_htrans 0 1] [bits ahb_hsize 0 2] \
  ahb_hwrite ahb_hsel ahb_hready ahb_hresetn hclk ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31]]
set ahb_start 325.0
set south [concat \
  [group $obs_ports M5 $obs_first $top_step] \
  [group $test_ports M5 $test_first $top_step] \
  [group $ahb_ports M5 [nearest_track M5 $ahb_start] $top_step]]
for {set index 0} {$index < 8} {incr index} {
  set lane_centre [expr {$edge_margin + $index * $lane_pitch + $lane_width / 2.0}]
  set chains [list "scan_in\[[expr {2 * $index}]\]" "scan_in\[[expr {2 * $index + 1}]\]" \
    "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
  lappend south {*}[group $chains M5 [expr {[nearest_track M5 $lane_centre] - 6}] $top_step]
}
foreach {port x} $south {
  add_row ttd_top $port south M5 $x 0.0
}

# tables
set outlines [dict create ttd_lane [list $lane_width $lane_height] ttd_top [list $top_width $top_height]]
foreach level {ttd_lane ttd_top} {
  lassign [dict get $outlines $level] width height
  set table [open flow/$level/pin_table.csv w]
  puts $table "# pin table of $level, written by flow/pin_plan.tcl from the pin plan; edit the plan, not this file"
  puts $table [format "# die %.3f x %.3f um; x and y give the middle of the pin's edge on the die boundary" $width $height]
  puts $table "port,edge,layer,x,y"
  foreach row [dict get $rows $level] {
    puts $table $row
  }
  close $table
  puts [format "%s: %d pins, die %.3f x %.3f um" $level [llength [dict get $rows $level]] $width $height]
}
