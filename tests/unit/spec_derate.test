source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib latency_spy.tcl]
source [file join [file dirname [info script]] lib stock_tree.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

set watched {cg_e/CLK en_src/CLK en_reg/CLK}

proc derate_lines {sdc} {
  lsearch -all -inline -glob [split [read_text $sdc] \n] set_timing_derate*
}

# enable slack at one load, worst over both scenes
proc load_slack {load} {
  latency_spy_apply $load
  expr {min([pin_slack cg_e/ENA slow], [pin_slack cg_e/ENA fast])}
}

proc figures {loads} {
  lmap load $loads {format %.1f [load_slack $load]}
}

proc near_one_of {value figures {tolerance 1.5}} {
  foreach figure $figures {
    if {abs($value - $figure) <= $tolerance} {
      return 1
    }
  }
  return 0
}

# The trial-tree prediction without the derate comes from a child that
# loads the plain constraints as its functional mode.
setup {
  run_child plain_trial {
    source [file join $::unit_dir lib stock_tree.tcl]
    set description [case_build spec_derate -stop place]
    set plain [dict get $description modes plain]
    read_sdc $plain
    source [file join $::platform_dir setRC.tcl]
    estimate_parasitics -placement
    trial_environment $description
    report_clock_gates -modes [list plain $plain] -density_cap 0.7 -output_dir [out_dir plain_trial]
  }

  set description [case_build spec_derate]
  set modes [case_modes $description func]
  set sdc [dict get $description modes func]
  if {[llength [derate_lines $sdc]] != 2} {
    error "$sdc does not carry the early and late derates"
  }
  set invariant_start [invariant_start {} 0.7]

  set stock_script {
    set result [list [pin_slack cg_e/ENA slow] [pin_slack cg_e/ENA fast]]
  }
  set stock_derated [stock_tree stock_derated $description $sdc $stock_script]
  set stock_plain [stock_tree stock_plain $description [dict get $description modes plain] $stock_script]

  latency_spy_start $watched
  set report_error [error_of {report_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 \
    -output_dir [out_dir report]}]
  set report_loads [value_of {latency_spy_loads}]
  set ::latency_spy_states {}
  latency_spy_stop

  # start figures at every load, with the derate and without it
  set derated_start [value_of {figures $report_loads}]
  set last_derated [pin_slack cg_e/ENA slow]
  unset_timing_derate
  set plain_start [value_of {figures $report_loads}]
  set last_plain [pin_slack cg_e/ENA slow]
  foreach line [derate_lines $sdc] {
    eval $line
  }

  trial_environment $description
  latency_spy_start $watched
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -output_dir $out}]
  set run_loads [value_of {latency_spy_loads}]
  latency_spy_stop
  set derated_end [value_of {figures $run_loads}]

  set stock_end [stock_tree stock_end $description $sdc {
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
      set name [get_full_name $gate]
      lappend result $name [list [pin_slack $name/ENA slow] [pin_slack $name/ENA fast]]
    }
  }]
}


test spec_derate-1.1 {the derate takes more than 25 ps from the enable slack} -body {
  require_setup
  set loss [expr {$last_plain - $last_derated}]
  expr {$loss > 25.0 ? "" : [format "plain %.1f, derated %.1f ps" $last_plain $last_derated]}
} -result {}

test spec_derate-1.2 {at the latencies the tool loads, the enable meets the margin without the derate and fails with it} -body {
  require_setup
  if {[llength $report_loads] == 0 || [string match error* $derated_start]} {
    error "no latency load seen on cg_e/CLK: $report_loads $derated_start"
  }
  list [expr {[tcl::mathfunc::min {*}$plain_start] >= 10.0}] [expr {[tcl::mathfunc::min {*}$derated_start] < 0.0}] \
    plain $plain_start derated $derated_start
} -match glob -result {1 1 *}

test spec_derate-2.1 {the report command ends without error} -body {
  require_setup
  set report_error
} -result {no error}

test spec_derate-2.2 {the predicted start slack in the report is the derated one} -body {
  require_setup
  set row [report_row [out_dir report] cg_e]
  set problems {}
  foreach column {slack_slow_before slack_fast_before} {
    set value [dict get $row $column]
    if {![string is double -strict $value] || ![near_one_of $value $derated_start]} {
      lappend problems "$column $value, derated STA at the loads $derated_start, plain $plain_start"
    }
  }
  set problems
} -result {}

test spec_derate-3.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_derate-3.2 {the enable that fails under the derate is acted on} -body {
  require_setup
  set row [report_row $out cg_e]
  set action [dict get $row action]
  set reason [dict get $row reason]
  expr {$action ne "left" || $reason eq "unfixable" ? "" : "cg_e $action, reason {$reason}"}
} -result {}

test spec_derate-3.3 {the predicted slack after the run is the derated one} -body {
  require_setup
  if {[[block] findInst cg_e] eq "NULL"} {
    return {}
  }
  set row [report_row $out cg_e]
  set problems {}
  foreach column {slack_slow_after slack_fast_after} {
    set value [dict get $row $column]
    if {![string is double -strict $value] || ![near_one_of $value $derated_end]} {
      lappend problems "$column $value, derated STA at the loads $derated_end"
    }
  }
  set problems
} -result {}

test spec_derate-3.4 {every enable of the result meets setup or carries its reason} -body {
  require_setup
  set problems {}
  foreach row [report_rows $out] {
    if {[[block] findInst [dict get $row gate]] eq "NULL"} {
      continue
    }
    foreach column {slack_slow_after slack_fast_after} {
      set value [dict get $row $column]
      if {(![string is double -strict $value] || $value < 0) && [dict get $row reason] eq ""} {
        lappend problems "[dict get $row gate] $column {$value} without a reason"
      }
    }
  }
  set problems
} -result {}

test spec_derate-3.5 {every invariant holds by the independent checks and by the tool's own} -body {
  require_setup
  list [invariant_problems $invariant_start] \
    [error_of {check_clock_gates -modes $modes -density_cap 0.7 -reference [file join $out snapshot.tcl]}]
} -result {{} {no error}}

# The clock paths of the stock tree are derated too (late at the launch
# register, early at the gate), which ideal latencies alone never show.
test spec_derate-4.1 {with a trial tree, the derate costs the predicted slack what it costs on the stock tree} -body {
  require_setup
  set problems {}
  foreach column {slack_slow_before slack_fast_before} stock_with [lmap value $stock_derated {format %.1f $value}] \
      stock_without [lmap value $stock_plain {format %.1f $value}] {
    set with [dict get [report_row $out cg_e] $column]
    set without [dict get [report_row [out_dir plain_trial] cg_e] $column]
    set predicted [expr {$without - $with}]
    set stock [expr {$stock_without - $stock_with}]
    if {abs($predicted - $stock) > 5.0} {
      lappend problems [format "%s: predicted %.1f -> %.1f (%.1f), stock tree %.1f -> %.1f (%.1f)" \
        $column $without $with $predicted $stock_without $stock_with $stock]
    }
  }
  set problems
} -result {}

test spec_derate-5.1 {on the stock tree of the result, with the derate, every enable meets setup or is called unfixable} -body {
  require_setup
  set problems {}
  dict for {gate slacks} $stock_end {
    foreach scene {slow fast} slack $slacks {
      set row [report_row $out $gate]
      if {$slack < 0.0 && [dict get $row reason] ne "unfixable"} {
        lappend problems [format "%s %s %.1f ps on the tree, predicted %s" $gate $scene $slack \
          [dict get $row slack_${scene}_after]]
      }
    }
  }
  set problems
} -result {}

cleanupTests
