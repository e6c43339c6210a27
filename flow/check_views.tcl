# Checks of the hand-off views

set views $::env(VIEWS)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set extra_views [expr {[info exists ::env(EXTRA_VIEWS)] ? $::env(EXTRA_VIEWS) : ""}]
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

# Port tables: name -> {direction width low high}, with width 0 for a scalar port
proc add_bit {table_name name direction} {
  upvar $table_name table
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend table $base [list $direction $index]
  } else {
    dict lappend table $name [list $direction {}]
  }
}
proc summarize {bits_table source} {
  set ports {}
  dict for {name bits} $bits_table {
    set directions [lsort -unique [lmap bit $bits { lindex $bit 0 }]]
    set indices [lmap bit $bits { lindex $bit 1 }]
    if {[llength $directions] != 1} {
      fail "$source gives $name the directions $directions"
    }
    if {$indices eq "{}"} {
      dict set ports $name [list [lindex $directions 0] 0 {} {}]
      continue
    }
    if {"" in $indices} {
      fail "$source has $name as a scalar and as bits"
      continue
    }
    set sorted [lsort -integer -unique $indices]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    if {[llength $sorted] != [llength $indices] || [llength $sorted] != $high - $low + 1} {
      fail "$source has bits [lsort -integer $indices] of $name, not one contiguous bus"
    }
    dict set ports $name [list [lindex $directions 0] [llength $sorted] $low $high]
  }
  return $ports
}
proc describe {port} {
  lassign $port direction width low high
  if {$width == 0} { return $direction }
  return "$direction \[$high:$low\] ($width bits)"
}
proc compare_ports {reference reference_name ports source} {
  set faults 0
  dict for {name port} $reference {
    if {![dict exists $ports $name]} {
      fail "$source has no port $name, which $reference_name has as [describe $port]"
      incr faults
    } elseif {[dict get $ports $name] ne $port} {
      fail "$source has $name as [describe [dict get $ports $name]], $reference_name as [describe $port]"
      incr faults
    }
  }
  dict for {name port} $ports {
    if {![dict exists $reference $name]} {
      fail "$source has port $name ([describe $port]), which $reference_name lacks"
      incr faults
    }
  }
  return $faults
}

# Netlist ports from the module header, with each bus's range as declared
proc verilog_ports {path ranges_name} {
  upvar $ranges_name ranges
  set text [read_text $path]
  set start [string first "module debayer_engine " $text]
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    fail "[file tail $path] has no module debayer_engine"
    return {}
  }
  set declared [regexp -all -inline {[A-Za-z_0-9\[\]]+} [string range $text [string first ( $text $start] $end]]
  set bits {}
  set ranges {}
  set found {}
  foreach line [split [string range $text $end [string first "endmodule" $text $end]] \n] {
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} continue
    foreach name [split $names ,] {
      set name [string trim $name]
      lappend found $name
      if {$msb eq ""} {
        add_bit bits $name $direction
        continue
      }
      dict set ranges $name [list $msb $lsb]
      for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        add_bit bits $name\[$index\] $direction
      }
    }
  }
  if {[lsort $found] ne [lsort $declared]} {
    fail "[file tail $path] declares other ports than its module header lists"
  }
  return [summarize $bits [file tail $path]]
}

# Abstract pins, signal and supply
proc lef_ports {path supplies_name} {
  upvar $supplies_name supplies
  set supplies {}
  set bits {}
  set in_macro 0
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*MACRO\s+debayer_engine\s*$} $line]} {
      set in_macro 1
    } elseif {!$in_macro} {
      continue
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
      if {$use in {POWER GROUND}} {
        dict set supplies $pin [string tolower $direction]
      } else {
        add_bit bits $pin [string tolower $direction]
      }
      set pin ""
    } elseif {$pin eq "" && [regexp {^\s*END\s+debayer_engine\s*$} $line]} {
      break
    }
  }
  return [summarize $bits [file tail $path]]
}

