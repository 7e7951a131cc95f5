source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# Figures of a tree in one mode, with the setup slacks of failing endpoints
# at the slow corner and register arrivals by clock, the same at both corners.
proc tree_data {ends arrivals {tree {}}} {
  set modes {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      dict set modes func $corner $check {}
    }
  }
  dict for {pin slack} $ends {
    dict set modes func slow setup $pin [list $slack "" [list $pin]]
  }
  set times {}
  foreach {register clock time} $arrivals {
    dict set times $register [dict create slow [dict create $clock $time] fast [dict create $clock $time]]
  }
  return [dict create modes $modes arrivals [dict create func $times] derated {func 1} tree $tree seconds 10.0]
}

# Arrivals of the start's tree with some registers shifted. The main clock
# spans 100 to 140 ps, so a register pushed past 141 ps raises its spread.
proc arrivals {args} {
  set times {a0 100 a1 110 a2 120 a3 130 a4 140 x 115 y 125 u 135 z 200 w 210}
  foreach {register time} $args {
    dict set times $register $time
  }
  set result {}
  dict for {register time} $times {
    lappend result $register [expr {$register in {z w} ? "clk2" : "clk"}] $time
  }
  return $result
}

# no group touches z and w of clk2
set model [dict create modes {func func.sdc} gates {} registers {}]
foreach register {a0 a1 a2 a3 a4 x y u z w} {
  set clock [expr {$register in {z w} ? "clk2" : "clk"}]
  dict set model registers $register [dict create path [dict create func [dict create root $clock]] gate ""]
}

set start_ends {x/D 5.0 y/D 5.0 u/D 5.0 z/D 5.0}
set ::cgopt::options [dict create margin_ps 10.0 output_dir [out_dir blame]]

# Launch, collection and rebuild are replaced, so every tree gives the
# figures that a test names. A group's footprint is the registers that its
# regroup edit reassigns.
namespace eval ::blame {
  variable trees {}
  variable launched 0
}
proc ::cgopt::confirm_launch {model label} {
  incr ::blame::launched
  return [dict create label $label]
}
proc ::cgopt::confirm_collect {handle} {
  return [dict get $::blame::trees [dict get $handle label]]
}
proc ::cgopt::cgopt_rebuild {start groups} {
  return [list [dict get $start model] $groups]
}
proc ::cgopt::cgopt_accept_modes {start model groups {subset {}}} {
  return [list $model $groups]
}
proc ::cgopt::confirm_net_of {pin} {
  return ""
}
proc ::cgopt::confirm_footprint {start_model model edits} {
  set registers {}
  set clocks {}
  foreach edit $edits {
    foreach register [dict get $edit registers] {
      dict set registers $register 1
      lappend clocks [dict get $start_model registers $register path func root]
    }
  }
  return [dict create gates {} registers $registers moved {} nets {} clocks [lsort -unique $clocks]]
}

proc group {id registers} {
  return [dict create id $id reason "" power_before 1.0 power_after 0.9 \
    edits [list [dict create kind regroup group $id registers $registers]]]
}

# Runs confirmation on canned trees and gives the error, the trees built,
# each group's edit count and reason, and the rows noted.
proc confirm {trees groups} {
  set ::blame::trees [dict merge [dict create start [tree_data $::start_ends [arrivals]]] $trees]
  set ::blame::launched 0
  set start [dict create model $::model options $::cgopt::options]
  set message [error_of {lassign [cgopt::confirm_run $start $::model $groups [dict create label start]] model groups}]
  set outcome [lmap group $groups {list [dict get $group id] [llength [dict get $group edits]] [dict get $group reason]}]
  set rows {}
  foreach row $::cgopt::confirm_rows {
    lassign $row tree kind mode corner check object
    if {$kind ne "derate"} {
      lappend rows [list $tree $kind $corner $object [lindex $row end]]
    }
  }
  return [list $message $::blame::launched $outcome [lsort $rows]]
}

proc rows_of {result kind} {
  return [lsearch -all -inline -index 1 [lindex $result 3] $kind]
}

# skew rises

test s8_skew_blame-1.1 {a skew rise widened by a register that a group reassigned undoes that group alone} -body {
  set result [confirm [dict create \
    edited1 [tree_data {} [arrivals x 160]] \
    edited2 [tree_data {} [arrivals]]] [list [group 1 x] [group 2 y]]]
  list [lrange $result 0 2] [rows_of $result skew]
} -result {{{no error} 2 {{1 0 rejected_confirmation} {2 1 {}}}} {{1 skew fast clk 1:undo} {1 skew slow clk 1:undo}}}

test s8_skew_blame-1.2 {a skew rise on registers that no group touched blames none and the tree passes} -body {
  set result [confirm [dict create \
    edited1 [tree_data {} [arrivals a4 170]] \
    edited2 [tree_data {} [arrivals]]] [list [group 1 x] [group 2 y]]]
  list [lrange $result 0 2] [lmap row [rows_of $result skew] {lindex $row end}]
} -result {{{no error} 1 {{1 1 {}} {2 1 {}}}} {{builder variation} {builder variation}}}

