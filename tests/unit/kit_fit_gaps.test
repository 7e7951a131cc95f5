source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

proc latency_of {dir} {
  dict get [cgopt::snapshot_read [file join $dir snapshot.tcl]] latency
}

proc close_to {first second} {
  expr {abs($first - $second) <= 1e-6 * max(1.0, abs($second))}
}

# the library model of the block as it stands, from the tool's own procedures
proc library_model {modes keep} {
  cgopt::model_keep_patterns $keep {}
  set model [cgopt::model_build $modes]
  cgopt::model_keep_patterns {} {}
  cgopt::latency_fit $model -trial 0
}

setup {
  set env(TMPDIR) $::build_dir
  ihp_trial_environment

  # no gate in the block, so no gated sink and no fitted gate
  run_child ungated [join [list [list proc library_model {modes keep} [info body library_model]] {
    ihp_trial_environment
    set env(TMPDIR) $::build_dir
    set description [case_build ihp_ungated]
    set modes [case_modes $description func]
    set library [library_model $modes {}]
    set message [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -output_dir [out_dir ungated]}]
    write_text [file join $::build_dir ungated.txt] [list library $library message $message]
  }] \n]
  set ungated [read_text [file join $::build_dir ungated.txt]]

  # plain gates of one sink count, so the fit cannot resolve the log2(n) term
  run_child one_count [join [list [list proc library_model {modes keep} [info body library_model]] {
    ihp_trial_environment
    set env(TMPDIR) $::build_dir
    set description [case_build ihp_one_count]
    set modes [case_modes $description func]
    set library [library_model $modes {}]
    set message [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -output_dir [out_dir one_count]}]
    write_text [file join $::build_dir one_count.txt] [list library $library message $message]
  }] \n]
  set one_count [read_text [file join $::build_dir one_count.txt]]

  # both gates of the scan-enable master kept, so no fitted gate uses it
  set description [case_build ihp_small]
  set modes [case_modes $description func]
  set library [library_model $modes {cg_a cg_d}]
  set out [out_dir kept]
  set run_error [error_of {optimize_clock_gates -modes $modes -keep {cg_a cg_d} -density_cap 0.7 -output_dir $out}]
}

test kit_fit_gaps-1.1 {a block without gates runs with a trial tree, and its library sink count is two} -body {
  require_setup
  list [dict get $ungated message] [dict get [latency_of [out_dir ungated]] source] \
    [dict get $ungated library library sinks]
} -result {{no error} trial 2}

test kit_fit_gaps-1.2 {without a gated sink the coefficients, the buffers per gated sink and the fanout are the library figures} -body {
  require_setup
  set latency [latency_of [out_dir ungated]]
  set library [dict get $ungated library]
  set result {}
  foreach {name fitted derived} [list \
    slow [dict get $latency coefficients] [dict get $library coefficients] \
    fast [dict get $latency corners fast coefficients] [dict get $library corners fast coefficients]] {
    foreach term {a0 a1 a2} {
      if {![close_to [dict get $fitted $term] [dict get $derived $term]]} {
        lappend result "$name $term [dict get $fitted $term] against [dict get $derived $term]"
      }
    }
  }
  foreach term {buffer_ff_per_sink max_fanout} {
    if {![close_to [dict get $latency cap $term] [dict get $library cap $term]]} {
      lappend result "$term [dict get $latency cap $term] against [dict get $library cap $term]"
    }
  }
  set result
} -result {}

test kit_fit_gaps-1.3 {the root sinks that the trial traced still give the capacitance per root sink} -body {
  require_setup
  set latency [latency_of [out_dir ungated]]
  list [expr {"capacitance per root sink" in [dict get $latency derived]}] \
    [expr {[dict get $latency cap root_per_sink_ff] > 0.0}]
} -result {0 1}

test kit_fit_gaps-1.4 {the report names each figure taken from the libraries} -body {
  require_setup
  set text [read_text [file join [out_dir ungated] report.txt]]
  regexp {derived from the libraries where the trial gave no data: ([^\n]*)} $text -> names
  lsort [split [string map {", " |} $names] |]
} -result {{buffer capacitance per gated sink} {coefficients at the fast corner} {coefficients at the slow corner} {largest gated fanout}}

test kit_fit_gaps-2.1 {with every gate of one master kept, the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test kit_fit_gaps-2.2 {the gate delay of the master without a fitted gate is the library figure, the other master's is fitted} -body {
  require_setup
  set latency [latency_of $out]
  set result {}
  foreach corner {slow fast} {
    set kept [dict get $latency gate_delay sg13g2_slgcp_1 $corner]
    set fitted [dict get $latency gate_delay sg13g2_lgcp_1 $corner]
    lappend result [close_to $kept [dict get $library gate_delay sg13g2_slgcp_1 $corner]] \
      [expr {abs($fitted - [dict get $library gate_delay sg13g2_lgcp_1 $corner]) > 1.0}]
  }
  set derived [dict get $latency derived]
  list $result [expr {"gate delay of sg13g2_slgcp_1" in $derived}] [expr {"gate delay of sg13g2_lgcp_1" in $derived}]
} -result {{1 1 1 1} 1 0}

test kit_fit_gaps-3.1 {the fit of three plain gates of eight sinks each runs with a trial tree} -body {
  require_setup
  set latency [latency_of [out_dir one_count]]
  set counts [lsort -unique [lmap gate [dict values [dict get $latency arrivals gates]] {dict get $gate count}]]
  list [dict get $one_count message] [dict get $latency fit count] $counts
} -result {{no error} 3 8}

test kit_fit_gaps-3.2 {a log2(n) term that the fit cannot resolve is the library figure} -body {
  require_setup
  set latency [latency_of [out_dir one_count]]
  set library [dict get $one_count library]
  set result {}
  foreach {corner fitted derived} [list \
    slow [dict get $latency coefficients] [dict get $library coefficients] \
    fast [dict get $latency corners fast coefficients] [dict get $library corners fast coefficients]] {
    if {![close_to [dict get $fitted a1] [dict get $derived a1]]} {
      lappend result [format "%s a1 %.4g against %.4g" $corner [dict get $fitted a1] [dict get $derived a1]]
    }
    if {"a1 at the $corner corner" ni [dict get $latency derived]} {
      lappend result "a1 at the $corner corner not named as derived"
    }
  }
  set result
} -result {}

cleanupTests
