# Before the clock tree

# Keep tie cells a site away from their neighbours, which can break npc.2 beside them
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
spare_pad_cells

# Build the pixel clock's trunk, so that the tree builder only builds the branches
source [file join [file dirname [info script]] clock_trunk.tcl]
