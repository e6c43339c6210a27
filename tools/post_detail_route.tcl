# Repair after detailed routing, with the router's own command

# Repair setup, hold, slew and load on wires extracted with the kit's slow rules, which sign-off reads
# at the slow corner. The estimates before routing read the long wires in the channels too light, so
# that a few paths and SRAM pins were left over their limits. Slew keeps 30% in hand: with 20%, an
# 800 um APB input net up the register file's channel met the repair's view and read 1.506 ns in
# sign-off, over 1.5 ns (record r31).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow tie_padding.tcl]

set rules $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre

# Repair slew to 1.25 ns in place of the SDC's 1.5 ns. The router's extraction reads long detoured nets
# about 15% under sign-off's (1.363 against 1.574 ns on an antenna buffer's input of a draw of revision
# 4.0), and the repair's slew margin applies only once a limit is broken.
set_max_transition 1.25 [current_design]
repair_routed_timing -setup_margin 0.3 -hold_margin 0.15 -more_rounds -all_gains \
  -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 30 -cap_margin 20}

# Take the routing blockages off the spare outputs once the last detailed route is done
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_access.tcl]
spare_release_outputs
