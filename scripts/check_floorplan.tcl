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
# scan_out[i]. Buffers and inverters on the way are followed, and so are
# lock-up latches, from Q back to D.
puts "Scan chains"

# Whether an output drives nothing: on no net, or on a net with no other pin
proc drives_nothing {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# A spare flop stands apart from the chains while its outputs drive nothing;
# once one drives a net, it is a flop like any other and must be on a chain.
set flops {}
set latches {}
set spare_apart {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL)} $master]} {
    dict set latches [$inst getName] $master
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    if {[string match spare_* [$inst getName]]} {
      set unused 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ![drives_nothing $iterm]} {
          set unused 0
        }
      }
      if {$unused} {
        dict set spare_apart [$inst getName] $master
        continue
      }
    }
    dict set flops [$inst getName] $master
  }
}

# Find the clock tree and the clock gate of each clock pin
# A clock net is followed back through buffers and inverters to its gate, a
# clock gate, the ring clock mux or the clk port, and through clock gates to
# the root of its tree. In shift mode the ring tree hangs below the mux.
set core_root [[$block findBTerm clk] getNet]
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
if {$ring_mux eq "NULL"} {
  fail "no ring clock mux u_ring_clock_mux.u_mux"
  set ring_root "NULL"
} else {
  set ring_root [[$ring_mux findITerm Y] getNet]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc clock_of {inst} {
  global core_root ring_root
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $core_root} {
      return [list core [expr {$gate eq "" ? "clk" : $gate}]]
    }
    if {$net eq $ring_root} {
      return [list ring [expr {$gate eq "" ? "u_ring_clock_mux.u_mux" : $gate}]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none ""]
}

# Find the source of each scan input
# Each SI is followed back through buffers, inverters and latches to a flop
# or a port, since forward from a flop the chain shares buffers with
# functional loads.
proc source_of {net} {
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed]
      }
    }
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      return [list open [$net getName] $passed]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {QN Q}} {
      return [list flop [$inst getName] $passed]
    }
    if {[regexp {^(DHL|DLL)} $master]} {
      lappend passed [$inst getName]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell [$inst getName] $passed]
    }
    if {$net eq "NULL"} {
      return [list open [$inst getName] $passed]
    }
  }
  return [list open [$net getName] $passed]
}
set following [dict create]
dict for {name master} $flops {
  if {![string match SDF* $master]} {
    continue
  }
  set si [[[$block findInst $name] findITerm SI] getNet]
  if {$si eq "NULL"} {
    fail "SI of $name is open"
    continue
  }
  lassign [source_of $si] kind what passed
  if {$kind in {open cell}} {
    fail "SI of $name comes from $kind $what"
    continue
  }
  dict lappend following "$kind $what" [list $name $passed]
}
dict for {source targets} $following {
  if {[llength $targets] > 1} {
    fail "$source drives the SI of [llength $targets] flops"
  }
}

# Check one link of a chain
# Where the chain passes from one tree to the other, exactly one lock-up
# latch must sit in the link, transparent while its clock is low and on the
# launching flop's clock gate, so that it holds the bit through the high
# phase in which the later tree captures.
set latched [dict create]
set link_faults 0
proc link_fault {message} {
  global link_faults
  fail $message
  incr link_faults
}
proc check_link {chain launcher from to passed} {
  global block latches latched
  foreach latch $passed {
    if {[dict exists $latched $latch]} {
      link_fault "lock-up latch $latch lies on chain [dict get $latched $latch] and chain $chain"
    }
    dict set latched $latch $chain
    if {![string match DLL* [dict get $latches $latch]]} {
      link_fault "lock-up latch $latch ([dict get $latches $latch]) is not transparent while its clock is low"
    }
  }
  if {[lindex $from 0] eq [lindex $to 0]} {
    if {[llength $passed]} {
      link_fault "chain $chain has lock-up latch [lindex $passed 0] after $launcher, where it stays on the [lindex $from 0] tree"
    }
    return 0
  }
  if {[llength $passed] == 0} {
    link_fault "chain $chain passes from the [lindex $from 0] to the [lindex $to 0] tree after $launcher with no lock-up latch"
    return 1
  }
  if {[llength $passed] > 1} {
    link_fault "chain $chain passes from the [lindex $from 0] to the [lindex $to 0] tree after $launcher through [llength $passed] lock-up latches"
    return 1
  }
  set latch [lindex $passed 0]
  set clock [clock_of [$block findInst $latch]]
  if {$clock ne $from} {
    link_fault [format "lock-up latch %s of chain %d is clocked from the %s tree (%s), not from the launching %s tree (%s)" \
      $latch $chain {*}$clock {*}$from]
  }
  return 1
}

