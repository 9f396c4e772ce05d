# times in ps, capacitances in fF
set mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
source /opt/signoff/sdc.tcl

set dac_period 941.176
set half_period 1882.352
set test_period 10000.0

set half_inputs [get_ports {rd_data[*] rd_valid rd_update cfg_*}]
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {

  # clocks
  create_clock -name clk_dac -period $dac_period [get_ports clk_dac]
  create_clock -name clk_half -period $half_period -waveform [list 0 [expr {$dac_period / 2}]] [get_ports clk_half]
  create_generated_clock -name dac_clk_out -combinational -source [get_ports clk_dac] -master_clock clk_dac \
    [get_ports dac_clk_out]

  set_clock_uncertainty -setup 28.236 [get_clocks {clk_dac dac_clk_out}]
  set_clock_uncertainty -setup 56.471 [get_clocks clk_half]
  set_clock_uncertainty -hold 8 [all_clocks]

  # The top brings clk_dac to these pins within 330 ps of its own port, and clk_half within 45 ps
  # of clk_dac, counting the late arrival of one against the early arrival of the other beyond
  # their common path. The window is added to the uncertainty of the crossings alone, since it
  # cancels on paths within one clock.
  set_clock_uncertainty -from [get_clocks clk_half] -to [get_clocks clk_dac] -setup 73.236
  set_clock_uncertainty -from [get_clocks clk_half] -to [get_clocks clk_dac] -hold 53
  set_clock_uncertainty -from [get_clocks clk_dac] -to [get_clocks clk_half] -setup 101.471
  set_clock_uncertainty -from [get_clocks clk_dac] -to [get_clocks clk_half] -hold 53

  # scan is off in functional mode
  set_case_analysis 0 [get_ports scan_en]

} else {

  # the top selects test_clk at the root of both lane clocks
  create_clock -name test_clk -period $test_period [get_ports {clk_dac clk_half}]
  create_generated_clock -name dac_clk_out -combinational -source [get_ports clk_dac] -master_clock test_clk \
    [get_ports dac_clk_out]

  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]

  # shift holds every scan flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

if {$mode eq "func"} {

  # clk_half inputs come from top registers and the delay-buffer SRAMs on the same trunk: the SRAM
  # read, its bypass and the spine-to-lane route take about 400 ps, the lane's pin-to-register path
  # under 100 ps, so the top is given 1129 ps (60%) and the lane the rest less uncertainty (697 ps)
  set_input_delay {*}[at_mean_arrival clk_half] -max 1129.411 $half_inputs
  set_input_delay {*}[at_mean_arrival clk_half] -min 0 $half_inputs

  # the DAC takes 330 ps and the top's port buffer with its short wire 60 ps, so the lane keeps
  # 523 ps of the 941 ps from its output registers to these pins
  set_output_delay -clock dac_clk_out -max 390 $dac_outputs
  set_output_delay -clock dac_clk_out -min 0 $dac_outputs

  # no data path ends on the forwarded clock's own pin; a zero delay against its master keeps
  # the timer from listing that pin as an unconstrained endpoint
  set_output_delay -clock clk_dac 0 [get_ports dac_clk_out]

  # scan ports carry no data in functional mode; the chain tail is held to the clk_half output share
  set_input_delay {*}[at_mean_arrival clk_half] -max 1129.411 $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_half] -min 0 $scan_inputs
  set_output_delay {*}[at_mean_arrival clk_half] -max 941.176 $scan_outputs
  set_output_delay {*}[at_mean_arrival clk_half] -min 0 $scan_outputs

  # lane_rst_n is asserted asynchronously and released through a synchronizer on each clock.
  # The top takes 641 ps of the one clk_dac period in which every lane must see the reset
  set_max_delay -ignore_clock_latency 300 -from [get_ports lane_rst_n]
  # a synchronizer's first stage has no hold relation to the pin
  set_false_path -hold -from [get_ports lane_rst_n]

} else {

  set shift_inputs [get_ports {rd_data[*] rd_valid rd_update cfg_* scan_in[*]}]
  set_input_delay {*}[at_mean_arrival test_clk] -max 2000 $shift_inputs
  set_input_delay {*}[at_mean_arrival test_clk] -min 0 $shift_inputs

  # lane_rst_n stays inactive while the chains shift; its release is bounded as in functional mode
  set_max_delay -ignore_clock_latency 300 -from [get_ports lane_rst_n]
  # a synchronizer's first stage has no hold relation to the pin
  set_false_path -hold -from [get_ports lane_rst_n]
  set shift_outputs [concat $dac_outputs $scan_outputs]
  set_output_delay {*}[at_mean_arrival test_clk] -max 2000 $shift_outputs
  set_output_delay {*}[at_mean_arrival test_clk] -min 0 $shift_outputs
  set_output_delay -clock test_clk 0 [get_ports dac_clk_out]
}
