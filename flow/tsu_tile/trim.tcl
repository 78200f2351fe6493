# ============================================================================
# trim.tcl
# Clock skew, setup and slew trimmed by cell swaps on the routed tile
# ============================================================================

# A cell only takes another threshold-voltage flavour of itself, which has
# the same size and the same pin shapes on every layer, so no wire changes
# and the database needs no placement or routing step. Any other swap stops
# the run. The sessions and their settings are in trim.mk.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

proc trim_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "trim: $name is not set"
  }
  return $::env($name)
}

# Sequential views with unconditional clock gate arcs, as sign-off times
# them: in shift, the kit's gates otherwise pass no clock edge at all.
source $::env(COMMON_FLOW)/open_gates.tcl
if {![open_gate_corners $::env(OBJECTS_DIR)/trim_liberty]} {
  utl::error FLW 973 "trim: no clock gate arc conditions among the corners' sequential views"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step [trim_env TRIM_STEP]
if {$step ni {extract skew check}} {
  utl::error FLW 971 "trim: TRIM_STEP must be extract, skew or check, not $step"
}
read_db $::env(RESULTS_DIR)/[trim_env TRIM_INPUT]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [trim_env TRIM_SDC]
set_propagated_clock [all_clocks]

# extract_parasitics drops the wires' patches (minimum area) from the
# database it runs on, so it has a session of its own that writes no
# database, and the other sessions read its SPEF.
set spef $::env(OBJECTS_DIR)/trim.spef
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  write_verilog $::env(OBJECTS_DIR)/trim.v
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 979 "trim: $step, corners $::env(CORNERS), constraints [file tail [trim_env TRIM_SDC]]"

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

# The next flavour of a cell in a direction (1 faster, -1 slower), or ""
# where there is none. The trunk's cells (dont_touch) keep theirs; clock
# swaps take buffers, inverters and clock gates, data swaps any other cell.
proc next_flavour {inst step {data 0}} {
  if {[$inst isDoNotTouch]} { return "" }
  set master [$inst getMaster]
  set pattern [expr {$data ? {^(\w+)_ASAP7_75t_(R|L|SL)$} : {^((?:BUF|INV|HB|ICG)\w*)_ASAP7_75t_(R|L|SL)$}}]
  if {![regexp $pattern [$master getName] -> base flavour]} { return "" }
  if {$data && [string match ICG* $base]} { return "" }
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

# The clock cell that drives a buffer's, a clock gate's or a flop's clock
# input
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

# The trunk and the regions' taps feed whole regions, the input delays that
# refer to their clock pins and the partitions' ungated pins, so the trim
# leaves them and everything above them alone. A configuration stop's tap
# and the delay chain ahead of it feed that stop alone and may be swapped.
proc below_taps {inst} {
  return [expr {![regexp {^core_clk_(tap|trunk|gate|config_trunk)_} [$inst getName]]}]
}

# Swaps so far: instance, master before, master after, kind (clock, setup,
# slew) and reason
set swaps {}
if {$step eq "check"} {
  set channel [open [trim_env TRIM_SWAP_LIST]]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend swaps $line }
  }
  close $channel
}
proc swap_cell {inst master kind reason} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend ::swaps [list [$inst getName] $old [$master getName] $kind $reason]
}
proc write_swaps {} {
  set channel [open [trim_env TRIM_SWAP_LIST] w]
  puts $channel "# Cell swaps of the trim stage (flow/tsu_tile/trim.tcl): instance old new kind reason"
  foreach swap $::swaps { puts $channel [list {*}$swap] }
  close $channel
}

# Cells on a path's data points
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ni $insts} { lappend insts $inst }
  }
  return $insts
}

