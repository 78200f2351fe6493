# ============================================================================
# handoff_check.tcl
# Netlist, parasitics and constraints of one level read together
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)

foreach view $::env(HANDOFF_LIBS) { read_liberty $view }
puts "HANDOFF LIBERTY READ"
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef

# One mode a session, as the chip's timing reads it
set ::clock_tree_built 1
read_sdc $folder/$level.$::env(HANDOFF_MODE).sdc
puts "HANDOFF READ $level $::env(HANDOFF_MODE)"
