# Timing at one corner in one mode

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)

# Read this corner's cells, the SRAM views and the layout
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# Extract with the updated rules, or read an earlier extraction. Before detailed routing the changed
# nets have no wires, so their opens are allowed there and they are timed without wire.
if {$::env(EXTRACT)} {
  puts "eco_timing: $stage, extracting at $corner with [file tail $::env(RCX_RULES)]"
  set options {}
  if {$::env(UNROUTED)} { lappend options -allow_connection_faults }
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# Report slack and limits
eco_read_constraints $mode
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set setup_total [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_total [sta::format_time [sta::total_negative_slack_cmd min] 3]
puts "eco_timing: $stage $mode $corner setup WNS $setup ns TNS $setup_total ns, hold WNS $hold ns TNS $hold_total ns"
puts "eco_timing: $stage $mode $corner limits missed: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT)
report_checks -path_delay max -group_path_count 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 >> $::env(REPORT)
