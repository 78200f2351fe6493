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
# the east end beside the register block.
set placed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk_net [[$inst findITerm GCLK] getNet]
  if {[info exists gated_net($gclk_net)]} {
    set x $plan(gate_x,$gated_net($gclk_net))
  } else {
    set x $plan(gate_x,config)
  }
  place_inst -name [$inst getName] -location [list [plan_snap_near $x $plan(site_width)] $plan(gate_y)] \
    -status FIRM
  clear_site $inst
  lassign [$inst getLocation] x y
  puts [format "%-32s at %9.3f %9.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr placed_gates
}
if {$placed_gates != 5} {
  error "expected 5 regional clock gates, found $placed_gates"
}

# ============================================================================
# Trunk keep-out
# ============================================================================

# Soft blockages keep logic off the trunk's path, north from the clock pin
# along the west end and east along the band over the SRAMs, and leave it to
# the trunk and repair buffers.
create_blockage -soft -region [list $plan(trunk_x0) $plan(core_y0) $plan(trunk_x1) $plan(trunk_y1)]
create_blockage -soft -region [list $plan(trunk_x0) $plan(trunk_y0) $plan(core_x1) $plan(trunk_y1)]
