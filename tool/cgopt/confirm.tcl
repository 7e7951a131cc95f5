namespace eval ::cgopt {
  variable confirm_radius_um 50.0
  variable confirm_trees 3
  variable confirm_limit_s 1800
  variable confirm_rows {}
}

# The child builds its tree with the latency fit's own steps, cut where that
# script starts measuring, so both trees come from the same flow settings.
proc ::cgopt::confirm_script {database constraints input} {
  variable home
  set marker "source @CONFIRM_INPUT@"
  set trial [latency_trial_script $database $constraints @CONFIRM_INPUT@ @CONFIRM_OUTPUT@]
  set cut [string first $marker $trial]
  if {$cut < 0} {
    error "cgopt: the trial tree script has no line '$marker', so no confirmation tree can be built"
  }
  set text [string range $trial 0 [expr {$cut - 1}]]
  append text [string map [list @HOME@ [list [file dirname $home]] @INPUT@ [list $input]] {
lappend auto_path @HOME@
package require cgopt
source @INPUT@
lassign $confirm_scenes slow_scene fast_scene

proc confirm_name {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc confirm_instance {pin} {
  if {$pin eq "" || $pin eq "NULL" || [sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# Endpoints below the margin per corner and check, with the worst slack in
# ps and the startpoint. The paths at each endpoint are read one by one,
# because path enumeration by group leaves out an endpoint whose worst path
# is in another group, such as a path delay exception.
proc confirm_endpoints {corners margin} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set result {}
  foreach corner [dict keys $corners] {
    dict set result $corner {setup {} hold {}}
  }
  foreach pin [sta::endpoints] {
    set name [confirm_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach {check side} {setup max hold min} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || ![dict exists $corners $scene]} {
            continue
          }
          set corner [dict get $corners $scene]
          set slack [$path slack]
          if {![string is double -strict $slack] || abs($slack) > 1e-3} {
            continue
          }
          set slack [expr {$slack * 1e12}]
          if {$slack >= $margin || ([dict exists $result $corner $check $name]
                                    && [lindex [dict get $result $corner $check $name] 0] <= $slack)} {
            continue
          }
          set start [$path start_path]
          set from [expr {$start eq "NULL" || $start eq "" ? "" : [confirm_instance [$start pin]]}]
          dict set result $corner $check $name [list $slack $from]
        }
        $paths finish
      }
    }
  }
  return $result
}

# Mean of the early and late arrival of one edge at a pin, per scene and
# clock, counted from the clock's own edge.
proc confirm_arrivals {name transition} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> scene clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      dict lappend times [list $scene $clock] $time
    }
    $paths finish
  }
  set result {}
  dict for {key values} $times {
    lassign $key scene clock
    set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict set result $scene $clock $mean
  }
  return $result
}

foreach {mode sdc} $confirm_modes {
  dict set ::cgopt::mode_files $mode $sdc
}
set ::cgopt::mode_loaded [lindex $confirm_modes 0]

set result [dict create modes {} arrivals {}]
foreach {mode sdc} $confirm_modes {
  ::cgopt::mode_load $mode
  set_propagated_clock [all_clocks]
  dict set result modes $mode [confirm_endpoints [dict create $slow_scene slow $fast_scene fast] $confirm_margin]
  set arrivals {}
  foreach item $confirm_registers {
    lassign $item name pin polarities
    set transition rise
    if {[dict exists $polarities $mode] && [dict get $polarities $mode] eq "fall"} {
      set transition fall
    }
    set found [confirm_arrivals $name/$pin $transition]
    foreach {corner scene} [list slow $slow_scene fast $fast_scene] {
      if {[dict exists $found $scene]} {
        dict set arrivals $name $corner [dict get $found $scene]
      }
    }
  }
  dict set result arrivals $mode $arrivals
}
dict set result seconds [expr {([clock milliseconds] - $trial_start) / 1000.0}]

