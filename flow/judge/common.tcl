proc judge_fail {message} {
    puts stderr "judge: error: $message"
    exit 1
}

proc judge_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        judge_fail "$name is not set"
    }
    return $::env($name)
}

proc judge_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        judge_fail "$what $path is missing or empty"
    }
    return $path
}

proc judge_read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# Gates and their enable pins are taken from Liberty attributes, so that no cell or pin name is assumed.
# roles holds, for each gate cell, its function and the pin of each clock_gate_*_pin role.
proc judge_scan_liberty {files} {
    set found [dict create gates {} enable {} roles {}]
    foreach path $files {
        set text [judge_read_text [judge_file $path Liberty]]
        if {[string first clock_gat $text] < 0} continue
        set cell ""
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell $name
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?([^";\s]+)} $line -> function]} {
                dict lappend found gates $cell
                dict set found roles $cell function $function
            } elseif {[regexp {^\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true} $line -> role]} {
                dict set found roles $cell $role $pin
                if {$role eq "enable"} {
                    dict lappend found enable $cell $pin
                }
            }
        }
    }
    return $found
}

proc judge_read_spef {path} {
    set channel [open $path r]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# Liberty, database and parasitics of one corner, then one mode's SDC as written.
proc judge_load {libs odb spef sdc} {
    foreach lib $libs { read_liberty [judge_file $lib Liberty] }
    read_db [judge_file $odb database]
    judge_read_spef [judge_file $spef parasitics]
    set ::clock_tree_built 1
    foreach file $sdc {
        if {[catch { uplevel #0 [list source [judge_file $file SDC]] } message]} {
            judge_fail "$file: $message"
        }
    }
}

proc judge_figure {channel name mode corner value} {
    if {![string is double -strict $value]} {
        judge_fail "figure $name ($mode, $corner) has no numeric value: '$value'"
    }
    puts $channel [join [list $name $mode $corner $value] \t]
}

proc judge_plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc judge_is_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
