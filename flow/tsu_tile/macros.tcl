# ============================================================================
# macros.tcl
# Partition and SRAM placement
# ============================================================================

source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]

# The partition whose rx_clk comes from port rx_clk_N is partition N.
proc partition_index {inst} {
  set net [[$inst findITerm rx_clk] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^rx_clk_([0-3])$} [$bterm getName] -> index]} {
      return $index
    }
  }
  error "[$inst getName]: rx_clk does not come from a tile clock port"
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-18s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ============================================================================
# Partitions
# ============================================================================

# In a row under the north edge, 0 to 3 from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_port"} {
    set index [partition_index $inst]
    set partition($index) $inst
    place_fixed $inst $plan(partition_x,$index) $plan(partition_y,$index)
  }
}
if {[array size partition] != 4} {
  error "expected 4 tsu_port instances, found [array size partition]"
}

# ============================================================================
# SRAMs
# ============================================================================

# SRAM N shares its clock with partition N's core_gclk, since port gate N
# drives both. It stands in R0, so that its pins face west toward its FIFO.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_net [[$inst findITerm clk] getNet]
  set index ""
  foreach port_index {0 1 2 3} {
    if {[[$partition($port_index) findITerm core_gclk] getNet] eq $clock_net} {
      set index $port_index
    }
  }
  if {$index eq ""} {
    error "[$inst getName]: its clock is no partition's core_gclk"
  }
  place_fixed $inst $plan(sram_x,$index) $plan(sram_y,$index)
}
