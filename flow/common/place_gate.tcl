# ==============================================================================
# place_gate.tcl: placement gate for constraint and supply faults
# ==============================================================================

namespace eval place_gate {
  variable findings {}

  proc found {text} {
    variable findings
    lappend findings $text
    puts "PLACE_GATE: $text"
  }

  # Timing checks of the constraints loaded in this session.
  proc timing {label} {
    # no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks
    foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
      found "$label: [lindex $error 0] [lrange $error 1 10]"
    }
  }

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------
  proc macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM PLACED}} { found "macro $name is not placed" }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        found "macro $name lies outside the core"
      }
      lassign [$inst getOrigin] x y
      if {$grid > 0 && ($x % $grid || $y % $grid)} { found "macro $name is off the manufacturing grid" }
      foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          found "macros $name and $other overlap"
        }
      }
      lappend boxes $name $box
    }
    utl::info FLW 921 "place gate: [expr {[llength $boxes] / 2}] macros checked"
  }

  # ----------------------------------------------------------------------------
  # Supplies
  # ----------------------------------------------------------------------------
  proc supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          if {[incr open] <= 10} { found "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
      }
    }
    if {$open > 10} { found "[expr {$open - 10}] more supply pins are open" }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      if {![llength [$net getBTerms]]} { found "supply net [$net getName] has no block pin" }
      if {![llength [$net getSWires]]} { found "supply net [$net getName] has no grid" }
    }
  }

  # ----------------------------------------------------------------------------
  # Each SDC afresh
  # ----------------------------------------------------------------------------
  # The flow's own SDC was canonicalized at synthesis, which drops names that
  # match nothing, so each mode's SDC is read again in a session of its own.
  proc modes {sdc_files} {
    set database $::env(OBJECTS_DIR)/place_gate.odb
    write_db $database
    set ::env(PLACE_GATE_DB) $database
    foreach sdc $sdc_files {
      set ::env(PLACE_GATE_SDC) $sdc
      set status [catch {
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(COMMON_FLOW)/place_gate_mode.tcl >@ stdout 2>@ stderr
      } message]
      if {$status} { found "[file tail $sdc]: $message" }
    }
    file delete $database
  }

  proc run {sdc_files} {
    variable findings
    timing "flow constraints"
    macros
    supplies
    modes $sdc_files
    if {[llength $findings]} {
      utl::error FLW 920 "place gate: [llength $findings] findings, see the PLACE_GATE lines above"
    }
    utl::info FLW 922 "place gate: clean"
  }
}
