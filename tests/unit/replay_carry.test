source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# expected results name these, so they exist even when the setup fails
set renamed {}
set merge_group ""
set skew_group ""

# The old list merges the first pair and then moves the merged gate onto a
# register, so its stored place is taken. A register of the merge and a
# move_register name registers that the drop does not have. The second
# pair is split over two groups so that both tree reasons are carried.
setup {
  run_child start {
    set description [case_build replay_decisions]
    set modes [case_modes $description func]
    set model [cgopt::model_build $modes]
    set merge_group [dict get $model gates cg_a1 group]
    set skew_group [dict get $model gates cg_b1 group]
    set first [dict get $model gates cg_a1 registers]
    set second [dict get $model gates cg_a2 registers]
    set stored_at [location a1_0]
    set edits [list \
      [dict create kind merge group $merge_group gate [list [dict get $model gates cg_a2 key] cg_a2] \
        into [list [dict get $model gates cg_a1 key] cg_a1] registers [concat $second a2_4] \
        expect [expect_of $model cg_a2] into_holds $first] \
      [dict create kind move group $merge_group gate [list [dict get $model gates cg_a1 key] cg_a1] \
        from [location cg_a1] at $stored_at expect [expect_of $model cg_a1] holds [concat $first $second]] \
      [dict create kind move_register group 40 register a1_4 from {64.0 50.0} at {70.0 50.0}]]
    foreach gate {cg_b1 cg_b2} group [list $skew_group 41] reason {rejected_skew rejected_confirmation} {
      lappend edits [dict create kind left group $group gate [list [dict get $model gates $gate key] $gate] \
        holds [dict get $model gates $gate registers] expect [expect_of $model $gate] reason $reason]
    }
    write_changes $edits [file join $::build_dir old.tcl]
    write_text [file join $::build_dir start.result] \
      [dict create merge_group $merge_group skew_group $skew_group stored_at $stored_at]
  }
  set start_result [read_text [file join $::build_dir start.result]]
  set merge_group [dict get $start_result merge_group]
  set skew_group [dict get $start_result skew_group]
  set stored_at [dict get $start_result stored_at]
  set old [file join $::build_dir old.tcl]

  # replay on the drop
  set description [case_build replay_decisions -variant drop]
  set renamed [dict get $description renamed]
  set modes [case_modes $description func]
  set drop_model [cgopt::model_build $modes]
  set drop_start [db_state]
  set drop_at [location [dict get $renamed cg_a1]]
  set replay_out [out_dir replay]
  set replay_error [error_of {replay_clock_gate_changes -file $old -modes $modes -trial_tree 0 -output_dir $replay_out}]
  set replayed [cgopt::model_build $modes]
  set replayed_at [location [dict get $renamed cg_a1]]

  # bad change lists beside the decisions, each tried on a replayed drop
  set bad_error [error_of {run_child bad_input {
    set description [case_build replay_decisions -variant drop]
    set modes [case_modes $description func]
    set replay_out [out_dir bad_replay]
    replay_clock_gate_changes -file [file join $::build_dir old.tcl] -modes $modes -trial_tree 0 \
      -output_dir $replay_out
    set results {}
    foreach variant {missing unparsed unreadable} {
      set folder [out_dir decisions_$variant]
      file mkdir $folder
      file copy -force [file join $replay_out decisions.tsv] $folder
      switch -- $variant {
        unparsed {
          write_text [file join $folder changes.tcl] "# cgopt 0.1 change list\ncgopt::edit bend -group 1\n"
        }
        unreadable {
          file mkdir [file join $folder changes.tcl]
        }
      }
      set before [db_state]
      set run_out [out_dir bad_${variant}_run]
      set error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 \
        -decisions [file join $folder decisions.tsv] -output_dir $run_out}]
      dict set results $variant [dict create error $error diff [state_diff $before [db_state]] \
        outputs [lsort [glob -nocomplain -tails -directory $run_out *]]]
    }
    write_text [file join $::build_dir bad_input.result] $results
  }}]

  # the run with the decisions
  set run_out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 \
    -decisions [file join $replay_out decisions.tsv] -output_dir $run_out}]
  set after_run [db_state]

  # the run's list replayed on a fresh copy of the drop
  set carry_error [error_of {run_child carry {
    set description [case_build replay_decisions -variant drop]
    set start [db_state]
    set error [error_of {replay_clock_gate_changes -file [file join $::build_dir run changes.tcl] \
      -modes [case_modes $description func] -trial_tree 0 -output_dir [out_dir carry_replay]}]
    write_text [file join $::build_dir carry.result] [dict create error $error start $start after [db_state]]
  }}]
}

proc R {name} {
  return [expr {[dict exists $::renamed $name] ? [dict get $::renamed $name] : "unknown:$name"}]
}

proc require_part {error} {
  require_setup
  if {$error ne "no error"} {
    error $error
  }
}

