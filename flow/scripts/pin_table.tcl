# every signal port from the level's committed pin table, at its layer and position; a port
# missing from the table, or a row that names no port, stops the floorplan
proc place_pins_from_table {table_path} {
  set table [open $table_path]
  set rows [dict create]
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || $line eq "port,edge,layer,x,y"} {
      continue
    }
    lassign [split $line ,] port edge layer x y
    dict set rows $port [list $edge $layer $x $y]
  }
  close $table

  set missing {}
  set placed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $rows $port]} {
      lappend missing $port
      continue
    }
    lassign [dict get $rows $port] edge layer x y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    dict unset rows $port
    incr placed
  }
  if {[llength $missing] > 0} {
    error "pin table $table_path: no row for [llength $missing] ports, such as [lrange $missing 0 4]"
  }
  if {[dict size $rows] > 0} {
    error "pin table $table_path: [dict size $rows] rows name no port, such as [lrange [dict keys $rows] 0 4]"
  }
  puts "pin table $table_path: $placed ports placed"
}
