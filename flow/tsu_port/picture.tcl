# ==============================================================================
# picture.tcl: cell, pin and strap boxes of a stage database
# ==============================================================================

source $::env(COMMON_FLOW)/scan.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $out [format "dbu %d" [[[ord::get_db] getTech] getDbUnitsPerMicron]]
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

# Cells by kind, flops by clock domain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^TAPCELL} $name]} {
    set kind tap
  } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    set domain [scan::domain_of $inst]
    set kind [expr {[regexp {^SDFH} $name] ? "scan_$domain" : "flop_$domain"}]
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Pins and supply straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { puts $out [box_line pin $box] }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6}} { puts $out [box_line strap_$layer $box] }
    }
  }
}
close $out
