# ============================================================================
# picture.tcl
# Layout pictures of the latest tile database
# ============================================================================

# Run under openroad -gui; the flow renders offscreen (QT_QPA_PLATFORM).
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# With the power grid
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_grid.png

# Cells, macros and pins only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_cells.png

# Placed cells without filler and taps, with the core clock trunk, its taps
# and the five regional gates highlighted
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name core_clk_*trunk* -highlight 0
select -type Inst -name core_clk_tap_* -highlight 0
select -type Inst -name u_gate_* -highlight 1
select -type Net -name core_clk_*trunk* -highlight 0
save_image -area $area -width 2400 $::env(REPORTS_DIR)/${stage}_design.png
exit
