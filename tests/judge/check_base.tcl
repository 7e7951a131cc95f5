package require json

lassign $argv folder report_path
set failures 0
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok: $text"
    } else {
        puts "  wrong: $text"
        incr ::failures
    }
}
proc rows {path} {
    set channel [open $path r]
    set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*]
    close $channel
    return [lmap line [lrange $lines 1 end] { split $line \t }]
}

set figures {}
foreach row [rows $folder/figures.tsv] {
    lassign $row name mode corner value
    dict set figures $name,$mode,$corner $value
}
set channel [open $report_path r]
set signoff [dict get [json::json2dict [read $channel]] figures]
close $channel

# gates and clocked registers
foreach mode {func test} {
    foreach corner {slow fast} {
        expect {[dict get $figures clock_gates,$mode,$corner] == 10} "ten gates found in $mode at $corner"
        expect {[dict get $figures clocked_register_pins,$mode,$corner] == [dict get $figures register_clock_pins,$mode,$corner]} \
            "every register clocked in $mode at $corner"
    }
}
set enables [rows $folder/enable.tsv]
expect {[llength $enables] == 40} "40 enable rows (10 gates, 2 modes, 2 corners)"
expect {[llength [lsearch -all -not -index 4 -regexp $enables {^-?[0-9.]+$}]] == 0} "every enable setup slack is a number"

# agreement with signoff on the same layout
foreach {mode corner name} {func slow SS func fast FF test slow SS test fast FF} {
    set setup [tcl::mathfunc::min [dict get $figures setup_wns_ns,$mode,$corner] [dict get $figures enable_setup_wns_ns,$mode,$corner]]
    set theirs [dict get $signoff setup_slack_${mode}_${name}_ns]
    expect {abs($setup - $theirs) < 1e-5} "$mode $corner worst setup $setup equals signoff's $theirs"
}
expect {abs([dict get $figures clock_power_minus_signoff_mw,func,typical]) < 1e-9} "clock power equals signoff's clock_power_mw"
expect {abs([dict get $figures cell_area_um2,-,-] - [dict get $signoff cell_area_um2]) < 1e-3} "cell area equals signoff's cell_area_um2"
set parts 0.0
foreach name {clock_gate_power_mw clock_buffer_power_mw clock_mux_power_mw clock_wire_switching_mw clock_register_pin_switching_mw} {
    set parts [expr {$parts + [dict get $figures $name,func,typical]}]
}
expect {abs($parts - [dict get $figures clock_power_mw,func,typical]) < 1e-9} "the clock power parts add up to the total"
expect {[dict get $figures register_clock_internal_mw,func,typical] > 0} "register clock-pin internal power is measured"

exit [expr {$failures > 0}]
