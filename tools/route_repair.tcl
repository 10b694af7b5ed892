# Timing repair on the routed design

# Bar the same cells as before, but for the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]

# Keep slew 20 ps under the slow library's limit of 320 ps
# Delay cells driving several loads came out a few ps over the limit once
# extracted at sign-off.
set_max_transition 300 [current_design]

# Repair hold, setup and limits on extracted parasitics
# Hold repaired on global-route parasitics missed by up to 30 ps once the
# routes were extracted, on the ring ports above all, whose 200 ps of hold
# uncertainty is covered by chains of delay cells. Sign-off chooses its own
# reference register for the port budgets, a few ps from this one, so the
# margin is 8 ps.
repair_routed_timing \
  -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args $::env(HOLD_REPAIR_ARGS)
