# ============================================================================
# post_global_place.tcl
# Chain stitching and the placement gate
# ============================================================================

source $::env(COMMON_FLOW)/scan.tcl
source $::env(COMMON_FLOW)/place_gate.tcl

scan::stitch

# Port, repair and scan output buffers added since the floorplan join the
# supply nets.
global_connect
estimate_parasitics -placement

place_gate::run $::env(GATE_SDC_FILES)
