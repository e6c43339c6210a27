# Clock tree settings for the router

# Estimate wires from the kit's slow-corner extraction rules, which sign-off extracts with. The
# router ignores set_wire_rc for clock nets and works them out from the LEF, which put the tree
# step's insertion delay 0.4 ns below the routed tree's.
set_extraction_rules_file $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
puts "pre_cts: wires estimated from the slow-corner extraction rules"

source [file join [file dirname [file dirname [file normalize [info script]]]] flow pre_cts.tcl]
