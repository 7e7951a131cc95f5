source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib stock_tree.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

# data pin slacks and clk_b skew on a built tree
set tree_script {
  set slacks {}
  set arrivals {}
  foreach inst [get_cells -filter "ref_name =~ DFF*" *] {
    set name [get_full_name $inst]
    foreach scene {slow fast} {
      dict set slacks $name/D $scene [pin_slack $name/D $scene]
    }
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_property $clock name}]
    if {$clocks eq "clk_b"} {
      lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set result [list slacks $slacks skew_b $skew registers_b [llength $arrivals]]
}

setup {
  set description [case_build spec_confirm]
  set modes [case_modes $description func]
  set sdc [dict get $description modes func]
  trial_environment $description
  set invariant_start [invariant_start {} 0.7]

  set start [stock_tree start $description $sdc $tree_script]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -density_cap 0.7 -output_dir $out}]
  set end [stock_tree end $description $sdc $tree_script]
}

test spec_confirm-1.1 {on the start's stock tree every data pin meets setup, the input path by less than 60 ps} -body {
  require_setup
  set failing {}
  dict for {pin corners} [dict get $start slacks] {
    dict for {scene slack} $corners {
      if {$slack < 0.0} {
        lappend failing [format "%s %s %.1f" $pin $scene $slack]
      }
    }
  }
  set input [dict get $start slacks u_in/D slow]
  list $failing [expr {$input < 60.0}] [format %.1f $input]
} -match glob -result {{} 1 *}

test spec_confirm-2.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_confirm-2.2 {on the result's stock tree no data pin fails setup that met it at the start} -body {
  require_setup
  set problems {}
  dict for {pin corners} [dict get $start slacks] {
    dict for {scene before} $corners {
      if {![dict exists $end slacks $pin $scene]} {
        lappend problems "$pin $scene missing"
        continue
      }
      set after [dict get $end slacks $pin $scene]
      if {$after < min($before, 0.0) - 1.0} {
        lappend problems [format "%s %s %.1f -> %.1f ps" $pin $scene $before $after]
      }
    }
  }
  set problems
} -result {}

test spec_confirm-2.3 {on the result's stock tree the clk_b skew is no larger than at the start} -body {
  require_setup
  set before [dict get $start skew_b]
  set after [dict get $end skew_b]
  list [expr {$after <= $before + 1.0}] [format "%.1f -> %.1f ps over %d registers" $before $after [dict get $end registers_b]]
} -match glob -result {1 *}

test spec_confirm-2.4 {every invariant holds by the independent checks and by the tool's own} -body {
  require_setup
  list [invariant_problems $invariant_start] \
    [error_of {check_clock_gates -modes $modes -density_cap 0.7 -reference [file join $out snapshot.tcl]}]
} -result {{} {no error}}

cleanupTests
