# Release 1.5's pin places

# Put every signal pin back where release 1.5 has it, so that the block's
# footprint at the top level stays as it was, and save the stage again. The
# pin placer's own places serve only the placement without pins before it.
source $::env(PIN_PLACES)
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
