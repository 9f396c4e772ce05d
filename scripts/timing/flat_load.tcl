sta::set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set ::SIGNOFF_MODE $mode
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

foreach name {LANE_NETLIST TOP_NETLIST SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) not found"
  }
}

# libraries of one corner; the SRAMs have a typical view only, derated by the SDC
set corner_libs [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)]
if {![dict exists $corner_libs $corner]} {
  error "CORNER is '$corner': slow, fast or typical"
}
define_corners $corner
foreach lib [concat [dict get $corner_libs $corner] $::env(SRAM_LIBS)] {
  read_liberty -corner $corner $lib
}

# both levels, the lane's module under each of its instances
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
with_output_to_variable link_messages { link_design ttd_top }
puts -nonewline $link_messages

# Physical-only cells have no timing view and link as black boxes. Any other black box
# would leave its paths out, so it stops the run.
foreach line [split $link_messages "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    error "no timing view of $module: $line"
  }
}

set lanes {}
foreach cell [get_cells -filter "ref_name == ttd_lane" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  error "lane instances found: '$lanes', expected u_lane0 to u_lane7"
}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    error "$lane is empty: the lane netlist did not link under it"
  }
}

# parasitics of each level, the lane's under every instance
set parasitics none
if {$::env(TOP_SPEF) ne "" || $::env(LANE_SPEF) ne ""} {
  foreach name {TOP_SPEF LANE_SPEF} {
    if {![file readable $::env($name)]} {
      error "$name: '$::env($name)' not found"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  set parasitics "$::env(TOP_SPEF), $::env(LANE_SPEF) under u_lane0 to u_lane7"

  # a driver without parasitics counts only where its net has a load
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set missing {}
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set pin_name [string trim $line]
    if {[regexp {^Found \d+ partially unannotated drivers} $pin_name]} break
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
      set net [get_nets -quiet $pin_name]
    } else {
      error "unannotated driver '$pin_name' not found"
    }
    if {$net in {"" NULL} || [llength [sta::net_load_pins $net]] == 0} {
      incr unloaded
    } else {
      lappend missing $pin_name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $unloaded + [llength $missing]} {
    error "parasitic annotation report not understood:\n$annotation"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
    error "$partial drivers only partly annotated:\n$annotation"
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics, e.g. [lrange $missing 0 9]"
  }
  append parasitics ", every loaded net annotated ($unloaded drivers without a load have none)"
}

# OpenSTA passes no rising edge through an integrated clock gate whose ENA or SE is held at 1,
# which leaves clk_dac_gated without the latency ahead of its always-enabled gate, and the
# divided domains unclocked in shift. With those pins left undetermined every gate passes its
# clock, as the cell does.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  foreach pin_name {ENA SE} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == $pin_name"]
  }
}

# A built tree is timed with propagated clocks, and the SDC then takes its port budgets
# from the mean arrival of the registers. Before the tree, clocks stay ideal. Finding the
# mean takes minutes flat, so a script that times no port leaves the budgets on the edge.
set clocks $::env(CLOCKS)
if {$clocks ni {propagated ideal}} {
  error "CLOCKS is '$clocks': propagated or ideal"
}
if {![info exists port_budgets]} {
  set port_budgets 1
}
if {$clocks eq "propagated" && $port_budgets} {
  set ::clock_tree_built 1
}

with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set clock_note "clocks $clocks"
if {$clocks eq "propagated" && !$port_budgets} {
  set clock_note "clocks propagated, port delays from the clock edge (no port path is judged here)"
}
set header [list \
  "mode $mode, corner $corner, $clock_note" \
  "netlists $::env(TOP_NETLIST), $::env(LANE_NETLIST) under u_lane0 to u_lane7" \
  "parasitics $parasitics" \
  "constraints $::env(SDC_FILE)"]

# early and late arrival (ps) of the rise at a clock pin from the rising edge of each clock that reaches it
proc pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $early ne "---"} {
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      dict set found $clock [list [expr {$early - $edge}] [expr {$late - $edge}]]
    } elseif {$line ne "" && ![regexp {^\(\S+ [\^v]\) r \S+:\S+ f \S+:\S+$} $line]} {
      error "arrival at [get_full_name $pin] not understood: $line"
    }
  }
  return $found
}

proc clock_arrival {pin clock} {
  set found [pin_arrivals $pin]
  if {![dict exists $found $clock]} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [dict get $found $clock]
}

# the clock pin of the register that holds a pin
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    error "[get_full_name $pin]: [llength $clock_pins] register clock pins on its cell"
  }
  return [lindex $clock_pins 0]
}

# The scan input of a flop is held off by scan_en in func mode, but the timer still checks it,
# and a chain that changes clock then looks like a crossing. Such paths are left out of the crossings.
proc scan_input {pin} {
  expr {[get_property $pin lib_pin_name] eq "SI"}
}

# the lane that holds a pin, or top
proc level_of {pin} {
  if {[regexp {^(u_lane[0-7])/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return top
}
