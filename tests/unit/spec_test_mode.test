source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib stock_tree.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

set test_script {
  set result [lmap pin {se_cap/D cg_a/SE} {format %.1f [pin_slack $pin slow]}]
}

setup {
  set description [case_build spec_test_mode]
  set modes [case_modes $description func test]
  set test_sdc [dict get $description modes test]
  set invariant_start [invariant_start {} 0.7]
  set gates_before [instances_of ICG*]
  set bank_b [location b_0]
  set start_b [location cg_b]
  set start_test [stock_tree start_test $description $test_sdc $test_script 0]
  set func_se [value_of {pin_slack se_cap/D slow}]

  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 -output_dir $out}]
  set end_test [stock_tree end_test $description $test_sdc $test_script 0]
}

test spec_test_mode-1.1 {the register behind the test enable logic is timed in test mode only, just above zero} -body {
  require_setup
  list [string match error* $func_se] [expr {[lindex $start_test 0] >= 0.0 && [lindex $start_test 0] < 10.0}] $start_test
} -match glob -result {1 1 *}

test spec_test_mode-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_test_mode-2.2 {the edit of the other group stands} -body {
  require_setup
  list [expr {[distance [location cg_b] $bank_b] < 20.0}] [location cg_b] $start_b
} -match glob -result {1 *}

test spec_test_mode-2.3 {test-mode paths through the test enable keep their start slack} -body {
  require_setup
  set problems {}
  foreach pin {se_cap/D cg_a/SE} start $start_test end $end_test {
    if {![string is double -strict $end] || $end < min($start, 10.0) - 1.0} {
      lappend problems "$pin $start -> $end ps"
    }
  }
  set problems
} -result {}

test spec_test_mode-2.4 {a gate whose edit was undone says why} -body {
  require_setup
  set row [report_row $out cg_a]
  set clones [missing_from [instances_of ICG*] $gates_before]
  expr {[dict get $row action] ne "left" || [dict get $row reason] eq "rejected_timing" ? "" :
    "cg_a [dict get $row action] reason {[dict get $row reason]}, new gates {$clones}"}
} -result {}

test spec_test_mode-2.5 {every invariant holds by the independent checks and by the tool's own in both modes} -body {
  require_setup
  list [invariant_problems $invariant_start] \
    [error_of {check_clock_gates -modes $modes -density_cap 0.7 -reference [file join $out snapshot.tcl]}]
} -result {{} {no error}}

cleanupTests
