source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

set ::env(TMPDIR) [file join $::build_dir tmp]
file mkdir $::env(TMPDIR)
set ::cgopt::options [dict create margin_ps 10.0 output_dir [out_dir options]]

# figures of a tree in the functional mode
proc tree_data {} {
  set modes {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      dict set modes func $corner $check {}
    }
  }
  set arrivals {}
  foreach {register time} {r0 100.0 r1 120.0} {
    dict set arrivals $register [dict create slow [dict create clk $time] fast [dict create clk $time]]
  }
  return [dict create modes $modes arrivals [dict create func $arrivals] derated {func 1} tree {} seconds 10.0]
}

proc model_of {} {
  set model [dict create modes {func func.sdc} gates {} registers {}]
  foreach register {r0 r1} {
    dict set model registers $register [dict create path {func {root clk}} gate ""]
  }
  return $model
}

proc group {id {registers {}}} {
  set edits [lmap register $registers {dict create kind move_register group $id register $register}]
  return [dict create id $id reason [expr {[llength $edits] ? "" : "no_gain"}] power_before 1.0 \
    power_after [expr {[llength $edits] ? 0.9 : 1.0}] edits $edits]
}

# processes

proc running {id} {
  if {[catch {open /proc/$id/stat r} channel]} {
    return 0
  }
  set text [read $channel]
  close $channel
  if {![regexp {\) (\S)} $text -> state]} {
    error "cannot parse /proc/$id/stat: $text"
  }
  return [expr {$state ne "Z"}]
}

