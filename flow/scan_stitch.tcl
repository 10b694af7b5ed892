# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Collect the scan flops with their places from global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 921 "Only $flop_count scan flops for $chain_count chains."
}

# Cut the die into strips of equal flop counts, west to east
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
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

# Stitch the chains, QN to SI, from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [keep_off_end [order_strip [lindex $chains $chain]]]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set flop [lindex $member 0]
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
  }
  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  lappend lengths [llength $members]
}
puts "Scan: stitched $flop_count flops into $chain_count chains of [join $lengths {, }] flops"