# Liberty pins and buses of the cell, with each bus's range from its type
proc liberty_ports {path ranges_name} {
  upvar $ranges_name ranges
  set types {}
  set ranges {}
  set bits {}
  set stack {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
    } elseif {[string first "\{" $line] >= 0} {
      lappend stack {{} {}}
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> attribute value]} {
      lassign [lindex $stack end] group name
      set path_groups [lmap level $stack { lindex $level 0 }]
      if {$path_groups eq {library type}} {
        dict set types $name $attribute $value
      } elseif {[lrange $path_groups 0 1] eq {library cell} && [lindex $stack 1 1] eq "debayer_engine"
                && [llength $stack] in {3 4} && $group in {pin bus} && $attribute in {direction bus_type}} {
        set key [lmap level [lrange $stack 2 end] { lindex $level 1 }]
        dict set attributes $key $attribute $value
        dict set attributes $key group $group
      }
    }
    for {set count [regexp -all {\}} $line]} {$count > 0} {incr count -1} {
      set stack [lrange $stack 0 end-1]
    }
  }
  if {![info exists attributes]} {
    fail "[file tail $path] has no pins in cell debayer_engine"
    return {}
  }
  dict for {key values} $attributes {
    set group [dict get $values group]
    set direction [expr {[dict exists $values direction] ? [dict get $values direction] : ""}]
    if {[llength $key] == 2} {
      lassign $key name bit
      set suffix [string range $bit [string length $name] end]
      if {![regexp {^\[(\d+)\]$} $suffix -> index] || ![dict exists $ranges $name]
          || $index < [tcl::mathfunc::min {*}[dict get $ranges $name]]
          || $index > [tcl::mathfunc::max {*}[dict get $ranges $name]]} {
        fail "[file tail $path] has pin $bit in bus $name outside the bus's range"
      } elseif {$direction ne "" && $direction ne [dict get $attributes [list $name] direction]} {
        fail "[file tail $path] gives $bit another direction than bus $name"
      }
    } elseif {$group eq "bus"} {
      set name [lindex $key 0]
      set type [dict get $values bus_type]
      if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to] || ![dict exists $types $type bit_width]} {
        fail "[file tail $path] has no range for bus $name"
        continue
      }
      set from [dict get $types $type bit_from]
      set to [dict get $types $type bit_to]
      if {[dict get $types $type bit_width] != abs($from - $to) + 1} {
        fail "[file tail $path] gives bus type $type a width of [dict get $types $type bit_width] for bits $from to $to"
      }
      dict set ranges $name [list $from $to]
      for {set index [expr {min($from, $to)}]} {$index <= max($from, $to)} {incr index} {
        add_bit bits "$name\[$index\]" $direction
      }
    } else {
      add_bit bits [lindex $key 0] $direction
    }
  }
  return [summarize $bits [file tail $path]]
}

# Find every view
set expected {debayer_engine.gds debayer_engine.lef debayer_engine.v debayer_engine_physical.v pin_order.csv}
foreach corner $corners {
  lappend expected debayer_engine_$corner.lib debayer_engine_$corner.spef
}
foreach mode $modes {
  lappend expected debayer_engine_$mode.sdc
}
lappend expected {*}$extra_views
foreach name $expected {
  if {![file exists $views/$name]} {
    fail "$name is missing"
  } elseif {[file size $views/$name] == 0} {
    fail "$name is empty"
  }
}
if {$failures} {
  error "check_views: $failures of [llength $expected] views missing or empty"
}
puts "check_views: [llength $expected] views present in $views"

# Check that each timing view was written from this database's kit, without driving cells
foreach corner $corners {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  set log $views/work/timing_view_$corner.log
  set model_sdc $views/work/model_$corner.sdc
  if {![file exists $log] || ![file exists $model_sdc]} {
    fail "the log or the constraints of the $corner timing view are missing"
    continue
  }
  set text [read_text $log]
  if {[regexp -all -line {^read .*/sky130_fd_sc_hd__\w+\.lib } $text] != 1} {
    fail "timing_view_$corner.log shows other than one cell library read"
  }
  foreach {word path} [list cells $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib \
                           "$rules RC" $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre] {
    if {[string first "timing_view: $corner $word from $path\n" $text] < 0} {
      fail "timing_view_$corner.log does not show $word from $path"
    }
  }
  if {[regexp -line {^\s*set_driving_cell\y} [read_text $model_sdc]]} {
    fail "model_$corner.sdc sets a driving cell"
  }
}
puts "check_views: each timing view read cells from $::env(LIB_DIR) and rules from $::env(RCX_DIR), without driving cells"

