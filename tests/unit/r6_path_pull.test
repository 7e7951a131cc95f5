source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# Each register alone may be pulled 100 um toward its gate and keep its
# paths inside the start slack less the margin. Pulled together, s1 to s2
# fails.
proc pull {register dx} {
  set from [location $register]
  return [dict create kind move_register register $register from $from \
    at [list [expr {[lindex $from 0] + $dx}] [lindex $from 1]]]
}

proc path_slacks {} {
  set result {}
  foreach pin {s1/D s2/D dst/D} {
    foreach corner {slow fast} {
      dict set result $pin $corner [ideal_slack $pin $corner]
    }
  }
  return $result
}

# endpoints below the lesser of their start slack and the 10 ps margin
proc lost_slack {start now} {
  set problems {}
  dict for {pin corners} $start {
    dict for {corner slack} $corners {
      set floor [expr {min($slack, 10.0)}]
      set value [dict get $now $pin $corner]
      if {$value < $floor} {
        lappend problems [format "%s %s %.1f ps, floor %.1f ps" $pin $corner $value $floor]
      }
    }
  }
  return $problems
}

setup {
  set description [case_build path_pull]
  set modes [case_modes $description func]
  set start_slacks [path_slacks]
  set state [db_state]
  set one_group [write_changes [list \
    [dict merge [pull s1 -100] {group 1}] [dict merge [pull s2 100] {group 1}]] \
    [file join $::build_dir one_group.tcl]]
  set two_groups [write_changes [list \
    [dict merge [pull s1 -100] {group 1}] [dict merge [pull s2 100] {group 2}]] \
    [file join $::build_dir two_groups.tcl]]
}

test r6-1.1 {the path has room for one pull and not for two} -body {
  require_setup
  set s1 [location s1]
  set s2 [location s2]
  move_to s1 [expr {[lindex $s1 0] - 100}] [lindex $s1 1]
  set single [dict get [path_slacks] s2/D slow]
  move_to s2 [expr {[lindex $s2 0] + 100}] [lindex $s2 1]
  set double [dict get [path_slacks] s2/D slow]
  move_to s1 {*}$s1
  move_to s2 {*}$s2
  estimate_parasitics -placement
  list [expr {$single > 30.0}] [expr {$double < -30.0}] [state_diff $state [db_state]]
} -result {1 1 {}}

test r6-2.1 {both pulls in one group are undone together} -body {
  require_setup
  set out [out_dir one_group]
  set message [error_of {replay_clock_gate_changes -file $one_group -modes $modes -trial_tree 0 -output_dir $out}]
  list $message [value_of {reasons_of $out s1}] [value_of {reasons_of $out s2}] [state_diff $state [db_state]]
} -result {{no error} rejected_timing rejected_timing {}}

test r6-2.2 {the second group's pull is rejected once the first has spent the slack} -body {
  require_setup
  set out [out_dir two_groups]
  set message [error_of {replay_clock_gate_changes -file $two_groups -modes $modes -trial_tree 0 -output_dir $out}]
  list $message [value_of {reasons_of $out s2}]
} -result {{no error} rejected_timing}

test r6-2.3 {every touched endpoint keeps the lesser of its start slack and the margin} -body {
  require_setup
  lost_slack $start_slacks [path_slacks]
} -result {}

test r6-2.4 {the placement stays legal} -body {
  require_setup
  placement_errors
} -result {}

cleanupTests