set channel [open $confirm_output.part w]
puts $channel $result
close $channel
file rename -force $confirm_output.part $confirm_output
}]
  return $text
}

# Writes the database as it stands and starts the child, which runs beside
# the caller until confirm_collect waits for it.
proc ::cgopt::confirm_launch {model label} {
  variable confirm_limit_s
  set directory [file join [latency_temp_root] cgopt_confirm_[pid]_[clock milliseconds]_$label]
  file mkdir $directory
  set database [file join $directory $label.odb]
  set input [file join $directory input.tcl]
  set output [file join $directory result.tcl]
  set script [file join $directory confirm.tcl]
  set log [file join $directory confirm.log]
  write_db $database

  set modes {}
  dict for {mode sdc} [dict get $model modes] {
    lappend modes $mode [file normalize $sdc]
  }
  set registers {}
  dict for {name record} [dict get $model registers] {
    set polarities {}
    dict for {mode path} [dict get $record path] {
      dict set polarities $mode [dict get $path polarity]
    }
    lappend registers [list $name [dict get $record pin] $polarities]
  }
  set channel [open $input w]
  puts $channel [list set confirm_modes $modes]
  puts $channel [list set confirm_registers $registers]
  puts $channel [list set confirm_scenes [latency_corner_scenes]]
  puts $channel [list set confirm_margin [dict get $::cgopt::options margin_ps]]
  puts $channel [list set confirm_output $output]
  close $channel

  set channel [open $script w]
  puts $channel [confirm_script $database [lindex $modes 1] $input]
  close $channel

  set threads [sta::thread_count]
  if {[info exists ::env(NUM_CORES)] && [string is integer -strict $::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
  }
  set executable [info nameofexecutable]
  if {![string match *openroad* [file tail $executable]]} {
    set executable openroad
  }
  set command [list timeout $confirm_limit_s $executable -exit -no_init -threads $threads $script >& $log]
  set channel [open |$command w]
  return [dict create channel $channel label $label directory $directory database $database \
    output $output log $log modes [dict keys [dict get $model modes]]]
}

# the child's pids, for a run that stops before it collects the child
proc ::cgopt::confirm_abandon {handle} {
  if {$handle eq {}} {
    return
  }
  set channel [dict get $handle channel]
  if {[catch {pid $channel} ids]} {
    return
  }
  foreach id $ids {
    catch {exec kill $id}
  }
  catch {close $channel}
}

# Waits for the child and reads its result. Anything short of a complete
# result is an error, never a pass.
proc ::cgopt::confirm_collect {handle} {
  set label [dict get $handle label]
  set log [dict get $handle log]
  set failed [catch {close [dict get $handle channel]} message options]
  if {$failed} {
    set status [lindex [dict get $options -errorcode] 0]
    if {$status eq "CHILDSTATUS" && [lindex [dict get $options -errorcode] 2] == 124} {
      error "cgopt: the $label confirmation tree ran past its limit of $::cgopt::confirm_limit_s s, see $log"
    }
    if {$status eq "CHILDSTATUS" || ![file exists [dict get $handle output]]} {
      error "cgopt: the $label confirmation tree failed, see $log: [latency_log_tail $log]"
    }
  }
  if {![file exists [dict get $handle output]]} {
    error "cgopt: the $label confirmation tree wrote no result, see $log: [latency_log_tail $log]"
  }
  set channel [open [dict get $handle output] r]
  set data [read $channel]
  close $channel
  if {[catch {dict size $data}] || ![dict exists $data modes] || ![dict exists $data arrivals]} {
    error "cgopt: the $label confirmation tree's result cannot be parsed: [dict get $handle output]"
  }
  foreach mode [dict get $handle modes] {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        if {![dict exists $data modes $mode $corner $check]} {
          error "cgopt: the $label confirmation tree's result lacks $check at $corner in mode $mode"
        }
      }
    }
    if {![dict exists $data arrivals $mode] || [dict size [dict get $data arrivals $mode]] == 0} {
      error "cgopt: the $label confirmation tree's result has no register arrivals in mode $mode"
    }
  }
  if {![info exists ::env(CGOPT_KEEP_TRIAL)]} {
    file delete -force [dict get $handle database]
  }
  return $data
}

