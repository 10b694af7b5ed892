# Capture-mode hold repair after the clock tree

# Load the shift-repaired tree under the capture constraints
# Only this mode times scan_en, from its port through the enable tree to the
# SE pins of the scan flops and the test enables of the clock gates. The
# shallow branches near the port are the hold risk at the fast corner. The
# D and SI paths are timed as in shift mode, which the step before has
# padded, so a miss here is on the enable tree.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_shift_hold.odb 4_3_capture.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bar the same cells as the flow, but for the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]

# Report the enable tree before the repair
set enable [get_ports scan_en]
puts "Capture hold: before the repair"
report_worst_slack -min -digits 1
report_checks -from $enable -path_delay min -format full_clock_expanded -digits 1
report_checks -from $enable -path_delay max -digits 1

# Pad the ends that miss hold
# The margin is that of the shift-mode step. Without a new cell the
# placement is left as it is.
set cells [llength [get_cells *]]
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$hold_args -verbose
set added [expr {[llength [get_cells *]] - $cells}]
puts "Capture hold: $added cells added"
if {$added} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

puts "Capture hold: after the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -from $enable -path_delay min -digits 1
write_db $::env(RESULTS_DIR)/4_3_capture_hold.odb
