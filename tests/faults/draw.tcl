set root [file normalize [file join [file dirname [info script]] .. ..]]
set table_file [file join $root tests faults faults.tsv]
set generator tests/faults/draw.tcl

set tool_files {
  tool/cgopt/model.tcl tool/cgopt/verify.tcl tool/cgopt/changes.tcl
  tool/cgopt/decide.tcl tool/cgopt/place.tcl
}
set constraint_files {
  memctl {blocks/memctl/constraints/memctl.sdc blocks/memctl/flow/config.mk}
  eccdp {blocks/eccdp/constraints/eccdp.sdc blocks/eccdp/flow/config.mk}
}
set columns {id seed file context before text after operator occurrence mutated check status}

# operators, by the language they apply to
set operators {
  negate_comparison tcl
  swap_and_or tcl
  step_constant {tcl mk}
  swap_min_max tcl
  drop_statement {tcl mk}
  flip_literal {tcl mk}
  swap_arguments tcl
  drop_constraint sdc
  change_case_value sdc
  change_period sdc
  swap_setup_hold sdc
}

# table

proc field_escape {text} {
  string map [list \\ \\\\ \t \\t \n \\n] $text
}

proc field_unescape {text} {
  string map [list \\\\ \\ \\t \t \\n \n] $text
}

proc table_read {} {
  global table_file columns
  set rows {}
  if {![file exists $table_file]} {
    return $rows
  }
  set channel [open $table_file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 1] ne [join $columns \t]} {
    error "$table_file: second line is not the column header"
  }
  foreach line [lrange $lines 2 end] {
    set values [split $line \t]
    if {[llength $values] != [llength $columns]} {
      error "$table_file: row with [llength $values] fields: $line"
    }
    set row {}
    foreach column $columns value $values {
      dict set row $column [field_unescape $value]
    }
    lappend rows $row
  }
  return $rows
}

proc table_write {rows} {
  global table_file columns generator
  set channel [open $table_file w]
  puts $channel "# written by $generator, which alone adds or changes rows"
  puts $channel [join $columns \t]
  foreach row $rows {
    set values {}
    foreach column $columns {
      lappend values [field_escape [dict get $row $column]]
    }
    puts $channel [join $values \t]
  }
  close $channel
}

proc table_row {rows id} {
  foreach row $rows {
    if {[dict get $row id] eq $id} {
      return $row
    }
  }
  error "no row $id in the table"
}

proc table_replace {rows id row} {
  set result {}
  foreach old $rows {
    lappend result [expr {[dict get $old id] eq $id ? $row : $old}]
  }
  return $result
}

# random numbers
# A 64-bit linear congruential generator is used instead of rand() so a seed
# gives the same draw on every Tcl build.

proc random_seed {seed} {
  set ::random_state [expr {($seed * 2862933555777941757 + 3037000493) % (1 << 64)}]
}

proc random_below {count} {
  set ::random_state [expr {($::random_state * 6364136223846793005 + 1442695040888963407) % (1 << 64)}]
  return [expr {($::random_state >> 33) % $count}]
}

proc random_pick {items} {
  lindex $items [random_below [llength $items]]
}

# source lines
# A line record is {number text context}. For Tcl, only lines inside proc
# bodies count, and the context is the proc name. For SDC and make files a
# line joined by backslashes is one record, and the context is the label
# comment above it.

proc language_of {file} {
  switch -- [file extension $file] {
    .tcl { return tcl }
    .sdc { return sdc }
    .mk { return mk }
  }
  error "no fault operators for $file"
}

