# Slack through the changed pins

# Environment: LIBS, NETLIST, SPEF, SDC (func), MACROS, CORNER, PINS (the
# change's pin list), OUT (slack file); setup is read at SS, hold elsewhere
proc give_up {message} {
  puts "pin-slack FAIL: $message"
  exit 1
}
foreach name {LIBS NETLIST SPEF SDC MACROS CORNER PINS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {NETLIST SPEF SDC PINS} {
  if {![file exists $::env($name)]} {
    give_up "$name ($::env($name)) does not exist"
  }
}
set corner $::env(CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Read the corner's cells, the routed netlist and its parasitics
puts "pin-slack: $corner: reading $::env(NETLIST)"
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design phyllite_lru
read_spef $::env(SPEF)

# Leave the macros out of the mean clock arrival, as sign-off does
rename source ::pin_slack_source
proc source {args} {
  set result [uplevel 1 [list ::pin_slack_source {*}$args]]
  if {[info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} {
      return $::env(MACROS)
    }
  }
  return $result
}

# Constrain the functional mode on the built tree
set clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# Report the worst path through each pin
set pins_in [open $::env(PINS)]
set out [open $::env(OUT) w]
set count 0
while {[gets $pins_in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set name [lindex [split $line \t] 0]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    give_up "pin $name is not in the netlist"
  }
  # Report a pin held by a tie as constant
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $out "$name\tconstant"
    incr count
    continue
  }
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    give_up "no $side path passes $name"
  }
  set slack [expr {[get_property [lindex $ends 0] slack] * [sta::time_ui_sta 1] / 1e-12}]
  puts $out [format "%s\t%.1f" $name $slack]
  incr count
}
close $out
puts "pin-slack: $corner: $side slack of $count pins written to $::env(OUT)"
