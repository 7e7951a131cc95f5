source [file join [file dirname [info script]] common.tcl]

set mode [judge_env JUDGE_MODE]
set corner [judge_env JUDGE_CORNER]
set libs [judge_env JUDGE_LIBS]
set spef [judge_env JUDGE_SPEF]
set out [judge_env JUDGE_OUT]
set tag ${mode}_$corner

suppress_message STA 1212
set cells [judge_scan_liberty $libs]
if {![llength [dict get $cells enable]]} {
    judge_fail "no Liberty cell of corner $corner has a clock_gate_enable_pin"
}
judge_load $libs [judge_env JUDGE_ODB] $spef [judge_env JUDGE_SDC]

# analysis conditions
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics are read again, because an SDC that asks for an arrival leaves load models from before its set_load.
# The units are set after the SDC, which is written in the kit's own.
judge_read_spef $spef
set_cmd_units -time ns -capacitance pF -power mW
set figures [open $out/figures_$tag.tsv w]

# enable pins
set gates 0
set enable_pins {}
set enable_slacks [dict create setup {} hold {}]
set enable_unconstrained 0
set detail [open $out/enable_$tag.tsv w]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![dict exists $cells enable $cell]} continue
    incr gates
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni [dict get $cells enable $cell]} continue
        dict set enable_pins [judge_plain $pin] 1
        set row [list [judge_plain $inst] [get_property $pin lib_pin_name] $mode $corner]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[judge_is_number $slack]} {
                dict lappend enable_slacks $check $slack
                lappend row [format %.6f $slack]
            } else {
                lappend row unconstrained
                if {$check eq "setup"} { incr enable_unconstrained }
            }
        }
        puts $detail [join $row \t]
    }
}
close $detail
if {!$gates} {
    judge_fail "$mode/$corner: no instance of a clock-gating cell in the design"
}
set enable_failing 0
foreach slack [dict get $enable_slacks setup] {
    if {$slack < 0} { incr enable_failing }
}
judge_figure $figures clock_gates $mode $corner $gates
judge_figure $figures enable_pins $mode $corner [dict size $enable_pins]
judge_figure $figures enable_unconstrained $mode $corner $enable_unconstrained
judge_figure $figures enable_setup_failing $mode $corner $enable_failing
foreach check {setup hold} {
    if {[llength [dict get $enable_slacks $check]]} {
        judge_figure $figures enable_${check}_wns_ns $mode $corner [tcl::mathfunc::min {*}[dict get $enable_slacks $check]]
    }
}

# other endpoints
set totals [dict create setup {} hold {}]
set unconstrained 0
set detail [open $out/endpoints_$tag.tsv w]
foreach pin [sta::endpoints] {
    set name [judge_plain $pin]
    if {[dict exists $enable_pins $name]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![judge_is_number $setup] && ![judge_is_number $hold]} {
        incr unconstrained
        continue
    }
    foreach check {setup hold} {
        if {[judge_is_number [set $check]]} { dict lappend totals $check [set $check] }
    }
    puts $detail [join [list $name $mode $corner $setup $hold] \t]
}
close $detail
foreach check {setup hold} {
    set slacks [dict get $totals $check]
    if {![llength $slacks]} {
        judge_fail "$mode/$corner: no endpoint other than the enable pins has a $check check"
    }
    set tns 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set wns [tcl::mathfunc::min {*}$slacks]
    judge_figure $figures ${check}_wns_ns $mode $corner $wns
    judge_figure $figures ${check}_wns0_ns $mode $corner [expr {min($wns, 0.0)}]
    judge_figure $figures ${check}_tns_ns $mode $corner $tns
    judge_figure $figures ${check}_failing $mode $corner $failing
    judge_figure $figures ${check}_endpoints $mode $corner [llength $slacks]
}
judge_figure $figures unconstrained_endpoints $mode $corner $unconstrained

# register clock pins and skew
if {[info commands ::clock_arrival::latencies] eq ""} {
    source [judge_file /opt/signoff/sdc.tcl "signoff's clock arrival procedures"]
}
set register_pins 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [dict get $cells gates]} { incr register_pins }
}
if {$register_pins == 0} {
    judge_fail "$mode/$corner: the design has no register clock pin"
}
# latencies holds only pins that receive their active edge; a gate or macro is no sink.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clocked {}
set detail [open $out/arrival_$tag.tsv w]
dict for {clock pins} $latencies {
    set arrivals {}
    dict for {pin by_scene} $pins {
        set arrival [expr {[tcl::mathfunc::max {*}[dict values $by_scene]] * 1e9}]
        lappend arrivals $arrival
        dict set clocked [sta::get_full_name $pin] 1
        puts $detail [join [list $clock [string map {\\ {}} [sta::get_full_name $pin]] $mode $corner [format %.4f $arrival]] \t]
    }
    judge_figure $figures skew_ns/$clock $mode $corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    judge_figure $figures clocked_register_pins/$clock $mode $corner [llength $arrivals]
}
close $detail
judge_figure $figures register_clock_pins $mode $corner $register_pins
judge_figure $figures clocked_register_pins $mode $corner [dict size $clocked]

# slew, capacitance and fanout
sta::redirect_file_begin $out/electrical_$tag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set report [judge_read_text $out/electrical_$tag.rpt]
set unmeasured [open $out/unmeasured_$tag.txt w]
foreach {kind prefix} {slew max_slew capacitance max_capacitance fanout max_fanout} {
    # with no limit on any pin the timer reports a slack of 1e30, and a count of zero would mean nothing
    if {![judge_is_number [sta::${prefix}_check_slack]]} {
        puts $unmeasured "$mode/$corner: no $kind limit is set in Liberty or the SDC, so $kind violations are not counted"
        continue
    }
    set count [sta::${prefix}_violation_count]
    if {$count > 0 && ![regexp -line -nocase "^max $kind\\s*\$" $report]} {
        judge_fail "$mode/$corner: the timer counts $count $kind violations, and report_check_types lists none"
    }
    judge_figure $figures ${kind}_violations $mode $corner $count
}
close $unmeasured
close $figures