# Collect the ports of every view
set netlist [verilog_ports $views/debayer_engine.v netlist_ranges]
set physical [verilog_ports $views/debayer_engine_physical.v physical_ranges]
set abstract [lef_ports $views/debayer_engine.lef lef_supplies]
set bits {}
foreach line [split [string trim [read_text $views/pin_order.csv]] \n] {
  if {[string match #* $line] || [string match name,* $line]} continue
  lassign [split $line ,] name direction
  add_bit bits $name $direction
}
set pin_order [summarize $bits pin_order.csv]
if {![dict size $netlist]} {
  error "check_views: debayer_engine.v gives no ports"
}
set bus_count [llength [lmap port [dict values $netlist] { if {[lindex $port 1] == 0} continue; set port }]]
set bit_count [tcl::mathop::+ {*}[lmap port [dict values $netlist] { expr {max(1, [lindex $port 1])} }]]
puts "check_views: debayer_engine.v has [dict size $netlist] ports ($bus_count buses, $bit_count bits)"

# Compare the abstract, the pin order and the physical netlist with the netlist
set faults [compare_ports $netlist debayer_engine.v $abstract debayer_engine.lef]
puts "check_views: debayer_engine.lef against the netlist, $faults faults; supplies [dict keys $lef_supplies]"
set faults [compare_ports $netlist debayer_engine.v $pin_order pin_order.csv]
puts "check_views: pin_order.csv against the netlist, $faults faults"
set supplies [dict map {name direction} $lef_supplies { list inout 0 {} {} }]
set faults [compare_ports [dict merge $netlist $supplies] "debayer_engine.v with the abstract's supplies" $physical debayer_engine_physical.v]
if {$physical_ranges ne $netlist_ranges} {
  fail "debayer_engine_physical.v declares its buses other than debayer_engine.v"
  incr faults
}
puts "check_views: debayer_engine_physical.v against the netlist and supplies, $faults faults"
if {[llength [dict keys $lef_supplies]] != 2} {
  fail "the abstract has supply pins {[dict keys $lef_supplies]}, not one power and one ground"
}

# Compare each timing view's pins and bus ranges with the netlist
foreach corner $corners {
  set library debayer_engine_$corner.lib
  set faults [compare_ports $netlist debayer_engine.v [liberty_ports $views/$library liberty_ranges] $library]
  dict for {name range} $netlist_ranges {
    if {[dict exists $liberty_ranges $name] && [dict get $liberty_ranges $name] ne $range} {
      fail "$library runs $name from [join [dict get $liberty_ranges $name] { to }], the netlist from [join $range { to }]"
      incr faults
    }
  }
  puts "check_views: $library against the netlist, $faults faults"
}

# Compare the cells of the two netlists
set pattern {^ (sky130_\w+) +(\\\S+|[^\s(]+)}
set cells {}
foreach {name netlist_file} {logical debayer_engine.v physical debayer_engine_physical.v} {
  set counts {}
  set instances {}
  foreach {line master instance} [regexp -all -line -inline $pattern [read_text $views/$netlist_file]] {
    dict incr counts [expr {[regexp {__(fill|decap|tapvpwrvgnd|tapvgnd|diode|fakediode|lpflow_decapkapwr)} $master -> kind] ? $kind : "other"}]
    lappend instances $instance
  }
  dict set cells $name counts $counts
  dict set cells $name instances $instances
  dict set cells $name masters [lsort -unique [regexp -all -line -inline -- {^ sky130_\w+} [read_text $views/$netlist_file]]]
  puts "check_views: $netlist_file has [llength $instances] cells ($counts)"
}
set logical_counts [dict get $cells logical counts]
if {[dict size $logical_counts] != 1 || ![dict exists $logical_counts other]} {
  fail "debayer_engine.v holds physical cells ($logical_counts)"
}
set physical_counts [dict get $cells physical counts]
foreach kind {fill tapvpwrvgnd} {
  if {![dict exists $physical_counts $kind]} {
    fail "debayer_engine_physical.v holds no $kind cells"
  }
}
if {[dict get $physical_counts other] != [dict get $logical_counts other]} {
  fail "the netlists hold [dict get $physical_counts other] and [dict get $logical_counts other] logic cells"
}
foreach instance [dict get $cells physical instances] {
  set physical_instance($instance) 1
}
set missing 0
foreach instance [dict get $cells logical instances] {
  if {![info exists physical_instance($instance)]} { incr missing }
}
if {$missing} {
  fail "$missing cells of debayer_engine.v are not in debayer_engine_physical.v"
}

# Read the cells, the netlist and the abstract into the timer
set lef_dir $::env(PLATFORM_DIR)/lef
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $::env(SRAM_VIEWS)/$sram.lef
  read_liberty $::env(SRAM_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
read_verilog $views/debayer_engine.v
link_design debayer_engine
set unknown {}
foreach master [dict get $cells physical masters] {
  if {[[ord::get_db] findMaster [string trim $master]] eq "NULL"} { lappend unknown [string trim $master] }
}
if {[llength $unknown]} {
  fail "debayer_engine_physical.v uses cells that [file tail $lef_dir] lacks: $unknown"
}
set bterms [llength [[ord::get_db_block] getBTerms]]
if {$bterms != $bit_count} {
  fail "the linked netlist has $bterms ports for $bit_count bits"
}
puts "check_views: netlists link against [file tail [file dirname $lef_dir]] cells, $bterms port bits"

read_lef $views/debayer_engine.lef
set master [[ord::get_db] findMaster debayer_engine]
if {$master eq "NULL"} {
  error "check_views: debayer_engine.lef gives no macro debayer_engine"
}
set abstract_width [expr {[$master getWidth] / double([[ord::get_db] getDbuPerMicron])}]
set abstract_height [expr {[$master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
puts "check_views: abstract $abstract_width x $abstract_height um"

# Read each timing view back, and check its operating point and clock insertion
set corner_values {ss_100C_1v60 {100 1.6} tt_025C_1v80 {25 1.8} ff_n40C_1v95 {-40 1.95}}
set insertion {}
foreach corner $corners {
  set library debayer_engine_$corner
  read_liberty $views/$library.lib
  if {[get_lib_cells -quiet $library/debayer_engine] eq ""} {
    fail "$library.lib gives no cell debayer_engine in library $library"
  }
  set text [read_text $views/$library.lib]
  lassign [dict get $corner_values $corner] temperature voltage
  if {![regexp {nom_temperature : ([-0-9.]+);} $text -> read_temperature] || $read_temperature != $temperature
      || ![regexp {nom_voltage : ([0-9.]+);} $text -> read_voltage] || $read_voltage != $voltage} {
    fail "$library is not at ${temperature}C and ${voltage}V"
  }
  set start [string first {pin("pix_clk")} $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> delay]} {
    fail "$library has no clock tree delay for pix_clk"
    set delay 0
  }
  lappend insertion $delay
  puts "check_views: $library at ${temperature}C ${voltage}V, pix_clk insertion $delay ns"
}
lassign $insertion slow typical fast
if {!($slow > $typical && $typical > $fast)} {
  fail "pix_clk insertion delays $insertion do not fall from ss to ff"
}

# Clock-to-output of every output arc: the first cell_rise and cell_fall figure of each rising_edge arc,
# by pin, related clock and the arc's place among the pin's arcs (the model writes two arcs for each
# output, one with an sdf_cond). A view written with another corner's delays loaded does not fall from ss to ff.
proc output_delays {path} {
  set delays {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      set arc 0
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      incr arc
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {$type eq "rising_edge"} {
        set key [list $pin $related $arc $table]
        if {[dict exists $delays $key]} {
          fail "[file tail $path] has two $table tables in arc $arc from $related to $pin"
        }
        dict set delays $key $value
      }
      set table ""
    }
  }
  return $delays
}
set arcs {}
foreach corner $corners {
  dict set arcs $corner [output_delays $views/debayer_engine_$corner.lib]
}
set keys [lsort [dict keys [dict get $arcs ss_100C_1v60]]]
if {![llength $keys]} {
  fail "debayer_engine_ss_100C_1v60.lib has no clock-to-output arcs"
}
set unordered {}
foreach corner $corners {
  if {[lsort [dict keys [dict get $arcs $corner]]] ne $keys} {
    fail "debayer_engine_$corner.lib has other clock-to-output arcs than debayer_engine_ss_100C_1v60.lib"
  }
}
foreach key $keys {
  set values [lmap corner $corners { expr {[dict exists $arcs $corner $key] ? [dict get $arcs $corner $key] : "none"} }]
  lassign $values slow typical fast
  if {"none" in $values || !($slow > $typical && $typical > $fast)} {
    lappend unordered "[join $key /] $values"
  }
}
if {[llength $unordered]} {
  fail "[llength $unordered] of [llength $keys] clock-to-output delays do not fall from ss to ff, first [lindex $unordered 0]"
}
set example [list out_valid pix_clk 1 cell_rise]
if {[dict exists $arcs ss_100C_1v60 $example]} {
  set example_values [lmap corner $corners { dict get $arcs $corner $example }]
} else {
  fail "the timing views have no clock-to-output arc of out_valid"
  set example_values {}
}
puts "check_views: [expr {[llength $keys] - [llength $unordered]}] of [llength $keys] clock-to-output delays (rise and fall of each arc) fall from ss to ff; out_valid rise [join $example_values { / }] ns"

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

# Read each mode's constraints without sign-off's SDC procedures, and check clocks, case analysis and port delays
set clock_ports {pix_clk apb_pclk}
foreach {mode period held free} {
  func 12.1210 {scan_en 0 test_mode 0} {}
  shift 40.0000 {test_mode 1 pix_rst_n 1 apb_presetn 1} {scan_en}
} {
  set sdc debayer_engine_$mode.sdc
  set text [read_text $views/$sdc]
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    error "check_views: sign-off's SDC procedures are loaded, so $sdc cannot be tried without them"
  }
  if {[regexp -line {^\s*source\s} $text]} {
    fail "$sdc sources another file"
  }
  if {[regexp -line {^[^#]*sky130_fd_sc_hd__(ss|tt|ff)_} $text]} {
    fail "$sdc names a corner's cell library"
  }
  if {[catch {with_output_to_variable messages { read_sdc -mode $mode $views/$sdc }} message]} {
    fail "$sdc does not read: $message"
  } elseif {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $messages first]} {
    fail "$sdc reads with messages, first $first"
  }
  if {[info commands at_mean_arrival] ne ""} {
    fail "$sdc loads sign-off's SDC procedures"
  }
  if {[string first "create_clock -name pix_clk -period $period " $text] < 0} {
    fail "$sdc has no pix_clk of $period ns"
  }
  dict for {port value} $held {
    if {[string first "set_case_analysis $value \[get_ports {$port}\]" $text] < 0} {
      fail "$sdc does not hold $port at $value"
    }
  }
  foreach port $free {
    if {[regexp -line "^set_case_analysis \\S+ \\\[get_ports \\{$port\\}\\\]" $text]} {
      fail "$sdc holds $port, whose paths mode $mode times"
    }
  }
  set delays {}
  foreach {line command rest port} [regexp -all -line -inline {^(set_input_delay|set_output_delay) (.*) \[get_ports \{([^\}]+)\}\]$} $text] {
    if {![regexp {\-reference_pin \[get_pins} $rest]} {
      fail "$sdc gives $port a delay that counts from no register: $command $rest"
    }
    foreach side {min max} {
      if {[regexp -- "-$side\\y" $rest]} { dict lappend delays $port $command/$side }
    }
  }
  set unconstrained {}
  dict for {name port} $netlist {
    lassign $port direction width low high
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set names [list $name]
    if {$width} {
      set names {}
      for {set index $low} {$index <= $high} {incr index} { lappend names "$name\[$index\]" }
    }
    foreach bit $names {
      if {$bit in $clock_ports} continue
      set found [expr {[dict exists $delays $bit] ? [lsort -unique [dict get $delays $bit]] : {}}]
      if {$found ne [list $command/max $command/min]} { lappend unconstrained $bit }
    }
  }
  if {[llength $unconstrained]} {
    fail "$sdc lacks a -min or -max delay on [llength $unconstrained] ports, first [lindex $unconstrained 0]"
  }
  set controls [lmap {port value} $held { string cat "$port $value" }]
  lappend controls {*}[lmap port $free { string cat "$port free" }]
  puts "check_views: $sdc reads without sign-off's SDC procedures, pix_clk $period ns, [join $controls {, }],\
    [dict size $delays] ports with delays from a register clock pin"
}

# Check the pin order against the floorplan's edges, and its numbering along each edge
set last {}
foreach line [split [string trim [read_text $views/pin_order.csv]] \n] {
  if {[string match #* $line] || [string match name,* $line]} continue
  lassign [split $line ,] name direction edge order position layer
  set base [regsub {\[\d+\]$} $name {}]
  switch -glob -- $base {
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
  set length [expr {$edge in {west east} ? $abstract_height : $abstract_width}]
  if {![string is double -strict $position] || $position < 0 || $position > $length} {
    fail "pin_order.csv puts $name at $position um on an edge of $length um"
    continue
  }
  lassign [expr {[dict exists $last $edge] ? [dict get $last $edge] : {0 -1}}] last_order last_position
  if {$order != $last_order + 1 || $position <= $last_position} {
    fail "pin_order.csv numbers $name $order at $position um after $last_order at $last_position um"
  }
  dict set last $edge [list $order $position]
}
puts "check_views: pin_order.csv numbers [join [lmap {edge value} $last { string cat [lindex $value 0] " " $edge }] {, }]"

if {$failures} {
  error "check_views: $failures failures"
}
puts "check_views: pass"
