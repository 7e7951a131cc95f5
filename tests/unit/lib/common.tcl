package require tcltest
namespace import ::tcltest::*

set unit_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_root [file normalize [file join $unit_dir .. ..]]
source [file join $unit_dir lib netlist.tcl]
source [file join $unit_dir lib case.tcl]

if {[info exists env(CGOPT_HOME)]} {
  lappend auto_path $env(CGOPT_HOME)
} else {
  lappend auto_path [file join $repo_root tool]
}
package require cgopt

# The flow exports the target density of global placement, which the tool
# takes as its cap. The cases were laid out against this one.
set env(PLACE_DENSITY) 0.70

proc unit_setup {script} {
  set ::test_name [file rootname [file tail $script]]
  set ::build_dir [file join $::repo_root build unit $::test_name]
  file delete -force $::build_dir
  file mkdir $::build_dir
  set ::setup_error ""
  file mkdir [file join $::build_dir tcltest]
  configure -verbose {pass error} -tmpdir [file join $::build_dir tcltest]
}

# A test whose shared setup failed fails with the setup's message.
proc setup {script} {
  if {[catch {uplevel #0 $script} message]} {
    set ::setup_error $message
    puts "setup failed: $message\n$::errorInfo"
  }
}

proc require_setup {} {
  if {$::setup_error ne ""} {
    error "setup failed: $::setup_error"
  }
}

proc out_dir {name} {
  return [file join $::build_dir $name]
}

# children

# Runs a script in a fresh openroad process that has the fixture loaded and
# the same build folder. The child must reach its last line.
proc run_child {name script} {
  set file [file join $::build_dir $name.tcl]
  set log [file join $::build_dir $name.log]
  set channel [open $file w]
  puts $channel [list source [file join $::unit_dir lib common.tcl]]
  puts $channel [list set ::test_name $::test_name]
  puts $channel [list set ::build_dir $::build_dir]
  puts $channel $script
  puts $channel {puts "child finished"}
  close $channel
  set code [catch {exec timeout 240 openroad -exit -no_init $file >& $log < /dev/null} message]
  set text [read_text $log]
  if {$code || ![string match "*child finished*" $text]} {
    error "child $name failed ($message), see $log:\n[join [lrange [split $text \n] end-15 end] \n]"
  }
  return $text
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# database

proc block {} {
  return [ord::get_db_block]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc location {name} {
  lassign [[find_inst $name] getLocation] x y
  return [list [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc pin_net {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst/$pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Moves a pin of an instance onto another net, as a hand edit would.
proc reconnect {inst pin net_name} {
  set iterm [[find_inst $inst] findITerm $pin]
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  $iterm disconnect
  $iterm connect $net
}

proc move_to {name x y} {
  [find_inst $name] setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
}

# Every instance with its master, location, orientation and status, every
# pin connection and every net, sorted so that two states compare as text.
proc db_state {} {
  set lines {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    lappend lines [list inst $name [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend lines [list pin $name/[[$iterm getMTerm] getName] [$net getName]]
      }
    }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend lines [list net [$net getName]]
    }
  }
  return [lsort $lines]
}

# the first differences between two states, empty when equal
proc state_diff {before after {limit 6}} {
  set removed {}
  set added {}
  foreach line $before {
    dict set seen $line 1
  }
  foreach line $after {
    if {![info exists seen] || ![dict exists $seen $line]} {
      lappend added $line
    } else {
      dict set seen $line 2
    }
  }
  if {[info exists seen]} {
    dict for {line mark} $seen {
      if {$mark == 1} {
        lappend removed $line
      }
    }
  }
  if {[llength $removed] + [llength $added] == 0} {
    return ""
  }
  return "[llength $removed] lines lost, [llength $added] new: lost [lrange $removed 0 $limit-1] new [lrange $added 0 $limit-1]"
}

proc instances_of {pattern} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc instance_count {} {
  return [llength [[block] getInsts]]
}

# clock structure, traced here without the tool

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {}
}

proc pin_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_driver $net]
}

# The net an enable comes from once buffers and inverter pairs are passed,
# with the parity of the inverters left over.
proc enable_source {inst pin} {
  set parity 0
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      break
    }
    set source [lindex $driver 1]
    set master [[$source getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return "[expr {$net eq "NULL" ? "open" : [$net getName]}]/$parity"
}

# The clock path of a register pin from its root port: gates by their
# enable and test-enable sources, clock muxes by name, inverters.
proc clock_trace {name {pin CLK}} {
  set inst [find_inst $name]
  set driver [pin_driver $inst $pin]
  set depth 0
  set trace ""
  while {[incr depth] < 50} {
    switch -- [lindex $driver 0] {
      "" { return "open$trace" }
      port { return "[lindex $driver 1]$trace" }
    }
    set source [lindex $driver 1]
    set master [[$source getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set driver [pin_driver $source A]
    } elseif {[string match INV* $master]} {
      set trace " inv$trace"
      set driver [pin_driver $source A]
    } elseif {[string match ICG* $master]} {
      set trace " gate([enable_source $source ENA],[enable_source $source SE])$trace"
      set driver [pin_driver $source CLK]
    } elseif {[string match AO22* $master]} {
      set trace " mux([$source getName],[clock_trace [$source getName] B1])$trace"
      set driver [pin_driver $source A1]
    } else {
      return "$master$trace"
    }
  }
  error "clock trace of $name does not end"
}

# the last gate on the clock path of a register, through buffers only
proc register_gate {name} {
  set driver [pin_driver [find_inst $name] CLK]
  while {[lindex $driver 0] eq "inst"} {
    set source [lindex $driver 1]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set driver [pin_driver $source A]
  }
  return ""
}

proc clock_traces {registers} {
  set traces {}
  foreach register $registers {
    dict set traces $register [clock_trace $register]
  }
  return $traces
}

proc trace_changes {before after} {
  set changed {}
  dict for {register trace} $before {
    if {![dict exists $after $register] || [dict get $after $register] ne $trace} {
      lappend changed "$register: $trace -> [expr {[dict exists $after $register] ? [dict get $after $register] : {gone}}]"
    }
  }
  return $changed
}

# registers grouped by the gate they sit on, by register names only
proc register_partition {registers} {
  set groups {}
  foreach register $registers {
    dict lappend groups [register_gate $register] $register
  }
  set partition {}
  dict for {gate members} $groups {
    lappend partition [lsort -dictionary $members]
  }
  return [lsort $partition]
}

proc placement_errors {} {
  if {[catch {check_placement -verbose} message]} {
    return "check_placement: $message"
  }
  return ""
}

# timing, in ps

proc pin_slack {pin corner {min_max max}} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay $min_max -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no timing path to $pin at $corner"
  }
  set slack [[lindex $ends 0] slack]
  return [expr {$slack * 1e12}]
}

# Slacks with the clock latencies that a run annotated taken off again, so
# a data path is judged by its own delay before and after.
proc ideal_slack {pin corner} {
  set pins [get_pins -quiet -hierarchical */CLK]
  if {[llength $pins] > 0} {
    unset_clock_latency $pins
  }
  estimate_parasitics -placement
  return [pin_slack $pin $corner]
}

# outputs

proc tsv_read {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  set lines [split [string trimright [read_text $file] \n] \n]
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "$file: line with [llength $fields] fields, header has [llength $header]: $line"
    }
    set row {}
    foreach column $header value $fields {
      dict set row $column $value
    }
    lappend rows $row
  }
  return [list $header $rows]
}

proc report_rows {dir} {
  return [lindex [tsv_read [file join $dir report.tsv]] 1]
}

proc report_row {dir gate} {
  foreach row [report_rows $dir] {
    if {[dict get $row gate] eq $gate} {
      return $row
    }
  }
  error "no report row for $gate in $dir"
}

# Replay outcomes from every TSV table that the replay wrote, as rows that
# carry a reason column. The file name of the replay report is not part of
# the command's definition, so every table in the folder is read.
proc replay_rows {dir} {
  set rows {}
  set files [glob -nocomplain -directory $dir *.tsv]
  if {[llength $files] == 0} {
    error "replay wrote no report table in $dir"
  }
  foreach file $files {
    lassign [tsv_read $file] header table
    if {"reason" ni $header} {
      continue
    }
    foreach row $table {
      dict set row file [file tail $file]
      lappend rows $row
    }
  }
  return $rows
}

# rows of the replay outcome tables that mention a name in any column
proc replay_rows_of {dir name} {
  set found {}
  foreach row [replay_rows $dir] {
    foreach value [dict values $row] {
      if {$value eq $name} {
        lappend found $row
        break
      }
    }
  }
  return $found
}

proc reasons_of {dir name} {
  set reasons {}
  foreach row [replay_rows_of $dir $name] {
    set reason [dict get $row reason]
    if {$reason ne "" && $reason ni $reasons} {
      lappend reasons $reason
    }
  }
  return $reasons
}

# Writes a change list through the tool's own writer from edit dicts.
proc write_changes {edits file} {
  cgopt::changes_write $edits $file
  return $file
}

# The precondition record of a start gate, from the model.
proc expect_of {model gate} {
  set record [dict get $model gates $gate]
  set function_mode [lindex [dict keys [dict get $model modes]] 0]
  return [dict create master [dict get $record master] leaves [dict get $record enable leaves] \
    signature [dict get $record enable signature] driver [dict get $record driver $function_mode] \
    test [dict get $record test]]
}

proc error_of {script} {
  if {![catch {uplevel 1 $script} message]} {
    return "no error"
  }
  return $message
}

# change list entries as dicts, one per cgopt::edit call
proc change_list_read {file} {
  set entries {}
  set command ""
  foreach line [split [read_text $file] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] ne "cgopt::edit"} {
      error "$file: not an edit: $words"
    }
    set entry [dict create kind [lindex $words 1]]
    foreach {option value} [lrange $words 2 end] {
      dict set entry [string trimleft $option -] $value
    }
    lappend entries $entry
  }
  return $entries
}

