# floorplan
set core_utilization 0.58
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