# Walk each chain from its scan_in to its scan_out
# The scan ports are timed on clk, so both ends count as the core tree.
set stitched [dict create]
set lengths {}
set entries {}
set ends {}
set port_clock [list core clk]
for {set chain 0} {$chain < 8} {incr chain} {
  set source "port scan_in\[$chain\]"
  set clock $port_clock
  set launcher "scan_in\[$chain\]"
  set length 0
  set changes 0
  set members {}
  while {[dict exists $following $source]} {
    lassign [lindex [dict get $following $source] 0] name passed
    if {[dict exists $stitched $name]} {
      fail "chain $chain meets $name twice"
      break
    }
    dict set stitched $name $chain
    incr length
    lappend members $name
    set next [clock_of [$block findInst $name]]
    if {[lindex $next 0] eq "none"} {
      fail "clock of $name reaches neither clk nor the ring clock mux"
    }
    incr changes [check_link $chain $launcher $clock $next $passed]
    set clock $next
    set launcher $name
    set source "flop $name"
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set end "none"
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lassign [source_of [$bterm getNet]] kind what passed
    set end "$kind $what"
    if {$end eq $source} {
      incr changes [check_link $chain $launcher $clock $port_clock $passed]
    }
  }
  if {$length == 0 || $end ne $source} {
    fail "chain $chain ends in no port after $length flops"
  }
  if {$changes > 2} {
    fail "chain $chain changes tree $changes times, so it enters the ring tree more than once"
  }
  lappend lengths $length
  lappend entries [expr {$changes / 2}]
  if {$length > 0} {
    lappend ends $chain [lindex $members 0] [lindex $members end]
  }
}

# Every flop on a chain, and every latch a lock-up latch of one
# A spare flop that drives a net must stand in a chain (review row S2).
set unstitched 0
dict for {name master} $flops {
  if {![dict exists $stitched $name]} {
    if {[string match spare_* $name]} {
      set driven {}
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && ![drives_nothing $iterm]} {
          lappend driven "[[$iterm getNet] getName] from [[$iterm getMTerm] getName]"
        }
      }
      fail "spare flop $name drives [join $driven {, }] but stands in no chain (review row S2)"
      continue
    }
    incr unstitched
    if {$unstitched <= 5} {
      fail "flop $name ($master) is on no chain"
    }
  }
}
if {$unstitched > 5} {
  fail "[expr {$unstitched - 5}] more flops are on no chain"
}
dict for {name master} $latches {
  if {![dict exists $latched $name]} {
    link_fault "latch $name ($master) is no lock-up latch of a chain"
  }
}
if {$link_faults == 0} {
  pass "[dict size $latches] lock-up latches, one at each change of tree, each on the launching clock gate"
}
if {[llength $entries] == 8 && [tcl::mathfunc::max {*}$entries] <= 1} {
  pass "each chain enters the ring tree at most once (entries $entries)"
}

# Chains balanced to within one flop, latches aside
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread"
  } else {
    pass "8 chains of $lengths flops, [dict size $flops] flops in all"
  }
}
pass "[dict size $spare_apart] spare flops counted apart, their outputs driving nothing"

