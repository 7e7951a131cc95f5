set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc liberty_files {corner skip} {
  set files {}
  set tag [dict get {slow SS fast FF} $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    if {$group in $skip} {
      continue
    }
    set matches [lsort [glob -nocomplain [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_RVT_${tag}_nldm_*]]]
    if {[llength $matches] == 0} {
      error "no $corner Liberty for $group under $::platform_dir"
    }
    lappend files [lindex $matches 0]
  }
  return $files
}

proc macro_files {} {
  set lef [file join $::platform_dir lef fakeram7_256x32.lef]
  set lib [file join $::platform_dir lib NLDM fakeram7_256x32.lib]
  return [list $lef $lib]
}

# netlist of a case variant, written to the build folder
proc case_write {case variant} {
  set dir [file join $::repo_root tests cases $case]
  netlist::reset $dir
  set renamed {}
  source [file join $dir case.tcl]
  set verilog [file join $::build_dir $case-$variant.v]
  netlist::write $verilog
  set places {}
  dict for {name cell} $netlist::cells {
    dict set places $name [dict get $cell at]
  }
  return [dict create case $case variant $variant top $netlist::top die $netlist::die \
    verilog $verilog modes $netlist::modes places $places renamed $renamed \
    macros [expr {[lsearch -glob [dict values $netlist::cells] *fakeram*] >= 0}]]
}

proc case_load_libraries {description skip} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  read_lef [file join $::platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
  if {[dict get $description macros]} {
    read_lef [lindex [macro_files] 0]
  }
  source [file join $::platform_dir liberty_suppressions.tcl]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner $skip] {
      read_liberty -corner $corner $file
    }
    if {[dict get $description macros]} {
      read_liberty -corner $corner [lindex [macro_files] 1]
    }
  }
}

proc case_link {description} {
  read_verilog [dict get $description verilog]
  link_design [dict get $description top]
}

proc case_floorplan {description} {
  lassign [dict get $description die] width height
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 2.16 2.16 [expr {$width - 2.16}] [expr {$height - 2.16}]] -site asap7sc7p5t
  source [file join $::platform_dir openRoad make_tracks.tcl]
  place_pins -hor_layers M4 -ver_layers M5
}

# Cells go to the case's locations and the stock legalizer snaps them to
# rows, which keeps the start deterministic without a global placement.
proc case_place {description} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name at} [dict get $description places] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "case [dict get $description case]: no instance $name after linking"
    }
    if {[llength $at] != 2} {
      error "case [dict get $description case]: no location for $name"
    }
    lassign $at x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement
}

proc case_timing {description} {
  read_sdc [dict get $description modes func]
  source [file join $::platform_dir setRC.tcl]
  estimate_parasitics -placement
}

# Builds the placed start of a case in this session. Options: -variant,
# -skip (Liberty groups left out), -stop (link, floorplan or place).
proc case_build {case args} {
  set options [dict merge {-variant start -skip {} -stop timing} $args]
  set description [case_write $case [dict get $options -variant]]
  case_load_libraries $description [dict get $options -skip]
  foreach step {link floorplan place timing} {
    case_$step $description
    if {$step eq [dict get $options -stop]} {
      break
    }
  }
  return $description
}

proc case_modes {description args} {
  set modes {}
  foreach mode $args {
    lappend modes $mode [dict get $description modes $mode]
  }
  return $modes
}
