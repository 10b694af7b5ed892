# Clock tree repair

set block [ord::get_db_block]

# Keep repairs off the spare flops, now that the tree reaches them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Clock tree: set dont_touch on $spare_flops spare flops"

# Walk a clock tree down from a net
# Each net keeps the net ahead of its driver, whether the walk has passed an
# odd number of inverters, and its depth below the start. A net that clocks
# registers is a leaf. Clock gates end the walk, so that no SRAM is fed from
# a gated clock.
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

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[registers_below [$out getNet]]
        }
      }
    } elseif {[$master isSequential]} {
      lappend found $iterm
    }
  }
  return $found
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

proc place_at {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Time the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register arrival at the fast corner, by branch
set heads [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_branch_([a-z0-9_]+)$} [$inst getName] -> branch]} {
    dict set heads $branch $inst
  }
}
if {[dict size $heads] != 6} {
  utl::error FLW 934 "Found [dict size $heads] clock branch heads, not 6."
}
proc branch_arrivals {head} {
  lmap iterm [registers_below [[$head findITerm Y] getNet]] {rise_arrival $iterm fast}
}
set offsets [dict create]
dict for {branch head} $heads {
  set times [branch_arrivals $head]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set offsets $branch [expr {$mean - [rise_arrival [$head findITerm A] fast]}]
  puts [format "Clock tree: branch %s clocks %d registers, arrival %.1f to %.1f, mean %.1f ps at the fast corner before balancing" \
    $branch [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Balance the branches at the fast corner
# Each branch whose registers are clocked early gets buffers of the heads'
# own type ahead of its head, one a round, until it is within half a buffer
# of the branch that was latest before any padding. The target stays fixed,
# since a pad of about 12 ps can overshoot it and must not raise it. Hold is
# decided at the fast corner.
set pad_master [[$block findInst clk_root] getMaster]
set means [dict create]
dict for {branch head} $heads {
  dict set means $branch [expr {[dict get $offsets $branch] + [rise_arrival [$head findITerm A] fast]}]
}
set balance_target [tcl::mathfunc::max {*}[dict values $means]]
set pads [dict create]
set gains [dict create]
for {set round 0} {$round < 16} {incr round} {
  set padded {}
  dict for {branch head} $heads {
    set gain [expr {[dict exists $gains $branch] ? [dict get $gains $branch] : 12.0}]
    if {$balance_target - [dict get $means $branch] <= $gain / 2} {
      continue
    }
    set input [$head findITerm A]
    set net [$input getNet]
    dict incr pads $branch
    set name clk_branch_${branch}_pad[dict get $pads $branch]
    set pad [odb::dbInst_create $block $pad_master $name]
    set pad_net [odb::dbNet_create $block ${name}_out]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    unset_dont_touch [get_cells [$head getName]]
    $input disconnect
    $input connect $pad_net
    [$pad findITerm Y] connect $pad_net
    set_dont_touch [get_cells [list [$head getName] $name]]
    place_at $pad $input
    lappend padded $branch
  }
  if {![llength $padded]} {
    break
  }
  estimate_parasitics -placement
  foreach branch $padded {
    set mean [expr {[dict get $offsets $branch] + [rise_arrival [[dict get $heads $branch] findITerm A] fast]}]
    dict set gains $branch [expr {$mean - [dict get $means $branch]}]
    dict set means $branch $mean
  }
}
detailed_placement
estimate_parasitics -placement
dict for {branch head} $heads {
  set times [branch_arrivals $head]
  puts [format "Clock tree: branch %s with %d pad buffers, arrival %.1f to %.1f, mean %.1f ps at the fast corner" \
    $branch [expr {[dict exists $pads $branch] ? [dict get $pads $branch] : 0}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Pad the leaves that the tree builder left early
# Every register is a port register in the test modes, where scan_en reaches
# its SE pin, so every register must stay within 30 ps of the mean at every
# corner. A leaf 16 ps early at FF was 30 ps early at SS. Each leaf whose
# registers are more than leaf_threshold ahead of the mean at FF gets
# buffers of its driver's type ahead of that driver until it is within half
# a buffer of the mean.
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc leaf_offsets {} {
  set block [ord::get_db_block]
  set arrivals [dict get [::clock_arrival::sinks clk] fast]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set leaves [dict create]
  dict for {pin time} $arrivals {
    lassign [split [get_full_name $pin] /] inst_name term_name
    set driver [[driver_pin [[[$block findInst $inst_name] findITerm $term_name] getNet]] getInst]
    dict lappend leaves [$driver getName] [expr {$time - $mean}]
  }
  dict map {driver offsets} $leaves {expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}}
}
set leaf_threshold 12.0
set early_leaves [dict filter [leaf_offsets] script {driver offset} {expr {$offset < -$leaf_threshold}}]
set leaf_gains [dict create]
dict for {driver offset} $early_leaves {
  set before $offset
  set top [$block findInst $driver]
  for {set round 0} {$round < 4} {incr round} {
    set gain [expr {[dict exists $leaf_gains $driver] ? [dict get $leaf_gains $driver] : 12.0}]
    if {-$offset <= $gain / 2} {
      break
    }
    set input [$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    set master [expr {[regexp {^BUF} [[$top getMaster] getName]] ? [$top getMaster] : $pad_master}]
    set name clk_leaf_pad_[incr leaf_pads]
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block ${name}_out]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    $input disconnect
    $input connect $pad_net
    [$pad findITerm Y] connect $pad_net
    place_at $pad $input
    set top $pad
    estimate_parasitics -placement
    set new_offset [dict get [leaf_offsets] $driver]
    dict set leaf_gains $driver [expr {$new_offset - $offset}]
    set offset $new_offset
  }
  puts [format "Clock tree: leaf %s padded from %+.1f to %+.1f ps from the mean at the fast corner" $driver $before $offset]
}
detailed_placement

# Hang each SRAM clock pin on its shard's clock path
# A macro's clock pin sits at the outer edge of the macro row, up to some
# 200 um from its shard's branch head, and a wire of up to 84 um into its
# 25 fF pin would alone take some 70 ps at the fast corner. Each macro
# therefore gets two buffers: the last one on the row site nearest its pin,
# and ahead of it one beside the driver of the tree net that feeds it, so
# that the tap adds one pin to the tree and no wire. The feed is taken from
# the nets of the shard's clock path, from the leaf nearest the pin up to the
# port buffer: the deepest one at which the macro arrives at the fast corner
# by its target, sram_clock_lead ahead of the mean register, less a guard.
# The target is measured with every feed on its shard's half, near where
# most of them end, since the feeds load the nets that clock the registers
# too. Each macro is then hooked up once, in turn, and never moved again,
# since a search that moves feeds up and down can swing between two levels.
# The macro's clock-to-output (about 200 ps) keeps the read paths' hold safe
# behind the lead.
set sram_clock_lead 20.0
set sram_clock_guard 3.0

# The feed is a BUFx12, whose input is half that of the BUFx12f at the pin:
# eight feeds of BUFx12f on one net slowed that net's registers by 8 ps at
# FF.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hookups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {![regexp {^g_shard\\?\[(\d)\\?\]\.} $inst_name -> shard]} {
    utl::error FLW 935 "Macro $inst_name belongs to no shard."
  }
  set head_net [[[dict get $heads shard$shard] findITerm Y] getNet]
  set ::tree_nets [dict create]
  set ::tree_leaves {}
  walk_tree $head_net "" 0 0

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
  for {set net $leaf} {$net ne ""} {set net [lindex [dict get $::tree_nets $net] 0]} {
    if {![lindex [dict get $::tree_nets $net] 1]} {
      lappend feeds $net
    }
  }
  for {set net [[[dict get $heads shard$shard] findITerm A] getNet]} {[$net getName] ne "clk"} \
    {set net [[[[driver_pin $net] getInst] findITerm A] getNet]} {
    lappend feeds $net
  }
  lappend hookups [list $inst_name $pin $first $feeds]
}

# Measure the target with the feeds on the halves
foreach hookup $hookups {
  lassign $hookup inst_name pin first feeds
  set half_net [lsearch -inline -glob [lmap feed $feeds {$feed getName}] clk_half_*_out]
  set half_net [$block findNet $half_net]
  [$first findITerm A] connect $half_net
  place_at $first [driver_pin $half_net]
}
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::sinks clk] fast]
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "Clock tree: mean register arrival %.1f ps at the fast corner, SRAM target %.1f ps" \
  $mean_arrival $target]

