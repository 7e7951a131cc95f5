source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# clocks, case values and one slack of the loaded constraints
proc timer_state {} {
  value_of {
    list [lsort [lmap clock [all_clocks] {get_property $clock name}]] \
      [lmap pin {u_mux/A2 u_mux/B2 cg_l/SE} {sta::pin_sim_logic_value [get_pins $pin]}] \
      [format %.1f [pin_slack l_0/D slow]]
  }
}

# Runs a command that must fail, and returns its message, whether the block
# changed, whether the loaded constraints changed and whether a database
# was written.
proc refused {script {dir ""}} {
  set before [db_state]
  set timer [timer_state]
  set message [uplevel 1 [list error_of $script]]
  set changed [expr {[state_diff $before [db_state]] ne ""}]
  set constraints [expr {[timer_state] ne $timer}]
  set written [expr {$dir ne "" && [file exists [file join $dir cgopt.odb]]}]
  return [list $message $changed $constraints $written]
}

setup {
  run_child no_block {
    set message [error_of {optimize_clock_gates -trial_tree 0 -output_dir [out_dir no_block]}]
    write_text [file join $::build_dir no_block.txt] $message
  }
  run_child no_liberty {
    set description [case_build mixed -skip OA]
    set before [db_state]
    set message [error_of {optimize_clock_gates -trial_tree 0 -output_dir [out_dir no_liberty]}]
    set changed [expr {[state_diff $before [db_state]] ne ""}]
    write_text [file join $::build_dir no_liberty.txt] [list $message $changed]
  }
  run_child other_block {
    set description [case_build clone_cost]
    optimize_clock_gates -modes [case_modes $description func] -trial_tree 0 -output_dir [out_dir other_block]
  }

  set description [case_build mixed -stop link]
  set unrowed [refused {optimize_clock_gates -trial_tree 0 -output_dir [out_dir no_rows]} [out_dir no_rows]]
  case_floorplan $description
  set unplaced [refused {optimize_clock_gates -trial_tree 0 -output_dir [out_dir unplaced]} [out_dir unplaced]]
  case_place $description
  case_timing $description
  set modes [case_modes $description func test]
  set model [cgopt::model_build $modes]
  set run [out_dir run]
}

test bad_input-1.1 {no block at all} -body {
  require_setup
  read_text [file join $::build_dir no_block.txt]
} -match regexp -result {(?i)block|database|design}

test bad_input-1.2 {a block with no rows} -body {
  require_setup
  set unrowed
} -match regexp -result {(?i)^\{.*rows.*\} 0 0 0$}

test bad_input-1.3 {a block that is not placed} -body {
  require_setup
  set unplaced
} -match regexp -result {(?i)^\{.*placed.*\} 0 0 0$}

test bad_input-2.1 {a master with no Liberty} -body {
  require_setup
  read_text [file join $::build_dir no_liberty.txt]
} -match regexp -result {(?i)^\{.*liberty.*OA21x2.*\} 0$}

test bad_input-3.1 {an unknown option, for every command} -body {
  require_setup
  lmap command {optimize_clock_gates report_clock_gates replay_clock_gate_changes check_clock_gates} {
    refused [list $command -no_such_option 1]
  }
} -match regexp -result {^\{\{.*-no_such_option.*\} 0 0 0\} \{\{.*-no_such_option.*\} 0 0 0\} \{\{.*-no_such_option.*\} 0 0 0\} \{\{.*-no_such_option.*\} 0 0 0\}$}

test bad_input-3.2 {an option value out of range} -body {
  require_setup
  list [refused {optimize_clock_gates -trial_tree 2 -output_dir $run} $run] \
    [refused {optimize_clock_gates -density_cap 1.5 -output_dir $run} $run]
} -match regexp -result {^\{\{.*trial_tree.*\} 0 0 0\} \{\{.*density_cap.*\} 0 0 0\}$}

test bad_input-3.3 {no density cap from the option or the flow, and a cap that is not a fraction} -body {
  require_setup
  set saved $env(PLACE_DENSITY)
  unset env(PLACE_DENSITY)
  set none [refused {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $run} $run]
  set env(PLACE_DENSITY) 1.3
  set over [refused {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $run} $run]
  set env(PLACE_DENSITY) $saved
  list $none $over
} -match regexp -result {^\{\{.*-density_cap.*PLACE_DENSITY.*\} 0 0 0\} \{\{.*PLACE_DENSITY.*1\.3.*\} 0 0 0\}$}

