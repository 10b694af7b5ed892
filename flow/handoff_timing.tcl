# Hand-off timing views, constraints and port figures

# Read the libraries of the session's corners
# The SRAMs have a typical view only, which serves at every corner.
set corners $::env(HANDOFF_CORNERS)
set cell_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

# Read the routed design and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing view of the one corner, the constraints, or the port figures
# With several corners in one session the fast view took the slow corner's
# clock-to-output, which hides hold misses at the top, so a view is written
# only from a session of its own corner.
set design $::env(DESIGN_NAME)
if {[info exists ::env(HANDOFF_LIB)]} {
  if {[llength $corners] != 1} {
    error "a timing view needs a session with one corner, not $corners"
  }
  write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] -cell_name $design \
    $::env(HANDOFF_LIB)
  puts "Hand-off: wrote $::env(HANDOFF_LIB)"
} elseif {[info exists ::env(HANDOFF_OUT_SDC)]} {
  write_sdc $::env(HANDOFF_OUT_SDC)

  # Let the input drivers resolve at every corner
  # The writer names the first corner's library on each driver, which a
  # session of another corner lacks.
  set channel [open $::env(HANDOFF_OUT_SDC)]
  set text [read $channel]
  close $channel
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set channel [open $::env(HANDOFF_OUT_SDC) w]
  puts -nonewline $channel $text
  close $channel
  puts "Hand-off: wrote $::env(HANDOFF_OUT_SDC), with $drivers input drivers for every corner"
} else {
  if {[llength $corners] != 1} {
    error "port figures need a session with one corner, not $corners"
  }

  # List the timed data ports with their clock
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set clock_names [lmap clock $clock_ports {get_full_name $clock}]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set domains [get_property $port clock_domains]
    if {$name in $clock_names || [llength $domains] == 0} continue
    if {[llength $domains] > 1} {
      error "$name is timed on several clocks: [lmap clock $domains {get_name $clock}]"
    }
    lappend ports [list $port $name [get_property $port direction] [get_name [lindex $domains 0]]]
  }

  # Take the slack of each port under the mode's budgets
  foreach entry $ports {
    lassign $entry port name
    set budget($name) [list [get_property $port slack_max] [get_property $port slack_min]]
  }

  # Take the mean clock arrival at the registers
  set figures [open $::env(HANDOFF_PORTS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $figures [join [list arrival $name [format %.2f [mean_clock_arrival $name]]] \t]
  }

  # Time every port from the edge at its own clock pin
  # With zero port delays and no uncertainty, an input's setup and hold times
  # and an output's clock-to-output times follow from its slacks alone.
  unset_clock_uncertainty [all_clocks]
  foreach entry $ports {
    lassign $entry port name direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  foreach entry $ports {
    lassign $entry port name direction clock
    set period [get_property [get_clocks $clock] period]
    set late [expr {$period - [get_property $port slack_max]}]
    set early [get_property $port slack_min]
    if {$direction eq "input"} {
      set early [expr {-$early}]
    }
    puts $figures [join [list port $name $direction $clock {*}[lmap value [concat $budget($name) $late $early] \
      {format %.2f $value}]] \t]
  }
  close $figures
  puts "Hand-off: wrote the figures of [llength $ports] ports to $::env(HANDOFF_PORTS)"
}
