# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] spare_grid.tcl]

# Take the threshold flavour of most logic cells
set flavour_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavour_count] 0]
puts "Spares: logic cells by threshold flavour: $flavour_count; spares take $flavour"

# Find the ring node's registers on the ring clock's tree
proc registers_below {net depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $inst
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_below [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set ring_registers {}
foreach register [lsort -unique [registers_below [[$block findBTerm ring_clk] getNet] 0]] {
  if {[string match u_ring_node.* [$register getName]]} {
    lappend ring_registers $register
  }
}
if {[llength $ring_registers] == 0} {
  utl::error FLW 950 "No register of the ring node is clocked from ring_clk."
}
puts "Spares: [llength $ring_registers] registers of the ring node on the ring clock"

# Cluster mix
# Each entry is a type name, its cell, its count and the tie of its inputs.
# The inputs of the AND-type gates go high and all others low, and the
# flop's D, SI and SE are held low, so that it stands in no chain.
set mix {
  nand2 NAND2x1 2 high
  nor2 NOR2x1 2 low
  inv INVx1 2 low
  aoi22 AOI22x1 1 high
  oai21 OAI21x1 1 high
  xor2 XOR2x1 1 low
  ao22 AO22x1 1 high
  buf BUFx2 1 low
  flop SDFHx1 1 low
  delay HB4xp67 2 low
}
set ring_delays 6
set ring_reach [expr {20 * 1000}]

# Arrange a cluster in rows
# The flop and the wide gates take the row at the grid point, the small
# gates the row above, and a ring cluster's extra delay cells the row below.
# Each row is centred on the grid point.
proc cluster_rows {mix ring_count} {
  set wide {flop xor2 aoi22 ao22 tiehi}
  set upper {}
  set lower {}
  set ring {}
  foreach {type cell count tie} $mix {
    for {set index 0} {$index < $count} {incr index} {
      if {$type in $wide} {
        lappend upper [list $type $index $cell $tie]
      } else {
        lappend lower [list $type $index $cell $tie]
      }
    }
  }
  lappend upper [list tiehi 0 TIEHIx1 {}]
  lappend lower [list tielo 0 TIELOx1 {}]
  for {set index 2} {$index < 2 + $ring_count} {incr index} {
    lappend ring [list delay $index HB4xp67 low]
  }
  list 0 $upper 1 $lower -1 $ring
}

# Site grid of the rows
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin_y [lindex [$row getOrigin] 1]
set row_origin_x [lindex [$row getOrigin] 0]
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 951 "No row starts at y = $y."
}

# Insert the clusters
set clk_net [[$block findBTerm clk] getNet]
set inserted 0
set ring_clusters 0
dict for {prefix point} $spare_points {
  lassign $point x y

  # Give the clusters near the ring registers more delay cells
  set near_ring 0
  foreach register $ring_registers {
    set box [$register getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance <= $ring_reach} {
      set near_ring 1
      break
    }
  }
  incr ring_clusters $near_ring

  # Make the tie nets
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]

  # Place each row's cells side by side, centred on the grid point
  set grid_row_index [expr {int(floor(($y - $row_origin_y) / double($row_height)))}]
  foreach {offset cells} [cluster_rows $mix [expr {$near_ring ? $ring_delays : 0}]] {
    if {![llength $cells]} {
      continue
    }
    set width 0
    foreach entry $cells {
      incr width [[$db findMaster [lindex $entry 2]_ASAP7_75t_$flavour] getWidth]
    }
    set cell_y [expr {$row_origin_y + ($grid_row_index + $offset) * $row_height}]
    set cell_x [expr {$row_origin_x + round(($x - $width / 2.0 - $row_origin_x) / $site_width) * $site_width}]
    foreach entry $cells {
      lassign $entry type index cell tie
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
      $inst setOrient [row_orient $cell_y]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      incr inserted

      # Tie every input and leave every output open
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$type eq "tiehi"} {
            $iterm connect $high
          } elseif {$type eq "tielo"} {
            $iterm connect $low
          }
        } elseif {$type eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clk_net
        } elseif {$tie eq "high"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }

      # Keep repairs off the gates; the flop waits for the tree
      if {$type ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect
puts "Spares: inserted $inserted cells in [dict size $spare_points] clusters, $ring_clusters of them near the ring registers"
