# ============================================================================
# clock_procs.tcl
# Core clock sinks and their arrivals on the tile
# ============================================================================

# Sourced by balance.tcl and trim.tcl with the partition's slow view loaded.
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells that pass the clock on: tree buffers, inverters and clock gates
proc passes_clock {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# Clock sinks at and below a load pin: flop clock pins, SRAMs and partition
# pins. The tree builder's dummy loads are none.
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  if {![passes_clock $inst]} {
    set master [[$inst getMaster] getName]
    if {$master in {tsu_port fakeram_256x128} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [list $iterm]
    }
    return {}
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [load_iterms [$output getNet]] {
      lappend sinks {*}[sinks_below $load]
    }
  }
  return $sinks
}

# ============================================================================
# Partition latency
# ============================================================================

# Insertion inside the partition to its rising edge, from the clock tree
# paths of its slow view.
# A view written before the partition's tree is built holds none; the
# partition's routed figures then stand in (plan.tcl).
proc view_latency {pin_name} {
  set file [open $::env(PORT_LIB_SLOW)]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text where]} {
    error "no pin $pin_name in $::env(PORT_LIB_SLOW)"
  }
  set start [lindex $where 0]
  if {![regexp -indices -start [lindex $where 1] {pin\s*\(} $text next]} {
    set next [list [string length $text]]
  }
  set end [lindex $next 0]
  set group [string range $text $start $end]
  set times {}
  foreach arc [lrange [split [string map {timing( \x01} $group] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $arc]} continue
    foreach {match values} [regexp -all -inline {cell_rise[^\{]*\{\s*values\s*\(\s*"([^"]*)"} $arc] {
      foreach value [split $values ", "] {
        if {[string is double -strict $value]} {
          lappend times [expr {$value * $scale}]
        }
      }
    }
  }
  if {![llength $times] || [tcl::mathfunc::max {*}$times] <= 0} {
    lassign $::plan(partition_latency,$pin_name) early late
    puts [format "partition %s: no clock tree in the view, %.1f to %.1f ps inside from the plan" $pin_name $early $late]
    return [list $early $late]
  }
  set early [tcl::mathfunc::min {*}$times]
  set late  [tcl::mathfunc::max {*}$times]
  puts [format "partition %s: %.1f to %.1f ps inside, from the view" $pin_name $early $late]
  return [list $early $late]
}

foreach pin_name {core_clk core_gclk} {
  set ::partition_latency($pin_name) [view_latency $pin_name]
}

# Late arrival at a sink, partition insertion included: {early late}
proc sink_times {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [iterm_name $iterm]"
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    error "no clock arrival at [iterm_name $iterm]"
  }
  set early $late
  if {[[[$iterm getInst] getMaster] getName] eq "tsu_port"} {
    lassign $::partition_latency([[$iterm getMTerm] getName]) inside_early inside_late
    set early [expr {$late + $inside_early}]
    set late  [expr {$late + $inside_late}]
  }
  return [list $early $late]
}

# Earliest, latest and middle arrival over the sinks below some load pins
proc group_times {loads} {
  set earliest 1e30
  set latest -1e30
  set count 0
  foreach load $loads {
    foreach sink [sinks_below $load] {
      lassign [sink_times $sink] early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      incr count
    }
  }
  if {!$count} {
    error "no clock sinks below [join [lmap load $loads {iterm_name $load}] {, }]"
  }
  return [list $earliest $latest [expr {($earliest + $latest) / 2}] $count]
}
