# clk_dac and clk_half reach the lanes through two matched trunks: from a root buffer at the
# middle of the row, each splits at the middle of each half, of each pair of lanes and then at
# each lane, so that every lane's clock pin lies the same wire length and the same four
# buffers from its divider gate. The clk_half trunk copies the clk_dac trunk one track pair
# lower. The top's own registers stay on the gate's net, where the tree builder balances them
# against the trunk and the lanes' own trees behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name x y input_net master_name} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [trunk_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

proc divider_gate_net {gate} {
  set inst [[ord::get_db_block] findInst "u_clocks.u_divider.$gate.u_icg"]
  if {$inst eq "NULL"} {
    error "clock trunks: no divider gate $gate"
  }
  return [[$inst findITerm GCLK] getNet]
}

# lanes by index, with the middle of their south edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttd_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "clock trunks: found [dict size $lanes] lanes, not 8"
}
set lane_south [expr {double([[[dict get $lanes 0] getBBox] yMin]) / $dbu}]
proc lane_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set row_centre [expr {([lane_centre [dict get $lanes 3]] + [lane_centre [dict get $lanes 4]]) / 2.0}]
set pitch [expr {[lane_centre [dict get $lanes 1]] - [lane_centre [dict get $lanes 0]]}]

set ::trunk_cells {}
set ::trunk_nets {}
set trunk_clock_nets {}
foreach {clock gate pin depth} [list clk_dac u_gate_dac clk_dac $trunk_depth clk_half u_gate_half clk_half [expr {$trunk_depth + $trunk_spacing}]] {
  set source [divider_gate_net $gate]
  set y [expr {$lane_south - $depth}]
  lappend trunk_clock_nets $source

  # root, halves, pairs, lanes: each level halves the span
  # the root and the halves drive the longest wires and take the strongest cells
  set root [trunk_buffer trunk_${clock}_root $row_centre $y $source $trunk_strong_master]
  set branches [list [list $row_centre $root]]
  foreach span [list [expr {2.0 * $pitch}] $pitch [expr {$pitch / 2.0}]] {
    set master [expr {$span > $pitch ? $trunk_strong_master : $trunk_buffer_master}]
    set split {}
    foreach node $branches {
      lassign $node x net
      foreach side {-1 1} {
        set branch_x [expr {$x + $side * $span}]
        set name trunk_${clock}_[expr {int(round($branch_x * 1000))}]
        lappend split [list $branch_x [trunk_buffer $name $branch_x $y $net $master]]
      }
    }
    set branches $split
  }

  # each lane's clock pin moves from the gate's net to the tap under it
  dict for {index lane} $lanes {
    set centre [lane_centre $lane]
    set tap {}
    foreach node $branches {
      if {abs([lindex $node 0] - $centre) < 1.0} {
        set tap [lindex $node 1]
      }
    }
    if {$tap eq ""} {
      error "clock trunks: no tap under lane $index"
    }
    set iterm [$lane findITerm $pin]
    $iterm disconnect
    $iterm connect $tap
  }
  puts [format "clock trunks: %s from %s, root at %.2f um, 15 buffers, %.1f um of trunk to every lane" \
    $clock [$source getName] $row_centre [expr {3.5 * $pitch}]]
}

# clk_dac enters above the channel between lanes 3 and 4 and runs straight down it to the
# divider's multiplexers under the row: one strong buffer at the port drives the whole descent,
# since the channel holds no rows. The multiplexers then drive their gates and the divider's
# registers beside them directly, so nothing stands between the port and the trunks' roots but
# this buffer, a multiplexer, a gate and the tree builder's root buffer.
set port_net [[$block findBTerm clk_dac] getNet]
set port_box [[$block findBTerm clk_dac] getBBox]
set port_buffer_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_buffer_y [expr {[lindex [ord::get_core_area] 3] - $north_strip}]
set mux_inputs [$port_net getITerms]
set port_output [trunk_buffer clk_dac_port_buffer $port_buffer_x $port_buffer_y $port_net $trunk_strong_master]
foreach iterm $mux_inputs {
  $iterm disconnect
  $iterm connect $port_output
}
set direct_nets [list [$port_net getName] [$port_output getName]]
foreach gate {u_gate_dac u_gate_half u_gate_qtr} {
  set inst [$block findInst "u_clocks.u_divider.$gate.u_icg"]
  lappend direct_nets [[[$inst findITerm CLK] getNet] getName]
}

