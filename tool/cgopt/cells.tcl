namespace eval ::cgopt {
  variable cells
  variable function_lambda
  array set function_lambda {}
}

proc ::cgopt::cells_classify {} {
  variable cells
  if {[info exists cells]} {
    return $cells
  }
  set icg_attributes [cells_icg_attributes]

  set cells [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[dict exists $cells $name]} continue
      dict set cells $name [cells_classify_master $master $icg_attributes]
    }
  }
  return $cells
}

proc ::cgopt::cells_forget {} {
  variable cells
  unset -nocomplain cells
}

proc ::cgopt::cells_classify_master {master icg_attributes} {
  set name [$master getName]
  set liberty [sta::find_liberty_cell $name]
  set inputs {}
  set outputs {}
  set clock_mterms {}
  foreach mterm [$master getMTerms] {
    set sig [$mterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      INOUT { lappend inputs [$mterm getName]; lappend outputs [$mterm getName] }
    }
    if {$sig eq "CLOCK"} {
      lappend clock_mterms [$mterm getName]
    }
  }
  set entry [dict create kind logic pins {} function "" inputs $inputs outputs $outputs \
    functions {} liberty [expr {$liberty ne "NULL" && $liberty ne ""}]]

  # masters without Liberty
  if {![dict get $entry liberty]} {
    if {[$master isBlock]} {
      dict set entry kind macro
      dict set entry pins [dict create clock $clock_mterms]
    } else {
      dict set entry kind physical
    }
    return $entry
  }

  # port functions and clock roles from Liberty
  set functions [dict create]
  set liberty_clocks {}
  set register_clocks {}
  set iterator [$liberty liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus] || [$port is_bundle]} continue
    set port_name [get_name $port]
    set function [$port function]
    if {$function ne "" && $port_name in $outputs} {
      dict set functions $port_name $function
    }
    if {[get_property $port is_clock]} {
      lappend liberty_clocks $port_name
    }
    if {[get_property $port is_register_clock]} {
      lappend register_clocks $port_name
    }
  }
  $iterator finish
  dict set entry functions $functions

  # timing roles
  set setup_pins {}
  set async_pins {}
  set clocked_outputs {}
  set combinational {}
  foreach arc_set [$liberty timing_arc_sets] {
    set from [get_name [$arc_set from]]
    set to [get_name [$arc_set to]]
    switch -- [$arc_set role] {
      setup { lappend setup_pins $to }
      recovery { lappend async_pins $to }
      {Reg Set/Clr} { lappend async_pins $from }
      {Reg Clk to Q} - {Latch En to Q} { lappend clocked_outputs $to }
      combinational { lappend combinational "$from $to" }
    }
  }
  set setup_pins [lsort -unique $setup_pins]
  set async_pins [lsort -unique $async_pins]
  set clocked_outputs [lsort -unique $clocked_outputs]

  if {[dict exists $icg_attributes $name]} {
    set roles [dict get $icg_attributes $name]
    dict set entry kind icg
    dict set entry pins [dict create ck [dict get $roles ck] en [dict get $roles en] \
      te [dict get $roles te] gclk [dict get $roles gclk]]
    dict set entry function "icg:[dict get $roles type]"
    return $entry
  }

  if {[$master isBlock]} {
    dict set entry kind macro
    dict set entry pins [dict create clock [lsort -unique [concat $clock_mterms $liberty_clocks]]]
    dict set entry function macro
    return $entry
  }

  if {[llength $register_clocks] > 0 || [llength $clocked_outputs] > 0} {
    set clock [lindex [concat $register_clocks $liberty_clocks] 0]
    set data {}
    foreach pin $setup_pins {
      if {$pin ni $async_pins && $pin ne $clock} {
        lappend data $pin
      }
    }
    dict set entry kind register
    dict set entry pins [dict create clock $clock data $data output $outputs async $async_pins]
    dict set entry function register
    return $entry
  }

  if {[llength $inputs] == 1 && [llength $outputs] == 1 && [dict size $functions] == 1} {
    set input [lindex $inputs 0]
    set output [lindex $outputs 0]
    set follows [cells_function_follows [dict get $functions $output] $inputs {}]
    if {$follows eq [list $input 0]} {
      dict set entry kind buffer
    } elseif {$follows eq [list $input 1]} {
      dict set entry kind inverter
    }
    if {[dict get $entry kind] ne "logic"} {
      dict set entry pins [dict create in $input out $output]
      dict set entry function [dict get $functions $output]
      return $entry
    }
  }

  # a three-input cell that passes one of two inputs under a select
  if {[llength $inputs] == 3 && [llength $outputs] == 1 && [dict size $functions] == 1} {
    set output [lindex $outputs 0]
    set mux [cells_mux_roles [dict get $functions $output] $inputs]
    if {$mux ne ""} {
      dict set entry kind mux
      dict set entry pins [dict create out $output select [dict get $mux select] \
        data [dict get $mux data]]
      dict set entry function [dict get $functions $output]
      return $entry
    }
  }

  set text {}
  dict for {pin function} $functions {
    lappend text "$pin=$function"
  }
  dict set entry function [join $text ";"]
  dict set entry pins [dict create inputs $inputs outputs $outputs]
  return $entry
}

