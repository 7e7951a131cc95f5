source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# IHP clock structure, traced by master names alone

proc ihp_registers {} {
  instances_of sg13g2_df*
}

proc ihp_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {sg13g2_buf* buffer sg13g2_inv* inverter sg13g2_lgcp* gate sg13g2_slgcp* gate} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

proc ihp_source {inst pin} {
  set parity 0
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      break
    }
    set kind [ihp_kind [lindex $driver 1]]
    if {$kind ni {buffer inverter}} {
      break
    }
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set net [[[lindex $driver 1] findITerm A] getNet]
  }
  return "[expr {$net eq "NULL" ? "open" : [$net getName]}]/$parity"
}

proc ihp_trace {name} {
  set driver [pin_driver [find_inst $name] CLK]
  set trace ""
  for {set depth 0} {$depth < 50} {incr depth} {
    switch -- [lindex $driver 0] {
      "" { return "open$trace" }
      port { return "[lindex $driver 1]$trace" }
    }
    set source [lindex $driver 1]
    switch -- [ihp_kind $source] {
      buffer {
        set driver [pin_driver $source A]
      }
      inverter {
        set trace " inv$trace"
        set driver [pin_driver $source A]
      }
      gate {
        set test [expr {[$source findITerm SCE] eq "NULL" ? "none" : [ihp_source $source SCE]}]
        set trace " gate([ihp_source $source GATE],$test)$trace"
        set driver [pin_driver $source CLK]
      }
      default {
        return "[[$source getMaster] getName]$trace"
      }
    }
  }
  error "clock trace of $name does not end"
}

proc ihp_traces {registers} {
  set traces {}
  foreach register $registers {
    dict set traces $register [ihp_trace $register]
  }
  return $traces
}

# the gate right above a register, through buffers
proc ihp_gate {name} {
  set driver [pin_driver [find_inst $name] CLK]
  while {[lindex $driver 0] eq "inst"} {
    set source [lindex $driver 1]
    switch -- [ihp_kind $source] {
      gate { return [$source getName] }
      buffer { set driver [pin_driver $source A] }
      default { return "" }
    }
  }
  return ""
}

# Invariants of the result against the start, read from the database and
# the timer alone.
proc ihp_problems {start} {
  set problems {}
  foreach change [trace_changes [dict get $start traces] [ihp_traces [dict get $start registers]]] {
    lappend problems "clock path $change"
  }
  set clocks {}
  foreach register [dict get $start registers] {
    set gate [ihp_gate $register]
    if {$gate ne ""} {
      dict lappend clocks $gate [pin_clocks $register/CLK]
    }
  }
  dict for {gate seen} $clocks {
    if {[llength [lsort -unique $seen]] > 1} {
      lappend problems "gate $gate drives registers of clocks [lsort -unique $seen]"
    }
  }
  set legal [placement_errors]
  if {$legal ne ""} {
    lappend problems $legal
  }
  foreach bin [bins_over [dict get $start density] [bin_densities [dict get $start bin]] [dict get $start cap]] {
    lappend problems $bin
  }
  return $problems
}

proc invariant_lines {report} {
  set lines {}
  set inside 0
  foreach line [split [read_text $report] \n] {
    if {[string trim $line] eq "Invariants"} {
      set inside 1
      continue
    }
    if {$inside && [regexp {^\s+(\S.*\S)\s+(pass|fail\S*)\s*$} $line -> name verdict]} {
      lappend lines [list $name $verdict]
    } elseif {$inside && [string trim $line] eq ""} {
      break
    }
  }
  return $lines
}

setup {
  set description [case_build ihp_small]
  set modes [case_modes $description func]
  ihp_trial_environment
  set env(TMPDIR) $::build_dir
  set registers [ihp_registers]
  set start [dict create registers $registers traces [ihp_traces $registers] bin 15.12 cap 0.7 \
    density [bin_densities 15.12]]
  set gates [instances_of sg13g2_*lgcp*]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -bin_um 15.12 -output_dir $out}]
}

test kit_ihp_trial-1.1 {the start has registers under both IHP gate masters and the run ends without error} -body {
  require_setup
  list [llength $registers] [llength [instances_of sg13g2_lgcp_1]] [llength [instances_of sg13g2_slgcp_1]] $run_error
} -result {60 2 2 {no error}}

test kit_ihp_trial-1.2 {the report says the model was fitted on a trial tree, in ps} -body {
  require_setup
  set text [read_text [file join $out report.txt]]
  list [regexp {fitted on a trial tree} $text] [regexp {root latency clk\s+([0-9.]+) ps} $text -> root] \
    [expr {$root > 100.0 && $root < 5000.0}]
} -result {1 1 1}

test kit_ihp_trial-1.3 {the report names every gate of the start, and gives a reason for each enable still failing} -body {
  require_setup
  set rows [report_rows $out]
  set named [lsort [lmap row $rows {dict get $row gate}]]
  set missing [missing_from $gates $named]
  set silent {}
  foreach row $rows {
    set slack [dict get $row slack_slow_after]
    if {$slack ne "" && $slack < 0 && [dict get $row reason] eq ""} {
      lappend silent [dict get $row gate]
    }
  }
  list $missing $silent
} -result {{} {}}

test kit_ihp_trial-1.4 {the report passes every invariant} -body {
  require_setup
  set lines [invariant_lines [file join $out report.txt]]
  list [expr {[llength $lines] >= 6}] [lsearch -all -inline -not -index 1 $lines pass]
} -result {1 {}}

test kit_ihp_trial-1.5 {every register keeps its root and enable, one clock per gate, legal placement under the cap} -body {
  require_setup
  ihp_problems $start
} -result {}

test kit_ihp_trial-1.6 {the invariant check sees a register moved to another gate} -body {
  require_setup
  set net [pin_net b_0 CLK]
  reconnect b_0 CLK [pin_net [ihp_gate a_0] GCLK]
  set problems [ihp_problems $start]
  reconnect b_0 CLK $net
  list [expr {[lsearch -glob $problems "clock path b_0:*"] >= 0}] [ihp_problems $start]
} -result {1 {}}

test kit_ihp_trial-1.7 {the snapshot of the run accepts the result} -body {
  require_setup
  error_of {check_clock_gates -modes $modes -bin_um 15.12 -reference [file join $out snapshot.tcl]}
} -result {no error}

test kit_ihp_trial-1.8 {the fitted gate delay of each IHP master is in ps, slower at the slow corner, and no figure is derived} -body {
  require_setup
  set latency [dict get [cgopt::snapshot_read [file join $out snapshot.tcl]] latency]
  set result [list derived [dict get $latency derived]]
  foreach master {sg13g2_lgcp_1 sg13g2_slgcp_1} {
    set slow [cgopt::latency_gate_delay $latency $master slow]
    set fast [cgopt::latency_gate_delay $latency $master fast]
    lappend result $master [expr {$slow > 50.0 && $slow < 1000.0 && $fast > 20.0 && $fast < $slow}]
  }
  set result
} -result {derived {} sg13g2_lgcp_1 1 sg13g2_slgcp_1 1}

cleanupTests
