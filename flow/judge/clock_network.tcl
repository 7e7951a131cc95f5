source [file join [file dirname [info script]] common.tcl]

set libs [judge_env JUDGE_LIBS]
set out [judge_env JUDGE_OUT]

suppress_message STA 1212
set cells [judge_scan_liberty $libs]
judge_load $libs [judge_env JUDGE_ODB] [judge_env JUDGE_SPEF] [judge_env JUDGE_SDC]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# a clock-network cell drives a clock from one of its outputs
set network [open $out/clock_network.tsv w]
set count 0
foreach inst [sta::network_leaf_instances] {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clocked [lsearch -all -inline -not [lmap pin $outputs { llength [get_property $pin clocks] }] 0]
    if {![llength $clocked]} continue
    set cell [get_property $inst ref_name]
    set library_cell [get_lib_cells -quiet */$cell]
    if {$cell in [dict get $cells gates]} {
        set category gate
    } elseif {[llength $library_cell] && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        set category buffer
    } else {
        set category mux
    }
    puts $network [join [list [judge_plain $inst] $cell $category] \t]
    incr count
}
close $network
if {$count == 0} {
    judge_fail "no cell drives a clock in the power mode"
}

set registers [open $out/register_clock_pins.tsv w]
set count 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in [dict get $cells gates]} continue
    if {![llength [get_property $pin clocks]]} continue
    puts $registers [judge_plain $pin]
    incr count
}
close $registers
if {$count == 0} {
    judge_fail "no register clock pin receives a clock in the power mode"
}
