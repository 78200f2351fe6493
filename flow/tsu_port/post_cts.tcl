# ==============================================================================
# post_cts.tcl: constraints on the built tree, then timing repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree is built, so the SDC is read again here. The flow
# has unset SDC_FILE by now, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(PORT_FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree as built
# ------------------------------------------------------------------------------
report_clock_skew
report_clock_latency

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
