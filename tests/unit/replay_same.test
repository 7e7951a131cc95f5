source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build banks]
  set modes [case_modes $description func]
  set out [out_dir run]
  optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out
  set after_run [db_state]
  set changes [file join $out changes.tcl]

  run_child replay {
    set description [case_build banks]
    set start [db_state]
    set out [out_dir replay]
    replay_clock_gate_changes -file [file join $::build_dir run changes.tcl] \
      -modes [case_modes $description func] -trial_tree 0 -output_dir $out
    write_text [file join $::build_dir replay_start.state] [join $start \n]
    write_text [file join $::build_dir replay.state] [join [db_state] \n]
  }
  set replay_start [split [read_text [file join $::build_dir replay_start.state]] \n]
  set after_replay [split [read_text [file join $::build_dir replay.state]] \n]
}

test replay_same-1.1 {the run made edits of every kind to replay} -body {
  require_setup
  lsort -unique [lmap entry [change_list_read $changes] {dict get $entry kind}]
} -result {clone merge move regroup}

test replay_same-1.2 {the fresh copy starts where the run started} -body {
  require_setup
  expr {$replay_start eq $after_run ? "start equals result, nothing to replay" : ""}
} -result {}

test replay_same-2.1 {replay gives the same netlist and placement as the run} -body {
  require_setup
  state_diff $after_run $after_replay
} -result {}

test replay_same-2.2 {every edit of the list is applied} -body {
  require_setup
  set rows [replay_rows [out_dir replay]]
  set entries [change_list_read $changes]
  set problems {}
  if {[llength $rows] < [llength $entries]} {
    lappend problems "[llength $rows] outcome rows for [llength $entries] edits"
  }
  foreach row $rows {
    if {[dict get $row reason] ni {""}} {
      lappend problems $row
    }
  }
  set problems
} -result {}

cleanupTests
