source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# Builds the case in a child with one of its constraint files loaded as the
# functional mode and runs a command there. The report row of cg_d and the
# command's error come back.
proc derate_run {name sdc command} {
  run_child $name [string map [list @SDC@ $sdc @COMMAND@ $command @NAME@ $name] {
    set description [case_build derate -stop place]
    set sdc [dict get $description modes @SDC@]
    read_sdc $sdc
    source [file join $::platform_dir setRC.tcl]
    estimate_parasitics -placement
    set out [out_dir @NAME@]
    set message [error_of {@COMMAND@ -modes [list func $sdc] -trial_tree 0 -output_dir $out}]
    write_text [file join $::build_dir @NAME@.txt] [list $message [report_row $out cg_d]]
  }]
  return [read_text [file join $::build_dir $name.txt]]
}

setup {
  lassign [derate_run nominal func report_clock_gates] - nominal
  lassign [derate_run data data report_clock_gates] - data
  lassign [derate_run derate derate report_clock_gates] - derated
  lassign [derate_run run derate optimize_clock_gates] run_error run
}

test derate-1.1 {the enable meets setup on nominal delays and with the data paths derated alone} -body {
  require_setup
  list [expr {[dict get $nominal slack_slow_before] >= 10.0}] [expr {[dict get $data slack_slow_before] >= 0.0}]
} -result {1 1}

test derate-1.2 {the derate of the clock network takes the enable below zero} -body {
  require_setup
  set loss [expr {[dict get $data slack_slow_before] - [dict get $derated slack_slow_before]}]
  list [expr {[dict get $derated slack_slow_before] < 0.0}] [expr {$loss > 2.0}]
} -result {1 1}

test derate-1.3 {the fast corner sees the clock derate too} -body {
  require_setup
  expr {[dict get $derated slack_fast_before] < [dict get $data slack_fast_before] - 1.0}
} -result 1

test derate-2.1 {the run under the derate repairs the enable or reports it unfixable} -body {
  require_setup
  set fixed [expr {[dict get $run slack_slow_after] >= 0.0 && [dict get $run slack_fast_after] >= 0.0}]
  list $run_error [expr {$fixed || [dict get $run reason] eq "unfixable"}] [dict get $run action]
} -match regexp -result {^\{no error\} 1 (moved|cloned|.*\+.*)}

test derate-2.2 {the report gives the clock derate that it used} -body {
  require_setup
  regexp {clock derate: early 0\.950, late 1\.050} [read_text [file join [out_dir run] report.txt]]
} -result 1

test derate-2.3 {a wider derate on named cells, as an SRAM with a typical view only gets, leaves the clock derate at 5%} -body {
  lassign [derate_run cells cells report_clock_gates] message row
  list $message [regexp {clock derate: early 0\.950, late 1\.050} [read_text [file join [out_dir cells] report.txt]]]
} -result {{no error} 1}

test derate-3.1 {a mode without a derate does not keep the derate of the mode before it} -body {
  require_setup
  run_child modes {
    set description [case_build derate]
    set nominal [dict get $description modes func]
    set derated [dict get $description modes derate]
    set before [pin_slack cg_d/ENA slow]
    cgopt::mode_load func $nominal
    cgopt::mode_load derated $derated
    set under [pin_slack cg_d/ENA slow]
    cgopt::mode_load func
    set after [pin_slack cg_d/ENA slow]
    write_text [file join $::build_dir modes.txt] [list [expr {$under < $before - 5.0}] [format %.2f [expr {$after - $before}]]]
  }
  read_text [file join $::build_dir modes.txt]
} -result {1 0.00}

# The trial tree needs the flow's Liberty and parasitics settings.
proc trial_run {name sdc session} {
  if {[info exists ::trial_results($name)]} {
    return $::trial_results($name)
  }
  run_child $name [string map [list @SDC@ $sdc @SESSION@ $session @NAME@ $name] {
    set description [case_build derate -stop place]
    set sdc [dict get $description modes @SDC@]
    read_sdc $sdc
    @SESSION@
    source [file join $::platform_dir setRC.tcl]
    estimate_parasitics -placement
    set env(CORNERS) {slow fast}
    set env(SLOW_LIB_FILES) [liberty_files slow {}]
    set env(FAST_LIB_FILES) [liberty_files fast {}]
    set env(PLATFORM_DIR) $::platform_dir
    set env(TMPDIR) $::build_dir
    report_clock_gates -modes [list func $sdc] -trial_tree 1 -output_dir [out_dir @NAME@]
  }]
  set text [read_text [file join [out_dir $name] report.txt]]
  set worst {}
  regexp {measured in the trial tree on \d+ gates, worst ([-0-9.]+) ps} $text - worst
  set ::trial_results($name) [list $worst [dict get [report_row [out_dir $name] cg_d] slack_slow_before]]
  return $::trial_results($name)
}

test derate-4.1 {the trial tree measures what the clock derate costs the enable} -body {
  require_setup
  lassign [trial_run trial derate {}] worst slack
  if {$worst eq {}} {
    error "no measured clock derate in the report"
  }
  expr {$worst > 5.0 && $worst < 50.0}
} -result 1

test derate-4.2 {a derate set in the session rather than in the mode's file reaches the trial tree} -body {
  require_setup
  lassign [trial_run session func {set_timing_derate -early 0.95; set_timing_derate -late 1.05}] worst slack
  if {$worst eq {}} {
    error "no measured clock derate in the report"
  }
  format %.1f [expr {$slack - [lindex [trial_run trial derate {}] 1]}]
} -result 0.0

cleanupTests
