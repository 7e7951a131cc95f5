source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# mover's own D and Q paths have room for a long pull toward cg_e, but its
# D net also feeds side through the chain, and side has about 20 ps.
proc pull {dx} {
  set from [location mover]
  return [dict create kind move_register group 1 register mover from $from \
    at [list [expr {[lindex $from 0] + $dx}] [lindex $from 1]]]
}

proc slow_slacks {} {
  set result {}
  foreach pin {side/D mover/D mover_load/D} {
    dict set result $pin [ideal_slack $pin slow]
  }
  return $result
}

setup {
  set description [case_build side_load]
  set modes [case_modes $description func]
  set start_slacks [slow_slacks]
  set state [db_state]
  set far [write_changes [list [pull 8]] [file join $::build_dir far.tcl]]
  set near [write_changes [list [pull 3]] [file join $::build_dir near.tcl]]
}

test s7-1.1 {the far pull keeps mover's own paths and costs side its margin} -body {
  require_setup
  set from [location mover]
  move_to mover [expr {[lindex $from 0] + 8}] [lindex $from 1]
  set pulled [slow_slacks]
  move_to mover {*}$from
  estimate_parasitics -placement
  list [expr {[dict get $start_slacks side/D] > 15.0}] \
    [expr {[dict get $pulled side/D] > 0.0 && [dict get $pulled side/D] < 10.0}] \
    [expr {[dict get $pulled mover/D] > 100.0}] [expr {[dict get $pulled mover_load/D] > 100.0}] \
    [state_diff $state [db_state]]
} -result {1 1 1 1 {}}

test s7-2.1 {a pull that loads a shared driver below the margin at side is rejected} -body {
  require_setup
  set out [out_dir far]
  set message [error_of {replay_clock_gate_changes -file $far -modes $modes -trial_tree 0 -output_dir $out}]
  list $message [value_of {reasons_of $out mover}] [state_diff $state [db_state]]
} -result {{no error} rejected_timing {}}

test s7-2.2 {a short pull that leaves side above the margin is kept} -body {
  require_setup
  set out [out_dir near]
  set message [error_of {replay_clock_gate_changes -file $near -modes $modes -trial_tree 0 -output_dir $out}]
  set now [slow_slacks]
  list $message [expr {"rejected_timing" in [value_of {reasons_of $out mover}]}] \
    [expr {[state_diff $state [db_state]] ne ""}] [expr {[dict get $now side/D] >= 10.0}]
} -result {{no error} 0 1 1}

test s7-3.1 {verification holds the functional setup WNS to the lesser of start and margin} -body {
  set start {func {slow {setup_wns 17.1 setup_tns 0.0 hold_wns 57.8 hold_tns 0.0}}
             test {slow {setup_wns 17.1 setup_tns 0.0 hold_wns 57.8 hold_tns 0.0}}}
  set results {}
  foreach wns {0.8 9.5 12.0} {
    set now [dict create func [dict create slow [dict create setup_wns $wns setup_tns 0.0 hold_wns 57.8 hold_tns 0.0]] \
      test [dict create slow [dict create setup_wns 0.8 setup_tns 0.0 hold_wns 57.8 hold_tns 0.0]]]
    lappend results [llength [cgopt::cgopt_compare_timing $start $now func 10.0]]
  }
  set results
} -result {1 0 0}

cleanupTests
