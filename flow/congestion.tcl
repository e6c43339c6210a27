# Congestion of the placed design

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Route globally with the flow's own settings for that step
source [file join [file dirname [info script]] pre_global_route.tcl]
catch {global_route -congestion_report_file $::env(REPORT) -allow_congestion} message
puts "congestion: $message"
