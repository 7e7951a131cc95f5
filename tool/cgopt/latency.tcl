namespace eval ::cgopt {
  variable latency_runs 0
}

proc ::cgopt::latency_fit {model args} {
  set trial 1
  foreach {option value} $args {
    switch -- $option {
      -trial { set trial $value }
      default { error "cgopt: latency_fit: unknown option $option" }
    }
  }
  if {!$trial} {
    return [latency_library_model $model]
  }

  set start [clock milliseconds]
  set data [latency_trial_run $model]
  set result [latency_fit_data $model $data]
  set result [latency_calibrate $model $result $data]
  dict set result trial_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  return $result
}

# The model's enable slacks at the start are set equal to the trial tree's,
# which carry the constraints' derate and the real launch arrivals. Each
# timed gate keeps the difference per corner and check, so later predictions
# move from the trial's figure by what the model gives for an edit. A gate
# that the trial did not time, such as a clone, takes the median of its merge
# group, else of its root clock.
proc ::cgopt::latency_calibrate {model latency data} {
  if {![dict exists $data enables] || [dict size [dict get $data enables]] == 0} {
    return $latency
  }
  dict set latency calibration [dict create reading 1 gates {} groups {} clocks {}]
  timing_annotate $model $latency
  set predicted [timing_enable_slacks $model]

  set gates {}
  set lists {}
  dict for {name trial} [dict get $data enables] {
    if {![dict exists $predicted $name] || ![dict exists $trial slow setup] || ![dict exists $trial fast hold]
        || ![dict exists $trial slow hold] || ![dict exists $trial fast setup]} {
      continue
    }
    set values [dict get $predicted $name]
    set record {}
    set usable 1
    foreach corner {slow fast} {
      foreach {check key} [list setup $corner hold hold_$corner] {
        set model_slack [dict get $values $key]
        set trial_slack [dict get $trial $corner $check]
        if {![string is double -strict $model_slack] || abs($model_slack) > 1e15} {
          set usable 0
          continue
        }
        dict set record $corner $check [expr {$model_slack - $trial_slack}]
      }
    }
    if {!$usable} {
      continue
    }
    dict set gates $name $record
    set gate [dict get $model gates $name]
    foreach key [list group:[dict get $gate group] clock:[latency_functional_clock $model $gate]] {
      dict lappend lists $key $record
    }
  }

  set calibration [dict create gates $gates groups {} clocks {}]
  dict for {key records} $lists {
    set kind [lindex [split $key :] 0]
    set id [string range $key [string length $kind:] end]
    set median {}
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set values [lsort -real [lmap record $records {dict get $record $corner $check}]]
        dict set median $corner $check [lindex $values [expr {[llength $values] / 2}]]
      }
    }
    dict set calibration ${kind}s $id $median
  }
  dict set latency calibration $calibration
  return $latency
}

proc ::cgopt::latency_predict {latency count halfperimeter {corner slow}} {
  if {$count < 1} {
    return 0.0
  }
  if {$corner eq "slow"} {
    set coefficients [dict get $latency coefficients]
  } else {
    set coefficients [dict get $latency corners $corner coefficients]
  }
  set s [expr {[dict get $coefficients a0] + [dict get $coefficients a1] * log($count) / log(2)
               + [dict get $coefficients a2] * $halfperimeter}]
  return [expr {max(0.0, $s)}]
}

