# Timing repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup at both corners, which the slow one binds
# Hold waits for the clock tree: with ideal clocks it would pad paths that
# the tree changes.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/3_place_paths.rpt
report_cell_usage -verbose > $reports/3_place_cells.rpt

# Save the placed design, and a DEF for the early sign-off check
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_def $::env(RESULTS_DIR)/3_place.def
