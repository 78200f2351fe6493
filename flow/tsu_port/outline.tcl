# ==============================================================================
# outline.tcl: partition outline from the synthesized netlist
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set utilization 0.58
set aspect      1.2
set scan_master SDFHx1_ASAP7_75t_L

# Width snaps to 0.432 um, a whole number of sites (0.054) and of M5 tracks
# (0.048); height snaps to four rows (1.08 um).
set x_grid   0.432
set y_grid   1.08
set margin_x 1.296
set margin_y 1.08

# ------------------------------------------------------------------------------
# Cell area on the scan netlist
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set scan_area [master_area [[ord::get_db] findMaster $scan_master]]

set flops       0
set cells       0
set flop_area   0.0
set other_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  incr cells
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
    set flop_area [expr {$flop_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set scan_cell_area [expr {$flops * $scan_area + $other_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set core_needed [expr {$scan_cell_area / $utilization}]
set height [expr {sqrt($core_needed / $aspect)}]
set width  [expr {$aspect * $height}]
set core_width  [expr {ceil($width / $x_grid) * $x_grid}]
set core_height [expr {ceil($height / $y_grid) * $y_grid}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {100.0 * $scan_cell_area / ($core_width * $core_height)}]

puts [format "%-34s %10d" "cells" $cells]
puts [format "%-34s %10d" "flops" $flops]
puts [format "%-34s %10.1f um2" "flop area as synthesized" $flop_area]
puts [format "%-34s %10.1f um2" "flop area at $scan_master" [expr {$flops * $scan_area}]]
puts [format "%-34s %10.1f um2" "other cell area" $other_area]
puts [format "%-34s %10.1f um2" "scan netlist cell area" $scan_cell_area]
puts [format "%-34s %10.1f um2" "core area at 58%" $core_needed]
puts [format "%-34s %10.3f x %.3f um" "core, snapped" $core_width $core_height]
puts [format "%-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts [format "%-34s %10.2f %%" "starting utilization" $start_utilization]

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out [format "PORT_DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "PORT_CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
