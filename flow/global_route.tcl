# Global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# Route signals on M2 to M7
# The router writes the congestion report only where it overflows, so an old
# one is removed first.
source [file join [file dirname [info script]] route_layers.tcl]
pin_access
file delete $::env(REPORTS_DIR)/3_7_grt_congestion.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/3_7_grt_congestion.rpt -allow_congestion -verbose

# Time with the parasitics of the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_7_grt_slack.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_7_grt_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_7_grt_paths.rpt

# Save the routed design
write_db $::env(RESULTS_DIR)/3_7_grt.odb
write_def $::env(RESULTS_DIR)/3_7_grt.def
write_guides $::env(RESULTS_DIR)/3_7_grt.guide
