# Rows in the 2 um gaps between back-to-back SRAM pairs are under a hard
# blockage, and segments narrower than 5 um are dropped so that they get no
# endcaps there.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5
