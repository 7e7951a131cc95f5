source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# A pull of mover by 16 um keeps its own paths and every functional path, but
# loads the driver that also feeds side, which only test mode times. The
# move of cg_w is another group and harms nothing.
proc pull {dx} {
  set from [location mover]
  return [dict create kind move_register group 2 register mover from $from \
    at [list [expr {[lindex $from 0] + $dx}] [lindex $from 1]]]
}

proc shift {model dx} {
  set from [location cg_w]
  return [dict create kind move group 1 gate [list [dict get $model gates cg_w key] cg_w] from $from \
    at [list [expr {[lindex $from 0] + $dx}] [lindex $from 1]] expect [expect_of $model cg_w] \
    holds [dict get $model gates cg_w registers]]
}

setup {
  set description [case_build mode_side_load]
  set modes [case_modes $description func test]
  set start [cgopt::model_build $modes]
  set state [db_state]
  set cg_w_at [location cg_w]
  set mover_at [location mover]
  set changes [write_changes [list [shift $start 4] [pull 16]] [file join $::build_dir changes.tcl]]
}

test modes-1.1 {a replay whose second group fails only in test mode ends without error} -body {
  require_setup
  error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir [out_dir replay]}
} -result {no error}

test modes-1.2 {the failing group alone is undone, with its reason} -body {
  require_setup
  list [value_of {reasons_of [out_dir replay] mover}] [expr {[distance [location mover] $mover_at] < 0.01}]
} -result {rejected_timing 1}

test modes-1.3 {the other group stands} -body {
  require_setup
  list [value_of {reasons_of [out_dir replay] cg_w}] [expr {[distance [location cg_w] $cg_w_at] > 3.0}]
} -result {{} 1}

test modes-1.4 {the result is legal and keeps every clock path} -body {
  require_setup
  set registers [registers_of $start]
  list [placement_errors] [merge_violations $start $registers]
} -result {{} {}}

cleanupTests
