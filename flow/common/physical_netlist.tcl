# ============================================================================
# physical_netlist.tcl
# Final netlist with physical cells and supply pins
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_physical.v
