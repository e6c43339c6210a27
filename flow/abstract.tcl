# Abstract and pin order of the routed block

set views $::env(VIEWS)
read_db $::env(ODB)

# Write the abstract. The default bloat merges the met5 straps into one blockage over the whole
# core, so a factor of 1 keeps the gaps between them open for the top's routes.
write_abstract_lef -bloat_factor 1 $views/debayer_engine.lef
puts "abstract: wrote debayer_engine.lef"

# List the pins
source $::env(PROJECT_DIR)/flow/pin_order.tcl
