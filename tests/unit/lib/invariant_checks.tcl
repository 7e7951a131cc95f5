# start record for invariant_problems, with the objects that must not change
proc invariant_start {fixed cap {bin 2.7}} {
  set registers [instances_of DFF*]
  return [dict create registers $registers traces [clock_traces $registers] \
    density [bin_densities $bin] cap $cap bin $bin fixed $fixed fixed_state [fixed_state $fixed]]
}

proc fixed_state {names} {
  lmap line [db_state] {
    set name [lindex [split [lindex $line 1] /] 0]
    expr {[lindex $line 0] ne "net" && $name in $names ? $line : [continue]}
  }
}

# Invariants read from the database and the timer alone, so a fault that
# the tool shares with its own check is still seen.
proc invariant_problems {start} {
  set problems {}
  set registers [dict get $start registers]

  # root clock, enable function, clock muxes and polarity
  foreach change [trace_changes [dict get $start traces] [clock_traces $registers]] {
    lappend problems "clock path $change"
  }

  # one clock per gate
  set clocks {}
  foreach register $registers {
    set gate [register_gate $register]
    if {$gate ne ""} {
      dict lappend clocks $gate [pin_clocks $register/CLK]
    }
  }
  dict for {gate seen} $clocks {
    if {[llength [lsort -unique $seen]] > 1} {
      lappend problems "gate $gate drives registers of clocks [lsort -unique $seen]"
    }
  }

  # legal placement under the cap
  set legal [placement_errors]
  if {$legal ne ""} {
    lappend problems $legal
  }
  foreach bin [bins_over [dict get $start density] [bin_densities [dict get $start bin]] [dict get $start cap]] {
    lappend problems $bin
  }

  # fixed objects
  set diff [state_diff [dict get $start fixed_state] [fixed_state [dict get $start fixed]]]
  if {$diff ne ""} {
    lappend problems "fixed objects changed: $diff"
  }
  return $problems
}
