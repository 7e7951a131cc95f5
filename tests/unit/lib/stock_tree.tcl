# flow clock tree settings
set stock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set stock_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The tool's trial tree child reads the flow's settings from the
# environment, so they are set here from the case libraries.
proc trial_environment {description} {
  set ::env(CORNERS) {slow fast}
  foreach corner {slow fast} {
    set ::env([string toupper $corner]_LIB_FILES) [stock_liberty $description $corner]
  }
  set ::env(PLATFORM_DIR) $::platform_dir
  set ::env(CTS_BUF_LIST) $::stock_buffers
  set ::env(DONT_USE_CELLS) $::stock_dont_use
  set ::env(NUM_CORES) 1
}

proc stock_liberty {description corner} {
  set files [liberty_files $corner {}]
  if {[dict get $description macros]} {
    lappend files [lindex [macro_files] 1]
  }
  return $files
}

# Writes the block as it stands and runs script in a child after the tree
# is built there, or on ideal clocks when tree is 0. The script reads its
# figures into the variable result, which comes back as the value.
proc stock_tree {name description sdc script {tree 1}} {
  set database [file join $::build_dir $name.odb]
  write_db $database
  set output [file join $::build_dir $name.result]
  file delete -force $output
  run_child $name [join [list \
    [list source [file join $::unit_dir lib stock_tree.tcl]] \
    [list stock_tree_build $database $sdc $description $tree] \
    "set result {}" \
    $script \
    "write_text [list $output] \$result"] \n]
  return [read_text $output]
}

# Liberty is read before the database, as the flow does, because clock
# tree synthesis finds no master for its dummy loads the other way round.
proc stock_tree_build {database sdc description tree} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [stock_liberty $description $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  read_sdc $sdc
  source [file join $::platform_dir setRC.tcl]
  if {!$tree} {
    estimate_parasitics -placement
    return
  }
  repair_clock_inverters
  set_dont_use $::stock_dont_use
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::stock_buffers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
}