# earliest, latest and spread of the register arrivals per mode, corner and clock
proc ::cgopt::confirm_skews {data} {
  set windows {}
  dict for {mode registers} [dict get $data arrivals] {
    dict for {register corners} $registers {
      dict for {corner clocks} $corners {
        dict for {clock time} $clocks {
          if {[dict exists $windows $mode $corner $clock]} {
            lassign [dict get $windows $mode $corner $clock] low high
            dict set windows $mode $corner $clock [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
          } else {
            dict set windows $mode $corner $clock [list $time $time]
          }
        }
      }
    }
  }
  return $windows
}

proc ::cgopt::confirm_compare {reference data} {
  set margin [dict get $::cgopt::options margin_ps]
  set failures {}
  dict for {mode corners} [dict get $data modes] {
    dict for {corner checks} $corners {
      dict for {check ends} $checks {
        dict for {pin record} $ends {
          lassign $record slack from
          set start $margin
          if {[dict exists $reference modes $mode $corner $check $pin]} {
            set start [lindex [dict get $reference modes $mode $corner $check $pin] 0]
          }
          if {$slack < 0.0 && $slack < $start - 1.0} {
            lappend failures [dict create kind endpoint mode $mode corner $corner check $check \
              object $pin value $slack start $start from $from]
          }
        }
      }
    }
  }

  set before [confirm_skews $reference]
  set after [confirm_skews $data]
  dict for {mode corners} $before {
    dict for {corner clocks} $corners {
      dict for {clock window} $clocks {
        if {![dict exists $after $mode $corner $clock]} {
          error "cgopt: the confirmation tree has no arrivals of clock $clock at $corner in mode $mode"
        }
        lassign $window low high
        lassign [dict get $after $mode $corner $clock] now_low now_high
        set skew [expr {$now_high - $now_low}]
        if {$skew <= $high - $low + 1.0} {
          continue
        }
        set outside {}
        dict for {register record} [dict get $data arrivals $mode] {
          if {[dict exists $record $corner $clock]} {
            set time [dict get $record $corner $clock]
            if {$time > $high || $time < $low} {
              lappend outside $register
            }
          }
        }
        lappend failures [dict create kind skew mode $mode corner $corner check skew object $clock \
          value $skew start [expr {$high - $low}] outside $outside]
      }
    }
  }
  return $failures
}

# What a group's edits touch: the registers that they move or reassign, or
# that sit on a gate they name, the root clocks of those, and the changed
# sinks of the root tree with their locations.
proc ::cgopt::confirm_footprint {start_model model edits} {
  set function_mode [lindex [dict keys [dict get $start_model modes]] 0]
  set gates {}
  set registers {}
  set moved {}
  foreach edit $edits {
    foreach key {gate into} {
      if {[dict exists $edit $key]} {
        dict set gates [lindex [dict get $edit $key] 1] 1
      }
    }
    if {[dict exists $edit new]} {
      dict set gates [dict get $edit new] 1
    }
    if {[dict exists $edit registers]} {
      foreach register [dict get $edit registers] {
        dict set registers $register 1
      }
    }
    if {[dict get $edit kind] eq "move_register"} {
      dict set registers [dict get $edit register] 1
      dict set moved [dict get $edit register] 1
    }
  }

  set sinks {}
  set clocks {}
  foreach gate [dict keys $gates] {
    foreach state [list $start_model $model] {
      if {![dict exists $state gates $gate]} {
        continue
      }
      set record [dict get $state gates $gate]
      foreach register [dict get $record registers] {
        dict set registers $register 1
      }
      set clock [latency_functional_clock $state $record]
      dict set clocks $clock 1
      lappend sinks [list $clock {*}[dict get $record xy]]
    }
  }
  foreach register [dict keys $registers] {
    foreach state [list $start_model $model] {
      if {![dict exists $state registers $register path $function_mode root]} {
        continue
      }
      set clock [dict get $state registers $register path $function_mode root]
      dict set clocks $clock 1
      if {[dict exists $moved $register] && [dict get $state registers $register gate] eq ""} {
        lappend sinks [list $clock {*}[dict get $state registers $register xy]]
      }
    }
  }
  return [dict create registers $registers moved $moved sinks $sinks clocks [dict keys $clocks]]
}

proc ::cgopt::confirm_root {model name} {
  set function_mode [lindex [dict keys [dict get $model modes]] 0]
  if {[dict exists $model registers $name path $function_mode root]} {
    return [dict get $model registers $name path $function_mode root]
  }
  if {[dict exists $model gates $name]} {
    return [latency_functional_clock $model [dict get $model gates $name]]
  }
  return ""
}

proc ::cgopt::confirm_location {model name} {
  foreach kind {registers gates} {
    if {[dict exists $model $kind $name xy]} {
      return [dict get $model $kind $name xy]
    }
  }
  return {}
}

# Groups with a changed root sink of the clock near any of the points,
# always with the nearest one.
proc ::cgopt::confirm_nearby {footprints clock points} {
  variable confirm_radius_um
  set blamed {}
  set nearest {}
  set best Inf
  dict for {index footprint} $footprints {
    foreach sink [dict get $footprint sinks] {
      lassign $sink sink_clock x y
      if {$sink_clock ne $clock} {
        continue
      }
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance <= $confirm_radius_um} {
          dict set blamed $index 1
        }
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
    }
  }
  if {$nearest ne {}} {
    dict set blamed $nearest 1
  }
  return [dict keys $blamed]
}

