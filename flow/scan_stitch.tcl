# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Find the root of each clock tree
set core_root [[$block findBTerm clk] getNet]
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
if {$core_root eq "NULL" || $ring_mux eq "NULL"} {
  utl::error FLW 923 "No clk net or no ring clock mux u_ring_clock_mux.u_mux."
}
set ring_root [[$ring_mux findITerm Y] getNet]

# Name the tree that a clock net hangs on
# The net is followed back through clock gates, buffers and inverters to the
# clk port or to the ring clock mux, whose output is the ring tree's root in
# shift mode.
proc clock_tree {net core_root ring_root} {
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $core_root} {
      return core
    }
    if {$net eq $ring_root} {
      return ring
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  utl::error FLW 924 "Clock net [$start getName] reaches neither clk nor the ring clock mux."
}

# Collect the scan flops with their places from global placement and their tree
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tree [clock_tree [[$inst findITerm CLK] getNet] $core_root $ring_root]
  lappend ${tree}_flops [list $inst $x $y $tree]
}
set flop_count [expr {[llength $core_flops] + [llength $ring_flops]}]
if {$flop_count < $chain_count} {
  utl::error FLW 921 "Only $flop_count scan flops for $chain_count chains."
}

# Give the chains equal flop counts
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# Pick the chain for the ring flops
# All ring flops go into one segment of the chain whose strip, cut over all
# flops, holds most of them, so that only two links change tree.
set all_flops [lsort -integer -index 1 [concat $core_flops $ring_flops]]
set ring_chain 0
set most -1
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {$start + [lindex $lengths $chain] - 1}]
  set count [llength [lsearch -all -index 3 [lrange $all_flops $start $end] ring]]
  if {$count > $most} {
    set most $count
    set ring_chain $chain
  }
  set start [expr {$end + 1}]
}
if {[llength $ring_flops] > [lindex $lengths $ring_chain] - 2} {
  utl::error FLW 925 "[llength $ring_flops] ring flops do not fit between core flops of one chain."
}

# Cut the core flops into strips, west to east
# The ring chain's strip is short by the ring flops.
set core_flops [lsort -integer -index 1 $core_flops]
set strips {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $ring_chain} {
    set length [expr {$length - [llength $ring_flops]}]
  }
  lappend strips [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Order each strip up its west half and down its east half, so that both
# ends lie at the south edge near the scan pins
proc order_strip {strip} {
  set strip [lsort -integer -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  return [concat $west $east]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. Swap such a flop with the nearest earlier one.
proc first_stage {inst} {
  regexp {(^|\.)meta(\$|$)} [$inst getName]
}
proc keep_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index 0]]} {
      break
    }
  }
  if {$index < $last} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index [lindex $chain $last]]
    set chain [lreplace $chain $last $last $moved]
  }
  return $chain
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Order the ring flops by nearest neighbour from the southmost one
# A synchronizer's first stage neither ends the segment nor launches into
# the lock-up latch, since it must feed its second stage alone.
set left [lsort -integer -index 2 $ring_flops]
set segment [list [lindex $left 0]]
set left [lrange $left 1 end]
while {[llength $left]} {
  set nearest 0
  set best [distance [lindex $segment end] [lindex $left 0]]
  for {set index 1} {$index < [llength $left]} {incr index} {
    set gap [distance [lindex $segment end] [lindex $left $index]]
    if {$gap < $best} {
      set best $gap
      set nearest $index
    }
  }
  lappend segment [lindex $left $nearest]
  set left [lreplace $left $nearest $nearest]
}
set segment [keep_off_end $segment]

# Splice the ring segment into its chain where it adds the least wire
# The core flop before the segment must not be a synchronizer's first stage.
proc splice {chain segment} {
  set best ""
  set position -1
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set before [lindex $chain $index]
    set after [lindex $chain [expr {$index + 1}]]
    if {[first_stage [lindex $before 0]]} {
      continue
    }
    set added [expr {[distance $before [lindex $segment 0]] + [distance [lindex $segment end] $after] \
      - [distance $before $after]}]
    if {$best eq "" || $added < $best} {
      set best $added
      set position $index
    }
  }
  if {$position < 0} {
    utl::error FLW 926 "No place in the chain for the ring segment."
  }
  return [linsert $chain [expr {$position + 1}] {*}$segment]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 922 "No port $name."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Free a scan output from the tie cell that the RTL left on it
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Add a lock-up latch behind a flop whose successor is on the other tree
# The latch is transparent while the clock is low and takes the launching
# flop's clock net, so that it holds the bit through the high phase in which
# the later tree captures. It starts at the launching flop's place.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  utl::error FLW 927 "No lock-up latch DLLx1_ASAP7_75t_R in the library."
}
proc lockup {block master name flop net} {
  set latch [odb::dbInst_create $block $master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# Stitch the chains, QN to SI, from scan_in to scan_out
set counts {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [keep_off_end [order_strip [lindex $strips $chain]]]
  if {$chain == $ring_chain} {
    set members [splice $members $segment]
  }
  set net [port_net $block "scan_in\[$chain\]"]
  set tree core
  set previous ""
  set changes 0
  foreach member $members {
    lassign $member flop x y flop_tree
    if {$flop_tree ne $tree} {
      set net [lockup $block $latch_master scan_lockup_${chain}_$changes $previous $net]
      incr changes
      set tree $flop_tree
    }
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $counts]_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
  }
  if {$tree ne "core"} {
    utl::error FLW 928 "Chain $chain ends on the ring tree."
  }
  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  lappend counts [llength $members]
  incr latch_count $changes
}
# Tie the latches' supply pins
# The floorplan's global connection rules ran before the latches existed.
global_connect

puts "Scan: stitched $flop_count flops into $chain_count chains of [join $counts {, }] flops"
puts "Scan: [llength $ring_flops] ring-tree flops in chain $ring_chain, $latch_count lock-up latches"
