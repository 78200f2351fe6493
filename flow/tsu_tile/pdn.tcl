# ============================================================================
# pdn.tcl
# Tile power grid, M1 to M9
# ============================================================================

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Tile grid
# ============================================================================

# Rails and M5/M6 straps feed the cells of the strip and the tap band. M7
# straps cross everything and reach the partitions' M6 supply pins. M8 and M9
# carry power only, fed from the bumps, with the supply pins on M9.
define_pdn_grid -name tile -voltage_domains CORE -pins M9

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.64  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid tile -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

# V6 and V8 arrays need wider cut pitches than pdngen's default to meet the
# via spacing rules.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Supply pins on M6, joined from the tile's M7 straps
define_pdn_grid -macro -cells tsu_port -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# SRAMs
# ============================================================================

# Supply pins on M4 across the macro, joined by M5 straps over it
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.60
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
