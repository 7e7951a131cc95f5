source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib invariant_checks.tcl]
unit_setup [info script]

setup {
  set description [case_build mixed]
  set modes [case_modes $description func test]
  set_dont_touch [get_cells cg_d]
  set fixed [concat cg_d cg_k cg_s s1 s2 cg_m u_ram cg_g [register_names mr 0 3]]
  set start [invariant_start $fixed 0.7]
  set out [out_dir run]
  set run_error [error_of {optimize_clock_gates -modes $modes -keep cg_k -trial_tree 0 -density_cap 0.7 -output_dir $out}]
  set snapshot [file join $out snapshot.tcl]
}

test spec_invariants-1.1 {the run ends without error} -body {
  require_setup
  set run_error
} -result {no error}

test spec_invariants-1.2 {every invariant holds by the independent checks and by the tool's own} -body {
  require_setup
  list [invariant_problems $start] \
    [error_of {check_clock_gates -modes $modes -keep cg_k -density_cap 0.7 -reference $snapshot}]
} -result {{} {no error}}

# each invariant broken by hand, seen, and put back

test spec_invariants-2.1 {a register moved to a gate of the other clock} -body {
  require_setup
  set net [pin_net l_0 CLK]
  reconnect l_0 CLK [pin_net cg_x GCLK]
  set problems [invariant_problems $start]
  reconnect l_0 CLK $net
  lsearch -all -inline -glob $problems "clock path l_0*"
} -match glob -result {{clock path l_0: clk * -> clk_b *}}

# A clock defined at one register pin is the only way to give registers
# of one gate different clocks without changing a clock path.
test spec_invariants-2.2 {a register of a gate with a clock of its own} -body {
  require_setup
  create_clock -name clk_extra -period 500 [get_pins l_0/CLK]
  set problems [invariant_problems $start]
  delete_clock [get_clocks clk_extra]
  lsearch -all -inline -glob $problems "gate cg_l drives*"
} -match glob -result {{gate cg_l drives registers of clocks *clk_extra*}}

test spec_invariants-2.3 {a register moved to a gate with another enable} -body {
  require_setup
  set net [pin_net l_0 CLK]
  reconnect l_0 CLK [pin_net cg_n1 GCLK]
  set problems [invariant_problems $start]
  reconnect l_0 CLK $net
  lsearch -all -inline -glob $problems "clock path l_0*"
} -match glob -result {*gate(en_l/0*gate(en_n/0*}

test spec_invariants-2.4 {two cells on one site} -body {
  require_setup
  set saved [placement_of l_1]
  place_legal l_1 {*}[location l_0]
  set problems [invariant_problems $start]
  restore_placement $saved
  lsearch -all -inline -glob $problems check_placement*
} -match glob -result {{check_placement*}}

test spec_invariants-2.5 {a bin packed over the cap with legal rows} -body {
  require_setup
  set bank [concat [register_names c 0 15] [register_names l 4 7]]
  set saved [placement_of $bank]
  set x0 [expr {2.16 + 40 * 2.7}]
  set y0 [expr {2.16 + 16 * 2.7}]
  set i 0
  foreach register $bank {
    place_legal $register [expr {$x0 + ($i % 2) * 1.08}] [expr {$y0 + ($i / 2) * 0.27}]
    incr i
  }
  set problems [invariant_problems $start]
  restore_placement $saved
  list [placement_errors] [lsearch -all -inline -glob $problems "bin *"]
} -match glob -result {{} {{bin 40,16 density 0.800 limit 0.700}*}}

test spec_invariants-2.6 {the dont-touch gate moved one legal step} -body {
  require_setup
  set saved [placement_of cg_d]
  lassign [location cg_d] x y
  place_legal cg_d [expr {$x + 5.4}] $y
  set problems [invariant_problems $start]
  restore_placement $saved
  lsearch -all -inline -glob $problems "fixed objects*"
} -match glob -result {*cg_d*}

test spec_invariants-3.1 {the block passes again once every break is put back} -body {
  require_setup
  invariant_problems $start
} -result {}

cleanupTests
