# the stage fails on a constraint that matches nothing, an unconstrained
# endpoint or unclocked register, an illegal macro or an unconnected supply
set failures {}

foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

# an input port that nothing reads (ahb_htrans[0], which AHB-Lite leaves to the slave) is
# listed as an unconstrained endpoint once the budgets take a reference pin; it is named, not failed
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set sections {}
set heading ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
    set heading $what
    dict set sections $heading {}
  } elseif {$heading ne "" && [string trim $line] ne ""} {
    dict lappend sections $heading [string trim $line]
  }
}
dict for {what names} $sections {
  set kept {}
  foreach name $names {
    if {[string match "unconstrained endpoint*" $what] && [unread_input $name]} {
      puts "checks: $name is an input that nothing reads"
    } else {
      lappend kept $name
    }
  }
  if {[llength $kept] > 0 || [llength $names] == 0} {
    lappend failures "check_setup: [llength $kept] $what"
    foreach name [lrange $kept 0 19] {
      lappend failures "  $name"
    }
  }
}

# macros: placed and fixed, inside the die, on the grid, in an allowed orientation, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni $allowed_macro_orientations} {
    lappend failures "macro $name stands in [$inst getOrient]"
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, every net joined to its pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open_supply > 20} {
  lappend failures "[expr {$open_supply - 20}] more open supply pins"
}
# before legalization the cells stand off the rails, so only the grid itself is checked
set grid_options [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $out_dir/grid_$net.rpt} message]} {
    lappend failures "supply net $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "CHECKS FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "checks passed: constraints, endpoints, macros and supplies"
