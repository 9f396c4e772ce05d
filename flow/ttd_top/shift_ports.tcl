# In shift the ports are timed against the register nearest the mean arrival of test_clk, at
# every level its own. Sign-off at this level takes that register among this level's registers,
# without the SRAMs, and the repair here does the same for the inputs.
#
# The whole hierarchy takes a lane's register, where the lanes hold most registers: later, and on
# another branch of the tree, so that the timer credits less common path, and flat timing reads
# the outputs' hold far worse. The repair here holds the outputs against such a register, which
# the lanes' registers enter at their clock pin's arrival plus the mean insertion that their
# view gives.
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

proc mid_arrival {pin clock_name {scene ""}} {
  global shift_corner
  if {$scene eq ""} {
    set scene $shift_corner
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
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
set top_arrival {}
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
    set at [mid_arrival $pin test_clk]
    set top_sum [expr {$top_sum + $at}]
    incr top_count
    foreach corner $corners {
      dict set top_arrival $pin $corner [mid_arrival $pin test_clk $corner]
    }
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

# the inputs against this level's register nearest its own mean at every corner
set means {}
foreach corner $corners {
  set sum 0.0
  dict for {pin times} $top_arrival {
    set sum [expr {$sum + [dict get $times $corner]}]
  }
  dict set means $corner [expr {$sum / [dict size $top_arrival]}]
}
set input_reference ""
set least_gap 1e30
dict for {pin times} $top_arrival {
  set gap 0.0
  foreach corner $corners {
    set gap [expr {max($gap, abs([dict get $times $corner] - [dict get $means $corner]))}]
  }
  if {$gap < $least_gap} {
    set least_gap $gap
    set input_reference $pin
  }
}
puts [format "shift inputs: held against %s, %.1f ps from this level's mean arrival" \
  [get_full_name $input_reference] $least_gap]
set shift_inputs [get_ports {beam_data[*] beam_valid thru_in[*] obs_data[*] obs_valid ahb_hresetn ahb_hsel ahb_haddr[*]
                             ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[*]}]
set_input_delay -clock test_clk -reference_pin $input_reference -max 2000 $shift_inputs
set_input_delay -clock test_clk -reference_pin $input_reference -min 0 $shift_inputs

# At the slow corner the whole hierarchy's reference, a lane register, can arrive before this
# level's, and then the inputs' hold is shorter there. The inputs are also held against it: the
# lane's clock pin plus the earliest insertion that its slow view gives. That view holds late
# arrivals, so the insertion is scaled to an early one under the 5% derate.
set slow_insertion {}
foreach lib $::env(EXTRA_SLOW_LIBS) {
  set channel [open [file rootname $lib].insertion]
  dict set slow_insertion {*}[read $channel]
  close $channel
}
set reference_master [get_property [get_cells -of_objects $reference_pin] ref_name]
set reference_port [get_property $reference_pin lib_pin_name]
set earliest [lindex [dict get $slow_insertion $reference_master $reference_port] 0]
set early_insertion [expr {$earliest * 0.95 / 1.05}]
puts [format "shift inputs: also held against %s plus %.1f ps, its earliest slow insertion taken early" \
  [get_full_name $reference_pin] $early_insertion]
set_input_delay -clock test_clk -reference_pin $reference_pin -min $early_insertion -add_delay $shift_inputs
