namespace eval ::cgopt {
  variable snapshot_format 2
}

# The start's density limits, timing and latency model go in as well, so a
# later check can measure bins and timing without the run.
proc ::cgopt::snapshot_write {model file {start {}}} {
  variable snapshot_format
  set channel [open $file w]
  puts $channel [list cgopt_snapshot $snapshot_format [dict get $model block]]
  dict for {key value} [dict merge $model $start] {
    puts $channel [list $key $value]
  }
  close $channel
}

proc ::cgopt::snapshot_read {file} {
  variable snapshot_format
  if {[catch {open $file r} channel]} {
    error "cgopt: cannot read snapshot $file: $channel"
  }
  set header [gets $channel]
  set body [read $channel]
  close $channel
  if {[catch {llength $header}] || [lindex $header 0] ne "cgopt_snapshot"} {
    error "cgopt: $file is not a cgopt snapshot"
  }
  if {[lindex $header 1] != $snapshot_format} {
    error "cgopt: snapshot $file has format [lindex $header 1], expected $snapshot_format"
  }
  if {[catch {dict size $body}]} {
    error "cgopt: snapshot $file is truncated or damaged"
  }
  foreach key {block modes gates registers groups fixed fixed_state sdc_names bins timing latency} {
    if {![dict exists $body $key]} {
      error "cgopt: snapshot $file lacks $key"
    }
  }
  return $body
}

# What each register's path must keep: the root, the enable classes of its
# gates in order, the clock muxes and the edge at the clock pin.
proc ::cgopt::verify_path_signature {model path} {
  set classes {}
  set muxes {}
  foreach element [dict get $path elements] {
    if {[dict exists $model gates $element]} {
      set enable [dict get $model gates $element enable]
      lappend classes "[dict get $enable class]/[dict get $enable polarity]"
    } elseif {[dict exists $model clock_cells $element]
              && [dict get $model clock_cells $element] eq "mux"} {
      lappend muxes $element
    }
  }
  return [dict create root [dict get $path root] enables $classes muxes $muxes \
    polarity [dict get $path polarity]]
}

proc ::cgopt::verify {start now} {
  set violations {}
  if {[dict get $start block] ne [dict get $now block]} {
    return [list "snapshot is of block [dict get $start block], the loaded block is [dict get $now block]"]
  }
  set modes [dict keys [dict get $start modes]]

  # root clock, enable function, polarity and muxes
  dict for {name register} [dict get $start registers] {
    if {![dict exists $now registers $name]} {
      lappend violations "register $name no longer exists"
      continue
    }
    foreach mode $modes {
      if {![dict exists $now registers $name path $mode]} {
        lappend violations "register $name has no clock path in mode $mode"
        continue
      }
      set before [verify_path_signature $start [dict get $register path $mode]]
      set after [verify_path_signature $now [dict get $now registers $name path $mode]]
      foreach {field what} {root {root clock} enables {enable classes} muxes {clock muxes} polarity {clock polarity}} {
        if {[dict get $before $field] ne [dict get $after $field]} {
          lappend violations "register $name mode $mode: $what changed from\
            {[dict get $before $field]} to {[dict get $after $field]}"
        }
      }
    }
  }

  # one clock per gate, where a clock generated at the gate output counts
  # as the gate's own
  dict for {name gate} [dict get $now gates] {
    foreach mode $modes {
      set clock [dict get $gate clock $mode]
      foreach register [concat [dict get $gate registers] [dict get $gate others]] {
        set path [dict get $now registers $register path $mode]
        if {$name ni [dict get $path elements]} continue
        set root [dict get $path root]
        set master ""
        if {[dict exists $now roots $mode $root master]} {
          set master [dict get $now roots $mode $root master]
        }
        if {$root ne $clock && ($master ne $clock || [lindex [dict get $path elements] 0] ne $name)} {
          lappend violations "gate $name mode $mode: register $register has clock\
            [dict get $path root], the gate has $clock"
        }
      }
    }
  }

  # merges only within start groups
  dict for {name gate} [dict get $now gates] {
    set origins [dict create]
    foreach register [concat [dict get $gate registers] [dict get $gate others]] {
      if {![dict exists $start registers $register]} continue
      set start_gate [dict get $start registers $register gate]
      if {$start_gate eq ""} {
        dict set origins "ungated" $register
      } elseif {[dict get $start gates $start_gate group] ne ""} {
        dict set origins "group [dict get $start gates $start_gate group]" $register
      } else {
        dict set origins "gate $start_gate" $register
      }
    }
    if {[dict size $origins] > 1} {
      set detail {}
      dict for {origin register} $origins {
        lappend detail "$register from $origin"
      }
      lappend violations "gate $name drives registers of different start groups: [join $detail {, }]"
    }
  }

  # fixed objects
  dict for {name reason} [dict get $start fixed] {
    set before [dict get $start fixed_state $name]
    set after [model_instance_state $name]
    if {$after eq ""} {
      lappend violations "fixed instance $name ($reason) no longer exists"
      continue
    }
    foreach field {master xy orient} {
      if {[dict get $before $field] ne [dict get $after $field]} {
        lappend violations "fixed instance $name ($reason): $field changed from\
          {[dict get $before $field]} to {[dict get $after $field]}"
      }
    }
    set connections_before [lsort -stride 2 [dict get $before connections]]
    set connections_after [lsort -stride 2 [dict get $after connections]]
    if {$connections_before ne $connections_after} {
      lappend violations "fixed instance $name ($reason): connections changed from\
        {$connections_before} to {$connections_after}"
    }
  }

  # placement
  if {[catch {check_placement} message]} {
    lappend violations "check_placement failed ([string trim $message]); its overlap, site and padding counts are in the log"
  }
  if {[info commands ::cgopt::place_bins_over] eq ""} {
    lappend violations "bin density cannot be checked: cgopt::place_bins_over is not loaded"
  } elseif {[catch {::cgopt::place_bins_over} over]} {
    lappend violations "bin density cannot be checked: $over"
  } else {
    foreach bin $over {
      lappend violations "bin over its density limit: $bin"
    }
  }

  # constraint names
  dict for {mode names} [dict get $start sdc_names] {
    if {![dict exists $now sdc_names $mode]} {
      lappend violations "constraints of mode $mode were not read again"
      continue
    }
    dict for {key count} $names {
      if {$count == 0} continue
      set now_count 0
      if {[dict exists $now sdc_names $mode $key]} {
        set now_count [dict get $now sdc_names $mode $key]
      }
      if {$now_count == 0} {
        lappend violations "mode $mode: [join $key { }] matches nothing"
      }
    }
  }
  return $violations
}
