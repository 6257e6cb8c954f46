# Tap and end-cap cells

# Place a tap every 25 um and a tap cell as the end cap of every row piece. Because the end caps
# are taps, the narrow pieces in the channels and strips beside macros stay, with a tap at each
# end, and only pieces too short for a spare cell are dropped.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 3
