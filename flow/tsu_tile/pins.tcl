# ============================================================================
# pins.tcl
# Tile pin placement by edge and function
# ============================================================================

source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# x of the partition pin on the same net, or "" when none
proc partition_pin_x {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tsu_port"} {
      set box [$iterm getBBox]
      return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

proc place_on_edge {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Pins of one group spread evenly between two heights on the west or east edge
proc place_column {names x y0 y1} {
  set count [llength $names]
  set step [expr {($y1 - $y0) / max($count - 1, 1)}]
  set step [expr {max(0.048, floor($step / 0.048) * 0.048)}]
  set y $y0
  foreach name $names {
    place_on_edge $name M4 $x $y
    set y [expr {$y + $step}]
  }
}

proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ============================================================================
# North: taps, port clocks and port resets over their partition pins
# ============================================================================

set north 0
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rx_tap_|tx_tap_|rx_clk_|rx_rst_n_)} $name]} {
    place_on_edge $name M5 [partition_pin_x $bterm] $die_y1
    incr north
  } elseif {[regexp {^rx_tag_} $name]} {
    place_on_edge $name M5 [partition_pin_x $bterm] 0
    incr south
  }
}

# Transmit clock and reset at the centre, over the middle channel
set centre_x [expr {$die_x1 / 2}]
place_on_edge tx_clk   M5 $centre_x $die_y1
place_on_edge tx_rst_n M5 [expr {$centre_x + 0.96}] $die_y1
puts "north pins: [expr {$north + 2}], south pins under partitions: $south"

# ============================================================================
# Southwest corner: core clock
# ============================================================================

place_on_edge core_clk M5 $plan(clock_pin_x) 0

# ============================================================================
# West: scan at the south end, then core reset and time-of-day load
# ============================================================================

set scan_names [concat scan_en [bus_bits {scan_in*}] [bus_bits {scan_out*}]]
place_column $scan_names 0 [expr {$plan(core_y0) + 2.0}] 50.0

set west_names [concat core_rst_n tod_load_strobe [bus_bits {tod_load_value*}]]
place_column $west_names 0 56.0 [expr {$die_y1 - 4.0}]

# ============================================================================
# East: AHB-Lite beside the register block
# ============================================================================

set east_names [concat hclk hresetn [bus_bits {ahb_*}]]
place_column $east_names $die_x1 6.0 [expr {$plan(strip_height) - 6.0}]

# ============================================================================
# Check
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 20]"
}
