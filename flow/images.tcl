# Layout pictures

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)

# Read the seven-layer views and the routed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R}_1x_220121a.lef $platform/lef/fakeram*_256x*.lef] {
  read_lef $lef
}
read_def $results/3_7_grt.def
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Draw the placement with the straps above M4
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width 2000 $reports/3_7_grt_layout.png

# Draw the cells and macros alone
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width 2000 $reports/3_7_grt_placement.png

# Route again here for the congestion map, which this tool draws from its own
# global router
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# Draw the congestion of all layers, then of each layer that crosses the macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 2000 $reports/3_7_grt_congestion.png
foreach layer {M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 2000 $reports/3_7_grt_congestion_$layer.png
}
