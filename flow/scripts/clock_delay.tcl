# clock arrivals and delay chains, for the scripts that balance one branch of a clock against another

# late arrival of the rising clock edge at a pin, in ps from the edge at its source, at the slow
# corner where it is loaded
proc late_arrival {pin} {
  global corners
  set scene [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
  if {[catch {with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]} message]} {
    error "arrival at [get_full_name $pin]: $message"
  }
  set late {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early arrival] && $arrival ne "---"} {
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      lappend late [expr {$arrival - $edge}]
    }
  }
  if {![llength $late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$late]
}

# Register and block clock pins behind a pin, through buffers, inverters, clock gates and
# multiplexers. A block's pin stands for its registers, whose insertion behind the pin is
# given in the dictionary of the block's timing view (clock pin name -> {earliest latest}).
proc clock_sinks {pin {stop_pins {}}} {
  set sinks {}
  set seen {}
  set pins [list $pin]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin direction] eq "input"} {
      # a gate passes its clock pin only, a multiplexer each of its data inputs
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
      if {![regexp {^(BUF|INV|CKINV|HB|ICG|AO22)} $master]} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
    } else {
      set outputs [list $pin]
    }
    foreach output $outputs {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {![dict exists $seen $name] && $name ni $stop_pins} {
          dict set seen $name 1
          lappend pins $load
        }
      }
    }
  }
  return $sinks
}

# earliest and latest late arrival over the register sinks, a block's pin widened by its own
# insertion; the SRAMs' clock pins take no part in the balance
proc arrival_range {sinks block_insertion} {
  set low {}
  set high {}
  foreach pin $sinks {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $block_insertion $master] && ![string match *_ASAP7_75t_* $master]} continue
    set arrival [late_arrival $pin]
    if {[dict exists $block_insertion $master]} {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $block_insertion $master $port]} {
        error "the timing view of $master gives no insertion behind $port"
      }
      lassign [dict get $block_insertion $master $port] earliest latest
      lappend low [expr {$arrival + $earliest}]
      lappend high [expr {$arrival + $latest}]
    } else {
      lappend low $arrival
      lappend high $arrival
    }
  }
  if {![llength $low]} {
    error "no clock sink to measure"
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# insertion behind each clock pin of a block, from the file written beside its timing view
proc read_block_insertion {} {
  set insertion {}
  foreach lib $::env(EXTRA_SLOW_LIBS) {
    set file [file rootname $lib].insertion
    if {![file readable $file]} {
      error "no insertion file $file beside the timing view $lib"
    }
    set channel [open $file]
    dict set insertion {*}[read $channel]
    close $channel
  }
  return $insertion
}

# a pin of a kept cell moves to another net, the cell kept again after it
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old_net ne "NULL"} {
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

# count buffers of one master in a chain ahead of an input pin, placed on the pin's cell; the
# cells and nets are named from a prefix and kept through the repairs
proc insert_delay_chain {iterm count master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  set cells {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${prefix}_$stage
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    move_iterm [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $output
    set net $output
    lappend cells $buffer
  }
  move_iterm $iterm $net
  foreach buffer $cells {
    set_dont_touch [get_cells [$buffer getName]]
  }
  return $cells
}

# take the last buffer out of a chain, its loads back on its input's net
proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $buffer setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      move_iterm $iterm $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Delay ahead of an input pin until the pin's own late arrival has grown by the given time:
# one buffer first to learn its delay, then the rest, then one more or one less where that comes
# nearer. Returns the chain's cells.
proc delay_by {iterm delay master_name prefix} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set start [late_arrival $pin]
  if {$delay <= 0} {
    return {}
  }
  set chain [insert_delay_chain $iterm 1 $master_name $prefix]
  estimate_parasitics -placement
  set step [expr {[late_arrival $pin] - $start}]
  set count [expr {max(1, int(round($delay / $step)))}]
  if {$count > 1} {
    lappend chain {*}[insert_delay_chain $iterm [expr {$count - 1}] $master_name ${prefix}_[llength $chain]]
    estimate_parasitics -placement
  }
  for {set round 0} {$round < 10} {incr round} {
    set error [expr {[late_arrival $pin] - $start - $delay}]
    if {$error < -$step / 2.0} {
      lappend chain {*}[insert_delay_chain $iterm 1 $master_name ${prefix}_[llength $chain]]
    } elseif {$error > $step / 2.0 && [llength $chain] > 1} {
      remove_delay_buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %d x %s ahead of %s, %.1f ps asked, %.1f ps added" $prefix [llength $chain] $master_name \
    [get_full_name $pin] $delay [expr {[late_arrival $pin] - $start}]]
  return $chain
}

# a buffer that takes some loads off a net, placed at the first load
proc split_loads {iterms master_name name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  move_iterm [$buffer findITerm A] $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    move_iterm $iterm $output
  }
  set_dont_touch [get_cells $name]
  return $buffer
}

# the arrival of one clock minus the other's at the registers of every path between them, as
# {least greatest}, with either clock launching
proc crossing_differences {first second} {
  set differences {}
  foreach {from to sign} [list $first $second 1 $second $first -1] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint lib_pin_name] eq "SI"} continue
      set launch [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_register_clock == 1"]
      set capture [get_property $path endpoint_clock_pin]
      if {[llength $launch] != 1 || $capture eq ""} continue
      lappend differences [expr {$sign * ([late_arrival $launch] - [late_arrival $capture])}]
    }
  }
  if {![llength $differences]} {
    error "no register path between $first and $second"
  }
  return [list [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# delay the whole tree behind a pin's net, ahead of its one load, by the given time
proc delay_tree {net delay master prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$prefix: [$net getName] drives [llength $loads] pins, not a tree's root alone"
  }
  if {$delay > 0} {
    delay_by [lindex $loads 0] $delay $master $prefix
  }
}
