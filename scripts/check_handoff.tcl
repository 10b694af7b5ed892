# Hand-off read-back at the top level

set design phyllite_lru
set views $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set liberty_view ${design}_${mode}_$corner.lib
set tolerance $::env(HANDOFF_TOLERANCE)
file mkdir $scratch
set failures 0

proc report {ok message} {
  if {!$ok} {
    incr ::failures
  }
  puts "readback: [expr {$ok ? "ok" : "FAIL"}] $message"
  flush stdout
}

proc finish {} {
  puts "readback: $::mode $::corner: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

proc first {names} {
  set names [lsort -dictionary $names]
  return "[join [lrange $names 0 7]][expr {[llength $names] > 8 ? " ..." : ""}]"
}

# Read the block's ports from the netlist
# Each bus is split into bits, as in the abstract and the timing view.
set channel [open $views/$design.v]
set inside 0
set buses {}
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp "^\\s*module\\s+$design\\M" $line]
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
    foreach name [split [string map {" " ""} $names] ,] {
      lappend buses [list $name $direction $msb $lsb]
      if {$msb eq ""} {
        dict set netlist_ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $channel
if {!$inside} {
  report 0 "$design.v has no module $design"
  finish
}
report [expr {[info exists netlist_ports] && [dict size $netlist_ports] > 0}] \
  "$design.v declares [expr {[info exists netlist_ports] ? [dict size $netlist_ports] : 0}] port bits"

# Read the seven-layer technology, the cells' site and the abstract
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_SITE_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  report 0 "$design.lef holds no macro $design"
  finish
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the timing view and the cells that drive the ports
read_liberty $views/$liberty_view
set code [dict get {slow SS typical TT fast FF} $corner]
foreach library [glob -nocomplain $::env(HANDOFF_LIBRARIES)/*_INVBUF_LVT_${code}_*] {
  read_liberty $library
}

# Compare the ports of the netlist, the abstract and the timing view
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set abstract_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach pin [get_lib_pins -quiet */$design/*] {
  if {[$pin is_bus]} continue
  dict set liberty_ports [get_name $pin] [get_property $pin direction]
}
proc compare_ports {view ports} {
  set missing {}
  set extra {}
  set flipped {}
  dict for {name direction} $::netlist_ports {
    if {![dict exists $ports $name]} {
      lappend missing $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend flipped "$name is [dict get $ports $name] in $view but $direction in the netlist"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $::netlist_ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    report 0 "$view lacks [first $missing] ([llength $missing] of [dict size $::netlist_ports] ports)"
  }
  if {[llength $extra]} {
    report 0 "$view has [llength $extra] pins that the netlist lacks: [first $extra]"
  }
  foreach line $flipped {
    report 0 $line
  }
  if {![llength $missing] && ![llength $extra] && ![llength $flipped]} {
    report 1 "$view has the netlist's [dict size $::netlist_ports] ports with their directions"
  }
}
compare_ports $design.lef [expr {[info exists abstract_ports] ? $abstract_ports : {}}]
compare_ports $liberty_view [expr {[info exists liberty_ports] ? $liberty_ports : {}}]

# Write a top that connects every port of the block to a port of its own
set top [open $scratch/handoff_top.v w]
puts $top "module handoff_top ([join [lmap bus $buses {lindex $bus 0}] {, }]);"
foreach bus $buses {
  lassign $bus name direction msb lsb
  puts $top "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $top "  $design u_block ([join [lmap bus $buses {set name [lindex $bus 0]; format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top

# Place the block in a die
# The margin is a multiple of every routing pitch and of the site, so that
# the block's pins stay on the top's tracks.
read_verilog $scratch/handoff_top.v
if {[catch {link_design handoff_top} message]} {
  report 0 "the top does not link with $liberty_view: $message"
  finish
}
set margin 17.28
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(HANDOFF_TRACKS)
place_inst -name u_block -origin [list $margin $margin] -orient R0 -status FIRM
set block [ord::get_db_block]
set inst [$block findInst u_block]
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top_edge [$box yMax]
puts "readback: $design placed at ($margin, $margin) um in a die of [expr {$width + 2 * $margin}] by [expr {$height + 2 * $margin}] um"

# Check the edge and layer of every signal pin
set edges {
  req_* west
  rsp_* east evict_* east
  ring_in_* north ring_out_* north ring_clk north ring_rst_n north
  clk south rst_n south scan_* south
}
set signal_layers {M2 M3 M4 M5 M6 M7}
set origin_x [expr {$margin * $units}]
set origin_y [expr {$margin * $units}]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set x0 [expr {[$shape xMin] + $origin_x}]
      set y0 [expr {[$shape yMin] + $origin_y}]
      set x1 [expr {[$shape xMax] + $origin_x}]
      set y1 [expr {[$shape yMax] + $origin_y}]
      set sides {}
      if {$x0 == $left} { lappend sides west }
      if {$x1 == $right} { lappend sides east }
      if {$y0 == $bottom} { lappend sides south }
      if {$y1 == $top_edge} { lappend sides north }
      lappend found [list $layer [expr {[llength $sides] == 1 ? [lindex $sides 0] : "inside"}]]
    }
  }
  if {![llength $found]} {
    lappend misplaced "$name has no shape"
    continue
  }
  foreach shape $found {
    lassign $shape layer side
    dict incr pins_by_edge "$side $layer"
    if {$wanted eq ""} {
      lappend misplaced "$name has no edge in the specification"
    } elseif {$side ne $wanted} {
      lappend misplaced "$name stands on the $side edge instead of the $wanted edge"
    }
    if {$layer ni $signal_layers} {
      lappend misplaced "$name is on $layer, outside M2 to M7"
    }
  }
}
dict for {key count} [lsort -stride 2 -index 0 $pins_by_edge] {
  puts "readback: pins on the $key: $count"
}
if {[info exists misplaced]} {
  foreach line [lsort -unique $misplaced] {
    report 0 $line
  }
} else {
  report 1 "every signal pin stands on its edge of the specification, on M2 to M7"
}

# Check that the obstructions cover every layer from M1 to M7
# Whatever a layer leaves open must lie within a micron of one of its pins,
# where the top reaches the pin.
proc uncovered {rects width height} {
  set xs [lsort -integer -unique [concat 0 $width {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set open {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 <= $x0 && $rx1 >= $x1} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend open [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $height} {
      lappend open [list $x0 $y $x1 $height]
    }
  }
  return $open
}
set width_dbu [$master getWidth]
set height_dbu [$master getHeight]
set access [expr {1 * $units}]
foreach obstruction [$master getObstructions] {
  dict lappend obstructions [[$obstruction getTechLayer] getName] \
    [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict lappend windows [[$shape getTechLayer] getName] [list [expr {[$shape xMin] - $access}] \
        [expr {[$shape yMin] - $access}] [expr {[$shape xMax] + $access}] [expr {[$shape yMax] + $access}]]
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![info exists obstructions] || ![dict exists $obstructions $layer]} {
    report 0 "no obstruction on $layer"
    continue
  }
  set open [uncovered [dict get $obstructions $layer] $width_dbu $height_dbu]
  set area 0.0
  set blocked {}
  foreach rect $open {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    set inside 0
    if {[info exists windows] && [dict exists $windows $layer]} {
      foreach window [dict get $windows $layer] {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      lappend blocked [format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $rect {expr {$value / double($units)}}]]
    }
  }
  set cover [expr {100.0 * (1 - $area / (double($width_dbu) * $height_dbu))}]
  if {[llength $blocked]} {
    report 0 [format "the obstruction on %s covers %.2f%% of the block and leaves %d openings away from the pins, such as %s" \
      $layer $cover [llength $blocked] [lindex $blocked 0]]
  } else {
    report 1 [format "the obstruction on %s covers %.3f%% of the block and is open only at pins, if at all" $layer $cover]
  }
}

# Check the supply pins
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    report 0 "$design.lef has no $supply pin"
    continue
  }
  set straps 0
  set wrong {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set length [expr {[$shape yMax] - [$shape yMin]}]
      if {$layer ne "M7" || [$shape getDX] >= $length || $length < 0.9 * $height_dbu} {
        lappend wrong [format "%s (%.3f %.3f %.3f %.3f)" $layer {*}[lmap value \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / double($units)}}]]
      } else {
        incr straps
      }
    }
  }
  if {[$mterm getSigType] ne $use || [llength $wrong] || !$straps} {
    report 0 "$supply is a [$mterm getSigType] pin with $straps straps and [llength $wrong] other shapes, such as [lindex $wrong 0]"
  } else {
    report 1 "$supply is a $use pin of $straps M7 straps, north to south over the block"
  }
}

# Route every port of the top to the block
# The router must reach each pin of the block from outside its edge.
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $scratch/route_drc.rpt -verbose 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
set violations [expr {[file exists $scratch/route_drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type} \
  [read [set channel [open $scratch/route_drc.rpt]]][close $channel]]] : 0}]
report [expr {![llength $open_nets] && !$violations}] \
  "the top's router reaches [expr {[llength [$block getNets]] - [llength $open_nets]}] block pins with $violations violations"

# Read the block's own figures at the ports
set channel [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    arrival {
      set ::block_arrival([lindex $fields 1]) [lindex $fields 2]
    }
    port {
      dict set block_figures [lindex $fields 1] [lrange $fields 2 end]
    }
  }
}
close $channel

# Time the top under the port budgets
read_sdc $::env(HANDOFF_TOP_SDC)
set_propagated_clock [all_clocks]
foreach line [split [string trim [read [set channel [open $views/${design}_$mode.sdc]]][close $channel]] \n] {
  if {[regexp {^set_(driving_cell|load)\s} $line]} {
    eval $line
  }
}
set groups {
  request {req_*} response {rsp_*} eviction {evict_*} ring {ring_in_* ring_out_*} scan {scan_in* scan_out*}
  scan_en {scan_en}
}
proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}
proc slacks {port} {
  lmap property {slack_max slack_min} {
    set value [get_property $port $property]
    expr {abs($value) > 1e20 ? "none" : $value}
  }
}

# List the ports that the mode's budgets time at the top
# scan_en is a constant in func and shift and a timed input in capture.
set budgeted_patterns {
  func {req_* rsp_* evict_* ring_in_* ring_out_*}
  shift {scan_in* scan_out*}
  capture {scan_en scan_in* scan_out*}
}
if {![dict exists $budgeted_patterns $mode]} {
  report 0 "no budgeted ports are listed for the mode $mode"
  finish
}
set budgeted {}
foreach name [dict keys $netlist_ports] {
  foreach pattern [dict get $budgeted_patterns $mode] {
    if {[string match $pattern $name]} {
      lappend budgeted $name
      break
    }
  }
}
set names [lsort -dictionary [dict keys $block_figures]]
set unfigured {}
foreach name [lsort -dictionary $budgeted] {
  if {![dict exists $block_figures $name]} {
    lappend unfigured $name
  }
}
if {[llength $unfigured]} {
  report 0 "the block's own $mode timing lacks figures for [first $unfigured]\
    ([llength $unfigured] of [llength $budgeted] budgeted ports)"
} else {
  report 1 "the block's own $mode timing has figures for all [llength $budgeted] budgeted ports"
}

# Compare the top's slacks with the block's own
foreach name $names {
  lassign [slacks [get_ports $name]] setup hold
  if {$name ni $budgeted && $setup eq "none" && $hold eq "none"} continue
  set group [group_of $name]
  lassign [dict get $block_figures $name] direction clock block_setup block_hold
  foreach kind {setup hold} top_slack [list $setup $hold] block_slack [list $block_setup $block_hold] {
    if {$top_slack eq "none"} {
      report 0 "$name has no $kind check at the top under the $mode budgets"
      continue
    }
    if {![info exists worst($group,$kind)] || $top_slack < [lindex $worst($group,$kind) 0]} {
      set worst($group,$kind) [list $top_slack $block_slack $name]
    }
  }
}
foreach {group patterns} $groups {
  if {![info exists worst($group,setup)] || ![info exists worst($group,hold)]} continue
  lassign $worst($group,setup) setup block_setup setup_port
  lassign $worst($group,hold) hold block_hold hold_port
  report [expr {$setup >= 0 && $hold >= 0}] [format \
    "%s port at %s: setup slack %.1f ps (%s; %.1f in the block), hold slack %.1f ps (%s; %.1f in the block)" \
    $group $corner $setup $setup_port $block_setup $hold $hold_port $block_hold]
}

# Time each port from the clock edge at the block's pin
# With zero port delays and no uncertainty, the slacks give an input's setup
# and hold times and an output's clock-to-output times, which must match the
# block's own timing at its ports.
unset_clock_uncertainty [all_clocks]
foreach name $names {
  lassign [dict get $block_figures $name] direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
set mismatched {}
foreach name $names {
  lassign [dict get $block_figures $name] direction clock - - block_late block_early
  lassign [slacks [get_ports $name]] setup hold
  if {$setup eq "none" || $hold eq "none"} {
    report 0 "$name has no arc to $clock in $liberty_view"
    continue
  }
  set late [expr {[get_property [get_clocks $clock] period] - $setup}]
  set early [expr {$direction eq "input" ? -$hold : $hold}]
  set group [group_of $name]
  foreach kind {late early} view [list $late $early] block [list $block_late $block_early] {
    set figure "$direction,$kind"
    set label [dict get {input,late "input setup" input,early "input hold" output,late "clock-to-output"
      output,early "minimum clock-to-output"} $figure]
    set gap [expr {$view - $block}]
    if {abs($gap) > $tolerance} {
      lappend mismatched [format "%s of %s is %.1f ps through the view against %.1f ps in the block" \
        $label $name $view $block]
    }
    if {![info exists range($group,$figure)]} {
      set range($group,$figure) [list $view $view $block $block 0.0 $name]
    }
    lassign $range($group,$figure) low high block_low block_high largest largest_port
    if {abs($gap) > abs($largest)} {
      set largest $gap
      set largest_port $name
    }
    set range($group,$figure) [list [expr {min($low, $view)}] [expr {max($high, $view)}] \
      [expr {min($block_low, $block)}] [expr {max($block_high, $block)}] $largest $largest_port]
  }
}
foreach {group patterns} [concat $groups other {}] {
  foreach figure {input,late input,early output,late output,early} {
    if {![info exists range($group,$figure)]} continue
    lassign $range($group,$figure) low high block_low block_high largest largest_port
    set label [dict get {input,late "input setup" input,early "input hold" output,late "clock-to-output"
      output,early "minimum clock-to-output"} $figure]
    puts [format "readback: %s %s %s: %.1f to %.1f ps through the view, %.1f to %.1f ps in the block, largest gap %+.2f ps (%s)" \
      $corner $group $label $low $high $block_low $block_high $largest $largest_port]
  }
}
foreach line $mismatched {
  report 0 $line
}
if {![llength $mismatched]} {
  report 1 "the view's figures at all [llength $names] timed ports are within $tolerance ps of the block's own"
}
finish
