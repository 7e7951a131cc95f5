set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set ihp_platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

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

proc ihp_liberty_files {corner} {
  set name [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set file [file join $::ihp_platform_dir lib $name.lib]
  if {![file exists $file]} {
    error "no $corner Liberty $file"
  }
  return [list $file]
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
    macros [expr {[lsearch -glob [dict values $netlist::cells] *fakeram*] >= 0}] \
    platform $netlist::platform]
}

# An IHP case may name Liberty files of its own folder (-liberty), which
# then stand for the kit's at both corners.
proc case_load_libraries {description skip} {
  if {[dict get $description platform] eq "ihp"} {
    read_lef [file join $::ihp_platform_dir lef sg13g2_tech.lef]
    read_lef [file join $::ihp_platform_dir lef sg13g2_stdcell.lef]
    define_corners slow fast
    foreach corner {slow fast} {
      set files [ihp_liberty_files $corner]
      if {[dict exists $description liberty] && [dict get $description liberty] ne {}} {
        set files [lmap file [dict get $description liberty] {
          file join $::repo_root tests cases [dict get $description case] $file
        }]
      }
      foreach file $files {
        read_liberty -corner $corner $file
      }
    }
    return
  }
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
  if {[dict get $description platform] eq "ihp"} {
    initialize_floorplan -die_area [list 0 0 $width $height] \
      -core_area [list 7.68 7.56 [expr {$width - 7.68}] [expr {$height - 7.56}]] -site CoreSite
    source [file join $::ihp_platform_dir make_tracks.tcl]
    place_pins -hor_layers Metal3 -ver_layers Metal2
    return
  }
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
  source [file join [case_platform_dir $description] setRC.tcl]
  estimate_parasitics -placement
}

proc case_platform_dir {description} {
  return [expr {[dict get $description platform] eq "ihp" ? $::ihp_platform_dir : $::platform_dir}]
}

# The trial tree child of the tool reads the flow's settings from the
# environment. These are the IHP block's clock tree settings, with the
# cluster size at the Liberty fanout limit of 8.
proc ihp_trial_environment {} {
  set ::env(CORNERS) {slow fast}
  foreach corner {slow fast} {
    set ::env([string toupper $corner]_LIB_FILES) [ihp_liberty_files $corner]
  }
  set ::env(PLATFORM_DIR) $::ihp_platform_dir
  set ::env(CTS_BUF_LIST) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set ::env(CTS_CLUSTER_SIZE) 8
  set ::env(CTS_BUF_DISTANCE) 100
  set ::env(DONT_USE_CELLS) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set ::env(NUM_CORES) 1
}

# Builds the placed start of a case in this session. Options: -variant,
# -skip (Liberty groups left out), -liberty (IHP only), -stop (link,
# floorplan or place).
proc case_build {case args} {
  set options [dict merge {-variant start -skip {} -liberty {} -stop timing} $args]
  set description [case_write $case [dict get $options -variant]]
  if {[dict get $options -liberty] ne {}} {
    if {[dict get $description platform] ne "ihp"} {
      error "case $case: -liberty is for IHP cases only"
    }
    dict set description liberty [dict get $options -liberty]
  }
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
