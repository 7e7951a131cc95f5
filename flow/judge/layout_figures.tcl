source [file join [file dirname [info script]] common.tcl]

set out [judge_env JUDGE_OUT]
read_db [judge_file [judge_env JUDGE_ODB] database]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# fill, decap and taps carry no signal pin, so they are left out of the cell area as signoff leaves them out
set area 0.0
set counts [dict create cells 0 macros 0 physical 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        dict incr counts physical
        continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {[dict get $counts cells] == 0} {
    judge_fail "the database holds no standard cell"
}

set figures [open $out/figures_layout.tsv w]
judge_figure $figures cell_area_um2 - - $area
judge_figure $figures cell_count - - [dict get $counts cells]
judge_figure $figures macro_count - - [dict get $counts macros]
judge_figure $figures physical_only_count - - [dict get $counts physical]
judge_figure $figures instance_count - - [llength [$block getInsts]]
close $figures
