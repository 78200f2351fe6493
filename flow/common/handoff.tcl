# ============================================================================
# handoff.tcl
# Abstract and timing view of one level for one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The session holds the one corner that CORNERS names: with several corners
# loaded, the fast view gets the slow corner's clock-to-output.
set level $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ============================================================================
# Constraints without port drivers
# ============================================================================

# write_timing_model counts an input's driving cell into every arc from it,
# and the level above drives these pins with its own cells, so the drivers
# are left out of the copy that the views are written from.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(OBJECTS_DIR)/handoff_$view_corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc_out $line }
}
close $sdc_out

set ::clock_tree_built 1
unset -nocomplain ::env(TSU_SCAN_EN_FREE)
read_sdc $view_sdc
read_spef -corner $view_corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_$view_corner -scene $view_corner $folder/${level}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
