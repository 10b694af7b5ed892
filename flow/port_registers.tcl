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

# Register that sign-off counts a clock's port budgets from at one scene
# Sign-off times each corner in a session of its own and takes the register
# nearest that corner's mean clock arrival, with the macros left out. The
# helper that the constraints source chooses across all scenes at once, and
# under the router it counts the macros' clock pins as registers.
proc reference_register {clock scene} {
  set arrivals [::clock_arrival::sinks $clock]
  if {![dict exists $arrivals $scene]} {
    error "no register arrival of $clock at scene $scene; is the clock tree built?"
  }
  set pins [dict create]
  dict for {pin time} [dict get $arrivals $scene] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set pins $pin $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  puts [format "Port budgets: %s counts from %s at %s, %.2f ps from the mean of %d registers" \
    $clock $name $scene $off [dict size $pins]]
  return $pin
}

# Read a mode's constraints with the port budgets counted as sign-off counts them
# Only for a built tree. The helper defines its own at_mean_arrival each time
# it is sourced, so source is wrapped while the constraints are read and
# replaces it after.
proc read_constraints_at_scene {sdc scene} {
  set ::clock_tree_built 1
  set ::reference_scene $scene
  rename ::source ::reference_source
  proc ::source {args} {
    set result [uplevel 1 [list ::reference_source {*}$args]]
    if {[info commands ::clock_arrival::sinks] ne ""} {
      proc ::at_mean_arrival {clock} {
        list -clock $clock -reference_pin [reference_register $clock $::reference_scene]
      }
    }
    return $result
  }
  catch {uplevel #0 [list ::reference_source $sdc]} message options
  rename ::source {}
  rename ::reference_source ::source
  return -options $options $message
}