# gates of the start model that a register of each current gate came from
proc merge_violations {model registers} {
  set problems {}
  set groups {}
  foreach register $registers {
    set gate [register_gate $register]
    set start_gate [dict get $model registers $register gate]
    set group [expr {$start_gate eq "" ? "none" : [dict get $model gates $start_gate group]}]
    if {$group eq ""} {
      set group "fixed:$start_gate"
    }
    dict lappend groups $gate $group
  }
  dict for {gate members} $groups {
    if {[llength [lsort -unique $members]] > 1} {
      lappend problems "$gate drives registers of start groups [lsort -unique $members]"
    }
  }
  return $problems
}

# half perimeter of a gate and the registers on its output, in microns
proc gated_span {gate registers} {
  set points [list [location $gate]]
  foreach register $registers {
    if {[register_gate $register] eq $gate} {
      lappend points [location $register]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc total_gated_span {registers} {
  set total 0.0
  foreach gate [instances_of ICG*] {
    set total [expr {$total + [gated_span $gate $registers]}]
  }
  return $total
}

proc registers_of {model} {
  return [lsort -dictionary [dict keys [dict get $model registers]]]
}

# cells that the run may move: gates and the registers of move_register edits
proc unmoved_cells {entries} {
  set moved {}
  foreach entry $entries {
    if {[dict get $entry kind] eq "move_register"} {
      lappend moved [dict get $entry register]
    }
  }
  set cells {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] && $name ni $moved} {
      lappend cells $name
    }
  }
  return $cells
}

proc locations_of {names} {
  set result {}
  foreach name $names {
    dict set result $name [location $name]
  }
  return $result
}

proc moved_cells {before} {
  set moved {}
  dict for {name at} $before {
    if {[[block] findInst $name] eq "NULL"} {
      lappend moved "$name removed"
    } elseif {[location $name] ne $at} {
      lappend moved "$name $at -> [location $name]"
    }
  }
  return $moved
}

proc missing_from {items reference} {
  set result {}
  foreach item $items {
    if {$item ni $reference} {
      lappend result $item
    }
  }
  return $result
}

# the value of a script, or its error message marked as such
proc value_of {script} {
  if {[catch {uplevel 1 $script} value]} {
    return "error: $value"
  }
  return $value
}

# Cell area over bin area on a grid from the core origin, per bin that
# holds any cell. Bins are keyed "column,row".
proc bin_densities {bin_um} {
  set core [[block] getCoreArea]
  set scale [dbu]
  set left [expr {[$core xMin] / double($scale)}]
  set bottom [expr {[$core yMin] / double($scale)}]
  set area {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($scale)}]
    set x1 [expr {[$box xMax] / double($scale)}]
    set y0 [expr {[$box yMin] / double($scale)}]
    set y1 [expr {[$box yMax] / double($scale)}]
    for {set column [expr {int(floor(($x0 - $left) / $bin_um))}]} {$left + $column * $bin_um < $x1} {incr column} {
      for {set row [expr {int(floor(($y0 - $bottom) / $bin_um))}]} {$bottom + $row * $bin_um < $y1} {incr row} {
        set width [expr {min($x1, $left + ($column + 1) * $bin_um) - max($x0, $left + $column * $bin_um)}]
        set height [expr {min($y1, $bottom + ($row + 1) * $bin_um) - max($y0, $bottom + $row * $bin_um)}]
        if {$width > 0 && $height > 0} {
          set key "$column,$row"
          set before [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
          dict set area $key [expr {$before + $width * $height}]
        }
      }
    }
  }
  set density {}
  dict for {bin value} $area {
    dict set density $bin [expr {$value / ($bin_um * $bin_um)}]
  }
  return $density
}