proc replay_list {} {
  require_part $::replay_error
  return [cgopt::changes_read [file join $::replay_out changes.tcl]]
}

proc edit_lines {file} {
  set lines {}
  foreach line [split [read_text $file] \n] {
    if {[string trim $line] ne "" && [string index [string trim $line] 0] ne "#"} {
      lappend lines $line
    }
  }
  return $lines
}

proc entry_of {entries kind} {
  set found [lmap entry $entries {expr {[dict get $entry kind] eq $kind ? $entry : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] $kind lines in the replay's list"
  }
  return [lindex $found 0]
}

proc hint {entry {field gate}} {
  return [lindex [dict get $entry $field] 1]
}

# differences of an -expect from the gate's record on the drop
proc expect_problems {entry gate} {
  set problems {}
  set expected [expect_of $::drop_model $gate]
  dict for {key value} $expected {
    if {![dict exists $entry expect $key] || [dict get $entry expect $key] ne $value} {
      lappend problems "expect $key of $gate differs"
    }
  }
  return $problems
}

proc near {first second} {
  return [expr {[distance $first $second] < 0.001}]
}

proc sorted {names} {
  return [lsort -dictionary $names]
}

proc bad_result {variant} {
  require_part $::bad_error
  return [dict get [read_text [file join $::build_dir bad_input.result]] $variant]
}

proc carry_result {} {
  require_part $::carry_error
  set result [read_text [file join $::build_dir carry.result]]
  if {[dict get $result error] ne "no error"} {
    error "replay of the run's list: [dict get $result error]"
  }
  return $result
}

proc carry_table {file} {
  carry_result
  return [lindex [tsv_read [file join [out_dir carry_replay] $file]] 1]
}

test replay_carry-1.1 {the replay of the old list gives the outcomes the case was built for} -body {
  require_part $replay_error
  lmap row [lindex [tsv_read [file join $replay_out replay.tsv]] 1] {
    list [dict get $row kind] [dict get $row object] [dict get $row status] [dict get $row reason]
  }
} -result [list [list merge [R cg_a2] applied {}] {register a2_4 skipped register_missing} \
  [list move [R cg_a1] applied re_placed] {move_register a1_4 skipped register_missing} \
  [list left [R cg_b1] left rejected_skew] [list left [R cg_b2] left rejected_confirmation]]

test replay_carry-1.2 {the replay writes a change list beside its report and it parses} -body {
  require_part $replay_error
  set file [file join $replay_out changes.tcl]
  list [file exists $file] [string match "# cgopt * change list" [lindex [split [read_text $file] \n] 0]] \
    [llength [replay_list]]
} -result {1 1 4}

test replay_carry-1.3 {lines keep the old order, name gates after replay and take groups with prefix r} -body {
  lmap entry [replay_list] {list [dict get $entry kind] [dict get $entry group] [hint $entry]}
} -result [list [list merge r$merge_group [R cg_a2]] [list move r$merge_group [R cg_a1]] \
  [list left r$skew_group [R cg_b1]] [list left r41 [R cg_b2]]]

test replay_carry-1.4 {the merge line lists the registers reassigned, without the register skipped alone} -body {
  set entry [entry_of [replay_list] merge]
  list [hint $entry into] [sorted [dict get $entry registers]] [sorted [dict get $entry into_holds]] \
    [expect_problems $entry [R cg_a2]]
} -result [list [R cg_a1] {a2_0 a2_1 a2_2 a2_3} {a1_0 a1_1 a1_2 a1_3} {}]

test replay_carry-1.5 {the re-placed move gives the drop's place and the new place, not the stored one} -body {
  set entry [entry_of [replay_list] move]
  list [near [dict get $entry from] $drop_at] [near [dict get $entry at] $replayed_at] \
    [near $replayed_at $stored_at] [sorted [dict get $entry holds]] [expect_problems $entry [R cg_a1]]
} -result {1 1 0 {a1_0 a1_1 a1_2 a1_3 a2_0 a2_1 a2_2 a2_3} {}}

test replay_carry-1.6 {skipped lines and missing registers leave no trace in the list} -body {
  set text [read_text [file join $replay_out changes.tcl]]
  list [llength [lmap entry [replay_list] {expr {[dict get $entry kind] eq "move_register" ? $entry : [continue]}}]] \
    [string match *a1_4* $text] [string match *a2_4* $text]
} -result {0 0 0}

test replay_carry-2.1 {left lines carry the tree reason and the registers after replay} -body {
  set problems {}
  foreach entry [lmap entry [replay_list] {expr {[dict get $entry kind] eq "left" ? $entry : [continue]}}] {
    set gate [hint $entry]
    lappend problems [list $gate [dict get $entry reason] \
      [expr {[sorted [dict get $entry holds]] eq [sorted [dict get $replayed gates $gate registers]]}] \
      [expr {[lindex [dict get $entry gate] 0] eq [dict get $replayed gates $gate key]}] \
      [expect_problems $entry $gate]]
  }
  set problems
} -result [list [list [R cg_b1] rejected_skew 1 1 {}] [list [R cg_b2] rejected_confirmation 1 1 {}]]

test replay_carry-2.2 {left lines match the tree outcomes of decisions.tsv} -body {
  set decided {}
  foreach row [lindex [tsv_read [file join $replay_out decisions.tsv]] 1] {
    if {[dict get $row outcome] in {rejected_skew rejected_confirmation}} {
      lappend decided [list [dict get $row gate] [dict get $row outcome]]
    }
  }
  set left {}
  foreach entry [replay_list] {
    if {[dict get $entry kind] eq "left"} {
      lappend left [list [hint $entry] [dict get $entry reason]]
    }
  }
  list [llength $decided] [expr {[lsort $decided] eq [lsort $left]}]
} -result {2 1}

test replay_carry-3.1 {the run with the decisions ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test replay_carry-3.2 {the run's list begins with exactly the lines of the replay's list} -body {
  require_part $run_error
  set carried [edit_lines [file join $replay_out changes.tcl]]
  set own [edit_lines [file join $run_out changes.tcl]]
  list [llength $carried] [expr {[lrange $own 0 [llength $carried]-1] eq $carried}]
} -result {4 1}

test replay_carry-3.3 {the run's own edits of the new bank follow, in groups of their own} -body {
  require_part $run_error
  set carried [llength [edit_lines [file join $replay_out changes.tcl]]]
  set entries [cgopt::changes_read [file join $run_out changes.tcl]]
  set own [lrange $entries $carried end]
  set groups [lsort -unique [lmap entry [lrange $entries 0 $carried-1] {dict get $entry group}]]
  list [expr {$carried > 0 && [llength $own] > 0}] \
    [lsort -unique [lmap entry $own {expr {[dict get $entry group] in $groups ? "shared" : "own"}}]] \
    [lsort -unique [lmap entry $own {expr {[hint $entry] in [list [R cg_n1] [R cg_n2]] ? "new bank" : [hint $entry]}}]]
} -result {1 own {{new bank}}}

test replay_carry-4.1 {decisions without a change list beside them stop the run before any edit} -body {
  set result [bad_result missing]
  list [string match *changes.tcl* [dict get $result error]] [dict get $result diff] [dict get $result outputs]
} -result {1 {} {}}

test replay_carry-4.2 {a change list beside the decisions that does not parse stops the run} -body {
  set result [bad_result unparsed]
  list [string match *changes.tcl* [dict get $result error]] [dict get $result diff] [dict get $result outputs]
} -result {1 {} {}}

test replay_carry-4.3 {a change list beside the decisions that cannot be read stops the run} -body {
  set result [bad_result unreadable]
  list [string match *changes.tcl* [dict get $result error]] [dict get $result diff] [dict get $result outputs]
} -result {1 {} {}}

test replay_carry-5.1 {the fresh copy starts where the replay started} -body {
  state_diff $drop_start [dict get [carry_result] start]
} -result {}

test replay_carry-5.2 {the run's list rebuilds the run's netlist and placement on the drop} -body {
  state_diff $after_run [dict get [carry_result] after]
} -result {}

test replay_carry-5.3 {each carried line replays as recorded} -body {
  set rows {}
  foreach row [carry_table replay.tsv] {
    if {[string index [dict get $row group] 0] eq "r"} {
      lappend rows [list [dict get $row group] [dict get $row kind] [dict get $row status] [dict get $row reason]]
    }
  }
  set rows
} -result [list [list r$merge_group merge applied {}] [list r$merge_group move applied {}] \
  [list r$skew_group left left rejected_skew] {r41 left left rejected_confirmation}]

test replay_carry-5.4 {the run's own lines replay as recorded too} -body {
  lsort -unique [lmap row [carry_table replay.tsv] {
    expr {[string index [dict get $row group] 0] eq "r" ? [continue] : [list [dict get $row status] [dict get $row reason]]}
  }]
} -result {{applied {}}}

test replay_carry-5.5 {a later replay of the run's list decides both the replayed gates and the run's own} -body {
  set decided {}
  foreach row [carry_table decisions.tsv] {
    dict set decided [dict get $row gate] [dict get $row outcome]
  }
  set carried [lmap gate {cg_a1 cg_b1 cg_b2} {
    expr {[dict exists $decided [R $gate]] ? [dict get $decided [R $gate]] : "absent"}
  }]
  set own [lsort -unique [lmap gate {cg_n1 cg_n2} {
    expr {[dict exists $decided [R $gate]] ? [dict get $decided [R $gate]] : [continue]}
  }]]
  list $carried $own
} -result {{kept rejected_skew rejected_confirmation} kept}

cleanupTests
