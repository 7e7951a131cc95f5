source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh compare.tcl -baseline DIR -tool DIR -out DIR \[-exempt FILE\]"
array set option {-exempt ""}
foreach {key value} $argv {
    if {$key ni {-baseline -tool -out -exempt} || $value eq ""} { judge_fail $usage }
    set option($key) $value
}
foreach key {-baseline -tool -out} {
    if {![info exists option($key)]} { judge_fail $usage }
}

proc read_figures {folder} {
    set path [judge_file $folder/figures.tsv figures]
    set lines [lsearch -all -inline -not [split [string trim [judge_read_text $path]] \n] #*]
    if {[lindex $lines 0] ne "figure\tmode\tcorner\tvalue"} {
        judge_fail "$path: the first line is not the figures header"
    }
    set figures {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            judge_fail "$path, row $number: unparsable line '$line'"
        }
        lassign $fields name mode corner value
        if {[dict exists $figures $name $mode $corner]} {
            judge_fail "$path, row $number: $name ($mode, $corner) is given twice"
        }
        dict set figures $name $mode $corner $value
    }
    if {![dict size $figures]} { judge_fail "$path holds no figure" }
    return $figures
}

proc read_enables {folder} {
    set path [judge_file $folder/enable.tsv "enable slack table"]
    set lines [lsearch -all -inline -not [split [string trim [judge_read_text $path]] \n] #*]
    if {[lindex $lines 0] ne "gate\tpin\tmode\tcorner\tsetup_slack_ns\thold_slack_ns"} {
        judge_fail "$path: the first line is not the enable table header"
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields gate pin mode corner setup hold
        if {[llength $fields] != 6 || !([string is double -strict $setup] || $setup eq "unconstrained")} {
            judge_fail "$path, row $number: unparsable line '$line'"
        }
        lappend rows $fields
    }
    if {![llength $rows]} { judge_fail "$path lists no enable pin" }
    return $rows
}

set baseline [read_figures $option(-baseline)]
set tool [read_figures $option(-tool)]
set enables [read_enables $option(-tool)]

set exempt {}
if {$option(-exempt) ne ""} {
    foreach line [split [judge_read_text [judge_file $option(-exempt) "exempt gate list"]] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        dict set exempt $line 0
    }
}

set rows {}
set failed 0
proc row {bar mode corner base ours limit verdict} {
    lappend ::rows [list $bar $mode $corner $base $ours $limit $verdict]
    if {$verdict eq "fail"} { incr ::failed }
}
proc value {figures name mode corner run} {
    if {![dict exists $figures $name $mode $corner]} {
        judge_fail "the $run run has no figure $name ($mode, $corner)"
    }
    return [dict get $figures $name $mode $corner]
}
# figures are compared at 0.1 ps and 1 nW, below what the timer and the power model resolve
proc rounded {value} { return [expr {round($value * 1e4) / 1e4}] }

# other endpoints, per mode and timing corner
set timed {}
dict for {mode by_corner} [dict get $baseline setup_wns0_ns] {
    foreach corner [dict keys $by_corner] { lappend timed $mode $corner }
}
if {![llength $timed]} { judge_fail "the baseline has no timing figure" }
foreach {mode corner} $timed {
    foreach check {setup hold} {
        set raw_base [value $baseline ${check}_wns_ns $mode $corner baseline]
        set raw_tool [value $tool ${check}_wns_ns $mode $corner tool]
        row "$check WNS, raw" $mode $corner $raw_base $raw_tool - reported
        foreach {figure label sense} {wns0_ns "min(WNS,0)" high tns_ns TNS high failing "failing endpoints" low} {
            set base [value $baseline ${check}_$figure $mode $corner baseline]
            set ours [value $tool ${check}_$figure $mode $corner tool]
            set worse [expr {$sense eq "high" ? [rounded $ours] < [rounded $base] : $ours > $base}]
            row "$check $label" $mode $corner $base $ours "[expr {$sense eq "high" ? ">=" : "<="}] [format %.6g $base]" [expr {$worse ? "fail" : "pass"}]
        }
    }

    # enable pins, with the listed gates exempt
    set failing 0
    foreach entry $enables {
        lassign $entry gate pin row_mode row_corner setup
        if {$row_mode ne $mode || $row_corner ne $corner || $setup eq "unconstrained" || $setup >= 0} continue
        if {[dict exists $exempt $gate]} {
            dict set exempt $gate 1
            continue
        }
        incr failing
    }
    row "enable setup violations" $mode $corner [value $baseline enable_setup_failing $mode $corner baseline] $failing 0 [expr {$failing ? "fail" : "pass"}]
    set base [value $baseline enable_unconstrained $mode $corner baseline]
    set ours [value $tool enable_unconstrained $mode $corner tool]
    row "unconstrained enable pins" $mode $corner $base $ours "<= $base" [expr {$ours > $base ? "fail" : "pass"}]

    # skew per clock domain
    foreach name [dict keys $baseline skew_ns/*] {
        if {![dict exists $baseline $name $mode $corner]} continue
        set base [dict get $baseline $name $mode $corner]
        set ours [value $tool $name $mode $corner tool]
        row "skew [lindex [split $name /] 1]" $mode $corner $base $ours "<= [format %.6g $base]" [expr {[rounded $ours] > [rounded $base] ? "fail" : "pass"}]
    }

    foreach kind {slew capacitance fanout} {
        set base [value $baseline ${kind}_violations $mode $corner baseline]
        set ours [value $tool ${kind}_violations $mode $corner tool]
        row "$kind violations" $mode $corner $base $ours "<= $base" [expr {$ours > $base ? "fail" : "pass"}]
    }
}
dict for {gate used} $exempt {
    if {!$used && ![llength [lsearch -all -index 0 -exact $enables $gate]]} {
        judge_fail "the exempt gate $gate is no gate of the tool run"
    }
}

# clock power at the typical corner
set power_mode [lindex [dict keys [dict get $baseline clock_power_mw]] 0]
set base [value $baseline clock_power_mw $power_mode typical baseline]
set ours [value $tool clock_power_mw $power_mode typical tool]
set limit [expr {0.9 * $base}]
row "clock power (mW)" $power_mode typical $base $ours "<= [format %.6g $limit]" [expr {$ours > $limit ? "fail" : "pass"}]
foreach {name label} {
    clock_gate_power_mw "clock gates (mW)"
    clock_buffer_power_mw "clock buffers and inverters (mW)"
    clock_mux_power_mw "clock muxes (mW)"
    clock_wire_switching_mw "clock wire switching (mW)"
    clock_register_pin_switching_mw "register clock-pin load switching (mW)"
    register_clock_internal_mw "register clock-pin internal (mW)"
} {
    row $label $power_mode typical [value $baseline $name $power_mode typical baseline] [value $tool $name $power_mode typical tool] - reported
}

# layout
set base [value $baseline cell_area_um2 - - baseline]
set ours [value $tool cell_area_um2 - - tool]
set limit [expr {1.03 * $base}]
row "cell area (um2)" - - $base $ours "<= [format %.6g $limit]" [expr {$ours > $limit ? "fail" : "pass"}]
set base [value $baseline signoff_router_violations - - baseline]
set ours [value $tool signoff_router_violations - - tool]
row "router and DRC markers" - - $base $ours "<= $base" [expr {$ours > $base ? "fail" : "pass"}]

# tables
file mkdir $option(-out)
set table [open $option(-out)/comparison.tsv w]
puts $table [join {bar mode corner baseline tool limit verdict} \t]
set markdown [open $option(-out)/comparison.md w]
puts $markdown "| bar | mode | corner | baseline | tool | limit | verdict |"
puts $markdown "|---|---|---|---|---|---|---|"
foreach entry $rows {
    puts $table [join $entry \t]
    set shown [lmap field $entry { expr {[string is double -strict $field] && ![string is integer -strict $field] ? [format %.4g $field] : $field} }]
    puts $markdown "| [join $shown { | }] |"
}
close $table
close $markdown
puts [judge_read_text $option(-out)/comparison.md]
if {$failed} {
    puts stderr "compare: fail: $failed bars are not met"
    exit 1
}
puts "compare: every bar is met"
