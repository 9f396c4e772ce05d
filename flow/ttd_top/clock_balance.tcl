# Branches that the tree builder balances against nothing, each delayed to meet the branch that
# it works with, at the slow corner: the divider's own registers to the lanes' clk_dac registers,
# since in shift one test clock reaches both through the same multiplexer, the top's clk_half
# registers to the lanes', and the clk_qtr tree to the clk_half registers of the input gearbox,
# where the two clocks cross.
source $flow_dir/scripts/clock_delay.tcl
set block_insertion [read_block_insertion]
set delay_master BUFx2_ASAP7_75t_SL

proc mid {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# divider's registers: on the clk_dac multiplexer's net beside the gate
set block [ord::get_db_block]
set gate_dac [$block findInst u_clocks.u_divider.u_gate_dac.u_icg]
set lane_dac [clock_sinks [get_pins u_clocks.u_divider.u_gate_dac.u_icg/GCLK]]
set divider_iterms {}
foreach iterm [[[$gate_dac findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match u_clocks.u_divider.* [$inst getName]] && $inst ne $gate_dac} {
    lappend divider_iterms $iterm
  }
}
if {![llength $divider_iterms]} {
  error "clock balance: no divider register beside the clk_dac gate"
}
set lane_range [arrival_range $lane_dac $block_insertion]
set divider_branch [split_loads $divider_iterms $delay_master divider_clock]
estimate_parasitics -placement
set divider_pin [get_pins [$divider_branch getName]/Y]
set wanted [expr {[mid $lane_range] - [late_arrival $divider_pin]}]
delay_by [$divider_branch findITerm A] $wanted $delay_master divider_delay
puts [format "clock balance: %d divider registers at %.1f ps, the lanes' clk_dac registers %.1f to %.1f ps" \
  [llength $divider_iterms] [late_arrival $divider_pin] {*}$lane_range]

# the top's own clk_half registers against the lanes': the tree builder balances them to the
# lanes' pins, not to the lanes' trees behind them, and the branch that leaves the trunk's root
# for them is delayed until the two meet
set half_sinks [clock_sinks [get_pins u_clocks.u_divider.u_gate_half.u_icg/GCLK]]
set lane_half {}
set top_half {}
foreach pin $half_sinks {
  if {[dict exists $block_insertion [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend lane_half $pin
  } else {
    lappend top_half $pin
  }
}
set lane_range [arrival_range $lane_half $block_insertion]
set top_range [arrival_range $top_half $block_insertion]
set trunk_root [$block findInst trunk_clk_half_root]
set branch {}
foreach iterm [[[$trunk_root findITerm A] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
    lappend branch $iterm
  }
}
if {![llength $branch]} {
  error "clock balance: nothing but the trunk leaves the clk_half trunk's root net"
}
if {[llength $branch] > 1} {
  set branch [list [[split_loads $branch $delay_master half_top_branch] findITerm A]]
  estimate_parasitics -placement
}
delay_by [lindex $branch 0] [expr {[mid $lane_range] - [mid $top_range]}] $delay_master half_top_delay
puts [format "clock balance: top's clk_half registers %.1f to %.1f ps, now %.1f to %.1f ps; the lanes' %.1f to %.1f ps" \
  {*}$top_range {*}[arrival_range $top_half $block_insertion] {*}$lane_range]

# clk_qtr against clk_half at the registers of their crossings
set before [crossing_differences clk_qtr clk_half]
set gate_qtr [$block findInst u_clocks.u_divider.u_gate_qtr.u_icg]
delay_tree [[$gate_qtr findITerm GCLK] getNet] [expr {-[mid $before]}] $delay_master qtr_delay
puts [format "clock balance: clk_qtr minus clk_half at their crossings %.1f to %.1f ps before, %.1f to %.1f ps after" \
  {*}$before {*}[crossing_differences clk_qtr clk_half]]
global_connect
