# Test-mode hold repair on the routed design

# Load the filled routed design under the capture constraints
# The scan links between the core and ring domains are crossings in the
# functional mode, so the route stage's repair does not time them. In the
# test modes both domains run on the scan clock and those links need hold.
# The capture mode times every path of the shift mode and scan_en as well,
# from its port to each SE pin and gate. The port delays count from the
# built tree, as in the route stage.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_4_capture.sdc
set_propagated_clock [all_clocks]

# Take out the fillers while cells are added
remove_fillers

# Bar the same cells as the flow, but for the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
set_max_transition 300 [current_design]

# Report the ends before the repair
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "ECO: capture-mode hold before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Pad the ends that miss hold, then route and extract again
# The margin is that of the route stage's repair.
repair_routed_timing \
  -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -skip_design

puts "ECO: capture-mode hold after the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