# Cells on the clock paths of an instance, the instance first: a flop's or
# buffer's one path, and a partition's path to each of its clock pins
proc clock_insts {inst} {
  set insts [list $inst]
  set heads {}
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_iterm [$iterm getNet]]
      if {$driver ne "" && [passes_clock [$driver getInst]]} { lappend heads [$driver getInst] }
    }
  } else {
    lappend heads [clock_parent $inst]
  }
  foreach head $heads {
    set inst $head
    while {$inst ne "" && [llength $insts] < 200} {
      lappend insts $inst
      set inst [clock_parent $inst]
    }
  }
  return $insts
}

# Cells of the clock networks, which the setup step leaves alone
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}

# Whether a swap made its cell faster
proc faster {swap} {
  lassign $swap name old new
  regexp {_(R|L|SL)$} $old -> from
  regexp {_(R|L|SL)$} $new -> to
  return [expr {[lsearch -exact $::flavours $to] > [lsearch -exact $::flavours $from]}]
}

proc worst_path {delay} {
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
}

# ============================================================================
# Check: swaps taken back where a floor is broken in this mode and corner
# ============================================================================

if {$step eq "check"} {
  set floor [trim_env TRIM_FLOOR]
  foreach swap $swaps {
    [$block findInst [lindex $swap 0]] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
  }
  set initial(max) [sta::worst_slack -max]
  set initial(min) [sta::worst_slack -min]
  foreach swap $swaps {
    [$block findInst [lindex $swap 0]] swapMaster [[ord::get_db] findMaster [lindex $swap 2]]
  }
  set taken_back 0
  foreach delay {min max} check {hold setup} {
    set limit [expr {min($initial($delay), $floor)}]
    utl::info FLW 987 [format "trim check: %s %.1f ps before the swaps, %.1f ps with them, floor %.1f ps" \
      $check $initial($delay) [sta::worst_slack -$delay] $limit]
    while {[sta::worst_slack -$delay] < $limit} {
      set path [worst_path $delay]
      set endpoint [get_full_name [get_property $path endpoint]]
      set related [path_insts $path]
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} { lappend related {*}[clock_insts [sta::sta_to_db_inst $cell]] }
      }
      set names {}
      foreach inst $related { dict set names [$inst getName] 1 }
      set back [lmap swap $swaps {if {[dict exists $names [lindex $swap 0]]} {set swap} else continue}]
      if {![llength $back]} {
        # Port budgets are set at the clock's mean arrival when the
        # constraints are read, which no path shows: the clock swaps that
        # made a clock faster go back.
        set back [lmap swap $swaps {if {[lindex $swap 3] eq "clock" && [faster $swap]} {set swap} else continue}]
      }
      if {![llength $back]} {
        utl::error FLW 988 [format "trim check: %s %.1f ps at %s, and no swap of the trim is on its paths" \
          $check [sta::worst_slack -$delay] $endpoint]
      }
      foreach swap $back {
        [$block findInst [lindex $swap 0]] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
        set swaps [lsearch -all -inline -exact -not $swaps $swap]
        utl::info FLW 989 [format "trim check: %s back to %s (%s %.1f ps at %s)" \
          [lindex $swap 0] [lindex $swap 1] $check [sta::worst_slack -$delay] $endpoint]
        incr taken_back
      }
    }
  }
  utl::info FLW 990 "trim check: $taken_back swaps taken back, [llength $swaps] kept"
  report_worst_slack -max
  report_worst_slack -min
  write_swaps
  orfs_write_db $::env(RESULTS_DIR)/[trim_env TRIM_OUTPUT]
  exit
}

# ============================================================================
# Core clock sinks
# ============================================================================

# Latency inside the partitions from flat timing, by the tile pin that drives
# a partition's clock pin: {inside_late inside_early}
set inside {}
set channel [open [trim_env TRIM_CALIBRATION]]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  lassign $line driver count inside_late inside_early
  dict set inside $driver [list $inside_late $inside_early]
}
close $channel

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

