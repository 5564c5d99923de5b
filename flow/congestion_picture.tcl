# Congestion map of the placed design, routed globally by OpenROAD with the flow's layers and capacities
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(FLOW_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_iterations 10 -verbose

# The heat map is drawn only by the viewer, which runs here without a display
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
