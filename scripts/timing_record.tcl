# Worst paths and timing exceptions

# Run with: sta -no_splash -exit scripts/timing_record.tcl
# Environment: LIBS (the corner's Liberty files), NETLIST (routed netlist),
# SPEF (the corner's parasitics), SDC (the mode's constraints), MODE, CORNER,
# OUT (results folder)
proc give_up {message} {
  puts "timing-record FAIL: $message"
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

# Read the corner's cells and the routed netlist
puts "timing-record: $tag: reading the cells and $::env(NETLIST)"
foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    give_up "Liberty file $lib does not exist"
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design phyllite_lru

# Read the parasitics
proc read_parasitics {} {
  puts "timing-record: $::tag: reading $::env(SPEF)"
  if {![read_spef $::env(SPEF)]} {
    give_up "read_spef failed on $::env(SPEF)"
  }
}
read_parasitics

# Leave the macros out of the mean clock arrival, as sign-off does
# The helper that the SDC sources finds the macros through the layout
# database, which this session does not load, and would count their clock
# pins in the mean that the port budgets count from. Once the SDC has sourced
# it, the helper is given the macros' cell names from MACROS.
if {![info exists ::env(MACROS)] || [llength $::env(MACROS)] == 0} {
  give_up "MACROS is not set"
}
foreach macro $::env(MACROS) {
  if {![llength [get_lib_cells -quiet */$macro]]} {
    give_up "macro $macro has no Liberty cell"
  }
}
rename source ::timing_record_source
proc source {args} {
  set result [uplevel 1 [list ::timing_record_source {*}$args]]
  if {[info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} {
      return $::env(MACROS)
    }
  }
  return $result
}

# Constrain the mode
# The SDC's port budgets count from the built clock tree, which the helper it
# sources finds only with clock_tree_built set.
puts "timing-record: $tag: reading $::env(SDC)"
set clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a load set after them is timed wrongly
# until they are read once more
read_parasitics

# Name a clock, or none
proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

# Format a slack in ps
proc ps {slack} {
  format %+.1f [expr {$slack * [sta::time_ui_sta 1] / 1e-12}]
}

# Name the group of a path end
proc group_name {end} {
  expr {[$end is_path_delay] ? "path delay" : [clock_name [get_property $end endpoint_clock]]}
}

# Describe one path end on a line
proc path_line {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  format "%s ps %s -> %s (%s to %s)" [ps [get_property $end slack]] $start $finish $launch $capture
}

# Report the worst path of each group
set check(max) setup
set check(min) hold
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    give_up "no $check($side) path is timed"
  }
  foreach end $ends {
    puts "timing-record: worst $check($side) $tag [group_name $end]: [path_line $end]"
  }
  puts "timing-record: $check($side) $tag: [path_line [lindex $ends 0]]"
}

# Report the worst hold endpoints
set ends [find_timing_paths -path_delay min -group_path_count 12 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
foreach end [lrange $ends 0 11] {
  puts "timing-record: hold endpoint $tag: [path_line $end]"
}

# Show the stages of the worst path of each group
foreach side {max min} {
  puts "timing-record: stages of the worst $check($side) paths, $tag"
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# Set the SE pins of the unused spare flops apart
# A spare flop has its D, SI and SE tied and stands in no chain while its QN
# drives nothing. Once QN drives a net, its SE pin is counted like any other.
set spare_enables [dict create]
foreach cell [get_cells -quiet spare_*] {
  if {![string match SDF* [get_property $cell ref_name]]} continue
  set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
  if {[llength $output] != 1} {
    give_up "spare flop [get_full_name $cell] has no QN pin"
  }
  if {[get_nets -quiet -of_objects $output] ni {{} NULL}} continue
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"] {
    dict set spare_enables [get_full_name $pin] [sta::pin_sim_logic_value $pin]
  }
}
set spare_held [llength [lsearch -all -inline -not [dict values $spare_enables] X]]

# Count the scan enables that the case analysis holds
set enables [lmap pin [get_pins -hierarchical */SE] {
  expr {[dict exists $spare_enables [get_full_name $pin]] ? [continue] : $pin}
}]
set held [llength [lsearch -all -inline -not [lmap pin $enables {sta::pin_sim_logic_value $pin}] X]]
puts "timing-record: scan enable pins $tag: $held of [llength $enables] held constant;\
  [dict size $spare_enables] of unused spare flops apart, $spare_held of them held constant"

# Collect the exceptions as the timer holds them
# write_sdc gives each exception as one command with its objects resolved.
# Each is run again below by a proc of the same name, which records it.
set written [file join $::env(OUT) "${mode}_$corner.sdc"]
write_sdc -no_timestamp $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

namespace eval ::exception {
  variable found {}
  proc record {command arguments} {
    variable found
    set cuts both
    set from {}
    set to {}
    set throughs {}
    set plain {}
    while {[llength $arguments]} {
      set arguments [lassign $arguments word]
      switch -- $word {
        -setup {set cuts setup}
        -hold {set cuts hold}
        -ignore_clock_latency - -reset_path - -start - -end {}
        -from {set arguments [lassign $arguments from]; set from [concat {*}$from]}
        -to {set arguments [lassign $arguments to]; set to [concat {*}$to]}
        -through {set arguments [lassign $arguments through]; lappend throughs [concat {*}$through]}
        -comment {set arguments [lrange $arguments 1 end]}
        default {
          if {[string match -* $word]} {
            ::give_up "$command: option $word is not handled"
          }
          lappend plain $word
        }
      }
    }
    lappend found [dict create command $command cuts $cuts from $from to $to throughs $throughs \
      value [lindex $plain end]]
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} "record $command \$args"
  }
}

