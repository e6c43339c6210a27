# Tie cell padding

# Keep a site free beside each conb_1 that a repair adds: one placed against an o21ai_0 after detailed
# routing left an npc notch of 0.255 um (npc.2) on a draw of seed 3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
