# Hold buffers by class of path, and the scan links with their clock skew

# Run with: sta -no_splash -exit scripts/hold_buffers.tcl
# Environment: LIBS (the corner's Liberty files), NETLIST (routed netlist),
# SPEF (the corner's parasitics), SDC (the mode's constraints), MODE, CORNER,
# OUT (results folder), USED_SPARES (set when a change takes spares).
# Writes OUT/buffers_MODE_CORNER.txt (one line for each
# hold buffer: its class in this mode, the worst path through it and the
# units at the path's two ends) and
# OUT/links_MODE_CORNER.txt (one line for each scan link). A class's spaces
# are written as +. With USED_SPARES, the spare delay cells in use are
# written alike to OUT/spare_delays_MODE_CORNER.txt. The classes of the
# modes are merged by scripts/hold_buffers.py.
proc give_up {message} {
  puts "hold-buffers FAIL: $message"
  exit 1
}
foreach name {LIBS NETLIST SPEF SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {NETLIST SPEF SDC OUT} {
  if {![file exists $::env($name)]} {
    give_up "$name ($::env($name)) does not exist"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set tag "$mode $corner"

foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    give_up "Liberty file $lib does not exist"
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design phyllite_lru
proc read_parasitics {} {
  if {![read_spef $::env(SPEF)]} {
    give_up "read_spef failed on $::env(SPEF)"
  }
}
read_parasitics
set clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
# A load set by the SDC is timed wrongly until the parasitics are read again
read_parasitics

# Hold buffers: the repairs' cells and the ring reset's delay chain
proc is_hold_buffer {name} {
  regexp {^(hold|ring_reset_delay)[0-9]+$} $name
}

# A time in the user's unit, or in seconds, in ps
proc ps {time} {
  format %.1f [expr {$time * [sta::time_ui_sta 1] / 1e-12}]
}
proc seconds_ps {seconds} {
  format %.1f [expr {$seconds / 1e-12}]
}
proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}
proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}
proc driver_of {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Find the unused spare flops
# A spare flop has its D, SI and SE tied and stands in no chain while its QN
# drives nothing, so its clock pin and its SI are counted apart. Once QN
# drives a net it is counted like any other flop.
set spare_flops [dict create]
foreach cell [get_cells -quiet spare_*] {
  if {![string match SDF* [get_property $cell ref_name]]} continue
  set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
  if {[llength $output] != 1} {
    give_up "spare flop [get_full_name $cell] has no QN pin"
  }
  if {[get_nets -quiet -of_objects $output] in {{} NULL}} {
    dict set spare_flops [get_full_name $cell] 1
  }
}

# Trace the clock trees
# Each register clock pin is given the tree that reaches it: the ring tree
# below the ring clock mux, or the core tree from clk. The walk passes
# buffers, inverters, the mux and the clock gates.
set mux_output [get_pins -quiet u_ring_clock_mux.u_mux/Y]
if {![llength $mux_output]} {
  give_up "the ring clock mux u_ring_clock_mux.u_mux is not in the netlist"
}
set mux_net [get_full_name [get_nets -of_objects $mux_output]]
array set tree_of {}
proc walk {net tree} {
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set ref [get_property $inst ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp {^(SDF|DFF|DLL|DHL)} $ref] && $lib_pin in {CLK}} {
        set ::tree_of([get_full_name $inst]) $tree
        continue
      }
      if {[string match fakeram* $ref]} {
        set ::tree_of([get_full_name $inst]) $tree
        continue
      }
      if {[get_full_name $inst] eq "u_ring_clock_mux.u_mux" && $tree eq "core"} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|AO22|ICG)} $ref] && ([string match ICG* $ref] ? $lib_pin eq "CLK" : 1)} {
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend queue [get_full_name $next]
          }
        }
      }
    }
  }
}
walk $mux_net ring
walk clk core
walk ring_clk ring
set counts [dict create]
set spares_clocked 0
foreach {inst tree} [array get tree_of] {
  if {[dict exists $spare_flops $inst]} {
    incr spares_clocked
    continue
  }
  dict incr counts $tree
}
puts "hold-buffers: $tag: clock pins by tree: $counts;\
  [dict size $spare_flops] unused spare flops apart, $spares_clocked of them on a tree"

# Clock arrival at each register, midway between early and late
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {name seconds} $corners {
      dict set arrival [get_full_name [get_cells -of_objects $pin]] $seconds
    }
  }
}

