source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib stock_tree.tcl]
source [file join [file dirname [info script]] lib latency_spy.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

# A split load adds the calibration's setup and hold loss from the trial
# tree (enable slew and setup time included) to the latency, so only loads
# with equal early and late latencies are read as the tool's latency model.
# Of these, the one most negative at the fixed gate is the slow corner's.
proc slow_load {loads} {
  set best {}
  foreach load $loads {
    set split 0
    dict for {pin pair} $load {
      lassign $pair early late
      if {$early != $late} {
        set split 1
      }
    }
    if {$split} {
      continue
    }
    if {$best eq "" || [latency_spy_early $load cg_w/CLK] < [latency_spy_early $best cg_w/CLK]} {
      set best $load
    }
  }
  if {$best eq ""} {
    error "no load with equal early and late latencies among [llength $loads]"
  }
  return $best
}

setup {
  set description [case_build spec_macro]
  set modes [case_modes $description func]
  trial_environment $description
  set fixed [concat cg_w u_ram_w [register_names w 0 23]]
  set fixed_before [fixed_state $fixed]
  set invariant_start [invariant_start $fixed 0.7]
  set ideal_w [pin_slack cg_w/ENA slow]

  set stock [stock_tree stock $description [dict get $description modes func] {
    foreach pin {cg_w/CLK cg_c/CLK en_src/CLK} {
      lappend result $pin [get_property [get_pins $pin] arrival_max_rise]
    }
    foreach pin {cg_w/ENA cg_c/ENA} {
      lappend result $pin [pin_slack $pin slow]
    }
  }]

  latency_spy_start {cg_w/CLK cg_c/CLK en_src/CLK}
  set report_error [error_of {report_clock_gates -modes $modes -density_cap 0.7 -output_dir [out_dir report]}]
  set loads [value_of {latency_spy_loads}]
  latency_spy_stop

  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -output_dir $out}]
}

test spec_fixed_gate-1.1 {the fixed gate's enable fails on the stock tree and meets setup with an ideal subtree} -body {
  require_setup
  list [expr {[dict get $stock cg_w/ENA] < 0.0}] [expr {$ideal_w > 100.0}] [format "stock %.1f, ideal clocks %.1f ps" [dict get $stock cg_w/ENA] $ideal_w]
} -match glob -result {1 1 *}

test spec_fixed_gate-2.1 {the report command ends without error} -body {
  require_setup
  set report_error
} -result {no error}

# The enables share their launch register, so the launch clock drops out
# of the difference between the two gates' errors. Note that the stock
# tree builder gives the SRAM pin and the registers their own copies of
# cg_w, so on the built tree the enable net drives three gates.
test spec_fixed_gate-2.2 {the fixed gate's predicted enable slack is as close to the stock tree as the free gate's} -body {
  require_setup
  set errors {}
  foreach gate {cg_w cg_c} {
    set predicted [dict get [report_row [out_dir report] $gate] slack_slow_before]
    dict set errors $gate [expr {$predicted - [dict get $stock $gate/ENA]}]
    lappend figures [format "%s predicted %.1f stock %.1f" $gate $predicted [dict get $stock $gate/ENA]]
  }
  set gap [expr {[dict get $errors cg_w] - [dict get $errors cg_c]}]
  expr {abs($gap) <= 10.0 ? "" : [format "gap %.1f ps: %s" $gap [join $figures ", "]]}
} -result {}

test spec_fixed_gate-2.3 {the fixed gate's predicted clock latency is as close to the stock tree as the free gate's} -body {
  require_setup
  set load [slow_load $loads]
  set figures {}
  set errors {}
  foreach gate {cg_w cg_c} {
    set predicted [expr {[latency_spy_early $load $gate/CLK] - [latency_spy_early $load en_src/CLK]}]
    set built [expr {[dict get $stock $gate/CLK] - [dict get $stock en_src/CLK]}]
    dict set errors $gate [expr {$predicted - $built}]
    lappend figures [format "%s predicted %.1f stock %.1f" $gate $predicted $built]
  }
  set gap [expr {[dict get $errors cg_w] - [dict get $errors cg_c]}]
  expr {abs($gap) <= 10.0 ? "" : [format "gap %.1f ps, CK against the launch clock: %s" $gap [join $figures ", "]]}
} -result {}

test spec_fixed_gate-2.4 {the fixed gate is left with its reason and is not called unfixable} -body {
  require_setup
  set row [report_row [out_dir report] cg_w]
  list [dict get $row action] [dict get $row reason]
} -result {left macro_clock}

test spec_fixed_gate-3.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_fixed_gate-3.2 {the fixed gate, its SRAM and its registers are unchanged} -body {
  require_setup
  state_diff $fixed_before [fixed_state $fixed]
} -result {}

test spec_fixed_gate-3.3 {the fixed gate keeps its reason after the run} -body {
  require_setup
  set row [report_row $out cg_w]
  list [dict get $row action] [dict get $row reason]
} -result {left macro_clock}

test spec_fixed_gate-3.4 {every invariant holds by the independent checks and by the tool's own} -body {
  require_setup
  list [invariant_problems $invariant_start] \
    [error_of {check_clock_gates -modes $modes -density_cap 0.7 -reference [file join $out snapshot.tcl]}]
} -result {{} {no error}}

cleanupTests
