# Detailed routing of the changed nets and antenna repair

source [file join [file dirname [info script]] common.tcl]

# Read the design with slow-corner timing, so that the router weighs slack
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_constraints func
eco_route_settings
estimate_parasitics -global_routing

# Route the nets that lost their wires
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 1]
detailed_route {*}$route_options

# Repair antennas and route again, up to three rounds, since rerouted long nets can break the rule again
set violations 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
  puts "eco_route: antenna round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  global_connect
  detailed_route {*}$route_options
}
if {$violations} {
  set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
  if {$violations} { error "eco_route: $violations antenna violations left" }
}

# Stop on any rule violation left by the router, which the check writes to the report
detailed_route -check_only -output_drc $::env(DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file size $::env(DRC_REPORT)] > 0} {
  set file [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  error "eco_route: router violations left ($markers markers), see $::env(DRC_REPORT)"
}
puts "eco_route: no router violations left"

# Stop on a signal net left without wire
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco_route: [$net getName] has no wire"
    incr open
  }
}
if {$open} { error "eco_route: $open nets without wire" }
write_db $::env(ODB_OUT)
