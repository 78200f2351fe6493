# ============================================================================
# post_cts.tcl
# Tap balancing, constraints on the built tree, then timing repair
# ============================================================================

# The trunk routes on M6 and M7 (pre_global_route.tcl), so the balancing
# estimates clock nets there. Estimated on M5, the trunk came out slower than
# routed, and the near taps got too much delay.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement

source $::env(TILE_FLOW)/balance.tcl
detailed_placement
check_placement -verbose

# Port budgets count from the mean clock arrival at the registers, which the
# balancing has just moved, so the committed SDC is read again here. The flow
# has unset SDC_FILE by now, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# ============================================================================
# Tree as built
# ============================================================================

report_clock_latency -include_internal_latency
report_clock_skew

# ============================================================================
# Setup and hold repair at both corners
# ============================================================================

source $::env(TILE_FLOW)/tap_delay.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# Parasitics of the stage for the trunk report
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts_estimated.spef
