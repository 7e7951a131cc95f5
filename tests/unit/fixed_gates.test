source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# The trial tree runs in a child of its own, so the stock tree builder sees
# the start exactly as the tool does.
setup {
  set description [case_build mixed]
  set modes [case_modes $description func test]
  set env(CORNERS) {slow fast}
  set env(SLOW_LIB_FILES) [liberty_files slow {}]
  set env(FAST_LIB_FILES) [liberty_files fast {}]
  set env(PLATFORM_DIR) $::platform_dir
  set env(TMPDIR) $::build_dir
  set model [cgopt::model_build $modes]
  set data [cgopt::latency_trial_run $model]
  set latency [cgopt::latency_fit_data $model $data]
  cgopt::timing_annotate $model $latency
}

test fixed_gates-1.1 {the SRAM gate is fixed and left out of the fit} -body {
  require_setup
  list [dict get $model gates cg_m fixed] [dict exists $data gates cg_m] \
    [expr {[dict get $latency fit count] < [dict size [dict get $data gates]]}]
} -result {macro_clock 1 1}

test fixed_gates-1.2 {the fixed gate's predicted CK arrival is its own in the trial tree} -body {
  require_setup
  set result {}
  foreach corner {slow fast} {
    set predicted [cgopt::latency_gate_arrival $latency $model cg_m $corner]
    lappend result [format %.1f [expr {$predicted - [dict get $data gates cg_m ck $corner]}]]
  }
  set result
} -result {0.0 0.0}

test fixed_gates-1.3 {the timer holds that arrival at the gate's CK pin} -body {
  require_setup
  set clock [cgopt::latency_functional_clock $model [dict get $model gates cg_m]]
  set offset [expr {[dict get $data gates cg_m ck slow] - [cgopt::latency_root $latency $clock slow]}]
  cgopt::timing_corner_load slow
  set end [lindex [find_timing_paths -to [get_pins cg_m/ENA] -scenes slow -path_delay max] 0]
  format %.1f [expr {[$end target_clk_delay] * 1e12 - $offset}]
} -result 0.0

test fixed_gates-1.4 {after calibration every enable slack at the start is the trial tree's own} -body {
  require_setup
  set calibrated [cgopt::latency_calibrate $model $latency $data]
  cgopt::timing_annotate $model $calibrated
  set slacks [cgopt::timing_enable_slacks $model]
  set off {}
  dict for {gate trial} [dict get $data enables] {
    foreach {corner check key} {slow setup slow fast setup fast slow hold hold_slow fast hold hold_fast} {
      set difference [expr {[dict get $slacks $gate $key] - [dict get $trial $corner $check]}]
      if {abs($difference) > 0.5} {
        lappend off [format "%s %s %s %.1f" $gate $corner $check $difference]
      }
    }
  }
  list [dict size [dict get $data enables]] $off
} -result {14 {}}

# two SRAM gates that fail: one a move would repair, one that no move can
proc fixed_enable_run {} {
  if {![file exists [file join $::build_dir fixed_enable.txt]]} {
    run_child fixed_enable {
      set description [case_build fixed_enable]
      set start [list [location cg_far] [location cg_chain]]
      set message [error_of {optimize_clock_gates -modes [case_modes $description func] -trial_tree 0 \
                               -output_dir [out_dir fixed_enable]}]
      write_text [file join $::build_dir fixed_enable.txt] \
        [list $message [expr {[list [location cg_far] [location cg_chain]] eq $start}]]
    }
  }
  return [read_text [file join $::build_dir fixed_enable.txt]]
}

test fixed_gates-2.1 {the run ends without error and leaves both fixed gates in place} -body {
  require_setup
  fixed_enable_run
} -result {{no error} 1}

test fixed_gates-2.2 {a fixed gate that a move would repair keeps its own reason} -body {
  require_setup
  fixed_enable_run
  set row [report_row [out_dir fixed_enable] cg_far]
  list [expr {[dict get $row slack_slow_after] < 0}] [dict get $row reason]
} -result {1 macro_clock}

test fixed_gates-2.3 {a fixed gate that fails with no subtree at the best spot is unfixable, with its arithmetic} -body {
  require_setup
  fixed_enable_run
  set text [read_text [file join [out_dir fixed_enable] report.txt]]
  set section [string range $text [string first "Unfixable enables" $text] end]
  list [dict get [report_row [out_dir fixed_enable] cg_chain] reason] \
    [regexp {cg_chain: slow \{period 350\.0, enable path} $section] [regexp {cg_far} $section]
} -result {unfixable 1 0}

cleanupTests
