# ============================================================================
# post_global_route.tcl
# Taps balanced again on global routes, then repair
# ============================================================================

global tile_tree_signal_nets
set block [ord::get_db_block]

global_route -start_incremental

# The placement estimates behind the balancing after the tree miss the
# detours and layers of the routes, so the taps are balanced again on the
# global routes.
set ::balance_parasitics global_routing
source $::env(TILE_FLOW)/balance.tcl

# ============================================================================
# Repair on the balanced tree
# ============================================================================

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt

# Clock type back on the tree nets that routed as signals, and on the new
# chain nets
set restored 0
foreach name $tile_tree_signal_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
    incr restored
  }
}
foreach inst [$block getInsts] {
  if {[string match balance_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
puts "clock type restored on $restored nets"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Parasitics of the stage for the trunk report
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimated.spef