proc bins_over {start now cap} {
  set over {}
  dict for {bin value} $now {
    set limit [expr {max($cap, [dict exists $start $bin] ? [dict get $start $bin] : 0.0)}]
    if {$value > $limit + 1e-6} {
      lappend over [format "bin %s density %.3f limit %.3f" $bin $value $limit]
    }
  }
  return $over
}

# free gaps of a row span between placed cells, in microns
proc row_gaps {y x0 x1} {
  set scale [dbu]
  set cells {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] <= round($y * $scale) && [$box yMax] > round($y * $scale)} {
      lappend cells [list [expr {[$box xMin] / double($scale)}] [expr {[$box xMax] / double($scale)}]]
    }
  }
  set gaps {}
  set edge $x0
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell left right
    if {$right <= $x0 || $left >= $x1} {
      continue
    }
    if {$left > $edge} {
      lappend gaps [expr {$left - $edge}]
    }
    set edge [expr {max($edge, $right)}]
  }
  if {$x1 > $edge} {
    lappend gaps [expr {$x1 - $edge}]
  }
  return $gaps
}

proc overlapping {name} {
  set box [[find_inst $name] getBBox]
  set found {}
  foreach inst [[block] getInsts] {
    if {[$inst getName] eq $name} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc pin_clocks {pin} {
  return [lsort [lmap clock [get_property [get_pins $pin] clocks] {get_property $clock name}]]
}

proc rename_net {name new} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  $net rename $new
}

proc register_names {prefix first last} {
  set result {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend result ${prefix}_$i
  }
  return $result
}

proc gates_of {registers} {
  return [lsort -unique [lmap register $registers {register_gate $register}]]
}

# Puts a cell on the row and site nearest to x y, in the row's orientation.
proc place_legal {name x y} {
  set scale [dbu]
  set target_y [expr {round($y * $scale)}]
  set best ""
  foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$best eq "" || abs($row_y - $target_y) < abs([lindex $best 1] - $target_y)} {
      set best [list $row $row_y $row_x]
    }
  }
  lassign $best row row_y row_x
  set site [[$row getSite] getWidth]
  set column [expr {round((round($x * $scale) - $row_x) / double($site))}]
  set inst [find_inst $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + $column * $site}] $row_y
}

proc placement_of {names} {
  set result {}
  foreach name $names {
    set inst [find_inst $name]
    dict set result $name [list [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc restore_placement {saved} {
  dict for {name entry} $saved {
    lassign $entry at orient
    set inst [find_inst $name]
    $inst setOrient $orient
    $inst setLocation {*}$at
  }
}
