namespace eval ::cgopt {
  variable changes_options {
    clone {group gate new at registers expect}
    merge {group gate into registers expect}
    regroup {group gate into registers expect}
    move {group gate from at expect}
    move_register {group register from at}
    left {group gate expect reason}
  }

  # Register lists that only help replay find the gates. Lists written
  # before these existed replay on the hint alone.
  variable changes_optional {
    merge {into_holds}
    regroup {into_holds}
    move {holds}
    left {holds}
  }
  variable replay_state {}

  # writer

  # With the model of the start, an expectation whose cone was cut also gets
  # the whole cone, found through the enable net of a start gate with the
  # same cut cone. Edits leave the enable logic alone, so the net still
  # carries that cone. Carried lines are written as given, ahead of the edits.
  proc changes_write {edits file {model {}} {carried {}}} {
    variable changes_options
    variable changes_optional
    variable version
    set nets [dict create]
    if {$model ne {}} {
      dict for {name gate} [dict get $model gates] {
        set enable [dict get $gate enable]
        if {[model_cone_cut [dict get $enable leaves]]} {
          set cut [list [dict get $enable leaves] [dict get $enable signature]]
          if {![dict exists $nets $cut]} {
            dict set nets $cut [dict get $enable net]
          }
        }
      }
    }
    set channel [open $file w]
    puts $channel "# cgopt $version change list"
    foreach line $carried {
      puts $channel $line
    }
    foreach edit $edits {
      if {[dict exists $edit expect]} {
        set expect [dict get $edit expect]
        set cut [list [dict get $expect leaves] [dict get $expect signature]]
        if {[dict exists $nets $cut]} {
          set cone [model_full_cone [dict get $nets $cut]]
          if {[llength $cone] == 2} {
            dict set edit expect cone [dict create leaves [lindex $cone 0] signature [lindex $cone 1]]
          }
        }
      }
      set kind [dict get $edit kind]
      set line [list cgopt::edit $kind]
      foreach option [dict get $changes_options $kind] {
        lappend line -$option [dict get $edit $option]
      }
      if {[dict exists $changes_optional $kind]} {
        foreach option [dict get $changes_optional $kind] {
          if {[dict exists $edit $option]} {
            lappend line -$option [dict get $edit $option]
          }
        }
      }
      puts $channel $line
    }
    close $channel
  }

  # reader

