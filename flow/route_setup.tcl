# Global route set-up

source [file join [file dirname [info script]] route_layers.tcl]

# Remove the congestion reports of earlier runs
# The router writes them only where it overflows.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# Free the delay cells for the hold repair after global routing
# The flow bars the cells named in DONT_USE_CELLS once global routing is done,
# and the platform's pattern for cells under unit drive takes in the hold
# buffers HB1xp67 to HB4xp67. Only the names that begin with H are let
# through, which are those buffers and the half adder that synthesis alone
# places.
set ::env(DONT_USE_CELLS) [string map {*xp*_ASAP7* {[A-GI-Z]*xp*_ASAP7*}} $::env(DONT_USE_CELLS)]
puts "Global route: cells barred from repair: $::env(DONT_USE_CELLS)"

# Give the repair after global routing the hold options of the tree step
# The flow calls its helper there without options of its own, so the helper
# is wrapped.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  }
}