set cases {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} {
    namespace eval ::exception $line
  } elseif {[regexp {^set_case_analysis\s+(\S+)\s+(.*)$} $line -> value objects]} {
    lappend cases "[lindex [regexp -inline {\{([^\}]*)\}} $objects] 1] = $value"
  } elseif {[regexp {^(set_clock_groups|set_disable_timing)\s} $line]} {
    puts "timing-record: $tag: [lindex $line 0] is not counted below: $line"
    set uncounted 1
  }
}
puts "timing-record: case analysis $tag: [join $cases {, }]"

# Name the objects of a -from or -to list
proc object_names {objects} {
  if {![llength $objects]} {
    return any
  }
  set names {}
  foreach object $objects {
    if {[catch {get_name $object} name]} {
      set name [get_full_name $object]
    }
    lappend names $name
  }
  # A long list is given by the last part of its names
  if {[llength $names] > 8} {
    set kinds {}
    foreach name $names {
      dict incr kinds [expr {[string match */* $name] ? "*/[lindex [split $name /] end]" : "instances"}]
    }
    return "[llength $names] objects ([join [lmap {kind number} $kinds {list $kind $number}] {, }])"
  }
  join $names ,
}

# Name the input of a scan flop that the case analysis leaves unselected
# A scan flop captures SI while its SE pin is 1 and D while it is 0. Where the
# case analysis holds SE at a constant, the other input is never sampled in
# this mode, and an exception on it is proven by that constant. Anything else
# gives an empty answer.
proc unselected_input {pin} {
  set inst [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $inst ref_name]]} {
    return ""
  }
  set name [get_property $pin lib_pin_name]
  foreach other [get_pins -of_objects $inst] {
    if {[get_property $other lib_pin_name] eq "SE"} {
      set enable [sta::pin_sim_logic_value $other]
      if {$name eq "SI" && $enable eq "0"} {
        return "SI with SE held at 0"
      }
      if {$name eq "D" && $enable eq "1"} {
        return "D with SE held at 1"
      }
    }
  }
  return ""
}

# Count the endpoints that each exception covers
# The paths are looked up on the side that the exception leaves timed.
# An endpoint is inside one clock when its path starts and ends on the same
# clock. No exception here may cover one, unless the endpoint is a scan
# flop's input that the case analysis leaves unselected.
set counted 0
set distinct {}
set inside 0
set proven 0
foreach exception $::exception::found {
  dict with exception {}
  switch -- $command/$cuts {
    set_false_path/hold - set_max_delay/both - set_max_delay/setup - set_multicycle_path/setup -
    set_multicycle_path/both {set side max}
    set_false_path/setup - set_min_delay/both - set_min_delay/hold - set_multicycle_path/hold {set side min}
    default {give_up "$command covering $cuts: its endpoints can't be counted"}
  }
  set query [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $from]} {
    lappend query -from $from
  }
  if {[llength $to]} {
    lappend query -to $to
  }
  foreach through $throughs {
    lappend query -through $through
  }
  set ends {}
  set pins {}
  set pairs {}
  set own 0
  set unselected {}
  foreach end [find_timing_paths {*}$query] {
    set endpoint_pin [get_property $end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    if {[dict exists $ends $endpoint]} continue
    dict set ends $endpoint 1
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    dict incr pairs "$launch to $capture"
    dict incr pins [lindex [split $endpoint /] end]
    if {$launch eq $capture && $launch ne "none"} {
      set reason [unselected_input $endpoint_pin]
      if {$reason ne ""} {
        dict incr unselected $reason
      } else {
        incr own
        puts "timing-record: INSIDE ONE CLOCK $tag: $command covers $endpoint ($launch to $capture)"
      }
    }
    lappend distinct $endpoint
  }
  set count [dict size $ends]
  if {!$count} {
    give_up "$command -from [object_names $from] -to [object_names $to] covers no endpoint"
  }
  incr counted $count
  incr inside $own
  dict for {reason number} $unselected {
    incr proven $number
  }
  set name [string trim "$command[expr {$cuts eq {both} ? {} : " -$cuts"}] $value"]
  set reach "-from [object_names $from] -to [object_names $to]"
  if {[llength $throughs]} {
    append reach " -through ..."
  }
  set by_pair [join [lmap {pair number} $pairs {list $pair $number}] {, }]
  set by_pin [join [lmap {pin number} $pins {list $pin $number}] {, }]
  puts "timing-record: exception $tag: $name $reach: $count endpoints; by clocks: $by_pair; by pin: $by_pin"
  dict for {reason number} $unselected {
    puts "timing-record: proof $tag: $name covers $number endpoints inside one clock, each a scan flop's $reason, which this mode never samples"
  }

  # List the endpoints of each exception in a file of its own
  set listing [open [file join $::env(OUT) "${mode}_${corner}_exception_[incr listed].txt"] w]
  puts $listing "# $name $reach"
  foreach endpoint [lsort [dict keys $ends]] {
    puts $listing $endpoint
  }
  close $listing
}
set distinct [llength [lsort -unique $distinct]]
puts "timing-record: excepted endpoints $tag: $counted over [llength [set ::exception::found]] exceptions,\
  $distinct distinct, $inside inside one clock, $proven more on unselected scan inputs"

if {[info exists uncounted]} {
  give_up "the SDC holds exceptions of a kind that is not counted"
}
if {$inside} {
  give_up "$inside excepted endpoints are inside one clock: each needs a proof or a testbench assertion"
}
# Trace the scan enable tree
# Each SE pin of a scan flop or clock gate gets its depth, the number of
# buffers and inverters between the scan_en port and the pin.
proc enable_tree {} {
  set depth [dict create]
  set others 0
  set root [get_nets -quiet scan_en]
  if {![llength $root]} {
    give_up "the scan_en port has no net of its name"
  }
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set ref [get_property $inst ref_name]
      if {[get_property $pin lib_pin_name] eq "SE" && [regexp {^(SDF|ICG)} $ref]} {
        dict set depth [get_full_name $pin] $level
      } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        lappend queue [get_nets -of_objects $output] [expr {$level + 1}]
      } else {
        incr others
        puts "timing-record: scan_en reaches [get_full_name $pin] ($ref) through buffers"
      }
    }
  }
  list $depth $others
}

