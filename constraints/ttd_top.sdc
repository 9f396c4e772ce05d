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
set async_period 1882.353
set ahb_period 4000.0
set test_period 10000.0

proc divider_gate {name pin} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_divider*$name*] -filter "lib_pin_name == $pin"
}

set beam_inputs [get_ports {beam_data[*] beam_valid}]
set thru_inputs [get_ports {thru_in[*]}]
set thru_outputs [get_ports {thru_out[*]}]
set obs_inputs [get_ports {obs_data[*] obs_valid}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets [get_ports {rst_dac_n rst_obs_n rst_thru_n}]

if {$mode eq "func"} {

  # the test multiplexers pass the functional clocks
  set_case_analysis 0 [get_ports test_mode]
  # scan flops take their functional inputs and the divider gates follow their enables
  set_case_analysis 0 [get_ports scan_en]

  # converter clock and divider
  create_clock -name clk_dac -period $dac_period [get_ports clk_dac]

  # clk_dac leaves the divider through the always-enabled gate, matched to the other two
  create_generated_clock -name clk_dac_gated -combinational -source [get_ports clk_dac] \
    [divider_gate u_gate_dac GCLK]
  # clk_half pulses in clk_dac's high phase on every second edge, from the first edge after reset
  create_generated_clock -name clk_half -source [get_ports clk_dac] -edges {1 2 5} \
    [divider_gate u_gate_half GCLK]
  # clk_qtr pulses in clk_dac's high phase on every fourth edge, in phase with clk_half
  create_generated_clock -name clk_qtr -source [get_ports clk_dac] -edges {1 2 9} \
    [divider_gate u_gate_qtr GCLK]

  # asynchronous clocks
  create_clock -name clk_obs -period $async_period [get_ports clk_obs]
  create_clock -name clk_thru -period $async_period [get_ports clk_thru]
  create_clock -name hclk -period $ahb_period [get_ports hclk]

  # forwarded clocks
  create_generated_clock -name beam_clk_qtr -combinational -source [divider_gate u_gate_qtr GCLK] \
    -master_clock clk_qtr [get_ports beam_clk_qtr]
  create_generated_clock -name thru_clk_out -combinational -source [get_ports clk_thru] \
    -master_clock clk_thru [get_ports thru_clk_out]
  for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name dac_clk_out_$lane -combinational -source [divider_gate u_gate_dac GCLK] \
      -master_clock clk_dac_gated [get_ports "dac_clk_out\[$lane\]"]
  }

  set_clock_uncertainty -setup 28.236 [get_clocks {clk_dac clk_dac_gated dac_clk_out_*}]
  set_clock_uncertainty -setup 56.471 [get_clocks {clk_half clk_obs clk_thru thru_clk_out}]
  set_clock_uncertainty -setup 112.942 [get_clocks {clk_qtr beam_clk_qtr}]
  set_clock_uncertainty -setup 120 [get_clocks hclk]
  set_clock_uncertainty -hold 8 [all_clocks]

} else {

  # every clock multiplexer selects test_clk, so all domains shift on one clock
  set_case_analysis 1 [get_ports test_mode]
  # every scan flop shifts and the divider gates stay open
  set_case_analysis 1 [get_ports scan_en]

  create_clock -name test_clk -period $test_period [get_ports test_clk]

  # forwarded clocks
  create_generated_clock -name beam_clk_qtr -combinational -source [get_ports test_clk] \
    -master_clock test_clk [get_ports beam_clk_qtr]
  create_generated_clock -name thru_clk_out -combinational -source [get_ports test_clk] \
    -master_clock test_clk [get_ports thru_clk_out]
  for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name dac_clk_out_$lane -combinational -source [get_ports test_clk] \
      -master_clock test_clk [get_ports "dac_clk_out\[$lane\]"]
  }

  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
