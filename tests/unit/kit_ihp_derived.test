source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# Stages of the clock buffer and of each gate master, timed by the timer in
# a session of their own on a netlist of unplaced cells. Every measured cell
# is the fourth of a chain of clock buffers from the port, so its input
# carries the slew that the buffer gives itself.
set stage_netlist {module stages (clk, enable, scan);
  input clk, enable, scan;
  wire [19:0] r;
@WIRES@
@CHAINS@
  sg13g2_lgcp_1 gate_l (.CLK(c_gate_l), .GATE(enable), .GCLK(o_gate_l));
  sg13g2_buf_8 load_l (.A(o_gate_l), .X());
  sg13g2_slgcp_1 gate_s (.CLK(c_gate_s), .GATE(enable), .SCE(scan), .GCLK(o_gate_s));
  sg13g2_buf_8 load_s (.A(o_gate_s), .X());
  sg13g2_buf_8 stage_b (.A(c_stage_b), .X(o_stage_b));
  sg13g2_buf_8 load_b (.A(o_stage_b), .X());
  sg13g2_buf_8 stage_1 (.A(c_stage_1), .X(o_stage_1));
  sg13g2_dfrbpq_1 sink_0 (.CLK(o_stage_1), .D(r[0]), .RESET_B(scan), .Q(r[0]));
  sg13g2_buf_8 stage_k (.A(c_stage_k), .X(o_stage_k));
@SINKS@
endmodule
}

proc stage_verilog {file sinks} {
  set wires {}
  set chains {}
  foreach cell {gate_l gate_s stage_b stage_1 stage_k} {
    lappend wires "  wire c0_$cell, c1_$cell, c_$cell, o_$cell;"
    lappend chains "  sg13g2_buf_8 chain0_$cell (.A(clk), .X(c0_$cell));"
    lappend chains "  sg13g2_buf_8 chain1_$cell (.A(c0_$cell), .X(c1_$cell));"
    lappend chains "  sg13g2_buf_8 chain2_$cell (.A(c1_$cell), .X(c_$cell));"
  }
  set loads {}
  for {set i 1} {$i <= $sinks} {incr i} {
    lappend loads "  sg13g2_dfrbpq_1 sink_$i (.CLK(o_stage_k), .D(r\[$i\]), .RESET_B(scan), .Q(r\[$i\]));"
  }
  write_text $file [string map [list @WIRES@ [join $wires \n] @CHAINS@ [join $chains \n] @SINKS@ [join $loads \n]] \
    $::stage_netlist]
}

# delays in ps and pin capacitances in fF of one corner
proc stage_figures {corner sinks} {
  set verilog [file join $::build_dir stages.v]
  stage_verilog $verilog $sinks
  set output [file join $::build_dir stages_$corner.txt]
  run_child stages_$corner [string map [list @CORNER@ $corner @VERILOG@ [list $verilog] @OUTPUT@ [list $output]] {
    read_lef [file join $::ihp_platform_dir lef sg13g2_tech.lef]
    read_lef [file join $::ihp_platform_dir lef sg13g2_stdcell.lef]
    read_liberty [ihp_liberty_files @CORNER@]
    read_verilog @VERILOG@
    link_design stages
    create_clock -name clk -period 10 [get_ports clk]
    set_propagated_clock [all_clocks]
    sta::find_timing_cmd 1
    set figures {}
    foreach {name cell in out} {sg13g2_lgcp_1 gate_l CLK GCLK sg13g2_slgcp_1 gate_s CLK GCLK
                                buffer stage_b A X one stage_1 A X all stage_k A X} {
      set from [get_property [get_pins $cell/$in] arrival_max_rise]
      set to [get_property [get_pins $cell/$out] arrival_max_rise]
      dict set figures $name [expr {($to - $from) * 1000.0}]
    }
    dict set figures buffer_pin_ff [expr {[get_property [get_lib_pins */sg13g2_buf_8/A] capacitance] * 1000.0}]
    dict set figures register_pin_ff [expr {[get_property [get_lib_pins */sg13g2_dfrbpq_1/CLK] capacitance] * 1000.0}]
    write_text @OUTPUT@ $figures
  }]
  return [read_text $output]
}

