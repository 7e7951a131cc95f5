source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  run_child start {
    set description [case_build moved_bank]
    set modes [case_modes $description func]
    set model [cgopt::model_build $modes]
    set group [dict get $model gates cg_k group]
    set edits {}
    set targets {}
    foreach register [dict get $model gates cg_k registers] {
      set from [location $register]
      set at [list [expr {[lindex $from 0] + 10.0}] [lindex $from 1]]
      lappend edits [dict create kind move_register group $group register $register from $from at $at]
      dict set targets $register $at
    }
    write_changes $edits [file join $::build_dir changes.tcl]
    replay_clock_gate_changes -file [file join $::build_dir changes.tcl] -modes $modes \
      -trial_tree 0 -output_dir [out_dir start_replay]
    set landed {}
    dict for {register at} $targets {
      dict set landed $register [distance [location $register] $at]
    }
    write_text [file join $::build_dir start_result.tcl] [dict create targets $targets landed $landed]
  }
  set start_result [read_text [file join $::build_dir start_result.tcl]]
  set targets [dict get $start_result targets]
  set bank [dict keys $targets]
  set changes [file join $::build_dir changes.tcl]

  set description [case_build moved_bank -variant drop]
  set modes [case_modes $description func]
  set start_places [locations_of $bank]
  set start_slacks {}
  foreach register $bank {
    foreach corner {slow fast} {
      dict set start_slacks $register/D $corner [pin_slack $register/D $corner]
    }
  }
  set out [out_dir drop_replay]
  set replay_error [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $out}]
}

test S4-1.1 {on the start the bank goes to its stored places as recorded} -body {
  require_setup
  set far {}
  dict for {register offset} [dict get $start_result landed] {
    if {$offset > 0.2} {
      lappend far "$register $offset um off"
    }
  }
  set reasons [lsort -unique [lmap row [replay_rows [out_dir start_replay]] {dict get $row reason}]]
  list [llength $bank] $far $reasons
} -result {8 {} {{}}}

test S4-1.2 {after the drop the bank is far from its recorded places} -body {
  require_setup
  set near {}
  foreach register $bank {
    if {[distance [dict get $start_places $register] [dict get $targets $register]] < 100.0} {
      lappend near $register
    }
  }
  set near
} -result {}

test S4-2.1 {the replay on the drop ends without error} -body {
  require_setup
  set replay_error
} -result {no error}

test S4-2.2 {no register is put back at its stored place} -body {
  require_setup
  set back {}
  foreach register $bank {
    if {[distance [location $register] [dict get $targets $register]] < 30.0} {
      lappend back "$register at [location $register]"
    }
  }
  set back
} -result {}

test S4-2.3 {each move is re-placed or rejected, never applied as stored} -body {
  require_setup
  set problems {}
  foreach register $bank {
    set reasons [reasons_of $out $register]
    if {[llength $reasons] == 0 || [llength [missing_from $reasons {re_placed rejected_timing}]] > 0} {
      lappend problems "$register: {$reasons}"
    }
  }
  set problems
} -result {}

test S4-2.4 {every bank register keeps the lesser of its start slack and the margin} -body {
  require_setup
  set problems {}
  dict for {pin corners} $start_slacks {
    dict for {corner slack} $corners {
      set now [ideal_slack $pin $corner]
      if {$now < min($slack, 10.0)} {
        lappend problems [format "%s %s %.1f ps, start %.1f ps" $pin $corner $now $slack]
      }
    }
  }
  set problems
} -result {}

test S4-2.5 {placement stays legal} -body {
  require_setup
  placement_errors
} -result {}

cleanupTests