proc ::cgopt::latency_gate_delay {latency master {corner slow}} {
  if {[dict exists $latency gate_delay $master $corner]} {
    return [dict get $latency gate_delay $master $corner]
  }
  set values {}
  dict for {name delays} [dict get $latency gate_delay] {
    if {[dict exists $delays $corner]} {
      lappend values [dict get $delays $corner]
    }
  }
  if {[llength $values] == 0} {
    error "cgopt: the latency model has no gate delay for $master at the $corner corner"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::cgopt::latency_root {latency clock {corner slow}} {
  if {$corner eq "slow"} {
    set roots [dict get $latency root]
  } else {
    set roots [dict get $latency corners $corner root]
  }
  if {[dict exists $roots $clock]} {
    return [dict get $roots $clock]
  }
  set values [dict values $roots]
  if {[llength $values] == 0} {
    return 0.0
  }
  return [tcl::mathop::max {*}$values]
}

# Predicted CK arrival of a gate, from its sinks at their present locations.
# A gate that the fit leaves out keeps its arrival in the trial tree, moved
# only by what the model gives for the change of its sinks since then.
proc ::cgopt::latency_gate_arrival {latency model gate {corner slow}} {
  set record [dict get $model gates $gate]
  lassign [latency_gate_sinks $model $gate] count halfperimeter
  set subtree [latency_predict $latency $count $halfperimeter $corner]
  if {[dict exists $latency measured $gate]} {
    set measured [dict get $latency measured $gate]
    set start [latency_predict $latency [dict get $measured count] [dict get $measured halfperimeter] $corner]
    return [expr {[dict get $measured ck $corner] - ($subtree - $start)}]
  }
  set clock [latency_functional_clock $model $record]
  return [expr {[latency_root $latency $clock $corner]
                - [latency_gate_delay $latency [dict get $record master] $corner] - $subtree}]
}

# subtree latency implied by a gate's predicted CK arrival under the balanced root
proc ::cgopt::latency_gate_subtree {latency model gate {corner slow}} {
  set record [dict get $model gates $gate]
  if {![dict exists $latency measured $gate]} {
    lassign [latency_gate_sinks $model $gate] count halfperimeter
    return [latency_predict $latency $count $halfperimeter $corner]
  }
  set clock [latency_functional_clock $model $record]
  return [expr {max(0.0, [latency_root $latency $clock $corner]
                         - [latency_gate_delay $latency [dict get $record master] $corner]
                         - [latency_gate_arrival $latency $model $gate $corner])}]
}

proc ::cgopt::latency_functional_clock {model record} {
  set modes [dict get $model modes]
  set functional [lindex [dict keys $modes] 0]
  if {[dict exists $record clock $functional]} {
    return [dict get $record clock $functional]
  }
  return [lindex [dict values [dict get $record clock]] 0]
}

# sink count and half perimeter in microns of a gate's subtree
proc ::cgopt::latency_gate_sinks {model gate {xy {}}} {
  set record [dict get $model gates $gate]
  if {$xy eq {}} {
    set xy [dict get $record xy]
  }
  set points [list $xy]
  set count 0
  foreach register [concat [dict get $record registers] [latency_optional $record others]] {
    if {[dict exists $model registers $register]} {
      lappend points [dict get $model registers $register xy]
      incr count
    }
  }
  foreach child [latency_optional $record children] {
    if {[dict exists $model gates $child]} {
      lappend points [dict get $model gates $child xy]
      incr count
    }
  }
  return [list $count [latency_halfperimeter $points]]
}

proc ::cgopt::latency_optional {record key} {
  if {[dict exists $record $key]} {
    return [dict get $record $key]
  }
  return {}
}

proc ::cgopt::latency_halfperimeter {points} {
  if {[llength $points] == 0} {
    return 0.0
  }
  lassign [lindex $points 0] xlow ylow
  set xhigh $xlow
  set yhigh $ylow
  foreach point $points {
    lassign $point x y
    set xlow [expr {min($xlow, $x)}]
    set xhigh [expr {max($xhigh, $x)}]
    set ylow [expr {min($ylow, $y)}]
    set yhigh [expr {max($yhigh, $y)}]
  }
  return [expr {($xhigh - $xlow) + ($yhigh - $ylow)}]
}

proc ::cgopt::latency_corner_scenes {} {
  set scenes [sta::scenes]
  set slow [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set fast [expr {"fast" in $scenes ? "fast" : [lindex $scenes end]}]
  return [list $slow $fast]
}

proc ::cgopt::latency_wire_ff_per_um {} {
  set scene [lindex [latency_corner_scenes] 0]
  # farads per meter to femtofarads per micron
  return [expr {[est::wire_clk_capacitance $scene] * 1e9}]
}

# Without a trial tree every figure comes from the block's own libraries and
# wire parasitics. Roots are the subtree model over each clock's registers
# plus the mean gate delay.
proc ::cgopt::latency_library_model {model} {
  set figures [latency_library_figures $model]
  set result [dict create source library library $figures]
  dict set result coefficients [dict get $figures slow coefficients]
  dict set result corners fast coefficients [dict get $figures fast coefficients]
  dict set result gate_delay [dict get $figures gate_delay]

  set masters [lsort -unique [lmap record [dict values [dict get $model gates]] {dict get $record master}]]
  if {[llength $masters] == 0} {
    set masters [dict keys [dict get $figures gate_delay]]
  }
  set points {}
  dict for {name record} [dict get $model registers] {
    set path [lindex [dict values [dict get $record path]] 0]
    dict lappend points [dict get $path root] [dict get $record xy]
  }
  foreach corner {slow fast} {
    set delays [lmap master $masters {dict get $figures gate_delay $master $corner}]
    set delay [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    set roots {}
    dict for {clock list} $points {
      set s [latency_predict $result [llength $list] [latency_halfperimeter $list] $corner]
      dict set roots $clock [expr {$s + $delay}]
    }
    if {$corner eq "slow"} {
      dict set result root $roots
    } else {
      dict set result corners fast root $roots
    }
  }

  dict set result fit {count 0 mean_ps 0.0 max_ps 0.0}
  dict set result cap [dict create root_per_sink_ff [dict get $figures root_per_sink_ff] \
    wire_ff_per_um [latency_wire_ff_per_um] max_fanout [dict get $figures max_fanout] \
    buffer_ff_per_sink [dict get $figures buffer_ff_per_sink]]
  dict set result trial_seconds 0.0
  return $result
}

# Figures of the library model, in ps, fF and um. The clock buffer, each
# clock-gate master and the sink stages are timed on scratch cells, which
# are removed before the procedure returns.
proc ::cgopt::latency_library_figures {model} {
  set cells [cells_classify]

  # clock-gate masters with a CK to GCLK arc
  set masters {}
  set lacking {}
  dict for {name entry} $cells {
    if {[dict get $entry kind] ne "icg"} {
      continue
    }
    if {[latency_library_arc $name [dict get $entry pins ck] [dict get $entry pins gclk]]} {
      lappend masters $name
    } else {
      lappend lacking $name
    }
  }
  if {[llength $masters] == 0} {
    error "cgopt: the libraries hold no clock-gating cell with a timing arc from its clock pin to its gated clock pin, so no latency model can be derived"
  }
  foreach record [dict values [dict get $model gates]] {
    set master [dict get $record master]
    if {$master in $lacking} {
      error "cgopt: clock-gating cell $master has no timing arc from [dict get $record pins ck] to [dict get $record pins gclk] in the libraries, so no latency model can be derived"
    }
  }
  set buffer [latency_clock_buffer]

  # sink stage: the most common register master, as many sinks as the largest gate
  set counts {}
  dict for {name record} [dict get $model registers] {
    dict incr counts [list [dict get $record master] [dict get $record pin]]
  }
  if {[dict size $counts] == 0} {
    error "cgopt: the block has no register clock pin, so no latency model can be derived"
  }
  set register [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
  set sinks [latency_library_fanout $model]

  set measured [latency_library_measure $buffer $masters $register $sinks]

  set result [dict create buffer $buffer register $register sinks $sinks gate_delay {}]
  foreach corner {slow fast} {
    set scene [timing_scene $corner]
    set figures [dict get $measured $corner]
    set resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}]
    set capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9}]
    set load [expr {max(0.0, [dict get $figures sink_delay_all] - [dict get $figures sink_delay_one])}]
    set slope [expr {$load / (($sinks - 1) * [dict get $figures register_pin_ff])}]
    dict set figures wire_kohm_per_um $resistance
    dict set figures wire_ff_per_um $capacitance
    dict set figures ps_per_ff $slope
    dict set figures coefficients [dict create \
      a0 [expr {[dict get $figures buffer_delay] + [dict get $figures sink_delay_one]}] \
      a1 [expr {$load * log(2) / log($sinks)}] \
      a2 [expr {$slope * $capacitance + $resistance * [dict get $figures buffer_pin_ff]}]]
    dict for {master delay} [dict get $figures gate_delay] {
      dict set result gate_delay $master $corner $delay
    }
    dict set result $corner [dict remove $figures gate_delay]
  }

  # Capacitances at the slow corner. A root sink carries its share of a tree
  # of buffers that each drive the sink count, and the mean distance to its
  # nearest neighbour among root sinks spread evenly over their bounding box.
  set buffer_ff [dict get $result slow buffer_pin_ff]
  set points {}
  set functional [lindex [dict keys [dict get $model modes]] 0]
  dict for {name record} [dict get $model gates] {
    if {[string match root:* [latency_optional [latency_optional $record driver] $functional]]} {
      lappend points [dict get $record xy]
    }
  }
  dict for {name record} [dict get $model registers] {
    if {[dict get $record gate] eq ""} {
      lappend points [dict get $record xy]
    }
  }
  set spacing 0.0
  if {[llength $points] > 1} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set spacing [expr {0.5 * sqrt($area / [llength $points])}]
  }
  dict set result root_spacing_um $spacing
  dict set result root_per_sink_ff [expr {$buffer_ff / ($sinks - 1) + [dict get $result slow wire_ff_per_um] * $spacing}]

  # two buffer inputs for a subtree up to the sink count, one more per further group
  set buffers 0
  set total 0
  foreach gate [dict keys [dict get $model gates]] {
    set count [lindex [latency_gate_sinks $model $gate] 0]
    if {$count > 0} {
      incr buffers [expr {1 + ($count + $sinks - 1) / $sinks}]
      incr total $count
    }
  }
  dict set result buffer_ff_per_sink [expr {$total > 0 ? $buffer_ff * $buffers / double($total) : 2.0 * $buffer_ff}]
  dict set result max_fanout $sinks
  return $result
}

# largest sink count of the block's free gates, else of any gate, at least two
proc ::cgopt::latency_library_fanout {model} {
  set free 0
  set any 0
  dict for {name record} [dict get $model gates] {
    set count [lindex [latency_gate_sinks $model $name] 0]
    set any [expr {max($any, $count)}]
    if {[dict get $record fixed] eq ""} {
      set free [expr {max($free, $count)}]
    }
  }
  return [expr {max(2, $free > 0 ? $free : $any)}]
}

proc ::cgopt::latency_library_arc {master from to} {
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  foreach arc_set [$cell timing_arc_sets] {
    if {[get_name [$arc_set from]] ne $from || [get_name [$arc_set to]] ne $to} {
      continue
    }
    foreach arc [$arc_set timing_arcs] {
      if {[$arc from_edge] eq "^" && [$arc to_edge] eq "^"} {
        return 1
      }
    }
  }
  return 0
}

# The clock buffer is the strongest, by Liberty drive resistance, of the
# buffers that the flow names for the tree builder (CTS_BUF_LIST), else of
# every buffer of the libraries that is not dont_use.
proc ::cgopt::latency_clock_buffer {} {
  set cells [cells_classify]
  set listed {}
  if {[info exists ::env(CTS_BUF_LIST)]} {
    set listed [string trim $::env(CTS_BUF_LIST)]
  }
  set names {}
  if {$listed ne ""} {
    foreach name $listed {
      if {[dict exists $cells $name] && [dict get $cells $name kind] eq "buffer"} {
        lappend names $name
      }
    }
  } else {
    # marks of set_dont_use are held by the resizer, not in Liberty
    sta::redirect_string_begin
    rsz::report_dont_use
    set marked [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
    set marked [lmap line $marked {string trim $line}]
    dict for {name entry} $cells {
      if {[dict get $entry kind] ne "buffer" || $name in $marked} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne "" && ![get_property $cell dont_use]} {
        lappend names $name
      }
    }
  }

  set best {}
  foreach name [lsort $names] {
    set pins [dict get $cells $name pins]
    if {![latency_library_arc $name [dict get $pins in] [dict get $pins out]]} {
      continue
    }
    set resistance [latency_drive_kohm $name [dict get $pins out]]
    if {$resistance ne {} && ($best eq {} || $resistance < [lindex $best 1])} {
      set best [list $name $resistance]
    }
  }
  if {$best eq {}} {
    if {$listed ne ""} {
      error "cgopt: no cell of CTS_BUF_LIST ($listed) is a buffer with a timing arc and a drive resistance in the libraries, so no latency model can be derived"
    }
    error "cgopt: the libraries hold no usable clock buffer (one input, one output that follows it, not dont_use, with a timing arc and a drive resistance), so no latency model can be derived"
  }
  return [lindex $best 0]
}