proc within {value reference tolerance} {
  expr {abs($value - $reference) <= $tolerance}
}

setup {
  set description [case_build ihp_small]
  set modes [case_modes $description func]

  # the block's flow settings and dont_use marks, as a flow session has them
  ihp_trial_environment
  set_dont_use $env(DONT_USE_CELLS)
  set env(TMPDIR) $::build_dir

  set sinks 16
  set root_sinks {}
  foreach name [concat [register_names u 0 7] en_a_reg en_b_reg en_c_reg en_d_reg cg_a cg_b cg_c cg_d] {
    lappend root_sinks [location $name]
  }
  set all_registers [lmap name [instances_of sg13g2_df*] {location $name}]

  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 -bin_um 15.12 -output_dir $out}]
  set latency [dict get [cgopt::snapshot_read [file join $out snapshot.tcl]] latency]
  set stages [dict create slow [stage_figures slow $sinks] fast [stage_figures fast $sinks]]
}

test kit_ihp_derived-1.1 {with -trial_tree 0 the run ends without error and the model comes from the libraries} -body {
  require_setup
  list $run_error [dict get $latency source] [dict get $latency library buffer] [dict get $latency library sinks]
} -result {{no error} library sg13g2_buf_8 16}

test kit_ihp_derived-1.2 {the report says the model was derived from the libraries, not fitted} -body {
  require_setup
  set text [read_text [file join $out report.txt]]
  list [regexp {derived from the libraries, not fitted} $text] [regexp {fitted on a trial tree} $text] \
    [regexp {fit over \d+ gates} $text]
} -result {1 0 0}

# the one-cell figures differ from the model's by the slew at the gate's
# clock pin, which is driven here with the gate's own pin as the load
test kit_ihp_derived-1.3 {the gate delay of each master is its own CLK to GCLK delay in ps, within 2 ps} -body {
  require_setup
  set result {}
  foreach master {sg13g2_lgcp_1 sg13g2_slgcp_1} {
    foreach corner {slow fast} {
      set model [cgopt::latency_gate_delay $latency $master $corner]
      set timer [dict get $stages $corner $master]
      if {![within $model $timer 2.0]} {
        lappend result [format "%s %s model %.2f ps, timer %.2f ps" $master $corner $model $timer]
      }
    }
    set slow [cgopt::latency_gate_delay $latency $master slow]
    if {$slow < 100.0 || $slow > 300.0} {
      lappend result [format "%s slow %.4g ps is not an IHP gate delay in ps" $master $slow]
    }
  }
  set result
} -result {}

test kit_ihp_derived-1.4 {the subtree coefficients follow from the buffer stages, the register pin and the clock wire} -body {
  require_setup
  set result {}
  foreach corner {slow fast} {
    set resistance [expr {[est::wire_clk_resistance $corner] * 1e-9}]
    set capacitance [expr {[est::wire_clk_capacitance $corner] * 1e9}]
    set stage [dict get $stages $corner]
    set coefficients [expr {$corner eq "slow" ? [dict get $latency coefficients]
                            : [dict get $latency corners fast coefficients]}]
    set load [expr {max(0.0, [dict get $stage all] - [dict get $stage one])}]
    set slope [expr {$load / (($sinks - 1) * [dict get $stage register_pin_ff])}]
    set expected [dict create a0 [expr {[dict get $stage buffer] + [dict get $stage one]}] \
      a1 [expr {$load / (log($sinks) / log(2))}] \
      a2 [expr {$slope * $capacitance + $resistance * [dict get $stage buffer_pin_ff]}]]
    foreach {name tolerance} {a0 2.0 a1 0.5 a2 0.005} {
      if {![within [dict get $coefficients $name] [dict get $expected $name] $tolerance]} {
        lappend result [format "%s %s model %.4g, expected %.4g" $corner $name [dict get $coefficients $name] \
          [dict get $expected $name]]
      }
    }
  }
  set result
} -result {}

