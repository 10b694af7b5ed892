# Registers on port paths

proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Walk forward from each input that has a budget and back from each output,
# through logic, to the first registers. Returns a dict keyed by their names.
proc port_registers {block} {
  set unbudgeted {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $unbudgeted || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }

  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return $found
}
