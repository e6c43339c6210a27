# Port paths on the routed layout

set corner $::env(CORNER)
set limit $::env(PORT_PATH_LIMIT)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_DIR)/build/flow/kit/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc

# Extract with the kit's rules for the corner
extract_parasitics -ext_model_file $::env(RULES_DIR)/rules.openrcx.sky130A.$rules.calibre

# Read the extracted wires back as SPEF, as the clock report does, because the timer does not see them
# otherwise: release 2.0's in_* paths read 0.140 ns without them and 0.157 to 0.213 ns with them
set spef [file join [file dirname [file dirname $::env(ODB)]] port_paths_$corner.spef]
write_spef $spef
read_spef $spef
puts "port_paths: $corner, $rules RC, limit $limit ns"

# Each output from its register's clock pin, each input to its first register, and the latest
# clock-to-output
set failures 0
set latest 0.0
set latest_port none
set rows {}
set ports [lsort [lmap object [get_ports {in_* out_*}] { get_full_name $object }]]
foreach port $ports {
  if {[string match in_* $port]} {
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
  } else {
    set path [find_timing_paths -to [get_ports $port] -path_delay max]
  }
  set points [get_property $path points]
  if {[llength $points] < 2} {
    puts "port_paths: FAIL no timed path at $port"
    incr failures
    continue
  }
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set arrival [get_property [lindex $points end] arrival]
  if {[string match in_* $port]} {
    set delay [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    set register [get_full_name $last]
  } else {
    set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {[llength $clock_pin] != 1} {
      puts "port_paths: FAIL $port starts at $register, which has no clock pin CLK"
      incr failures
      continue
    }
    set delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_port $port
    }
  }
  set verdict [expr {$delay <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "port_paths: %-4s %-18s %6.3f ns  %s" $verdict $port $delay $register]
}
puts [format "port_paths: latest clock-to-output %.3f ns at %s" $latest $latest_port]
if {$failures} {
  puts "port_paths: $failures failed"
  exit 1
}
puts "port_paths: all passed"
