# Taps and macro keep-outs

# Cut the rows a halo away from every SRAM, then tap what is left
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
