# Timing repair on the routed design

# Bar the same cells as before, but for the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]

# Keep slew 20 ps under the slow library's limit of 320 ps
# Delay cells driving several loads came out a few ps over the limit once
# extracted at sign-off.
set_max_transition 300 [current_design]

# Extract every net exactly
# Unless told otherwise the repair prices only the nets near the worst slack
# exactly. On the release 1.3 layout the others read up to 2 ps more hold
# slack than an exact extraction gives.
set extract_args [list -exact -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$extract_args

# Count the port budgets from the register that sign-off takes at FF
# The tree step chose it on placement wires, across both corners, with the
# macros' clock pins in the mean.
set tools_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $tools_dir] flow port_registers.tcl]
read_constraints_at_scene $::env(FUNC_SDC) fast
set_propagated_clock [all_clocks]

# Give each class of hold end its own margin
# Hold repaired on global-route parasitics missed by up to 30 ps once the
# routes were extracted, on the ring ports above all, whose 200 ps of hold
# uncertainty is covered by chains of delay cells. Each class's margin, set
# with the other timing repair settings, covers what its ends lose between
# this timing and sign-off's.
source [file join $tools_dir hold_margins.tcl]
report_hold_classes "before the routed repair"
set hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
set classes [apply_hold_margins clk_registers]

# Repair hold, setup and limits on extracted parasitics
repair_routed_timing \
  -hold_margin [hold_margin clk_registers] \
  -extract_args $extract_args \
  -hold_args $::env(HOLD_REPAIR_ARGS)

# Report each class on a new extraction
remove_hold_margins $classes
extract_parasitics -for_timing {*}$extract_args
report_hold_classes "after the routed repair"
report_new_hold_buffers "routed repair" $hold_buffers
