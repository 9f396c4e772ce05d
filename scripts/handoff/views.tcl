# The top's settings name no asynchronous inputs, so the make rule passes them; the lane's own
# settings replace them with the same names when load.tcl reads them.
set asynchronous_inputs $::env(ASYNCHRONOUS_INPUTS)

# timing view, insertion and at the slow corner the abstract, as the lane's abstract stage makes them
source $::env(FLOW_DIR)/scripts/abstract.tcl

# the wires that the view was written on
if {![file exists $out_dir/extracted.spef] || [file size $out_dir/extracted.spef] == 0} {
  error "no extracted parasitics in $out_dir"
}
file rename -force $out_dir/extracted.spef $out_dir/${level}_$corner.spef
