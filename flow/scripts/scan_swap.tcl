# every plain flop that has a scan twin becomes one; SE goes to the scan enable
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

proc excluded_from_scan {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excluded_from_scan $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]

  # DFFHQN and SDFH share CLK, D and QN; SI stays open until the chains are stitched
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"
foreach name $kept {
  puts "  kept $name"
}
