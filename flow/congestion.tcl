# Congestion of a placed design

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Write the core and the SRAM outlines, for the study by channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [open $::env(OUTLINE) w]
set core [$block getCoreArea]
puts $outline [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outline [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline

# Route globally with the flow's own settings for that step
source $::env(PRE_GLOBAL_ROUTE_TCL)
catch {global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose} message
puts "congestion: $message"
