# Global routing settings

# Keep tie cells a site away from their neighbours, which can break npc.2 beside them
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve more of met1 and met2 for pin access and less of met3 and met4, which cross the channels.
# Set here rather than for the whole flow, because the placer would read them as cell inflation.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep every open spare output free of wires, so that a metal fix can reach it
source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
spare_block_outputs
spare_pad_cells

# Put a diode beside every SRAM clock pin, in a scope of its own
apply {{script} { source $script }} [file join [file dirname [file normalize [info script]]] sram_clock_pins.tcl]

# Free the planned trees' trunk and root nets for repair, which now times them on their global routes.
# They keep to met3 and met4 and detour round the crowded south edge: the pixel reset's root net routed
# 4.06 mm for a 1.23 mm span and left 1.58 to 1.94 ns of slew at a trunk buffer (record r27, trials 12
# and 13). The leaves' nets stay held.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(scan_en|pix_reset_sync|apb_reset_sync)_(trunk\d+_\d+|root)_out$} [$net getName]]} {
    $net setDoNotTouch 0
    incr freed
  }
}
if {!$freed} { error "pre_global_route: no planned tree trunk or root nets found" }
puts "pre_global_route: $freed trunk and root nets of the planned trees freed for repair"
