source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# The probe case is a flow design, so it is taken to placement by the
# flow itself and measured in a flow session of its own.
set probe_dir [file join $repo_root tests cases probe_small]
set orfs_work [file join $build_dir orfs]

proc orfs {args} {
  set log [file join $::build_dir orfs_[lindex $args 0].log]
  set code [catch {exec env MAKEFLAGS= MFLAGS= make --no-print-directory -f [file join $::env(FLOW_HOME) Makefile] \
    DESIGN_CONFIG=[file join $::probe_dir config.mk] WORK_HOME=$::orfs_work NUM_CORES=1 {*}$args >& $log} message]
  if {$code} {
    error "flow step $args failed ($message), see $log"
  }
}

set probe_script {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
  lappend auto_path @TOOL@
  package require cgopt
  set model [cgopt::model_build [list func [file normalize @SDC@]]]
  set derived [cgopt::latency_fit $model -trial 0]
  set data [cgopt::latency_trial_run $model]
  set fitted [cgopt::latency_fit_data $model $data]
  set channel [open @OUTPUT@ w]
  puts $channel [list derived $derived gates [dict get $data gates] fitted [dict remove $fitted arrivals] \
    fixed [dict map {name gate} [dict get $model gates] {dict get $gate fixed}]]
  close $channel
}

setup {
  set env(TMPDIR) $::build_dir
  set tool [expr {[info exists env(CGOPT_HOME)] ? $env(CGOPT_HOME) : [file join $repo_root tool]}]
  set output [file join $build_dir probe_result.tcl]
  set script [file join $build_dir probe.tcl]
  write_text $script [string map [list @TOOL@ [list $tool] @SDC@ [list [file join $probe_dir probe_small.sdc]] \
    @OUTPUT@ [list $output]] $probe_script]
  orfs place
  orfs run RUN_SCRIPT=$script
  if {![file exists $output]} {
    error "the probe session wrote no result, see [file join $build_dir orfs_run.log]"
  }
  set probe [read_text $output]
}

# the gates that the fit takes: plain subtrees and not fixed
proc fit_gates {probe} {
  set names {}
  dict for {name gate} [dict get $probe gates] {
    if {[dict get $gate plain] && [dict exists $probe fixed $name] && [dict get $probe fixed $name] eq ""} {
      lappend names $name
    }
  }
  lsort $names
}

# derived s(n, b) less the trial's subtree latency, per gate and corner
proc subtree_errors {probe} {
  set derived [dict get $probe derived]
  set errors {}
  foreach name [fit_gates $probe] {
    set gate [dict get $probe gates $name]
    foreach corner {slow fast} {
      set predicted [cgopt::latency_predict $derived [dict get $gate sinks] [dict get $gate halfperimeter] $corner]
      dict set errors $name $corner [expr {$predicted - [dict get $gate subtree $corner]}]
    }
  }
  return $errors
}

# bound of the library model on the probe, as the cgopt reference states it
# under Library model
set bound {slow 8.0 fast 5.0}

test kit_probe_bound-1.1 {the probe is measured with the library model and its trial tree} -body {
  require_setup
  list [dict get $probe derived source] [fit_gates $probe]
} -result {library {u_cg_a0 u_cg_a1 u_cg_a2 u_cg_inv u_cg_self u_cg_wide}}

test kit_probe_bound-1.2 {the derived subtree latency of every fitted gate is within the stated bound of the trial's} -body {
  require_setup
  set over {}
  dict for {name corners} [subtree_errors $probe] {
    dict for {corner error} $corners {
      puts [format "%-12s %s derived less trial %+.1f ps" $name $corner $error]
      if {abs($error) > [dict get $bound $corner]} {
        lappend over [format "%s %s %+.1f ps" $name $corner $error]
      }
    }
  }
  set over
} -result {}

test kit_probe_bound-1.3 {a model read in ns instead of ps breaks the bound at every gate} -body {
  require_setup
  set scaled $probe
  foreach path {{coefficients} {corners fast coefficients}} {
    dict for {term value} [dict get $probe derived {*}$path] {
      dict set scaled derived {*}$path $term [expr {$value / 1000.0}]
    }
  }
  set over 0
  dict for {name corners} [subtree_errors $scaled] {
    dict for {corner error} $corners {
      if {abs($error) > [dict get $bound $corner]} {
        incr over
      }
    }
  }
  expr {$over == 2 * [llength [fit_gates $probe]]}
} -result 1

cleanupTests