  # The list is parsed as data, never evaluated, so a damaged file stops
  # replay before the first edit.
  proc changes_read {file} {
    variable changes_options
    if {![file readable $file]} {
      error "cgopt: cannot read change list $file"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel

    set commands {}
    set pending ""
    set first_line 0
    set number 0
    foreach line [split $text \n] {
      incr number
      if {$pending eq ""} {
        set first_line $number
      }
      if {[regexp {\\$} $line]} {
        append pending [string range $line 0 end-1] " "
        continue
      }
      append pending $line
      lappend commands $first_line [string trim $pending]
      set pending ""
    }
    if {[string trim $pending] ne ""} {
      error "cgopt: change list $file line $first_line: unfinished line"
    }

    set header 0
    set entries {}
    foreach {number command} $commands {
      if {$command eq ""} {
        continue
      }
      if {[string index $command 0] eq "#"} {
        if {!$header && [regexp {^#\s*cgopt\s+(\S+)\s+change list} $command]} {
          set header 1
        }
        continue
      }
      if {!$header} {
        error "cgopt: change list $file line $number: no cgopt header line before the first edit"
      }
      if {[catch {changes_parse_command $command} edit]} {
        error "cgopt: change list $file line $number: $edit"
      }
      dict set edit line $number
      lappend entries $edit
    }
    if {!$header} {
      error "cgopt: change list $file has no cgopt header line"
    }
    return $entries
  }

  proc changes_parse_command {command} {
    if {![string is list $command]} {
      error "not a list of words"
    }
    set name [lindex $command 0]
    if {$name ne "cgopt::edit" && $name ne "::cgopt::edit"} {
      error "expected cgopt::edit, found [list $name]"
    }
    return [changes_parse [lindex $command 1] [lrange $command 2 end]]
  }

  proc changes_parse {kind arguments} {
    variable changes_options
    variable changes_optional
    if {![dict exists $changes_options $kind]} {
      error "unknown edit kind [list $kind]"
    }
    set required [dict get $changes_options $kind]
    set allowed $required
    if {[dict exists $changes_optional $kind]} {
      lappend allowed {*}[dict get $changes_optional $kind]
    }
    if {[llength $arguments] % 2 != 0} {
      error "option without a value in $kind"
    }
    set edit [dict create kind $kind]
    foreach {option value} $arguments {
      set field [string range $option 1 end]
      if {[string index $option 0] ne "-" || [lsearch -exact $allowed $field] < 0} {
        error "unknown option [list $option] for $kind"
      }
      dict set edit $field $value
    }
    foreach field $allowed {
      if {![dict exists $edit $field]} {
        if {$field in $required} {
          error "$kind needs -$field"
        }
        continue
      }
      set value [dict get $edit $field]
      switch -- $field {
        gate - into {
          if {![string is list $value] || [llength $value] != 2 || [lindex $value 0] eq ""} {
            error "-$field must be {KEY HINT}"
          }
        }
        at - from {
          if {![string is list $value] || [llength $value] != 2
              || ![string is double -strict [lindex $value 0]]
              || ![string is double -strict [lindex $value 1]]} {
            error "-$field must be {X Y} in microns"
          }
        }
        registers {
          if {![string is list $value] || [llength $value] == 0} {
            error "-registers must list at least one register"
          }
        }
        holds - into_holds {
          if {![string is list $value]} {
            error "-$field must be a list of registers"
          }
        }
        expect {
          if {![string is list $value] || [llength $value] % 2 != 0} {
            error "-expect must be a dictionary"
          }
          foreach key {master leaves signature driver test} {
            if {![dict exists $value $key]} {
              error "-expect has no $key"
            }
          }
          if {[llength [dict get $value test]] % 2 != 0} {
            error "-expect test must pair modes with records"
          }
          if {[dict exists $value cone]} {
            set cone [dict get $value cone]
            if {![string is list $cone] || [llength $cone] % 2 != 0
                || ![dict exists $cone leaves] || ![dict exists $cone signature]} {
              error "-expect cone must give leaves and signature"
            }
          }
        }
        group - new - register {
          if {[string trim $value] eq "" || [llength $value] != 1} {
            error "-$field must be one word"
          }
        }
        reason {
          if {$value ni {rejected_skew rejected_confirmation}} {
            error "-reason must be rejected_skew or rejected_confirmation, not [list $value]"
          }
        }
      }
    }
    return $edit
  }

  # free space for replayed locations

  proc changes_index_build {} {
    variable replay_state
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      set site [$row getSite]
      set count [$row getSiteCount]
      set spacing [$row getSpacing]
      dict lappend rows $y [list $x [expr {$x + $count * $spacing}] $spacing [$site getHeight]]
    }
    dict set replay_state rows $rows
    dict set replay_state row_ys [lsort -integer [dict keys $rows]]
    dict set replay_state cells {}
    dict set replay_state cell_rows {}
    foreach inst [$block getInsts] {
      changes_index_add $inst
    }
  }

  proc changes_index_rows {y_min y_max} {
    variable replay_state
    set ys {}
    foreach y [dict get $replay_state row_ys] {
      if {$y >= $y_min && $y < $y_max} {
        lappend ys $y
      }
    }
    return $ys
  }

  proc changes_index_add {inst} {
    variable replay_state
    if {![$inst isPlaced]} {
      return
    }
    set box [$inst getBBox]
    set name [edit_plain [$inst getName]]
    set ys [changes_index_rows [$box yMin] [$box yMax]]
    foreach y $ys {
      set row {}
      if {[dict exists $replay_state cells $y]} {
        set row [dict get $replay_state cells $y]
      }
      lappend row [list $name [$box xMin] [$box xMax]]
      dict set replay_state cells $y $row
    }
    dict set replay_state cell_rows $name $ys
  }

  proc changes_index_refresh {names} {
    variable replay_state
    set block [ord::get_db_block]
    foreach name $names {
      set plain [edit_plain $name]
      if {[dict exists $replay_state cell_rows $plain]} {
        foreach y [dict get $replay_state cell_rows $plain] {
          set kept {}
          foreach entry [dict get $replay_state cells $y] {
            if {[lindex $entry 0] ne $plain} {
              lappend kept $entry
            }
          }
          dict set replay_state cells $y $kept
        }
        dict unset replay_state cell_rows $plain
      }
      set inst [edit_find Inst $name]
      if {$inst ne "NULL"} {
        changes_index_add $inst
      }
    }
  }

  # on the site grid, clear of cells this group does not move
  proc changes_free {master xy ignore} {
    variable replay_state
    set ignore [lmap name $ignore {edit_plain $name}]
    set x0 [edit_dbu [lindex $xy 0]]
    set y0 [edit_dbu [lindex $xy 1]]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set rows [dict get $replay_state rows]
    if {![dict exists $rows $y0]} {
      return 0
    }
    set on_grid 0
    foreach segment [dict get $rows $y0] {
      lassign $segment start end spacing
      if {$x0 >= $start && $x1 <= $end && ($x0 - $start) % $spacing == 0} {
        set on_grid 1
      }
    }
    if {!$on_grid} {
      return 0
    }
    foreach y [changes_index_rows $y0 $y1] {
      if {![dict exists $replay_state cells $y]} {
        continue
      }
      foreach entry [dict get $replay_state cells $y] {
        lassign $entry name left right
        if {$left < $x1 && $x0 < $right && [lsearch -exact $ignore $name] < 0} {
          return 0
        }
      }
    }
    return 1
  }

  # A stored location goes to the nearest site of the nearest row, at most
  # half a site or half a row away, so a list written by hand need not be
  # on the site grid. Empty when no row segment is there.
  proc changes_snap {master xy} {
    variable replay_state
    set x [edit_dbu [lindex $xy 0]]
    set y [edit_dbu [lindex $xy 1]]
    set width [$master getWidth]
    set rows [dict get $replay_state rows]
    set row_y ""
    foreach candidate [dict get $replay_state row_ys] {
      if {$row_y eq "" || abs($candidate - $y) < abs($row_y - $y)} {
        set row_y $candidate
      }
    }
    if {$row_y eq ""} {
      return {}
    }
    set height [lindex [dict get $rows $row_y] 0 3]
    if {2 * abs($row_y - $y) > $height} {
      return {}
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment start end spacing
      set site_x [expr {$start + round(double($x - $start) / $spacing) * $spacing}]
      if {2 * abs($site_x - $x) <= $spacing && $site_x >= $start && $site_x + $width <= $end} {
        return [list [edit_microns $site_x] [edit_microns $row_y]]
      }
    }
    return {}
  }

  # gate resolution

  proc changes_same_list {first second} {
    return [expr {[lsort $first] eq [lsort $second]}]
  }

  # Returns the gate found, or a reason and its detail, and a note that names
  # the rule whenever the match rests on less than register overlap or on the
  # full cone.
  proc changes_resolve {model reference registers expect exclude} {
    lassign [changes_resolve_gate $model $reference $registers $expect $exclude] name reason detail note full
    if {$name ne "" && $name in $full} {
      set full_note "enable of $name matched on the full cone"
      set note [expr {$note eq "" ? $full_note : "$note; $full_note"}]
    }
    return [list $name $reason $detail $note]
  }

  # The gates that the evidence points at, the hint and the gates that hold
  # its registers, are also compared on the full cone when the cut cone
  # differs and the list records the full one. No other gate's full cone is
  # walked, to keep replay cheap on a large block.
  proc changes_full_matches {model hint registers expect exclude candidates} {
    if {![dict exists $expect cone]} {
      return {}
    }
    set pointed {}
    if {[dict exists $model gates $hint]} {
      lappend pointed $hint
    }
    foreach register $registers {
      if {[dict exists $model registers $register]} {
        set holder [dict get $model registers $register gate]
        if {$holder ne "" && $holder ni $pointed} {
          lappend pointed $holder
        }
      }
    }
    set leaves [dict get $expect cone leaves]
    set signature [dict get $expect cone signature]
    set matches {}
    foreach name $pointed {
      if {$name in $exclude || $name in $candidates} {
        continue
      }
      set cone [model_full_cone [dict get $model gates $name enable net]]
      if {[llength $cone] == 2 && [changes_same_list [lindex $cone 0] $leaves] && [lindex $cone 1] eq $signature} {
        lappend matches $name
      }
    }
    return $matches
  }

  proc changes_resolve_gate {model reference registers expect exclude} {
    lassign $reference key hint
    set leaves [dict get $expect leaves]
    set signature [dict get $expect signature]
    set candidates {}
    dict for {name gate} [dict get $model gates] {
      if {$name in $exclude} {
        continue
      }
      set enable [dict get $gate enable]
      if {[changes_same_list [dict get $enable leaves] $leaves]
          && [dict get $enable signature] eq $signature} {
        lappend candidates $name
      }
    }
    set full [changes_full_matches $model $hint $registers $expect $exclude $candidates]
    lappend candidates {*}$full
    set function "enable leaves and signature"
    if {[dict exists $expect cone]} {
      set function "enable function, on the cut cone or the full cone"
    }

    if {[llength $registers] == 0} {
      # With no registers to go by, the hint is the best evidence, so a hint
      # that names a gate whose enable changed fails the precondition rather
      # than sending the edit to another gate of that enable.
      if {[dict exists $model gates $hint] && $hint ni $candidates && $hint ni $exclude} {
        return [list "" precondition_enable "gate $hint does not have the expected $function" "" $full]
      }
      if {[llength $candidates] == 0} {
        return [list "" gate_not_found "no gate has the expected $function" "" $full]
      }
      set tied $candidates
      set why "the line lists no registers"
    } else {
      set best 0
      set tied {}
      foreach name $candidates {
        set overlap 0
        foreach register [dict get $model gates $name registers] {
          if {$register in $registers} {
            incr overlap
          }
        }
        if {$overlap == 0} {
          continue
        }
        if {$overlap > $best} {
          set best $overlap
          set tied [list $name]
        } elseif {$overlap == $best} {
          lappend tied $name
        }
      }
      if {[llength $tied] == 0} {
        return [concat [changes_unmatched $model $hint $registers $candidates $exclude $function] [list $full]]
      }
      if {[llength $tied] == 1} {
        return [list [lindex $tied 0] "" "" "" $full]
      }
      set why "[llength $tied] gates tie on register overlap"
    }

    # tie rules
    if {$hint in $tied} {
      return [list $hint "" "" "gate $hint matched by name ($why)" $full]
    }
    set keyed [lmap name $tied {expr {[dict get $model gates $name key] eq $key ? $name : [continue]}}]
    if {[llength $keyed] == 1} {
      return [list [lindex $keyed 0] "" "" "gate [lindex $keyed 0] matched by stable key ($why)" $full]
    }
    set prefix [changes_key_prefix $key]
    set banked [lmap name $tied {
      expr {[changes_key_prefix [dict get $model gates $name key]] eq $prefix ? $name : [continue]}
    }]
    if {[llength $banked] == 1} {
      return [list [lindex $banked 0] "" "" "gate [lindex $banked 0] matched by register prefix ($why)" $full]
    }
    set rules "neither the name $hint, the key nor its register prefix picks one of [join $tied {, }]"
    if {[llength $registers] == 0} {
      return [list "" gate_not_found "[llength $tied] gates have the expected enable function, $why, and $rules" "" $full]
    }
    return [list "" gate_ambiguous "$why and $rules" "" $full]
  }

  # no candidate holds a register of the evidence
  proc changes_unmatched {model hint registers candidates exclude function} {
    set existing [lmap register $registers {expr {[dict exists $model registers $register] ? $register : [continue]}}]
    if {[llength $existing] == 0} {
      return [list "" register_missing "none of the [llength $registers] registers of the line exists" ""]
    }
    if {$hint in $candidates} {
      set clocks [dict get $model gates $hint clock]
      set other 1
      foreach register $existing {
        if {[llength [changes_clock_differs $model $register $clocks]] == 0} {
          set other 0
        }
      }
      if {$other} {
        return [list "" register_clock "gate $hint has the expected enable function, and the registers of the line are in another clock" ""]
      }
      return [list "" register_missing "gate $hint has the expected enable function but holds none of the registers of the line" ""]
    }
    set counts {}
    foreach register $existing {
      set holder [dict get $model registers $register gate]
      if {$holder ne "" && $holder ni $exclude} {
        dict incr counts $holder
      }
    }
    set holder ""
    set most 0
    dict for {name count} $counts {
      if {$count > $most} {
        set holder $name
        set most $count
      }
    }
    if {$holder ne ""} {
      return [list "" precondition_enable "gate $holder, which holds $most of the registers, does not have the expected $function" ""]
    }
    return [list "" gate_not_found "no gate with the expected $function holds a register of the line" ""]
  }

  proc changes_key_prefix {key} {
    return [join [lrange [split $key /] 0 end-2] /]
  }

  proc changes_register_clocks {model register} {
    set clocks {}
    dict for {mode path} [dict get $model registers $register path] {
      dict set clocks $mode [dict get $path root]
    }
    return $clocks
  }

  # the first mode in which the register has another root clock, as
  # {MODE FOUND EXPECTED}, or empty
  proc changes_clock_differs {model register clocks} {
    dict for {mode clock} [changes_register_clocks $model $register] {
      if {[dict exists $clocks $mode] && [dict get $clocks $mode] ne "" && [dict get $clocks $mode] ne $clock} {
        return [list $mode $clock [dict get $clocks $mode]]
      }
    }
    return {}
  }

  proc changes_preconditions {model name expect} {
    set gate [dict get $model gates $name]
    if {[dict get $gate fixed] ne ""} {
      return [list [dict get $gate fixed] "gate $name is fixed"]
    }
    if {[dict get $gate master] ne [dict get $expect master]} {
      return [list precondition_master "gate $name is [dict get $gate master], expected [dict get $expect master]"]
    }
    set function_mode [lindex [dict keys [dict get $model modes]] 0]
    set driver ""
    if {[dict exists $gate driver $function_mode]} {
      set driver [dict get $gate driver $function_mode]
    }
    if {$driver ne [dict get $expect driver]} {
      return [list precondition_driver "gate $name is driven by $driver, expected [dict get $expect driver]"]
    }
    dict for {mode record} [dict get $expect test] {
      if {![dict exists $gate test $mode] || [dict get $gate test $mode] ne $record} {
        set found [expr {[dict exists $gate test $mode] ? [dict get $gate test $mode] : "none"}]
        return [list precondition_test "gate $name test enable in $mode is $found, expected $record"]
      }
    }
    return {}
  }

  # merge-group test on the netlist at hand
  proc changes_same_group {model first second} {
    set one [dict get $model gates $first]
    set two [dict get $model gates $second]
    if {[dict get $two fixed] ne ""} {
      return [list [dict get $two fixed] "gate $second is fixed"]
    }
    set enable_one [dict get $one enable]
    set enable_two [dict get $two enable]
    if {[dict get $enable_one class] ne [dict get $enable_two class]
        || [dict get $enable_one polarity] ne [dict get $enable_two polarity]} {
      return [list precondition_enable "gates $first and $second have different enables"]
    }
    set group [dict get $one group]
    if {$group eq "" || $group ne [dict get $two group]} {
      return [list group_changed "gates $first and $second are no longer in one merge group"]
    }
    return {}
  }

  # change-list entry point

  proc edit {kind args} {
    variable replay_state
    if {![dict exists $replay_state model]} {
      error "cgopt::edit runs only inside replay_clock_gate_changes"
    }
    set edit [changes_parse $kind $args]
    set model [dict get $replay_state model]
    set outcome [dict create edit $edit status skipped reason "" detail "" registers_missing {}]
    set notes {}

    # resolution and preconditions
    set resolved $edit
    if {$kind eq "move_register"} {
      set register [dict get $edit register]
      if {![dict exists $model registers $register]} {
        return [changes_outcome $outcome register_missing "no register $register"]
      }
      if {[dict get $model registers $register fixed] ne ""} {
        return [changes_outcome $outcome [dict get $model registers $register fixed] "register $register is fixed"]
      }
      if {![dict exists $replay_state group_clock]} {
        dict set replay_state group_clock [changes_register_clocks $model $register]
      }
      set differs [changes_clock_differs $model $register [dict get $replay_state group_clock]]
      if {[llength $differs] > 0} {
        lassign $differs mode found expected
        return [changes_outcome $outcome register_clock "register $register is in clock $found in mode $mode, its group in $expected"]
      }
    } else {
      set registers [expr {[dict exists $edit registers] ? [dict get $edit registers] : {}}]
      set evidence $registers
      if {$kind in {move left} && [dict exists $edit holds]} {
        set evidence [dict get $edit holds]
      }
      lassign [changes_resolve $model [dict get $edit gate] $evidence [dict get $edit expect] {}] name reason detail note
      if {$name eq ""} {
        return [changes_outcome $outcome $reason $detail]
      }
      dict set resolved gate [list [lindex [dict get $edit gate] 0] $name]
      dict set outcome edit $resolved
      if {$note ne ""} {
        lappend notes $note
      }
      set failure [changes_preconditions $model $name [dict get $edit expect]]
      if {[llength $failure] > 0} {
        return [changes_outcome $outcome {*}$failure]
      }
      if {![dict exists $replay_state group_clock]} {
        dict set replay_state group_clock [dict get $model gates $name clock]
      }
      if {$kind eq "left"} {
        lappend notes "left alone by the run that wrote the list"
        return [changes_outcome $outcome [dict get $edit reason] [join $notes "; "] left]
      }

      if {$kind eq "merge" || $kind eq "regroup"} {
        set target_evidence [expr {[dict exists $edit into_holds] ? [dict get $edit into_holds] : {}}]
        lassign [changes_resolve $model [dict get $edit into] $target_evidence [dict get $edit expect] [list $name]] target reason detail note
        if {$target eq ""} {
          return [changes_outcome $outcome $reason "target: $detail"]
        }
        if {$note ne ""} {
          lappend notes [regsub {^gate } $note {target }]
        }
        set failure [changes_same_group $model $name $target]
        if {[llength $failure] > 0} {
          return [changes_outcome $outcome {*}$failure]
        }
        set gate [dict get $model gates $name]
        if {$kind eq "merge" && [llength [concat [dict get $gate children] [dict get $gate others]]] > 0} {
          return [changes_outcome $outcome precondition_sinks \
            "gate $name drives child gates or registers behind a clock mux or inverter ([join [concat [dict get $gate children] [dict get $gate others]] {, }])"]
        }
        dict set resolved into [list [lindex [dict get $edit into] 0] $target]
        dict set outcome edit $resolved
      }

      if {$kind eq "clone"} {
        set new [dict get $edit new]
        if {[edit_find Inst $new] ne "NULL" || [edit_find Net ${new}_gclk] ne "NULL"} {
          return [changes_outcome $outcome name_taken "instance or net of $new exists"]
        }
      }

      # A register that left the gate for another clock is told apart from
      # one that is gone or sits on another gate of the same clock.
      if {$kind ne "move"} {
        set clocks [dict get $model gates $name clock]
        set present {}
        set missing {}
        foreach register $registers {
          if {![dict exists $model registers $register]} {
            lappend missing $register register_missing "no register $register"
            continue
          }
          set record [dict get $model registers $register]
          if {[dict get $record gate] eq $name && [dict get $record direct] && [dict get $record fixed] eq ""} {
            lappend present $register
            continue
          }
          set differs {}
          if {[dict get $record gate] ne $name} {
            set differs [changes_clock_differs $model $register $clocks]
          }
          if {[llength $differs] > 0} {
            lassign $differs mode found expected
            lappend missing $register register_clock "register $register is in clock $found in mode $mode, gate $name in $expected"
          } elseif {[dict get $record fixed] ne ""} {
            lappend missing $register [dict get $record fixed] "register $register is fixed"
          } elseif {[dict get $record gate] eq $name} {
            lappend missing $register register_missing "register $register sits behind a clock mux or inverter of $name"
          } else {
            set holder [expr {[dict get $record gate] eq "" ? "no gate" : [dict get $record gate]}]
            lappend missing $register register_missing "register $register is on $holder, not on $name"
          }
        }
        dict set outcome registers_missing $missing
        if {[llength $present] == 0} {
          set reasons [lsort -unique [lmap {register reason detail} $missing {set reason}]]
          set reason [expr {[llength $reasons] == 1 ? [lindex $reasons 0] : "register_missing"}]
          return [changes_outcome $outcome $reason "none of the registers can move from gate $name"]
        }
        dict set resolved registers $present
      }
    }

    # The replay's own change list records the edit as made on the netlist
    # at hand, not as the old list gave it.
    if {$kind ne "move_register"} {
      set name [lindex [dict get $resolved gate] 1]
      dict set resolved gate [list [dict get $model gates $name key] $name]
      dict set resolved expect [cgopt_expect $model $name]
      if {[dict exists $resolved into]} {
        set target [lindex [dict get $resolved into] 1]
        dict set resolved into [list [dict get $model gates $target key] $target]
        dict set resolved into_holds [dict get $model gates $target registers]
      }
      if {$kind eq "move"} {
        dict set resolved holds [dict get $model gates $name registers]
      }
    }

    # location
    set ignore [dict get $replay_state movers]
    set cell ""
    switch -- $kind {
      clone {
        set master [[edit_inst [lindex [dict get $resolved gate] 1]] getMaster]
        set cell [dict get $edit new]
        set stored 1
      }
      move {
        set cell [lindex [dict get $resolved gate] 1]
        set master [[edit_inst $cell] getMaster]
        set stored [changes_at_from $cell [dict get $edit from]]
        dict set resolved from [edit_location $cell]
      }
      move_register {
        set cell [dict get $edit register]
        set master [[edit_inst $cell] getMaster]
        set stored [changes_at_from $cell [dict get $edit from]]
        dict set resolved from [edit_location $cell]
      }
    }
    set target {}
    set why ""
    if {$cell ne ""} {
      if {!$stored} {
        set why "$cell is not at its recorded location"
      } else {
        set snapped [changes_snap $master [dict get $edit at]]
        if {$snapped eq {} || ![changes_free $master $snapped [concat $ignore [list $cell]]]} {
          set why "the stored target of $cell is taken or off the rows"
        } else {
          set target $snapped
        }
      }
    }

    # apply, at the stored target first
    set made 0
    set reason ""
    if {$cell eq "" || $target ne {}} {
      if {$cell ne ""} {
        dict set resolved at $target
      }
      lassign [changes_make $model $resolved] made model
      if {!$made && $cell eq ""} {
        return [changes_outcome $outcome no_legal_space "a bin under the cells of the edit is over its limit"]
      }
      if {!$made} {
        set why "$cell at its stored target leaves a bin over its limit"
      }
    }
    if {!$made} {
      set width [edit_microns [$master getWidth]]
      if {[catch {place_find [dict get $edit at] $width} spot options]} {
        if {$spot ne "no_legal_space"} {
          return -options $options $spot
        }
        return [changes_outcome $outcome no_legal_space "$why, and no row gap near [dict get $edit at] keeps its bin under the limit"]
      }
      dict set resolved at $spot
      lassign [changes_make $model $resolved] made model
      if {!$made} {
        return [changes_outcome $outcome no_legal_space "$why, and at $spot a bin is over its limit"]
      }
      lappend notes "$why, placed at $spot"
      set reason re_placed
    }
    dict set replay_state model $model
    dict set outcome edit $resolved
    if {[dict exists $resolved into]} {
      set notes [linsert $notes 0 "into [lindex [dict get $resolved into] 1]"]
    }
    return [changes_outcome $outcome $reason [join $notes "; "] applied]
  }

  # An edit in a journal of its own, kept only when every bin under its
  # cells stays at or under its limit.
  proc changes_make {model edit} {
    set touched [edit_touched $edit]
    journal_begin
    set after [edit_apply $model $edit]
    place_map_update $touched
    # only the bins under the placed cells can have risen, so only those are
    # measured, which keeps the check cheap on a large block
    set under [place_bins_under [edit_cells $edit]]
    if {[llength $under] == 0 || [llength [place_bins_over $under]] == 0} {
      journal_commit
      changes_index_refresh $touched
      return [list 1 $after]
    }
    journal_undo
    place_map_update $touched
    changes_index_refresh $touched
    return [list 0 $model]
  }

  proc changes_outcome {outcome reason detail {status skipped}} {
    dict set outcome status $status
    dict set outcome reason $reason
    dict set outcome detail $detail
    return $outcome
  }

  proc changes_at_from {cell from} {
    lassign [[edit_inst $cell] getLocation] x y
    return [expr {$x == [edit_dbu [lindex $from 0]] && $y == [edit_dbu [lindex $from 1]]}]
  }

  # cells that later edits of the group will move away
  proc changes_movers {entries} {
    set movers {}
    foreach entry $entries {
      switch -- [dict get $entry kind] {
        move { lappend movers [lindex [dict get $entry gate] 1] }
        move_register { lappend movers [dict get $entry register] }
      }
    }
    return $movers
  }

  # replay

  proc changes_entry_arguments {entry} {
    variable changes_options
    variable changes_optional
    set kind [dict get $entry kind]
    set options [dict get $changes_options $kind]
    if {[dict exists $changes_optional $kind]} {
      lappend options {*}[dict get $changes_optional $kind]
    }
    set arguments {}
    foreach option $options {
      if {[dict exists $entry $option]} {
        lappend arguments -$option [dict get $entry $option]
      }
    }
    return $arguments
  }

  # The report and the decisions are written before the journal is
  # committed, so a replay that cannot write them leaves the database as
  # loaded too.
  proc replay {file options} {
    variable replay_state
    set entries [changes_read $file]
    set start [cgopt_start $options 1]
    set reference_tree [dict get $start reference_tree]
    set skew_tree [dict get $start skew_tree]
    set model [dict get $start model]
    set outcomes {}
    set replayed {}

    set groups {}
    set previous ""
    foreach entry $entries {
      set group [dict get $entry group]
      if {[llength $groups] == 0 || $group ne $previous} {
        lappend groups [list $entry]
      } else {
        lset groups end [concat [lindex $groups end] [list $entry]]
      }
      set previous $group
    }

    journal_begin
    set replay_state [dict create model $model movers {}]
    if {[catch {
      cgopt_step edit {
        changes_index_build
        foreach members $groups {
          set before [dict get $replay_state model]
          dict unset replay_state group_clock
          set group_outcomes {}
          set applied {}
          journal_begin
          for {set i 0} {$i < [llength $members]} {incr i} {
            set entry [lindex $members $i]
            dict set replay_state movers [changes_movers [lrange $members [expr {$i + 1}] end]]
            set outcome [cgopt::edit [dict get $entry kind] {*}[changes_entry_arguments $entry]]
            dict set outcome line [dict get $entry line]
            lappend group_outcomes $outcome
            if {[dict get $outcome status] eq "applied"} {
              lappend applied [dict replace [dict get $outcome edit] line [dict get $entry line]]
            }
          }

          set model [dict get $replay_state model]
          set verdict {1 {} {}}
          if {[llength $applied] > 0} {
            lassign [cgopt_settle $model $applied] model applied
            changes_index_refresh [cgopt_edit_cells $applied]
            if {[cgopt_bins_ok]} {
              set verdict [accept_group $model $applied [dict get $start reference] [dict get $options margin_ps]]
            } else {
              set verdict [list 0 no_legal_space [list "a bin is over its limit once the group is legalized"]]
            }
          }
          if {[lindex $verdict 0]} {
            journal_commit
            place_map_update [cgopt_touched $applied]
            set replayed [concat $replayed $applied]
          } else {
            journal_undo
            set model $before
            place_map_update [cgopt_touched $applied]
            changes_index_refresh [cgopt_touched $applied]
            cgopt_refresh $model [dict get $start latency]
            set marked {}
            foreach outcome $group_outcomes {
              if {[dict get $outcome status] eq "applied"} {
                set outcome [changes_outcome $outcome [lindex $verdict 1] \
                  [join [lrange [lindex $verdict 2] 0 2] "; "] rejected]
              }
              lappend marked $outcome
            }
            set group_outcomes $marked
          }
          dict set replay_state model $model
          set outcomes [concat $outcomes $group_outcomes]
        }
      }
      cgopt_step modes {
        set groups [replay_groups $replayed]
        lassign [cgopt_accept_modes $start $model $groups] model groups
      }
      cgopt_step confirm {
        set tree $reference_tree
        set skew $skew_tree
        set reference_tree {}
        set skew_tree {}
        lassign [confirm_run $start $model $groups $tree $skew] model groups
      }
      set replayed [cgopt_group_edits $groups]
      set outcomes [replay_mark $outcomes $groups]
      set final [cgopt_finish $start $model]
      set result [dict create start $start final $final outcomes $outcomes edits $replayed groups $groups]
      cgopt_step write {
        replay_report_write $result [dict get $options output_dir]
      }
    } message options_out]} {
      confirm_abandon $reference_tree
      confirm_abandon $skew_tree
      set replay_state {}
      journal_undo_all
      catch {cgopt_refresh [dict get $start model] [dict get $start latency]}
      cgopt_scratch failed
      return -options $options_out $message
    }
    cgopt_scratch ok
    set replay_state {}
    journal_commit
    return $result
  }

  proc replay_groups {edits} {
    set members {}
    foreach edit $edits {
      dict lappend members [dict get $edit group] $edit
    }
    set groups {}
    dict for {id list} $members {
      lappend groups [dict create id $id reason "" edits $list power_before 0.0 power_after 0.0]
    }
    return $groups
  }

  # outcomes of the edits that acceptance in the other modes or confirmation
  # took out
  proc replay_mark {outcomes groups} {
    set kept {}
    set taken {}
    set untried {}
    foreach group $groups {
      set id [dict get $group id]
      dict set kept $id [lmap edit [dict get $group edits] {dict get $edit kind}]
      if {[dict exists $group untried]} {
        dict set untried $id 1
      }
      if {[dict get $group reason] ne ""} {
        dict set taken $id [list [dict get $group reason] [dict get $group failures]]
      } elseif {[dict exists $group reduced]} {
        dict set taken $id [list [dict get $group reduced] [dict get $group failures]]
      }
    }
    set marked {}
    foreach outcome $outcomes {
      set edit [dict get $outcome edit]
      set id [dict get $edit group]
      if {[dict get $outcome status] eq "applied" && [dict exists $taken $id]} {
        set kinds [dict get $kept $id]
        if {[llength $kinds] == 0 || ([dict get $edit kind] eq "move_register" && "move_register" ni $kinds)} {
          lassign [dict get $taken $id] reason failures
          set outcome [changes_outcome $outcome $reason [join $failures "; "] rejected]
          if {[dict exists $untried $id]} {
            dict set outcome untried 1
          }
        }
      }
      lappend marked $outcome
    }
    return $marked
  }

  # gates that an edit names, as they stand after replay
  proc replay_edit_gates {model edit} {
    set names {}
    switch -- [dict get $edit kind] {
      clone { set names [list [lindex [dict get $edit gate] 1] [dict get $edit new]] }
      merge - regroup { set names [list [lindex [dict get $edit gate] 1] [lindex [dict get $edit into] 1]] }
      move - left { set names [list [lindex [dict get $edit gate] 1]] }
      move_register {
        set register [dict get $edit register]
        if {[dict exists $model registers $register gate]} {
          set names [list [dict get $model registers $register gate]]
        }
      }
    }
    return [lmap name $names {expr {[dict exists $model gates $name] ? $name : [continue]}}]
  }

  # Kept groups and those that a tree took out are decisions taken. Groups
  # undone by acceptance or for want of space, or left out when the skew
  # search ran out of time, are left to the next run, which may find another
  # decision.
  proc replay_decisions {result} {
    set model [dict get $result final model]
    set rows {}
    set seen {}
    foreach outcome [dict get $result outcomes] {
      if {[dict exists $outcome untried]} {
        continue
      }
      set status [dict get $outcome status]
      set reason [dict get $outcome reason]
      if {$status eq "applied"} {
        set decided kept
      } elseif {$status in {rejected left} && $reason in {rejected_skew rejected_confirmation}} {
        set decided $reason
      } else {
        continue
      }
      set edit [dict get $outcome edit]
      foreach gate [replay_edit_gates $model $edit] {
        if {![dict exists $seen $gate]} {
          dict set seen $gate 1
          lappend rows [list $gate [dict get $edit group] [dict get $outcome line] $decided]
        }
      }
    }

    # cells that the legalizer moved for a kept group have no line
    foreach group [dict get $result groups] {
      foreach edit [dict get $group edits] {
        foreach gate [replay_edit_gates $model $edit] {
          if {![dict exists $seen $gate]} {
            dict set seen $gate 1
            lappend rows [list $gate [dict get $edit group] "" kept]
          }
        }
      }
    }
    return $rows
  }

  proc replay_report_write {result dir} {
    file mkdir $dir
    set rows {}
    foreach outcome [dict get $result outcomes] {
      set edit [dict get $outcome edit]
      set gate ""
      if {[dict exists $edit gate]} {
        set gate [lindex [dict get $edit gate] 1]
      } elseif {[dict exists $edit register]} {
        set gate [dict get $edit register]
      }
      lappend rows [list [dict get $outcome line] [dict get $edit group] [dict get $edit kind] $gate \
        [dict get $outcome status] [dict get $outcome reason] [dict get $outcome detail]]
      foreach {register reason detail} [dict get $outcome registers_missing] {
        lappend rows [list [dict get $outcome line] [dict get $edit group] register $register \
          skipped $reason $detail]
      }
    }

    set channel [open [file join $dir replay.tsv] w]
    puts $channel [join {line group kind object status reason detail} \t]
    foreach row $rows {
      puts $channel [join $row \t]
    }
    close $channel

    # counts per status, then per status and reason
    set counts {}
    foreach row $rows {
      lassign $row - - - - status reason
      dict incr counts [list $status all]
      if {$reason ne ""} {
        dict incr counts [list $status $reason]
      }
    }
    set channel [open [file join $dir replay_counts.tsv] w]
    puts $channel [join {status cause count} \t]
    dict for {key count} $counts {
      puts $channel [join [concat $key $count] \t]
    }
    close $channel

    set channel [open [file join $dir replay.txt] w]
    puts $channel [format "%-6s %-8s %-14s %-32s %-10s %-20s %s" line group kind object status reason detail]
    foreach row $rows {
      puts $channel [format "%-6s %-8s %-14s %-32s %-10s %-20s %s" {*}$row]
    }
    puts $channel ""
    puts $channel "Outcomes"
    dict for {key count} $counts {
      lassign $key status cause
      puts $channel [format "  %-10s %-22s %6d" $status $cause $count]
    }
    puts $channel ""
    set final [dict get $result final]
    dict set final start [dict get $result start summaries]
    report_invariants $channel $final
    close $channel

    set decisions [replay_decisions $result]
    set channel [open [file join $dir decisions.tsv] w]
    puts $channel [join {gate group line outcome} \t]
    foreach row $decisions {
      puts $channel [join $row \t]
    }
    close $channel

    changes_write [replay_changes $result $decisions] [file join $dir changes.tcl] [dict get $result start model]
  }

  # The edits that the replayed block holds, in the order of the old list,
  # then a left line for every gate that a tree took out. Groups get the
  # prefix r, so that they never share a name with a group of the run that
  # follows.
  proc replay_changes {result decisions} {
    set model [dict get $result final model]
    set ordered {}
    foreach group [dict get $result groups] {
      set edits [dict get $group edits]
      set lines [lmap edit $edits {expr {[dict exists $edit line] ? [dict get $edit line] : [continue]}}]
      if {[llength $lines] > 0} {
        lappend ordered [list [tcl::mathfunc::min {*}$lines] $edits]
      }
    }
    set entries {}
    foreach item [lsort -integer -index 0 $ordered] {
      foreach edit [lindex $item 1] {
        dict set edit group r[dict get $edit group]
        lappend entries $edit
      }
    }

    foreach row $decisions {
      lassign $row gate group line outcome
      if {$outcome ni {rejected_skew rejected_confirmation}} {
        continue
      }
      lappend entries [dict create kind left group r$group gate [list [dict get $model gates $gate key] $gate] \
        holds [dict get $model gates $gate registers] expect [cgopt_expect $model $gate] reason $outcome]
    }
    return $entries
  }

  # the run's own record of groups its trees undid, for the change list
  proc changes_left_entries {model groups} {
    set entries {}
    foreach group $groups {
      set reason [dict get $group reason]
      set id [dict get $group id]
      if {$reason ni {rejected_skew rejected_confirmation} || [llength [dict get $group edits]] > 0
          || [dict exists $group untried] || ![dict exists $model groups $id gates]} {
        continue
      }
      foreach gate [dict get $model groups $id gates] {
        lappend entries [dict create kind left group $id gate [list [dict get $model gates $gate key] $gate] \
          holds [dict get $model gates $gate registers] expect [cgopt_expect $model $gate] reason $reason]
      }
    }
    return $entries
  }

  # decisions of a replay, read by the run on the replayed block

  proc changes_decisions_read {file} {
    if {![file readable $file]} {
      error "cgopt: cannot read the decisions file $file"
    }
    set channel [open $file r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne [join {gate group line outcome} \t]} {
      error "cgopt: $file is not the decisions file of a replay, its first line is not the header gate, group, line, outcome"
    }
    set gates {}
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line \t]
      if {[llength $fields] != 4 || [lindex $fields 0] eq ""} {
        error "cgopt: decisions file $file line $number: expected a gate name and three more fields"
      }
      lappend gates [lindex $fields 0]
    }
    return $gates
  }