# change lists: the first line is a good move of a gate, so any edit
# applied before the bad line shows in the block
proc bad_list {name bad} {
  set file [file join $::build_dir $name.tcl]
  set gate [dict get $::model gates cg_l]
  set from [dict get $gate xy]
  write_changes [list [dict create kind move group [dict get $gate group] gate [list [dict get $gate key] cg_l] \
    from $from at [list [expr {[lindex $from 0] + 20.0}] [lindex $from 1]] expect [expect_of $::model cg_l]]] $file
  set channel [open $file a]
  puts $channel $bad
  close $channel
  return $file
}

test bad_input-4.1 {change lists that cannot be parsed} -body {
  require_setup
  set sentinel [file join $::build_dir sentinel]
  write_text $sentinel kept
  set results {}
  foreach {name bad} [list \
    unbalanced "cgopt::edit move -group 1 -gate \{key cg_l -from \{1 2\} -at \{3 4\}" \
    unknown_kind {cgopt::edit explode -group 1 -gate {key cg_l}} \
    missing_option {cgopt::edit clone -group 1 -gate {key cg_l} -new extra_gate} \
    not_an_edit [list file delete -force $sentinel]] {
    set file [bad_list $name $bad]
    set dir [out_dir replay_$name]
    lassign [refused {replay_clock_gate_changes -file $file -modes $modes -trial_tree 0 -output_dir $dir} $dir] message changed constraints written
    lappend results [list $name [expr {$message ne "no error" && [regexp [file tail $file] $message]}] $changed $constraints $written]
  }
  lappend results [file exists $sentinel]
} -result {{unbalanced 1 0 0 0} {unknown_kind 1 0 0 0} {missing_option 1 0 0 0} {not_an_edit 1 0 0 0} 1}

test bad_input-4.2 {the same list without the bad line replays, so the refusal was the line's} -body {
  require_setup
  set file [bad_list good ""]
  set before [location cg_l]
  set message [error_of {replay_clock_gate_changes -file $file -modes $modes -trial_tree 0 -output_dir [out_dir replay_good]}]
  list $message [expr {[distance $before [location cg_l]] > 10.0}]
} -result {{no error} 1}

test bad_input-5.1 {a snapshot from another block} -body {
  require_setup
  refused {check_clock_gates -modes $modes -reference [file join $::build_dir other_block snapshot.tcl]}
} -match regexp -result {(?i)^\{.*(block|clone_cost|mixed).*\} 0 0 0$}

# Constraint files last: a refused mode that stays loaded would change
# every later result.

test bad_input-6.1 {a constraint file that does not exist} -body {
  require_setup
  set missing [file join $::build_dir missing.sdc]
  refused {optimize_clock_gates -modes [list func [dict get $modes func] test $missing] -trial_tree 0 -output_dir $run} $run
} -match regexp -result {^\{.*missing\.sdc.*\} 0 0 0$}

test bad_input-6.2 {a constraint file that cannot be parsed} -body {
  require_setup
  set broken [file join $::build_dir broken.sdc]
  write_text $broken "create_clock -name clk -period 1000 \[get_ports clk\]\nset_no_such_constraint 3 \[get_ports din\]\n"
  refused {optimize_clock_gates -modes [list func [dict get $modes func] test $broken] -trial_tree 0 -output_dir $run} $run
} -match regexp -result {^\{.*(broken\.sdc|set_no_such_constraint).*\} 0 0 0$}

test bad_input-6.3 {a mode that clocks fewer register pins than the functional mode} -body {
  require_setup
  set fewer [file join $::build_dir fewer.sdc]
  write_text $fewer "create_clock -name clk -period 1000 \[get_ports clk\]\nset_case_analysis 0 \[get_pins u_mux/A2\]\nset_case_analysis 1 \[get_pins u_mux/B2\]\n"
  refused {optimize_clock_gates -modes [list func [dict get $modes func] fewer $fewer] -trial_tree 0 -output_dir $run} $run
} -match regexp -result {^\{.*fewer.*\} 0 0 0$}

test bad_input-7.1 {a register with no clock in the loaded mode} -body {
  require_setup
  delete_clock [get_clocks clk_b]
  set result [refused {optimize_clock_gates -trial_tree 0 -output_dir [out_dir no_clock]} [out_dir no_clock]]
  create_clock -name clk_b -period 1250 [get_ports clk_b]
  set_clock_groups -asynchronous -group {clk clk_g} -group clk_b
  set result
} -match regexp -result {(?i)^\{.*clock.*(x_[0-3]|xb|en_x_reg|s1).*\} 0 0 0$}

cleanupTests
