# In shift the outputs are timed against the register nearest the mean arrival of test_clk. This
# level sees the lanes as blocks and takes a register of its own, while in the whole hierarchy,
# where the lanes hold most registers, it is a lane's register: later, and on another branch of
# the tree, so that the timer credits less common path. Flat timing then reads the outputs' hold
# far worse. The repair here holds the outputs against such a register, which the lanes' registers
# enter at their clock pin's arrival plus the mean insertion that their view gives.
source $flow_dir/scripts/clock_delay.tcl

set shift_corner fast
set lane_insertion {}
foreach lib $::env(EXTRA_FAST_LIBS) {
  set file [file rootname $lib].insertion
  if {![file readable $file]} {
    error "no insertion file $file beside the timing view $lib"
  }
  set channel [open $file]
  dict set lane_insertion {*}[read $channel]
  close $channel
}

proc mid_arrival {pin clock_name} {
  global shift_corner
  with_output_to_variable text [list report_arrival -scene $shift_corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && $clock eq $clock_name && $early ne "---"} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising edge of $clock_name reaches [get_full_name $pin]"
}

set top_sum 0.0
set top_count 0
set lane_sum 0.0
set lane_count 0
set lane_pins {}
foreach pin [all_registers -clock [get_clocks test_clk] -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $lane_insertion $master]} {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $lane_insertion $master $port]} {
      error "the timing view of $master gives no insertion behind $port"
    }
    lassign [dict get $lane_insertion $master $port] earliest latest mean count
    if {$count eq ""} {
      error "the insertion file of $master gives no register count behind $port"
    }
    set at [expr {[mid_arrival $pin test_clk] + $mean}]
    set lane_sum [expr {$lane_sum + $at * $count}]
    incr lane_count $count
    lappend lane_pins [list $pin $at $mean $count]
  } elseif {[string match *_ASAP7_75t_* $master] && ![string match ICG* $master]} {
    set top_sum [expr {$top_sum + [mid_arrival $pin test_clk]}]
    incr top_count
  }
}
if {$top_count == 0 || $lane_count == 0} {
  error "shift outputs: $top_count registers at this level and $lane_count in the lanes"
}
set hierarchy_mean [expr {($top_sum + $lane_sum) / ($top_count + $lane_count)}]

# Of the lanes' clock pins that carry most of their registers, the one whose registers come
# nearest that mean stands in for the reference register, so that the timer also credits only
# the path that the output's register shares with it.
set most [tcl::mathfunc::max {*}[lmap entry $lane_pins {lindex $entry 3}]]
set nearest [lindex [lsort -real -index 1 [lmap entry $lane_pins {
  if {[lindex $entry 3] != $most} continue
  list [lindex $entry 0] [expr {abs([lindex $entry 1] - $hierarchy_mean)}] [lindex $entry 2]
}]] 0]
lassign $nearest reference_pin gap insertion
puts [format "shift outputs: mean test_clk arrival %.1f ps over the hierarchy's %d registers; outputs held against %s plus its mean insertion %.1f ps" \
  $hierarchy_mean [expr {$top_count + $lane_count}] [get_full_name $reference_pin] $insertion]

set shift_outputs [get_ports -filter "direction == output" {thru_out[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*] dac_data[*] dac_valid[*]}]
set_output_delay -clock test_clk -reference_pin $reference_pin -min [expr {-$insertion}] $shift_outputs
