# Taps and end caps. Rows keep 2 um from the macros, and row pieces under 10 um (the plain
# channel between the slices and the gaps between SRAMs that stand back to back) are
# dropped, since they can hold no tap pair and are blocked anyway.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 10
