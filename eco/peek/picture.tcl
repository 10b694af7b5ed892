# Picture of the peek change

# Environment: PLATFORM_DIR, DEF (changed layout), SPARES and NETS (the
# change's lists), OUT (picture)
set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/*tech*.lef]
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R}_1x_*.lef $platform/lef/fakeram*_256x*.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Show the cells and the signal wires of M2 to M5 only
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false

# Highlight the changed nets and the spares in use
set nets_in [open $::env(NETS)]
while {[gets $nets_in name] >= 0} {
  if {$name ne ""} {
    gui::highlight_net $name 1
  }
}
close $nets_in
set spares_in [open $::env(SPARES)]
while {[gets $spares_in line] >= 0} {
  if {![string match "#*" $line]} {
    gui::highlight_inst [lindex [split $line \t] 1] 4
  }
}
close $spares_in

# Save the band between the macro rows over the columns in use
save_image -area {90 80 225 172} -width 1400 $::env(OUT)
