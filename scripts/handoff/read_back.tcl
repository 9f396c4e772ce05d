# a written constraint file must stand alone: no sourced file, installation path or proc of the
# sign-off helper, and no message when the timer reads it
set sdc $::env(SDC_FILE)
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set number 0
set found {}
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[\s\[;])(source|at_mean_arrival|mean_clock_arrival)\s|/opt/|::env} $line]} {
    lappend found "$sdc:$number: $line"
  }
}
if {[llength $found]} {
  error "[llength $found] lines depend on the session that wrote them:\n[join [lrange $found 0 9] \n]"
}

source $::env(FLOW_DIR)/scripts/load.tcl

set messages [lsearch -all -inline -regexp [split $sdc_messages "\n"] {(?i)warning|error}]
if {[llength $messages]} {
  error "$sdc read with [llength $messages] messages:\n[join [lrange $messages 0 19] \n]"
}
puts "read back $sdc: [llength $lines] lines, no message"
