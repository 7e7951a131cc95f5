namespace eval ::cgopt {
  variable timing_latency {}
  variable timing_arrivals {}
  variable timing_loaded_corner {}
  variable timing_set_corner {}
  variable timing_gate_masters {}
  variable timing_set {}
  variable timing_read {}
  variable timing_prefetch {}
  variable timing_fanout {}
  variable timing_fanout_cap 5000
  variable timing_derate_cache {}
}

proc ::cgopt::timing_time_to_user {ps} {
  return [expr {$ps * 1e-12 / [sta::unit_scale time]}]
}

proc ::cgopt::timing_scene {corner} {
  lassign [latency_corner_scenes] slow fast
  return [expr {$corner eq "slow" ? $slow : $fast}]
}

proc ::cgopt::timing_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  return $pin
}

# database spelling of a pin name, as the model keys instances
proc ::cgopt::timing_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Predicted arrivals per corner, counted from the balanced register arrival of
# the root clock. Registers then sit at zero in both corners, so a change of
# corner resets only the gate CK pins and not the whole clock network.
proc ::cgopt::timing_gate_values {latency model name} {
  set clock [latency_functional_clock $model [dict get $model gates $name]]
  set values {}
  foreach corner {slow fast} {
    dict set values $corner [expr {[latency_gate_arrival $latency $model $name $corner]
                                   - [latency_root $latency $clock $corner]}]
  }
  return $values
}

# Clock derate factors of the loaded constraints, from the timer's own
# listing. A line without -data applies to the clock network. The listing
# holds every annotated latency too, so it is read once per loaded mode.
proc ::cgopt::timing_derate_factors {} {
  variable timing_derate_cache
  set mode [expr {[info exists ::cgopt::mode_loaded] ? $::cgopt::mode_loaded : ""}]
  if {[dict exists $timing_derate_cache $mode]} {
    return [dict get $timing_derate_cache $mode]
  }
  set factors [dict create early 1.0 late 1.0]
  foreach line [timing_derate_lines] {
    # a derate of named cells or instances (an SRAM's wider one) is not the clock network's
    if {[string first {[} $line] >= 0} {
      continue
    }
    set line [regexp -all -inline {\S+} $line]
    if {"-data" in $line || "-cell_check" in $line} {
      continue
    }
    set value {}
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq {}} {
      continue
    }
    foreach side {early late} {
      if {"-$side" in $line} {
        set old [dict get $factors $side]
        dict set factors $side [expr {$side eq "early" ? min($old, $value) : max($old, $value)}]
      }
    }
  }
  dict set timing_derate_cache $mode $factors
  return $factors
}

