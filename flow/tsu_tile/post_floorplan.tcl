# ============================================================================
# post_floorplan.tcl
# Scan flop swap of the tile's own logic
# ============================================================================

source $::env(COMMON_FLOW)/scan.tcl

scan::swap scan_en