# Late and early arrival at a sink: at a partition pin, the latest late and
# earliest early register inside, from the arrival at the pin's driver
proc trim_times {entry} {
  lassign $entry sink driver
  if {[[[$sink getInst] getMaster] getName] eq "tsu_port"} {
    set driver_pin [iterm_name [driver_iterm [$sink getNet]]]
    if {![dict exists $::inside $driver_pin]} {
      utl::error FLW 972 "trim: no latency inside the partition below $driver_pin in [trim_env TRIM_CALIBRATION]"
    }
    lassign [dict get $::inside $driver_pin] inside_late inside_early
    set pin [sta::find_pin $driver_pin]
  } else {
    set inside_late 0.0
    set inside_early 0.0
    set pin [sta::find_pin [iterm_name $sink]]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [iterm_name $sink]"
  }
  return [list [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
}

# Latest late less earliest early arrival over the sinks, with the sinks
# within 2 ps of each end
proc spread {} {
  set times {}
  set earliest 1e30
  set latest -1e30
  foreach entry $::sinks {
    lassign [trim_times $entry] early late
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

# The nearest buffer at or above a sink's driver, below the taps, that can
# take the next flavour in a direction and has not been tried in it. A swap
# that broke a floor is not tried again; one that left the skew as it was
# is, once the skew has narrowed elsewhere.
proc swappable {entry step} {
  set inst [lindex $entry 1]
  while {$inst ne "" && [below_taps $inst]} {
    set key [$inst getName],$step
    if {[next_flavour $inst $step] ne "" &&
        (![dict exists $::tried $key] || $::current < [dict get $::tried $key] - 0.1)} {
      return $inst
    }
    set inst [clock_parent $inst]
  }
  return ""
}

# Swaps a set of buffers together and keeps them where the skew narrows and
# neither setup nor hold slack falls below its floor
proc try_swaps {insts step} {
  set old {}
  foreach inst $insts {
    lappend old [$inst getMaster]
    $inst swapMaster [next_flavour $inst $step]
  }
  set now [lindex [spread] 0]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set floors [expr {$setup >= $::setup_floor && $hold >= $::hold_floor}]
  set keep [expr {$now < $::current - 0.1 && $floors}]
  foreach inst $insts {
    dict set ::tried [$inst getName],$step [expr {$floors ? $::current : -1e30}]
  }
  foreach inst $insts master $old {
    set new [$inst getMaster]
    $inst swapMaster $master
    if {$keep} {
      swap_cell $inst $new clock [format "core clock skew %.1f -> %.1f ps" $::current $now]
    }
  }
  if {$keep} {
    set ::current $now
  } else {
    utl::info FLW 992 [format "trim: %s %s not kept (skew %.1f ps, setup %.1f ps, hold %.1f ps)" \
      [join [lmap inst $insts {$inst getName}] ,] [expr {$step > 0 ? "faster" : "slower"}] \
      $now $setup $hold]
  }
  return $keep
}

# ============================================================================
# Setup
# ============================================================================

# While worst setup is below TRIM_SETUP, the data path cells of the worst
# path take faster flavours, each kept where worst setup rises and hold
# stays above its floor. This runs first, so that the clock swaps have the
# setup slack to spend.
set floor [trim_env TRIM_FLOOR]
set hold_floor [expr {min([sta::worst_slack -min], $floor)}]
set target [trim_env TRIM_SETUP]
set setup_limit [trim_env TRIM_SETUP_SWAPS]
set setup_swaps 0
set setup_before [sta::worst_slack -max]
set tried {}
while {[sta::worst_slack -max] < $target && $setup_swaps < $setup_limit} {
  set moved 0
  foreach inst [path_insts [worst_path max]] {
    if {[dict exists $tried [$inst getName]] || [clock_cell $inst]} continue
    dict set tried [$inst getName] 1
    set master [next_flavour $inst 1 1]
    if {$master eq ""} continue
    set was [sta::worst_slack -max]
    set old [$inst getMaster]
    $inst swapMaster $master
    set now [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    $inst swapMaster $old
    if {$now > $was + 0.05 && $hold >= $hold_floor} {
      swap_cell $inst $master setup [format "worst setup %.1f -> %.1f ps" $was $now]
      incr setup_swaps
      set moved 1
      break
    }
  }
  if {!$moved} break
}
utl::info FLW 991 [format "trim: worst setup %.1f ps, %.1f ps before, after %d data path swaps" \
  [sta::worst_slack -max] $setup_before $setup_swaps]

# ============================================================================
# Clock skew
# ============================================================================

# The buffer of the latest sink takes a faster flavour and that of the
# earliest a slower one, where that narrows the skew and keeps setup and
# hold above their floors; any other swap is taken back. Where a buffer has
# no further flavour, the buffer that feeds it is tried, up to the taps.
# Where no single swap helps, the buffers of all sinks within 2 ps of the
# latest, or of the earliest, are swapped together.
set limit [expr {[llength $swaps] + [trim_env TRIM_SWAPS]}]
set tried {}

# A faster capture clock takes setup slack and a slower one hold slack, so
# no swap may take either below the floor, or below where it stood before
# the trim (hold) or after the setup swaps (setup).
set setup_floor [expr {min([sta::worst_slack -max], $floor)}]
utl::info FLW 986 [format "trim: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]
lassign [spread] before earliest latest early_entries late_entries
set current $before
utl::info FLW 981 [format "trim: core clock earliest early %.1f ps, latest late %.1f ps, skew %.1f ps (no shared-path credit)" \
  $earliest $latest $before]
utl::info FLW 983 "trim: earliest [iterm_name [lindex $early_entries 0 0]], latest [iterm_name [lindex $late_entries 0 0]]"
set rounds 0
while {[llength $swaps] < $limit && $rounds < 4 * $limit} {
  incr rounds
  lassign [spread] current earliest latest early_entries late_entries
  set moved 0
  foreach {entries direction} [list $late_entries 1 $early_entries -1] {
    set inst [swappable [lindex $entries 0] $direction]
    if {$inst ne "" && [try_swaps [list $inst] $direction]} { set moved 1 }
  }
  if {$moved} continue
  foreach {entries direction} [list $late_entries 1 $early_entries -1] {
    set insts {}
    foreach entry $entries {
      set inst [swappable $entry $direction]
      if {$inst ne "" && $inst ni $insts} { lappend insts $inst }
    }
    if {[llength $insts] > 1 && [try_swaps $insts $direction]} { set moved 1 }
  }
  if {!$moved} break
}
lassign [spread] after earliest latest early_entries late_entries
utl::info FLW 982 [format "trim: core clock earliest early %.1f ps, latest late %.1f ps, skew %.1f ps after %d swaps (before %.1f)" \
  $earliest $latest $after [expr {[llength $swaps] - $setup_swaps}] $before]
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
    swap_cell $inst $master slew [format "worst pin slew %.1f -> %.1f ps" $worst $now]
    set worst $now
  }
  if {$worst > $slew_limit} {
    utl::warn FLW 984 [format "trim: %s keeps %.1f ps of slew" $name $worst]
  }
}

# ============================================================================
# Result
# ============================================================================

set worst_hold [sta::worst_slack -min]
if {$worst_hold < $hold_floor} {
  report_checks -path_delay min -format full_clock_expanded
  utl::error FLW 985 [format "trim: worst hold slack %.1f ps after the swaps, floor %.1f ps" $worst_hold $hold_floor]
}
foreach swap $swaps {
  lassign $swap name old new kind reason
  utl::info FLW 976 "trim: $name $old -> $new ($kind: $reason)"
}
utl::info FLW 978 "trim: [llength $swaps] cells swapped, no wire changed"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_swaps
orfs_write_db $::env(RESULTS_DIR)/[trim_env TRIM_OUTPUT]
