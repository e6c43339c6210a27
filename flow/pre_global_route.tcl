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
