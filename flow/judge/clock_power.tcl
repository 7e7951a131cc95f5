source [file join [file dirname [info script]] common.tcl]

set libs [judge_env JUDGE_LIBS]
set out [judge_env JUDGE_OUT]
set mode [judge_env JUDGE_MODE]
set corner [judge_env JUDGE_CORNER]

suppress_message STA 1212
foreach lib $libs { read_liberty [judge_file $lib Liberty] }
read_db [judge_file [judge_env JUDGE_ODB] database]
judge_read_spef [judge_file [judge_env JUDGE_SPEF] parasitics]
set_cmd_units -time ns -capacitance pF -resistance kOhm -power mW

# No clock is defined here, so that a gated or stopped clock switches as the workload ran it.
# Only the ports' drivers and loads are taken from the power mode's constraints.
source [judge_file [judge_env JUDGE_PORTS] "port constraints"]
namespace eval ::so {}
source [judge_file [judge_env JUDGE_ACTIVITY] activity]

set category {}
set channel [open [judge_file $out/clock_network.tsv "clock network list"] r]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell kind
    dict set category $name $kind
}
close $channel
set register_pins {}
set channel [open [judge_file $out/register_clock_pins.tsv "register clock pin list"] r]
while {[gets $channel line] >= 0} {
    dict set register_pins $line 1
}
close $channel

set scene [sta::cmd_scene]
set parts [dict create gate 0.0 buffer 0.0 mux 0.0 wire 0.0 register_pins 0.0]
set total 0.0
set clock_total 0.0
set register_objects {}
set unannotated {}
set detail [open $out/clock_power.tsv w]
puts $detail [join {instance cell category internal_mw switching_mw leakage_mw wire_mw register_pin_mw} \t]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        if {![llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} continue
        judge_fail "no Liberty for [get_property $inst ref_name] at the $corner corner"
    }
    set watts [sta::instance_power $inst $scene]
    if {[llength $watts] != 4 || ![judge_is_number [lindex $watts 3]]} {
        judge_fail "the timer gave no power for [judge_plain $inst]: '$watts'"
    }
    set total [expr {$total + [lindex $watts 3]}]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[dict exists $register_pins [judge_plain $pin]]} { dict set register_objects $inst $pin }
    }
    set name [judge_plain $inst]
    if {![dict exists $category $name]} continue

    # switching splits by capacitance into wire, register clock pins and the rest
    set wire 0.0
    set pins 0.0
    set registers 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} { lappend unannotated [judge_plain $pin] }
        set wire [expr {$wire + [$net wire_capacitance $scene max]}]
        set pins [expr {$pins + [$net pin_capacitance $scene max]}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![dict exists $register_pins [judge_plain $load]]} continue
            set registers [expr {$registers + [[$load liberty_port] capacitance $scene max]}]
        }
    }
    lassign $watts internal switching leakage
    set load [expr {$wire + $pins}]
    set wire_watts [expr {$load > 0 ? $switching * $wire / $load : 0.0}]
    set register_watts [expr {$load > 0 ? $switching * $registers / $load : 0.0}]
    set own [expr {$internal + $leakage + $switching - $wire_watts - $register_watts}]
    set kind [dict get $category $name]
    dict set parts $kind [expr {[dict get $parts $kind] + $own}]
    dict set parts wire [expr {[dict get $parts wire] + $wire_watts}]
    dict set parts register_pins [expr {[dict get $parts register_pins] + $register_watts}]
    set clock_total [expr {$clock_total + [lindex $watts 3]}]
    puts $detail [join [list $name [get_property $inst ref_name] $kind {*}[lmap value [list $internal $switching $leakage $wire_watts $register_watts] {
        format %.6g [expr {$value * 1e3}]
    }]] \t]
}
close $detail
if {[llength $unannotated]} {
    judge_fail "the workload gives no activity for [llength $unannotated] clock-network outputs, first [lindex $unannotated 0]"
}
if {$clock_total <= 0} {
    judge_fail "the clock network draws no power, so the activity or the clock list is wrong"
}

# register clock pins alone: the registers' other pins are stilled, so their internal power is that of the clock pin
set register_internal 0.0
set detail [open $out/register_clock_internal.tsv w]
puts $detail [join {register cell clock_pin_internal_mw} \t]
if {[dict size $register_objects] != [dict size $register_pins]} {
    judge_fail "[dict size $register_pins] register clock pins were listed, and [dict size $register_objects] found here"
}
# every duty is read before any is set: each set invalidates the propagated activities, and a read
# after it propagates them again over the whole design (over 12 minutes unfinished at 8,011 registers)
set stilled {}
dict for {inst pin} $register_objects {
    foreach other [get_pins -of_objects $inst] {
        if {[$other is_pwr_gnd] || $other eq $pin} continue
        set duty [lindex [get_property $other activity] 1]
        lappend stilled $other [expr {[judge_is_number $duty] ? $duty : 0.5}]
    }
}
foreach {other duty} $stilled {
    sta::set_power_pin_activity $other 0 $duty
}
dict for {inst pin} $register_objects {
    set internal [lindex [sta::instance_power $inst $scene] 0]
    set register_internal [expr {$register_internal + $internal}]
    puts $detail [join [list [judge_plain $inst] [get_property $inst ref_name] [format %.6g [expr {$internal * 1e3}]]] \t]
}
close $detail

set figures [open $out/figures_power.tsv w]
judge_figure $figures power_mw $mode $corner [expr {$total * 1e3}]
judge_figure $figures clock_power_mw $mode $corner [expr {$clock_total * 1e3}]
judge_figure $figures clock_gate_power_mw $mode $corner [expr {[dict get $parts gate] * 1e3}]
judge_figure $figures clock_buffer_power_mw $mode $corner [expr {[dict get $parts buffer] * 1e3}]
judge_figure $figures clock_mux_power_mw $mode $corner [expr {[dict get $parts mux] * 1e3}]
judge_figure $figures clock_wire_switching_mw $mode $corner [expr {[dict get $parts wire] * 1e3}]
judge_figure $figures clock_register_pin_switching_mw $mode $corner [expr {[dict get $parts register_pins] * 1e3}]
judge_figure $figures register_clock_internal_mw $mode $corner [expr {$register_internal * 1e3}]
judge_figure $figures clock_network_cells $mode $corner [dict size $category]
judge_figure $figures register_clock_pins_powered $mode $corner [dict size $register_pins]
close $figures
