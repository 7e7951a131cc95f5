# Wraps set_clock_latency and unset_clock_latency, and keeps the early and
# late latencies of the watched pins after every call that touches one of
# them, so each load that a command makes can be timed again afterwards.
proc latency_spy_start {pins} {
  set ::latency_spy_pins $pins
  set ::latency_spy_values {}
  foreach pin $pins {
    dict set ::latency_spy_values $pin {0.0 0.0}
  }
  set ::latency_spy_states {}
  set ::latency_spy_half {}
  rename ::set_clock_latency ::latency_spy_set_real
  rename ::unset_clock_latency ::latency_spy_unset_real
  proc ::set_clock_latency {args} {
    set result [uplevel 1 [list ::latency_spy_set_real {*}$args]]
    latency_spy_note $args set
    return $result
  }
  proc ::unset_clock_latency {args} {
    set result [uplevel 1 [list ::latency_spy_unset_real {*}$args]]
    latency_spy_note $args unset
    return $result
  }
}

proc latency_spy_stop {} {
  rename ::set_clock_latency {}
  rename ::unset_clock_latency {}
  rename ::latency_spy_set_real ::set_clock_latency
  rename ::latency_spy_unset_real ::unset_clock_latency
}

proc latency_spy_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    lappend names $name
  }
  return $names
}

# Plain ideal latencies and their -min (early) and -max (late) halves are
# followed. A call with any other option (-source, -clock, -rise, -fall) is
# recorded as unparsed, so the check that reads it fails instead of timing
# a load it did not see.
proc latency_spy_note {words kind} {
  set positional {}
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-clock"} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }

  # Every word that is not a number is searched for watched pins, so an
  # unparsed call is seen whatever order its words come in.
  set names {}
  foreach word $positional {
    if {![string is double -strict $word]} {
      lappend names {*}[latency_spy_names $word]
    }
  }

  set parsed 1
  set sides {0 1}
  if {$kind eq "set"} {
    set value [lindex $positional 0]
    if {[llength $positional] != 2 || ![string is double -strict $value]} {
      set parsed 0
    }
    set min [expr {"-min" in $options}]
    set max [expr {"-max" in $options}]
    if {[llength $options] != $min + $max} {
      set parsed 0
    } elseif {$min && !$max} {
      set sides 0
    } elseif {$max && !$min} {
      set sides 1
    }
  } else {
    set value 0.0
    if {[llength $positional] != 1 || [llength $options] > 0} {
      set parsed 0
    }
  }

  set touched {}
  foreach name $names {
    if {[dict exists $::latency_spy_values $name]} {
      set pair [dict get $::latency_spy_values $name]
      foreach side $sides {
        lset pair $side $value
      }
      dict set ::latency_spy_values $name $pair
      lappend touched $name
    }
  }
  if {[llength $touched] == 0} {
    return
  }
  if {!$parsed} {
    lappend ::latency_spy_states [list unparsed [list $words on [lsort -unique $touched]]]
    set ::latency_spy_half {}
    return
  }

  # The tool sets the early and the late half of one load in two calls on
  # the same pins. The second call completes the state that the first one
  # recorded, so the half-set state is never timed as a load of its own.
  set half [list $sides $names]
  if {[llength $sides] == 1 && [llength $::latency_spy_half] == 2
      && [lindex $::latency_spy_half 0] == 1 - $sides && [lindex $::latency_spy_half 1] eq $names} {
    lset ::latency_spy_states end $::latency_spy_values
    set ::latency_spy_half {}
    return
  }
  lappend ::latency_spy_states $::latency_spy_values
  set ::latency_spy_half [expr {[llength $sides] == 1 ? $half : {}}]
}

# distinct loads seen, in the order first seen, each pin with its early and
# late latency
proc latency_spy_loads {} {
  set loads {}
  foreach state $::latency_spy_states {
    if {[lindex $state 0] eq "unparsed"} {
      error "latency load not understood: [lindex $state 1]"
    }
    if {$state ni $loads} {
      lappend loads $state
    }
  }
  return $loads
}

proc latency_spy_early {load pin} {
  lindex [dict get $load $pin] 0
}

proc latency_spy_late {load pin} {
  lindex [dict get $load $pin] 1
}

# puts one recorded load back on the timer
proc latency_spy_apply {load} {
  dict for {pin pair} $load {
    lassign $pair early late
    set_clock_latency -min $early [get_pins $pin]
    set_clock_latency -max $late [get_pins $pin]
  }
}