proc command_line {id} {
  if {[catch {open /proc/$id/cmdline r} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  return [string map [list \0 " "] $text]
}

# The start's trees are shells with one sleeping child each, as a launch
# leaves a shell over its openroad children.
namespace eval ::trees {
  variable ids {}
  variable handles {}
  variable collected {}
  variable abandoned {}
  variable skew real
  variable stop 0
}

proc start_tree {label seconds} {
  set channel [open |[list sh -c "sleep $seconds; true"] w]
  set shell [pid $channel]
  set child {}
  set deadline [expr {[clock milliseconds] + 5000}]
  while {$child eq {} && [clock milliseconds] < $deadline} {
    if {[catch {exec pgrep -P $shell} found]} {
      after 20
    } else {
      set child [lindex $found 0]
    }
  }
  if {$child eq {}} {
    catch {exec kill $shell}
    catch {close $channel}
    error "the $label shell started no child within 5 s"
  }
  dict set ::trees::ids $label [list $shell $child]
  set handle [dict create channel $channel label $label directory [file join $::build_dir $label] \
    children {} databases {} modes func launched [clock milliseconds] repair 1 endpoints 1]
  lappend ::trees::handles $handle
  return $handle
}

# Only our own sleeps are killed, by id, in case an id was reused.
proc stop_trees {} {
  dict for {label ids} $::trees::ids {
    foreach id [lreverse $ids] {
      if {[running $id] && [string match "*sleep*" [command_line $id]]} {
        catch {exec kill $id}
      }
    }
  }
  foreach handle $::trees::handles {
    if {[dict get $handle channel] in [chan names]} {
      catch {close [dict get $handle channel]}
    }
  }
  set ::trees::ids {}
  set ::trees::handles {}
}

# stand-ins

rename ::cgopt::confirm_abandon ::cgopt::confirm_abandon_real
proc ::cgopt::confirm_abandon {handle} {
  if {$handle ne {}} {
    lappend ::trees::abandoned [dict get $handle label]
  }
  confirm_abandon_real $handle
}

# A collection waits for the shell as the real one would, though for no
# more than 30 s, so a run that reads a tree it should not is slow.
proc ::cgopt::confirm_collect {handle} {
  set label [dict get $handle label]
  lappend ::trees::collected $label
  if {$::trees::stop} {
    error "stopped at the $label tree"
  }
  set shell [lindex [dict get $::trees::ids $label] 0]
  set deadline [expr {[clock milliseconds] + 30000}]
  while {[running $shell] && [clock milliseconds] < $deadline} {
    after 100
  }
  return [tree_data]
}

rename ::cgopt::confirm_skew_search ::cgopt::confirm_skew_search_real
proc ::cgopt::confirm_skew_search {start model groups skew_reference} {
  switch -- $::trees::skew {
    real {
      return [confirm_skew_search_real $start $model $groups $skew_reference]
    }
    keep {
      return [list $model $groups {}]
    }
    drop {
      set groups [lmap group $groups {
        dict set group edits {}
        dict set group reason rejected_skew
        set group
      }]
      return [list $model $groups {}]
    }
  }
  error "unknown skew stand-in $::trees::skew"
}

# Runs confirmation on fresh start trees, the reference for 15 s and the
# skew reference for 600 s, or with none as -trial_tree 0 gives. The trees
# still running just after the call are noted before they are stopped.
proc confirm {name groups {labels {start start_skew}} {skew real} {stop 0}} {
  set ::trees::collected {}
  set ::trees::abandoned {}
  set ::trees::skew $skew
  set ::trees::stop $stop
  set model [model_of]
  set given_groups $groups
  set dir [out_dir $name]
  set start [dict create model $model options [dict create margin_ps 10.0 output_dir $dir] \
    latency {trial_seconds 10.0}]

  try {
    set handles {{} {}}
    foreach label $labels seconds {15 600} index {0 1} {
      if {$label ne {}} {
        lset handles $index [start_tree $label $seconds]
      }
    }
    set started [clock milliseconds]
    set message [error_of {lassign [cgopt::confirm_run $start $model $groups {*}$handles] model groups}]
    set elapsed [expr {[clock milliseconds] - $started}]
    set running {}
    dict for {label ids} $::trees::ids {
      if {[running [lindex $ids 0]] || [running [lindex $ids 1]]} {
        lappend running $label
      }
    }
  } finally {
    stop_trees
    set ::trees::skew real
    set ::trees::stop 0
  }

  return [dict create message $message ms $elapsed running $running \
    collected $::trees::collected abandoned [lsort -unique $::trees::abandoned] \
    model_kept [expr {$model eq [model_of]}] groups_kept [expr {$groups eq $given_groups}] \
    rows [value_of {lindex [tsv_read [file join $dir confirm.tsv]] 1}]]
}

proc field {run args} {
  lmap key $args {dict get $run $key}
}

set restored {{tree 1 kind restored mode {} corner {} check {} object {} value_ps {} start_ps {} groups {no group left}}}

setup {
  set empty_run [confirm empty {}]
  set idle_run [confirm idle [list [group 1] [group 2]]]
  set trial_run [confirm trial {} {}]
  set trial_edit_run [confirm trial_edit [list [group 1 r0]] {}]
  set edit_run [confirm edit [list [group 1 r0] [group 2]] {start start_skew} keep 1]
  set dropped_run [confirm dropped [list [group 1 r0]] {start start_skew} drop]
}

# no group at all

test confirm_nothing_left-1.1 {with no group the call ends without error and gives back the model and groups} -body {
  require_setup
  field $empty_run message model_kept groups_kept
} -result {{no error} 1 1}

test confirm_nothing_left-1.2 {neither start tree is collected} -body {
  require_setup
  field $empty_run collected
} -result {{}}

test confirm_nothing_left-1.3 {both start trees are abandoned} -body {
  require_setup
  field $empty_run abandoned
} -result {{start start_skew}}

test confirm_nothing_left-1.4 {no child of either tree is left running, and the call takes under 5 s of the reference's 15 s} -body {
  require_setup
  list [dict get $empty_run running] [expr {[dict get $empty_run ms] < 5000}]
} -result {{} 1}

test confirm_nothing_left-1.5 {confirm.tsv holds the single row restored with no group left} -body {
  require_setup
  field $empty_run rows
} -result [list $restored]

# groups without edits

test confirm_nothing_left-2.1 {groups that hold no edit end the same way} -body {
  require_setup
  list {*}[field $idle_run message model_kept groups_kept collected abandoned running] \
    [expr {[dict get $idle_run ms] < 5000}]
} -result {{no error} 1 1 {} {start start_skew} {} 1}

test confirm_nothing_left-2.2 {confirm.tsv holds the single row restored with no group left} -body {
  require_setup
  field $idle_run rows
} -result [list $restored]

# -trial_tree 0

test confirm_nothing_left-3.1 {without trees and with no group the block is reported as not confirmed} -body {
  require_setup
  set rows [dict get $trial_run rows]
  list {*}[field $trial_run message model_kept groups_kept collected] [llength $rows] \
    [dict get [lindex $rows 0] tree] [dict get [lindex $rows 0] kind] \
    [string match "*not confirmed*" [dict get [lindex $rows 0] groups]]
} -result {{no error} 1 1 {} 1 0 skipped 1}

test confirm_nothing_left-3.2 {without trees a group's edits are kept unconfirmed} -body {
  require_setup
  set rows [dict get $trial_edit_run rows]
  list {*}[field $trial_edit_run message groups_kept collected] [llength $rows] \
    [dict get [lindex $rows 0] kind] [string match "*not confirmed*" [dict get [lindex $rows 0] groups]]
} -result {{no error} 1 {} 1 skipped 1}

# a group with edits

test confirm_nothing_left-4.1 {with a group that holds an edit the reference tree is read} -body {
  require_setup
  field $edit_run message collected
} -result {{stopped at the start tree} start}

# The skew search can leave no group either, and the reference tree is then
# not needed.
test confirm_nothing_left-5.1 {when the skew search leaves no group the reference tree is abandoned unread} -body {
  require_setup
  list {*}[field $dropped_run message collected] [expr {"start" in [dict get $dropped_run abandoned]}] \
    [expr {"start" in [dict get $dropped_run running]}] [expr {[dict get $dropped_run ms] < 5000}] \
    [lindex [dict get $dropped_run rows] end]
} -result [list {no error} {} 1 0 1 [lindex $restored 0]]

cleanupTests
