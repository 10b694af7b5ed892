# Core clock tree top

set block [ord::get_db_block]
set db [ord::get_db]

# Find the band between the macro rows
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_y [expr {($band_bottom + $band_top) / 2}]

# Assign each clk sink to a branch
# The ring clock mux hangs on the west half. It carries clk in the test modes
# only, where the ring tree behind it makes up the branch below. The counter
# transfer's holding gate stays with the rest of its branch: one level up it
# clocked its registers 65 ps ahead of the mean at SS, and in the test modes
# every register must stay within 30 ps.
set branch_of_unit {
  u_req_stage west_logic
  u_hash_unit west_logic
  u_core_start west_logic
  u_core_reset west_logic
  u_config_cdc west_logic
  u_counter_cdc west_logic
  u_rsp_merge east_logic
  u_evict_merge east_logic
}
set half_of_branch {
  shard0 west shard1 west west_logic west
  shard2 east shard3 east east_logic east
}
set early_sinks {u_ring_clock_mux.u_mux}
set clk_net [[$block findBTerm clk] getNet]
set sinks [dict create]
set spare_flops {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {[string match spare_* $name]} {
    lappend spare_flops $iterm
    continue
  }
  if {$name in $early_sinks} {
    set branch [dict get $half_of_branch west_logic]
  } elseif {[regexp {^g_shard\\?\[(\d)\\?\]\.} $name -> shard]} {
    set branch shard$shard
  } elseif {[dict exists $branch_of_unit [lindex [split $name .] 0]]} {
    set branch [dict get $branch_of_unit [lindex [split $name .] 0]]
  } else {
    utl::error FLW 940 "Clock sink $name belongs to no branch."
  }
  dict lappend sinks $branch $iterm
}
foreach name $early_sinks {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 941 "Clock sink $name is missing."
  }
}

# Give each spare flop the branch of the nearest register
# A spare flop is clocked like the registers around it, so that a later
# change that uses it meets their clock.
proc centre_of_inst {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed_sinks {}
dict for {branch iterms} $sinks {
  if {$branch in {west east}} {
    continue
  }
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend placed_sinks [list $branch {*}[centre_of_inst [$iterm getInst]]]
  }
}
foreach iterm $spare_flops {
  lassign [centre_of_inst [$iterm getInst]] x y
  set nearest {}
  set nearest_distance inf
  foreach entry $placed_sinks {
    lassign $entry branch sink_x sink_y
    set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $branch
      set nearest_distance $distance
    }
  }
  dict lappend sinks $nearest $iterm
}
puts "Clock tree: gave [llength $spare_flops] spare flops the branch of the nearest register"

# Weigh each sink by the registers that it clocks
proc clocked_registers {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set count [clocked_registers $iterm]
    set sum_x [expr {$sum_x + $count * $x}]
    set sum_y [expr {$sum_y + $count * $y}]
    incr weight $count
  }
  list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
}

# Add a clock buffer and its output net
# The net takes a name of its own, since nets and instances share one name
# space in the netlist, and a parasitics file that names both alike left
# sign-off with no parasitics on those nets.
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the trunk
# The port buffer stands at the band's edge above the clk pin, and the root
# in the middle of the band. Each half sits at the centre of its branches,
# and each branch head at the centre of its registers, so that the paths
# into and out of a shard share the clock path down to their half.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set port_buffer [add_buffer clk_port_buffer $trunk_master $pin_x [expr {$band_bottom + 1000}] $clk_net]
set root [add_buffer clk_root $trunk_master $band_x $band_y [[$port_buffer findITerm Y] getNet]]
set root_net [[$root findITerm Y] getNet]

set heads {}
foreach half {west east} {
  set centres {}
  foreach {branch side} $half_of_branch {
    if {$side eq $half} {
      dict set centres $branch [centre_of [dict get $sinks $branch]]
    }
  }
  set half_x [expr {round([tcl::mathop::+ {*}[lmap {branch xy} $centres {lindex $xy 0}]] / [dict size $centres])}]
  set half_y [expr {round([tcl::mathop::+ {*}[lmap {branch xy} $centres {lindex $xy 1}]] / [dict size $centres])}]
  set half_inst [add_buffer clk_half_$half $trunk_master $half_x $half_y $root_net]
  set half_net [[$half_inst findITerm Y] getNet]
  dict for {branch xy} $centres {
    set head [add_buffer clk_branch_$branch $trunk_master {*}$xy $half_net]
    dict set heads $branch $head
  }
  if {[dict exists $sinks $half]} {
    foreach iterm [dict get $sinks $half] {
      $iterm disconnect
      $iterm connect $half_net
    }
  }
}

# Move the sinks to their branch heads
dict for {branch head} $heads {
  set head_net [[$head findITerm Y] getNet]
  foreach iterm [dict get $sinks $branch] {
    $iterm disconnect
    $iterm connect $head_net
  }
}
set loads 0
foreach iterm [$clk_net getITerms] {
  incr loads [$iterm isInputSignal]
}
if {$loads != 1} {
  utl::error FLW 942 "The clk port drives $loads loads after the trunk was built."
}
foreach inst [list $port_buffer $root [$block findInst clk_half_west] [$block findInst clk_half_east] {*}[dict values $heads]] {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# Keep the tree builder off the trunk
# It builds the whole tree below the branch heads, gated trees included, and
# balances each gate's tree against the rest of its branch.
set_cts_config -skip_nets [list clk clk_port_buffer_out clk_root_out clk_half_west_out clk_half_east_out]
dict for {branch head} $heads {
  lassign [$head getLocation] x y
  puts [format "Clock tree: branch %s head at (%.1f, %.1f) with %d sinks" $branch \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength [dict get $sinks $branch]]]
}
