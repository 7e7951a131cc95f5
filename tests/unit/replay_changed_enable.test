source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  run_child start {
    set description [case_build enable_change]
    set modes [case_modes $description func]
    set model [cgopt::model_build $modes]
    set edits {}
    foreach {gate into} {cg_2 cg_1 cg_4 cg_3} {
      lappend edits [dict create kind merge group [dict get $model gates $gate group] \
        gate [list [dict get $model gates $gate key] $gate] \
        into [list [dict get $model gates $into key] $into] \
        registers [dict get $model gates $gate registers] expect [expect_of $model $gate]]
    }
    write_changes $edits [file join $::build_dir changes.tcl]
    replay_clock_gate_changes -file [file join $::build_dir changes.tcl] -modes $modes \
      -trial_tree 0 -output_dir [out_dir start_replay]
    write_text [file join $::build_dir start_partition.tcl] [register_partition [registers_of $model]]
  }
  set changes [file join $::build_dir changes.tcl]

  set description [case_build enable_change -variant drop]
  set renamed [dict get $description renamed]
  set modes [case_modes $description func]
  set model [cgopt::model_build $modes]
  set registers [registers_of $model]
  set traces [clock_traces $registers]
  set gates [instances_of ICG*]
  set out [out_dir drop_replay]
  set replay_error [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $out}]
}

proc edit_reasons {dir gate} {
  return [lsort -unique [concat [reasons_of $dir $gate] [reasons_of $dir [dict get $::renamed $gate]]]]
}

test S1-1.1 {on the start both merges replay} -body {
  require_setup
  set partition [read_text [file join $::build_dir start_partition.tcl]]
  list [lmap row [replay_rows [out_dir start_replay]] {dict get $row reason}] \
    [expr {[lsearch -exact $partition {g1_0 g1_1 g1_2 g1_3 g1_4 g1_5 g1_6 g1_7 g2_0 g2_1 g2_2 g2_3 g2_4 g2_5 g2_6 g2_7}] >= 0}]
} -result {{{} {}} 1}

test S1-1.2 {after the drop the two first gates no longer share an enable class} -body {
  require_setup
  set first [dict get $model gates [dict get $renamed cg_1] enable]
  set second [dict get $model gates [dict get $renamed cg_2] enable]
  list [expr {[dict get $first leaves] eq [dict get $second leaves]}] \
    [expr {[dict get $first signature] ne [dict get $second signature]}]
} -result {1 1}

test S1-2.1 {the replay on the drop ends without error} -body {
  require_setup
  set replay_error
} -result {no error}

test S1-2.2 {the merge of the gate whose enable became a|b is skipped with a reason} -body {
  require_setup
  set reasons [edit_reasons $out cg_2]
  list [llength $reasons] [expr {[lindex $reasons 0] in {precondition_enable gate_not_found group_changed}}]
} -result {1 1}

test S1-2.3 {the merge of the gate whose test enable changed is skipped for it} -body {
  require_setup
  edit_reasons $out cg_4
} -result precondition_test

test S1-2.4 {no register changed gate and no gate was removed} -body {
  require_setup
  list [trace_changes $traces [clock_traces $registers]] [missing_from $gates [instances_of ICG*]] \
    [register_partition $registers]
} -result {{} {} {{a_reg b_reg c_reg d_reg t_reg} {g1_0 g1_1 g1_2 g1_3 g1_4 g1_5 g1_6 g1_7} {g2_0 g2_1 g2_2 g2_3 g2_4 g2_5 g2_6 g2_7} {g3_0 g3_1 g3_2 g3_3 g3_4 g3_5 g3_6 g3_7} {g4_0 g4_1 g4_2 g4_3 g4_4 g4_5 g4_6 g4_7}}}

cleanupTests
