# ==============================================================================
# post_global_place.tcl: chain stitching and the placement gate
# ==============================================================================

source $::env(COMMON_FLOW)/scan.tcl
source $::env(COMMON_FLOW)/place_gate.tcl

scan::stitch

# Cells added since the floorplan (port and repair buffers, scan output
# buffers) join the supply nets.
global_connect
estimate_parasitics -placement

place_gate::run $::env(GATE_SDC_FILES)
