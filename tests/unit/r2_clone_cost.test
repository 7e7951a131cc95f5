source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build clone_cost]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
}

test r2-1.1 {both gates are alone in their merge groups} -body {
  require_setup
  set groups [lmap group [dict values [dict get $start groups]] {dict get $group gates}]
  lsort $groups
} -result {cg_f cg_n}

test r2-1.2 {both enables meet setup with room at the start} -body {
  require_setup
  set problems {}
  foreach gate {cg_n cg_f} {
    foreach corner {slow fast} {
      if {[pin_slack $gate/ENA $corner] < 200} {
        lappend problems "$gate $corner [pin_slack $gate/ENA $corner]"
      }
    }
  }
  set problems
} -result {}

test r2-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test r2-2.2 {a clone whose full-rate CK pin outweighs its wire saving is refused} -body {
  require_setup
  set row [report_row $out cg_n]
  list [string match *cloned* [dict get $row action]] [lsort -unique [lmap register [lrange $registers 0 end] {
    expr {[string match n_* $register] ? [register_gate $register] : [continue]}}]]
} -result {0 cg_n}

test r2-2.3 {the refused gate is reported as a single gate that nothing pays for} -body {
  require_setup
  set row [report_row $out cg_n]
  list [dict get $row action] [dict get $row reason]
} -result {left single}

test r2-2.4 {the gate whose halves are far apart is cloned} -body {
  require_setup
  set gates [lsort -unique [lmap register $registers {
    expr {[string match f_* $register] ? [register_gate $register] : [continue]}}]]
  list [string match *cloned* [dict get [report_row $out cg_f] action]] [llength $gates]
} -result {1 2}

test r2-2.5 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

cleanupTests
