source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

# A run or a replay in a child, with PLACE_DENSITY set to value or left
# out when value is empty. The replay takes the list of the capped run.
proc density_child {name value command} {
  run_child $name [string map [list @VALUE@ [list $value] @NAME@ $name @COMMAND@ $command] {
    set value @VALUE@
    if {$value eq ""} {
      unset -nocomplain ::env(PLACE_DENSITY)
    } else {
      set ::env(PLACE_DENSITY) $value
    }
    set description [case_build banks]
    set modes [case_modes $description func]
    set before [db_state]
    set out [out_dir @NAME@]
    if {"@COMMAND@" eq "replay"} {
      set changes [file join $::build_dir capped changes.tcl]
      set message [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $out}]
    } else {
      set message [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
    }
    write_text [file join $::build_dir @NAME@.txt] \
      [list $message [state_diff $before [db_state] 2] [file exists [file join $out cgopt.odb]]]
  }]
  return [read_text [file join $::build_dir $name.txt]]
}

setup {
  set ::env(PLACE_DENSITY) 0.5
  set description [case_build banks]
  set modes [case_modes $description func]
  set bin 2.16
  set start_density [bin_densities $bin]
  set invariant_start [invariant_start {} 0.5 $bin]
  set out [out_dir capped]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -bin_um $bin -output_dir $out}]
  set snapshot [file join $out snapshot.tcl]

  set unset_result [density_child unset "" optimize]
  set replay_result [density_child unset_replay "" replay]
  set bad_result [density_child bad high optimize]
}

test spec_density-1.1 {without PLACE_DENSITY or the option, the run stops with an error naming the cap} -body {
  require_setup
  lindex $unset_result 0
} -match regexp -result {(?i)(PLACE_DENSITY|density)}

test spec_density-1.2 {the refused run leaves the block and writes no database} -body {
  require_setup
  lrange $unset_result 1 2
} -result {{} 0}

test spec_density-1.3 {a replay without the cap is refused the same way} -body {
  require_setup
  set replay_result
} -match regexp -result {(?i)^\{?[^{}]*(PLACE_DENSITY|density)[^{}]*\}? \{\} 0$}

test spec_density-1.4 {a cap that is not a number is refused} -body {
  require_setup
  lrange $bad_result 0 2
} -match regexp -result {(?i)^\{?[^{}]*(PLACE_DENSITY|density)[^{}]*\}? \{\} 0$}

test spec_density-2.1 {with PLACE_DENSITY at 0.5 the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_density-2.2 {no bin ends above the larger of 0.5 and its start density} -body {
  require_setup
  bins_over $start_density [bin_densities $bin] 0.5
} -result {}

test spec_density-2.3 {every invariant holds under the 0.5 cap, by the independent checks and by the tool's own} -body {
  require_setup
  list [invariant_problems $invariant_start] [error_of {check_clock_gates -modes $modes -bin_um $bin -reference $snapshot}]
} -result {{} {no error}}

# Nine registers and a gate in an empty bin give a density near 0.62, which
# only a cap of 0.5 forbids.
test spec_density-2.4 {a bin packed between 0.5 and 0.70 fails the check of the 0.5 run} -body {
  require_setup
  set bank [register_names v 0 7]
  lappend bank en_v_reg cg_v
  set saved [placement_of $bank]
  set key 50,20
  set empty [expr {![dict exists $start_density $key] && ![dict exists [bin_densities $bin] $key]}]
  set x0 [expr {2.16 + 50 * $bin}]
  set y0 [expr {2.16 + 20 * $bin}]
  set i 0
  foreach name [lrange $bank 0 8] {
    place_legal $name [expr {$x0 + ($i % 2) * 1.08}] [expr {$y0 + ($i / 2) * 0.27}]
    incr i
  }
  place_legal cg_v [expr {$x0 + 0.054}] [expr {$y0 + 5 * 0.27}]
  set density [format %.3f [dict get [bin_densities $bin] $key]]
  set legal [placement_errors]
  set strict [error_of {check_clock_gates -modes $modes -bin_um $bin -reference $snapshot}]
  set loose [bins_over $start_density [bin_densities $bin] 0.7]
  restore_placement $saved
  list $empty $density $legal [regexp -nocase {bin|densit} $strict] $loose
} -match regexp -result {^1 0\.[5-6][0-9]* \{\} 1 \{\}$}

cleanupTests