foreach sram {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

if {$mode eq "func"} {

  # beam source, clocked by beam_clk_qtr
  set_input_delay {*}[at_mean_arrival clk_qtr] -max 2000 $beam_inputs
  set_input_delay {*}[at_mean_arrival clk_qtr] -min 0 $beam_inputs

  # pass-through, against the pins of the clock that travels with the bus
  set_input_delay -clock clk_thru -max 940 $thru_inputs
  set_input_delay -clock clk_thru -min 0 $thru_inputs
  set_output_delay -clock thru_clk_out -max 940 $thru_outputs
  set_output_delay -clock thru_clk_out -min 0 $thru_outputs

  # feedback ADC, against the pin of its forwarded clock
  set_input_delay -clock clk_obs -max 850 $obs_inputs
  set_input_delay -clock clk_obs -min 0 $obs_inputs

  # AHB-Lite, ahb_hresetn among the inputs since the fabric releases it synchronously
  set_input_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_inputs
  set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
  set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_outputs
  set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

  # DAC, each lane against the clock that it forwards
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_ports [list "dac_valid\[$lane\]"]
    for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
      lappend lane_ports "dac_data\[$bit\]"
    }
    set_output_delay -clock dac_clk_out_$lane -max 330 [get_ports $lane_ports]
    set_output_delay -clock dac_clk_out_$lane -min 0 [get_ports $lane_ports]
  }

  # no data path ends on a forwarded clock's own pin; a zero delay against its master keeps
  # the timer from listing that pin as an unconstrained endpoint
  set_output_delay -clock clk_qtr 0 [get_ports beam_clk_qtr]
  set_output_delay -clock clk_thru 0 [get_ports thru_clk_out]
  # The DAC clocks are held on their rising edge alone: the falling edge comes a pulse width
  # later, and comparing it with the next master edge would only weigh the pulse against the period
  set_output_delay -clock clk_dac_gated -rise 0 [get_ports {dac_clk_out[*]}]

  # scan ports carry no data in functional mode; they keep the lanes' clk_half budget
  set_input_delay {*}[at_mean_arrival clk_half] -max 1129.411 $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_half] -min 0 $scan_inputs
  set_output_delay {*}[at_mean_arrival clk_half] -max 941.176 $scan_outputs
  set_output_delay {*}[at_mean_arrival clk_half] -min 0 $scan_outputs

  # rst_dac_n is asserted asynchronously and released through a synchronizer in each domain.
  # Every lane must see it within one clk_dac period, of which the lane's own path takes 300 ps
  set_max_delay -ignore_clock_latency 641 -from [get_ports rst_dac_n]
  # rst_obs_n and rst_thru_n reach only their own domain's synchronizer, bounded by one period of it
  set_max_delay -ignore_clock_latency $async_period -from [get_ports {rst_obs_n rst_thru_n}]
  # a synchronizer's first stage has no hold relation to the reset pin
  set_false_path -hold -from $resets

  # hclk, clk_obs and clk_half exchange only synchronized handshakes, Gray pointers and data held
  # stable under them; one clk_half period bounds the skew between the bits of each
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks hclk] -to [get_clocks clk_half]
  # the same bound for status and acknowledges back into hclk
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_half] -to [get_clocks hclk]
  # observation FIFO write side into clk_half
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_obs] -to [get_clocks clk_half]
  # observation FIFO read pointer and clear back into clk_obs
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_half] -to [get_clocks clk_obs]
  # synchronizer first stages have no hold relation to the other clock
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_half]
  # the same for the way back into hclk
  set_false_path -hold -from [get_clocks clk_half] -to [get_clocks hclk]
  # the same for the FIFO write side
  set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_half]
  # the same for the FIFO read side
  set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_obs]

  # The scan chains pass from hclk and clk_half flops into the pass-through flops and from these
  # into clk_half flops. These links end on scan inputs, which take no data while scan_en is low,
  # and keep the same one-period bound as the other asynchronous crossings
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks {hclk clk_half}] -to [get_clocks clk_thru]
  # the scan links back out of the pass-through
  set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_thru] -to [get_clocks clk_half]
  # scan links have no hold relation across unrelated clocks in functional mode
  set_false_path -hold -from [get_clocks {hclk clk_half}] -to [get_clocks clk_thru]
  # the same for the links back out
  set_false_path -hold -from [get_clocks clk_thru] -to [get_clocks clk_half]

} else {

  set shift_inputs [concat $beam_inputs $thru_inputs $obs_inputs $ahb_inputs $scan_inputs]
  set shift_outputs [concat $thru_outputs $ahb_outputs $scan_outputs [get_ports {dac_data[*] dac_valid[*]}]]
  set_input_delay {*}[at_mean_arrival test_clk] -max 2000 $shift_inputs
  set_input_delay {*}[at_mean_arrival test_clk] -min 0 $shift_inputs

  # the resets stay inactive while the chains shift; their release is bounded by one test_clk period
  set_max_delay -ignore_clock_latency $test_period -from $resets
  # a synchronizer's first stage has no hold relation to the reset pin
  set_false_path -hold -from $resets
  set_output_delay {*}[at_mean_arrival test_clk] -max 2000 $shift_outputs
  set_output_delay {*}[at_mean_arrival test_clk] -min 0 $shift_outputs
  set_output_delay -clock test_clk 0 [get_ports {beam_clk_qtr thru_clk_out dac_clk_out[*]}]
}