test s8_skew_blame-1.3 {the rise of the builder is written to confirm.tsv as builder variation} -body {
  confirm [dict create edited1 [tree_data {} [arrivals a4 170]]] [list [group 1 x] [group 2 y]]
  set found {}
  foreach row [lindex [tsv_read [file join [out_dir blame] confirm.tsv]] 1] {
    if {[dict get $row kind] eq "skew"} {
      lappend found [list [dict get $row tree] [dict get $row corner] [dict get $row object] \
        [string match "*builder variation*" [dict get $row groups]]]
    }
  }
  lsort $found
} -result {{1 fast clk 1} {1 slow clk 1}}

test s8_skew_blame-1.4 {a rise on an untouched register below a clock cell that an edited register shares blames none} -body {
  set tree {x {buffer_1 buffer_root} a4 {buffer_1 buffer_root} a0 {buffer_2 buffer_root} y {buffer_2 buffer_root}}
  set result [confirm [dict create edited1 [tree_data {} [arrivals a4 170] $tree]] [list [group 1 x] [group 2 y]]]
  list [lrange $result 0 2] [lmap row [rows_of $result skew] {lindex $row end}]
} -result {{{no error} 1 {{1 1 {}} {2 1 {}}}} {{builder variation} {builder variation}}}

test s8_skew_blame-1.5 {a rise on a clock that no group edited blames none and the tree passes} -body {
  set result [confirm [dict create edited1 [tree_data {} [arrivals w 230]]] [list [group 1 x] [group 2 y]]]
  list [lrange $result 0 2] [lmap row [rows_of $result skew] {lindex $row end}]
} -result {{{no error} 1 {{1 1 {}} {2 1 {}}}} {{builder variation} {builder variation}}}

# the rise of the builder beside other failures

# The rise stays on the second tree, so it is seen again there.
proc builder_and_endpoint {} {
  return [confirm [dict create \
    edited1 [tree_data {x/D -5.0} [arrivals a4 170]] \
    edited2 [tree_data {} [arrivals a4 170]]] [list [group 1 x] [group 2 y]]]
}

test s8_skew_blame-2.1 {a rise of the builder with an endpoint blamed on a group undoes that group and builds another tree} -body {
  set result [builder_and_endpoint]
  list [lrange $result 0 2] [rows_of $result endpoint] [lmap row [rows_of $result skew] {lindex $row 0}]
} -result {{{no error} 2 {{1 0 rejected_confirmation} {2 1 {}}}} {{1 endpoint slow x/D 1:undo}} {1 1 2 2}}

test s8_skew_blame-2.2 {the rises of the builder on both trees are noted as builder variation} -body {
  set result [builder_and_endpoint]
  lsort -unique [lmap row [rows_of $result skew] {lindex $row end}]
} -result {{builder variation}}

test s8_skew_blame-2.3 {a third tree whose only failures are rises of the builder passes} -body {
  set result [confirm [dict create \
    edited1 [tree_data {x/D -5.0} [arrivals a4 170]] \
    edited2 [tree_data {y/D -5.0} [arrivals a4 170]] \
    edited3 [tree_data {} [arrivals a4 170]]] [list [group 1 x] [group 2 y] [group 3 u]]]
  lrange $result 0 2
} -result {{no error} 3 {{1 0 rejected_confirmation} {2 0 rejected_confirmation} {3 1 {}}}}

# endpoints that no group explains

test s8_skew_blame-3.1 {an endpoint failure that blames no group leaves every group undone} -body {
  set result [confirm [dict create \
    edited1 [tree_data {z/D -5.0} [arrivals]] \
    edited2 [tree_data {} [arrivals]]] [list [group 1 x] [group 2 y]]]
  list [lindex $result 0] [lindex $result 2]
} -result {{no error} {{1 0 rejected_confirmation} {2 0 rejected_confirmation}}}

test s8_skew_blame-3.2 {a rise of the builder does not let an unexplained endpoint failure pass} -body {
  set result [confirm [dict create \
    edited1 [tree_data {z/D -5.0} [arrivals a4 170]] \
    edited2 [tree_data {} [arrivals]]] [list [group 1 x] [group 2 y]]]
  list [lindex $result 0] [lindex $result 2]
} -result {{no error} {{1 0 rejected_confirmation} {2 0 rejected_confirmation}}}

test s8_skew_blame-3.3 {an unexplained endpoint failure beside one blamed on a group still leaves every group undone} -body {
  set result [confirm [dict create \
    edited1 [tree_data {x/D -5.0 z/D -5.0} [arrivals]] \
    edited2 [tree_data {} [arrivals]]] [list [group 1 x] [group 2 y]]]
  list [lindex $result 0] [lindex $result 2]
} -result {{no error} {{1 0 rejected_confirmation} {2 0 rejected_confirmation}}}

cleanupTests
