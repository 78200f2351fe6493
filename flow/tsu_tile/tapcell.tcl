# ============================================================================
# tapcell.tcl
# Row cutting and well taps
# ============================================================================

# Rows keep MACRO_ROWS_HALO clear of every macro. Rows shorter than
# TILE_ROW_MIN get no tap, so they are removed: the channels between
# partitions and the slivers beside the outer partitions hold no cells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TILE_ROW_MIN)

# Report rows still short enough to miss a tap
set short 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] < $::env(TILE_ROW_MIN)} {
    incr short
  }
}
puts "rows shorter than $::env(TILE_ROW_MIN) um: $short"
