# Worst setup paths and their wire share

set corner $::env(CORNER)
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "routed"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
puts "worst_paths: $corner, func mode, $wires wires"

# Read this corner's cells and the SRAMs' typical views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ODB)

# Annotate the routed wires from sign-off's SPEF where it is given, else extract them. With no
# wires nothing is read, so that every net carries only its pin capacitance and no delay.
if {$wires eq "routed"} {
  if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "worst_paths: parasitics from $::env(SPEF)"
  } else {
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set spef [file join $::env(WORK) worst_paths_$corner.spef]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef $spef
    puts "worst_paths: parasitics extracted with the kit's $rules rules into $spef"
  }
  report_parasitic_annotation
}

# Read the functional constraints with the tree built; they carry the derates
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc

# Unit and placement of a pin
proc unit_of {name} {
  set prefix [lindex [split $name .] 0]
  expr {[string first . $name] > 0 ? $prefix : "-"}
}

proc centre {pin} {
  if {[$pin is_top_level_port]} {
    lassign [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
    return [list $x $y]
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Measure a path: delay from the launching clock pin (or the input port) to the end, the part spent
# on nets, the cell levels and the Manhattan length of its hops. The launching clock arrival is the
# latest edge at the clock pin before the start, so that the SRAMs' falling-edge reads count right.
proc measure {path_end} {
  set points [$path_end points]
  set pins [lmap point $points { $point pin }]
  set arrivals [lmap point $points { $point arrival }]
  set start [lindex $pins 0]
  set launch [lindex $arrivals 0]
  set path_pins [[$path_end path] pins]
  set index [lsearch -exact $path_pins $start]
  set clock_pin [lindex $path_pins [expr {$index + 1}]]
  if {![$start is_top_level_port] && $clock_pin ne ""} {
    set launch 0
    foreach edge {rise fall} {
      set time [expr {[get_property $clock_pin arrival_max_$edge] * 1e-9}]
      if {$time <= [lindex $arrivals 0] && $time > $launch} { set launch $time }
    }
  }
  set net_delay 0
  set levels 0
  set buffers 0
  set buffer_delay 0
  set length 0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port] ? [get_property $pin direction] eq "output" : [get_property $pin direction] eq "input"} {
      set net_delay [expr {$net_delay + [lindex $arrivals $i] - [lindex $arrivals $i-1]}]
      lassign [centre [lindex $pins $i-1]] x1 y1
      lassign [centre $pin] x2 y2
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    } else {
      incr levels
      if {[regexp {__(buf|bufinv|inv|clkbuf|clkinv)_\d+$} [get_property [$pin instance] ref_name]]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + [lindex $arrivals $i] - [lindex $arrivals $i-1]}]
      }
    }
  }
  set delay [expr {[lindex $arrivals end] - $launch}]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $start] x1 y1
  lassign [centre [lindex $pins end]] x2 y2
  set direct [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  list $delay $net_delay $levels $buffers $buffer_delay [expr {$length / double($micron)}] [expr {$direct / double($micron)}] \
    [lmap point $points { list [get_full_name [$point pin]] [$point edge] }]
}

set paths_file [file join $::env(WORK) worst_paths_$corner.paths]
if {$wires eq "routed"} {
  # Take the worst setup end of each group, then the worst few overall, one path per end
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {[string match *setup* [$path_end check_role]]} { lappend ends $path_end }
  }
  set ends [lrange [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $ends] 0 $count-1]
  if {[llength $ends] == 0} {
    error "worst_paths: no setup paths found"
  }
  set file [open $paths_file w]
  foreach path_end $ends {
    lassign [measure $path_end] delay net_delay levels buffers buffer_delay length direct points
    puts $file [list [get_full_name [[lindex [$path_end points] 0] pin]] [get_full_name [$path_end pin]] [$path_end slack] \
      $delay $net_delay $levels $buffers $buffer_delay $length $direct $points]
  }
  close $file
  puts "worst_paths: [llength $ends] paths written to $paths_file"
  set report [file join $::env(WORK) worst_paths_$corner.rpt]
  report_checks -path_delay max -to [[lindex $ends 0] pin] -fields {slew cap fanout} -digits 3 > $report
  puts "worst_paths: worst path in full in $report"
  exit 0
}

# Find each path again without wires, through the same pins on the same edges
set file [open $paths_file]
set rows [split [string trim [read $file]] \n]
close $file
if {[llength $rows] == 0} {
  error "worst_paths: no paths in $paths_file"
}
puts [format "worst_paths: %-6s %8s %6s %5s %9s %8s %8s %7s %8s %9s" path slack levels bufs delay_ns nets_ns wire_% bufs_ns hops_um direct_um]
foreach row $rows {
  lassign $row start end slack delay net_delay levels buffers buffer_delay length direct points
  set through {}
  foreach point [lrange $points 1 end-1] {
    lassign $point pin edge
    lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
  }
  set first [lindex $points 0]
  set last [lindex $points end]
  set start_object [expr {[llength [get_ports -quiet [lindex $first 0]]] ? [get_ports [lindex $first 0]] : [get_pins [lindex $first 0]]}]
  set end_object [expr {[llength [get_ports -quiet [lindex $last 0]]] ? [get_ports [lindex $last 0]] : [get_pins [lindex $last 0]]}]
  set found [find_timing_paths -path_delay max \
    [expr {[lindex $first 1] eq "^" ? "-rise_through" : "-fall_through"}] $start_object {*}$through \
    [expr {[lindex $last 1] eq "^" ? "-rise_to" : "-fall_to"}] $end_object]
  if {[llength $found] != 1} {
    error "worst_paths: [llength $found] paths found again from $start to $end"
  }
  lassign [measure [lindex $found 0]] bare_delay bare_net_delay - - - - - bare_points
  if {$bare_points ne $points || abs($bare_net_delay) > 1e-15} {
    error "worst_paths: path from $start to $end changed without wires ([llength $bare_points] points, $bare_net_delay s on nets)"
  }
  incr number
  puts [format "worst_paths: %-6d %8.3f %6d %5d %9.3f %8.3f %8.1f %7.3f %8.0f %9.0f" $number [expr {$slack * 1e9}] $levels $buffers \
    [expr {$delay * 1e9}] [expr {$net_delay * 1e9}] [expr {100.0 * ($delay - $bare_delay) / $delay}] [expr {$buffer_delay * 1e9}] \
    $length $direct]
  puts [format "worst_paths: %-6s from %s (%s)" "" $start [unit_of $start]]
  puts [format "worst_paths: %-6s to   %s (%s), %.3f ns without wires" "" $end [unit_of $end] [expr {$bare_delay * 1e9}]]
}