# Hook the macros up one at a time
# Each macro tries the levels from its leaf upwards, with the macros before it
# already hooked up, and keeps the first one at which it arrives by the
# target less a guard. The guard covers the load that later feeds add to the
# nets above.
foreach hookup $hookups {
  lassign $hookup inst_name pin first feeds
  set input [$first findITerm A]
  set arrivals {}
  set chosen ""
  foreach feed $feeds {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed
    place_at $first [driver_pin $feed]
    estimate_parasitics -placement
    set arrival [rise_arrival $pin fast]
    lappend arrivals [format %.1f $arrival]
    if {$arrival <= $target - $sram_clock_guard} {
      set chosen $feed
      break
    }
  }
  puts "Clock tree: $inst_name at [join $arrivals {, }] ps from the leaf up"
  if {$chosen eq ""} {
    utl::error FLW 936 [format "Macro %s is late at every level of its clock path (%.1f ps at the top, target %.1f ps)." \
      $inst_name $arrival $target]
  }
}
global_connect
detailed_placement

# Log each macro against its target and stop on a late one
# The target is measured again, since the feeds load the nets above the
# registers too.
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::sinks clk] fast]
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "Clock tree: mean register arrival %.1f ps at the fast corner with the macros hooked up, SRAM target %.1f ps" \
  $mean_arrival $target]
set late 0
foreach hookup $hookups {
  lassign $hookup inst_name pin first feeds
  set arrival [rise_arrival $pin fast]
  set feed [[$first findITerm A] getNet]
  puts [format "Clock tree: %s clocked at %.1f ps, target %.1f ps, lead %.1f ps, from %s (level %d of %d above the leaf)" \
    $inst_name $arrival $target [expr {$mean_arrival - $arrival}] [$feed getName] \
    [lsearch -exact $feeds $feed] [expr {[llength $feeds] - 1}]]
  if {$arrival > $target} {
    incr late
  }
}
if {$late} {
  utl::error FLW 937 "$late macros are clocked after their target."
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

# Report hold across unit crossings before the repair
source [file join [file dirname [info script]] crossing_report.tcl]
report_crossing_hold $::env(REPORTS_DIR)/4_cts_crossings.rpt

# Repair setup and hold at both corners
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing_helper {*}$hold_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
set ::report_stem 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
