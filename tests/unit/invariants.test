source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

proc run_optimize {name} {
  error_of {optimize_clock_gates -modes $::modes -keep cg_k -trial_tree 0 -bin_um 2.16 -output_dir [out_dir $name]}
}

proc check {} {
  error_of {check_clock_gates -modes $::modes -keep cg_k -bin_um 2.16 -reference $::snapshot}
}

# In a fresh start, the first edit of a run is followed by a hand edit
# that the acceptance of its group does not look at, so only the final
# verification can see it.
set extra_edit_run {
  set description [case_build mixed]
  set_dont_touch [get_cells cg_d]
  set state [db_state]
  set ::edit_calls 0
  rename cgopt::edit_apply cgopt::edit_apply_real
  proc cgopt::edit_apply {args} {
    set model [cgopt::edit_apply_real {*}$args]
    if {[incr ::edit_calls] == 1} {
      uplevel #0 $::extra_edit
    }
    return $model
  }
  set message [error_of {optimize_clock_gates -modes [case_modes $description func test] -keep cg_k \
    -trial_tree 0 -bin_um 2.16 -output_dir [out_dir $::run_name]}]
  write_text [file join $::build_dir $::run_name.result] [list $message [state_diff $state [db_state]]]
}

setup {
  run_child forced_timing [join [list {
    set ::run_name forced_timing
    set ::extra_edit {
      place_legal l_2 5 215
      place_legal l_3 290 5
    }
  } $extra_edit_run] \n]
  run_child forced_bin [join [list {
    set ::run_name forced_bin
    set ::extra_edit {
      set i 0
      foreach register [register_names k 0 15] {
        place_legal $register [expr {2.16 + 50 * 2.16 + ($i % 2) * 1.08}] [expr {2.16 + 20 * 2.16 + ($i / 2) * 0.27}]
        incr i
      }
    }
  } $extra_edit_run] \n]

  set description [case_build mixed]
  set modes [case_modes $description func test]
  set_dont_touch [get_cells cg_d]
  set state [db_state]
  set count [instance_count]
  set start_density [bin_densities 2.16]
}

# forced failures at the start

test invariants-1.1 {a failed invariant after edits stops the run and restores the block} -body {
  require_setup
  set ::edit_calls 0
  rename cgopt::verify cgopt::verify_real
  rename cgopt::edit_apply cgopt::edit_apply_real
  proc cgopt::verify {args} {
    return [concat [cgopt::verify_real {*}$args] [list "forced violation for the unit test"]]
  }
  proc cgopt::edit_apply {args} {
    incr ::edit_calls
    return [cgopt::edit_apply_real {*}$args]
  }
  set message [run_optimize forced_verify]
  rename cgopt::verify {}
  rename cgopt::verify_real cgopt::verify
  rename cgopt::edit_apply {}
  rename cgopt::edit_apply_real cgopt::edit_apply
  list [regexp {forced violation} $message] [expr {$::edit_calls > 0}] [expr {[instance_count] == $count}] \
    [state_diff $state [db_state]] [file exists [file join [out_dir forced_verify] cgopt.odb]]
} -result {1 1 1 {} 0}

test invariants-1.2 {an error after the first edit restores the block before it is raised} -body {
  require_setup
  set ::edit_calls 0
  rename cgopt::edit_apply cgopt::edit_apply_real
  proc cgopt::edit_apply {args} {
    if {[incr ::edit_calls] == 3} {
      error "forced edit failure for the unit test"
    }
    return [cgopt::edit_apply_real {*}$args]
  }
  set message [run_optimize forced_edit]
  rename cgopt::edit_apply {}
  rename cgopt::edit_apply_real cgopt::edit_apply
  list [regexp {forced edit failure} $message] [expr {$::edit_calls >= 3}] [expr {[instance_count] == $count}] \
    [state_diff $state [db_state]] [file exists [file join [out_dir forced_edit] cgopt.odb]]
} -result {1 1 1 {} 0}

test invariants-1.3 {a run whose edits break timing is stopped and restored} -body {
  require_setup
  read_text [file join $::build_dir forced_timing.result]
} -match regexp -result {(?i)^\{.*(timing|setup|wns|tns).*\} \{\}$}

test invariants-1.4 {a run whose edits pack a bin over the cap is stopped and restored} -body {
  require_setup
  read_text [file join $::build_dir forced_bin.result]
} -match regexp -result {(?i)^\{.*(bin|densit).*\} \{\}$}

