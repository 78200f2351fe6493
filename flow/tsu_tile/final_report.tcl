# ============================================================================
# final_report.tcl
# Supply pins of fixed cells, M8 and M9 resistance
# ============================================================================

# global_connect passes over dont_touch cells, which left the supply pins of
# the trunk and the tap delay cells on no net. They are tied here, and the
# flow's own global_connect follows.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend fixed $inst
  }
}
global_connect
foreach inst $fixed {
  $inst setDoNotTouch true
}
puts "supply pins tied on [llength $fixed] dont_touch cells"

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
