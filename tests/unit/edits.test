source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

setup {
  set description [case_build banks]
  set modes [case_modes $description func]
  set start [cgopt::model_build $modes]
  set registers [registers_of $start]
  set traces [clock_traces $registers]
  set span_before [total_gated_span $registers]
  set gates_before [instances_of ICG*]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -output_dir $out}]
}

test edits-1.1 {the case puts each pair of gates in one merge group} -body {
  require_setup
  set groups [dict values [dict get $start groups]]
  lsort [lmap group $groups {lsort [dict get $group gates]}]
} -result {cg_c {cg_m1 cg_m2} {cg_r1 cg_r2} cg_v}

test edits-1.2 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test edits-1.3 {every output is written} -body {
  require_setup
  lmap file {cgopt.odb cgopt.v changes.tcl report.tsv report.txt snapshot.tcl} {
    expr {[file exists [file join $out $file]] ? "" : "$file missing"}
  }
} -result {{} {} {} {} {} {}}

test edits-2.1 {the gate between two distant halves is cloned, one gate a half} -body {
  require_setup
  set problems {}
  if {![string match *cloned* [dict get [report_row $out cg_c] action]]} {
    lappend problems "cg_c action [dict get [report_row $out cg_c] action]"
  }
  set new [missing_from [instances_of ICG*] $gates_before]
  foreach gate $new {
    if {[dict get [report_row $out $gate] action] ne "clone"} {
      lappend problems "$gate action [dict get [report_row $out $gate] action]"
    }
  }
  set west {}
  set east {}
  for {set i 0} {$i < 16} {incr i} {
    lappend west [register_gate c_$i]
    lappend east [register_gate c_[expr {$i + 16}]]
  }
  set west [lsort -unique $west]
  set east [lsort -unique $east]
  if {[llength $west] != 1 || [llength $east] != 1 || $west eq $east} {
    lappend problems "west half on {$west}, east half on {$east}"
  }
  if {[llength $new] == 0} {
    lappend problems "no gate was created"
  }
  set problems
} -result {}

test edits-2.2 {the merge pair ends on one gate and the other is gone} -body {
  require_setup
  set gates [lsort -unique [lmap register {m1_0 m1_1 m1_2 m1_3 m2_0 m2_1 m2_2 m2_3} {register_gate $register}]]
  set actions [lsort [list [dict get [report_row $out cg_m1] action] [dict get [report_row $out cg_m2] action]]]
  set remaining [lsearch -all -inline -regexp [instances_of ICG*] {^cg_m[12]$}]
  list [llength $gates] [string match *merged_into* $actions] [string match *merged* [lindex $actions 0]] [llength $remaining]
} -result {1 1 1 1}

test edits-2.3 {the straddling banks are regrouped by end} -body {
  require_setup
  set west [lsort -unique [lmap register {r1_0 r1_1 r1_2 r1_3 r1_4 r1_5 r2_6 r2_7} {register_gate $register}]]
  set east [lsort -unique [lmap register {r2_0 r2_1 r2_2 r2_3 r2_4 r2_5 r1_6 r1_7} {register_gate $register}]]
  list [llength $west] [llength $east] [expr {$west ne $east}] \
    [string match *regrouped* [dict get [report_row $out cg_r1] action]] \
    [string match *regrouped* [dict get [report_row $out cg_r2] action]]
} -result {1 1 1 1 1}

test edits-2.4 {the far gate is moved to its bank} -body {
  require_setup
  set row [report_row $out cg_v]
  set near [expr {[distance [location cg_v] [location v_0]] < 20.0}]
  list [string match *moved* [dict get $row action]] [expr {[dict get $row moved_um] > 100.0}] $near
} -result {1 1 1}

test edits-2.5 {the edits shorten the gated nets} -body {
  require_setup
  set span_after [total_gated_span $registers]
  expr {$span_after < 0.5 * $span_before ? "" : "gated span $span_after um, start $span_before um"}
} -result {}

test edits-3.1 {every register keeps its root clock, enables and edge} -body {
  require_setup
  trace_changes $traces [clock_traces $registers]
} -result {}

test edits-3.2 {registers sharing a gate came from one merge group} -body {
  require_setup
  merge_violations $start $registers
} -result {}

test edits-3.3 {placement is legal and only gates and moved registers moved} -body {
  require_setup
  set problems [placement_errors]
  set entries [change_list_read [file join $out changes.tcl]]
  set kept [unmoved_cells $entries]
  set start_places [dict get $description places]
  foreach name $kept {
    if {[dict exists $start_places $name]} {
      set at [dict get $start_places $name]
      if {[distance [location $name] $at] > 1.0} {
        lappend problems "$name moved from $at to [location $name]"
      }
    }
  }
  set problems
} -result {}

test edits-3.4 {the run's snapshot accepts the edited block} -body {
  require_setup
  check_clock_gates -modes $modes -reference [file join $out snapshot.tcl]
} -result 0

test edits-3.5 {the change list records every kind of edit made} -body {
  require_setup
  set kinds [lsort -unique [lmap entry [change_list_read [file join $out changes.tcl]] {dict get $entry kind}]]
  lmap kind {clone merge regroup move} {expr {$kind in $kinds ? $kind : "no $kind"}}
} -result {clone merge regroup move}

cleanupTests
