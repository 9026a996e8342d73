# ----------------------------------------------------------------------------
# congestion.tcl  Routing congestion picture of a stage from its DEF
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/$stage.def

# The heat map needs global routes of its own, on the signal layers
set_routing_layers -signal M2-M7
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Routing ShowLegend 1

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 2400 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $build/${stage}_congestion.png
exit