# Both ends of each chain at the south edge, where the scan pins are
# The south macro row stands against the edge, so an end may lie in the
# first rows above it.
set end_band 0.0
foreach macro $macros {
  lassign $macro name left bottom right top
  if {$bottom < $middle} {
    set end_band [expr {max($end_band, $top - $core_bottom)}]
  }
}
set end_band [expr {$end_band + 10.0}]
set highest 0.0
foreach {chain first last} $ends {
  foreach name [list $first $last] {
    set height [expr {[um [[[$block findInst $name] getBBox] yMin]] - $core_bottom}]
    set highest [expr {max($highest, $height)}]
    if {$height > $end_band} {
      fail [format "chain %d ends at %s, %.1f um above the south edge, beyond %.1f" $chain $name $height $end_band]
    }
  }
}
if {[llength $ends] == 24 && $highest <= $end_band} {
  pass [format "chain ends at most %.1f um above the south edge, within %.1f" $highest $end_band]
}

# Check the spare cells
# The grid is the flow's own (flow/spare_grid.tcl), laid over this layout's
# band. DEF carries no dont_touch, so the list written beside the DEF is read.
puts "Spare cells"
set dont_touch_path "[file rootname $::env(DEF)].dont_touch"
set dont_touch [dict create]
if {[catch {open $dont_touch_path} list_file]} {
  fail "no dont_touch list $dont_touch_path"
} else {
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^(cell|net) (\S+)$} $line -> kind name]} {
      dict set dont_touch "$kind $name" 1
    }
  }
  close $list_file
}
source [file join [file dirname [info script]] .. flow spare_grid.tcl]
if {$band_top <= $band_bottom} {
  fail [format "no band between the macro rows (%.3f to %.3f um), so the grid lies outside it" [um $band_bottom] [um $band_top]]
}

source [file join [file dirname [info script]] spare_common.tcl]
set ring_reach [expr {$ring_reach_um * $dbu}]
if {[catch {read_used_spares} used_spares]} {
  fail $used_spares
  set used_spares [dict create]
}
set in_use [expr {[dict size $used_spares] > 0}]
set ring_points [ring_register_points $block]
if {[llength $ring_points] == 0} {
  fail "no register of the ring node is clocked from ring_clk"
}

# Gather the spare cells by cluster
set spare_cells [dict create]
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^(spare_x\d\d_y\d)_([a-z0-9]+)_(\d+)$} $name -> prefix type index] && [dict exists $spare_points $prefix]} {
    dict set spare_cells $prefix "${type}_$index" $inst
  } else {
    lappend stray $name
  }
}
foreach name [lrange $stray 0 4] {
  fail "spare $name belongs to no grid point"
}
if {[llength $stray] > 5} {
  fail "[expr {[llength $stray] - 5}] more spares belong to no grid point"
}

