source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

lappend auto_path $::env(CGOPT_HOME)
package require cgopt

set modes {}
foreach {name sdc} $::env(CGOPT_MODES) {
  lappend modes $name [file normalize $sdc]
}
set reference $::env(FAULT_REFERENCE)

# reference from the committed constraints
# The clean copy writes it as an optimizing run does at its start, so every
# planted fault is compared with the clocking, bins and timing that the
# committed constraints give.
if {[info exists ::env(FAULT_WRITE_REFERENCE)]} {
  file delete $reference
  set options [cgopt::cgopt_options optimize_clock_gates \
    [list -modes $modes -trial_tree 0 -output_dir [file dirname $reference]] {}]
  set start [cgopt::cgopt_start [cgopt::cgopt_defaults $options]]
  cgopt::snapshot_write [dict get $start model] $reference [dict create bins [dict get $start bins] \
    timing [dict get $start summaries] latency [dict get $start latency]]
}

# tool check
if {[catch {check_clock_gates -modes $modes -reference $reference} message]} {
  puts "fault check failed: $message"
  exit 1
}
puts "fault check passed"
exit 0
