# Congestion of the placed design

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Route globally on the signal layers, met3 and met4 for the clock
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met3-met4
catch {global_route -congestion_report_file $::env(REPORT) -allow_congestion} message
puts "congestion: $message"
