# Constraints of one mode as read on the routed block

set views $::env(VIEWS)
set mode $::env(SIGNOFF_MODE)
puts "mode_sdc: $mode at the typical corner"

# Read the typical cells, the SRAMs and the typical parasitics
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_spef $views/debayer_engine_tt_025C_1v80.spef

# Read the constraints with the tree built, and write them out resolved
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc
write_sdc $views/debayer_engine_$mode.sdc
puts "mode_sdc: wrote debayer_engine_$mode.sdc"
