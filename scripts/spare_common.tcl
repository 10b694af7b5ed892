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

# Spares that a change takes, from USED_SPARES
# The list has one spare a line: gate, spare, cell, x and y in um, separated
# by tabs. Without USED_SPARES no spare is in use. The dict returned maps
# each spare to its gate, cell, x and y; an unreadable list is an error.
proc read_used_spares {} {
  set used [dict create]
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return $used
  }
  set path $::env(USED_SPARES)
  if {[catch {open $path} channel]} {
    error "can't read the list of used spares $path"
  }
  set lines [split [read $channel] "\n"]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields gate spare cell x y
    if {[llength $fields] != 5 || ![regexp {^spare_x\d\d_y\d_[a-z0-9]+_\d+$} $spare]
        || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path:$number: \"$line\" is not \"gate spare cell x_um y_um\""
    }
    if {[dict exists $used $spare]} {
      error "$path:$number: $spare is listed twice"
    }
    dict set used $spare [list $gate $cell $x $y]
  }
  if {[dict size $used] == 0} {
    error "$path lists no spare"
  }
  return $used
}

# Outputs of a cell that drive a net, as "net from pin"
proc spare_outputs_driven {inst} {
  set driven {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driven "[$net getName] from [[$iterm getMTerm] getName]"
    }
  }
  return $driven
}

# Faults of a used spare as logic
# Every output must drive a load and every input must be on a net, which
# may be the cluster's tie net where the change holds an input there. The
# cell and place must be those of the list.
proc used_spare_faults {inst entry dbu} {
  lassign $entry gate cell x y
  set name [$inst getName]
  set faults {}
  if {[[$inst getMaster] getName] ne $cell} {
    lappend faults "used spare $name ($gate) is [[$inst getMaster] getName], listed as $cell"
  }
  lassign [$inst getLocation] here_x here_y
  if {abs($here_x - round($x * $dbu)) > 0 || abs($here_y - round($y * $dbu)) > 0} {
    lappend faults [format "used spare %s (%s) stands at (%.3f, %.3f) um, listed at (%.3f, %.3f)" \
      $name $gate [expr {$here_x / double($dbu)}] [expr {$here_y / double($dbu)}] $x $y]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [$other getInst] ne $inst} {
            incr loads
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "OUTPUT"} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        lappend faults "used spare $name ($gate) drives nothing from $pin"
      }
    } elseif {$net eq "NULL"} {
      lappend faults "used spare $name ($gate) has $pin open"
    }
  }
  return $faults
}
