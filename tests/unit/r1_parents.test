source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build parents]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
}

test r1-1.1 {each inner gate has its queue gate as CK-side driver} -body {
  require_setup
  list [dict get $start gates cg_i0 driver func] [dict get $start gates cg_i1 driver func]
} -result {cg_q0 cg_q1}

test r1-1.2 {each queue gate has its inner gate as a child} -body {
  require_setup
  list [dict get $start gates cg_q0 children] [dict get $start gates cg_q1 children]
} -result {cg_i0 cg_i1}

test r1-1.3 {inner gates under different parents are in different merge groups} -body {
  require_setup
  set first [dict get $start gates cg_i0 group]
  set second [dict get $start gates cg_i1 group]
  expr {$first eq "" || $second eq "" || $first ne $second}
} -result 1

test r1-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test r1-2.2 {no register changes parent, enables or root} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

test r1-2.3 {registers sharing a gate came from one merge group} -body {
  require_setup
  merge_violations $start $registers
} -result {}

test r1-2.4 {the run's snapshot accepts the result} -body {
  require_setup
  check_clock_gates -modes $modes -reference [file join $out snapshot.tcl]
} -result 0

test r1-3.1 {a register moved under the other queue's inner gate is caught} -body {
  require_setup
  set register q0_0
  set net [pin_net $register CLK]
  reconnect $register CLK [pin_net [register_gate q1_0] GCLK]
  set message [error_of {check_clock_gates -modes $modes -reference [file join $out snapshot.tcl]}]
  reconnect $register CLK $net
  set message
} -match regexp -result {(?i)enable.*q0_0|q0_0.*enable}

test r1-3.2 {the block passes again once the register is back} -body {
  require_setup
  check_clock_gates -modes $modes -reference [file join $out snapshot.tcl]
} -result 0

cleanupTests
