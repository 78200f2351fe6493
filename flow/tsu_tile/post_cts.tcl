# ============================================================================
# post_cts.tcl
# Constraints read again on the built clock tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the committed SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
