source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build test_mode]
  set modes [case_modes $description func test]
  set held [case_modes $description func test_held]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set state [db_state]
}

test r4-1.1 {test enables read 0 in the functional mode and live in test mode} -body {
  require_setup
  lmap gate {cg_a cg_b cg_p} {
    set record [dict get $start gates $gate test]
    list [dict get $record func] [string match live:* [dict get $record test]]
  }
} -result {{0 1} {0 1} {0 1}}

test r4-1.2 {every register has a root clock in both modes} -body {
  require_setup
  set problems {}
  foreach register $registers {
    foreach mode {func test} {
      if {![dict exists $start registers $register path $mode root]
          || [dict get $start registers $register path $mode root] ne "clk"} {
        lappend problems "$register $mode"
      }
    }
  }
  set problems
} -result {}

test r4-2.1 {a test mode holding every test enable at 1 is refused} -body {
  require_setup
  error_of {optimize_clock_gates -modes $held -trial_tree 0 -output_dir [out_dir held]}
} -match regexp -result {(?i)test_held}

test r4-2.2 {the refused run leaves the block and writes no database} -body {
  require_setup
  list [state_diff $state [db_state]] [file exists [file join [out_dir held] cgopt.odb]]
} -result {{} 0}

test r4-2.3 {the report command refuses the same mode} -body {
  require_setup
  error_of {report_clock_gates -modes $held -trial_tree 0 -output_dir [out_dir held_report]}
} -match regexp -result {(?i)test_held}

test r4-3.1 {a run over both modes ends without error} -body {
  require_setup
  error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir [out_dir run]}
} -result {no error}

test r4-3.2 {the run keeps every clock path and passes its own check} -body {
  require_setup
  list [trace_changes $traces [clock_traces $registers]] \
    [check_clock_gates -modes $modes -reference [file join [out_dir run] snapshot.tcl]]
} -result {{} 0}

cleanupTests