# Liberty drive resistance of an output pin in kilohms, empty without one
proc ::cgopt::latency_drive_kohm {master pin} {
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$port eq ""} {
    return {}
  }
  set value [get_property $port drive_resistance]
  if {![string is double -strict $value] || $value <= 0} {
    return {}
  }
  return [expr {$value * [sta::unit_scale resistance] / 1000.0}]
}

# Times the stages of the library model on scratch cells at both corners:
# the buffer driving one buffer input at the slew it gives itself, the
# buffer driving one and all the sinks, and each clock-gate master driving
# one buffer input. The timer annotates no slew on a net that it has not
# timed, so every stage input gets the converged slew by hand.
proc ::cgopt::latency_library_measure {buffer masters register sinks} {
  set cells [cells_classify]
  set block [ord::get_db_block]
  set prefix cgopt_scratch_[pid]
  while {[$block findInst ${prefix}_pre] ne "NULL"} {
    append prefix _
  }
  lassign $register register_master clock_pin
  set in [dict get $cells $buffer pins in]
  set out [dict get $cells $buffer pins out]
  set insts {}
  set nets {}
  try {
    # buffer to buffer, and the sink stages
    set pre [latency_scratch_cell insts ${prefix}_pre $buffer]
    set mid [latency_scratch_cell insts ${prefix}_mid $buffer]
    latency_scratch_net nets ${prefix}_n_pre [$pre findITerm $out] [list [$mid findITerm $in]]
    set one [latency_scratch_cell insts ${prefix}_one $buffer]
    set first [latency_scratch_cell insts ${prefix}_r0 $register_master]
    latency_scratch_net nets ${prefix}_n_one [$one findITerm $out] [list [$first findITerm $clock_pin]]
    set all [latency_scratch_cell insts ${prefix}_all $buffer]
    set loads {}
    for {set index 1} {$index <= $sinks} {incr index} {
      lappend loads [[latency_scratch_cell insts ${prefix}_r$index $register_master] findITerm $clock_pin]
    }
    latency_scratch_net nets ${prefix}_n_all [$all findITerm $out] $loads

    # clock gates, each driving one buffer input
    set index 0
    foreach master $masters {
      set pins [dict get $cells $master pins]
      set gate [latency_scratch_cell insts ${prefix}_g$index $master]
      set load [latency_scratch_cell insts ${prefix}_l$index $buffer]
      latency_scratch_net nets ${prefix}_n_g$index [$gate findITerm [dict get $pins gclk]] [list [$load findITerm $in]]
      incr index
    }

    set result {}
    foreach corner {slow fast} {
      set slew 0.0
      for {set step 0} {$step < 20} {incr step} {
        lassign [latency_library_stage ${prefix}_pre/$in ${prefix}_pre/$out $corner $slew] delay next
        set change [expr {abs($next - $slew)}]
        set slew $next
        if {$change <= 1e-3} {
          break
        }
      }
      lassign [latency_library_stage ${prefix}_pre/$in ${prefix}_pre/$out $corner $slew] buffer_delay
      lassign [latency_library_stage ${prefix}_one/$in ${prefix}_one/$out $corner $slew] sink_delay_one
      lassign [latency_library_stage ${prefix}_all/$in ${prefix}_all/$out $corner $slew] sink_delay_all
      set gate_delay {}
      set index 0
      foreach master $masters {
        set pins [dict get $cells $master pins]
        lassign [latency_library_stage ${prefix}_g$index/[dict get $pins ck] ${prefix}_g$index/[dict get $pins gclk] \
                   $corner $slew] delay
        dict set gate_delay $master $delay
        incr index
      }
      dict set result $corner [dict create slew $slew buffer_delay $buffer_delay sink_delay_one $sink_delay_one \
        sink_delay_all $sink_delay_all buffer_pin_ff [latency_library_pin_ff ${prefix}_mid/$in $corner] \
        register_pin_ff [latency_library_pin_ff ${prefix}_r0/$clock_pin $corner] gate_delay $gate_delay]
    }
  } finally {
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  return $result
}

proc ::cgopt::latency_scratch_cell {listVar name master} {
  upvar $listVar list
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "cgopt: no LEF master $master for the library model"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  if {$inst eq "NULL"} {
    error "cgopt: cannot make the scratch cell $name of the library model"
  }
  lappend list $inst
  return $inst
}

proc ::cgopt::latency_scratch_net {listVar name driver loads} {
  upvar $listVar list
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend list $net
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
}

# rising delay and output slew of one cell arc in ps, late at the slow corner
# and early at the fast corner, from the input slew given
proc ::cgopt::latency_library_stage {from to corner slew} {
  set scene [timing_scene $corner]
  set min_max [expr {$corner eq "slow" ? "max" : "min"}]
  set_assigned_transition -scene $scene -rise -fall [timing_time_to_user $slew] [get_pins $from]
  set vertex [lindex [[sta::find_pin $from] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set text {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[get_full_name [[$edge to] pin]] ne $to} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge] eq "^" && [$arc to_edge] eq "^"} {
        set text [sta::report_delay_calc_cmd $edge $arc [sta::find_scene $scene] $min_max 6]
        break
      }
    }
    break
  }
  $edges finish
  if {![regexp {(?n)^Delay = (\S+)} $text -> delay] || ![regexp {(?n)^Slew = (\S+)} $text -> output]
      || ![string is double -strict $delay] || ![string is double -strict $output]} {
    error "cgopt: the timer gave no delay from $from to $to at the $corner corner for the library model"
  }
  set scale [expr {[sta::unit_scale time] * 1e12}]
  return [list [expr {$delay * $scale}] [expr {$output * $scale}]]
}

proc ::cgopt::latency_library_pin_ff {name corner} {
  set port [[sta::find_pin $name] liberty_port]
  return [expr {[$port capacitance [sta::find_scene [timing_scene $corner]] max] * 1e15}]
}

