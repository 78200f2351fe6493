# ==============================================================================
# post_detail_place.tcl: supply check on the legal placement
# ==============================================================================

# Only legal rows sit on the rails, so the grid is traced here and not after
# global placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    utl::error FLW 930 "$net: cells or shapes off the power grid ($message)"
  }
}
