# Tap and end cells

# Remove short rows beside macros
# A row segment under 14 um wide between macros has no room for the tap
# pattern, and those channels carry no cells, so the rows are cut away.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
