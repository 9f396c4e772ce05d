set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

foreach name {DEF SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "$name: '$::env($name)' not found"
  }
}

# physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# One corner per session: with both corners in one session, the forwarded clocks took the slow
# corner's latency at the fast corner too, and their hold checks failed by over 200 ps.
set corner_libs [dict create \
  fast [concat $::env(FAST_LIBS) $::env(SRAM_FAST_LIBS) $::env(BLOCK_FAST_LIBS)] \
  slow [concat $::env(SLOW_LIBS) $::env(SRAM_LIBS) $::env(BLOCK_SLOW_LIBS)]]
if {![dict exists $corner_libs $corner]} {
  error "CORNER is '$corner': fast or slow"
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

read_def $::env(DEF)

# the buffers that hold repair inserted
set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
if {![llength $buffers]} {
  error "no hold buffers (instances hold<N>) in $::env(DEF)"
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# parasitics, present on every buffer's output
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood:\n$annotation"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  dict set unannotated [string trim $line] 1
}
set bare {}
foreach cell $buffers {
  if {[dict exists $unannotated [get_full_name [output_pin $cell]]]} {
    lappend bare [get_full_name $cell]
  }
}
if {[llength $bare]} {
  error "[llength $bare] hold buffers drive nets without parasitics in $::env(SPEF), e.g. [lrange $bare 0 4]"
}

# OpenSTA passes no rising edge through an integrated clock gate whose ENA or SE is held at 1,
# which leaves domains unclocked in shift. With those pins left undetermined every gate passes
# its clock, as the cell does.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  foreach pin_name {ENA SE} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == $pin_name"]
  }
}

# routed clock trees, with the port budgets from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every path through a hold buffer runs on through the cells after it for as long as each net
# has one load and each cell one input, so the buffers that reach the same net carry the same
# paths and are timed together. Where that net ends on a register, a macro or a port, its paths
# are found from the endpoint, which is far faster than tracing them through the net.
proc path_target {cell} {
  while {1} {
    set out [output_pin $cell]
    set net [get_nets -of_objects $out]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] != 1} {
      return [list -through $out]
    }
    if {[llength $ports]} {
      return [list -to $ports]
    }
    set next [get_cells -of_objects $loads]
    if {[get_property $next is_macro] || [llength [get_pins -quiet -of_objects $next -filter "is_register_clock == 1"]]} {
      return [list -to $loads]
    }
    if {[llength [get_pins -of_objects $next -filter "direction == input"]] != 1 || [llength [output_pin $next]] != 1} {
      return [list -through $out]
    }
    set cell $next
  }
}

set targets [dict create]
foreach cell $buffers {
  dict lappend targets [path_target $cell] [get_full_name $cell]
}

# the unit that a path ends in: a port bus, a macro's pin bus, or a register's hierarchy down
# to its second named instance, with indices as *
proc endpoint_group {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    return [regsub {\[\d+\]$} $name {[*]}]
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    set slash [string last / $name]
    set instance [regsub -all {\d+} [string range $name 0 $slash-1] *]
    return $instance/[regsub {\[\d+\]$} [string range $name $slash+1 end] {[*]}]
  }
  set scopes {}
  set group top
  foreach part [lrange [split [string map {\\ ""} [get_full_name $cell]] .] 0 end-1] {
    lappend scopes [regsub -all {\[\d+\]} $part {[*]}]
    if {[string match u_* $part]} {
      set group [join $scopes .]
      if {[llength [lsearch -all $scopes u_*]] == 2} break
    }
  }
  return $group
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

# worst hold path through each buffer, and every endpoint behind it
set name hold_${level}_${mode}_$corner
set table [open $out_dir/$name.tsv.tmp w]
puts $table [join {buffer via slack launch capture endpoint group endpoints groups} "\t"]
set timed 0
dict for {target members} $targets {
  lassign $target option pin
  set paths [find_timing_paths $option $pin -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack]
  set fields [list none none none none none 0 none]
  if {[llength $paths]} {
    set worst [lindex $paths 0]
    set endpoint [get_property $worst endpoint]
    set endpoints [dict create]
    set groups [dict create]
    foreach path $paths {
      set end [get_property $path endpoint]
      dict set endpoints [get_full_name $end] 1
      dict set groups [endpoint_group $end] 1
    }
    set fields [list [format %.1f [get_property $worst slack]] \
      [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
      [string map {\\ ""} [get_full_name $endpoint]] [endpoint_group $endpoint] \
      [dict size $endpoints] [join [lsort [dict keys $groups]] ,]]
    incr timed [llength $members]
  }
  foreach member $members {
    puts $table [join [list $member [string map {\\ ""} [get_full_name $pin]] {*}$fields] "\t"]
  }
}
close $table
file rename -force $out_dir/$name.tsv.tmp $out_dir/$name.tsv

set through [llength [lsearch -all -index 0 [dict keys $targets] -through]]
puts "$level $mode $corner: [llength $buffers] hold buffers on [dict size $targets] nets ($through traced through\
  the net), $timed with a hold path, see $out_dir/$name.tsv"
