# ============================================================================
# picture.tcl
# Macro, cell, clock trunk and gate boxes of the tile
# ============================================================================

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $out [format "dbu %d" [[[ord::get_db] getTech] getDbUnitsPerMicron]]
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [$master getName]
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  } elseif {[string match u_gate_* $name]} {
    set kind gate
  } elseif {[string match core_clk_tap_* $name] || [string match core_clk_config_tap_* $name]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Trunk wires as centre lines
# Each pair of successive points within a decoded path is one segment. A via
# changes the layer but not the point, so it is skipped.
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {![string match core_clk_*trunk* [$net getName]] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_starts} {
      set last {}
    } elseif {$op in $points} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last x0 y0
        puts $out [format "trunk %d %d %d %d" [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                     [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set last [list $x $y]
    }
  }
}
close $out
