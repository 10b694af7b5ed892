# Tap and end cells

# Keep the 10-um row pieces in the 12-um channels between facing macros
# Their end cells are taps, and the hold buffers of the macro inputs there
# need them. Shorter pieces, such as those between abutting macros, go.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 8
