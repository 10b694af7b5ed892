# Hold ends of a routed layout as the routed stages time them

# Run through the stock flow's run target, with HOLD_DESIGN and HOLD_SDC (a
# database and constraints in the results folder), HOLD_MODE, HOLD_ENDS (the
# list to write) and, where the stage reads its constraints again after
# extraction, HOLD_REREAD (that file). scripts/hold_correlation.py compares
# the list with sign-off's.
foreach name {HOLD_DESIGN HOLD_SDC HOLD_MODE HOLD_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold-correlation FAIL: $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/port_registers.tcl
source $project/scripts/hold_classes.tcl

# Load the layout under the mode's constraints
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DESIGN) $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Extract every net exactly, as the routed stages do
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)

# Read the constraints again where the stage does
if {[info exists ::env(HOLD_REREAD)] && $::env(HOLD_REREAD) ne ""} {
  read_constraints_at_scene $::env(HOLD_REREAD) fast
  set_propagated_clock [all_clocks]
}

# Note the reference register of each clock's port budgets
set written $::env(HOLD_ENDS).sdc
write_sdc -no_timestamp $written
set stream [open $written]
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line \
    {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} [read $stream]] {
  dict set references $clock $pin
}
close $stream

# Write each hold end at the fast corner with its worst path
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {![llength $ends]} {
  puts "hold-correlation FAIL: $::env(HOLD_MODE) times no hold end"
  exit 1
}
set out [open $::env(HOLD_ENDS).part w]
puts $out "# mode $::env(HOLD_MODE) design $::env(HOLD_DESIGN) constraints $::env(HOLD_SDC)"
set hold_buffers [lsearch -all -regexp [lmap inst [get_cells -quiet hold*] {get_full_name $inst}] {^hold[0-9]+$}]
puts $out "# hold_buffers [llength $hold_buffers]"
dict for {clock pin} $references {
  puts $out "# reference $clock $pin"
}
puts $out "# class end start launch capture slack_ps"
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $out [join [list [hold_end_class $end] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] \
    [expr {$launch in {NULL {}} ? "none" : [get_name $launch]}] \
    [expr {$capture in {NULL {}} ? "none" : [get_name $capture]}] \
    [format %.3f [get_property $end slack]]] \t]
}
close $out
file rename -force $::env(HOLD_ENDS).part $::env(HOLD_ENDS)
puts "hold-correlation: $::env(HOLD_MODE): [llength $ends] hold ends written to $::env(HOLD_ENDS)"
