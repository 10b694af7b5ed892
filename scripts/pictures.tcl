# Pictures of the routed layout for the documents

# Run with: openroad -gui -exit -no_init scripts/pictures.tcl (QT_QPA_PLATFORM=offscreen)
# Environment: PLATFORM_DIR, DEF (routed layout), OUT (folder)
set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/*tech*.lef]
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R}_1x_*.lef $platform/lef/fakeram*_256x*.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Draw cells, macros and the wires above M4
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width 1600 $::env(OUT)/layout_full.png

# Draw the cells and macros alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width 1600 $::env(OUT)/placement_full.png
