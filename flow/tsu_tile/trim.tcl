# ============================================================================
# trim.tcl
# Clock skew and slew trimmed by cell swaps on the routed tile
# ============================================================================
#
# Settings (environment):
#   TRIM_INPUT   database read, in RESULTS_DIR
#   TRIM_OUTPUT  database written, in RESULTS_DIR
#   TRIM_SDC     the functional SDC
#   TRIM_SWAPS   at most this many clock buffer swaps
#   TRIM_SLEW    ps; a driver with a pin over it at the slow corner takes a
#                faster flavour of its cell
#   TRIM_EXTRACT 1: extract the parasitics into the SPEF that the next run
#                reads, and write no database
#
# The routed database is read with parasitics extracted in a session before. A cell only takes
# another threshold-voltage flavour of itself, which has the same size and
# the same pin shapes on every layer, so no wire changes and the database
# needs no placement or routing step. Any other swap stops the run.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc trim_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "trim: $name is not set"
  }
  return $::env($name)
}

read_db $::env(RESULTS_DIR)/[trim_env TRIM_INPUT]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [trim_env TRIM_SDC]
set_propagated_clock [all_clocks]

# extract_parasitics drops the wires' patches (minimum area) from the
# database, so the parasitics are extracted in a session of its own, which
# writes no database (TRIM_EXTRACT 1), and read here from its SPEF.
set spef $::env(OBJECTS_DIR)/trim.spef
if {[info exists ::env(TRIM_EXTRACT)] && $::env(TRIM_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

global plan
source $::env(TILE_FLOW)/plan.tcl
source $::env(TILE_FLOW)/clock_procs.tcl

# ============================================================================
# Flavours
# ============================================================================

# Pin shapes of a master: each pin by name, with its shapes as layer and box
# relative to the cell's origin.
proc pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [lsort $shapes]
  }
  return [lsort -stride 2 -index 0 $pins]
}

# Flavours from slowest to fastest
set flavours {R L SL}

# The next flavour of a buffer's or an inverter's cell in a direction (1
# faster, -1 slower), or "" where there is none. Clock gates and the trunk's
# buffers (dont_touch) keep their cells.
proc next_flavour {inst step} {
  if {[$inst isDoNotTouch]} { return "" }
  set master [$inst getMaster]
  if {![regexp {^((?:BUF|INV|HB)\w*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} { return "" }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::flavours $index]]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    utl::error FLW 974 "trim: [$other getName] is not the size of [$master getName]"
  }
  if {[pin_shapes $other] ne [pin_shapes $master]} {
    utl::error FLW 975 "trim: the pins of [$other getName] differ from those of [$master getName]"
  }
  return $other
}

# The clock cell that drives a buffer's or a clock gate's clock input
proc clock_parent {inst} {
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "" || ![passes_clock [$driver getInst]]} { return "" }
    return [$driver getInst]
  }
  return ""
}

set swaps {}
proc swap_cell {inst master reason} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend ::swaps [list [$inst getName] $old [$master getName] $reason]
}

# ============================================================================
# Core clock sinks
# ============================================================================

# Every sink below the core_clk port with the buffer that drives it
set sinks {}
set core_net [[$block findBTerm core_clk] getNet]
foreach load [load_iterms $core_net] {
  foreach sink [sinks_below $load] {
    set driver [driver_iterm [$sink getNet]]
    lappend sinks [list $sink [$driver getInst]]
  }
}
utl::info FLW 980 "trim: [llength $sinks] core clock sinks"

# Earliest early and latest late arrival over the sinks, with the sinks
# within 2 ps of each
proc spread {} {
  set times {}
  set earliest 1e30
  set latest -1e30
  foreach entry $::sinks {
    lassign [sink_times [lindex $entry 0]] early late
    lappend times [list $entry $early $late]
    if {$early < $earliest} { set earliest $early; set early_first $entry }
    if {$late > $latest} { set latest $late; set late_first $entry }
  }
  set early_entries [list $early_first]
  set late_entries [list $late_first]
  foreach time $times {
    lassign $time entry early late
    if {$early < $earliest + 2.0 && $entry ne $early_first} { lappend early_entries $entry }
    if {$late > $latest - 2.0 && $entry ne $late_first} { lappend late_entries $entry }
  }
  return [list [expr {$latest - $earliest}] $earliest $latest $early_entries $late_entries]
}

# The nearest buffer at or above a sink's driver that can take the next
# flavour in a direction and has not been tried in it
proc swappable {entry step} {
  set inst [lindex $entry 1]
  while {$inst ne ""} {
    if {[next_flavour $inst $step] ne "" && ![dict exists $::tried [$inst getName],$step]} {
      return $inst
    }
    set inst [clock_parent $inst]
  }
  return ""
}