test kit_ihp_derived-1.5 {the capacitances are in fF, from the buffer pin, the register pin and the clock wire} -body {
  require_setup
  set cap [dict get $latency cap]
  set buffer_ff [dict get $stages slow buffer_pin_ff]
  set xs [lmap point $root_sinks {lindex $point 0}]
  set ys [lmap point $root_sinks {lindex $point 1}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set wire [expr {[est::wire_clk_capacitance slow] * 1e9}]
  set root [expr {$buffer_ff / ($sinks - 1) + $wire * sqrt($area / [llength $root_sinks]) / 2.0}]
  # gates of 8, 16, 16 and 8 registers, each a root and a sink buffer
  set gated [expr {$buffer_ff * 8 / 48.0}]
  list [within [dict get $cap root_per_sink_ff] $root [expr {0.02 * $root}]] \
    [within [dict get $cap buffer_ff_per_sink] $gated 0.01] [dict get $cap max_fanout] \
    [within [dict get $cap wire_ff_per_um] $wire 1e-6] \
    [format "root %.3f fF, expected %.3f fF, gated %.3f fF, expected %.3f fF" \
       [dict get $cap root_per_sink_ff] $root [dict get $cap buffer_ff_per_sink] $gated]
} -match glob -result {1 1 16 1 *}

test kit_ihp_derived-1.6 {the root latency is the subtree of all registers plus the mean gate delay} -body {
  require_setup
  set result {}
  foreach corner {slow fast} {
    set delay [expr {([cgopt::latency_gate_delay $latency sg13g2_lgcp_1 $corner]
                      + [cgopt::latency_gate_delay $latency sg13g2_slgcp_1 $corner]) / 2.0}]
    set expected [expr {[cgopt::latency_predict $latency [llength $all_registers] \
                           [cgopt::latency_halfperimeter $all_registers] $corner] + $delay}]
    set root [cgopt::latency_root $latency clk $corner]
    if {![within $root $expected 0.5]} {
      lappend result [format "%s root %.1f ps, expected %.1f ps" $corner $root $expected]
    }
  }
  set result
} -result {}

test kit_ihp_derived-1.7 {the run passes every invariant of its report} -body {
  require_setup
  set lines {}
  set inside 0
  foreach line [split [read_text [file join $out report.txt]] \n] {
    if {[string trim $line] eq "Invariants"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq ""} {
      break
    } elseif {$inside && [regexp {^\s+(\S.*\S)\s+(pass|fail\S*)\s*$} $line -> name verdict]} {
      lappend lines [list $name $verdict]
    }
  }
  list [expr {[llength $lines] >= 6}] [lsearch -all -inline -not -index 1 $lines pass] [placement_errors]
} -result {1 {} {}}

test kit_ihp_derived-1.8 {the derivation leaves no scratch cell or net in the block} -body {
  require_setup
  set before [db_state]
  set model [cgopt::model_build $modes]
  set derived [cgopt::latency_fit $model -trial 0]
  list [dict get $derived source] [state_diff $before [db_state]]
} -result {library {}}

# stored figures

test kit_ihp_derived-2.1 {the tool as loaded holds no stored latency figures} -body {
  require_setup
  set output [file join $::build_dir stored.txt]
  run_child stored [string map [list @OUTPUT@ [list $output]] {
    set found {}
    foreach name [info vars ::cgopt::*] {
      if {![info exists $name] || [array exists $name]} {
        continue
      }
      set value [set $name]
      if {[string match *latency_default* $name]} {
        lappend found $name
      } elseif {![catch {dict exists $value slow a0} nested] && $nested} {
        lappend found $name
      } elseif {![catch {dict exists $value gate_delay slow} nested] && $nested} {
        lappend found $name
      }
    }
    write_text @OUTPUT@ $found
  }]
  read_text $output
} -result {}

cleanupTests
