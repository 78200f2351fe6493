# ============================================================================
# clock_sites.tcl
# Regional clock gate sites and the core clock trunk keep-out
# ============================================================================

source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]

# Partition N by the tile port that clocks its receive side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} continue
  foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
    if {[regexp {^rx_clk_([0-3])$} [$bterm getName] -> index]} {
      set gated_net([[$inst findITerm core_gclk] getNet]) $index
    }
  }
}

# Orientation of the row at a point, so that the cell's rails match the row's
proc row_orient {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Step east by sites until the cell overlaps no placed instance
proc clear_site {inst} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  for {set step 0} {$step < 200} {incr step} {
    set box [$inst getBBox]
    set overlap 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set overlap 1
        break
      }
    }
    if {!$overlap} return
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
  }
  error "[$inst getName]: no free site near its tap"
}

# ============================================================================
# Regional gates
# ============================================================================

# Port gate N drives partition N's core_gclk and stands on the trunk just
# west of SRAM N. The configuration gate drives no partition and stands at
# the west end, where the trunk turns east. Bank gates are placed with the
# flops they clock.
set placed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_gate_(port[0-3]|cfg)\.} [$inst getName]]} continue
  set gclk_net [[$inst findITerm GCLK] getNet]
  if {[info exists gated_net($gclk_net)]} {
    set x $plan(gate_x,$gated_net($gclk_net))
  } else {
    set x $plan(gate_x,config)
  }
  set x [plan_snap_near $x $plan(site_width)]
  set orient [row_orient [ord::microns_to_dbu $x] [ord::microns_to_dbu $plan(gate_y)]]
  place_inst -name [$inst getName] -location [list $x $plan(gate_y)] -orientation $orient -status FIRM
  clear_site $inst
  lassign [$inst getLocation] x y
  puts [format "%-32s at %9.3f %9.3f %s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [$inst getOrient]]
  incr placed_gates
}
if {$placed_gates != 5} {
  error "expected 5 regional clock gates, found $placed_gates"
}

# ============================================================================
# Trunk keep-out
# ============================================================================

# Placement blockages keep every cell off the trunk's path, north from the
# clock pin along the west end and east along the band over the SRAMs. The
# clock tree step removes them when it places the trunk buffers. Each row gets
# its own blockages between its well taps, since a blockage over a tap fails
# the placement check.
proc block_between_taps {taps_by_row x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set lower [ord::microns_to_dbu $x0]
  set upper [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [ord::microns_to_dbu $y0] || [$row_box yMax] > [ord::microns_to_dbu $y1]} continue
    if {[$row_box xMax] <= $lower || [$row_box xMin] >= $upper} continue
    set taps {}
    if {[dict exists $taps_by_row [$row_box yMin]]} {
      set taps [dict get $taps_by_row [$row_box yMin]]
    }
    set start [expr {max($lower, [$row_box xMin])}]
    set end [expr {min($upper, [$row_box xMax])}]
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap tap_start tap_end
      if {$tap_start > $start && $start < $end} {
        odb::dbBlockage_create $block $start [$row_box yMin] [expr {min($tap_start, $end)}] [$row_box yMax]
      }
      set start [expr {max($start, $tap_end)}]
    }
    if {$end > $start} {
      odb::dbBlockage_create $block $start [$row_box yMin] $end [$row_box yMax]
    }
  }
}

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
block_between_taps $taps_by_row $plan(trunk_x0) $plan(core_y0) $plan(trunk_x1) $plan(trunk_y1)
block_between_taps $taps_by_row $plan(trunk_x1) $plan(trunk_y0) $plan(core_x1) $plan(trunk_y1)
puts "trunk keep-out: [llength [$block getBlockages]] blockages"
