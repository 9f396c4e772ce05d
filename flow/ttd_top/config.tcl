# floorplan: one row of lanes under a strip of eight rows along the north edge, which holds the
# DAC ports' buffers, and a channel between the lanes. The channel makes the lane pitch 69.12 um,
# a whole number of sites, M5 tracks and M7 tracks, so that every lane and its DAC pins repeat
# exactly at that pitch.
set north_strip 2.16
set lane_channel 6.264
set edge_margin 10.8
set die_aspect 3.0
set core_margin 1.08

# SRAM spine under the lanes
set spine_gap 4.32
set sram_offset 6.0
set window_gap 32.0
set sram_halo 2.0

# routing to M7; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# scan: sixteen chains, each through two lane chains and then the top's own flops
set scan_chain_count 16
set scan_head_ports {}
set scan_tail_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_tail_ports "scan_out\[$chain\]"
}
set scan_enable_port scan_en

# the scan ports are timed on clk_half in functional mode, so each chain starts and ends there
set scan_end_clock clk_half

# clocks in chain order, so that a chain changes clock as seldom as it can
set scan_domain_order {clk_obs clk_qtr clk_dac clk_half hclk clk_thru}
set scan_order descend

# synchronizer stages stay out of the chains
set scan_exclude {*.stage1$* *.stage2$*}

# placement, with both pass-through stages in a strip along the west edge
set place_density 0.60
set passthru_width 24.0
set setup_margin 0
set allowed_macro_orientations {R0 MY}

# layout picture
set picture_width 1200

# clock trunks to the lanes: depth below the lanes' south edge, and the second trunk's offset
set trunk_depth 2.16
set trunk_spacing 1.08
set trunk_buffer_master BUFx12f_ASAP7_75t_SL
set trunk_strong_master BUFx24_ASAP7_75t_SL

# clock trees
set clock_rc_layer M6
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 20

# hold repair: margins for the routing's loss after the tree stage and, on extracted wires, for the
# ECO's own wires and the 7 ps by which the router's extraction read hold better than sign-off's,
# and the slower hold buffers alone, as in the lane
set hold_margin 5
set eco_hold_margin 11
set hold_buffer_masters {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The ECO keeps this much setup slack. It hands none back for power here: resized repeaters on the
# long pass-through wires then missed their budget by 20 ps once routed.
set eco_setup_margin 20
set eco_recover_power 0
set route_slew_margin 20
set eco_slew_margin 10

# routing: the stock adjustment, and the rows closed by decaps and fillers of each threshold flavour
set route_adjustments {}
set filler_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavour
  }
}


# ports held constant by case analysis in both modes
set static_ports {scan_en test_mode}
