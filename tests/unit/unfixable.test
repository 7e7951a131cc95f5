source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build unfixable]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set state [db_state]
}

test S5-1.1 {the spread gate's enable fails, and meets setup with the gate at its driver} -body {
  require_setup
  set far [pin_slack cg_w/ENA slow]
  set at [location cg_w]
  set driver [location en_w_reg]
  move_to cg_w [lindex $driver 0] [expr {[lindex $driver 1] + 0.27}]
  estimate_parasitics -placement
  set near [pin_slack cg_w/ENA slow]
  move_to cg_w {*}$at
  estimate_parasitics -placement
  list [expr {$far < -20.0}] [expr {$near > 100.0}] [state_diff $state [db_state]]
} -result {1 1 {}}

test S5-1.2 {the chained enable fails by more than the whole clock tree could give} -body {
  require_setup
  expr {[pin_slack cg_u/ENA slow] < -300.0}
} -result 1

test S5-2.1 {the run ends without error} -body {
  require_setup
  set out [out_dir run]
  error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}
} -result {no error}

test S5-2.2 {the enable that a nearer gate would fix is not called unfixable} -body {
  require_setup
  dict get [report_row $out cg_w] reason
} -match regexp -result {^(?!unfixable$).*$}

test S5-2.3 {the spread gate's enable is repaired} -body {
  require_setup
  set rows [lmap row [report_rows $out] {
    expr {[dict get $row gate] eq "cg_w" || [dict get $row action] eq "clone" ? $row : [continue]}}]
  set failing {}
  foreach row $rows {
    foreach column {slack_slow_after slack_fast_after} {
      set value [dict get $row $column]
      if {$value eq "" || $value < 0} {
        lappend failing "[dict get $row gate] $column {$value}"
      }
    }
  }
  set failing
} -result {}

test S5-2.4 {the chained enable is unfixable, with its arithmetic} -body {
  require_setup
  set text [read_text [file join $out report.txt]]
  set start [string first cg_u [string range $text [string first "\n\n" $text] end]]
  set section [string range $text [expr {[string first "\n\n" $text] + $start}] end]
  list [dict get [report_row $out cg_u] reason] [regexp {\m350(\.0+)?\M} $section]
} -result {unfixable 1}

test S5-2.5 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

cleanupTests
