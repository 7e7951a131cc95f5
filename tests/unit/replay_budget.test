source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# expected results name these, so they exist even when the setup fails
set renamed {}
set budget_group ""
set tree_group ""

# A real skew search takes far too long here, so the replay's confirmation is
# replaced by one that leaves the first group out on the search budget and
# the second on a skew tree, and rebuilds the block as the search does. It
# stands in during the replay only, so the run after it keeps the tool's own
# confirmation, which builds no tree with -trial_tree 0.
set budget_cause "skew search stopped after 1800 s, before a tree decided this group"
set tree_cause "skew tree of candidate 1.1: clk func slow 52.1 ps against 43.4 ps"

namespace eval ::budget {
  variable active 0
  variable calls {}
}
rename ::cgopt::confirm_run ::cgopt::confirm_run_unstubbed

proc ::cgopt::confirm_run {start model groups reference_tree {skew_reference {}}} {
  if {!$::budget::active} {
    return [confirm_run_unstubbed $start $model $groups $reference_tree $skew_reference]
  }
  lappend ::budget::calls [lmap group $groups {list [dict get $group id] [llength [dict get $group edits]]}]
  set result {}
  foreach group $groups {
    set id [dict get $group id]
    if {$id eq $::budget_group} {
      set group [cgopt_take_out $group rejected_skew [list $::budget_cause] 0]
      dict set group untried 1
    } elseif {$id eq $::tree_group} {
      set group [cgopt_take_out $group rejected_skew [list $::tree_cause] 0]
    }
    lappend result $group
  }
  return [cgopt_rebuild $start $result]
}

# The old list merges both pairs, one group each.
setup {
  run_child start {
    set description [case_build replay_decisions]
    set model [cgopt::model_build [case_modes $description func]]
    set edits {}
    foreach pair {a b} {
      lappend edits [dict create kind merge group [dict get $model gates cg_${pair}2 group] \
        gate [list [dict get $model gates cg_${pair}2 key] cg_${pair}2] \
        into [list [dict get $model gates cg_${pair}1 key] cg_${pair}1] \
        registers [dict get $model gates cg_${pair}2 registers] expect [expect_of $model cg_${pair}2] \
        into_holds [dict get $model gates cg_${pair}1 registers]]
    }
    write_changes $edits [file join $::build_dir old.tcl]
    write_text [file join $::build_dir start.result] [dict create \
      budget_group [dict get $model gates cg_a1 group] tree_group [dict get $model gates cg_b1 group]]
  }
  set start_result [read_text [file join $::build_dir start.result]]
  set budget_group [dict get $start_result budget_group]
  set tree_group [dict get $start_result tree_group]

  # replay on the drop
  set description [case_build replay_decisions -variant drop]
  set renamed [dict get $description renamed]
  set modes [case_modes $description func]
  set drop_start [db_state]
  set replay_out [out_dir replay]
  set ::budget::active 1
  try {
    set replay_error [error_of {replay_clock_gate_changes -file [file join $::build_dir old.tcl] -modes $modes \
      -trial_tree 0 -output_dir $replay_out}]
  } finally {
    set ::budget::active 0
  }
  set after_replay [db_state]

  # the run with the replay's decisions
  set run_out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 \
    -decisions [file join $replay_out decisions.tsv] -output_dir $run_out}]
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

proc replay_table {file} {
  require_part $::replay_error
  return [lindex [tsv_read [file join $::replay_out $file]] 1]
}

proc rows_of_group {group} {
  lmap row [replay_table replay.tsv] {
    expr {[dict get $row group] eq $group ? [list [dict get $row kind] [dict get $row object] \
      [dict get $row status] [dict get $row reason]] : [continue]}
  }
}

proc detail_of {group} {
  set details [lmap row [replay_table replay.tsv] {
    expr {[dict get $row group] eq $group ? [dict get $row detail] : [continue]}
  }]
  if {[llength $details] != 1} {
    error "[llength $details] rows of group $group in replay.tsv"
  }
  return [lindex $details 0]
}

proc pair_gates {pair} {
  return [list [R cg_${pair}1] [R cg_${pair}2]]
}

proc pair_registers {pair} {
  return [concat [register_names ${pair}1 0 3] [register_names ${pair}2 0 3]]
}