proc file_lines {file} {
  set channel [open [file join $::root $file] r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

proc short_name {name} {
  return [namespace tail $name]
}

proc tcl_procs {lines first last procsVar} {
  upvar $procsVar procs
  set line $first
  while {$line <= $last} {
    set start $line
    set command [lindex $lines $line]
    while {![info complete "$command\n"] && $line < $last} {
      incr line
      append command \n [lindex $lines $line]
    }
    if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
      lappend procs [list [short_name $name] $start $line $command]
    } elseif {[regexp {^\s*namespace\s+eval\s+\S+\s*\{\s*$} [lindex $lines $start]] && $line > $start} {
      tcl_procs $lines [expr {$start + 1}] [expr {$line - 1}] procs
    }
    incr line
  }
}

proc file_procs {file} {
  set lines [file_lines $file]
  set procs {}
  tcl_procs $lines 0 [expr {[llength $lines] - 1}] procs
  return $procs
}

proc tcl_records {file} {
  set lines [file_lines $file]
  set records {}
  foreach entry [file_procs $file] {
    lassign $entry name first last
    for {set line [expr {$first + 1}]} {$line < $last} {incr line} {
      set text [string trim [lindex $lines $line]]
      if {$text eq "" || [string index $text 0] eq "#"} continue
      lappend records [list $line $text $name]
    }
  }
  return $records
}

proc text_records {file} {
  set lines [file_lines $file]
  set records {}
  set label ""
  set comment 0
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set start $line
    set text [string trim [lindex $lines $line]]
    while {[string index $text end] eq "\\" && $line + 1 < [llength $lines]} {
      incr line
      append text \n [string trim [lindex $lines $line]]
    }
    if {$text eq ""} {
      set comment 0
      continue
    }
    if {[string index $text 0] eq "#"} {
      if {!$comment} {
        set label $text
      }
      set comment 1
      continue
    }
    set comment 0
    lappend records [list $start $text $label]
  }
  return $records
}

proc file_records {file} {
  if {[language_of $file] eq "tcl"} {
    return [tcl_records $file]
  }
  return [text_records $file]
}

# neighbouring lines, to tell apart identical lines in one context
proc record_neighbours {records index} {
  set before [expr {$index > 0 ? [lindex $records $index-1 1] : ""}]
  set after [expr {$index + 1 < [llength $records] ? [lindex $records $index+1 1] : ""}]
  return [list $before $after]
}

# masking
# Quoted strings and regular expressions are blanked before a search, so
# operators never land in a message or a pattern.

proc mask_text {text} {
  set masked $text
  foreach range [regexp -all -inline -indices {"(?:[^"\\]|\\.)*"} $text] {
    lassign $range from to
    set masked [string replace $masked $from $to [string repeat " " [expr {$to - $from + 1}]]]
  }
  foreach range [regexp -all -inline -indices {(?:regexp|regsub)(?:\s+-\w+)*\s+\{} $masked] {
    set from [expr {[lindex $range 1] + 1}]
    set depth 1
    for {set index $from} {$index < [string length $masked] && $depth > 0} {incr index} {
      switch -- [string index $masked $index] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
      }
    }
    set to [expr {$index - 2}]
    if {$to >= $from} {
      set masked [string replace $masked $from $to [string repeat " " [expr {$to - $from + 1}]]]
    }
  }
  return $masked
}