# Check each grid point's cluster: its cells, their ties and open outputs
# Faults of the same kind are printed five at a time.
set fault_counts [dict create]
proc spare_fault {kind message} {
  global fault_counts
  dict incr fault_counts $kind
  if {[dict get $fault_counts $kind] <= 5} {
    fail $message
  }
}
set clk_term [$block findBTerm clk]
set clk_root [expr {$clk_term eq "NULL" ? "NULL" : [$clk_term getNet]}]
set whole {}
set clusters_in_use {}
set used_seen {}
set ring_clusters 0
set spare_total 0
set spare_flop_list {}
dict for {prefix point} $spare_points {
  lassign $point x y
  if {![dict exists $spare_cells $prefix]} {
    fail "cluster $prefix is missing"
    continue
  }
  set cells [dict get $spare_cells $prefix]

  # Decide whether the cluster is near the ring node
  # The insertion measured the distance after global placement, and later
  # legalization moves the registers, so within 3 um of the reach the
  # cluster's own count decides.
  set nearest [nearest_register $ring_points $x $y]
  if {abs($nearest - $ring_reach) <= 3 * $dbu} {
    set near_ring [expr {[llength [lsearch -all [dict keys $cells] delay_*]] > 2}]
  } else {
    set near_ring [expr {$nearest <= $ring_reach}]
  }
  incr ring_clusters $near_ring
  set complete 1
  set cluster_in_use 0
  set expected {}
  foreach {type cell count tie} $spare_mix {
    if {$type eq "delay" && $near_ring} {
      incr count $ring_delays
    }
    for {set index 0} {$index < $count} {incr index} {
      dict set expected "${type}_$index" [list $type ${cell}_ASAP7_75t_$spare_flavour $tie]
    }
  }
  # A wrong count of delay cells is told once, not cell by cell
  set delays [llength [lsearch -all [dict keys $cells] delay_*]]
  set wanted_delays [expr {$near_ring ? 2 + $ring_delays : 2}]
  set delay_count_ok [expr {$delays == $wanted_delays}]
  if {!$delay_count_ok} {
    spare_fault delay_count [format "cluster %s has %d delay cells, not %d (nearest ring-node register %.1f um from its grid point)" \
      $prefix $delays $wanted_delays [um $nearest]]
    set complete 0
  }
  dict for {key inst} $cells {
    if {![dict exists $expected $key]} {
      if {$delay_count_ok || ![string match delay_* $key]} {
        spare_fault extra "cluster $prefix has [$inst getName] ([[$inst getMaster] getName]) beyond its mix"
      }
      set complete 0
    }
  }
  set high [$block findNet ${prefix}_high]
  set low [$block findNet ${prefix}_low]
  foreach {tie net} [list high $high low $low] {
    if {$net eq "NULL"} {
      spare_fault tie_net "cluster $prefix has no tie net ${prefix}_$tie"
      set complete 0
    } elseif {![dict exists $dont_touch "net [$net getName]"]} {
      spare_fault dont_touch_net "tie net [$net getName] is not dont_touch"
    }
  }
  dict for {key entry} $expected {
    lassign $entry type master tie
    if {![dict exists $cells $key]} {
      if {$delay_count_ok || $type ne "delay"} {
        spare_fault lacking "cluster $prefix lacks ${prefix}_$key ($master)"
      }
      set complete 0
      continue
    }
    set inst [dict get $cells $key]
    set name [$inst getName]
    incr spare_total
    if {[[$inst getMaster] getName] ne $master} {
      spare_fault master "$name is [[$inst getMaster] getName], not $master"
      set complete 0
    }

    # Judge a used spare as logic, apart from the ties and dont_touch
    if {[dict exists $used_spares $name]} {
      set cluster_in_use 1
      lappend used_seen $name
      foreach fault [used_spare_faults $inst [dict get $used_spares $name] $dbu] {
        spare_fault used $fault
      }
      continue
    }
    if {$type eq "flop"} {
      lappend spare_flop_list $inst
    } elseif {![dict exists $dont_touch "cell $name"]} {
      spare_fault dont_touch_cell "spare $name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$type in {tiehi tielo}} {
          set wanted [expr {$type eq "tiehi" ? $high : $low}]
          if {$net eq "NULL" || $net ne $wanted} {
            spare_fault tie_out "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${prefix}_[expr {$type eq "tiehi" ? "high" : "low"}]"
          }
        } elseif {![drives_nothing $iterm]} {
          if {$in_use} {
            spare_fault unlisted "spare $name drives [$net getName] from $pin but is not in the list of used spares"
          } else {
            spare_fault output "$name/$pin drives [$net getName], not unconnected"
          }
        }
      } elseif {$type eq "flop" && $pin eq "CLK"} {
        continue
      } else {
        set wanted [expr {$tie eq "high" ? $high : $low}]
        if {$net eq "NULL" || $net ne $wanted} {
          spare_fault input "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${prefix}_$tie"
        }
      }
    }
  }
  if {$complete && $cluster_in_use} {
    lappend clusters_in_use $prefix
  } elseif {$complete} {
    lappend whole $prefix
  }
}
set missing [expr {[dict size $spare_points] - [llength $whole] - [llength $clusters_in_use]}]
if {$missing == 0 && [llength $stray] == 0 && !$in_use} {
  pass [format "%d clusters on the %d by %d grid, each whole: %d with 2 delay cells, %d within 20 um of a ring-node register with %d (%d cells)" \
    [llength $whole] $columns $rows [expr {[llength $whole] - $ring_clusters}] $ring_clusters [expr {2 + $ring_delays}] $spare_total]
}
if {![dict exists $fault_counts input] && ![dict exists $fault_counts output] \
  && ![dict exists $fault_counts tie_out] && ![dict exists $fault_counts tie_net] && !$in_use} {
  pass "every spare input on its cluster's tie net of its polarity, every output but the ties' unconnected"
}

