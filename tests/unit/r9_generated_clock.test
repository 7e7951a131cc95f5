source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build generated]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
  set snapshot [file join $out snapshot.tcl]
}

proc bank_gates {prefix} {
  set gates {}
  foreach register $::registers {
    if {[string match ${prefix}_* $register]} {
      lappend gates [register_gate $register]
    }
  }
  return [lsort -unique $gates]
}

test r9-1.1 {gates and nets named by the constraints are fixed, the other is not} -body {
  require_setup
  lmap gate {cg_h cg_e cg_n cg_free} {dict get $start gates $gate fixed}
} -result {sdc sdc sdc {}}

test r9-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test r9-2.2 {the named gates are left with the sdc reason} -body {
  require_setup
  lmap gate {cg_h cg_e cg_n} {
    set row [report_row $out $gate]
    list [dict get $row action] [dict get $row reason]
  }
} -result {{left sdc} {left sdc} {left sdc}}

test r9-2.3 {the generated clock's registers stay on its gate and at its rate} -body {
  require_setup
  set clocks [lsort -unique [lmap register $registers {
    expr {[string match h_* $register] ? [pin_clocks $register/CLK] : [continue]}}]]
  list [bank_gates h] [bank_gates e] [bank_gates n] $clocks
} -result {cg_h cg_e cg_n clk_half}

test r9-2.4 {the same bank under an unnamed gate is cloned} -body {
  require_setup
  list [string match *cloned* [dict get [report_row $out cg_free] action]] [llength [bank_gates free]]
} -result {1 2}

test r9-2.5 {every register keeps its clock path} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

test r9-3.1 {a named net that no longer exists is caught when the constraints are read again} -body {
  require_setup
  rename_net gclk_n gclk_n_renamed
  set message [error_of {check_clock_gates -modes $modes -reference $snapshot}]
  rename_net gclk_n_renamed gclk_n
  set message
} -match regexp -result {gclk_n}

test r9-3.2 {the block passes again with the name back} -body {
  require_setup
  check_clock_gates -modes $modes -reference $snapshot
} -result 0

cleanupTests