# Scan links
# Each SI pin is traced back through buffers and inverters to the flop,
# latch or port that drives it. The hold buffers and the other buffers and
# inverters on the way are counted.
proc clock_net {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set net [get_nets -quiet -of_objects $pin]
      return [expr {$net ni {{} NULL} ? [get_full_name $net] : "none"}]
    }
  }
  return "none"
}
set links [open [file join $::env(OUT) "links_${mode}_$corner.txt"] w]
puts $links "# to from to_tree from_tree hold_buffers other_buffers skew_ps si_slack_ps same_leaf buffers"
set link_count 0
set spare_inputs 0
foreach si [get_pins -hierarchical */SI] {
  set to_cell [get_cells -of_objects $si]
  set from_cell ""
  set to [get_full_name $to_cell]
  if {[dict exists $spare_flops $to]} {
    incr spare_inputs
    continue
  }
  set net [get_nets -of_objects $si]
  set holds {}
  set others 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set from [get_full_name $net]
      set from_tree port
      break
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $ref]} {
      if {[is_hold_buffer [get_full_name $inst]]} {
        lappend holds [get_full_name $inst]
      } else {
        incr others
      }
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
      continue
    }
    set from [get_full_name $inst]
    set from_cell $inst
    set from_tree [expr {[info exists tree_of($from)] ? $tree_of($from) : "none"}]
    break
  }
  set to_tree [expr {[info exists tree_of($to)] ? $tree_of($to) : "none"}]
  if {[dict exists $arrival $to] && [dict exists $arrival $from]} {
    set skew [seconds_ps [expr {[dict get $arrival $to] - [dict get $arrival $from]}]]
  } else {
    set skew na
  }
  set slack [get_property $si slack_min]
  set slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [ps $slack] : "untimed"}]
  set same_leaf [expr {$from_cell ne "" && [clock_net $from_cell] eq [clock_net $to_cell]}]
  puts $links "$to $from $to_tree $from_tree [llength $holds] $others $skew $slack $same_leaf [join $holds ,]"
  incr link_count
}
close $links
puts "hold-buffers: $tag: $link_count scan links written, $spare_inputs SI pins of unused spare flops apart"

# Hold buffers by the worst hold path through them
# The units of a path's ends follow the tree step's crossing report.
source [file join [file dirname [info script]] .. flow crossing_report.tcl]
proc port_class {name} {
  foreach {prefix class} {req_ "request port" rsp_ "response port" evict_ "eviction port"
      ring_in_ "ring port" ring_out_ "ring port" scan_ "scan port" rst_n "reset" ring_rst_n "reset"} {
    if {[string match $prefix* $name]} {
      return $class
    }
  }
  return "other port"
}
proc is_macro_pin {pin} {
  if {[catch {get_cells -of_objects $pin} inst] || ![llength $inst]} {
    return 0
  }
  string match fakeram* [get_property $inst ref_name]
}

# Class of a buffer and its line: the worst hold path through it
proc buffer_class {inst} {
  set name [get_full_name $inst]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list untimed "$name untimed na na na na na na na"]
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $finish]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  if {[string match */SI $end_name]} {
    set to [get_full_name [get_cells -of_objects $finish]]
    set class "scan link into the [expr {[info exists ::tree_of($to)] ? $::tree_of($to) : {unknown}}] tree"
  } elseif {![string match */* $start_name]} {
    set class "[port_class $start_name] input"
  } elseif {![string match */* $end_name]} {
    set class "[port_class $end_name] output"
  } elseif {[is_macro_pin $finish]} {
    set class "memory input pin"
  } elseif {[is_macro_pin $start]} {
    set class "memory output pin"
  } else {
    set class "register to register, $capture"
  }
  list $class "$name [string map {{ } +} $class] [ps [get_property $end slack]] $start_name $end_name $launch $capture\
 [register_unit $start_name] [register_unit $end_name]"
}

set buffers [open [file join $::env(OUT) "buffers_${mode}_$corner.txt"] w]
puts $buffers "# buffer class slack_ps start end launch capture start_unit end_unit"
set classes [dict create]
foreach inst [get_cells {hold* ring_reset_delay*}] {
  if {![is_hold_buffer [get_full_name $inst]]} {
    continue
  }
  lassign [buffer_class $inst] class line
  dict incr classes $class
  puts $buffers $line
}
close $buffers
dict for {class count} $classes {
  puts "hold-buffers: $tag: $class: $count"
}

# Spare delay cells in use, apart from the hold buffers
# A spare delay cell is in use once its output is on a net.
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set spare_delays [open [file join $::env(OUT) "spare_delays_${mode}_$corner.txt"] w]
  puts $spare_delays "# spare class slack_ps start end launch capture start_unit end_unit"
  set in_use 0
  foreach inst [get_cells -quiet spare_*_delay_*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_nets -quiet -of_objects $output] in {{} NULL}} {
      continue
    }
    lassign [buffer_class $inst] class line
    puts $spare_delays $line
    incr in_use
  }
  close $spare_delays
  puts "hold-buffers: $tag: $in_use spare delay cells in use, listed apart"
}
puts "hold-buffers: $tag done"