proc ::cgopt::latency_trial_run {model} {
  set directory [file join [latency_temp_root] cgopt_trial_[pid]_[clock milliseconds]]
  file mkdir $directory
  set database [file join $directory trial.odb]
  set constraints [file join $directory trial.sdc]
  set input [file join $directory sinks.tcl]
  set output [file join $directory arrivals.tcl]
  set script [file join $directory trial.tcl]
  set log [file join $directory trial.log]

  write_db $database
  set functional [lindex [dict keys [dict get $model modes]] 0]
  set sdc [dict get $model modes $functional]
  # the mode's file is read in place, since it may source its neighbours
  if {$sdc ne {} && [file readable $sdc]} {
    set constraints [file normalize $sdc]
  } else {
    write_sdc $constraints
  }

  # sinks to measure
  set gates {}
  dict for {name record} [dict get $model gates] {
    lappend gates [list $name [dict get $record pins ck] [dict get $record pins gclk] [dict get $record master] \
                     [dict get $record pins en]]
  }
  set registers {}
  dict for {name record} [dict get $model registers] {
    set path [lindex [dict values [dict get $record path]] 0]
    set polarity rise
    if {[dict exists $path polarity]} {
      set polarity [dict get $path polarity]
    } elseif {[dict exists $record polarity]} {
      set polarity [lindex [dict values [dict get $record polarity]] 0]
    }
    lappend registers [list $name [dict get $record pin] [dict get $path root] $polarity]
  }
  set channel [open $input w]
  puts $channel [list set trial_gates $gates]
  puts $channel [list set trial_registers $registers]
  puts $channel [list set trial_scenes [latency_corner_scenes]]
  puts $channel [list set trial_derate [timing_derate_lines]]
  close $channel

  set channel [open $script w]
  puts $channel [latency_trial_script $database $constraints $input $output]
  close $channel

  set threads [sta::thread_count]
  if {[info exists ::env(NUM_CORES)] && [string is integer -strict $::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
  }
  set executable [info nameofexecutable]
  if {![string match *openroad* [file tail $executable]]} {
    set executable openroad
  }
  if {[catch {exec $executable -exit -no_init -threads $threads $script >& $log} message]} {
    if {![file exists $output]} {
      error "cgopt: trial tree failed, see $log: [latency_log_tail $log]"
    }
  }
  if {![file exists $output]} {
    error "cgopt: trial tree wrote no arrivals, see $log: [latency_log_tail $log]"
  }
  set channel [open $output r]
  set data [read $channel]
  close $channel
  if {![dict exists $data registers] || ![dict exists $data gates]} {
    error "cgopt: trial tree arrivals incomplete in $output"
  }
  dict set data directory $directory
  if {![info exists ::env(CGOPT_KEEP_TRIAL)]} {
    file delete -force $database
  }
  return $data
}

proc ::cgopt::latency_temp_root {} {
  foreach name {TMPDIR TMP} {
    if {[info exists ::env($name)] && [file isdirectory $::env($name)]} {
      return $::env($name)
    }
  }
  return /tmp
}

proc ::cgopt::latency_log_tail {log} {
  if {![file readable $log]} {
    return "no log"
  }
  set channel [open $log r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set errors [lsearch -all -inline -regexp $lines {ERROR|Error}]
  if {[llength $errors] > 0} {
    return [join [lrange $errors end-2 end] " | "]
  }
  return [join [lrange $lines end-2 end] " | "]
}

# the child session follows the flow's load and clock tree steps
proc ::cgopt::latency_trial_script {database constraints input output} {
  set text [string map [list @DATABASE@ [list $database] @SDC@ [list $constraints] \
                          @INPUT@ [list $input] @OUTPUT@ [list $output]] {
set trial_start [clock milliseconds]

proc trial_env {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# liberty
if {[trial_env CORNERS]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    if {![trial_env $key]} {
      error "cgopt trial: $key is not set"
    }
    foreach library $::env($key) {
      read_liberty -corner $corner $library
    }
  }
} elseif {[trial_env LIB_FILES]} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
} else {
  error "cgopt trial: neither CORNERS nor LIB_FILES is set"
}
if {[trial_env PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}

# database, constraints and wire parasitics
read_db @DATABASE@
read_sdc @SDC@
if {[trial_env PLATFORM_DIR] && [file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[trial_env LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} elseif {[trial_env SET_RC_TCL]} {
  source $::env(SET_RC_TCL)
} elseif {[trial_env PLATFORM_DIR] && [file exists $::env(PLATFORM_DIR)/setRC.tcl]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  error "cgopt trial: no wire parasitics settings (LAYER_PARASITICS_FILE, SET_RC_TCL or PLATFORM_DIR)"
}

# stock clock tree, after the flow's own step ahead of it
if {[trial_env PRE_CTS_TCL]} {
  source $::env(PRE_CTS_TCL)
}
repair_clock_inverters
set cts_args [list -sink_clustering_enable -repair_clock_nets]
foreach {name flag} {CTS_BUF_DISTANCE -distance_between_buffers CTS_CLUSTER_SIZE -sink_clustering_size
                     CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_LIST -buf_list
                     CTS_LIB_NAME -library} {
  if {[trial_env $name]} {
    lappend cts_args $flag $::env($name)
  }
}
if {[trial_env CTS_ARGS]} {
  set cts_args $::env(CTS_ARGS)
}
if {[trial_env DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
clock_tree_synthesis {*}$cts_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set padding 0
if {[trial_env CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $padding -right $padding
if {[catch {detailed_placement} message]} {
  puts "cgopt trial: detailed_placement failed, arrivals taken before legalization: $message"
}
estimate_parasitics -placement
sta::find_timing_cmd 1

# A derate set in the session outside the mode's file is set here too.
source @INPUT@
foreach line $trial_derate {
  eval $line
}
lassign $trial_scenes slow_scene fast_scene
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

# enable slacks per scene, setup and hold
proc trial_enable_slacks {} {
  global trial_gates slow_scene fast_scene
  set pins {}
  set names {}
  foreach item $trial_gates {
    lassign $item name ck gclk master en
    set pin [sta::find_pin $name/$en]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
      dict set names [get_full_name $pin] $name
    }
  }
  set result {}
  if {[llength $pins] == 0} {
    return $result
  }
  foreach {corner scene} [list slow $slow_scene fast $fast_scene] {
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths -to $pins -scenes $scene -path_delay $delay \
                     -endpoint_path_count 1 -group_path_count 100000000] {
        set key [get_full_name [$end pin]]
        if {[dict exists $names $key]} {
          dict set result [dict get $names $key] $corner $check [expr {[$end slack] * 1e12}]
        }
      }
    }
  }
  return $result
}

# The predicted latencies are counted on the nominal clock network, so the
# arrivals below are read with the clock derate set to one. What the
# constraints' derate costs each enable, with path pessimism removed, is the
# difference in its slack.
set derated [trial_enable_slacks]
foreach side {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock $kind -$side 1.0
  }
}
set nominal [trial_enable_slacks]
set derate {}
dict for {name corners} $derated {
  if {![dict exists $nominal $name]} {
    continue
  }
  set record {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict exists $corners $corner $check] && [dict exists $nominal $name $corner $check]} {
        set loss [expr {[dict get $nominal $name $corner $check] - [dict get $corners $corner $check]}]
        dict set record $corner $check [expr {abs($loss) < 1e-3 ? 0.0 : $loss}]
      }
    }
  }
  if {[dict size $record] == 2} {
    dict set derate $name $record
  }
}

# arrivals in ps, late for the slow corner and early for the fast corner
proc trial_arrival {name transition} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach {corner bound} {slow max fast min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $bound]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    lappend result $corner [expr {[$path arrival] * 1e12}]
  }
  return $result
}

set cell_kind {}
proc trial_kind {master} {
  global cell_kind
  if {![dict exists $cell_kind $master]} {
    set kind other
    foreach cell [get_lib_cells -quiet */$master] {
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
      break
    }
    dict set cell_kind $master $kind
  }
  return [dict get $cell_kind $master]
}

proc trial_net_cap {net} {
  global slow_scene
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    return 0.0
  }
  return [expr {[$sta_net capacitance [sta::find_scene $slow_scene] max] * 1e15}]
}

proc trial_pin_cap {iterm} {
  global slow_scene
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0.0
  }
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    return 0.0
  }
  return [expr {[$port capacitance [sta::find_scene $slow_scene] max] * 1e15}]
}

# clock sinks below a net through buffers and inverters
proc trial_trace {net parity} {
  global micron
  set sinks {}
  set capacitance 0.0
  set buffer_capacitance 0.0
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set capacitance [expr {$capacitance + [trial_net_cap $net]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [trial_kind [[$inst getMaster] getName]]
      if {$kind eq "buffer" || $kind eq "inverter"} {
        set buffer_capacitance [expr {$buffer_capacitance + [trial_pin_cap $iterm]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
          }
        }
      } else {
        lassign [$inst getLocation] x y
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $parity \
                         [expr {$x / $micron}] [expr {$y / $micron}]]
      }
    }
  }
  return [list $sinks $capacitance $buffer_capacitance]
}

# Mean of the early and late arrival of one edge per scene, counted from
# the edge of the register's own clock, as the confirmation trees read it.
proc trial_register_arrival {name transition clock} {
  global slow_scene fast_scene
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> scene name mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $scene $name [expr {([$path arrival] - [[sta::find_clock $name] time $edge]) * 1e12}]
    }
    $paths finish
  }
  set result {}
  foreach {corner scene} [list slow $slow_scene fast $fast_scene] {
    if {![dict exists $times $scene]} {
      return {}
    }
    set clocks [dict get $times $scene]
    set values [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : [lindex $clocks 1]}]
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

# Buffers and inverters between a register and the cell that drives them,
# which counts the clones that the tree builder makes of a gate as the gate.
proc trial_levels {name pin} {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  set levels 0
  while {$levels < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[trial_kind [[$inst getMaster] getName]] eq "other"} {
      break
    }
    incr levels
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $levels
}

# registers
sta::find_timing_cmd 1
set registers {}
foreach item $trial_registers {
  lassign $item name pin clock polarity
  set transition [expr {$polarity eq "fall" ? "fall" : "rise"}]
  set arrival [trial_arrival $name/$pin $transition]
  if {$arrival ne {}} {
    dict set registers $name [list clock $clock arrival $arrival mean [trial_register_arrival $name/$pin $transition $clock] \
                                levels [trial_levels $name $pin]]
  }
}

