source [file join [file dirname [info script]] common.tcl]

set usage "usage: tclsh tables.tcl RUN_NAME=JUDGE_DIR..."
if {![llength $argv]} { judge_fail $usage }

proc read_figures {path} {
    set figures {}
    set lines [lsearch -all -inline -not [split [string trim [judge_read_text $path]] \n] #*]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4} { judge_fail "$path: unparsable line '$line'" }
        lassign $fields name mode corner value
        dict set figures $name $mode $corner $value
    }
    return $figures
}

set runs {}
foreach argument $argv {
    if {![regexp {^([^=]+)=(.+)$} $argument -> name folder]} { judge_fail $usage }
    dict set runs $name [read_figures [judge_file $folder/figures.tsv figures]]
}

proc figure {figures name mode corner} {
    if {![dict exists $figures $name $mode $corner]} { return - }
    set value [dict get $figures $name $mode $corner]
    if {![string is double -strict $value]} { return $value }
    if {[string match *_ns* $name]} { return [format %.1f [expr {$value * 1000.0}]] }
    if {[string match *_mw $name]} { return [format %.3f $value] }
    if {[string match *_um2 $name]} { return [format %.1f $value] }
    if {$value == int($value)} { return [expr {int($value)}] }
    return $value
}

proc row {cells} { puts "| [join $cells { | }] |" }

# per mode and corner, one column a run
set first [lindex [dict values $runs] 0]
set scenes {}
foreach mode [dict keys [dict get $first setup_wns_ns]] {
    foreach corner [dict keys [dict get $first setup_wns_ns $mode]] {
        lappend scenes [list $mode $corner]
    }
}
set timing_figures {
    setup_wns_ns "setup WNS (ps)" setup_tns_ns "setup TNS (ps)" setup_failing "setup failing endpoints"
    hold_wns_ns "hold WNS (ps)" hold_tns_ns "hold TNS (ps)" hold_failing "hold failing endpoints"
    enable_setup_wns_ns "enable setup WNS (ps)" enable_setup_failing "enable setup failing"
    enable_hold_wns_ns "enable hold WNS (ps)" clock_gates "clock gates"
    slew_violations "slew violations" capacitance_violations "capacitance violations"
    fanout_violations "fanout violations" clocked_register_pins "register clock pins clocked"
}
set header {mode corner figure}
set rule {--- --- ---}
foreach name [dict keys $runs] {
    lappend header $name
    lappend rule ---
}
row $header
row $rule
foreach scene $scenes {
    lassign $scene mode corner
    set names [dict keys [dict get $first]]
    set figure_list $timing_figures
    foreach name [lsort [lsearch -all -inline $names skew_ns/*]] {
        lappend figure_list $name "skew [string range $name 8 end] (ps)"
    }
    foreach {name label} $figure_list {
        set cells [list $mode $corner $label]
        foreach run [dict keys $runs] {
            lappend cells [figure [dict get $runs $run] $name $mode $corner]
        }
        row $cells
    }
}

# block-wide figures
puts ""
row [concat {figure} [dict keys $runs]]
row [concat {---} [lrepeat [dict size $runs] ---]]
foreach name [dict keys [dict get $first]] {
    foreach mode [dict keys [dict get $first $name]] {
        foreach corner [dict keys [dict get $first $name $mode]] {
            if {[list $mode $corner] in $scenes} { continue }
            set label $name
            if {$mode ne "-"} { append label " ($mode, $corner)" }
            set cells [list $label]
            foreach run [dict keys $runs] {
                lappend cells [figure [dict get $runs $run] $name $mode $corner]
            }
            row $cells
        }
    }
}
