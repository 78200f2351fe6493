# ==============================================================================
# report_timing.tcl: placed slow-corner timing of one mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)

# The mode's own constraints, as sign-off reads them.
unset -nocomplain ::env(TSU_SCAN_EN_FREE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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

puts [format "%-12s %-10s %10s %12s %10s" mode clock "WNS (ps)" "TNS (ps)" failing]
set worst {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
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
    dict lappend worst $name [list $slack [logic_depth $path_end] \
      [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
  }
  if {$wns eq {}} { set wns 0.0 }
  puts [format "%-12s %-10s %10.1f %12.1f %10d" $mode $name $wns $tns $failing]
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
puts ""
puts [format "%-10s %9s %5s  %-50s %s" clock "slack" depth startpoint endpoint]
dict for {name rows} $worst {
  foreach row $rows {
    lassign $row slack depth start end
    puts [format "%-10s %9.1f %5d  %-50s %s" $name $slack $depth $start $end]
  }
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
