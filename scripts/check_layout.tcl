# Utilization, SLVT share, strap share and spare places of a layout

# Run with: openroad -exit -no_init scripts/check_layout.tcl
# Environment: PLATFORM_DIR (derived platform), DEF (final layout), SPARES
# (the spares as detailed placement left them, 3_5_spares.txt), USED_SPARES
# (the spares that a change takes, if any)
foreach name {PLATFORM_DIR DEF SPARES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "LAYOUT FAIL: $name is not set or does not exist"
    exit 1
  }
}

# Targets of the specification
set utilization_target 56.0
set utilization_tolerance 1.0
set slvt_limit 32.0
set strap_limit 25.0

set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "  ok   $message"
  } else {
    puts "  FAIL $message"
    incr failures
  }
}

# Read the layout
set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/*tech*.lef]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the spares that a change takes
source [file join [file dirname [info script]] spare_common.tcl]
if {[catch {read_used_spares} used_spares]} {
  judge 0 $used_spares
  set used_spares [dict create]
}

# Sum cell areas by kind
# Fill and decap cells count for neither utilization nor the SLVT share, and
# a spare in use counts as a functional cell.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match -nocase *FILL* $name] || [string match -nocase *DECAP* $name]} {
    continue
  }
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

puts "Utilization"
set utilization [expr {100.0 * $used / $core_area}]
judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "cells, taps and macros fill %.2f%% of the %.1f um2 core (target %.0f%%, within %.0f)" \
    $utilization $core_area $utilization_target $utilization_tolerance]

# Weigh the spares against the functional cells
puts "Spare cells"
set functional [expr {$cells - $spares}]
set spare_share [expr {$functional > 0 ? 100.0 * $spares / $functional : 0.0}]
judge [expr {$spare_share >= 1.5 && $spare_share <= 2.5}] \
  [format "%d spare cells beside %d functional cells, %.2f%% (1.5 to 2.5%%); %.1f um2 of spares in %.1f um2 of standard cells" \
    $spares $functional $spare_share $spare_area $cell_area]

puts "Threshold voltage"
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
judge [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells are SLVT, %.2f%% (at most %.0f%%)" $slvt $cells $share $slvt_limit]

# Count the routing tracks that straps block
# A track is blocked when a wire of the layer's width on it would come
# closer to a strap than the layer's spacing.
puts "Straps"
set tech [ord::get_db_tech]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    judge 0 "$layer_name has no track grid"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_wire [expr {[$layer getWidth] / 2.0}]
  set spacing [$layer getSpacing]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set total 0
  set blocked 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      lassign $span from to
      if {$track + $half_wire + $spacing > $from && $track - $half_wire - $spacing < $to} {
        incr blocked
        break
      }
    }
  }
  set share [expr {$total > 0 ? 100.0 * $blocked / $total : 100.0}]
  judge [expr {$total > 0 && $share <= $strap_limit}] \
    [format "%s: straps block %d of %d tracks, %.1f%% (at most %.0f%%)" $layer_name $blocked $total $share $strap_limit]
}

# Compare the spares with the list written after detailed placement
# Each spare keeps its name, cell and place (x, y, orientation) from there
# to the end of the flow; the first ten differences are printed.
puts "Spares"
set listed [dict create]
set list_file [open $::env(SPARES)]
foreach line [split [read $list_file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    judge 0 "$::env(SPARES): line \"$line\" is not \"name cell x_dbu y_dbu orient\""
    continue
  }
  dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $list_file
set differences {}
set compared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set here [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $listed $name]} {
    lappend differences "spare $name ([lindex $here 0]) is not in the list"
    continue
  }
  incr compared
  lassign [dict get $listed $name] cell x y orient
  dict unset listed $name
  if {[lindex $here 0] ne $cell} {
    lappend differences "spare $name is [lindex $here 0], listed as $cell"
  }
  if {[lrange $here 1 end] ne [list $x $y $orient]} {
    lappend differences [format "spare %s stands at (%d, %d) %s, listed at (%d, %d) %s" $name {*}[lrange $here 1 end] $x $y $orient]
  }
}
dict for {name entry} $listed {
  lappend differences "spare $name ([lindex $entry 0]) of the list is missing from the layout"
}
foreach difference [lrange $differences 0 9] {
  judge 0 $difference
}
if {[llength $differences] > 10} {
  judge 0 "[expr {[llength $differences] - 10}] more differences of the spares from the list"
}
if {[llength $differences] == 0} {
  judge [expr {$compared > 0}] "$compared spares compared with [file tail $::env(SPARES)]: same names, cells and places"
}

# Judge the spares in use as logic
# Each listed spare must drive a load from every output with every input on
# a net, and every other spare gate must drive nothing. The ties drive their
# cluster's tie nets.
if {[dict size $used_spares] > 0} {
  puts "Spares in use"
  set faults {}
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[dict exists $used_spares $name]} {
      lappend found $name
      lappend faults {*}[used_spare_faults $inst [dict get $used_spares $name] $dbu]
    } elseif {![regexp {_tie(hi|lo)_\d+$} $name]} {
      foreach driven [spare_outputs_driven $inst] {
        lappend faults "spare $name drives $driven but is not in the list of used spares"
      }
    }
  }
  dict for {name entry} $used_spares {
    if {$name ni $found} {
      lappend faults "used spare $name ([lindex $entry 0]) of the list is missing from the layout"
    }
  }
  foreach fault [lrange $faults 0 9] {
    judge 0 $fault
  }
  if {[llength $faults] > 10} {
    judge 0 "[expr {[llength $faults] - 10}] more faults of the spares in use"
  }
  if {[llength $faults] == 0} {
    judge 1 "[llength $found] spares in use as [file tail $::env(USED_SPARES)] lists, each output driving a load and each input on a net;\
 every other spare gate drives nothing"
  }
}

if {$failures > 0} {
  puts "LAYOUT FAIL: $failures faults"
  exit 1
}
puts "LAYOUT PASS"
exit 0
