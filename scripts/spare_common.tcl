# Spare cells as flow/spares.tcl inserts them, for the checks and the inventory

# Cluster mix: type, cell, count and tie of the inputs
# A cluster within 20 um of a register of the ring node has six more delay
# cells, delay_2 to delay_7.
set spare_mix {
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
  tiehi TIEHIx1 1 {}
  tielo TIELOx1 1 {}
}
set spare_flavour R
set ring_delays 6
set ring_reach_um 20.0

# Registers below a clock net, through buffers, muxes and clock gates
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

# Centres (x y ...) of the ring node's registers on the ring clock, in DBU
proc ring_register_points {block} {
  set points {}
  set port [$block findBTerm ring_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return $points
  }
  foreach register [lsort -unique [registers_below [$port getNet] 0]] {
    if {[string match u_ring_node.* [$register getName]]} {
      set box [$register getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  return $points
}

# Distance from a point to the nearest of those centres, in DBU
proc nearest_register {points x y} {
  set nearest inf
  foreach {register_x register_y} $points {
    set nearest [expr {min($nearest, hypot($register_x - $x, $register_y - $y))}]
  }
  return $nearest
}
