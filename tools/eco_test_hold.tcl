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

# Extract every net exactly, as the route stage does
set extract_args [list -exact -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$extract_args

# Count the port budgets from the register that sign-off takes at FF
# The constraints were read before extraction, which chose the register on
# no wires at all.
set tools_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $tools_dir] flow port_registers.tcl]
read_constraints_at_scene $::env(RESULTS_DIR)/5_4_capture.sdc fast
set_propagated_clock [all_clocks]

# Report the ends before the repair
# The margins are the capture mode's own, set from its differences to
# sign-off.
set ::hold_margin_set CAPTURE_HOLD_MARGIN
source [file join $tools_dir hold_margins.tcl]
puts "ECO: capture-mode hold before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_hold_classes "before the capture repair"
set hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]

# Pad each class of end to its own margin, then route and extract again
set classes [apply_hold_margins clk_registers]
repair_routed_timing \
  -hold_margin [hold_margin clk_registers] \
  -extract_args $extract_args \
  -hold_args $::env(HOLD_REPAIR_ARGS) \
  -skip_design

remove_hold_margins $classes
extract_parasitics -for_timing {*}$extract_args
puts "ECO: capture-mode hold after the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_hold_classes "after the capture repair"
report_new_hold_buffers "capture repair" $hold_buffers

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
