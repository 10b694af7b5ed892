# Floorplan and scan targets of a placed database

# Run with: openroad -exit -no_init scripts/check_floorplan.tcl
# Environment: PLATFORM_DIR (derived platform), DEF (placed and stitched),
# FLOW_CONFIG (flow settings), UTIL_MIN and UTIL_MAX (percent)
foreach name {PLATFORM_DIR DEF FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FLOORPLAN FAIL: $name is not set or does not exist"
    exit 1
  }
}
set util_min [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 52.0}]
set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 56.5}]

set failures 0
proc fail {message} {
  global failures
  puts "  FAIL $message"
  incr failures
}
proc pass {message} {
  puts "  ok   $message"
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Check the routing layers of the flow and the platform
puts "Routing layers"
set config [read [open $::env(FLOW_CONFIG)]]
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable *\\??= *(\\S+)" $config -> value]} {
    fail "$variable is not set in $::env(FLOW_CONFIG)"
  } elseif {$value ne $wanted} {
    fail "$variable is $value, not $wanted"
  } else {
    pass "$variable = $value"
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
if {[lindex $routing_layers end] ne "M7"} {
  fail "the platform's top routing layer is [lindex $routing_layers end], not M7"
} else {
  pass "platform routing layers $routing_layers"
}

# Check utilization of the core by cells, taps and macros
puts "Utilization"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {$utilization < $util_min || $utilization > $util_max} {
  fail [format "utilization %.2f%% outside %.1f to %.1f%%" $utilization $util_min $util_max]
} else {
  pass [format "utilization %.2f%% of a %.2f x %.2f um core" $utilization [um [$core dx]] [um [$core dy]]]
}
if {abs($aspect - 1.25) > 0.01} {
  fail [format "core aspect %.3f, not 1.25" $aspect]
} else {
  pass [format "core aspect %.3f" $aspect]
}
set die_box [$block getDieArea]
set die_aspect [expr {[um [$die_box dx]] / [um [$die_box dy]]}]
if {abs($die_aspect - 1.25) > 0.001} {
  fail [format "die aspect %.4f, not 1.25" $die_aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f" [um [$die_box dx]] [um [$die_box dy]] $die_aspect]
}

# Collect the macros with their pin edge
# Fakeram pins lie on the master's left edge, so MY and R180 put them on
# the right.
puts "Macros"
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_right [expr {$orient in {MY R180}}]
  set name [$inst getName]
  set is_key [string match fakeram7_256x256 [[$inst getMaster] getName]]
  lappend macros [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient $pins_right $is_key]
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, not 24"
}
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]
set orient_faults 0
foreach macro $macros {
  lassign $macro name left bottom right top orient pins_right is_key
  if {$left < $core_left - 1e-3 || $right > $core_right + 1e-3 || $bottom < $core_bottom - 1e-3 || $top > $core_top + 1e-3} {
    fail "$name lies outside the core"
  }
  set north [expr {$bottom > $middle}]
  if {$north && $orient ni {R0 MY}} {
    fail "$name in the north row has orientation $orient"
    incr orient_faults
  }
  if {!$north && $orient ni {MX R180}} {
    fail "$name in the south row is not mirrored about x ($orient)"
    incr orient_faults
  }
  # The 84-um macros stand against the edge, within the placement grid
  if {$top - $bottom > 80.0} {
    if {$north && abs($top - $core_top) > 0.1} {
      fail [format "%s ends %.3f um below the north edge" $name [expr {$core_top - $top}]]
    }
    if {!$north && abs($bottom - $core_bottom) > 0.1} {
      fail [format "%s starts %.3f um above the south edge" $name [expr {$bottom - $core_bottom}]]
    }
  }
}
if {$orient_faults == 0} {
  pass "north row R0 or MY, south row mirrored about x"
}

# Check the channel in front of each macro's pins
set channel_faults 0
foreach macro $macros {
  lassign $macro name left bottom right top orient pins_right is_key
  set nearest ""
  set gap 1e9
  foreach other $macros {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$other_name eq $name || $other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$pins_right && $other_left >= $right - 1e-3} {
      set distance [expr {$other_left - $right}]
    } elseif {!$pins_right && $other_right <= $left + 1e-3} {
      set distance [expr {$left - $other_right}]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set least [expr {$is_key && [lindex $nearest 7] ? 20.0 : 12.0}]
  if {$gap < $least - 1e-3} {
    fail [format "%s has %.2f um in front of its pins, less than %.0f" $name $gap $least]
    incr channel_faults
  }
}
if {$channel_faults == 0} {
  pass "pin channels at least 20 um between key stores and 12 um elsewhere"
}

# Check the side and layer of every pin
puts "Pins"
set die [$block getDieArea]
set side_of {
  req_* west
  rsp_* east
  evict_* east
  ring_* north
  clk south
  rst_n south
  scan_* south
}
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_of {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fail "pin $name has no side"
      incr pin_faults
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    incr pin_faults
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin $name on $layer"
        incr pin_faults
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $wanted} {
        fail "pin $name on the $side side, not $wanted"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] pins on their edges, on M2 to M7"
}

# Trace the scan chains
# Each chain runs from scan_in[i] through the SI pins of scan flops to
# scan_out[i]. Buffers and inverters on the way are followed.
puts "Scan chains"
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict set flops [$inst getName] $master
  }
}
# Find the source of each scan input
# Each SI is followed back through buffers and inverters to a flop or a port,
# since forward from a flop the chain shares buffers with functional loads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      return [list open [$net getName]]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {QN Q}} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      return [list cell [$inst getName]]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list open [$inst getName]]
    }
  }
  return [list open [$net getName]]
}
set following [dict create]
dict for {name master} $flops {
  if {![string match SDF* $master]} {
    continue
  }
  set si "NULL"
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set si [$iterm getNet]
    }
  }
  if {$si eq "NULL"} {
    fail "SI of $name is open"
    continue
  }
  lassign [source_of $si] kind what
  if {$kind in {open cell}} {
    fail "SI of $name comes from $kind $what"
    continue
  }
  dict lappend following "$kind $what" $name
}
dict for {source targets} $following {
  if {[llength $targets] > 1} {
    fail "$source drives the SI of [llength $targets] flops"
  }
}

# Walk each chain from its scan_in to its scan_out
set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set source "port scan_in\[$chain\]"
  set length 0
  while {[dict exists $following $source]} {
    set name [lindex [dict get $following $source] 0]
    if {[dict exists $stitched $name]} {
      fail "chain $chain meets $name twice"
      break
    }
    dict set stitched $name $chain
    incr length
    set source "flop $name"
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set end "none"
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lassign [source_of [$bterm getNet]] kind what
    set end "$kind $what"
  }
  if {$length == 0 || $end ne $source} {
    fail "chain $chain ends in no port after $length flops"
  }
  lappend lengths $length
}
set unstitched 0
dict for {name master} $flops {
  if {![dict exists $stitched $name]} {
    incr unstitched
    if {$unstitched <= 5} {
      fail "flop $name ($master) is on no chain"
    }
  }
}
if {$unstitched > 5} {
  fail "[expr {$unstitched - 5}] more flops are on no chain"
}
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread"
  } else {
    pass "8 chains of $lengths flops, [dict size $flops] flops in all"
  }
}

# Give the verdict
if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures faults"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
