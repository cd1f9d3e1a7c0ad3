# =============================================================================
# pictures.tcl    Layout, density and congestion pictures
# =============================================================================

# Runs in the open tool's GUI without a display, on the DEF of a stage.
set platform $::env(PLATFORM_DIR)
set stage    $::env(PICTURE_STAGE)
set build    $::env(FLOW_BUILD)
set reports  $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(GRID_MACRO).lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $build/$stage.def

set block [ord::get_db_block]
set die   [$block getDieArea]
set to_um [expr {double([$block getDbUnitsPerMicron])}]
set area  [list 0 0 [expr {[$die xMax] / $to_um}] [expr {[$die yMax] / $to_um}]]
set resolution [expr {[lindex $area 2] / 2000.0}]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $resolution $reports/$stage.layout.png

# -----------------------------------------------------------------------------
# Placement density
# -----------------------------------------------------------------------------
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -resolution $resolution $reports/$stage.density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# -----------------------------------------------------------------------------
# Routing congestion
# -----------------------------------------------------------------------------
# A routed DEF carries no global routing, so the heat map would stay empty.
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  return
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution $reports/$stage.congestion.png
