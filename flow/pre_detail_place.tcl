# Before detailed placement

# Room round the spare cells, which keep their outputs free of wires
source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
spare_pad_cells