proc ::cgopt::timing_derate_lines {} {
  set file [file join [model_scratch_dir] derate.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  catch {file delete [file dirname $file]}
  return [lsearch -all -inline -glob [split $text \n] "set_timing_derate *"]
}

# Setup and hold loss of a gate's enable against the balanced prediction,
# per corner. With a trial tree it is the gate's calibration, which holds the
# clock derate with path pessimism removed. Without one, only the clock
# derate is added, over the whole arrival, which is the pessimistic bound.
proc ::cgopt::timing_gate_spread {latency model name factors} {
  set spread {}
  if {[dict exists $latency calibration]} {
    set calibration [dict get $latency calibration]
    if {[dict exists $calibration reading]} {
      return $spread
    }
    set gate [dict get $model gates $name]
    set group [dict get $gate group]
    set clock [latency_functional_clock $model $gate]
    if {[dict exists $calibration gates $name]} {
      return [dict get $calibration gates $name]
    } elseif {$group ne {} && [dict exists $calibration groups $group]} {
      return [dict get $calibration groups $group]
    } elseif {[dict exists $calibration clocks $clock]} {
      return [dict get $calibration clocks $clock]
    }
  }
  set early [dict get $factors early]
  set late [dict get $factors late]
  if {$early == 1.0 && $late == 1.0} {
    return $spread
  }
  set clock [latency_functional_clock $model [dict get $model gates $name]]
  foreach corner {slow fast} {
    set root [latency_root $latency $clock $corner]
    set ck [expr {max(0.0, [latency_gate_arrival $latency $model $name $corner])}]
    dict set spread $corner [dict create \
      setup [expr {($late - 1.0) * $root + (1.0 - $early) * $ck}] \
      hold [expr {(1.0 - $early) * $root + ($late - 1.0) * $ck}]]
  }
  return $spread
}

proc ::cgopt::timing_gate_record {latency model name factors} {
  set record [dict get $model gates $name]
  return [dict create pin $name/[dict get $record pins ck] \
    arrival [timing_gate_values $latency $model $name] \
    spread [timing_gate_spread $latency $model $name $factors]]
}

proc ::cgopt::timing_predict {model latency {factors {early 1.0 late 1.0}}} {
  set arrivals [dict create gates {} registers {} factors $factors]
  dict for {name record} [dict get $model gates] {
    dict set arrivals gates $name [timing_gate_record $latency $model $name $factors]
  }
  dict for {name record} [dict get $model registers] {
    dict set arrivals registers $name [dict create pin $name/[dict get $record pin] arrival {slow 0 fast 0}]
  }
  return $arrivals
}

proc ::cgopt::timing_annotate {model latency} {
  variable timing_latency
  variable timing_arrivals
  variable timing_loaded_corner
  variable timing_gate_masters

  set timing_latency $latency
  set timing_arrivals [timing_predict $model $latency [timing_derate_factors]]
  set timing_gate_masters {}
  dict for {name record} [dict get $model gates] {
    dict set timing_gate_masters [dict get $record master] 1
  }
  if {![est::have_estimated_parasitics]} {
    estimate_parasitics -placement
  }
  set timing_loaded_corner {}
  set ::cgopt::timing_set_corner {}
  set ::cgopt::timing_set {}
  set ::cgopt::timing_fanout {}
  timing_forget
  timing_corner_load slow
}

# pin slacks read since the timer last changed, per corner and delay
proc ::cgopt::timing_forget {} {
  variable timing_read
  set timing_read {}
}

proc ::cgopt::timing_cached {corner pins} {
  variable timing_read
  foreach name $pins {
    if {![dict exists $timing_read $corner min $name] || ![dict exists $timing_read $corner max $name]} {
      return 0
    }
  }
  return 1
}

# the timer set to the corner that the last read named
proc ::cgopt::timing_corner_ready {} {
  variable timing_loaded_corner
  if {$timing_loaded_corner ne {}} {
    timing_corner_load $timing_loaded_corner
  }
}

# The timer holds one latency per pin for every scene of a mode, so the
# slow and fast predictions are loaded in turn before each corner is read.
# A gate pin with a calibration or a clock derate gets an early latency,
# which setup reads, and a late one, which hold reads.
proc ::cgopt::timing_corner_load {corner} {
  variable timing_arrivals
  variable timing_loaded_corner
  variable timing_set_corner
  set timing_loaded_corner $corner
  if {$timing_set_corner eq $corner} {
    return
  }
  if {$timing_arrivals eq {}} {
    error "cgopt: timing queried before the latencies were annotated"
  }

  # only pins whose value changed are set again
  variable timing_set
  set groups {}
  foreach kind {registers gates} {
    dict for {name record} [dict get $timing_arrivals $kind] {
      set pin [dict get $record pin]
      set value [dict get $record arrival $corner]
      if {[dict exists $record spread $corner]} {
        set spread [dict get $record spread $corner]
        set value [list [expr {$value - [dict get $spread setup]}] [expr {$value + [dict get $spread hold]}]]
      }
      if {![dict exists $timing_set $pin] || [dict get $timing_set $pin] ne $value} {
        dict lappend groups $value $pin
        dict set timing_set $pin $value
      }
    }
  }
  dict for {value names} $groups {
    set pins {}
    foreach name $names {
      set pin [timing_pin $name]
      if {$pin ne {}} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $value] == 1} {
      set_clock_latency [timing_time_to_user $value] $pins
    } else {
      set_clock_latency -min [timing_time_to_user [lindex $value 0]] $pins
      set_clock_latency -max [timing_time_to_user [lindex $value 1]] $pins
    }
  }
  set timing_set_corner $corner
}

