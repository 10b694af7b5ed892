# Clock tree repair

set block [ord::get_db_block]

# Walk the ungated core tree from clk
# Each net keeps the net ahead of its driver, whether the walk has passed an
# odd number of inverters, and its depth below the clk port. A net that
# clocks registers is a leaf.
proc walk_tree {net parent inverted depth} {
  dict set ::tree_nets $net [list $parent $inverted $depth]
  set clocks_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV)} $name -> kind]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk_tree [$out getNet] $net [expr {$inverted ^ ($kind eq "INV")}] [expr {$depth + 1}]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      set clocks_register 1
    }
  }
  if {$clocks_register && !$inverted} {
    lappend ::tree_leaves $net
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance {from to} {
  lassign [$from getAvgXY] found from_x from_y
  lassign [$to getAvgXY] found to_x to_y
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# Latest arrival of the rising clock edge at an instance pin, at one corner
proc rise_arrival {iterm scene} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 933 "No arrival of clk at $name."
  }
  return $late
}

# Hang each SRAM clock pin on the core tree
# A macro's clock pin sits at the far edge of the macro row, and a wire of up
# to 84 um into its 25 fF pin would alone take some 70 ps at the fast corner.
# Each macro therefore gets two buffers: the last one on the row site nearest
# its pin, and ahead of it one beside the driver of the tree net that feeds
# it, so that the tap adds one pin to the tree and no wire. The feed starts at
# the nearest leaf and is moved up or down the tree, round by round, until the
# macro is clocked sram_clock_lead ahead of the mean register at the fast
# corner, which spares most hold buffers at the macro inputs. The lead grows
# at the slow corner, where the registers' deeper tree slows more than the
# macro's path while the macro's clock-to-output does not, and it must stay
# well under that clock-to-output (about 200 ps) for hold on the read paths.
# The port's net and the root buffer's net are not tapped, since a load
# there would slow every register. The tree builder's branches differ in
# depth, and a leaf at depth 3 can clock its registers late, so the level
# below the root must stay open to the feeds.
set sram_clock_lead 20.0
set top_levels 2
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
set register_arrivals [dict get [::clock_arrival::sinks clk] fast]
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $register_arrivals]] / [dict size $register_arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "Clock tree: mean register arrival %.1f ps at the fast corner, SRAM target %.1f ps" \
  $mean_arrival $target]

set ::tree_nets [dict create]
set ::tree_leaves {}
foreach net_name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]] {
  walk_tree [$block findNet $net_name] "" 0 0
}
if {![llength $::tree_leaves]} {
  utl::error FLW 932 "The core tree has no leaf to hang the SRAMs on."
}

proc place_at {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place the buffers and list the nets that each may be fed from, leaf first
# The feed is a BUFx12, whose input is half that of the BUFx12f at the pin:
# eight feeds of BUFx12f on one net below the root slowed that net's
# registers by 8 ps at FF.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hookups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]
  set last [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  set first [odb::dbInst_create $block $feed_master sram_clock_feed_$name]
  set pin_net [odb::dbNet_create $block sram_clock_pin_$name]
  set long_net [odb::dbNet_create $block sram_clock_wire_$name]
  $pin_net setSigType CLOCK
  $long_net setSigType CLOCK
  $pin connect $pin_net
  [$last findITerm Y] connect $pin_net
  [$last findITerm A] connect $long_net
  [$first findITerm Y] connect $long_net
  place_at $last $pin

  set leaf ""
  foreach candidate $::tree_leaves {
    set length [distance [driver_pin $candidate] $pin]
    if {$leaf eq "" || $length < $leaf_length} {
      set leaf $candidate
      set leaf_length $length
    }
  }
  set feeds {}
  for {set net $leaf} {$net ne "" && [driver_pin $net] ne ""} {set net [lindex [dict get $::tree_nets $net] 0]} {
    lassign [dict get $::tree_nets $net] parent inverted depth
    if {$depth < $top_levels} {
      break
    }
    if {!$inverted} {
      lappend feeds $net
    }
  }
  set input [$first findITerm A]
  $input connect [lindex $feeds 0]
  place_at $first [driver_pin [lindex $feeds 0]]
  lappend hookups [list $inst_name $pin $first $feeds 0]
}
global_connect
detailed_placement

# Move each feed up or down until the macro is near the target
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach hookup $hookups {
    lassign $hookup inst_name pin first feeds level
    set arrival [rise_arrival $pin fast]
    set step 0
    if {$arrival > $target + 10 && $level + 1 < [llength $feeds]} {
      set step 1
    } elseif {$arrival < $target - 10 && $level > 0} {
      set step -1
    }
    if {$step} {
      incr level $step
      set input [$first findITerm A]
      $input disconnect
      $input connect [lindex $feeds $level]
      place_at $first [driver_pin [lindex $feeds $level]]
      incr moved
    }
    lappend next [list $inst_name $pin $first $feeds $level]
  }
  set hookups $next
  if {!$moved} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
foreach hookup $hookups {
  lassign $hookup inst_name pin first
  puts [format "Clock tree: %s clocked at %.1f ps from %s" $inst_name [rise_arrival $pin fast] \
    [[[$first findITerm A] getNet] getName]]
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement

# Time the ports from the built tree
# The port delays count from the register nearest the mean clock arrival, so
# the constraints are read again now that the tree stands.
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every cell under unit drive, and with it the hold buffers
# HB1xp67 to HB4xp67. Each ring-domain path has to cover 200 ps of hold
# uncertainty, which would take a chain of about ten plain buffers.
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]

# Pad the ring reset ahead of its fanout
source [file join [file dirname [info script]] ring_reset_delay.tcl]

# Repair setup and hold at both corners
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing_helper {*}$hold_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
set ::report_stem 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
