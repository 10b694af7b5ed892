# Final timing report

# Time each corner with its own parasitics
# The stock report reads the extracted parasitics once, for every corner.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene $spef
}

# Report timing, clocks and hold buffers on the extracted parasitics
set ::clock_tree_built 1
set ::report_stem 6_final
source [file join [file dirname [info script]] clock_report.tcl]

# List the dont_touch cells and nets beside the final DEF
source [file join [file dirname [info script]] write_dont_touch.tcl]
write_dont_touch $::env(RESULTS_DIR)/6_final.dont_touch