# updates the predictions of the named gates and registers after an edit
proc ::cgopt::timing_update {model gates registers} {
  variable timing_latency
  variable timing_arrivals
  variable timing_loaded_corner
  foreach name $gates {
    if {![dict exists $model gates $name]} {
      if {[dict exists $timing_arrivals gates $name]} {
        set pin [timing_pin [dict get $timing_arrivals gates $name pin]]
        if {$pin ne {}} {
          unset_clock_latency [list $pin]
        }
        dict unset ::cgopt::timing_set [dict get $timing_arrivals gates $name pin]
        dict unset timing_arrivals gates $name
      }
      continue
    }
    dict set timing_arrivals gates $name \
      [timing_gate_record $timing_latency $model $name [dict get $timing_arrivals factors]]
  }
  foreach name $registers {
    if {![dict exists $model registers $name]} {
      continue
    }
    set record [dict get $model registers $name]
    dict set timing_arrivals registers $name [dict create pin $name/[dict get $record pin] arrival {slow 0 fast 0}]
  }
  set timing_loaded_corner {}
  set ::cgopt::timing_set_corner {}
  timing_forget
}

proc ::cgopt::timing_clear {} {
  variable timing_arrivals
  variable timing_loaded_corner
  if {$timing_arrivals eq {}} {
    return
  }
  set pins {}
  foreach kind {gates registers} {
    dict for {name record} [dict get $timing_arrivals $kind] {
      set pin [timing_pin [dict get $record pin]]
      if {$pin ne {}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] > 0} {
    unset_clock_latency $pins
  }
  set ::cgopt::timing_set {}
  set timing_arrivals {}
  set timing_loaded_corner {}
  set ::cgopt::timing_set_corner {}
  timing_forget
}

# Worst slack per pin in ps, Inf where nothing is timed. The pin property
# takes the worst over the scenes, with the corner's predicted latencies
# loaded, which is the binding corner for setup at slow and for hold at
# fast, and cheaper by far than path enumeration on a large block.
proc ::cgopt::timing_pin_slacks {pins corner delay} {
  set result {}
  set scale [expr {[sta::unit_scale time] * 1e12}]
  set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  foreach name $pins {
    set pin [timing_pin $name]
    # A pin held constant (a tied set or reset input) has no path and reads
    # Inf. It is not asked for, because the timer answers by walking the
    # required times of the whole block down to the tie cell.
    if {$pin eq {} || [sta::pin_sim_logic_value $pin] in {0 1}} {
      dict set result $name Inf
      continue
    }
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      dict set result $name Inf
    } else {
      dict set result $name [expr {$value * $scale}]
    }
  }
  return $result
}

# With a prefetch list the corners are visited in the reverse order, and the
# first one visited also reads the listed pins. Acceptance passes the register
# inputs, so the next group's decision finds that corner read and the other
# one still set, and needs no change of corner for its register pins.
proc ::cgopt::timing_endpoint_slacks {pins {prefetch {}}} {
  variable timing_loaded_corner
  variable timing_read
  set result {}
  foreach name $pins {
    dict set result $name {}
  }

  # read the corner already loaded first, to save one reload
  set corners {slow fast}
  if {$timing_loaded_corner eq "fast"} {
    set corners {fast slow}
  }
  set visits $corners
  if {[llength $prefetch] > 0} {
    set visits [lreverse $corners]
  }
  foreach corner $visits {
    if {![timing_cached $corner $pins]} {
      set wanted $pins
      if {$corner eq [lindex $visits 0]} {
        set wanted [concat $pins $prefetch]
      }
      timing_corner_load $corner
      foreach delay {max min} {
        dict for {name value} [timing_pin_slacks $wanted $corner $delay] {
          dict set timing_read $corner $delay $name $value
        }
      }
    }
    foreach name $pins {
      set record [dict get $result $name]
      dict set record $corner [dict get $timing_read $corner max $name]
      dict set record hold_$corner [dict get $timing_read $corner min $name]
      dict set result $name $record
    }
  }
  set timing_loaded_corner [lindex $corners end]
  dict for {name record} $result {
    dict set result $name [dict create slow [dict get $record slow] fast [dict get $record fast] \
                             hold_slow [dict get $record hold_slow] hold_fast [dict get $record hold_fast]]
  }
  return $result
}

proc ::cgopt::timing_enable_slacks {model} {
  set pins {}
  set names {}
  dict for {name record} [dict get $model gates] {
    lappend pins $name/[dict get $record pins en]
    lappend names $name
  }
  set slacks [timing_endpoint_slacks $pins]
  set result {}
  foreach name $names pin $pins {
    dict set result $name [dict get $slacks $pin]
  }
  return $result
}

