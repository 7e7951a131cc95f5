source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build polarity]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
  set snapshot [file join $out snapshot.tcl]
}

test S2-1.1 {the register behind the inverter captures on the falling edge and is held} -body {
  require_setup
  set record [dict get $start registers inv_r]
  list [dict get $record path func polarity] [dict get $record path func elements] [dict get $record fixed] \
    [expr {"inv_r" in [dict get $start gates cg_1 others]}]
} -result {fall {cg_1 u_ck_inv} bypass 1}

test S2-1.2 {the two gates share a merge group} -body {
  require_setup
  set first [dict get $start gates cg_1 group]
  expr {$first ne "" && $first eq [dict get $start gates cg_2 group]}
} -result 1

test S2-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test S2-2.2 {the inverted register keeps its inverter and its gate} -body {
  require_setup
  set inverter [lindex [pin_driver [find_inst inv_r] CLK] 1]
  set gate [lindex [pin_driver $inverter A] 1]
  list [$inverter getName] [$gate getName] [clock_trace inv_r]
} -result {u_ck_inv cg_1 {clk gate(en_p/0,test_mode/0) inv}}

test S2-2.3 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

test S2-3.1 {the register tied straight to the other gate is caught as an edge change} -body {
  require_setup
  reconnect inv_r CLK [pin_net cg_2 GCLK]
  set message [error_of {check_clock_gates -modes $modes -reference $snapshot}]
  reconnect inv_r CLK gclk_1_n
  set message
} -match regexp -result {inv_r}

test S2-3.2 {the block passes again once restored} -body {
  require_setup
  check_clock_gates -modes $modes -reference $snapshot
} -result 0

cleanupTests
