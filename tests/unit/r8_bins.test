source [file join [file dirname [info script]] lib common.tcl]
unit_setup [info script]

proc inside_lattice {xy} {
  lassign $xy x y
  lassign $::lattice x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# instances that a cell of this width at xy would overlap
proc blocked_at {xy width} {
  lassign $xy x y
  set scale [dbu]
  set found {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < round(($x + $width) * $scale) && [$box xMax] > round($x * $scale)
        && [$box yMin] < round(($y + 0.27) * $scale) && [$box yMax] > round($y * $scale)} {
      lappend found [$inst getName]
    }
  }
  return $found
}

setup {
  set description [case_build bins]
  set modes [case_modes $description func]
  set fillers [lsearch -all -inline -glob [dict keys [dict get $description places]] fill_*]
  set xs [lmap name $fillers {lindex [location $name] 0}]
  set ys [lmap name $fillers {lindex [location $name] 1}]
  set lattice [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [expr {[tcl::mathfunc::max {*}$xs] + 1.08}] [expr {[tcl::mathfunc::max {*}$ys] + 0.27}]]
  set filler_places [locations_of $fillers]
  set gate_width 0.972
  set bin 2.7
  set start_density [bin_densities $bin]
  set start_gates [instances_of ICG*]
}

test r8-1.1 {every lattice bin has room for a gate by area} -body {
  require_setup
  set problems {}
  lassign $lattice x0 y0 x1 y1
  dict for {key value} $start_density {
    lassign [split $key ,] column row
    set x [expr {2.16 + ($column + 0.5) * $bin}]
    set y [expr {2.16 + ($row + 0.5) * $bin}]
    if {[inside_lattice [list $x $y]] && (1.0 - $value) * $bin * $bin < 4 * $gate_width * 0.27} {
      lappend problems "bin $key density $value"
    }
  }
  set problems
} -result {}

test r8-1.2 {no lattice row has a gap as wide as a gate} -body {
  require_setup
  lassign $lattice x0 y0 x1 y1
  set widest 0.0
  for {set y [expr {$y0 + 0.1}]} {$y < $y1} {set y [expr {$y + 0.27}]} {
    foreach gap [row_gaps $y $x0 $x1] {
      set widest [expr {max($widest, $gap)}]
    }
  }
  expr {$widest > 0.8 && $widest < $gate_width}
} -result 1

test r8-2.1 {a gate aimed at the lattice lands in a gap outside it} -body {
  require_setup
  cgopt::place_map_build 0.7 $bin
  set target [cgopt::place_find [location b_0] $gate_width]
  list [inside_lattice $target] [blocked_at $target $gate_width] [expr {[distance $target [location b_0]] < 20.0}]
} -result {0 {} 1}

test r8-2.2 {a cell wider than any gap has no legal space} -body {
  require_setup
  cgopt::place_map_build 0.7 $bin
  error_of {cgopt::place_find [location b_0] 500.0}
} -match glob -result {*no_legal_space*}

test r8-3.1 {the run ends without error} -body {
  require_setup
  set out [out_dir run]
  error_of {optimize_clock_gates -modes $modes -trial_tree 0 -bin_um $bin -density_cap 0.7 -output_dir $out}
} -result {no error}

test r8-3.2 {the far gate moves next to the lattice, never into it} -body {
  require_setup
  set problems {}
  foreach gate [instances_of ICG*] {
    if {[inside_lattice [location $gate]]} {
      lappend problems "$gate at [location $gate]"
    }
  }
  if {[distance [location cg_b] [location b_0]] > 20.0} {
    lappend problems "cg_b left at [location cg_b]"
  }
  set problems
} -result {}

test r8-3.3 {no lattice cell moved and placement is legal} -body {
  require_setup
  concat [moved_cells $filler_places] [placement_errors]
} -result {}

test r8-3.4 {no bin ends above the larger of the cap and its start density} -body {
  require_setup
  bins_over $start_density [bin_densities $bin] 0.7
} -result {}

cleanupTests
