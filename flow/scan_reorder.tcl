# Scan chain order by clock leaf

# Sourced by the tree step once the tree is built, before timing repair.
# The chains were stitched after global placement by place alone
# (scan_stitch.tcl), so consecutive flops often hang on different clock
# leaves. Such a link carries the skew between the two leaves and the
# on-chip variation of all the clock path that the two flops do not share,
# and at the fast corner that put a third of the core links under the hold
# margin. Here each chain is reordered so that consecutive flops share a
# leaf, the net that drives their clock pins, wherever the wire allows. The
# chains keep their flops, their lock-up latches and both ends of every run
# between latches, so the ports, the latches and the flops beside them stay
# where the stitch put them. Only SI pins are reconnected; a buffer or
# inverter left driving nothing is removed.

set block [ord::get_db_block]
set chain_count 8

proc reorder_error {message} {
  utl::error FLW 940 "Scan reorder: $message"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The flop or port that drives a scan input, and the latches passed
# The walk goes back through buffers, inverters and lock-up latches.
proc scan_source {net} {
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $passed]
      }
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      reorder_error "net [$net getName] on a scan path has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list "flop [$inst getName]" $passed]
    }
    if {[string match DLL* $master]} {
      lappend passed $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      reorder_error "a scan path passes [$inst getName] ($master)"
    }
  }
  reorder_error "a scan path is deeper than 64 cells"
}

# Map each scan source to the flop whose SI it drives
set following [dict create]
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  # Count a spare flop apart while its output drives nothing
  if {[string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
    incr spare_count
    continue
  }
  incr flop_count
  lassign [scan_source [[$inst findITerm SI] getNet]] source passed
  if {[dict exists $following $source]} {
    reorder_error "$source drives two scan inputs"
  }
  dict set following $source [list $inst $passed]
}

# Walk each chain into runs, cut at the lock-up latches
set chains {}
set walked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source "port scan_in\[$chain\]"
  set runs {}
  set run {}
  while {[dict exists $following $source]} {
    lassign [dict get $following $source] inst passed
    if {[llength $passed] && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    incr walked
    set source "flop [$inst getName]"
  }
  lappend runs $run
  lappend chains $runs
}
if {$walked != $flop_count} {
  reorder_error "the chains hold $walked of $flop_count scan flops"
}
puts "Scan reorder: $walked scan flops on the chains, $spare_count spare flops apart"

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}
proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc gap {a b} {
  lassign [place_of $a] ax ay
  lassign [place_of $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc run_length {run} {
  set total 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    incr total [gap [lindex $run [expr {$index - 1}]] [lindex $run $index]]
  }
  return $total
}
proc leaf_changes {run} {
  set changes 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    if {[leaf [lindex $run [expr {$index - 1}]]] ne [leaf [lindex $run $index]]} {
      incr changes
    }
  }
  return $changes
}

# Reorder the inside of one run
# The flops of one leaf that lie close together in the stitched order form a
# group; a leaf whose flops lie further apart than scan_index_window in that
# order
# gives several groups, so that no link doubles back along the strip. The
# groups keep the order of their mean place in the stitched order, and each
# is walked by nearest neighbour from the flop nearest the end of the group
# before.
set ::scan_index_window 64
proc reorder_run {run} {
  if {[llength $run] < 4} {
    return $run
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set inside [lrange $run 1 end-1]
  set open [dict create]
  set groups {}
  set index 0
  foreach inst $inside {
    set key [leaf $inst]
    if {[dict exists $open $key] && $index - [dict get $open $key last] <= $::scan_index_window} {
      set group [dict get $open $key group]
    } else {
      set group [llength $groups]
      lappend groups {}
    }
    lset groups $group [concat [lindex $groups $group] [list [list $index $inst]]]
    dict set open $key [dict create group $group last $index]
    incr index
  }
  set ranked {}
  foreach group $groups {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $group]}] [lmap member $group {lindex $member 1}]]
  }
  set order [list $first]
  foreach entry [lsort -real -index 0 $ranked] {
    set left [lindex $entry 1]
    while {[llength $left]} {
      set from [lindex $order end]
      set best 0
      set best_gap [gap $from [lindex $left 0]]
      for {set at 1} {$at < [llength $left]} {incr at} {
        set length [gap $from [lindex $left $at]]
        if {$length < $best_gap} {
          set best $at
          set best_gap $length
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  return $order
}

# Remove a buffer or inverter chain that drives nothing any more
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      return
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::pruned
    set net $input
  }
}

# Connect each reordered flop's SI to its new predecessor's QN
# The first flop of each run keeps its source: a port, a latch or the flop
# before the latch.
set ::pruned 0
set before_length 0
set after_length 0
set before_changes 0
set after_changes 0
set moved 0
foreach runs $chains {
  foreach run $runs {
    set order [reorder_run $run]
    incr before_length [run_length $run]
    incr after_length [run_length $order]
    incr before_changes [leaf_changes $run]
    incr after_changes [leaf_changes $order]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order [expr {$index - 1}]]
      if {$previous eq [lindex $run [expr {[lsearch -exact $run $inst] - 1}]]} {
        continue
      }
      set qn [[$previous findITerm QN] getNet]
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $qn
      prune $old
      incr moved
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Scan reorder: %d links reconnected, %d buffers and inverters removed" $moved $::pruned]
puts [format "Scan reorder: links between clock leaves %d before, %d after" $before_changes $after_changes]
puts [format "Scan reorder: chain length %.0f um before, %.0f um after" \
  [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
