# ============================================================================
# eco_swap.tcl
# Cell swaps on a routed database that leave every wire as it is
# ============================================================================
#
# Settings (environment):
#   ECO_INPUT   database read, in RESULTS_DIR
#   ECO_OUTPUT  database written, in RESULTS_DIR
#   ECO_SWAPS   file of swaps, one a line ('#' starts a comment):
#                 swap INST MASTER
#
# A swap is taken only where the new cell has the old one's size and the same
# pins with the same shapes on every layer, as the threshold-voltage flavours
# of one cell have: the routing then reaches the same pin shapes, and the
# database needs no placement or routing step. Any other swap stops the run.

proc eco_swap_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "ECO swap: $name is not set"
  }
  return $::env($name)
}

# Pin shapes of a master: signal and supply pins by name, each with its
# shapes as layer and box, relative to the cell's origin.
proc eco_pin_shapes {master} {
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

set input [eco_swap_env ECO_INPUT]
set output [eco_swap_env ECO_OUTPUT]
set path [eco_swap_env ECO_SWAPS]

read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]

set file [open $path]
set lines [split [read $file] "\n"]
close $file

set count 0
foreach line $lines {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] != 3 || [lindex $line 0] ne "swap"} {
    utl::error FLW 971 "ECO swap: line '$line' is not 'swap INST MASTER'"
  }
  lassign $line - name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 972 "ECO swap: no instance $name" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 973 "ECO swap: no cell $master_name" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 974 "ECO swap: $master_name is not the size of [$old getName] ($name)"
  }
  if {[eco_pin_shapes $old] ne [eco_pin_shapes $master]} {
    utl::error FLW 975 "ECO swap: the pins of $master_name differ from those of [$old getName] ($name)"
  }
  $inst swapMaster $master
  utl::info FLW 976 "ECO swap: $name [$old getName] -> $master_name"
  incr count
}
utl::info FLW 978 "ECO swap: $count cells swapped, no wire changed"

write_db $::env(RESULTS_DIR)/$output
