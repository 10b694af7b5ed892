# Classes of hold ends

# Port groups
# A port takes the group of the first pattern that matches its name. The
# clocks and resets carry no hold check and belong to no group.
set ::hold_port_groups {
  ring {ring_in_* ring_out_*}
  request {req_*}
  other {rsp_* evict_* scan_*}
}

proc hold_port_group {name} {
  foreach {group patterns} $::hold_port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  error "port $name is in no port group"
}

# Name the class of a hold path from its ends and capturing clock
# A path from an input port takes the port's class, and a path to an output
# port the port's, before any other rule. A scan link is a path from a
# register to an SI pin.
proc hold_class {start finish capture} {
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  if {![string match */* $start_name]} {
    return "[hold_port_group $start_name]_inputs"
  }
  if {![string match */* $finish_name]} {
    return "[hold_port_group $finish_name]_outputs"
  }
  if {[[[[sta::sta_to_db_pin $finish] getInst] getMaster] isBlock]} {
    return memory_inputs
  }
  if {[get_property $finish lib_pin_name] eq "SI"} {
    return scan_links
  }
  if {$capture in {NULL {}}} {
    error "hold end $finish_name has no capturing clock"
  }
  return "[get_name $capture]_registers"
}

proc hold_end_class {end} {
  hold_class [get_property $end startpoint] [get_property $end endpoint] [get_property $end endpoint_clock]
}

# List the objects that bound each class's paths
# Returns a dict of class and the -from and -to words that select its paths,
# for the classes that the loaded mode times, all but the class named base,
# which takes whatever no other entry selects.
proc hold_class_paths {base} {
  set classes [dict create]
  foreach {group patterns} $::hold_port_groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $patterns] {
      if {[hold_port_group [get_full_name $port]] ne $group} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    if {[llength $inputs]} {
      dict set classes ${group}_inputs [list -from $inputs]
    }
    if {[llength $outputs]} {
      dict set classes ${group}_outputs [list -to $outputs]
    }
  }

  set memory_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend memory_pins $pin
      }
    }
  }
  if {[llength $memory_pins]} {
    dict set classes memory_inputs [list -from [all_registers] -to $memory_pins]
  }

  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs]} {
    dict set classes scan_links [list -from [all_registers] -to $scan_inputs]
  }

  # The clock gates are no registers, but their enables end such paths too
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach clock [all_clocks] {
    set registers [all_registers -clock $clock]
    set ends $registers
    foreach gate $gates {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      if {$clock in [get_property $pin clocks]} {
        lappend ends $gate
      }
    }
    dict set classes "[get_name $clock]_registers" [list -from $registers -to $ends]
  }

  if {![dict exists $classes $base]} {
    error "the loaded mode times no class $base"
  }
  return [dict remove $classes $base]
}