# Groups blamed for one failure, each with undo or redo. From the second
# tree on, every group of the clocks concerned is blamed.
proc ::cgopt::confirm_blame {failure footprints start_model model tree} {
  set blamed {}
  if {[dict get $failure kind] eq "endpoint"} {
    set pin [dict get $failure object]
    set capture [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set cells [list $capture [dict get $failure from]]
  } else {
    set cells [dict get $failure outside]
  }
  set cells [lsearch -all -inline -not -exact $cells ""]

  set clocks {}
  foreach cell $cells {
    foreach state [list $model $start_model] {
      set clock [confirm_root $state $cell]
      if {$clock ne ""} {
        dict set clocks $clock 1
        break
      }
    }
  }
  if {[dict get $failure kind] eq "skew" && [dict size $clocks] == 0} {
    dict set clocks [dict get $failure object] 1
  }

  if {$tree > 1} {
    dict for {index footprint} $footprints {
      foreach clock [dict get $footprint clocks] {
        if {[dict exists $clocks $clock]} {
          dict set blamed $index undo
        }
      }
    }
    return $blamed
  }

  dict for {index footprint} $footprints {
    foreach cell $cells {
      if {[dict exists $footprint registers $cell]} {
        set action undo
        if {[dict get $failure kind] eq "endpoint" && [dict exists $footprint moved $cell]} {
          set action redo
        }
        if {![dict exists $blamed $index] || [dict get $blamed $index] eq "redo"} {
          dict set blamed $index $action
        }
      }
    }
  }
  if {[dict size $blamed] > 0} {
    return $blamed
  }

  set points {}
  foreach cell [lrange $cells 0 [expr {[dict get $failure kind] eq "endpoint" ? 0 : "end"}]] {
    set point [confirm_location $start_model $cell]
    if {$point ne {}} {
      lappend points $point
    }
  }
  dict for {clock -} $clocks {
    foreach index [confirm_nearby $footprints $clock $points] {
      dict set blamed $index undo
    }
  }
  return $blamed
}

proc ::cgopt::confirm_note {tree failure blamed groups} {
  variable confirm_rows
  set names {}
  dict for {index action} $blamed {
    lappend names "[dict get [lindex $groups $index] id]:$action"
  }
  set where [dict get $failure check]
  lappend confirm_rows [list $tree [dict get $failure kind] [dict get $failure mode] [dict get $failure corner] \
    $where [dict get $failure object] [format %.1f [dict get $failure value]] \
    [format %.1f [dict get $failure start]] [join $names ,]]
}

proc ::cgopt::confirm_write {dir} {
  variable confirm_rows
  file mkdir $dir
  set channel [open [file join $dir confirm.tsv] w]
  puts $channel [join {tree kind mode corner check object value_ps start_ps groups} \t]
  foreach row $confirm_rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# Trees on the edited block until one passes against the start's tree. The
# start's tree was launched before the first edit.
proc ::cgopt::confirm_run {start model groups reference_tree} {
  variable confirm_rows
  variable confirm_trees
  set confirm_rows {}
  set dir [dict get $start options output_dir]
  if {$reference_tree eq {}} {
    lappend confirm_rows [list 0 skipped {} {} {} {} {} {} "-trial_tree 0, the block is not confirmed"]
    confirm_write $dir
    puts "cgopt: no confirmation tree with -trial_tree 0, the block is not confirmed"
    return [list $model $groups]
  }
  set reference [confirm_collect $reference_tree]
  set start_model [dict get $start model]

  for {set tree 1} {$tree <= $confirm_trees} {incr tree} {
    set data [confirm_collect [confirm_launch $model edited$tree]]
    set failures [confirm_compare $reference $data]
    puts [format "cgopt: confirmation tree %d, %d failures, child %.1f s" $tree [llength $failures] \
      [dict get $data seconds]]
    if {[llength $failures] == 0} {
      lappend confirm_rows [list $tree passed {} {} {} {} {} {} {}]
      confirm_write $dir
      return [list $model $groups]
    }

    set footprints {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set edits [dict get [lindex $groups $index] edits]
      if {[llength $edits] > 0} {
        dict set footprints $index [confirm_footprint $start_model $model $edits]
      }
    }
    set actions {}
    set causes {}
    foreach failure $failures {
      set blamed [confirm_blame $failure $footprints $start_model $model $tree]
      if {[dict size $blamed] == 0} {
        set blamed [confirm_blame $failure $footprints $start_model $model [expr {$tree + 1}]]
      }
      confirm_note $tree $failure $blamed $groups
      dict for {index action} $blamed {
        if {![dict exists $actions $index] || $action eq "undo"} {
          dict set actions $index $action
        }
        dict lappend causes $index [format "%s %s %s %s %.1f ps" [dict get $failure mode] \
          [dict get $failure corner] [dict get $failure check] [dict get $failure object] [dict get $failure value]]
      }
    }
    confirm_write $dir
    if {$tree == $confirm_trees || [dict size $actions] == 0} {
      set lines {}
      foreach failure [lrange $failures 0 9] {
        lappend lines [format "%s %s %s %s %s %.1f ps, start %.1f ps" [dict get $failure kind] \
          [dict get $failure mode] [dict get $failure corner] [dict get $failure check] \
          [dict get $failure object] [dict get $failure value] [dict get $failure start]]
      }
      error "cgopt: confirmation failed on tree $tree of $confirm_trees, the block is restored:\n  [join $lines "\n  "]"
    }

    dict for {index action} $actions {
      set group [lindex $groups $index]
      set group [cgopt_take_out $group rejected_confirmation [dict get $causes $index] [expr {$action eq "redo"}]]
      lset groups $index $group
      puts [format "cgopt: confirmation tree %d group %-5s %s" $tree [dict get $group id] \
        [expr {[llength [dict get $group edits]] > 0 ? "without register moves" : "undone"}]]
    }
    lassign [cgopt_rebuild $start $groups] model groups
  }
  return [list $model $groups]
}
