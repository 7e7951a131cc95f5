source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# a move of one gate, as the group pass records it
proc move_group {model id gate at} {
  set edit [dict create kind move group $id gate [list [dict get $model gates $gate key] $gate] \
    from [dict get $model gates $gate xy] at $at expect [cgopt::cgopt_expect $model $gate] holds {}]
  return [dict create id $id reason "" power_before 1.0 power_after 0.9 dropped {} edits [list $edit]]
}

proc edit_counts {groups} {
  lmap group $groups {llength [dict get $group edits]}
}

proc reasons {groups} {
  lmap group $groups {dict get $group reason}
}

proc gate_bin {gate} {
  dict get [cgopt::place_bin_at [location $gate]] bin
}

# Bins of four rows under a 0.25 cap take one gate each. The run moves cg_c
# aside and then cg_v onto its site, so in the other order cg_v finds the
# site held and the bin full.
setup {
  set description [case_build banks]
  set modes [case_modes $description func]
  set options [cgopt::cgopt_defaults [cgopt::cgopt_options optimize_clock_gates \
    [list -modes $modes -trial_tree 0 -density_cap 0.25 -bin_um 1.08 -output_dir [out_dir run]] {}]]
  set start [cgopt::cgopt_start $options]
  set model [dict get $start model]
  set bin_um 1.08
  set start_density [bin_densities $bin_um]
  set width [expr {double([[[find_inst cg_c] getMaster] getWidth]) / [dbu]}]
  set site [location cg_c]
  set aside [cgopt::place_nearest [list [expr {[lindex $site 0] + 6.0}] [lindex $site 1]] $width]
  set groups [list [move_group $model 1 cg_c $aside] [move_group $model 4 cg_v $site]]
  cgopt::place_map_build 0.05 $bin_um
  set tight [dict replace $start bins [cgopt::place_map_limits]]
}

test rebuild-1.1 {in the run's order both groups land on their recorded sites} -body {
  require_setup
  lassign [cgopt::cgopt_rebuild $start $groups] model_run run
  list [edit_counts $run] $::cgopt::rebuild_replaced [location cg_c] [location cg_v]
} -result [list {1 1} 0 $aside $site]

test rebuild-1.2 {in the run's order the block is legal and no bin is over its limit} -body {
  require_setup
  concat [placement_errors] [bins_over $start_density [bin_densities $bin_um] 0.25] [cgopt::place_bins_over]
} -result {}

test rebuild-2.1 {applied first, cg_v at the held site leaves its bin over the limit} -body {
  require_setup
  cgopt::journal_undo_all
  cgopt::place_map_build 0.25 $bin_um [dict get $start bins]
  cgopt::journal_begin
  lassign [cgopt::cgopt_apply $model [dict get [lindex $groups 1] edits]] probe applied
  set outcome [value_of {cgopt::cgopt_settle $probe $applied}]
  set over [expr {[string match error:* $outcome] ? $outcome : ![cgopt::cgopt_bins_ok]}]
  cgopt::journal_undo
  cgopt::place_map_update {cg_v}
  set over
} -match regexp -result {^(1|error: .*no_legal_space.*)$}

test rebuild-2.2 {in the other order both groups keep every edit} -body {
  require_setup
  lassign [cgopt::cgopt_rebuild $start $groups {1 0}] model_other other
  list [edit_counts $other] [reasons $other]
} -result {{1 1} {{} {}}}

test rebuild-2.3 {the group placed again is counted} -body {
  require_setup
  expr {$::cgopt::rebuild_replaced >= 1}
} -result 1

test rebuild-2.4 {cg_c lands on its recorded site, cg_v at a free gap off the full bin} -body {
  require_setup
  list [expr {[location cg_c] eq $aside}] [expr {[location cg_v] ne $site}] \
    [expr {[location cg_v] ne [dict get $model gates cg_v xy]}] \
    [expr {[gate_bin cg_v] ne [cgopt::place_bin_key [expr {round([lindex $site 0] * [dbu])}] \
      [expr {round([lindex $site 1] * [dbu])}]]}]
} -result {1 1 1 1}

test rebuild-2.5 {the kept edit records where cg_v stands} -body {
  require_setup
  set edit [lindex [dict get [lindex $other 1] edits] 0]
  list [dict get $edit kind] [expr {[dict get $edit at] eq [location cg_v]}]
} -result {move 1}

test rebuild-2.6 {placement is legal and no bin is over its limit} -body {
  require_setup
  concat [placement_errors] [bins_over $start_density [bin_densities $bin_um] 0.25] [cgopt::place_bins_over]
} -result {}

test rebuild-2.7 {the model follows the database} -body {
  require_setup
  list [expr {[dict get $model_other gates cg_c xy] eq [location cg_c]}] \
    [expr {[dict get $model_other gates cg_v xy] eq [location cg_v]}]
} -result {1 1}

# a cap below half a gate leaves no gap for either gate
test rebuild-3.1 {an edit with no room anywhere takes its group out with no_legal_space} -body {
  require_setup
  lassign [cgopt::cgopt_rebuild $tight $groups {1 0}] model_tight tight_groups
  list [edit_counts $tight_groups] [reasons $tight_groups] $::cgopt::rebuild_replaced \
    [cgopt::place_bins_over]
} -result {{0 0} {no_legal_space no_legal_space} 0 {}}

# last, because it replaces the rebuild and the mode pass
test rebuild-4.1 {confirmation reads every mode again only when a group was placed again} -body {
  require_setup
  proc ::cgopt::cgopt_rebuild {start groups args} {
    set ::cgopt::rebuild_replaced $::replaced
    return [list rebuilt $groups]
  }
  proc ::cgopt::cgopt_accept_modes {start model groups {subset {}}} {
    lappend ::accepted $subset
    return [list $model $groups]
  }
  set seen {}
  foreach ::replaced {0 1} {
    set ::accepted {}
    cgopt::confirm_apply_choice $start edited $groups {} {}
    lappend seen $::accepted
  }
  set seen
} -result {{} {{0 1}}}

cleanupTests
