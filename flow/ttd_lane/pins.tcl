# the pin plan: DAC samples in bit order on the north edge, clocks, configuration, read word and
# scan on the south edge, each port at the position of the committed table
source $flow_dir/scripts/pin_table.tcl
place_pins_from_table $flow_dir/ttd_lane/pin_table.csv
