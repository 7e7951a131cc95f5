source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  run_child start {
    set description [case_build added_register]
    set modes [case_modes $description func]
    set model [cgopt::model_build $modes]
    set edits {}
    foreach gate {cg_r cg_h} prefix {r h} {
      set at [location ${prefix}_20]
      lappend edits [dict create kind clone group [dict get $model gates $gate group] \
        gate [list [dict get $model gates $gate key] $gate] new ${gate}_east \
        at [list [lindex $at 0] [expr {[lindex $at 1] - 2.0}]] \
        registers [register_names $prefix 16 31] expect [expect_of $model $gate]]
    }
    write_changes $edits [file join $::build_dir changes.tcl]
    replay_clock_gate_changes -file [file join $::build_dir changes.tcl] -modes $modes \
      -trial_tree 0 -output_dir [out_dir start_replay]
    write_text [file join $::build_dir start_gates.tcl] [list [gates_of [register_names r 16 31]] [gates_of [register_names h 16 31]]]
  }
  set changes [file join $::build_dir changes.tcl]

  set description [case_build added_register -variant drop]
  set renamed [dict get $description renamed]
  set modes [case_modes $description func]
  set model [cgopt::model_build $modes]
  set registers [registers_of $model]
  set traces [clock_traces $registers]
  set out [out_dir drop_replay]
  set replay_error [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $out}]
}

test S6-1.1 {on the start each clone takes the east half} -body {
  require_setup
  read_text [file join $::build_dir start_gates.tcl]
} -result {cg_r_east cg_h_east}

test S6-1.2 {the drop adds r_32 and h_32 under the renamed gates and drops h_31} -body {
  require_setup
  list [expr {[register_gate r_32] eq [dict get $renamed cg_r]}] \
    [expr {[register_gate h_32] eq [dict get $renamed cg_h]}] [expr {"h_31" in $registers}]
} -result {1 1 0}

test S6-2.1 {the replay on the drop ends without error} -body {
  require_setup
  set replay_error
} -result {no error}

test S6-2.2 {the clone still replays with an added register under the gate} -body {
  require_setup
  list [gates_of [register_names r 16 31]] \
    [expr {[gates_of [concat [register_names r 0 15] r_32]] eq [dict get $renamed cg_r]}]
} -result {cg_r_east 1}

test S6-2.3 {a register of the edit that is gone is skipped alone} -body {
  require_setup
  list [gates_of [register_names h 16 30]] [reasons_of $out h_31] \
    [expr {[gates_of [concat [register_names h 0 15] h_32]] eq [dict get $renamed cg_h]}]
} -result {cg_h_east register_missing 1}

test S6-2.4 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

cleanupTests
