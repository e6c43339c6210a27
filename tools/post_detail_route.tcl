# Repair after detailed routing, with the router's own command

# Repair setup, hold, slew and load on wires extracted with the kit's slow rules, which sign-off reads
# at the slow corner. The estimates before routing read the long wires in the channels too light, so
# that a few paths and SRAM pins were left over their limits. Slew keeps 30% in hand: with 20%, an
# 800 um APB input net up the register file's channel met the repair's view and read 1.506 ns in
# sign-off, over 1.5 ns (record r31).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow tie_padding.tcl]

set rules $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
repair_routed_timing -setup_margin 0.3 -hold_margin 0.15 -more_rounds -all_gains \
  -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 30 -cap_margin 20}

# Measure once more and mend the limits that the last round's own repairs left. Its buffers and
# antenna buffers are routed after the round's last extraction, round the crowded channels: one such
# net ran 3 mm and read 1.574 ns of slew in sign-off on a draw of revision 4.0.
repair_routed_timing -rounds 1 -skip_hold -setup_margin 0.3 \
  -extract_args [list -ext_model_file $rules] -design_args {-slew_margin 30 -cap_margin 20}

# Take the routing blockages off the spare outputs once the last detailed route is done
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_access.tcl]
spare_release_outputs
