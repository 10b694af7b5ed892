# Hand-off timing view or constraints

# Read the libraries of the session's corners
# The SRAMs have a typical view only, which serves at every corner.
set corners $::env(HANDOFF_CORNERS)
set cell_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

# Read the routed design and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing view of the one corner, or the constraints
# With several corners in one session the fast view took the slow corner's
# clock-to-output, which hides hold misses at the top, so a view is written
# only from a session of its own corner.
set design $::env(DESIGN_NAME)
if {[info exists ::env(HANDOFF_LIB)]} {
  if {[llength $corners] != 1} {
    error "a timing view needs a session with one corner, not $corners"
  }
  write_timing_model -library_name ${design}_$corners -cell_name $design $::env(HANDOFF_LIB)
  puts "Hand-off: wrote $::env(HANDOFF_LIB)"
} else {
  write_sdc $::env(HANDOFF_OUT_SDC)

  # Let the input drivers resolve at every corner
  # The writer names the first corner's library on each driver, which a
  # session of another corner lacks.
  set channel [open $::env(HANDOFF_OUT_SDC)]
  set text [read $channel]
  close $channel
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set channel [open $::env(HANDOFF_OUT_SDC) w]
  puts -nonewline $channel $text
  close $channel
  puts "Hand-off: wrote $::env(HANDOFF_OUT_SDC), with $drivers input drivers for every corner"
}