# Account for the spares in use
# Each listed spare must stand in a cluster, and a cluster with one in use
# is no longer whole for the distance below.
if {$in_use} {
  set unseen [lmap name [dict keys $used_spares] {expr {$name in $used_seen ? [continue] : $name}}]
  foreach name $unseen {
    spare_fault used "used spare $name ([lindex [dict get $used_spares $name] 0]) is in no cluster of the layout"
  }
  if {$missing == 0 && [llength $stray] == 0} {
    pass [format "%d clusters on the %d by %d grid with all their cells: %d whole and unused, %d with spares in use (%d cells, %d within 20 um of a ring-node register)" \
      [expr {[llength $whole] + [llength $clusters_in_use]}] $columns $rows [llength $whole] [llength $clusters_in_use] \
      $spare_total $ring_clusters]
  }
  if {![dict exists $fault_counts used]} {
    pass "[llength $used_seen] spares in use as [file tail $::env(USED_SPARES)] lists, each output driving a load and each input on a net"
  }
  if {![dict exists $fault_counts input] && ![dict exists $fault_counts output] && ![dict exists $fault_counts unlisted] \
    && ![dict exists $fault_counts tie_out] && ![dict exists $fault_counts tie_net]} {
    pass "every unused spare input on its cluster's tie net of its polarity, every unused output but the ties' unconnected"
  }
}

# Check each spare flop's clock
# Before the tree the CLK is on the clk port's own net; once the tree stands,
# on a net that leads back to clk through buffers and inverters only.
proc clock_path_of {net} {
  global clk_root
  set depth 0
  while {$net ne $clk_root} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list open [$net getName]]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$depth >= 32 || ![regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master] || [$cell findITerm A] eq "NULL"} {
      return [list cell "[$cell getName] ($master)"]
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list open "[$cell getName]/A"]
    }
    incr depth
  }
  list clk $depth
}
set on_root 0
set in_tree {}
foreach inst $spare_flop_list {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    spare_fault clock "CLK of spare flop [$inst getName] is open"
    continue
  }
  lassign [clock_path_of $net] kind what
  if {$kind ne "clk"} {
    spare_fault clock "CLK of spare flop [$inst getName] is on [$net getName], which leads back to $kind $what, not to clk through buffers and inverters"
  } elseif {$what == 0} {
    incr on_root
  } else {
    lappend in_tree $what
  }
}

# The tree stands once a spare flop hangs below clk, or no register is on clk's own net
set tree_built [expr {[llength $in_tree] > 0}]
if {$clk_root ne "NULL"} {
  set registers_on_root 0
  foreach iterm [$clk_root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] \
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers_on_root
    }
  }
  if {$registers_on_root == 0} {
    set tree_built 1
  }
}
if {![dict exists $fault_counts clock]} {
  if {$tree_built} {
    if {$on_root > 0} {
      pass [format "%d spare flops clocked from clk through %d to %d buffers or inverters, %d on clk's own net" \
        [llength $in_tree] [tcl::mathfunc::min {*}$in_tree] [tcl::mathfunc::max {*}$in_tree] $on_root]
    } else {
      pass [format "%d spare flops clocked from clk through %d to %d buffers or inverters" \
        [llength $in_tree] [tcl::mathfunc::min {*}$in_tree] [tcl::mathfunc::max {*}$in_tree]]
    }
  } else {
    pass "$on_root spare flops on the clk net, before the clock tree"
  }
}

