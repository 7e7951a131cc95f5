source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  run_child start {
    set description [case_build banks]
    set gates [instances_of ICG*]
    set modes [case_modes $description func]
    set start [cgopt::model_build $modes]
    optimize_clock_gates -modes $modes -trial_tree 0 -output_dir [out_dir start]
    set created [missing_from [instances_of ICG*] $gates]
    set result [dict create partition [register_partition [registers_of $start]] created $created \
      places [locations_of $created]]
    write_text [file join $::build_dir start_result.tcl] $result
  }
  set start_result [read_text [file join $::build_dir start_result.tcl]]
  set changes [file join $::build_dir start changes.tcl]

  set description [case_build banks -variant drop]
  set modes [case_modes $description func]
  set gates_before [instances_of ICG*]
  set model [cgopt::model_build $modes]
  set registers [registers_of $model]
  set out [out_dir replay]
  set replay_error [error_of {replay_clock_gate_changes -file $changes -modes $modes -trial_tree 0 -output_dir $out}]
}

test r10-1.1 {the drop renames every gate and net that the change list names} -body {
  require_setup
  set named {}
  foreach entry [change_list_read $changes] {
    foreach field {gate into} {
      if {[dict exists $entry $field]} {
        lappend named [lindex [dict get $entry $field] 1]
      }
    }
  }
  set named [lsort -unique $named]
  list [expr {[llength $named] > 0}] [lmap name $named {expr {[[block] findInst $name] eq "NULL" ? "" : $name}}]
} -match glob -result {1 {{}*}}

test r10-1.2 {the renamed gates still share no name with the start's} -body {
  require_setup
  lsearch -all -inline -glob $gates_before cg_*
} -result {}

test r10-2.1 {replay on the resynthesized copy ends without error} -body {
  require_setup
  set replay_error
} -result {no error}

test r10-2.2 {no edit is skipped for want of a gate} -body {
  require_setup
  set problems {}
  set rows [replay_rows $out]
  if {[llength $rows] < [llength [change_list_read $changes]]} {
    lappend problems "[llength $rows] outcome rows"
  }
  foreach row $rows {
    if {[dict get $row reason] ni {{} re_placed}} {
      lappend problems $row
    }
  }
  set problems
} -result {}

test r10-2.3 {registers end on the same gates as in the run that wrote the list} -body {
  require_setup
  set partition [register_partition $registers]
  expr {$partition eq [dict get $start_result partition] ? "" : "partition differs: $partition"}
} -result {}

test r10-2.4 {clones get the names that the run gave them} -body {
  require_setup
  set created [lsort [missing_from [instances_of ICG*] $gates_before]]
  set expected [lsort [dict get $start_result created]]
  if {[llength $expected] == 0} {
    error "the run created no gate"
  }
  expr {$created eq $expected ? "" : "created $created, the run created $expected"}
} -result {}

cleanupTests