# In shift, the domains behind the divider lie deepest, so their three multiplexers take test_clk
# on a branch of their own from the port, outside the tree that the other three share: the test
# side of every other domain is then delayed to meet them (test_clock_balance.tcl).
source $flow_dir/scripts/clock_delay.tcl
set test_net [[$block findBTerm test_clk] getNet]
set test_box [[$block findBTerm test_clk] getBBox]
set test_branch [trunk_buffer test_clk_divider_branch [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}] \
  [expr {[lindex [ord::get_core_area] 1] + 0.27}] $test_net $trunk_buffer_master]
foreach mux {u_mux_dac u_mux_half u_mux_qtr} {
  move_iterm [[$block findInst u_clocks.$mux.u_mux] findITerm A1] $test_branch
}
lappend direct_nets [$test_net getName]

# The pass-through's multiplexer stands at the west edge, about 260 um from test_clk's port.
# Left to the repairs, its test input took a chain of small inverters and made the pass-through
# the deepest domain in shift, by 140 ps, so that every other domain was padded to meet it.
# A chain of trunk buffers along the south edge carries test_clk there instead: the first at the
# port, as the divider's branch has, so that the chain's wire does not load the port's net,
# then one every 90 um or less, and the last beside the multiplexer.
set thru_mux [$block findInst u_clocks.u_mux_thru.u_mux]
set thru_mux_box [$thru_mux getBBox]
set thru_mux_x [expr {[$thru_mux_box xMin] / double($dbu)}]
set thru_mux_y [expr {[$thru_mux_box yMin] / double($dbu)}]
set test_x [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}]
set south_row_y [expr {[lindex [ord::get_core_area] 1] + 0.27}]
set thru_steps [expr {int(ceil(($test_x - $thru_mux_x) / 90.0))}]
set thru_branch $test_net
for {set step 0} {$step < $thru_steps} {incr step} {
  set x [expr {$test_x - $step * ($test_x - $thru_mux_x) / $thru_steps}]
  set thru_branch [trunk_buffer test_clk_thru_branch_$step $x $south_row_y $thru_branch $trunk_buffer_master]
  lappend direct_nets [$thru_branch getName]
}
set thru_branch [trunk_buffer test_clk_thru_branch_$thru_steps $thru_mux_x $thru_mux_y $thru_branch $trunk_buffer_master]
lappend direct_nets [$thru_branch getName]
move_iterm [$thru_mux findITerm A1] $thru_branch
puts [format "clock trunks: test_clk to the pass-through's multiplexer through %d buffers over %.1f um" \
  [expr {$thru_steps + 1}] [expr {$test_x - $thru_mux_x + $thru_mux_y - $south_row_y}]]

# the pass-through's multiplexer stands at clk_thru's pin, which drives it directly
lappend direct_nets [[[$block findBTerm clk_thru] getNet] getName]

# The two trunks match only if their wires see the same neighbours. Both run along the lanes'
# south edge, where the lanes' port wires crowd one trunk more than the other, so each trunk wire
# keeps its neighbours three spacings away.
create_ndr -name trunk_spacing -spacing {M4:M7 *3}
foreach net $::trunk_nets {
  assign_ndr -ndr trunk_spacing -net [$net getName]
}

# the trunks keep their cells and wires through the tree and the repairs
global_connect
detailed_placement
foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# the tree builder works on every net of the clock network but the trunks: the ports' nets,
# the multiplexers' and gates' outputs, and whatever buffers stand between them
set cts_nets {}
set frontier {}
foreach port {clk_dac clk_obs clk_thru hclk test_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {$net ni $::trunk_nets && [$net getName] ni $direct_nets} {
    lappend cts_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && ![string match *u_mux* [$inst getName]]} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "clock trunks: the tree builder takes [llength $cts_nets] clock nets"