# dont_touch of the gates, ties and tie nets, and of the flops once the tree stands
set untouched_flops 0
foreach inst $spare_flop_list {
  if {![dict exists $dont_touch "cell [$inst getName]"]} {
    incr untouched_flops
    if {$tree_built} {
      spare_fault dont_touch_flop "spare flop [$inst getName] is not dont_touch, though the clock tree is built"
    }
  }
}
if {![dict exists $fault_counts dont_touch_cell] && ![dict exists $fault_counts dont_touch_net] \
  && ![dict exists $fault_counts dont_touch_flop] && [dict size $dont_touch] > 0} {
  pass [format "spare gates, ties and tie nets dont_touch; %d of %d spare flops dont_touch%s" \
    [expr {[llength $spare_flop_list] - $untouched_flops}] [llength $spare_flop_list] \
    [expr {$tree_built ? "" : " (not needed before the clock tree)"}]]
}

# Distance from the band's cells to the nearest whole cluster
# The distance runs from a cell's centre to the nearest point of a cluster's
# bounding box (nil inside it). Each cell's nearest cluster is the one at the
# least such distance, and the figures are the largest x and y parts of that
# distance over the standard cells whose centre lies in the band, spares,
# taps, fillers and macros aside.
set distance_limit [expr {13 * $dbu}]
set boxes {}
foreach prefix $whole {
  set insts [dict values [dict get $spare_cells $prefix]]
  lappend boxes [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]] \
    [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]] \
    [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]] \
    [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
}
set far_x {0 ""}
set far_y {0 ""}
set band_cells 0
if {[llength $boxes] > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name] || [$master isBlock] || ![string match CORE* [$master getType]] \
      || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp -nocase {FILL|DECAP|TAPCELL} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$cy < $band_bottom || $cy > $band_top} {
      continue
    }
    incr band_cells
    set best inf
    foreach {left bottom right top} $boxes {
      set dx [expr {$cx < $left ? $left - $cx : ($cx > $right ? $cx - $right : 0.0)}]
      set dy [expr {$cy < $bottom ? $bottom - $cy : ($cy > $top ? $cy - $top : 0.0)}]
      set squared [expr {$dx * $dx + $dy * $dy}]
      if {$squared < $best} {
        set best $squared
        set best_dx $dx
        set best_dy $dy
      }
    }
    if {$best_dx > [lindex $far_x 0]} {
      set far_x [list $best_dx $name]
    }
    if {$best_dy > [lindex $far_y 0]} {
      set far_y [list $best_dy $name]
    }
  }
}
if {$band_cells == 0} {
  fail "no standard cell in the band, or no whole cluster"
} elseif {$in_use} {
  pass [format "largest distance of the band's %d cells to their nearest whole unused cluster %.2f um in x (%s), %.2f um in y (%s), not bounded once spares are in use" \
    $band_cells [um [lindex $far_x 0]] [lindex $far_x 1] [um [lindex $far_y 0]] [lindex $far_y 1]]
} else {
  set message [format "largest distance of the band's %d cells to their nearest whole cluster %.2f um in x (%s), %.2f um in y (%s), at most %.0f" \
    $band_cells [um [lindex $far_x 0]] [lindex $far_x 1] [um [lindex $far_y 0]] [lindex $far_y 1] [um $distance_limit]]
  if {[lindex $far_x 0] > $distance_limit || [lindex $far_y 0] > $distance_limit} {
    fail $message
  } else {
    pass $message
  }
}
set fault_kinds {
  delay_count "clusters with a wrong count of delay cells"
  extra "spares beyond their cluster's mix"
  tie_net "missing tie nets"
  dont_touch_net "tie nets not dont_touch"
  lacking "spares lacking from their cluster"
  master "spares of the wrong cell"
  dont_touch_cell "spare gates or ties not dont_touch"
  tie_out "tie outputs off their tie net"
  output "spare outputs driving a net"
  input "spare inputs off their tie net"
  clock "spare flops with no clock from clk"
  dont_touch_flop "spare flops not dont_touch"
  used "faults of the used spares"
  unlisted "spares that drive a net but are not listed as used"
}
dict for {kind count} $fault_counts {
  if {$count > 5} {
    fail "[expr {$count - 5}] more [dict get $fault_kinds $kind]"
  }
}

# Give the verdict
if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures faults"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
