# Hold margins by class of end for the routed-design repair

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts hold_classes.tcl]

# Read a class's margin from the flow settings
# The routed stage takes the ROUTED_HOLD_MARGIN_ set, and a stage that times
# another mode names its own set in ::hold_margin_set.
if {![info exists ::hold_margin_set]} {
  set ::hold_margin_set ROUTED_HOLD_MARGIN
}
proc hold_margin {class} {
  set name ${::hold_margin_set}_[string toupper $class]
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "$name, the hold margin of class $class, is not set"
  }
  return $::env($name)
}

# Add each class's margin above the base's to the hold checks of its paths
# The repair takes one margin for all ends, the base class's. A path margin
# on the other classes' paths moves their ends by the difference, so that
# one repair pads each class to its own margin. Returns the classes that
# got one, for remove_hold_margins.
proc apply_hold_margins {base} {
  set applied [dict create]
  dict for {class words} [hold_class_paths $base] {
    set extra [expr {[hold_margin $class] - [hold_margin $base]}]
    if {$extra != 0} {
      set_path_margin -hold {*}$words $extra
      dict set applied $class $words
    }
  }
  return $applied
}

# Set the path margins back to zero
# unset_path_exceptions would also cut the paths out of the constraints' own
# exceptions, such as the hold cut on the scan inputs in func.
proc remove_hold_margins {applied} {
  dict for {class words} $applied {
    set_path_margin -hold {*}$words 0
  }
}

# Report the hold ends of each class at the fast corner against its margin
proc report_hold_classes {label} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    dict lappend found [hold_end_class $end] [list [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
  dict for {class ends} $found {
    set margin [hold_margin $class]
    set under [llength [lmap end $ends {expr {[lindex $end 0] < $margin ? 1 : [continue]}}]]
    lassign [lindex $ends 0] worst pin
    puts [format "Hold %s: %s: %d ends, %d under the margin of %s ps, worst %.2f ps at %s" \
      $label $class [llength $ends] $under $margin $worst $pin]
  }
}

# Class the hold buffers that are not in the list given, by the worst hold path through each
proc report_new_hold_buffers {label before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set counts [dict create]
  foreach inst [get_cells -quiet hold*] {
    if {[dict exists $known [get_full_name $inst]]} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -scenes fast -through $output -group_path_count 1]
    dict incr counts [expr {[llength $ends] ? [hold_end_class [lindex $ends 0]] : "untimed"}]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "Hold $label: $total hold buffers added[expr {$total ? ": [join [lmap {class count} $counts {list $class $count}] {, }]" : ""}]"
}
