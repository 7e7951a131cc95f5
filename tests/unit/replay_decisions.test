source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# The list merges the first pair and carries the second as left by a
# confirmation tree, the record a run writes for a group its trees undid.
setup {
  run_child start {
    set description [case_build replay_decisions]
    set modes [case_modes $description func]
    set model [cgopt::model_build $modes]
    set edits [list [dict create kind merge group [dict get $model gates cg_a2 group] \
      gate [list [dict get $model gates cg_a2 key] cg_a2] into [list [dict get $model gates cg_a1 key] cg_a1] \
      registers [dict get $model gates cg_a2 registers] expect [expect_of $model cg_a2] \
      into_holds [dict get $model gates cg_a1 registers]]]
    set undone [dict create id [dict get $model gates cg_b1 group] reason rejected_confirmation edits {}]
    lappend edits {*}[cgopt::changes_left_entries $model [list $undone]]
    write_changes $edits [file join $::build_dir changes.tcl]
  }
  set changes [file join $::build_dir changes.tcl]

  # the same drop, replay and run without the decisions
  run_child plain {
    set description [case_build replay_decisions -variant drop]
    set modes [case_modes $description func]
    replay_clock_gate_changes -file [file join $::build_dir changes.tcl] -modes $modes -trial_tree 0 \
      -output_dir [out_dir plain_replay]
    optimize_clock_gates -modes $modes -trial_tree 0 -output_dir [out_dir plain_run]
  }

  set description [case_build replay_decisions -variant drop]
  set renamed [dict get $description renamed]
  set modes [case_modes $description func]
  set replay_out [out_dir replay]
  set replay_error [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $replay_out}]
  set decisions [file join $replay_out decisions.tsv]
  set replayed [cgopt::model_build $modes]

  set decided {}
  foreach gate {cg_a1 cg_b1 cg_b2} {
    lappend decided [dict get $renamed $gate]
  }
  set held $decided
  foreach gate $decided {
    lappend held {*}[dict get $replayed gates $gate registers]
  }
  proc held_state {} {
    lmap line [db_state] {expr {[lindex [split [lindex $line 1] /] 0] in $::held ? $line : [continue]}}
  }
  set before_run [held_state]
  set state_before_bad [db_state]

  set bad [file join $::build_dir bad_decisions.tsv]
  write_text $bad "gate\tgroup\tline\toutcome\n[dict get $renamed cg_a1]\t1\t2\tkept\nen_a_reg\t1\t2\tkept\n"
  set bad_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -decisions $bad -output_dir [out_dir bad_run]}]
  set state_after_bad [db_state]

  set run_out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -decisions $decisions -output_dir $run_out}]
  set after_run [held_state]
}

proc decision_rows {file} {
  lmap row [lindex [tsv_read $file] 1] {list [dict get $row gate] [dict get $row outcome]}
}

proc report_of {dir gates} {
  lmap gate $gates {
    set row [report_row $dir $gate]
    list [dict get $row action] [dict get $row reason]
  }
}

# the first action of each gate, sorted, as a merge may add a move
proc first_actions {dir gates} {
  lsort [lmap row [report_of $dir $gates] {lindex [split [lindex $row 0] +] 0}]
}

test replay_decisions-1.1 {the replay applies the merge and finds both gates of the left group} -body {
  require_setup
  list $replay_error [lmap row [replay_rows $replay_out] {list [dict get $row kind] [dict get $row status] [dict get $row reason]}]
} -result {{no error} {{merge applied {}} {left left rejected_confirmation} {left left rejected_confirmation}}}

test replay_decisions-1.2 {decisions.tsv lists the merge target and the gates of the left group} -body {
  require_setup
  lsort [decision_rows $decisions]
} -result [lsort [list [list [dict get $renamed cg_a1] kept] [list [dict get $renamed cg_b1] rejected_confirmation] \
  [list [dict get $renamed cg_b2] rejected_confirmation]]]

test replay_decisions-1.3 {the timing table of replay.txt gives the start figures} -body {
  require_setup
  set text [read_text [file join $replay_out replay.txt]]
  regexp -all -line {^\s+func\s+(slow|fast)\s+-?[0-9.]+ \(-?[0-9.]+\)} $text
} -result 2

test replay_decisions-2.1 {a decisions file naming an instance that is no gate stops the run before any edit} -body {
  require_setup
  list [string match "*not clock gates of block*en_a_reg*" $bad_error] [state_diff $state_before_bad $state_after_bad]
} -result {1 {}}

test replay_decisions-2.2 {the run with the decisions ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test replay_decisions-2.3 {the listed gates are left with reason replayed} -body {
  require_setup
  report_of $run_out $decided
} -result {{left replayed} {left replayed} {left replayed}}

test replay_decisions-2.4 {the new bank of the drop is merged afresh} -body {
  require_setup
  first_actions $run_out [list [dict get $renamed cg_n1] [dict get $renamed cg_n2]]
} -result {merged merged_into}

# The lines carried from the replay (groups r...) name the listed gates by design.
test replay_decisions-2.5 {the run's own lines name no listed gate or its registers} -body {
  require_setup
  set named {}
  foreach entry [change_list_read [file join $run_out changes.tcl]] {
    if {[string match r* [dict get $entry group]]} {
      continue
    }
    foreach field {gate into} {
      if {[dict exists $entry $field]} {
        lappend named [lindex [dict get $entry $field] 1]
      }
    }
    foreach field {registers holds into_holds register} {
      if {[dict exists $entry $field]} {
        lappend named {*}[dict get $entry $field]
      }
    }
  }
  lsort -unique [lmap name $named {expr {$name in $held ? $name : [continue]}}]
} -result {}

test replay_decisions-2.6 {the listed gates and their registers keep placement and connections} -body {
  require_setup
  list [expr {[llength $before_run] > [llength $held]}] [state_diff $before_run $after_run]
} -result {1 {}}

test replay_decisions-2.7 {the run's snapshot holds the replayed objects and accepts the block} -body {
  require_setup
  set snapshot [cgopt::snapshot_read [file join $run_out snapshot.tcl]]
  set fixed [dict get $snapshot fixed]
  list [lsort -unique [lmap name $held {expr {[dict exists $fixed $name] ? [dict get $fixed $name] : "free"}}]] \
    [check_clock_gates -modes $modes -reference [file join $run_out snapshot.tcl]]
} -result {replayed 0}

test replay_decisions-3.1 {without the decisions the same run merges the left group again and moves the replayed gate} -body {
  require_setup
  list [first_actions [out_dir plain_run] [list [dict get $renamed cg_b1] [dict get $renamed cg_b2]]] \
    [first_actions [out_dir plain_run] [list [dict get $renamed cg_a1]]]
} -result {{merged merged_into} moved}

cleanupTests
