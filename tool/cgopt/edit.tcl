namespace eval ::cgopt {
  variable journal_levels {}
  variable edit_row_orient {}
  variable edit_cell_kinds {}

  # journal

  # The odb ECO journal keeps a stack but no parent link. Each level counts the
  # journals it owns, and a level that resumes after a nested commit or undo
  # opens a fresh journal, so later edits at that level are still recorded.
  proc journal_begin {} {
    variable journal_levels
    odb::dbDatabase_beginEco [ord::get_db_block]
    lappend journal_levels 1
  }

  proc journal_commit {} {
    journal_close commitEco
  }

  proc journal_undo {} {
    journal_close undoEco
    timing_forget
  }

  proc journal_depth {} {
    variable journal_levels
    return [llength $journal_levels]
  }

  proc journal_undo_all {} {
    while {[journal_depth] > 0} {
      journal_undo
    }
  }

  proc journal_close {action} {
    variable journal_levels
    if {[llength $journal_levels] == 0} {
      error "cgopt: no open journal"
    }
    set block [ord::get_db_block]
    set count [lindex $journal_levels end]
    set journal_levels [lrange $journal_levels 0 end-1]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbDatabase_$action $block
    }
    if {[llength $journal_levels] > 0} {
      odb::dbDatabase_beginEco $block
      lset journal_levels end [expr {[lindex $journal_levels end] + 1}]
    }
  }

  # database helpers

  proc edit_dbu {microns} {
    set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {round($microns * $per_micron)}]
  }

  proc edit_microns {dbu} {
    set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($dbu) / $per_micron}]
  }

  # odb keeps bus brackets escaped in flat names, while the timer reports
  # them bare, so a bare name is tried again in the escaped form.
  proc edit_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {($object eq "NULL" || $object eq "") && [string first \\ $name] < 0 && [regexp {[][]} $name]} {
      set object [$block find$kind [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$object eq ""} {
      return NULL
    }
    return $object
  }

  proc edit_plain {name} {
    return [string map {\\ ""} $name]
  }

  proc edit_inst {name} {
    set inst [edit_find Inst $name]
    if {$inst eq "NULL"} {
      error "cgopt: no instance $name"
    }
    return $inst
  }

  proc edit_net {name} {
    set net [edit_find Net $name]
    if {$net eq "NULL"} {
      error "cgopt: no net $name"
    }
    return $net
  }

  proc edit_location {name} {
    lassign [[edit_inst $name] getLocation] x y
    return [list [edit_microns $x] [edit_microns $y]]
  }

  proc edit_cell_kind {master} {
    variable edit_cell_kinds
    if {[dict size $edit_cell_kinds] == 0} {
      set edit_cell_kinds [cells_classify]
    }
    if {![dict exists $edit_cell_kinds $master kind]} {
      return logic
    }
    return [dict get $edit_cell_kinds $master kind]
  }

  # Rows of one height share an orientation, so a cell set down by an edit
  # takes the orientation of the row under it, as the legalizer would.
  proc edit_orient_at {y_dbu} {
    variable edit_row_orient
    if {[dict size $edit_row_orient] == 0} {
      foreach row [[ord::get_db_block] getRows] {
        dict set edit_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
      }
    }
    if {[dict exists $edit_row_orient $y_dbu]} {
      return [dict get $edit_row_orient $y_dbu]
    }
    return R0
  }

  proc edit_place {name xy} {
    set inst [edit_inst $name]
    set x [edit_dbu [lindex $xy 0]]
    set y [edit_dbu [lindex $xy 1]]
    $inst setOrient [edit_orient_at $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  proc edit_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return [concat $loads [$net getBTerms]]
  }

  # unloaded buffers and inverters upstream
  proc edit_prune {net_name keep_nets} {
    set block [ord::get_db_block]
    while {[lsearch -exact $keep_nets $net_name] < 0} {
      set net [edit_find Net $net_name]
      if {$net eq "NULL" || $net eq ""} {
        return
      }
      if {[llength [edit_loads $net]] > 0} {
        return
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return
      }
      set kind [edit_cell_kind [[$driver getMaster] getName]]
      if {$kind ne "buffer" && $kind ne "inverter"} {
        return
      }
      set upstream ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upstream [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$upstream eq ""} {
        return
      }
      set net_name $upstream
    }
  }

  proc edit_reconnect_clock {model register net_name keep_nets} {
    set pin [dict get $model registers $register pin]
    set iterm [[edit_inst $register] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "cgopt: register $register has no pin $pin"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && [$old_net getName] eq $net_name} {
      return
    }
    $iterm disconnect
    $iterm connect [edit_net $net_name]
    if {$old_net ne "NULL"} {
      edit_prune [$old_net getName] $keep_nets
    }
  }

  # model upkeep

  proc edit_rekey {model gate} {
    set members [lsort [concat [dict get $model gates $gate registers] [dict get $model gates $gate others]]]
    set leaf_hash [lindex [split [dict get $model gates $gate key] /] end]
    set key "[model_common_prefix $members]/[llength $members]/$leaf_hash"
    dict set model gates $gate key $key
    return $model
  }

  proc edit_take_registers {model gate registers} {
    set kept {}
    foreach register [dict get $model gates $gate registers] {
      if {[lsearch -exact $registers $register] < 0} {
        lappend kept $register
      }
    }
    dict set model gates $gate registers $kept
    return $model
  }

  proc edit_give_registers {model from to registers} {
    set model [edit_take_registers $model $from $registers]
    set current [dict get $model gates $to registers]
    foreach register $registers {
      if {[lsearch -exact $current $register] < 0} {
        lappend current $register
      }
      dict set model registers $register gate $to
      dict set model registers $register direct 1
      set paths [dict get $model registers $register path]
      dict for {mode path} $paths {
        set elements {}
        foreach element [dict get $path elements] {
          lappend elements [expr {$element eq $from ? $to : $element}]
        }
        dict set paths $mode elements $elements
      }
      dict set model registers $register path $paths
    }
    dict set model gates $to registers $current
    return $model
  }

  proc edit_check_registers {model gate registers} {
    foreach register $registers {
      if {![dict exists $model registers $register]} {
        error "cgopt: register $register is not in the model"
      }
      if {[dict get $model registers $register gate] ne $gate} {
        error "cgopt: register $register is not on gate $gate"
      }
    }
  }

  proc edit_gate_name {edit field} {
    return [lindex [dict get $edit $field] 1]
  }

  # edits

  proc edit_apply {model edit} {
    set kind [dict get $edit kind]
    switch -- $kind {
      clone { return [edit_clone $model $edit] }
      merge { return [edit_merge $model $edit 1] }
      regroup { return [edit_merge $model $edit 0] }
      move { return [edit_move $model $edit] }
      move_register { return [edit_move_register $model $edit] }
      default { error "cgopt: unknown edit kind $kind" }
    }
  }

  proc edit_clone {model edit} {
    set block [ord::get_db_block]
    set source [edit_gate_name $edit gate]
    set name [dict get $edit new]
    set registers [dict get $edit registers]
    set gate [dict get $model gates $source]
    edit_check_registers $model $source $registers
    set net_name ${name}_gclk
    if {[edit_find Inst $name] ne "NULL"} {
      error "cgopt: instance $name exists"
    }
    if {[edit_find Net $net_name] ne "NULL"} {
      error "cgopt: net $net_name exists"
    }

    # new gate on the same inputs
    set source_inst [edit_inst $source]
    set gclk_pin [dict get $gate pins gclk]
    set clone [odb::dbInst_create $block [$source_inst getMaster] $name]
    set net [odb::dbNet_create $block $net_name]
    set source_net [[$source_inst findITerm $gclk_pin] getNet]
    if {$source_net ne "NULL"} {
      $net setSigType [$source_net getSigType]
    }
    foreach iterm [$source_inst getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if {$mterm eq $gclk_pin} {
        [$clone findITerm $mterm] connect $net
      } elseif {[$iterm getNet] ne "NULL"} {
        [$clone findITerm $mterm] connect [$iterm getNet]
      }
    }
    edit_place $name [dict get $edit at]

    # registers
    set keep_nets [list [dict get $gate gclk_net] $net_name]
    foreach register $registers {
      edit_reconnect_clock $model $register $net_name $keep_nets
    }

    set new_gate $gate
    dict set new_gate xy [edit_location $name]
    dict set new_gate registers {}
    dict set new_gate others {}
    dict set new_gate children {}
    dict set new_gate gclk_net $net_name
    dict set new_gate fixed ""
    dict set model gates $name $new_gate
    set model [edit_give_registers $model $source $name $registers]
    set model [edit_rekey $model $name]
    set model [edit_rekey $model $source]
    set group [dict get $gate group]
    if {$group ne "" && [dict exists $model groups $group]} {
      set members [dict get $model groups $group gates]
      lappend members $name
      dict set model groups $group gates $members
    }
    return $model
  }

  # A merge deletes the source gate only once nothing is left on its gated
  # net. A replayed merge whose gate gained registers since the list was
  # written keeps the gate with those registers.
  proc edit_merge {model edit delete} {
    set block [ord::get_db_block]
    set source [edit_gate_name $edit gate]
    set target [edit_gate_name $edit into]
    set registers [dict get $edit registers]
    if {$source eq $target} {
      error "cgopt: gate $source cannot merge into itself"
    }
    edit_check_registers $model $source $registers
    set gate [dict get $model gates $source]
    if {$delete && ([llength [dict get $gate children]] > 0 || [llength [dict get $gate others]] > 0)} {
      error "cgopt: gate $source drives other gates or bypassed registers"
    }

    set target_net [dict get $model gates $target gclk_net]
    set source_net [dict get $gate gclk_net]
    set keep_nets [list $source_net $target_net]
    foreach register $registers {
      edit_reconnect_clock $model $register $target_net $keep_nets
    }
    set model [edit_give_registers $model $source $target $registers]
    set model [edit_rekey $model $target]

    if {$delete} {
      set net [edit_net $source_net]
      edit_prune_below $net
      if {[llength [edit_loads $net]] == 0} {
        odb::dbInst_destroy [edit_inst $source]
        odb::dbNet_destroy $net
        dict unset model gates $source
        set group [dict get $gate group]
        if {$group ne "" && [dict exists $model groups $group]} {
          set members {}
          foreach member [dict get $model groups $group gates] {
            if {$member ne $source} {
              lappend members $member
            }
          }
          dict set model groups $group gates $members
        }
        return $model
      }
    }
    return [edit_rekey $model $source]
  }

  # buffers hanging empty below a gated net
  proc edit_prune_below {net} {
    set net_name [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [edit_cell_kind [[$inst getMaster] getName]]
      if {$kind ne "buffer" && $kind ne "inverter"} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        continue
      }
      set below [$output getNet]
      edit_prune_below $below
      if {[llength [edit_loads $below]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
      }
    }
  }

  proc edit_move {model edit} {
    set gate [edit_gate_name $edit gate]
    if {![dict exists $model gates $gate]} {
      error "cgopt: no gate $gate in the model"
    }
    edit_place $gate [dict get $edit at]
    dict set model gates $gate xy [edit_location $gate]
    return $model
  }

  proc edit_move_register {model edit} {
    set register [dict get $edit register]
    if {![dict exists $model registers $register]} {
      error "cgopt: no register $register in the model"
    }
    edit_place $register [dict get $edit at]
    dict set model registers $register xy [edit_location $register]
    return $model
  }

  # cells an edit places, for the legalizer
  proc edit_cells {edit} {
    switch -- [dict get $edit kind] {
      clone { return [list [dict get $edit new]] }
      move { return [list [edit_gate_name $edit gate]] }
      move_register { return [list [dict get $edit register]] }
      default { return {} }
    }
  }

  # cells whose placement an edit changes, deleted gates included
  proc edit_touched {edit} {
    set cells [edit_cells $edit]
    if {[dict get $edit kind] eq "merge"} {
      lappend cells [edit_gate_name $edit gate]
    }
    return $cells
  }

  proc edit_sync_locations {model cells} {
    foreach cell $cells {
      if {[dict exists $model gates $cell]} {
        dict set model gates $cell xy [edit_location $cell]
      } elseif {[dict exists $model registers $cell]} {
        dict set model registers $cell xy [edit_location $cell]
      }
    }
    return $model
  }
}
