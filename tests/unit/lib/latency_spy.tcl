# Wraps set_clock_latency and unset_clock_latency, and keeps the latencies
# of the watched pins after every call that touches one of them, so each
# load that a command makes can be timed again afterwards.
proc latency_spy_start {pins} {
  set ::latency_spy_pins $pins
  set ::latency_spy_values {}
  foreach pin $pins {
    dict set ::latency_spy_values $pin 0.0
  }
  set ::latency_spy_states {}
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

# Only plain ideal latencies are followed: a call with -source, -rise,
# -fall, -min or -max is recorded as unparsed, so the check that reads it
# fails instead of timing a load it did not see.
proc latency_spy_note {words kind} {
  set positional {}
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-clock"} {
      incr i
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }
  if {$kind eq "set"} {
    lassign $positional value objects
  } else {
    set value 0.0
    set objects [lindex $positional 0]
  }
  set touched 0
  foreach name [latency_spy_names $objects] {
    if {[dict exists $::latency_spy_values $name]} {
      dict set ::latency_spy_values $name $value
      set touched 1
    }
  }
  if {$touched} {
    if {[llength $options] > 0} {
      lappend ::latency_spy_states [list unparsed $words]
    } else {
      lappend ::latency_spy_states $::latency_spy_values
    }
  }
}

# distinct loads seen, in the order first seen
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
