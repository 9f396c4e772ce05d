set level $::env(LEVEL)
set out_file $::env(OUT_FILE)
set_thread_count $::env(THREADS)

foreach name {DEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "$name: '$::env($name)' not found"
  }
}

# physical views and the typical corner, which the power run uses
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIBS) $::env(BLOCK_TYPICAL_LIBS)] {
  read_liberty $lib
}

# the layout must not change under the session
set def_sum [lindex [exec sha256sum $::env(DEF)] 0]
read_def $::env(DEF)
if {[lindex [exec sha256sum $::env(DEF)] 0] ne $def_sum} {
  error "$::env(DEF) changed while it was read"
}

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort -unique $names] ,]
}

set channel [open $out_file.tmp w]
puts $channel [join [list input $::env(DEF) $def_sum] \t]
puts $channel [join [list input $::env(SDC_FILE) [lindex [exec sha256sum $::env(SDC_FILE)] 0]] \t]

# Every signal pin with its net and the functional clocks that reach it. A pin's flags:
# r for a register clock pin, c for an output on a net that the layout marks as a clock net.
set pins 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  puts $channel [join [list inst [$inst getName] [[$inst getMaster] getName]] \t]
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flags ""
    if {[get_property $pin is_register_clock]} {
      append flags r
    }
    set direction [get_property $pin direction]
    if {$direction ne "input" && [$net getSigType] eq "CLOCK"} {
      append flags c
    }
    puts $channel [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName] \
      [clock_names $pin] $flags] \t]
    incr pins
  }
}

foreach port [get_ports *] {
  set bterm [sta::sta_to_db_port $port]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $channel [join [list port [$bterm getName] [get_property $port direction] [$net getName]] \t]
}

# Capture clocks of the endpoints that are not registers: macro inputs and output ports.
# One path per endpoint and clock, so an endpoint that two clocks capture gets both.
set endpoints [all_outputs]
foreach cell [get_cells *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend endpoints $pin
  }
}
set captures 0
foreach path [find_timing_paths -to $endpoints -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
  set endpoint [get_property $path endpoint]
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} continue
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm ne "NULL"} {
    set name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  } else {
    set name [list port [get_full_name $endpoint]]
  }
  puts $channel [join [list capture {*}$name [get_name $clock]] \t]
  incr captures
}

# the last line tells a whole file from a cut one
puts $channel [join [list end [llength [get_cells *]] $pins $captures] \t]
close $channel
file rename -force $out_file.tmp $out_file
puts "domains: $level, [llength [get_cells *]] instances, $pins pins, $captures macro and port captures, to $out_file"
