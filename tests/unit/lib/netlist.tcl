namespace eval netlist {
  variable top ""
  variable die {}
  variable ports {}
  variable cells {}
  variable modes {}
  variable case_dir ""
  variable platform asap7
}

proc netlist::reset {dir} {
  variable top ""
  variable die {}
  variable ports {}
  variable cells {}
  variable modes {}
  variable case_dir $dir
  variable platform asap7
}

# platform is asap7 or ihp (IHP SG13G2)
proc netlist::design {name width height {kit asap7}} {
  variable top $name
  variable die [list $width $height]
  variable platform
  if {$kit ni {asap7 ihp}} {
    error "netlist: unknown platform $kit"
  }
  set platform $kit
}

proc netlist::input {args} {
  variable ports
  foreach name $args {
    dict set ports $name input
  }
}

proc netlist::output {args} {
  variable ports
  foreach name $args {
    dict set ports $name output
  }
}

# constraint file of a mode, relative to the case folder
proc netlist::mode {name file} {
  variable modes
  variable case_dir
  dict set modes $name [file join $case_dir $file]
}

proc netlist::master {kind} {
  variable platform
  if {$platform eq "ihp"} {
    if {[string match sg13g2_* $kind]} {
      return $kind
    }
    return sg13g2_$kind
  }
  if {[string match *_ASAP7_* $kind] || [string match fakeram* $kind]} {
    return $kind
  }
  return ${kind}_ASAP7_75t_R
}

proc netlist::cell {kind name pins at} {
  variable cells
  if {[dict exists $cells $name]} {
    error "netlist: cell $name defined twice"
  }
  dict set cells $name [dict create master [master $kind] pins $pins at $at]
}

proc netlist::remove {name} {
  variable cells
  if {![dict exists $cells $name]} {
    error "netlist: no cell $name to remove"
  }
  dict unset cells $name
}

proc netlist::connect {name pin net} {
  variable cells
  dict set cells $name pins $pin $net
}

proc netlist::place {name at} {
  variable cells
  dict set cells $name at $at
}

proc netlist::location {name} {
  variable cells
  return [dict get $cells $name at]
}

proc netlist::is_register {name} {
  variable cells
  set master [dict get $cells $name master]
  return [expr {[string match DFF* $master] || [string match sg13g2_df* $master]}]
}

# Every instance other than a register, and every net other than a port,
# gets a new numbered name, the way a fresh synthesis run renames them.
# Names listed in keep are left alone.
proc netlist::rename {{keep {}}} {
  variable cells
  variable ports
  set instance_map {}
  set number 7001
  foreach name [lsort -decreasing [dict keys $cells]] {
    if {[is_register $name] || $name in $keep} {
      dict set instance_map $name $name
    } else {
      dict set instance_map $name _${number}_
      incr number 3
    }
  }
  set nets {}
  dict for {name cell} $cells {
    foreach {pin net} [dict get $cell pins] {
      if {![dict exists $ports $net] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  set net_map {}
  set number 5002
  foreach net [lsort -decreasing $nets] {
    if {$net in $keep} {
      dict set net_map $net $net
    } else {
      dict set net_map $net _${number}_
      incr number 5
    }
  }
  set renamed {}
  dict for {name cell} $cells {
    set pins {}
    foreach {pin net} [dict get $cell pins] {
      lappend pins $pin [expr {[dict exists $net_map $net] ? [dict get $net_map $net] : $net}]
    }
    dict set cell pins $pins
    dict set renamed [dict get $instance_map $name] $cell
  }
  set cells $renamed
  return $instance_map
}

proc netlist::write {file} {
  variable top
  variable ports
  variable cells
  set nets {}
  dict for {name cell} $cells {
    foreach {pin net} [dict get $cell pins] {
      if {![dict exists $ports $net]} {
        dict set nets $net 1
      }
    }
  }
  set channel [open $file w]
  puts $channel "// written by the cgopt unit-test netlist builder (tests/unit/lib/netlist.tcl)"
  puts $channel "module $top ([join [dict keys $ports] {, }]);"
  dict for {name direction} $ports {
    puts $channel "  $direction $name;"
  }
  foreach net [lsort -dictionary [dict keys $nets]] {
    puts $channel "  wire $net;"
  }
  dict for {name cell} $cells {
    set connections {}
    foreach {pin net} [dict get $cell pins] {
      lappend connections ".$pin\($net\)"
    }
    puts $channel "  [dict get $cell master] $name ([join $connections {, }]);"
  }
  puts $channel "endmodule"
  close $channel
}

# A flip-flop of the platform. The IHP register has an active-low reset,
# which every case of that platform takes from its rst_n port.
proc netlist::register {name clock data output at} {
  variable platform
  if {$platform eq "ihp"} {
    cell dfrbpq_1 $name [list CLK $clock D $data RESET_B rst_n Q $output] $at
  } else {
    cell DFFHQNx1 $name [list CLK $clock D $data QN $output] $at
  }
}

# a ring of registers on one clock net, unplaced
proc netlist::ring {prefix count clock {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    set previous [expr {$i == $first ? $first + $count - 1 : $i - 1}]
    register ${prefix}_$i $clock ${prefix}_q$previous ${prefix}_q$i {}
    lappend names ${prefix}_$i
  }
  return $names
}

# cells on a grid of columns from an origin, one row of cells per two rows
proc netlist::cluster {names origin {columns 4} {pitch {}}} {
  variable platform
  lassign [dict get {asap7 {2.0 0.54} ihp {14.4 7.56}} $platform] default_pitch step
  if {$pitch eq {}} {
    set pitch $default_pitch
  }
  lassign $origin x y
  set i 0
  foreach name $names {
    place $name [list [expr {$x + ($i % $columns) * $pitch}] [expr {$y + ($i / $columns) * $step}]]
    incr i
  }
}

# An IHP gate with an empty test net is the plain latch gate, one with a
# test net the gate with a scan enable.
proc netlist::gate {name enable gclk at {clock clk} {test test_mode}} {
  variable platform
  if {$platform eq "ihp" && $test eq ""} {
    cell lgcp_1 $name [list CLK $clock GATE $enable GCLK $gclk] $at
  } elseif {$platform eq "ihp"} {
    cell slgcp_1 $name [list CLK $clock GATE $enable SCE $test GCLK $gclk] $at
  } else {
    cell ICGx1 $name [list CLK $clock ENA $enable SE $test GCLK $gclk] $at
  }
}

# an enable launched by a register of the root clock
proc netlist::enable_register {name net at {data din} {clock clk}} {
  register $name $clock $data $net $at
}
