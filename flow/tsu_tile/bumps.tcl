# ============================================================================
# bumps.tcl
# Bump feed points for the static drop analysis
# ============================================================================

# Each bump of the plan is a 16 um pad on M9. It feeds the grid through the
# M9 straps of its own net under the pad, so each such strap gets feed points
# along its centre line inside the pad. The list is written as the [power]
# table of a sign-off configuration.
source $::env(TILE_FLOW)/plan.tcl

set stage [expr {[info exists ::env(BUMP_STAGE)] ? $::env(BUMP_STAGE) : "2_floorplan"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set half [expr {$plan(bump_size) / 2}]

# M9 straps of a net as {x0 y0 x1 y1} in um
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  return $found
}

set toml [open $::env(WORK_HOME)/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set net_straps [straps $net]
  set points {}
  foreach bump $plan(bumps,$net) {
    lassign $bump bump_x bump_y
    set fed 0
    foreach strap $net_straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $bump_x - $half || $x0 >= $bump_x + $half} continue
      if {$y1 <= $bump_y - $half || $y0 >= $bump_y + $half} continue
      set x [expr {($x0 + $x1) / 2}]
      foreach offset {-6.0 0.0 6.0} {
        set y [expr {$bump_y + $offset}]
        if {$y > $y0 && $y < $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "$net bump at $bump_x $bump_y lies on no $net strap"
    }
  }
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $plan(bumps,$net)] bumps, [llength $points] feed points"
}
close $toml

# ============================================================================
# SRAMs under bump pairs
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }] x0 y0 x1 y1
  set over {}
  foreach net {VDD VSS} {
    set count 0
    foreach bump $plan(bumps,$net) {
      lassign $bump bump_x bump_y
      if {$bump_x + $half > $x0 && $bump_x - $half < $x1 && $bump_y + $half > $y0 && $bump_y - $half < $y1} {
        incr count
      }
    }
    lappend over "$count $net"
  }
  puts [format "%-20s pads over it: %s" [$inst getName] [join $over {, }]]
}