# Time both edges of scan_en at every enable pin
# Only a mode with scan_en free times these paths. Every SE pin must be an
# endpoint, on each edge and for setup and hold. This comes after the
# exceptions, whose check must decide a mode that frees scan_en by mistake.
if {$held < [llength $enables]} {
  lassign [enable_tree] depth others
  set pins [lmap pin $enables {get_full_name $pin}]
  set unreached [lmap pin $pins {expr {[dict exists $depth $pin] ? [continue] : $pin}}]
  set levels [lsort -integer -unique [dict values $depth]]
  puts "timing-record: scan_en tree $tag: [dict size $depth] SE pins at depth [lindex $levels 0] to\
    [lindex $levels end], $others other loads, [llength $unreached] SE pins not reached,\
    [dict size $spare_enables] SE pins of unused spare flops apart"
  foreach pin [lrange $unreached 0 4] {
    puts "timing-record: scan_en does not reach $pin"
  }
  if {$others || [llength $unreached]} {
    give_up "scan_en does not reach every SE pin through buffers alone"
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
      set timed [dict create]
      set worst [dict create]
      foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $depth $pin]} {
          give_up "scan_en is timed to $pin, which the tree walk did not reach"
        }
        dict set timed $pin 1
        set level [dict get $depth $pin]
        if {![dict exists $worst $level]} {
          dict set worst $level [get_property $end slack]
        }
      }
      if {[dict size $timed] != [dict size $depth]} {
        give_up "$check($side) of the $edge edge of scan_en is timed at [dict size $timed] of [dict size $depth] SE pins"
      }
      set end [lindex $ends 0]
      set pin [get_full_name [get_property $end endpoint]]
      puts "timing-record: scan_en $check($side) $edge $tag: [path_line $end], depth [dict get $depth $pin]"
      set by_depth [lmap level [lsort -integer [dict keys $worst]] {format "%d: %s" $level [ps [dict get $worst $level]]}]
      puts "timing-record: scan_en $check($side) $edge $tag by depth (worst ps): [join $by_depth {, }]"
    }
  }
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

puts "timing-record: $tag done"
