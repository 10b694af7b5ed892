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
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set area [list 0 0 $die_width $die_height]

# Draw the cells and macros without wires, each kind of macro and the spare
# cells in a colour of their own
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set macro_groups {fakeram7_256x256 0 fakeram_256x128 1 fakeram_256x64 2 fakeram7_256x32 3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_groups $master]} {
    gui::highlight_inst [$inst getName] [dict get $macro_groups $master]
  } elseif {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
  }
}

# Save the picture
# The cells show only where a row is a pixel high or more
set width 1600
save_image -area $area -width $width $::env(OUT)/placement.png

# Write the pin groups' extents as marks outside the die, for the picture's
# border. The pins are too narrow to show at this scale.
set border 140
set scale [expr {double($width) / $die_width}]
set marks [open $::env(OUT)/pin_marks.mvg w]
puts $marks "font-size 28"
foreach {patterns label colour} {{req_*} request "#ff5050" {rsp_* evict_*} {response eviction} "#ffb000" \
    {ring_*} ring "#50a0ff" {scan_* clk rst_n} {{scan, clk, rst_n}} "#e0e0e0"} {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
            lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
          }
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    error "no pin matches $patterns"
  }
  set left [expr {$border + [tcl::mathfunc::min {*}$xs] * $scale}]
  set right [expr {$border + [tcl::mathfunc::max {*}$xs] * $scale}]
  set top [expr {$border + ($die_height - [tcl::mathfunc::max {*}$ys]) * $scale}]
  set bottom [expr {$border + ($die_height - [tcl::mathfunc::min {*}$ys]) * $scale}]

  # Draw each mark as a bar just outside the edge that it stands on
  if {$right - $left < 2} {
    if {$left < $border + 1} {
      set left [expr {$border - 16}]
      set right [expr {$border - 6}]
      set text_at [list 4 [expr {$top - 12}]]
    } else {
      set left [expr {$border + $width + 6}]
      set right [expr {$border + $width + 16}]
      set text_at [list [expr {$border + $width + 4}] [expr {$top - 46}]]
    }
  } else {
    if {$top < $border + 1} {
      set top [expr {$border - 16}]
      set bottom [expr {$border - 6}]
      set text_at [list $left [expr {$border - 26}]]
    } else {
      set top [expr {$border + $die_height * $scale + 6}]
      set bottom [expr {$border + $die_height * $scale + 16}]
      set text_at [list $left [expr {$bottom + 36}]]
    }
  }
  puts $marks [format "fill %s rectangle %.0f,%.0f %.0f,%.0f" $colour $left $top $right $bottom]
  foreach line $label {
    puts $marks [format "text %.0f,%.0f '%s'" {*}$text_at $line]
    lset text_at 1 [expr {[lindex $text_at 1] + 32}]
  }
}
close $marks