  # The replay writes its change list beside its decisions. The run keeps
  # its lines, as written, ahead of its own.
  proc changes_carried_read {decisions} {
    set file [file join [file dirname $decisions] changes.tcl]
    if {![file exists $file]} {
      error "cgopt: no change list $file beside the decisions file $decisions, where the replay writes it"
    }
    if {![file isfile $file] || ![file readable $file]} {
      error "cgopt: the change list $file beside the decisions file $decisions is not a readable file"
    }
    if {[catch {
      changes_read $file
      set channel [open $file r]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
    } message]} {
      error "cgopt: the change list of the replay beside the decisions file $decisions is refused: [regsub {^cgopt: } $message {}]"
    }
    set header [lsearch -regexp $lines {^\s*#\s*cgopt\s+(\S+)\s+change list}]
    return [lrange $lines [expr {$header + 1}] end]
  }

  # Fixed gates form no merge group, so no decision, skew tree or
  # confirmation tree of the run can take up a listed gate again.
  proc changes_decisions_apply {model file} {
    set gates [changes_decisions_read $file]
    set unknown [lmap gate $gates {expr {[dict exists $model gates $gate] ? [continue] : $gate}}]
    if {[llength $unknown] > 0} {
      error "cgopt: decisions file $file names [llength $unknown] instances that are not clock gates of block [dict get $model block]: [join [lrange $unknown 0 9] {, }]"
    }
    set fixed [dict get $model fixed]
    set states [dict get $model fixed_state]
    foreach gate $gates {
      foreach name [concat [list $gate] [dict get $model gates $gate registers] [dict get $model gates $gate others]] {
        if {[dict exists $fixed $name]} {
          continue
        }
        dict set fixed $name replayed
        dict set states $name [model_instance_state $name]
        set table [expr {[dict exists $model gates $name] ? "gates" : "registers"}]
        dict set model $table $name fixed replayed
      }
      dict set model gates $gate group ""
    }
    set groups {}
    dict for {id group} [dict get $model groups] {
      set members [lmap gate [dict get $group gates] {expr {[dict get $model gates $gate fixed] eq "" ? $gate : [continue]}}]
      if {[llength $members] > 0} {
        dict set group gates $members
        dict set groups $id $group
      }
    }
    dict set model groups $groups
    dict set model fixed $fixed
    dict set model fixed_state $states
    puts "cgopt: [llength $gates] gates of $file fixed as replayed decisions"
    return $model
  }
}
