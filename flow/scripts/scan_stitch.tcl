# chains are cut from the placed scan flops by place and balanced in length;
# SDFH has only QN, so every stage inverts the shifted data
set block [ord::get_db_block]

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop of the pool nearest to a point, taken out of the pool
proc take_nearest {pool_name point} {
  upvar $pool_name pool
  lassign $point px py
  set best -1
  set best_distance 0
  set index 0
  foreach flop $pool {
    set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  set flop [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return [list $flop]
}

# a net that nothing reads goes, and with it a buffer, inverter or tie cell that drives
# nothing else, back along its input
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# scan flops by clock, those on the scan ports' clock apart; a master clock also
# counts the registers of its generated clocks, so the smallest set names a flop's clock
set clock_sets {}
foreach clock $scan_domain_order {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    lappend names [[sta::sta_to_db_inst $cell] getName]
  }
  lappend clock_sets [list [lsearch $scan_domain_order $clock] $names]
}
set domain_of {}
foreach clock_set [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $clock_sets] {
  foreach name [lindex $clock_set 1] {
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name [lindex $clock_set 0]
    }
  }
}
set last_domain [llength $scan_domain_order]
set end_domain [lsearch $scan_domain_order $scan_end_clock]
set flops {}
set end_pool {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $last_domain}]
    if {$domain == $end_domain} {
      lappend end_pool [list $inst $x $y $domain]
    } else {
      lappend flops [list $inst $x $y $domain]
    }
  }
}

# where each chain comes in and goes out: its scan input, or the pin that the RTL
# already joins to its scan output
set heads {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set tail_term [$block findBTerm [lindex $scan_tail_ports $chain]]
  if {[llength $scan_head_ports] > 0} {
    set head_term [$block findBTerm [lindex $scan_head_ports $chain]]
    set head_point [centre [$head_term getBBox]]
  } else {
    foreach iterm [[$tail_term getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set head_point [centre [$iterm getBBox]]
      }
    }
  }
  lappend heads [list $head_point [centre [$tail_term getBBox]]]
}

# both ends of every chain on the scan ports' clock, nearest to its pins, so that the
# ports' budgets hold in functional mode too; the rest fill the chains by place
set ends {}
foreach head $heads {
  set first [take_nearest end_pool [lindex $head 0]]
  set last [take_nearest end_pool [lindex $head 1]]
  lappend ends [list $first $last]
}
set flops [concat $flops $end_pool]
set flop_count [llength $flops]

# one strip of the die for each chain, west to east, with equal counts
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $scan_chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]

  # within a strip the clocks follow scan_domain_order, so that a chain changes clock
  # only where the constraints relate the two; loop: north along the strip's west half and
  # back south along its east half; descend: north to south through the whole strip
  set body {}
  for {set domain 0} {$domain <= $last_domain} {incr domain} {
    set group {}
    foreach flop $strip {
      if {[lindex $flop 3] == $domain} {
        lappend group $flop
      }
    }
    if {$scan_order eq "loop"} {
      set group [lsort -integer -index 1 $group]
      set half [expr {[llength $group] / 2}]
      set west [lsort -integer -index 2 -increasing [lrange $group 0 [expr {$half - 1}]]]
      set east [lsort -integer -index 2 -decreasing [lrange $group $half end]]
      set body [concat $body $west $east]
    } else {
      set body [concat $body [lsort -integer -index 2 -decreasing $group]]
    }
  }
  lassign [lindex $ends $chain] first last
  lappend chains [concat $first $body $last]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set tail_term [$block findBTerm [lindex $scan_tail_ports $chain]]
  set tail_net [$tail_term getNet]

  if {[llength $scan_head_ports] > 0} {
    set head_term [$block findBTerm [lindex $scan_head_ports $chain]]
    set head_net [$head_term getNet]
    if {$head_net eq "NULL"} {
      set head_net [odb::dbNet_create $block [$head_term getName]]
      $head_term connect $head_net
    }
  } else {
    set head_net $tail_net
    $head_net rename "scan_${chain}_head"
  }
  $tail_term disconnect

  set previous $head_net
  set index 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN "scan_${chain}_$index"]
    incr index
  }
  $tail_term connect $previous

  # the RTL's constant on the output goes, with its buffers and tie cell
  if {$tail_net ne "NULL" && $tail_net ne $head_net} {
    remove_unread $tail_net
  }
  puts "scan: chain $chain from [$head_net getName] to [$tail_term getName], $index flops,\
    ends on $scan_end_clock: [llength [lindex $ends $chain 0]] and [llength [lindex $ends $chain 1]]"
}