# Swaps a set of buffers together and keeps them where the spread narrows
# and neither setup nor hold slack falls below its floor
proc try_swaps {insts step} {
  set old {}
  foreach inst $insts {
    dict set ::tried [$inst getName],$step 1
    lappend old [$inst getMaster]
    $inst swapMaster [next_flavour $inst $step]
  }
  set now [lindex [spread] 0]
  set keep [expr {$now < $::current - 0.1 && [sta::worst_slack -max] >= $::setup_floor
                  && [sta::worst_slack -min] >= $::hold_floor}]
  foreach inst $insts master $old {
    set new [$inst getMaster]
    $inst swapMaster $master
    if {$keep} {
      swap_cell $inst $new [format "clock spread %.1f -> %.1f ps" $::current $now]
    }
  }
  if {$keep} { set ::current $now }
  return $keep
}

# ============================================================================
# Clock skew
# ============================================================================

# The buffer of the latest sink takes a faster flavour and that of the
# earliest a slower one, where that narrows the spread of the arrivals and
# keeps setup and hold above their floors; any other swap is taken back.
# Where a buffer has no further flavour, the buffer that feeds it is tried.
# Where no single swap helps, the buffers of all sinks within 2 ps of the
# latest, or of the earliest, are swapped together.
set limit [trim_env TRIM_SWAPS]
set tried {}

# A faster capture clock takes setup slack and a slower one hold slack, so
# no swap may take either below 5 ps, or below where it stood before.
set setup_floor [expr {min([sta::worst_slack -max], 5.0)}]
set hold_floor [expr {min([sta::worst_slack -min], 5.0)}]
utl::info FLW 986 [format "trim: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]
lassign [spread] before earliest latest
set current $before
utl::info FLW 981 [format "trim: core clock arrivals %.1f to %.1f ps, spread %.1f ps" $earliest $latest $before]
set rounds 0
while {[llength $swaps] < $limit && $rounds < 4 * $limit} {
  incr rounds
  lassign [spread] current earliest latest early_entries late_entries
  set moved 0
  foreach {entries step} [list $late_entries 1 $early_entries -1] {
    set inst [swappable [lindex $entries 0] $step]
    if {$inst ne "" && [try_swaps [list $inst] $step]} { set moved 1 }
  }
  if {$moved} continue
  foreach {entries step} [list $late_entries 1 $early_entries -1] {
    set insts {}
    foreach entry $entries {
      set inst [swappable $entry $step]
      if {$inst ne "" && $inst ni $insts} { lappend insts $inst }
    }
    if {[llength $insts] > 1 && [try_swaps $insts $step]} { set moved 1 }
  }
  if {!$moved} break
}
lassign [spread] after earliest latest early_entries late_entries
set worst_hold [sta::worst_slack -min]
if {$worst_hold < 0} {
  report_checks -path_delay min -format full_clock_expanded
  utl::error FLW 985 [format "trim: worst hold slack %.1f ps after the clock swaps" $worst_hold]
}
utl::info FLW 982 [format "trim: core clock arrivals %.1f to %.1f ps, spread %.1f ps after %d swaps (before %.1f)" \
  $earliest $latest $after [llength $swaps] $before]
utl::info FLW 983 "trim: earliest [iterm_name [lindex $early_entries 0 0]], latest [iterm_name [lindex $late_entries 0 0]]"

# ============================================================================
# Slew
# ============================================================================

# A driver with an output or load pin over TRIM_SLEW takes faster flavours
# while that lowers its worst pin. Pins of the partitions have no slew limit
# in their views and are left out.
proc worst_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} continue
      set worst [expr {max($worst, [get_property [sta::find_pin [iterm_name $pin]] slew_max])}]
    }
  }
  return $worst
}

set slew_limit [trim_env TRIM_SLEW]
set drivers {}
foreach pin [get_pins -hierarchical] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  dict set drivers [[$driver getInst] getName] [$driver getInst]
}
dict for {name inst} $drivers {
  set worst [worst_slew $inst]
  while {[set master [next_flavour $inst 1]] ne ""} {
    set old [$inst getMaster]
    $inst swapMaster $master
    set now [worst_slew $inst]
    if {$now >= $worst} {
      $inst swapMaster $old
      break
    }
    $inst swapMaster $old
    swap_cell $inst $master [format "worst pin slew %.1f -> %.1f ps" $worst $now]
    set worst $now
  }
  if {$worst > $slew_limit} {
    utl::warn FLW 984 [format "trim: %s keeps %.1f ps of slew" $name $worst]
  }
}

# ============================================================================
# Result
# ============================================================================

foreach swap $swaps {
  lassign $swap name old new reason
  utl::info FLW 976 "trim: $name $old -> $new ($reason)"
}
utl::info FLW 978 "trim: [llength $swaps] cells swapped, no wire changed"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/[trim_env TRIM_OUTPUT]
