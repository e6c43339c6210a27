# Checks of the hand-off views

set views $::env(VIEWS)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0
proc fail {message} {
  incr ::failures
  puts "check_views: FAIL $message"
}
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Find every view, and in each text view a header that says it is generated
set text_views {debayer_engine.lef debayer_engine.v debayer_engine_func.sdc debayer_engine_shift.sdc pin_order.csv}
foreach corner $corners {
  lappend text_views debayer_engine_$corner.lib debayer_engine_$corner.spef
}
foreach name [concat debayer_engine.gds $text_views] {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing or empty"
    continue
  }
  if {$name eq "debayer_engine.gds"} continue
  set file [open $views/$name]
  set header [read $file 400]
  close $file
  if {![regexp -nocase {generated} $header]} {
    fail "$name has no header that says it is generated"
  }
}
if {$failures} {
  error "check_views: $failures views missing"
}
puts "check_views: [expr {[llength $text_views] + 1}] views present"

# Read the routed netlist for the ports
set lef_dir $::env(PLATFORM_DIR)/lef
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_verilog $views/debayer_engine.v
link_design debayer_engine
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "check_views: netlist has [dict size $ports] ports"

# Compare the abstract's pins with the ports
read_lef $views/debayer_engine.lef
set master [[ord::get_db] findMaster debayer_engine]
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  incr signal_pins
  if {![dict exists $ports $name]} {
    fail "abstract pin $name is no port"
  } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    fail "abstract pin $name is [string tolower [$mterm getIoType]], port is [dict get $ports $name]"
  }
}
if {$signal_pins != [dict size $ports]} {
  fail "abstract has $signal_pins signal pins for [dict size $ports] ports"
}
if {[llength $supply_pins] != 2} {
  fail "abstract has supply pins {$supply_pins}, not one power and one ground"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
puts "check_views: abstract $width x $height um, $signal_pins signal pins, supplies $supply_pins"

# Read each timing view back and compare its pins with the ports
set corner_values {ss_100C_1v60 {100 1.6} tt_025C_1v80 {25 1.8} ff_n40C_1v95 {-40 1.95}}
set insertion {}
foreach corner $corners {
  set library debayer_engine_$corner
  read_liberty $views/$library.lib
  set lib_pins {}
  foreach pin [get_lib_pins -quiet $library/debayer_engine/*] {
    dict set lib_pins [get_full_name $pin] [get_property $pin direction]
  }
  set missing 0
  dict for {name direction} $ports {
    if {![dict exists $lib_pins $name]} {
      incr missing
      fail "$library has no pin $name"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      fail "$library pin $name is [dict get $lib_pins $name], port is $direction"
    }
  }
  dict for {name direction} $lib_pins {
    if {[string match {*\[*} $name] && ![dict exists $ports $name]} {
      fail "$library pin $name is no port"
    }
  }

  # Compare its operating point with the corner's name
  set text [read_text $views/$library.lib]
  lassign [dict get $corner_values $corner] temperature voltage
  if {![regexp {nom_temperature : ([-0-9.]+);} $text -> read_temperature] || $read_temperature != $temperature
      || ![regexp {nom_voltage : ([0-9.]+);} $text -> read_voltage] || $read_voltage != $voltage} {
    fail "$library is not at ${temperature}C and ${voltage}V"
  }

  # Take the pixel clock's latest insertion delay at the smallest slew
  set start [string first {pin("pix_clk")} $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> delay]} {
    fail "$library has no clock tree delay for pix_clk"
    set delay 0
  }
  lappend insertion $delay
  puts "check_views: $library has [dict size $lib_pins] pins ($missing ports missing), pix_clk insertion $delay ns"
}
lassign $insertion slow typical fast
if {!($slow > $typical && $typical > $fast)} {
  fail "pix_clk insertion delays $insertion do not fall from ss to ff"
}

# Compare the parasitics of the three corners
set totals {}
set counts {}
foreach corner $corners {
  set text [read_text $views/debayer_engine_$corner.spef]
  if {![regexp {\*DESIGN "debayer_engine"} $text]} {
    fail "debayer_engine_$corner.spef is not of debayer_engine"
  }
  set total 0.0
  set count 0
  foreach {line capacitance} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
    set total [expr {$total + $capacitance}]
    incr count
  }
  lappend totals $total
  lappend counts $count
  puts [format "check_views: debayer_engine_%s.spef has %d nets, %.1f pF" $corner $count $total]
}
unset text
if {[llength [lsort -unique $counts]] != 1 || [lindex $counts 0] == 0} {
  fail "the parasitics hold $counts nets"
}
lassign $totals slow typical fast
if {!($slow > $typical && $typical > $fast)} {
  fail "capacitances $totals do not fall from max to min RC"
}

# Check each mode's clocks and case analysis
foreach {mode period scan_enable} {func 12.1210 0 shift 40.0000 1} {
  set text [read_text $views/debayer_engine_$mode.sdc]
  if {[string first "create_clock -name pix_clk -period $period " $text] < 0} {
    fail "debayer_engine_$mode.sdc has no pix_clk of $period ns"
  }
  if {[string first "set_case_analysis $scan_enable \[get_ports {scan_en}\]" $text] < 0} {
    fail "debayer_engine_$mode.sdc does not hold scan_en at $scan_enable"
  }
  puts "check_views: debayer_engine_$mode.sdc has pix_clk at $period ns and scan_en at $scan_enable"
}

# Check the pin order against the floorplan's edges
set listed {}
foreach line [split [string trim [read_text $views/pin_order.csv]] \n] {
  if {[string match #* $line] || [string match name,* $line]} continue
  lassign [split $line ,] name direction edge position layer
  if {![dict exists $ports $name]} {
    fail "pin_order.csv lists $name, which is no port"
    continue
  }
  dict incr listed $name
  if {$direction ne [dict get $ports $name]} {
    fail "pin_order.csv gives $name as $direction"
  }
  switch -glob -- $name {
    in_* { set intended west }
    out_* { set intended east }
    apb_* - pix_clk - pix_rst_n - scan_* - test_mode { set intended south }
    default { set intended none }
  }
  if {$edge ne $intended} {
    fail "pin_order.csv puts $name on the $edge edge, not $intended"
  }
  if {$layer ni {met2 met3 met4}} {
    fail "pin_order.csv puts $name on $layer"
  }
  set length [expr {$edge in {west east} ? $height : $width}]
  if {![string is double -strict $position] || $position < 0 || $position > $length} {
    fail "pin_order.csv puts $name at $position um on an edge of $length um"
  }
}
dict for {name direction} $ports {
  if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
    fail "pin_order.csv lists $name [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}] times"
  }
}
puts "check_views: pin_order.csv lists [dict size $listed] ports"

if {$failures} {
  error "check_views: $failures failures"
}
puts "check_views: pass"