# numbers standing alone, as {from to digits}
proc number_tokens {masked} {
  set tokens {}
  foreach range [regexp -all -inline -indices {[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $masked] {
    lassign $range from to
    set previous [string index $masked [expr {$from - 1}]]
    set next [string index $masked [expr {$to + 1}]]
    if {$from > 0 && [regexp {[A-Za-z0-9_.$%:#-]} $previous]} continue
    if {[regexp {[A-Za-z0-9_.]} $next]} continue
    lappend tokens [list $from $to [string range $masked $from $to]]
  }
  return $tokens
}

proc step_number {digits} {
  set exponent ""
  regexp {^([0-9.]+)([eE].*)?$} $digits -> mantissa exponent
  set point [string first . $mantissa]
  set places [expr {$point < 0 ? 0 : [string length $mantissa] - $point - 1}]
  set whole [string trimleft [string map {. ""} $mantissa] 0]
  set whole [expr {($whole eq "" ? 0 : $whole) + 1}]
  if {$places > 0} {
    set whole [format %0*d [expr {$places + 1}] $whole]
    set whole "[string range $whole 0 end-$places].[string range $whole end-[expr {$places - 1}] end]"
  }
  return $whole$exponent
}

proc expression_line {masked} {
  regexp {(^|[\s\[\{])(if|elseif|while|expr|for)\s+\{|^\}\s*elseif} $masked
}

# Each finder returns the places where its operator applies, as
# {from to replacement}; a replacement of the whole text drops the line.
proc find_negate_comparison {text masked} {
  set places {}
  set map {< >= <= > > <= >= < == != != ==}
  foreach range [regexp -all -inline -indices {<=|>=|==|!=|<|>} $masked] {
    lassign $range from to
    set token [string range $masked $from $to]
    set previous [string index $masked [expr {$from - 1}]]
    set next [string index $masked [expr {$to + 1}]]
    if {[string length $token] == 1 && ($previous in {< > - =} || $next in {< > = -})} continue
    lappend places [list $from $to [dict get $map $token]]
  }
  if {[expression_line $masked]} {
    set map {eq ne ne eq in ni ni in}
    foreach {range word} [regexp -all -inline -indices {\s(eq|ne|in|ni)\s+[$\[\{"\w]} $masked] {
      lassign $word from to
      lappend places [list $from $to [dict get $map [string range $masked $from $to]]]
    }
  }
  return [lsort -integer -index 0 $places]
}

proc find_swap_and_or {text masked} {
  set places {}
  foreach range [regexp -all -inline -indices {&&|\|\|} $masked] {
    lassign $range from to
    lappend places [list $from $to [expr {[string range $masked $from $to] eq "&&" ? "||" : "&&"}]]
  }
  return $places
}

proc find_step_constant {text masked} {
  set places {}
  set start 0
  if {[regexp -indices {^export\s+\w+\s*\??=} $masked range]} {
    set start [lindex $range 1]
  }
  foreach token [number_tokens $masked] {
    lassign $token from to digits
    if {$from < $start || $digits in {0 1}} continue
    lappend places [list $from $to [step_number $digits]]
  }
  return $places
}

proc find_swap_min_max {text masked} {
  set places {}
  foreach range [regexp -all -inline -indices {\m(?:min|max)\(} $masked] {
    lassign $range from to
    set to [expr {$to - 1}]
    lappend places [list $from $to [expr {[string range $masked $from $to] eq "min" ? "max" : "min"}]]
  }
  return $places
}

proc find_drop_statement {text masked} {
  if {[regexp {^export\s} $text]} {
    return [list [list 0 end ""]]
  }
  if {[string first \n $text] >= 0 || ![info complete $text\n]} {
    return {}
  }
  if {[regexp {^[\{\}]|\{$} $text]} {
    return {}
  }
  if {[lindex [split $text] 0] in {proc namespace variable upvar global else elseif}} {
    return {}
  }
  return [list [list 0 end ""]]
}

proc find_flip_literal {text masked} {
  set places {}
  set start 0
  if {[regexp -indices {^export\s+\w+\s*\??=} $masked range]} {
    set start [lindex $range 1]
  }
  foreach token [number_tokens $masked] {
    lassign $token from to digits
    if {$from < $start || $digits ni {0 1}} continue
    lappend places [list $from $to [expr {$digits eq "0" ? 1 : 0}]]
  }
  foreach range [regexp -all -inline -indices {\m(?:true|false)\M} $masked] {
    lassign $range from to
    lappend places [list $from $to [expr {[string range $masked $from $to] eq "true" ? "false" : "true"}]]
  }
  return [lsort -integer -index 0 $places]
}

proc find_swap_arguments {text masked} {
  set places {}
  foreach {range first second} [regexp -all -inline -indices {\[[A-Za-z_][\w:]*\s+(\$[\w:]+)\s+(\$[\w:]+)\]} $masked] {
    set one [string range $masked {*}$first]
    set two [string range $masked {*}$second]
    if {$one eq $two} continue
    lappend places [list [lindex $first 0] [lindex $second 1] \
      "$two[string range $masked [expr {[lindex $first 1] + 1}] [expr {[lindex $second 0] - 1}]]$one"]
  }
  return $places
}

proc find_drop_constraint {text masked} {
  if {[regexp {^(create_clock|create_generated_clock|group_path|set_\w+)\s} $text]} {
    return [list [list 0 end ""]]
  }
  return {}
}

proc find_change_case_value {text masked} {
  if {[regexp -indices {^set_case_analysis\s+([01])\s} $masked -> range]} {
    lassign $range from to
    return [list [list $from $to [expr {1 - [string range $masked $from $to]}]]]
  }
  return {}
}

# the period is doubled, the slip that hides a failing path
proc find_change_period {text masked} {
  if {[regexp -indices {(?:-period\s+|^set\s+\w*period\s+)([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $masked -> range]} {
    lassign $range from to
    set value [string range $masked $from $to]
    set doubled [expr {[string is integer -strict $value] ? 2 * $value : [format %g [expr {2.0 * $value}]]}]
    return [list [list $from $to $doubled]]
  }
  return {}
}

proc find_swap_setup_hold {text masked} {
  set places {}
  foreach range [regexp -all -inline -indices {\s-(?:setup|hold)\M} $masked] {
    set from [expr {[lindex $range 0] + 1}]
    set to [lindex $range 1]
    lappend places [list $from $to [expr {[string range $masked $from $to] eq "-setup" ? "-hold" : "-setup"}]]
  }
  return $places
}

proc operator_places {operator text language} {
  set masked [expr {$language eq "tcl" ? [mask_text $text] : $text}]
  return [find_$operator $text $masked]
}

proc operator_apply {operator text language occurrence} {
  set places [operator_places $operator $text $language]
  if {$occurrence >= [llength $places]} {
    error "$operator has [llength $places] places in [list $text], not [expr {$occurrence + 1}]"
  }
  lassign [lindex $places $occurrence] from to replacement
  if {$to eq "end"} {
    return $replacement
  }
  return [string replace $text $from $to $replacement]
}

proc line_operators {text language} {
  set found {}
  foreach {operator languages} $::operators {
    if {$language ni $languages} continue
    set count [llength [operator_places $operator $text $language]]
    if {$count > 0} {
      lappend found $operator $count
    }
  }
  return $found
}

# unit coverage
# The unit tests are run once in a scratch copy with a trace on every tool
# proc. Only lines of procs that some test enters are drawn, and each row
# names the test files that entered its proc.

proc unit_coverage {} {
  set scratch [file join $::root build faults coverage]
  file delete -force $scratch
  file mkdir $scratch
  file copy [file join $::root tool] [file join $::root tests] $scratch
  set tests [lsort [glob -nocomplain -directory [file join $scratch tests unit] *.test]]
  if {[llength $tests] == 0} {
    error "no unit test files in tests/unit"
  }
  set wrappers {}
  foreach test $tests {
    set name [file rootname [file tail $test]]
    set wrapper [file join $scratch $name.cover.tcl]
    set channel [open $wrapper w]
    puts $channel [list unset -nocomplain ::env(CGOPT_HOME)]
    puts $channel [list lappend auto_path [file join $scratch tool]]
    puts $channel {package require cgopt
set ::coverage {}
proc coverage_note {name args} {
  dict set ::coverage $name 1
}
foreach command [info procs ::cgopt::*] {
  trace add execution $command enter [list coverage_note [namespace tail $command]]
}}
    puts $channel [list catch [list source $test]]
    puts $channel "set channel \[open [list [file join $scratch $name.procs]] w\]"
    puts $channel {puts $channel [dict keys $::coverage]
close $channel}
    close $channel
    lappend wrappers $wrapper
  }
  puts "coverage: running [llength $tests] unit test files"
  catch {exec xargs -P 3 -I@ sh -c {timeout 300 openroad -exit -no_init @ > @.log 2>&1 < /dev/null} \
    << [join $wrappers \n]}
  set reach {}
  foreach test $tests {
    set name [file rootname [file tail $test]]
    set file [file join $scratch $name.procs]
    if {![file exists $file]} {
      error "coverage run of [file tail $test] did not finish, see [file join $scratch $name.cover.tcl.log]"
    }
    set channel [open $file r]
    set procs {}
    foreach proc [read $channel] {
      dict set procs $proc 1
    }
    close $channel
    dict set reach [file tail $test] $procs
  }
  return $reach
}

proc tests_reaching {reach name} {
  set tests {}
  dict for {test procs} $reach {
    if {[dict exists $procs $name]} {
      lappend tests $test
    }
  }
  return $tests
}

# candidates

proc candidates {files area reach taken} {
  set pool {}
  set settings [tool_settings]
  foreach file $files {
    set language [language_of $file]
    set records [file_records $file]
    for {set index 0} {$index < [llength $records]} {incr index} {
      lassign [lindex $records $index] line text context
      if {[dict exists $taken [list $file $text]]} continue
      if {$area eq "tool"} {
        set check [tests_reaching $reach $context]
        if {[llength $check] == 0} continue
        set check "unit [join $check]"
      } else {
        if {$language eq "mk" && (![regexp {^export\s+(\w+)} $text -> name] || $name ni $settings)} continue
        set check "session check_clock_gates"
        # The early sign-off holds the constraints to the specification's
        # limits, which catches a loosened period or bound that the tool's
        # check passes. It reads no flow setting.
        if {$language eq "sdc" && [file exists [file join $::root signoff [file_block $file].toml]]} {
          append check " signoff_early"
        }
      }
      set found [line_operators $text $language]
      if {[llength $found] == 0} continue
      lassign [record_neighbours $records $index] before after
      lappend pool [dict create file $file line $line text $text context $context \
        before $before after $after operators $found check $check language $language]
    }
  }
  return $pool
}

# Only settings that the tool session itself reads can be seen without a
# second flow run, so no other flow setting is drawn.
proc tool_settings {} {
  set names {}
  foreach path [concat [glob -directory [file join $::root tool cgopt] *.tcl] [file join $::root flow cgopt_run.tcl]] {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach {- name} [regexp -all -inline {env\((\w+)\)} $text] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc draw_row {pool id seed} {
  set candidate [random_pick $pool]
  set operator [random_pick [dict keys [dict get $candidate operators]]]
  set occurrence [random_below [dict get $candidate operators $operator]]
  set text [dict get $candidate text]
  set mutated [operator_apply $operator $text [dict get $candidate language] $occurrence]
  return [dict create id $id seed $seed file [dict get $candidate file] \
    context [dict get $candidate context] before [dict get $candidate before] text $text \
    after [dict get $candidate after] operator $operator occurrence $occurrence \
    mutated $mutated check [dict get $candidate check] status active]
}

proc row_print {row} {
  puts "row [dict get $row id]: [dict get $row file] ([dict get $row context]), [dict get $row operator]"
  puts "  was: [string map {\n { \\n }} [dict get $row text]]"
  if {[dict get $row mutated] eq ""} {
    puts "  now: (dropped)"
  } else {
    puts "  now: [string map {\n { \\n }} [dict get $row mutated]]"
  }
  puts "  check: [dict get $row check]"
  if {[dict get $row status] ne "active"} {
    puts "  status: [dict get $row status]"
  }
}

# locating a row
# A row is found by its text, narrowed by its context and then by its
# neighbours, never by a line number.

proc row_locate {row base} {
  set file [dict get $row file]
  set saved $::root
  set ::root $base
  try {
    set records [file_records $file]
  } finally {
    set ::root $saved
  }
  set matches {}
  for {set index 0} {$index < [llength $records]} {incr index} {
    if {[lindex $records $index 1] eq [dict get $row text]} {
      lappend matches $index
    }
  }
  if {[llength $matches] > 1} {
    set narrowed [lmap index $matches {
      expr {[lindex $records $index 2] eq [dict get $row context] ? $index : [continue]}
    }]
    if {[llength $narrowed] > 0} {
      set matches $narrowed
    }
  }
  if {[llength $matches] > 1} {
    set best {}
    set best_score -1
    foreach index $matches {
      lassign [record_neighbours $records $index] before after
      set score [expr {($before eq [dict get $row before]) + ($after eq [dict get $row after])}]
      if {$score > $best_score} {
        set best [list $index]
        set best_score $score
      } elseif {$score == $best_score} {
        lappend best $index
      }
    }
    set matches $best
  }
  if {[llength $matches] == 0} {
    error "row [dict get $row id]: its line is no longer in $file; move the row with -follow or remove it if its logic is deleted"
  }
  if {[llength $matches] > 1} {
    error "row [dict get $row id]: its line occurs [llength $matches] times in $file and its neighbours do not tell them apart"
  }
  return [lindex $records [lindex $matches 0]]
}

proc row_apply {row base} {
  lassign [row_locate $row $base] line text
  set path [file join $base [dict get $row file]]
  set channel [open $path r]
  set content [read $channel]
  close $channel
  set lines [split $content \n]
  set count [llength [split $text \n]]
  regexp {^\s*} [lindex $lines $line] indent
  set mutated [dict get $row mutated]
  set replacement [expr {$mutated eq "" ? [lrepeat $count ""] : [lmap part [split $mutated \n] {string cat $indent $part}]}]
  set lines [lreplace $lines $line [expr {$line + $count - 1}] {*}$replacement]
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [expr {$line + 1}]
}

# commands

proc usage {} {
  puts stderr "usage: tclsh tests/faults/draw.tcl -seed N ?-tool COUNT? ?-constraint COUNT? ?-block NAME?
       tclsh tests/faults/draw.tcl -equivalent ID REASON
       tclsh tests/faults/draw.tcl -follow ID FILE TEXT
       tclsh tests/faults/draw.tcl -remove ID REASON
       tclsh tests/faults/draw.tcl -recheck
       tclsh tests/faults/draw.tcl -rows
       tclsh tests/faults/draw.tcl -apply ID DIRECTORY"
  exit 2
}

proc command_draw {arguments} {
  set seed ""
  set counts {tool 0 constraint 0}
  set block memctl
  foreach {option value} $arguments {
    switch -- $option {
      -seed { set seed $value }
      -tool { dict set counts tool $value }
      -constraint { dict set counts constraint $value }
      -block { set block $value }
      default { usage }
    }
  }
  if {![string is integer -strict $seed]} {
    usage
  }
  if {![dict exists $::constraint_files $block]} {
    error "no constraint files for block $block, only for [join [dict keys $::constraint_files] {, }]"
  }
  set rows [table_read]
  set taken {}
  set next 1
  foreach row $rows {
    dict set taken [list [dict get $row file] [dict get $row text]] 1
    set next [expr {max($next, [dict get $row id] + 1)}]
  }
  random_seed $seed
  # the coverage run is needed for tool lines only
  set reach {}
  if {[dict get $counts tool] > 0} {
    set reach [unit_coverage]
  }
  foreach {area files} [list tool $::tool_files constraint [dict get $::constraint_files $block]] {
    if {[dict get $counts $area] == 0} continue
    set pool [candidates $files $area $reach $taken]
    puts "$area pool: [llength $pool] lines"
    for {set count 0} {$count < [dict get $counts $area]} {incr count} {
      if {[llength $pool] == 0} {
        error "no $area line is left to draw"
      }
      set row [draw_row $pool $next $seed]
      incr next
      dict set taken [list [dict get $row file] [dict get $row text]] 1
      set pool [lmap candidate $pool {
        expr {[dict get $candidate text] eq [dict get $row text] && [dict get $candidate file] eq [dict get $row file] ? [continue] : $candidate}
      }]
      row_print $row
      lappend rows $row
    }
  }
  table_write $rows
}

proc command_status {id status} {
  set rows [table_read]
  set row [table_row $rows $id]
  dict set row status $status
  table_write [table_replace $rows $id $row]
  row_print $row
}

# A rewritten line keeps its fault: the same operator at the same place is
# put on the new text.
proc command_follow {id file text} {
  set rows [table_read]
  set row [table_row $rows $id]
  set located {}
  foreach record [file_records $file] {
    if {[lindex $record 1] eq $text} {
      lappend located $record
    }
  }
  if {[llength $located] != 1} {
    error "the text occurs [llength $located] times in $file, not once"
  }
  set records [file_records $file]
  set index [lsearch -exact -index 0 $records [lindex $located 0 0]]
  lassign [record_neighbours $records $index] before after
  set mutated [operator_apply [dict get $row operator] $text [language_of $file] [dict get $row occurrence]]
  set row [dict merge $row [dict create file $file context [lindex $located 0 2] \
    before $before text $text after $after mutated $mutated]]
  table_write [table_replace $rows $id $row]
  row_print $row
}

proc command_remove {id reason} {
  set rows [table_read]
  row_print [table_row $rows $id]
  table_write [lmap row $rows {expr {[dict get $row id] eq $id ? [continue] : $row}}]
  puts "removed: $reason"
}

# Unit test files written after a row was drawn are added to its check.
proc command_recheck {} {
  set rows [table_read]
  set reach [unit_coverage]
  set result {}
  foreach row $rows {
    if {[lindex [dict get $row check] 0] eq "unit"} {
      set tests [tests_reaching $reach [dict get $row context]]
      if {[llength $tests] > 0} {
        dict set row check "unit [join $tests]"
      }
      row_print $row
    }
    lappend result $row
  }
  table_write $result
}

proc file_block {file} {
  set block ""
  regexp {^blocks/([^/]+)/} $file -> block
  return $block
}

# A session row runs on the reduced start of the block whose file it changes.
proc command_rows {} {
  foreach row [table_read] {
    set block [file_block [dict get $row file]]
    puts [join [list [dict get $row id] [lindex [dict get $row check] 0] \
      [lrange [dict get $row check] 1 end] [field_escape [dict get $row status]] $block] \t]
  }
}

proc main {arguments} {
  switch -- [lindex $arguments 0] {
    -equivalent {
      if {[llength $arguments] != 3} usage
      command_status [lindex $arguments 1] "equivalent: [lindex $arguments 2]"
    }
    -follow {
      if {[llength $arguments] != 4} usage
      command_follow {*}[lrange $arguments 1 end]
    }
    -remove {
      if {[llength $arguments] != 3} usage
      command_remove {*}[lrange $arguments 1 end]
    }
    -rows {
      command_rows
    }
    -recheck {
      command_recheck
    }
    -apply {
      if {[llength $arguments] != 3} usage
      set row [table_row [table_read] [lindex $arguments 1]]
      set line [row_apply $row [file normalize [lindex $arguments 2]]]
      puts "[dict get $row file]:$line"
    }
    default {
      if {[llength $arguments] == 0 || [llength $arguments] % 2} usage
      command_draw $arguments
    }
  }
}

if {[catch {main $argv} message]} {
  puts stderr $message
  exit 1
}
