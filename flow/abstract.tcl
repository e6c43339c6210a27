# Abstract, netlists and pin order of the routed block

set views $::env(VIEWS)
read_db $::env(ODB)
set block [ord::get_db_block]

# Write the abstract. The default bloat merges the met5 straps into one blockage over the whole
# core, so a factor of 1 keeps the gaps between them open for the top's routes.
write_abstract_lef -bloat_factor 1 $views/debayer_engine.lef
puts "abstract: wrote debayer_engine.lef"

# Find the fill, tap, decap and diode masters
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types
        || [regexp {__(fill|decap|tap|diode|fakediode|lpflow_decapkapwr)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} { incr physical_cells }
}

# Write the netlist with every cell and the supplies, and the logical one without those cells
write_verilog -include_pwr_gnd $views/debayer_engine_physical.v
write_verilog -remove_cells $physical_masters $views/debayer_engine.v
set cells [llength [$block getInsts]]
puts "abstract: wrote debayer_engine_physical.v with $cells cells"
puts "abstract: wrote debayer_engine.v with [expr {$cells - $physical_cells}] cells, $physical_cells fill, tap, decap and diode cells left out"

# List the pins
source $::env(PROJECT_DIR)/flow/pin_order.tcl