# gates and their subtrees
set known_sinks {}
foreach item $trial_registers {
  dict set known_sinks [lindex $item 0]/[lindex $item 1] 1
}
foreach item $trial_gates {
  dict set known_sinks [lindex $item 0]/[lindex $item 1] 1
}
set gates {}
set gated_buffer_capacitance 0.0
set gated_sinks 0
foreach item $trial_gates {
  lassign $item name ck gclk master en
  set ck_arrival [trial_arrival $name/$ck rise]
  set gclk_arrival [trial_arrival $name/$gclk rise]
  set inst [$block findInst $name]
  if {$ck_arrival eq {} || $gclk_arrival eq {} || $inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $gclk] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [trial_trace $net 0] sinks capacitance buffer_capacitance
  lassign [$inst getLocation] x y
  set points [list [list [expr {$x / $micron}] [expr {$y / $micron}]]]
  set sums {slow 0.0 fast 0.0}
  set count 0
  set plain 1
  foreach sink $sinks {
    lassign $sink pin parity sx sy
    if {![dict exists $known_sinks $pin]} {
      set plain 0
    }
    set arrival [trial_arrival $pin [expr {$parity ? "fall" : "rise"}]]
    if {$arrival eq {}} {
      continue
    }
    incr count
    lappend points [list $sx $sy]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrival $corner]}]
    }
  }
  if {$count == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set halfperimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set subtree {}
  foreach corner {slow fast} {
    dict set subtree $corner [expr {[dict get $sums $corner] / $count - [dict get $gclk_arrival $corner]}]
  }
  set gated_buffer_capacitance [expr {$gated_buffer_capacitance + $buffer_capacitance}]
  incr gated_sinks $count
  dict set gates $name [list master $master ck $ck_arrival gclk $gclk_arrival \
                          sinks $count halfperimeter $halfperimeter subtree $subtree plain $plain]
}

# root trees from every clock source
set root_capacitance 0.0
set root_sinks 0
set traced {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[dict exists $traced $name]} {
      continue
    }
    set net NULL
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    dict set traced $name $net
    if {$net eq "NULL"} {
      continue
    }
    lassign [trial_trace $net 0] sinks capacitance buffer_capacitance
    set root_capacitance [expr {$root_capacitance + $capacitance}]
    incr root_sinks [llength $sinks]
  }
}

# gate-only branches of the full-rate trees
# A cell's own cost is its input pin and the wire of its output net, so that
# no pin is counted twice along a path; the gate clock pins are the gates' own.
proc trial_signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}
proc trial_branch_walk {net} {
  global branch_cells gate_ck_pins
  set other 0
  set gate_cap 0.0
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cap [trial_pin_cap $iterm]
    set pin_cap [expr {$pin_cap + $cap}]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set kind [trial_kind [[$inst getMaster] getName]]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      set below_other 1
      set below_gate 0.0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [trial_branch_walk [$out getNet]] below_other below_gate
          set wire [expr {max(0.0, [trial_net_cap [$out getNet]] - [dict get $branch_cells [$inst getName] output_pins])}]
          dict set branch_cells [$inst getName] cap [expr {$cap + $wire}]
        }
      }
      dict set branch_cells [$inst getName] other $below_other
      dict set branch_cells [$inst getName] gate_cap $below_gate
      lassign [$inst getLocation] x y
      dict set branch_cells [$inst getName] xy [list [expr {$x / $::micron}] [expr {$y / $::micron}]]
      incr other $below_other
      set gate_cap [expr {$gate_cap + $below_gate}]
    } elseif {[dict exists $gate_ck_pins $pin]} {
      set gate_cap [expr {$gate_cap + $cap}]
    } else {
      incr other
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set branch_cells [[$driver getInst] getName] output_pins $pin_cap
  }
  return [list $other $gate_cap]
}
set gate_ck_pins {}
foreach item $trial_gates {
  dict set gate_ck_pins [lindex $item 0]/[lindex $item 1] 1
}
set branch_cells {}
dict for {name net} $traced {
  if {$net ne "NULL"} {
    trial_branch_walk $net
  }
}
set branches {}
foreach item $trial_gates {
  lassign $item name ck
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $ck]
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set cell [[$driver getInst] getName]
  if {![dict exists $branch_cells $cell other] || [dict get $branch_cells $cell other] > 0
      || ![dict exists $branch_cells $cell cap]} {
    continue
  }
  # the gate's stub: its pin to the nearest other pin of the net
  lassign [$inst getLocation] x y
  set x [expr {$x / $micron}]
  set y [expr {$y / $micron}]
  set others [list [dict get $branch_cells $cell xy]]
  foreach other [$net getITerms] {
    if {![$other isInputSignal] || [$other getInst] eq $inst} {
      continue
    }
    lassign [[$other getInst] getLocation] ox oy
    lappend others [list [expr {$ox / $micron}] [expr {$oy / $micron}]]
  }
  set stub Inf
  foreach point $others {
    set stub [expr {min($stub, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  dict set branches $name [list [list $cell [dict get $branch_cells $cell xy] $stub]]
}
set branch_ff 0.0
dict for {cell record} $branch_cells {
  if {[dict exists $record other] && [dict get $record other] == 0 && [dict exists $record cap]} {
    set branch_ff [expr {$branch_ff + [dict get $record cap]}]
  }
}

set result [dict create registers $registers gates $gates derate $derate enables $derated branches $branches \
  root [list capacitance_ff $root_capacitance sinks $root_sinks branch_ff $branch_ff] \
  gated [list buffer_ff $gated_buffer_capacitance sinks $gated_sinks] \
  seconds [expr {([clock milliseconds] - $trial_start) / 1000.0}]]
set channel [open @OUTPUT@.part w]
puts $channel $result
close $channel
file rename -force @OUTPUT@.part @OUTPUT@
}]
  return $text
}

