# ============================================================================
# post_global_route.tcl
# Tree groups reported on the global routes, then repair
# ============================================================================

global tile_tree_signal_nets
set block [ord::get_db_block]

# The groups as the global routes give them, for the log. The taps are not
# balanced again here. Balancing on the global routes ran away in three runs
# (targets of 753, 610 and 610 ps): a group of port 3's configuration words
# that took one delay cell of 27 ps (placement estimate) read 111 ps later on
# the global routes, with the new nets routed, and every group that took a
# chain overshot.
# The tree stage's balancing stands, and the routed tile's skew is trimmed
# on extracted parasitics (trim.tcl).
global_route -start_incremental
set ::balance_parasitics global_routing
set ::balance_report_only 1
source $::env(TILE_FLOW)/balance.tcl
unset ::balance_report_only

# ============================================================================
# Repair on the tree stage's balanced tree
# ============================================================================

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_design.rpt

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
