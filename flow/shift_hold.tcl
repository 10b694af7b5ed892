# Shift-mode hold repair after the clock tree

# Load the repaired tree under the shift constraints
# The functional mode no longer times the scan links (constraints/func.sdc),
# so they are padded here, in shift mode, where they carry data. Both trees
# then run on clk, the ring tree behind u_ring_clock_mux. The repair comes
# before global routing, so that the placer and the router take its cells
# with the rest; the stage on the routed design pads only what routing
# moves. The port delays count from the built tree, as in the tree step.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_2_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bar the same cells as the flow, but for the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]

# Report the ends before the repair
puts "Shift hold: before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Pad the ends that miss hold
# Routing and the later repairs of the functional mode move these ends by a
# few ps, so the margin is 2 ps above that of the stage on the routed design,
# which then has little left to pad.
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$hold_args -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Shift hold: after the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
