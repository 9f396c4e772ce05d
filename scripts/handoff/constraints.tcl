source $::env(FLOW_DIR)/scripts/load.tcl

# the mode's constraints as the timer holds them, with every reference pin and proc call resolved
write_sdc $out_dir/${level}_$::env(SIGNOFF_MODE).sdc
