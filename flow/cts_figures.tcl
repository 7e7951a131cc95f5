# figures of a block after its clock tree, with placement parasitics, for an early look before routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement

set enables {}
foreach pin [get_pins -hierarchical */ENA] {
  lappend enables $pin
}
foreach corner {slow fast} {
  set worst 1e9
  set failing 0
  foreach pin $enables {
    set paths [find_timing_paths -to $pin -scenes $corner -path_delay max -sort_by_slack]
    if {[llength $paths] == 0} continue
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { incr failing }
  }
  puts [format "enable_setup %s worst %.1f ps failing %d of %d" $corner $worst $failing [llength $enables]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} { incr buffers }
}
puts "clock tree buffers $buffers"
set_power_activity -input -activity 0.1
report_power -scene slow