# gates and registers that the entries of a change list name
proc named_by {entries} {
  set named {}
  foreach entry $entries {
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
  return [lsort -unique $named]
}

proc common {names reference} {
  lsort [lmap name $names {expr {$name in $reference ? $name : [continue]}}]
}

proc report_of {dir gates} {
  lmap gate $gates {
    set row [report_row $dir $gate]
    list [dict get $row action] [dict get $row reason]
  }
}

# the replay

test replay_budget-1.1 {the replay ends without error and its confirmation gets both merge groups once} -body {
  require_setup
  list $replay_error $::budget::calls
} -result [list {no error} [list [list [list $budget_group 1] [list $tree_group 1]]]]

test replay_budget-1.2 {both merges are rejected with reason rejected_skew in replay.tsv} -body {
  list [rows_of_group $budget_group] [rows_of_group $tree_group]
} -result [list [list [list merge [R cg_a2] rejected rejected_skew]] [list [list merge [R cg_b2] rejected rejected_skew]]]

test replay_budget-1.3 {the detail of the group left out on the budget names the time, the other its tree} -body {
  list [regexp {stopped after 1800 s\M} [detail_of $budget_group]] [detail_of $tree_group]
} -result [list 1 $tree_cause]

test replay_budget-1.4 {the block after the replay is the drop as loaded} -body {
  require_part $replay_error
  state_diff $drop_start $after_replay
} -result {}

# decisions and the replay's own list

test replay_budget-2.1 {decisions.tsv lists the gates of the group that a tree took out and no other} -body {
  lsort [lmap row [replay_table decisions.tsv] {list [dict get $row gate] [dict get $row group] [dict get $row outcome]}]
} -result [lsort [list [list [R cg_b1] $tree_group rejected_skew] [list [R cg_b2] $tree_group rejected_skew]]]

test replay_budget-2.2 {no gate of the group left out on the budget is a decision} -body {
  common [lmap row [replay_table decisions.tsv] {dict get $row gate}] [pair_gates a]
} -result {}

test replay_budget-2.3 {the replay's list holds left lines for the tree's group alone} -body {
  require_part $replay_error
  lsort [lmap entry [change_list_read [file join $replay_out changes.tcl]] {
    list [dict get $entry kind] [dict get $entry group] [lindex [dict get $entry gate] 1] [dict get $entry reason]
  }]
} -result [lsort [list [list left r$tree_group [R cg_b1] rejected_skew] [list left r$tree_group [R cg_b2] rejected_skew]]]

test replay_budget-2.4 {no line of the replay's list names a gate or register of the budget's group} -body {
  require_part $replay_error
  set entries [change_list_read [file join $replay_out changes.tcl]]
  list [llength $entries] [common [named_by $entries] [concat [pair_gates a] [pair_registers a]]]
} -result {2 {}}

# the run after the replay

test replay_budget-3.1 {the run with the decisions ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test replay_budget-3.2 {the gates of the tree's group are left as replayed} -body {
  require_part $run_error
  report_of $run_out [pair_gates b]
} -result {{left replayed} {left replayed}}

test replay_budget-3.3 {the gates of the budget's group are not fixed as replayed} -body {
  require_part $run_error
  lsort -unique [lmap row [report_of $run_out [pair_gates a]] {
    expr {[lindex $row 1] eq "replayed" ? "replayed" : "free"}
  }]
} -result free

test replay_budget-3.4 {the run's snapshot fixes the tree's pair and leaves the budget's pair free} -body {
  require_part $run_error
  set fixed [dict get [cgopt::snapshot_read [file join $run_out snapshot.tcl]] fixed]
  lmap pair {a b} {
    lsort -unique [lmap name [concat [pair_gates $pair] [pair_registers $pair]] {
      expr {[dict exists $fixed $name] ? [dict get $fixed $name] : "free"}
    }]
  }
} -result {free replayed}

test replay_budget-3.5 {the run merges the budget's pair afresh} -body {
  require_part $run_error
  lsort [lmap row [report_of $run_out [pair_gates a]] {lindex [split [lindex $row 0] +] 0}]
} -result {merged merged_into}

test replay_budget-3.6 {the run's list holds left lines for the tree's pair alone} -body {
  require_part $run_error
  lsort [lmap entry [change_list_read [file join $run_out changes.tcl]] {
    expr {[dict get $entry kind] eq "left" ? [lindex [dict get $entry gate] 1] : [continue]}
  }]
} -result [lsort [pair_gates b]]

cleanupTests
