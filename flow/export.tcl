# Placed layout as DEF and netlist

read_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST)
