# The lane's clk_half tree reaches far fewer registers than its clk_dac tree and comes out about
# 70 ps shorter, which the gearbox's crossing paid for in hold buffers. The clk_half tree is
# delayed at its root until the two clocks meet at the crossing registers.
source $flow_dir/scripts/clock_delay.tcl
set delay_master BUFx2_ASAP7_75t_SL

set before [crossing_differences clk_half clk_dac]
set half_net [[[ord::get_db_block] findBTerm clk_half] getNet]
delay_tree $half_net [expr {-([lindex $before 0] + [lindex $before 1]) / 2.0}] $delay_master half_delay
puts [format "clock balance: clk_half minus clk_dac at their crossings %.1f to %.1f ps before, %.1f to %.1f ps after" \
  {*}$before {*}[crossing_differences clk_half clk_dac]]
global_connect
