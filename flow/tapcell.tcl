# Taps and macro keep-outs

# Cut the rows a halo away from every SRAM, drop pieces too small to tap, then tap what is left.
# Narrow edge channels so lose their rows and carry only routes.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1] \
  -row_min_width 14 -row_min_height 14
