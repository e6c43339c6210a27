# Final database, DEF, netlist and constraints

source [file join [file dirname [info script]] common.tcl]

# Read the design with slow-corner cells, for the constraints
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# Keep the updated layer values in the database
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_constraints flow
global_connect

# Leave fill, tap and antenna cells out of the netlist, as the flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}

# Write the database, DEF, netlist and constraints
write_db $::env(FINAL_DIR)/$::env(DESIGN).odb
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog -remove_cells $physical $::env(FINAL_DIR)/$::env(DESIGN).v
write_sdc $::env(FINAL_DIR)/$::env(DESIGN).sdc
puts "eco_final: wrote $::env(DESIGN).odb, .def, .v and .sdc"
