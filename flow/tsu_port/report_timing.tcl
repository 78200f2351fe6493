# ==============================================================================
# report_timing.tcl: timing of one mode and corner on a stage database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set timing_corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set ::env(CORNERS) $timing_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)

# The mode's own constraints, as sign-off reads them. From the clock tree on,
# port budgets count from the registers' mean clock arrival.
set stage [lindex [split [file tail $::env(TIMING_DB)] _] 0]
set built [expr {$stage >= 4}]
set ::clock_tree_built $built
unset -nocomplain ::env(TSU_SCAN_EN_FREE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics by stage
# ------------------------------------------------------------------------------
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef -corner $timing_corner $::env(TIMING_SPEF)
} elseif {$stage >= 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  if {$built} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}
if {$built} { set_propagated_clock [all_clocks] }

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set paths_shown 5

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
# Cells between the start and end points: each output pin on the path but the
# launching register's own.
proc logic_depth {path_end} {
  set pins [[$path_end path] pins]
  set depth 0
  foreach pin $pins {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} { incr depth }
  }
  if {![[lindex $pins 0] is_top_level_port]} { incr depth -1 }
  return $depth
}

puts [format "%-6s %-6s %-6s %-10s %10s %12s %10s" mode corner check clock "WNS (ps)" "TNS (ps)" failing]
set worst {}
foreach {check delay} {setup max hold min} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set wns {}
    set tns 0.0
    set failing 0
    set rows {}
    foreach path_end $ends {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$wns eq {} || $slack < $wns} { set wns $slack }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      lappend rows [list $slack $path_end]
    }
    # Path ends last only until the next search, so the worst are read out now.
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$paths_shown - 1}]] {
      lassign $row slack path_end
      set path [$path_end path]
      dict lappend worst "$check $name" [list $slack [logic_depth $path_end] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
    }
    if {$wns eq {}} { set wns 0.0 }
    puts [format "%-6s %-6s %-6s %-10s %10.1f %12.1f %10d" $mode $timing_corner $check $name $wns $tns $failing]
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
puts ""
puts [format "%-16s %9s %5s  %-50s %s" "check clock" "slack" depth startpoint endpoint]
dict for {name rows} $worst {
  foreach row $rows {
    lassign $row slack depth start end
    puts [format "%-16s %9.1f %5d  %-50s %s" $name $slack $depth $start $end]
  }
}

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------
# Earliest and latest rising arrival at the register clock pins of each
# clock, with the derates of the SDC, and the registers' mean arrival.
if {$built} {
  puts ""
  puts [format "%-10s %8s %12s %12s %12s %12s" clock registers "min (ps)" "mean (ps)" "max (ps)" "spread (ps)"]
  dict for {name pins} [::clock_arrival::latencies] {
    set early {}
    set late {}
    set means {}
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      foreach {side list} {min early max late} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} { lappend $list [sta::time_sta_ui $time] }
        }
      }
      dict for {key time} $corners { lappend means [sta::time_sta_ui $time] }
    }
    set count [dict size $pins]
    set low  [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    puts [format "%-10s %8d %12.1f %12.1f %12.1f %12.1f" $name $count $low $mean $high [expr {$high - $low}]]
  }
  report_clock_skew
}

# ------------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------------
set cells 0
set slvt 0
set flops 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  if {[[$inst getMaster] isSequential]} { incr flops }
  if {[string match SDFH* $master]} { incr scan }
}
puts ""
puts [format "cells %d, flops %d (scan %d), SLVT %.1f%%" $cells $flops $scan [expr {100.0 * $slvt / $cells}]]
report_design_area
