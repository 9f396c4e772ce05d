source $::env(FLOW_DIR)/scripts/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# the patch: its gates, where their inputs come from, and each changed register's new input
source $::env(ECO_PATCH_TCL)

remove_fillers
global_route -start_incremental

# start cells, locked while the new ones are legalized
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# registers by their RTL names, which synthesis extends with its mapping suffix; the database
# escapes the brackets of bit names
proc register_key {name} {
  return [lindex [split [string map {\\ ""} $name] "$"] 0]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [$inst findITerm CLK] ne "NULL"} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc register_of {key} {
  if {![dict exists $::registers $key]} {
    error "functional ECO: register $key is not in the start database"
  }
  return [dict get $::registers $key]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "functional ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  return $net
}

# the changed registers' inputs before the patch, which the patch may read
set old_d {}
foreach input $eco_register_inputs {
  set key [register_key [lindex $input 0]]
  if {[dict exists $registers $key]} {
    dict set old_d $key [net_of [[dict get $registers $key] findITerm [lindex $input 2]]]
  }
}

# nets whose pins change, for the incremental route
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# added registers: scan flops like their neighbour, on its clock net and scan enable, and next
# after it in its chain
set neighbour [register_of u_obs_path.u_capture.invalid]
set added {}
foreach input $eco_register_inputs {
  lassign $input name synth_master
  set key [register_key $name]
  if {[dict exists $registers $key]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $synth_master -> edge size flavour]} {
    error "functional ECO: no scan twin for $synth_master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}] $name]
  foreach pin {CLK SE} {
    set net [net_of [$neighbour findITerm $pin]]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  set chain_net [net_of [$neighbour findITerm QN]]
  set next_si {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
    }
  }
  if {[llength $next_si] != 1} {
    error "functional ECO: [$neighbour getName] drives [llength $next_si] scan inputs, not one"
  }
  set next_si [lindex $next_si 0]
  set output [odb::dbNet_create $block "eco1_scan_[llength $added]"]
  [$inst findITerm QN] connect $output
  $next_si disconnect
  $next_si connect $output
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  touch $output
  puts "functional ECO: added [$inst getName] after [$neighbour getName], before [[$next_si getInst] getName]"
  dict set registers $key $inst
  lappend added $inst
}

# the chain that each added register joins, found by following the chain to its scan output,
# and the chain table of the start layout with those chains one flop longer
proc chain_of {inst} {
  set net [net_of [$inst findITerm QN]]
  for {set step 0} {$step < 10000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    # the next flop's scan input, else a buffer on the way to the scan output
    set next {}
    set buffer {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9])x} $master]} {
        set buffer [$iterm getInst]
      }
    }
    if {$next eq ""} {
      set next $buffer
    }
    if {$next eq ""} {
      break
    }
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [net_of $iterm]
      }
    }
  }
  error "functional ECO: the chain after [$inst getName] reaches no scan output"
}

set longer {}
foreach inst $added {
  dict incr longer [chain_of $inst]
}
set table_in [open $::env(SCAN_LOG) r]
set table_out [open $out_dir/scan.log w]
while {[gets $table_in line] >= 0} {
  if {[regexp {^scan: chain ([0-9]+) from (\S+) to (\S+), ([0-9]+) flops(.*)$} $line -> chain head tail count rest]} {
    if {[dict exists $longer $chain]} {
      set count [expr {$count + [dict get $longer $chain]}]
      puts "functional ECO: scan chain $chain now holds $count of the top's flops"
    }
    puts $table_out "scan: chain $chain from $head to $tail, $count flops$rest"
  }
}
close $table_in
close $table_out

# the delta's gates and their output nets
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block "${name}_[$mterm getName]"]
      [$inst findITerm [$mterm getName]] connect $net
      touch $net
    }
  }
}

# where a copied pin takes its signal from
proc source_net {kind args} {
  switch $kind {
    cell {
      lassign $args name pin
      return [net_of [[dict get $::new_cells $name] findITerm $pin]]
    }
    register {
      lassign $args key pin
      return [net_of [[register_of $key] findITerm $pin]]
    }
    pin {
      lassign $args name pin
      set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        error "functional ECO: $name is not in the start database"
      }
      return [net_of [$inst findITerm $pin]]
    }
    old {
      set key [lindex $args 0]
      if {![dict exists $::old_d $key]} {
        error "functional ECO: $key has no input before the patch"
      }
      return [dict get $::old_d $key]
    }
    macro {
      lassign $args name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "functional ECO: macro $name is not in the start database"
      }
      return [net_of [$inst findITerm $pin]]
    }
    port {
      set term [$::block findBTerm [lindex $args 0]]
      if {$term eq "NULL"} {
        error "functional ECO: no port [lindex $args 0]"
      }
      return [$term getNet]
    }
  }
  error "functional ECO: unknown source $kind"
}

foreach connection $eco_connections {
  set args [lassign $connection name pin kind]
  set net [source_net $kind {*}$args]
  [[dict get $new_cells $name] findITerm $pin] connect $net
  touch $net
}

# each changed register takes its new input; an old input that nothing reads any more is swept below
set old_inputs {}
foreach input $eco_register_inputs {
  set args [lassign $input name synth_master pin kind]
  set inst [register_of [register_key $name]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_inputs $old
    touch $old
  }
  set net [source_net $kind {*}$args]
  $iterm connect $net
  touch $net
}

# old gates that now drive nothing, back from the old inputs; registers, macros and the
# clock network stay
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work {}
foreach net $old_inputs {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      $iterm disconnect
      lappend work [$input getName]
      touch $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "functional ECO: [llength $added] registers added, [dict size $new_cells] gates added, [llength $removed] gates removed"
set removed_file [open $out_dir/removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# new cells at the centre of the placed cells that they join, those next to placed logic first
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach inst $added {
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
}
set unplaced [dict values $new_cells]
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [neighbours_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "functional ECO: [llength $waiting] new cells join no placed cell"
  }
  set unplaced $waiting
}

# legalize the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

# the changed nets are routed again
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "functional ECO: [dict size $touched] nets routed again"
set touched_file [open $out_dir/rerouted.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement

write_db $out_dir/$level.odb

extract_wires
source $flow_dir/scripts/timing_report.tcl
