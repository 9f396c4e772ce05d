# floorplan
set core_utilization 0.58

# the outline frozen at RTL freeze, sized then from this utilization and aspect
set die_outline {62.856 125.820}
set die_aspect 2.0
set core_margin 1.08

# routing, power straps and pins stay on M5 and below
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer M5

# scan: four chains from scan_in[i] to scan_out[i]
set scan_chain_count 4
set scan_head_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_tail_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_enable_port scan_en

# the scan ports are timed on clk_half in functional mode, so each chain starts and ends there
set scan_end_clock clk_half

# clocks in chain order, so that a chain changes clock as seldom as it can
set scan_domain_order {clk_half clk_dac}

# synchronizer stages stay out of the chains
set scan_exclude {*.stage1$* *.stage2$*}
set scan_order loop

# placement
set place_density 0.70
set setup_margin 0
set allowed_macro_orientations {R0 MY}

# abstract: inputs whose checks are recovery and removal at their synchronizers
set asynchronous_inputs {lane_rst_n}

# layout picture
set picture_width 400

# clock trees: clk_dac and clk_half from their south-edge pins, balanced against each other
set clock_rc_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 24

# hold repair: margins for the routing's loss after the tree stage and for the flat design's loss
# inside the lane, and the slower hold buffers alone, since the smallest adds about 13 ps at the
# fast corner where the others add 20 to 40 ps, so that a path takes fewer cells
set hold_margin 8
set eco_hold_margin 7
set hold_buffer_masters {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# the ECO keeps this much setup slack and hands the rest back for power
set eco_setup_margin 20
set eco_recover_power 1

# routing: the stock adjustment, and the rows closed by decaps and fillers of each threshold flavour
set route_adjustments {}
set filler_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavour
  }
}
set route_slew_margin 20
set eco_slew_margin 10


# ports held constant by case analysis in both modes
set static_ports {scan_en}
