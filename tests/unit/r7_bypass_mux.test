source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build bypass]
  set modes [case_modes $description func test]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set bypassed {y_0 y_1 y_2 y_3 y_4 y_5 y_6 y_7}
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
  set snapshot [file join $out snapshot.tcl]
}

test r7-1.1 {registers behind the mux are found and held with their gate} -body {
  require_setup
  list [lsort -dictionary [dict get $start gates cg_x others]] \
    [lsort -unique [lmap register $bypassed {dict get $start registers $register fixed}]] \
    [lsort -dictionary [dict get $start gates cg_x registers]]
} -result {{y_0 y_1 y_2 y_3 y_4 y_5 y_6 y_7} bypass {x_0 x_1 x_2 x_3}}

test r7-1.2 {the path of a bypassed register passes the gate in one mode only} -body {
  require_setup
  list [dict get $start registers y_0 path func elements] [dict get $start registers y_0 path test elements] \
    [dict get $start registers x_0 path func elements] [dict get $start registers x_0 path test elements]
} -result {{cg_x u_mux} u_mux cg_x cg_x}

test r7-2.1 {the run over both modes ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test r7-2.2 {every register keeps its path, mux included} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

test r7-2.3 {the mux is still fed by its own gate} -body {
  require_setup
  set driver [pin_driver [find_inst u_mux] A1]
  list [lindex $driver 0] [[lindex $driver 1] getName]
} -result {inst cg_x}

test r7-2.4 {the gate is reported with the bypass reason when left} -body {
  require_setup
  set row [report_row $out cg_x]
  expr {[dict get $row action] ne "left" || [dict get $row reason] eq "bypass" ? "" : $row}
} -result {}

test r7-2.5 {the run's snapshot accepts the result} -body {
  require_setup
  check_clock_gates -modes $modes -reference $snapshot
} -result 0

test r7-3.1 {a bypassed register tied straight to a gate is caught} -body {
  require_setup
  reconnect y_0 CLK [pin_net cg_z GCLK]
  set message [error_of {check_clock_gates -modes $modes -reference $snapshot}]
  reconnect y_0 CLK clk_y
  set message
} -match regexp -result {y_0}

test r7-3.2 {the mux fed by another gate of the group is caught} -body {
  require_setup
  reconnect u_mux A1 [pin_net cg_z GCLK]
  set message [error_of {check_clock_gates -modes $modes -reference $snapshot}]
  reconnect u_mux A1 [pin_net cg_x GCLK]
  set message
} -match regexp -result {u_mux}

test r7-3.3 {the block passes again once restored} -body {
  require_setup
  check_clock_gates -modes $modes -reference $snapshot
} -result 0

cleanupTests