# least squares on s(n, b) per corner, roots and gate delays from the trial arrivals
proc ::cgopt::latency_fit_data {model data} {
  set registers [dict get $data registers]
  set gates [dict get $data gates]
  if {[dict size $registers] == 0} {
    error "cgopt: trial tree gave no register arrivals"
  }

  # Gates driving a macro, a clock mux or a fixed object get their own
  # branch from the tree builder, so they are kept out of the fit.
  set typical {}
  dict for {name record} $gates {
    if {![dict get $record plain] || ![dict exists $model gates $name]
        || [dict get $model gates $name fixed] ne {}} {
      continue
    }
    dict set typical $name $record
  }
  if {[dict size $typical] == 0} {
    set typical $gates
  }

  set result [dict create source trial]
  set library {}
  set derived {}
  foreach corner {slow fast} {
    set sums {}
    dict for {name record} $registers {
      set clock [dict get $record clock]
      dict lappend sums $clock [dict get $record arrival $corner]
    }
    set roots {}
    dict for {clock values} $sums {
      dict set roots $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    set delays {}
    set rows {}
    dict for {name record} $typical {
      set delay [expr {[dict get $record gclk $corner] - [dict get $record ck $corner]}]
      dict lappend delays [dict get $record master] $delay
      lappend rows [list 1.0 [expr {log([dict get $record sinks]) / log(2)}] \
                      [dict get $record halfperimeter] [dict get $record subtree $corner]]
    }
    # A slope that every gate shares one value of cannot be resolved, so it
    # is the library figure and the rest is fitted around it.
    set fixed {}
    foreach {name column} {a1 1 a2 2} {
      set values [lmap row $rows {lindex $row $column}]
      if {[llength $rows] > 0 && [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] < 1e-9} {
        latency_library_once library $model
        dict set fixed $name [list $column [dict get $library $corner coefficients $name]]
        lappend derived "$name at the $corner corner"
      }
    }
    set solved $rows
    dict for {name record} $fixed {
      lassign $record column value
      set solved [lmap row $solved {
        lset row 3 [expr {[lindex $row 3] - $value * [lindex $row $column]}]
        lset row $column 0.0
      }]
    }
    set coefficients [latency_least_squares $solved]
    if {$coefficients eq {}} {
      latency_library_once library $model
      set coefficients [dict get $library $corner coefficients]
      lappend derived "coefficients at the $corner corner"
    } else {
      dict for {name record} $fixed {
        dict set coefficients $name [lindex $record 1]
      }
    }

    set errors {}
    foreach row $rows {
      lassign $row one log2n halfperimeter measured
      set predicted [expr {max(0.0, [dict get $coefficients a0] + [dict get $coefficients a1] * $log2n
                                   + [dict get $coefficients a2] * $halfperimeter)}]
      lappend errors [expr {abs($predicted - $measured)}]
    }
    set fit [dict create count [llength $errors] mean_ps 0.0 max_ps 0.0]
    if {[llength $errors] > 0} {
      dict set fit mean_ps [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]
      dict set fit max_ps [tcl::mathfunc::max {*}$errors]
    }

    dict for {master values} $delays {
      dict set result gate_delay $master $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    if {$corner eq "slow"} {
      dict set result coefficients $coefficients
      dict set result root $roots
      dict set result fit $fit
    } else {
      dict set result corners $corner [dict create coefficients $coefficients root $roots fit $fit]
    }
  }
  if {![dict exists $result gate_delay]} {
    dict set result gate_delay {}
  }
  foreach master [lsort -unique [lmap record [dict values [dict get $model gates]] {dict get $record master}]] {
    if {![dict exists $result gate_delay $master]} {
      latency_library_once library $model
      dict set result gate_delay $master [dict get $library gate_delay $master]
      lappend derived "gate delay of $master"
    }
  }

  # predicted against measured CK arrival
  set errors {}
  dict for {name record} $typical {
    set clock [latency_functional_clock $model [dict get $model gates $name]]
    set predicted [expr {[latency_root $result $clock slow] - [dict get $result gate_delay [dict get $record master] slow]
                         - [latency_predict $result [dict get $record sinks] [dict get $record halfperimeter] slow]}]
    lappend errors [expr {abs($predicted - [dict get $record ck slow])}]
  }
  if {[llength $errors] > 0} {
    dict set result fit ck_mean_ps [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]
    dict set result fit ck_max_ps [tcl::mathfunc::max {*}$errors]
  }

  # capacitance per root sink, gated buffers per sink, largest gated fanout
  set root_sinks [dict get $data root sinks]
  if {$root_sinks > 0} {
    # gate-only branch cells are priced by location (see decide_site)
    set branch_ff 0.0
    if {[dict exists $data root branch_ff]} {
      set branch_ff [dict get $data root branch_ff]
    }
    set root_per_sink [expr {max(0.0, [dict get $data root capacitance_ff] - $branch_ff) / $root_sinks}]
  } else {
    latency_library_once library $model
    set root_per_sink [dict get $library root_per_sink_ff]
    lappend derived "capacitance per root sink"
  }
  set gated_sinks [dict get $data gated sinks]
  if {$gated_sinks > 0} {
    set buffer_per_sink [expr {[dict get $data gated buffer_ff] / $gated_sinks}]
  } else {
    latency_library_once library $model
    set buffer_per_sink [dict get $library buffer_ff_per_sink]
    lappend derived "buffer capacitance per gated sink"
  }
  set fanout 0
  dict for {name record} $typical {
    set fanout [expr {max($fanout, [dict get $record sinks])}]
  }
  if {$fanout == 0} {
    latency_library_once library $model
    set fanout [dict get $library max_fanout]
    lappend derived "largest gated fanout"
  }
  if {$library ne {}} {
    dict set result library $library
  }
  dict set result derived $derived
  dict set result cap [dict create root_per_sink_ff $root_per_sink wire_ff_per_um [latency_wire_ff_per_um] \
                         max_fanout $fanout buffer_ff_per_sink $buffer_per_sink]
  # Gates left out of the fit, the fixed ones at SRAM clock pins among them,
  # have subtrees that the fit does not describe, so their own arrivals are
  # kept with the sinks they had.
  set measured {}
  dict for {name record} $gates {
    if {[dict exists $typical $name] || ![dict exists $model gates $name]} {
      continue
    }
    lassign [latency_gate_sinks $model $name] count halfperimeter
    dict set measured $name [dict create ck [dict get $record ck] count $count halfperimeter $halfperimeter]
  }
  dict set result measured $measured
  set branches {}
  if {[dict exists $data branches]} {
    set branches [dict get $data branches]
  }
  dict set result branches $branches
  set fitted 0.0
  dict for {name record} $typical {
    set fitted [expr {max($fitted, [dict get $record halfperimeter])}]
  }
  dict set result fitted_halfperimeter $fitted

  dict set result arrivals [latency_arrival_data $model $data $typical]
  dict set result derate [latency_derate_data $model $data]
  dict set result trial_seconds [dict get $data seconds]
  return $result
}

# library figures for what the trial does not give, derived once per fit
proc ::cgopt::latency_library_once {figuresVar model} {
  upvar $figuresVar figures
  if {$figures eq {}} {
    set figures [latency_library_figures $model]
  }
}

# Enable losses to the clock derate measured in the trial tree, for the
# report. The calibration already holds them.
proc ::cgopt::latency_derate_data {model data} {
  set result [dict create gates {}]
  if {![dict exists $data derate]} {
    return $result
  }
  dict for {name record} [dict get $data derate] {
    if {![dict exists $model gates $name]} {
      continue
    }
    set losses [concat [dict values [dict get $record slow]] [dict values [dict get $record fast]]]
    if {[tcl::mathfunc::max {*}[lmap loss $losses {expr {abs($loss)}}]] > 0.0} {
      dict set result gates $name $record
    }
  }
  return $result
}

# Register arrivals of the trial tree: the window of every root clock, the
# mean and offsets of every gate's registers, and the fit of A(g) per clock
# and corner. Trial data without register means gives no windows.
proc ::cgopt::latency_arrival_data {model data typical} {
  variable latency_runs
  incr latency_runs
  set result [dict create id $latency_runs levels {} windows {} gates {} offsets {} trial {} clocks {}]

  # windows
  set times {}
  dict for {name record} [dict get $data registers] {
    if {![dict exists $record mean] || [dict size [dict get $record mean]] == 0} {
      continue
    }
    foreach corner {slow fast} {
      dict lappend times [dict get $record clock] $corner [dict get $record mean $corner]
    }
  }
  if {[dict size $times] == 0} {
    return {}
  }
  dict for {clock corners} $times {
    set lists {}
    foreach {corner value} $corners {
      dict lappend lists $corner $value
    }
    dict for {corner values} $lists {
      dict set result windows $clock $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }

  # Gates: mean, offsets and level count of the registers that the model
  # gives them, since the tree builder may drive some from a clone of its
  # own.
  dict for {name record} [dict get $model gates] {
    set depths {}
    set values {slow {} fast {}}
    foreach register [dict get $record registers] {
      if {![dict exists $data registers $register mean slow] || ![dict exists $data registers $register levels]} {
        continue
      }
      dict incr depths [dict get $data registers $register levels]
      foreach corner {slow fast} {
        dict lappend values $corner [list $register [dict get $data registers $register mean $corner]]
      }
    }
    if {[dict size $depths] == 0} {
      continue
    }
    set level [latency_arrival_mode $depths]
    lassign [latency_gate_sinks $model $name] count halfperimeter
    set gate [dict create clock [latency_functional_clock $model $record] level $level \
                count $count halfperimeter $halfperimeter fitted [dict exists $typical $name]]
    foreach corner {slow fast} {
      set times [lmap item [dict get $values $corner] {lindex $item 1}]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      dict set gate $corner [dict create mean $mean low [expr {$mean - [tcl::mathfunc::min {*}$times]}] \
                               high [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
      foreach item [dict get $values $corner] {
        lassign $item register time
        dict set result offsets $register gate $name
        dict set result offsets $register $corner [expr {$time - $mean}]
      }
    }
    dict set result gates $name $gate
    if {[dict get $gate fitted]} {
      set largest [expr {[dict exists $result levels $level] ? [dict get $result levels $level] : 0}]
      dict set result levels $level [expr {max($largest, $count)}]
    }
  }

  foreach corner {slow fast} {
    set trial [latency_arrival_trial_fit [dict get $result gates] $corner]
    dict set result trial $corner $trial
    set clocks {}
    dict for {name gate} [dict get $result gates] {
      if {[dict get $gate fitted]} {
        dict lappend clocks [dict get $gate clock] $name
      }
    }
    dict for {clock names} $clocks {
      dict set result clocks $clock $corner \
        [latency_arrival_clock_fit [dict filter [dict get $result gates] script {name gate} {expr {$name in $names}}] \
           $trial $corner]
    }
  }
  return $result
}

# the most common level of a count per level, the lowest of a tie
proc ::cgopt::latency_arrival_mode {counts} {
  set best {}
  foreach level [lsort -integer [dict keys $counts]] {
    if {$best eq {} || [dict get $counts $level] > [dict get $counts $best]} {
      set best $level
    }
  }
  return $best
}

# The trial-wide fit has one constant per clock, one k per level count and
# one e. A level's k is known only against the levels that share a clock
# with it, so the levels are joined into families through their clocks and
# each family counts from its most common level.
proc ::cgopt::latency_arrival_trial_fit {gates corner} {
  set rows {}
  set clock_levels {}
  foreach gate [dict values $gates] {
    if {![dict get $gate fitted]} {
      continue
    }
    lappend rows [list [dict get $gate clock] [dict get $gate level] [dict get $gate halfperimeter] \
                    [dict get $gate $corner mean]]
    dict lappend clock_levels [dict get $gate clock] [dict get $gate level]
  }
  if {[llength $rows] == 0} {
    return [dict create k {} family {} e 0.0 e_fitted 0 range 0.0]
  }
  set spans [lmap row $rows {lindex $row 2}]
  set range [expr {[tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans]}]

  # level families
  set family {}
  foreach row $rows {
    dict set family [lindex $row 1] [lindex $row 1]
  }
  dict for {clock levels} $clock_levels {
    set levels [lsort -unique -integer $levels]
    set root [latency_arrival_root $family [lindex $levels 0]]
    foreach level [lrange $levels 1 end] {
      set other [latency_arrival_root $family $level]
      if {$other ne $root} {
        dict set family $other $root
      }
    }
  }
  set members {}
  foreach row $rows {
    dict lappend members [latency_arrival_root $family [lindex $row 1]] [lindex $row 1]
  }
  set reference {}
  dict for {root levels} $members {
    set counts {}
    foreach level $levels {
      dict incr counts $level
    }
    set base [latency_arrival_mode $counts]
    foreach level [dict keys $counts] {
      dict set reference $level $base
    }
  }

  set columns [lmap clock [dict keys $clock_levels] {list c $clock}]
  dict for {level base} $reference {
    if {$level != $base} {
      lappend columns [list k $level]
    }
  }
  foreach with_e {1 0} {
    set used [expr {$with_e ? [concat $columns {{e}}] : $columns}]
    set matrix {}
    foreach row $rows {
      lassign $row clock level halfperimeter mean
      set line {}
      foreach column $used {
        switch -- [lindex $column 0] {
          c { lappend line [expr {[lindex $column 1] eq $clock ? 1.0 : 0.0}] }
          k { lappend line [expr {[lindex $column 1] == $level ? 1.0 : 0.0}] }
          e { lappend line $halfperimeter }
        }
      }
      lappend matrix [concat $line $mean]
    }
    set solution [latency_regress $matrix]
    if {$solution eq {}} {
      continue
    }
    set k {}
    dict for {level base} $reference {
      dict set k $level 0.0
    }
    set e 0.0
    foreach column $used value $solution {
      switch -- [lindex $column 0] {
        k { dict set k [lindex $column 1] $value }
        e { set e $value }
      }
    }
    return [dict create k $k family $reference e $e e_fitted $with_e range $range]
  }
  return [dict create k {} family {} e 0.0 e_fitted 0 range $range]
}

proc ::cgopt::latency_arrival_root {family level} {
  while {[dict get $family $level] != $level} {
    set level [dict get $family $level]
  }
  return $level
}

# k of a level against another from the trial-wide fit, empty when no
# clock of the trial joins the two
proc ::cgopt::latency_arrival_trial_k {trial level base} {
  set family [dict get $trial family]
  if {![dict exists $family $level] || ![dict exists $family $base]
      || [dict get $family $level] != [dict get $family $base]} {
    return {}
  }
  return [expr {[dict get $trial k $level] - [dict get $trial k $base]}]
}

# A(g) = c + k(l) + e * b on one clock. A level with fewer than three of the
# clock's gates takes its k from the trial, and the fit is made twice, with
# the clock's own e and with the trial's, because the own e is used only for
# a candidate inside the span of the clock's gates. Gates of nearly equal
# span do not determine an e, so a clock whose gates cover less than half
# the trial's range of half perimeters has no own e.
proc ::cgopt::latency_arrival_clock_fit {gates trial corner} {
  set counts {}
  foreach gate [dict values $gates] {
    dict incr counts [dict get $gate level]
  }
  set base [latency_arrival_mode $counts]
  set free {}
  set fixed [dict create $base 0.0]
  dict for {level count} $counts {
    if {$level == $base} {
      continue
    }
    if {$count >= 3} {
      lappend free $level
      continue
    }
    set value [latency_arrival_trial_k $trial $level $base]
    if {$value ne {}} {
      dict set fixed $level $value
    }
  }
  # levels the clock lacks, from the trial
  foreach level [dict keys [dict get $trial family]] {
    if {![dict exists $counts $level] && ![dict exists $fixed $level]} {
      set value [latency_arrival_trial_k $trial $level $base]
      if {$value ne {}} {
        dict set fixed $level $value
      }
    }
  }

  set rows {}
  foreach gate [dict values $gates] {
    set level [dict get $gate level]
    if {$level in $free || [dict exists $fixed $level]} {
      lappend rows [list $level [dict get $gate halfperimeter] [dict get $gate $corner mean]]
    }
  }
  set result [dict create base $base count [llength $rows] trial_e [dict get $trial e] own_e 0 span {}]
  if {[llength $rows] == 0} {
    return $result
  }

  set spans [lmap row $rows {lindex $row 1}]
  set narrow [expr {[tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans] < 0.5 * [dict get $trial range]}]
  foreach own {1 0} {
    set matrix {}
    foreach row $rows {
      lassign $row level halfperimeter mean
      set target [expr {$mean - ([dict exists $fixed $level] ? [dict get $fixed $level] : 0.0)}]
      if {!$own} {
        set target [expr {$target - [dict get $trial e] * $halfperimeter}]
      }
      set line [list 1.0]
      foreach level_free $free {
        lappend line [expr {$level == $level_free ? 1.0 : 0.0}]
      }
      if {$own} {
        lappend line $halfperimeter
      }
      lappend matrix [concat $line $target]
    }
    set solution [expr {$own && $narrow ? {} : [latency_regress $matrix]}]
    if {$solution eq {}} {
      continue
    }
    set k $fixed
    foreach level_free $free value [lrange $solution 1 [llength $free]] {
      dict set k $level_free $value
    }
    set fit [dict create c [lindex $solution 0] k $k e [expr {$own ? [lindex $solution end] : [dict get $trial e]}]]
    if {$own} {
      dict set result own_e 1
      dict set result span [list [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
      dict set result own $fit
    } else {
      dict set result shared $fit
    }
  }
  dict set result sources [dict create]
  dict for {level value} $fixed {
    dict set result sources $level [expr {$level == $base ? "base" : "trial"}]
  }
  foreach level $free {
    dict set result sources $level clock
  }

  # error on the trial's own gates, with the fit that the clock's span uses
  set fit [dict get $result [expr {[dict get $result own_e] ? "own" : "shared"}]]
  set errors {}
  foreach row $rows {
    lassign $row level halfperimeter mean
    lappend errors [expr {abs($mean - ([dict get $fit c] + [dict get $fit k $level] + [dict get $fit e] * $halfperimeter))}]
  }
  dict set result mean_ps [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]
  dict set result max_ps [tcl::mathfunc::max {*}$errors]
  return $result
}

# least squares on rows of {x1 .. xm y}, empty when the columns are not
# independent
proc ::cgopt::latency_regress {rows} {
  if {[llength $rows] == 0} {
    return {}
  }
  set size [expr {[llength [lindex $rows 0]] - 1}]
  if {[llength $rows] < $size} {
    return {}
  }
  set matrix {}
  for {set i 0} {$i < $size} {incr i} {
    lappend matrix [lrepeat [expr {$size + 1}] 0.0]
  }
  foreach row $rows {
    set measured [lindex $row end]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $row $i]
      if {$xi == 0.0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $row $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $xi * $measured}]
    }
  }
  return [latency_solve $matrix $size]
}

# level count of a new subtree of count sinks: the smallest whose largest
# gate in the trial has at least as many
proc ::cgopt::latency_arrival_level {arrivals count} {
  foreach level [lsort -integer [dict keys [dict get $arrivals levels]]] {
    if {[dict get $arrivals levels $level] >= $count} {
      return $level
    }
  }
  return {}
}

# Predicted register arrivals of a candidate gate at one corner, against the
# window of its clock. The record gives the start gate that the candidate
# keeps or is cloned from (source), whether it is a clone, its registers,
# its location, and the count and half perimeter of its sinks there, with
# start_halfperimeter of the source in the same terms where the caller has
# it. The verdict is inside, outside or none (not held, for the reason
# given).
proc ::cgopt::latency_window_check {latency model record corner} {
  set source [dict get $record source]
  set clone [expr {[dict exists $record clone] && [dict get $record clone]}]
  set result [dict create verdict none reason no_trial a {} u {} v {} level {} window {}]
  if {![dict exists $latency arrivals] || [dict size [dict get $latency arrivals]] == 0} {
    return $result
  }
  set arrivals [dict get $latency arrivals]
  set start [dict get $model gates $source]
  set clock [latency_functional_clock $model $start]
  set same [expr {!$clone && [lsort [dict get $record registers]] eq [lsort [dict get $start registers]]}]
  if {$same && [dict get $record xy] eq [dict get $start xy]} {
    return [dict replace $result verdict inside reason kept]
  }
  if {![dict exists $arrivals windows $clock $corner]} {
    return [dict replace $result reason no_window]
  }
  lassign [dict get $arrivals windows $clock $corner] low high
  dict set result window [list $low $high]
  if {![dict exists $arrivals gates $source] || ![dict exists $arrivals clocks $clock $corner]} {
    return [dict replace $result reason no_fit]
  }
  set origin [dict get $arrivals gates $source]
  set fit [dict get $arrivals clocks $clock $corner]
  if {![dict exists $fit own] && ![dict exists $fit shared]} {
    return [dict replace $result reason no_fit]
  }

  # level count and coefficients
  set count [dict get $record count]
  set halfperimeter [dict get $record halfperimeter]
  set level [expr {$same ? [dict get $origin level] : [latency_arrival_level $arrivals $count]}]
  if {$level eq {}} {
    return [dict replace $result reason no_level]
  }
  dict set result level $level
  set own [expr {[dict get $fit own_e] && $halfperimeter >= [lindex [dict get $fit span] 0]
                 && $halfperimeter <= [lindex [dict get $fit span] 1]}]
  if {!$own && ![dict exists $fit shared]} {
    set own 1
  }
  set coefficients [dict get $fit [expr {$own ? "own" : "shared"}]]
  set base_level [dict get $origin level]
  if {![dict exists $coefficients k $level] || ![dict exists $coefficients k $base_level]} {
    return [dict replace $result reason no_k]
  }
  set before [expr {[dict exists $record start_halfperimeter] ? [dict get $record start_halfperimeter]
                    : [lindex [latency_gate_sinks $model $source] 1]}]
  set a [expr {[dict get $origin $corner mean] + [dict get $coefficients k $level] - [dict get $coefficients k $base_level]
               + [dict get $coefficients e] * ($halfperimeter - $before)}]

  # Offsets are those of the registers taken, from the mean of their own
  # start gate, where the candidate keeps that gate's level count and at
  # least its half perimeter. Otherwise they are the largest of the trial's
  # gates of that level count and no larger half perimeter.
  set taken {}
  foreach register [dict get $record registers] {
    dict lappend taken [dict get $model registers $register gate] $register
  }
  set u -Inf
  set v -Inf
  dict for {gate registers} $taken {
    set kept [expr {[dict exists $arrivals gates $gate] && [dict get $arrivals gates $gate level] == $level
                    && ($same || [dict get $arrivals gates $gate halfperimeter] <= $halfperimeter + 1e-6)}]
    if {$kept} {
      foreach register $registers {
        if {[dict exists $arrivals offsets $register $corner] && [dict get $arrivals offsets $register gate] eq $gate} {
          set offset [dict get $arrivals offsets $register $corner]
          set u [expr {max($u, -$offset)}]
          set v [expr {max($v, $offset)}]
        } else {
          set u [expr {max($u, [dict get $arrivals gates $gate $corner low])}]
          set v [expr {max($v, [dict get $arrivals gates $gate $corner high])}]
        }
      }
    } else {
      lassign [latency_arrival_spread $arrivals $clock $level $halfperimeter $corner] low_offset high_offset
      set u [expr {max($u, $low_offset)}]
      set v [expr {max($v, $high_offset)}]
    }
  }
  if {$u == -Inf} {
    lassign [latency_arrival_spread $arrivals $clock $level $halfperimeter $corner] u v
  }
  # compared at the 0.1 ps to which the judge rounds skew
  set inside [expr {$a - $u >= $low - 0.05 && $a + $v <= $high + 0.05}]
  return [dict replace $result verdict [expr {$inside ? "inside" : "outside"}] reason checked a $a u $u v $v]
}

# Largest offsets of the trial's fitted gates of a level count and no
# larger half perimeter, of the clock where it has any, else of any clock.
# With none, the gate of that level count with the least half perimeter
# stands in.
proc ::cgopt::latency_arrival_spread {arrivals clock level halfperimeter corner} {
  set scopes {}
  set smallest {}
  dict for {name gate} [dict get $arrivals gates] {
    if {![dict get $gate fitted] || [dict get $gate level] != $level} {
      continue
    }
    set own [expr {[dict get $gate clock] eq $clock}]
    if {[dict get $gate halfperimeter] <= $halfperimeter + 1e-6} {
      dict lappend scopes $own $gate
    }
    if {$smallest eq {} || [dict get $gate halfperimeter] < [dict get $smallest halfperimeter]
        || ($own && [dict get $gate halfperimeter] == [dict get $smallest halfperimeter])} {
      set smallest $gate
    }
  }
  foreach own {1 0} {
    if {[dict exists $scopes $own]} {
      set within [dict get $scopes $own]
      return [list [tcl::mathfunc::max {*}[lmap gate $within {dict get $gate $corner low}]] \
                [tcl::mathfunc::max {*}[lmap gate $within {dict get $gate $corner high}]]]
    }
  }
  if {$smallest ne {}} {
    return [list [dict get $smallest $corner low] [dict get $smallest $corner high]]
  }
  return {0.0 0.0}
}

# A slope that the data cannot resolve (one sink count, one spread) or that
# comes out negative is dropped and set to zero, so a small block still fits.
# Empty when no column set can be solved.
proc ::cgopt::latency_least_squares {rows} {
  set names {a0 a1 a2}
  set result {}
  if {[llength $rows] == 0} {
    return $result
  }
  foreach columns {{0 1 2} {0 2} {0 1} {0}} {
    if {[llength $rows] < [llength $columns]} {
      continue
    }
    set size [llength $columns]
    set matrix {}
    for {set i 0} {$i < $size} {incr i} {
      set line {}
      for {set j 0} {$j <= $size} {incr j} {
        lappend line 0.0
      }
      lappend matrix $line
    }
    foreach row $rows {
      set measured [lindex $row 3]
      for {set i 0} {$i < $size} {incr i} {
        set xi [lindex $row [lindex $columns $i]]
        for {set j 0} {$j < $size} {incr j} {
          set xj [lindex $row [lindex $columns $j]]
          lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * $xj}]
        }
        lset matrix $i $size [expr {[lindex $matrix $i $size] + $xi * $measured}]
      }
    }
    set solution [latency_solve $matrix $size]
    if {$solution eq {}} {
      continue
    }
    set negative 0
    foreach column [lrange $columns 1 end] value [lrange $solution 1 end] {
      if {$value < 0.0} {
        set negative 1
      }
    }
    if {$negative} {
      continue
    }
    foreach name $names {
      dict set result $name 0.0
    }
    foreach column $columns value $solution {
      dict set result [lindex $names $column] $value
    }
    return $result
  }
  return $result
}

proc ::cgopt::latency_solve {matrix size} {
  set scale 0.0
  foreach line $matrix {
    foreach value [lrange $line 0 end-1] {
      set scale [expr {max($scale, abs($value))}]
    }
  }
  if {$scale == 0.0} {
    return {}
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-9 * $scale} {
      return {}
    }
    set line [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $line
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set j $column} {$j <= $size} {incr j} {
        lset matrix $row $j [expr {[lindex $matrix $row $j] - $factor * [lindex $matrix $column $j]}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $solution
}
