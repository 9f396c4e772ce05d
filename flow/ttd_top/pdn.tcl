add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own logic: rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9
# over everything, with M7 straps under the M9 ones to carry the stack
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.056
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.528
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M5 supply pins meet the top's M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ttd_lane -halo {0 0 0 0}

# The top's M5 straps stop short of the lanes' south pins, and the M5 and M7 straps stay out of
# the north strip over their DAC pins, so that these pins leave straight down or up between them
# and the DAC ports on M7 meet no strap: a keep-out at each lane's pin spans holds the straps off
# while the grid is built, and is taken away after it
set pdn_keepouts {}
set keepout_depth 2.16
set keepout_half_width 17.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttd_lane"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {round($keepout_half_width * $dbu)}]
  lappend pdn_keepouts [odb::dbObstruction_create $block $m5 [expr {$centre - $half}] \
    [expr {[$box yMin] - round($keepout_depth * $dbu)}] [expr {$centre + $half}] [$box yMin]]
  foreach layer [list $m5 $m7] {
    lappend pdn_keepouts [odb::dbObstruction_create $block $layer [expr {$centre - $half}] \
      [$box yMax] [expr {$centre + $half}] [[$block getDieArea] yMax]]
  }
}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: their M4 supply pins meet the top's M5 straps; the halo keeps to the pin sides, as the rows do
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
  -halo {2.0 0 2.0 0}
add_pdn_connect -grid srams -layers {M4 M5}
