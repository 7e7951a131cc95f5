source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

# Runs a command that must fail, and returns its message, whether the block
# changed and whether a database was written.
proc refused {script dir} {
  set before [db_state]
  set message [uplevel 1 [list error_of $script]]
  set changed [expr {[state_diff $before [db_state]] ne ""}]
  list $message $changed [file exists [file join $dir cgopt.odb]]
}

setup {
  set env(TMPDIR) $::build_dir
  run_child no_gate {
    set description [case_build ihp_no_gate -liberty no_gate.lib]
    set dir [out_dir no_gate]
    set before [db_state]
    set message [error_of {optimize_clock_gates -modes [case_modes $description func] -trial_tree 0 \
      -density_cap 0.7 -output_dir $dir}]
    write_text [file join $::build_dir no_gate.txt] \
      [list $message [expr {[state_diff $before [db_state]] ne ""}] [file exists [file join $dir cgopt.odb]]]
  }

  set description [case_build ihp_small]
  set modes [case_modes $description func]
  ihp_trial_environment
  unset env(CTS_BUF_LIST)
  # the delay cells pass their input, so they count as buffers too
  set buffers [lsort -unique [lmap cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {get_name $cell}]]
}

test kit_missing-1.1 {libraries without a clock-gating cell stop the run with an error that names it, and the block is untouched} -body {
  require_setup
  read_text [file join $::build_dir no_gate.txt]
} -match regexp -result {^\{[^\}]*clock-gating cell[^\}]*\} 0 0$}

test kit_missing-2.1 {with every buffer marked dont_use the run stops with an error that names the buffer, and the block is untouched} -body {
  require_setup
  set_dont_use $buffers
  set result [refused {optimize_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 -output_dir [out_dir no_buffer]} \
    [out_dir no_buffer]]
  unset_dont_use $buffers
  set result
} -match regexp -result {^\{[^\}]*buffer[^\}]*\} 0 0$}

test kit_missing-2.2 {a buffer list of the flow that names no buffer stops the run with an error that names the list} -body {
  require_setup
  set env(CTS_BUF_LIST) {sg13g2_inv_8 sg13g2_no_such_cell}
  set result [refused {optimize_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 -output_dir [out_dir no_listed]} \
    [out_dir no_listed]]
  unset env(CTS_BUF_LIST)
  set result
} -match regexp -result {^\{[^\}]*CTS_BUF_LIST[^\}]*\} 0 0$}

test kit_missing-2.3 {with the buffers usable again the same run ends without error} -body {
  require_setup
  error_of {optimize_clock_gates -modes $modes -trial_tree 0 -density_cap 0.7 -dry_run -output_dir [out_dir usable]}
} -result {no error}

cleanupTests