# The clock-gate pin roles are not exposed by the timer's Tcl interface, so the
# Liberty groups of the cells that the timer shows as gate-like (a clock pin
# with a setup check and a combinational arc to an output) are read from the
# files that the timer loaded.
proc ::cgopt::cells_icg_attributes {} {
  set candidates_by_file [dict create]
  set seen [dict create]
  foreach lib [get_libs *] {
    set file [get_property $lib filename]
    foreach cell [get_lib_cells [get_name $lib]/*] {
      set name [get_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[cells_gate_like $cell]} {
        dict lappend candidates_by_file $file $name
      }
    }
  }

  set attributes [dict create]
  dict for {file names} $candidates_by_file {
    set found [cells_scan_liberty $file $names]
    set attributes [dict merge $attributes $found]
  }
  return $attributes
}

proc ::cgopt::cells_gate_like {cell} {
  set clocks {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_bus] && ![$port is_bundle] && [get_property $port is_clock]} {
      lappend clocks [get_name $port]
    }
  }
  $iterator finish
  if {[llength $clocks] == 0} {
    return 0
  }
  set setup 0
  set through 0
  foreach arc_set [$cell timing_arc_sets] {
    set from [get_name [$arc_set from]]
    if {$from ni $clocks} continue
    switch -- [$arc_set role] {
      setup { set setup 1 }
      combinational { set through 1 }
      {Reg Clk to Q} - {Latch En to Q} { return 0 }
    }
  }
  return [expr {$setup && $through}]
}

proc ::cgopt::cells_read_text {file} {
  set channel [open $file rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

proc ::cgopt::cells_scan_liberty {file names} {
  if {[catch {cells_read_text $file} text]} {
    error "cgopt: cannot read Liberty file $file: $text"
  }
  set found [dict create]
  foreach name $names {
    set start [cells_liberty_cell_start $text $name]
    if {$start < 0} continue
    set next [regexp -start [expr {$start + 1}] -indices -inline {\n\s*cell\s*\(} $text]
    set stop [expr {$next eq "" ? [string length $text] : [lindex $next 0 0]}]
    set body [string range $text $start $stop]
    if {![regexp {clock_gating_integrated_cell\s*:\s*"?([A-Za-z_]+)"?} $body -> type]} continue

    set roles [dict create type $type ck "" en "" te "" gclk ""]
    set pin ""
    foreach line [split $body \n] {
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin_name]} {
        set pin $pin_name
      } elseif {[regexp {^\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true} $line -> role]} {
        dict set roles [dict get {clock ck enable en test te out gclk} $role] $pin
      }
    }
    if {[dict get $roles ck] eq "" || [dict get $roles en] eq "" || [dict get $roles gclk] eq ""} {
      error "cgopt: clock gate $name in $file lacks a clock, enable or output pin attribute"
    }
    dict set found $name $roles
  }
  return $found
}

proc ::cgopt::cells_liberty_cell_start {text name} {
  set quoted [string map {. \\. [ \\[ ] \\]} $name]
  if {[regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$quoted\"?\\s*\\)" $text match]} {
    return [lindex $match 0]
  }
  return -1
}

# Liberty function to a Tcl expression over the dict `in`, with `all` as the
# all-ones word for complement.
proc ::cgopt::cells_function_expr {function} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]\.]*|[!'*&+|^()]|[01]} $function]
  set position 0
  set result [cells_parse_or $tokens position]
  if {$position != [llength $tokens]} {
    error "cgopt: cannot parse Liberty function '$function'"
  }
  return $result
}

proc ::cgopt::cells_parse_or {tokens positionVar} {
  upvar $positionVar position
  set left [cells_parse_and $tokens position]
  while {[lindex $tokens $position] in {+ |}} {
    incr position
    set left "($left | [cells_parse_and $tokens position])"
  }
  return $left
}

proc ::cgopt::cells_parse_and {tokens positionVar} {
  upvar $positionVar position
  set left [cells_parse_xor $tokens position]
  while {1} {
    set token [lindex $tokens $position]
    if {$token in {* &}} {
      incr position
    } elseif {$token eq "" || $token in {+ | ) ^ '}} {
      break
    }
    set left "($left & [cells_parse_xor $tokens position])"
  }
  return $left
}

proc ::cgopt::cells_parse_xor {tokens positionVar} {
  upvar $positionVar position
  set left [cells_parse_unary $tokens position]
  while {[lindex $tokens $position] eq "^"} {
    incr position
    set left "($left ^ [cells_parse_unary $tokens position])"
  }
  return $left
}

proc ::cgopt::cells_parse_unary {tokens positionVar} {
  upvar $positionVar position
  set token [lindex $tokens $position]
  if {$token eq "!"} {
    incr position
    set value "(\$all ^ [cells_parse_unary $tokens position])"
  } elseif {$token eq "("} {
    incr position
    set value [cells_parse_or $tokens position]
    if {[lindex $tokens $position] ne ")"} {
      error "cgopt: unbalanced Liberty function"
    }
    incr position
  } elseif {$token eq "1"} {
    incr position
    set value "\$all"
  } elseif {$token eq "0"} {
    incr position
    set value 0
  } elseif {$token eq ""} {
    error "cgopt: truncated Liberty function"
  } else {
    incr position
    set value "\[dict get \$in [list $token]\]"
  }
  while {[lindex $tokens $position] eq "'"} {
    incr position
    set value "(\$all ^ $value)"
  }
  return $value
}

# Evaluates a Liberty function bit-parallel on the words in dict `values`.
proc ::cgopt::cells_evaluate {function values all} {
  variable function_lambda
  if {![info exists function_lambda($function)]} {
    set function_lambda($function) [list {all in} "expr {[cells_function_expr $function]}"]
  }
  return [apply $function_lambda($function) $all $values]
}

# Which single input the function passes once `constants` (dict pin 0|1) are
# applied: {PIN INVERTED}, or empty when it passes none or depends on several.
proc ::cgopt::cells_function_follows {function inputs constants} {
  set free {}
  foreach pin $inputs {
    if {![dict exists $constants $pin]} {
      lappend free $pin
    }
  }
  set count [llength $free]
  if {$count == 0 || $count > 10} {
    return ""
  }
  set rows [expr {1 << $count}]
  set all [expr {(1 << $rows) - 1}]
  set values [dict create]
  dict for {pin value} $constants {
    dict set values $pin [expr {$value ? $all : 0}]
  }
  set patterns [dict create]
  set index 0
  foreach pin $free {
    set word 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} {
        set word [expr {$word | (1 << $row)}]
      }
    }
    dict set values $pin $word
    dict set patterns $pin $word
    incr index
  }
  set result [cells_evaluate $function $values $all]
  dict for {pin word} $patterns {
    if {$result == $word} {
      return [list $pin 0]
    }
    if {$result == ($all ^ $word)} {
      return [list $pin 1]
    }
  }
  return ""
}

proc ::cgopt::cells_mux_roles {function inputs} {
  foreach select $inputs {
    set data [lsearch -all -inline -exact -not $inputs $select]
    set low [cells_function_follows $function $inputs [dict create $select 0]]
    set high [cells_function_follows $function $inputs [dict create $select 1]]
    if {$low eq "" || $high eq ""} continue
    if {[lindex $low 1] || [lindex $high 1]} continue
    if {[lindex $low 0] ne [lindex $high 0] && [lindex $low 0] in $data && [lindex $high 0] in $data} {
      return [dict create select $select data [list [lindex $low 0] [lindex $high 0]]]
    }
  }
  return ""
}
