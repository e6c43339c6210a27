# Repair after detailed routing, with the router's own command

# Repair setup, hold, slew and load on wires extracted with the kit's slow rules, which sign-off reads
# at the slow corner, with the margins of the earlier repairs. The estimates before routing read the
# long wires in the channels too light, so that a few paths and SRAM pins were left over their limits.
set rules $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
repair_routed_timing -setup_margin 0.3 -hold_margin 0.15 -more_rounds -all_gains \
  -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 20 -cap_margin 20}

# Take the routing blockages off the spare outputs once the last detailed route is done
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_access.tcl]
spare_release_outputs
