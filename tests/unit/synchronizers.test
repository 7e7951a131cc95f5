source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

proc cell_state {names} {
  set state {}
  foreach line [db_state] {
    lassign $line kind name
    if {$kind eq "inst" && $name in $names} {
      lappend state $line
    } elseif {$kind eq "pin" && [lindex [split $name /] 0] in $names} {
      lappend state $line
    }
  }
  return $state
}

setup {
  set description [case_build sync]
  set modes [case_modes $description func]
  set stages {s1 s2 s3 p1 p2 r1 r2 r3}
  set held [concat $stages cg_s cg_r]
  set model_plain [cgopt::model_build $modes]
  cgopt::model_keep_patterns {} {meta_*}
  set start [cgopt::model_build $modes]
  cgopt::model_keep_patterns {} {}
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set held_state [cell_state $held]
  set gates_before [instances_of ICG*]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -synchronizers {meta_*} -output_dir $out}]
}

test S3-1.1 {every stage of the three chains is held as a synchronizer} -body {
  require_setup
  lmap register $stages {expr {[dict get $start registers $register fixed] eq "synchronizer" ? "" : $register}}
} -result {{} {} {} {} {} {} {} {}}

test S3-1.2 {the gates that clock any stage are held too} -body {
  require_setup
  list [dict get $start gates cg_s fixed] [dict get $start gates cg_r fixed] [dict get $start gates cg_f fixed] \
    [dict get $start gates cg_x fixed]
} -result {synchronizer synchronizer {} synchronizer}

test S3-1.3 {a register fed by the last stage and other logic is no stage} -body {
  require_setup
  lmap register {m_0 n_0 f_0} {expr {[dict get $start registers $register fixed] eq "synchronizer" ? $register : ""}}
} -result {{} {} {}}

test S3-1.4 {a register is a synchronizer by pattern only when the option names it} -body {
  require_setup
  list [dict get $model_plain registers meta_x fixed] [dict get $start registers meta_x fixed] \
    [dict get $model_plain gates cg_x fixed]
} -result {{} synchronizer {}}

test S3-2.1 {the run ends without error and edits the free gate} -body {
  require_setup
  list $run_error [expr {[llength [change_list_read [file join $out changes.tcl]]] > 0}]
} -result {{no error} 1}

test S3-2.2 {every stage and its gate keep master, place and connections} -body {
  require_setup
  state_diff $held_state [cell_state $held]
} -result {}

test S3-2.3 {the held gates are reported with the synchronizer reason} -body {
  require_setup
  lmap gate {cg_s cg_r} {
    set row [report_row $out $gate]
    list [dict get $row action] [dict get $row reason]
  }
} -result {{left synchronizer} {left synchronizer}}

test S3-2.4 {the register named by pattern keeps its place and gate} -body {
  require_setup
  list [register_gate meta_x] [distance [location meta_x] [dict get $start registers meta_x xy]]
} -result {cg_x 0.0}

test S3-2.5 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

cleanupTests