# the real run, then each invariant broken by hand and put back

test invariants-2.1 {the run ends without error and its snapshot accepts the result} -body {
  require_setup
  set message [run_optimize run]
  set ::snapshot [file join [out_dir run] snapshot.tcl]
  list $message [check]
} -result {{no error} {no error}}

test invariants-3.1 {root clock: a register moved to the other clock} -body {
  require_setup
  set net [pin_net l_0 CLK]
  reconnect l_0 CLK [pin_net cg_x GCLK]
  set message [check]
  reconnect l_0 CLK $net
  set message
} -match regexp -result {(?i)(root.*l_0|l_0.*root)}

test invariants-3.2 {enable function: a register moved to a gate with another enable} -body {
  require_setup
  set net [pin_net l_0 CLK]
  reconnect l_0 CLK [pin_net cg_n1 GCLK]
  set message [check]
  reconnect l_0 CLK $net
  set message
} -match regexp -result {(?i)(enable.*l_0|l_0.*enable)}

test invariants-3.3 {one clock per gate: a gate whose clock differs from its registers'} -body {
  require_setup
  set reference [cgopt::snapshot_read $::snapshot]
  set now [cgopt::model_build $modes]
  set clean [cgopt::verify $reference $now]
  dict set now gates cg_t clock [dict create func clk_b test clk_b]
  set broken [cgopt::verify $reference $now]
  list $clean [expr {[lsearch -regexp $broken {cg_t}] >= 0}]
} -result {{} 1}

test invariants-3.4 {merges: a register moved to a gate of another merge group with its enable} -body {
  require_setup
  set net [pin_net t_0 CLK]
  reconnect t_0 CLK [pin_net cg_a GCLK]
  set message [check]
  reconnect t_0 CLK $net
  set message
} -match regexp -result {(?i)merge|group.*t_0|t_0.*group}

test invariants-3.5 {placement: two cells on one site} -body {
  require_setup
  set saved [placement_of l_1]
  place_legal l_1 {*}[location l_0]
  set message [check]
  restore_placement $saved
  set message
} -match regexp -result {(?i)placement}

test invariants-3.6 {placement: a bin packed over the cap with legal rows} -body {
  require_setup
  set bank [register_names c 0 15]
  set saved [placement_of $bank]
  set x0 [expr {2.16 + 50 * 2.16}]
  set y0 [expr {2.16 + 20 * 2.16}]
  set i 0
  foreach register $bank {
    place_legal $register [expr {$x0 + ($i % 2) * 1.08}] [expr {$y0 + ($i / 2) * 0.27}]
    incr i
  }
  set legal [placement_errors]
  set over [llength [bins_over $start_density [bin_densities 2.16] 0.7]]
  set message [check]
  restore_placement $saved
  list $legal [expr {$over > 0}] $message
} -match regexp -result {(?i)^\{\} 1 .*(bin|densit)}

test invariants-3.7 {fixed objects: the dont-touch gate moved one legal step} -body {
  require_setup
  set saved [placement_of cg_d]
  lassign [location cg_d] x y
  place_legal cg_d [expr {$x + 5.4}] $y
  set legal [placement_errors]
  set message [check]
  restore_placement $saved
  list $legal $message
} -match regexp -result {^\{\} .*cg_d}

test invariants-3.8 {fixed objects: a synchronizer stage given another master} -body {
  require_setup
  set inst [find_inst s1]
  set master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster DFFHQNx2_ASAP7_75t_R]
  set message [check]
  $inst swapMaster $master
  set message
} -match regexp -result {s1}

test invariants-3.9 {constraints: a net that a constraint names is gone} -body {
  require_setup
  rename_net xb_q xb_q_renamed
  set message [check]
  rename_net xb_q_renamed xb_q
  set message
} -match regexp -result {xb_q}

test invariants-3.10 {timing: a register path stretched across the block} -body {
  require_setup
  set saved [placement_of {l_2 l_3}]
  place_legal l_2 5 215
  place_legal l_3 290 5
  estimate_parasitics -placement
  set slack [pin_slack l_3/D slow]
  set message [check]
  restore_placement $saved
  estimate_parasitics -placement
  list [expr {$slack < 0}] $message
} -match regexp -result {(?i)^1 .*(timing|setup|wns|tns)}

test invariants-4.1 {the block passes again once every break is put back} -body {
  require_setup
  check
} -result {no error}

cleanupTests