proc ::cgopt::timing_is_gate_pin {pin} {
  variable timing_gate_masters
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return 0
  }
  return [dict exists $timing_gate_masters [[[$iterm getInst] getMaster] getName]]
}

# worst slack, total negative slack and failing count, clock gates left out
proc ::cgopt::timing_summary {{mode {}}} {
  variable timing_arrivals
  variable timing_gate_masters
  if {$mode eq {}} {
    set mode func
    if {[info exists ::cgopt::mode_loaded]} {
      set mode $::cgopt::mode_loaded
    }
  }
  timing_corner_load slow
  set excluded [expr {2 * [dict size [dict get $timing_arrivals gates]] + 1}]

  set corners {}
  foreach corner {slow fast} {
    timing_corner_load $corner
    set record {}
    set fail 0
    foreach {check delay} {setup max hold min} {
      set worst Inf
      set total 0.0
      set count 0
      set ends [find_timing_paths -scenes [timing_scene $corner] -path_delay $delay -slack_max 0 \
                  -endpoint_path_count 1 -group_path_count 100000000]
      foreach end $ends {
        if {[timing_is_gate_pin [$end pin]]} {
          continue
        }
        set slack [expr {[$end slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }

      # no failure outside the gates, so the worst passing endpoint is read
      if {$count == 0} {
        set ends [find_timing_paths -scenes [timing_scene $corner] -path_delay $delay \
                    -endpoint_path_count 1 -group_path_count $excluded -sort_by_slack]
        foreach end $ends {
          if {[timing_is_gate_pin [$end pin]]} {
            continue
          }
          set worst [expr {min($worst, [$end slack] * 1e12)}]
        }
      }
      dict set record ${check}_wns $worst
      dict set record ${check}_tns $total
      dict set record ${check}_fail $count
      incr fail $count
    }
    dict set record fail $fail
    dict set corners $corner $record
  }
  return [dict create $mode $corners]
}

# enables and register inputs of the cells that the edits name
proc ::cgopt::timing_touched_pins {model edits} {
  set gates {}
  set registers {}
  foreach edit $edits {
    foreach key {gate into} {
      if {[dict exists $edit $key]} {
        lappend gates [lindex [dict get $edit $key] 1]
      }
    }
    if {[dict exists $edit new]} {
      lappend gates [dict get $edit new]
    }
    if {[dict exists $edit register]} {
      lappend registers [dict get $edit register]
    }
    if {[dict exists $edit registers]} {
      lappend registers {*}[dict get $edit registers]
    }
  }
  set gates [lsort -unique $gates]
  foreach gate $gates {
    if {[dict exists $model gates $gate]} {
      lappend registers {*}[dict get $model gates $gate registers]
    }
  }
  set registers [lsort -unique $registers]

  set pins {}
  foreach gate $gates {
    if {[dict exists $model gates $gate]} {
      lappend pins $gate/[dict get $model gates $gate pins en]
    }
  }
  foreach register $registers {
    if {![dict exists $model registers $register]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_pin [dict get $model registers $register pin]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_pin} {
        lappend pins "$register/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}

# Drivers of the signal nets that a placed cell of the group sits on. A
# moved or new cell changes the load and wire of each of these nets, and so
# the paths through its driver to endpoints that no edit names. A net that
# only lost the pin of a deleted gate is left out.
proc ::cgopt::timing_changed_drivers {model edits} {
  set cells {}
  foreach edit $edits {
    lappend cells {*}[edit_cells $edit]
  }
  set drivers {}
  foreach name [dict keys [timing_signal_nets $model [lsort -unique $cells]]] {
    lassign [model_driver $name] kind first second
    switch -- $kind {
      port { dict set drivers $first 1 }
      pin { dict set drivers $first/$second 1 }
    }
  }
  return [dict keys $drivers]
}

# Endpoints in the fanout of a driver, kept for the run. Edits change clock
# nets and placement but no data logic, so a cone found once stays valid,
# apart from the enables of deleted gates, which then read Inf.
proc ::cgopt::timing_fanout_endpoints {driver} {
  variable timing_fanout
  if {![dict exists $timing_fanout $driver]} {
    set ends {}
    set pin [timing_pin $driver]
    if {$pin ne {}} {
      foreach end [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0] {
        if {[sta::Pin_is_top_level_port $end]} {
          lappend ends [get_full_name $end]
        } else {
          lappend ends [timing_pin_name $end]
        }
      }
    }
    dict set timing_fanout $driver [lsort -unique $ends]
  }
  return [dict get $timing_fanout $driver]
}

# Signal nets of the named cells, each with a pin of that cell. Clock pins
# are left, since clock nets are ideal here.
proc ::cgopt::timing_signal_nets {model names} {
  set nets {}
  foreach name $names {
    set inst [edit_find Inst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_pins {}
    if {[dict exists $model gates $name]} {
      set clock_pins [list [dict get $model gates $name pins ck] [dict get $model gates $name pins gclk]]
    } elseif {[dict exists $model registers $name]} {
      set clock_pins [list [dict get $model registers $name pin]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
          || [[$iterm getMTerm] getName] in $clock_pins || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $iterm
    }
  }
  return $nets
}

# The estimator replaces a net's parasitics without marking its delays
# stale, so each net is reconnected at its pin first, which makes the timer
# recompute that net alone.
proc ::cgopt::timing_estimate {nets} {
  timing_forget
  dict for {name iterm} $nets {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  foreach name [dict keys $nets] {
    set net [sta::find_net [edit_plain $name]]
    if {$net ne "" && $net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
}

proc ::cgopt::timing_estimate_nets {model edits} {
  timing_estimate [timing_signal_nets $model [timing_touched_insts $model $edits]]
}

proc ::cgopt::timing_touched_insts {model edits} {
  set names {}
  foreach edit $edits {
    foreach key {gate into} {
      if {[dict exists $edit $key]} {
        lappend names [lindex [dict get $edit $key] 1]
      }
    }
    foreach key {new register} {
      if {[dict exists $edit $key]} {
        lappend names [dict get $edit $key]
      }
    }
    if {[dict exists $edit registers]} {
      lappend names {*}[dict get $edit registers]
    }
  }
  return [lsort -unique $names]
}

# Every touched endpoint must keep the lesser of its start slack and the
# margin. A clone's enable has no start slack of its own and is held to the
# gate it was cloned from.
proc ::cgopt::accept_group {model edits reference margin} {
  variable timing_fanout_cap
  set gates {}
  set registers {}
  foreach name [timing_touched_insts $model $edits] {
    if {[dict exists $model gates $name]} {
      lappend gates $name
      lappend registers {*}[dict get $model gates $name registers]
    } elseif {[dict exists $model registers $name]} {
      lappend registers $name
    } else {
      lappend gates $name
    }
  }
  timing_update $model $gates [lsort -unique $registers]
  timing_estimate_nets $model $edits

  set aliases {}
  foreach edit $edits {
    if {[dict get $edit kind] eq "clone"} {
      set source [lindex [dict get $edit gate] 1]
      set new [dict get $edit new]
      if {[dict exists $model gates $new] && [dict exists $model gates $source]} {
        dict set aliases $new/[dict get $model gates $new pins en] $source/[dict get $model gates $source pins en]
      }
    }
  }

  set pins [timing_touched_pins $model $edits]
  set drivers [timing_changed_drivers $model $edits]
  set read [timing_endpoint_slacks [lsort -unique [concat $pins $drivers]] $::cgopt::timing_prefetch]
  set failures {}

  # A driver whose worst path stays above the margin keeps every endpoint
  # of its fanout there too. Only the cones of the others are read, and a
  # cone over the cap fails the group rather than cost a long read.
  set side {}
  foreach driver $drivers {
    if {[accept_failures $driver [dict get $read $driver] {} $margin] eq {}} {
      continue
    }
    set ends [timing_fanout_endpoints $driver]
    if {[llength $ends] > $timing_fanout_cap} {
      lappend failures "$driver drives [llength $ends] endpoints, over the cap of $timing_fanout_cap"
      continue
    }
    foreach end $ends {
      if {![dict exists $read $end]} {
        dict set side $end 1
      }
    }
  }
  set slacks {}
  foreach pin $pins {
    dict set slacks $pin [dict get $read $pin]
  }
  if {[dict size $side] > 0} {
    set slacks [dict merge $slacks [timing_endpoint_slacks [dict keys $side]]]
  }

  dict for {pin values} $slacks {
    set start {}
    if {[dict exists $reference $pin]} {
      set start [dict get $reference $pin]
    } elseif {[dict exists $aliases $pin] && [dict exists $reference [dict get $aliases $pin]]} {
      set start [dict get $reference [dict get $aliases $pin]]
    } else {
      set gate [file dirname $pin]
      if {[dict exists $aliases $pin]} {
        set gate [file dirname [dict get $aliases $pin]]
      }
      if {[dict exists $model gates $gate] && [dict exists $reference $gate]} {
        set start [dict get $reference $gate]
      }
    }
    lappend failures {*}[accept_failures $pin $values $start $margin]
  }
  if {[llength $failures] > 0} {
    return [list 0 rejected_timing $failures]
  }
  return [list 1 {} {}]
}

# checks of one pin below the lesser of its start slack and the margin
proc ::cgopt::accept_failures {pin values start margin} {
  set failures {}
  foreach check {slow fast hold_slow hold_fast} {
    set limit $margin
    if {$start ne {} && [dict exists $start $check]} {
      set limit [expr {min([dict get $start $check], $margin)}]
    }
    set value [dict get $values $check]
    if {$value < $limit - 1e-3} {
      lappend failures [format "%s %s %.1f < %.1f" $pin $check $value $limit]
    }
  }
  return $failures
}

# The rule for an unfixable enable, applied to a gate that no decision
# visits: it fails even with no subtree delay and the gate at the legal spot
# nearest its enable driver. Returns the arithmetic per failing corner.
proc ::cgopt::timing_unfixable {model gate slack} {
  set latency $::cgopt::timing_latency
  set record [dict get $model gates $gate]
  set driver [dict get [decide_enable_driver $model $gate] xy]
  set width [latency_optional $record width]
  if {$width eq {}} {
    set width 1.0
  }
  set best $driver
  if {[catch {place_nearest $driver $width} spot] == 0} {
    set best $spot
  }
  set master [dict get $record master]
  set ratio [expr {[latency_gate_delay $latency $master fast] / max(1e-3, [latency_gate_delay $latency $master slow])}]
  set failing {}
  foreach corner {slow fast} {
    if {![dict exists $slack $corner] || ![string is double -strict [dict get $slack $corner]]
        || [dict get $slack $corner] >= 0} {
      continue
    }
    set subtree [latency_gate_subtree $latency $model $gate $corner]
    set wire [expr {[decide_wire_ps_per_um $model $gate] * ([decide_distance $best $driver]
                                                            - [decide_distance [dict get $record xy] $driver])}]
    if {$corner eq "fast"} {
      set wire [expr {$wire * $ratio}]
    }
    set ideal [expr {[dict get $slack $corner] + $subtree - $wire}]
    if {$ideal < 0} {
      lappend failing $corner [timing_enable_arithmetic $model $gate $corner $ideal $subtree $wire $best]
    }
  }
  return $failing
}

# period, enable path, setup time and gate delay of an enable, for the report
proc ::cgopt::timing_enable_arithmetic {model gate corner ideal subtree wire best} {
  set record [dict get $model gates $gate]
  set pin [timing_pin $gate/[dict get $record pins en]]
  set latency $::cgopt::timing_latency
  set delay [latency_gate_delay $latency [dict get $record master] $corner]
  set text [format "slack with no subtree at (%.2f, %.2f) %.1f ps" [lindex $best 0] [lindex $best 1] $ideal]
  if {$pin eq {}} {
    return $text
  }
  timing_corner_load $corner
  set ends [find_timing_paths -to [list $pin] -scenes [timing_scene $corner] -path_delay max \
              -endpoint_path_count 1 -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return $text
  }
  set end [lindex $ends 0]
  set clock [latency_functional_clock $model $record]
  set root [latency_root $latency $clock $corner]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set period [decide_period $clock]
  set setup [expr {[$end margin] * 1e12}]
  set path [expr {$arrival - $root + $wire}]
  return [format "period %.1f, enable path %.1f, setup %.1f, gate delay %.1f, %s" \
            $period $path $setup $delay $text]
}
