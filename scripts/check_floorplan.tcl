# Floorplan and scan check

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_PLACE_HALO SCAN_CHAINS} {
  if {![dict exists $settings $name]} { error "check_floorplan: flow/config.mk sets no $name" }
}

# Read the layout
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_floorplan: [file tail $::env(DEF)], [llength [$block getInsts]] instances"

# Outline from the settings, and the layout's own
lassign [dict get $settings CORE_AREA] core_xl core_yl core_xh core_yh
set core_width [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio - 1.5) <= 0.015}] [format "core %.2f x %.2f um, aspect %.4f (3:2 within 1%%)" $core_width $core_height $ratio]
set die [$block getDieArea]
lassign [dict get $settings DIE_AREA] die_xl die_yl die_xh die_yh
check [expr {abs([$die xMax] / $dbu - $die_xh) < 0.01 && abs([$die yMax] / $dbu - $die_yh) < 0.01}] \
  [format "die %.2f x %.2f um as set" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Macros in their planned places and orientations
set plan {
  u_luma_ram    {0 0 MX} u_pyramid_ram {0 1 MX} u_delay_ram3 {0 2 MX}
  u_bayer_ram1  {1 0 R0} u_detail_ram  {1 1 R0} u_delay_ram2 {1 2 R0}
  u_bayer_ram0  {2 0 R0} u_delay_ram0  {2 1 R0} u_delay_ram1 {2 2 R0}
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
check [expr {[llength $macros] == 9}] "[llength $macros] SRAMs"
set centre_x {}
set centre_y {}
foreach {wrapper place} $plan {
  set found [lmap inst $macros { expr {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    check 0 "$wrapper: [llength $found] SRAMs found"
    continue
  }
  set inst [lindex $found 0]
  lassign $place row column orientation
  set box [$inst getBBox]
  set top [expr {[$box yMax] / $dbu}]
  set grid_offset [expr {fmod($top - 0.8 + 1e-6, 6.9)}]
  check [expr {[$inst getOrient] eq $orientation}] "$wrapper orientation [$inst getOrient], planned $orientation"
  check [expr {[$inst isFixed]}] "$wrapper fixed ([$inst getPlacementStatus])"
  check [expr {$grid_offset < 0.01 || $grid_offset > 6.89}] [format "%s top edge %.2f um, 0.8 um above a multiple of 6.9 um" $wrapper $top]
  check [expr {[$box xMin] / $dbu >= $core_xl && [$box yMin] / $dbu >= $core_yl && [$box xMax] / $dbu <= $core_xh && $top <= $core_yh}] "$wrapper inside the core"
  dict set centre_x $column $wrapper [expr {[$box xCenter] / $dbu}]
  dict set centre_y $row $wrapper [expr {[$box yCenter] / $dbu}]
}

# Rows run north to south and columns west to east
foreach {a b} {0 1 1 2} {
  if {[dict exists $centre_y $a] && [dict exists $centre_y $b]} {
    check [expr {[tcl::mathfunc::min {*}[dict values [dict get $centre_y $a]]] > [tcl::mathfunc::max {*}[dict values [dict get $centre_y $b]]]}] "SRAM row $a lies north of row $b"
  }
  if {[dict exists $centre_x $a] && [dict exists $centre_x $b]} {
    check [expr {[tcl::mathfunc::max {*}[dict values [dict get $centre_x $a]]] < [tcl::mathfunc::min {*}[dict values [dict get $centre_x $b]]]}] "SRAM column $a lies west of column $b"
  }
}

# SRAMs apart by at least the routing channel
set closest 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / $dbu}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / $dbu}]
    set closest [expr {min($closest, max($gap_x, $gap_y))}]
  }
}
check [expr {$closest >= 60.0}] [format "SRAMs at least 60 um apart (closest %.1f um)" $closest]

# Keep-outs: no cell within the halo of an SRAM
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set standard_area 0.0
set intruders 0
set flops {}
set spare_flops {}
set cells 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {__(fill|decap)_} $name]} continue

  # Count spare cells apart, and keep their flops, since a metal fix can splice one into a chain
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {__s?df} $name]} { lappend spare_flops $inst }
    continue
  }
  incr cells
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {__s?df} $name]} { lappend flops $inst }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu &&
        [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
      incr intruders
      if {$intruders <= 5} { puts "check_floorplan: [$inst getName] within the keep-out of [$macro getName]" }
    }
  }
}
check [expr {$intruders == 0}] "no cell within $halo_x x $halo_y um of an SRAM ($intruders found)"

# Utilization: cells with taps, without fill and decap, over the core less the SRAMs
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $standard_area / $free_area}]
check [expr {$utilization <= 45.0}] [format "placed utilization %.1f%%, at most 45%%, leaving room for the tree and repair" $utilization]
puts [format "check_floorplan: %d cells, %.0f um2 of cells, %.0f um2 free" $cells $standard_area $free_area]
if {$spares} {
  puts [format "check_floorplan: %d spare cells of %.0f um2 left out, %.1f%% with them" $spares $spare_area \
    [expr {100.0 * ($standard_area + $spare_area) / $free_area}]]
}

# Final utilization, from the final database's DEF where there is one, else the placed figure
set measured $utilization
set stage placed
if {[info exists ::env(FINAL_DEF)] && [file exists $::env(FINAL_DEF)]} {
  set final_area 0.0
  set final_spare_area 0.0
  set final [open $::env(FINAL_DEF)]
  set in_components 0
  while {[gets $final line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "check_floorplan: unknown cell $master_name in the final DEF" }
      if {[$master isBlock] || [regexp {__(fill|decap)_} $master_name]} continue
      set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      if {[string match spare_* $inst_name]} {
        set final_spare_area [expr {$final_spare_area + $area}]
      } else {
        set final_area [expr {$final_area + $area}]
      }
    }
  }
  close $final
  set measured [expr {100.0 * $final_area / $free_area}]
  if {$final_spare_area > 0} {
    puts [format "check_floorplan: final utilization %.1f%% without the spare cells, %.1f%% with them" \
      $measured [expr {100.0 * ($final_area + $final_spare_area) / $free_area}]]
  }
  set stage final
} else {
  puts "check_floorplan: no final database yet, so the placed figure stands for the final utilization"
}

# The 45% target may stand unmet only while signoff/pending lists it under the key utilization
set pending_row ""
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if {[file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "utilization"} { set pending_row [string trim $line] }
  }
  close $pending
}
set text [format "%s utilization %.1f%% against the target of 45%% (within 1)" $stage $measured]
if {abs($measured - 45.0) <= 1.0} {
  check 1 $text
} elseif {$pending_row ne ""} {
  puts "check_floorplan: UNMET $text, accepted only because signoff/pending lists it: $pending_row"
} else {
  check 0 "$text, and signoff/pending has no row under the key utilization"
}

# Pin edges and heights
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set south_top [tcl::mathfunc::min {*}[lmap m $macros { expr {[[$m getBBox] yMax] / $dbu} }]]
set middle_bottom [tcl::mathfunc::min {*}[lmap m $macros { expr {[[$m getBBox] yMin] / $dbu > $south_top ? [[$m getBBox] yMin] / $dbu : [continue]} }]]
set north_bottom [tcl::mathfunc::max {*}[lmap m $macros { expr {[[$m getBBox] yMin] / $dbu} }]]
set middle_top [tcl::mathfunc::max {*}[lmap m $macros { expr {[[$m getBBox] yMax] / $dbu < $north_bottom ? [[$m getBBox] yMax] / $dbu : [continue]} }]]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Eastern column channel's middle, between the middle and east columns of memories
set spans [lsort -real -index 0 [lmap m $macros { list [expr {[[$m getBBox] xMin] / $dbu}] [expr {[[$m getBBox] xMax] / $dbu}] }]]
set columns {}
foreach span $spans {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set channel_x [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2.0}]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $block $name]
  if {$box eq ""} { lappend wrong "$name unplaced"; continue }
  set x [expr {[$box xCenter] / $dbu}]
  set y [expr {[$box yCenter] / $dbu}]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $y >= $south_top && $y <= $middle_bottom}]
  } elseif {[string match out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y >= $middle_top && $y <= $north_bottom}]
  } elseif {[string match apb_* $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && abs($x - $channel_x) <= 100.0}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && abs($x - $middle_x) <= 250.0}]
  }
  if {!$ok} { lappend wrong [format "%s at %.1f %.1f" $name $x $y] }
}
check [expr {![llength $wrong]}] "pins: input west in the south channel, output east in the north channel, APB under the eastern column channel, the rest mid-south ([llength $wrong] misplaced)"
foreach item [lrange $wrong 0 4] { puts "check_floorplan: pin $item" }

# Port registers beside their pins: each in_* port's first registers and each out_* port's register,
# found through buffers and inverters, within BOUNDARY_LIMIT um of the pin (Manhattan, cell centre)
proc registers_behind {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
  return [lsort -unique $found]
}
set boundary_limit [expr {[info exists ::env(BOUNDARY_LIMIT)] ? $::env(BOUNDARY_LIMIT) : 150.0}]
set farthest 0.0
set farthest_text "none"
set far {}
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match in_* $name] && ![string match out_* $name]} continue
  set box [pin_box $block $name]
  set registers [registers_behind $bterm]
  if {$box eq "" || ![llength $registers]} { lappend missing $name; continue }
  foreach inst $registers {
    set cell [$inst getBBox]
    set distance [expr {(abs([$cell xCenter] - [$box xCenter]) + abs([$cell yCenter] - [$box yCenter])) / $dbu}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_text [format "%s at %.1f um from %s" [$inst getName] $distance $name]
    }
    if {$distance > $boundary_limit} { lappend far [format "%s %.1f um from %s" [$inst getName] $distance $name] }
  }
}
puts "check_floorplan: farthest port register $farthest_text"
check [expr {![llength $missing]}] "every in_* and out_* port has a register behind it ([llength $missing] without: [lrange $missing 0 4])"
check [expr {![llength $far]}] [format "port registers within %.0f um of their pins (%d farther)" $boundary_limit [llength $far]]
foreach item [lrange $far 0 4] { puts "check_floorplan: port register $item" }

# Routing layers
set top_signal [dict get $settings MAX_ROUTING_LAYER]
check [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && $top_signal eq "met4"}] "signal routing met1 to $top_signal in the settings"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} { incr high_pins }
    }
  }
}
# Read the signal wires from the DEF's text, which every odb build can do: a net is counted once
# if any of its routes lies on met5
set high_wires 0
set def_file [open $::env(DEF)]
set in_nets 0
set counted 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} break
  if {!$in_nets} continue
  if {[regexp {^\s*- } $line]} { set counted 0 }
  if {!$counted && [regexp {\mmet5\M} $line]} { incr high_wires; set counted 1 }
}
close $def_file
check [expr {$high_pins == 0 && $high_wires == 0}] "no signal pin or wire above met4 ($high_pins pins, $high_wires nets)"

# Clock port behind a clock pin, and the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list inst $iterm] } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] } }
  return {}
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind eq "port"} { return [$term getName] }
    if {$kind ne "inst"} break
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master] || [regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}
proc first_stage {inst} {
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind ne "inst"} { return [expr {$kind eq "port"}] }
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    if {[string match *__conb_* $master]} { return 1 }
    if {[regexp {__s?df} $master]} { return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne $domain}] }
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Whether a net carries scan_en itself, through buffers and pairs of inverters
proc is_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind eq "port"} { return [expr {[$term getName] eq "scan_en" && !$inverted}] }
    if {$kind ne "inst"} { return 0 }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|bufbuf|clkbuf)_\d+$} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Scan output port behind an AND gate and buffers, with the gate's other input net, or nothing
proc scan_out_gate {inst pin} {
  if {![string match *__and2_* [[$inst getMaster] getName]]} { return {} }
  set out [[$inst findITerm X] getNet]
  for {set depth 0} {$depth < 8 && $out ne "NULL"} {incr depth} {
    foreach bterm [$out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $bterm [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]
      }
    }
    set loads [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set out [[[lindex $loads 0] getInst] findITerm X]
    set out [$out getNet]
  }
  return {}
}

# Next element of a chain from a net, through buffers and pairs of inverters: a scan input, a lockup
# latch or a scan output, which only an AND with scan_en may drive
proc chain_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list ungated $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && !$inverted} {
        lappend found [list flop $inst]
      } elseif {[string match *__dlxtn_* $master] && $pin eq "D" && !$inverted} {
        lappend found [list latch $inst]
      } elseif {[set gated [scan_out_gate $inst $pin]] ne ""} {
        if {$inverted || ![is_scan_enable [lindex $gated 1]]} {
          lappend found [list ungated $inst]
        } else {
          lappend found [list port [lindex $gated 0]]
        }
      } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets [list $out $inverted] }
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets [list $out [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

# Scan: every flop a scan flop, on balanced chains that cross clocks once through a latch
set plain [lmap inst $flops { expr {[regexp {__df} [[$inst getMaster] getName]] ? $inst : [continue]} }]
check [expr {![llength $plain]}] "every flop is a scan flop ([llength $plain] plain)"
set chain_count [dict get $settings SCAN_CHAINS]
check [expr {$chain_count == 4}] "four scan chains in the settings"
set lengths {}
set on_chains 0
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$chain\] drives a chain"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set crossings 0
  set latches 0
  set domain {}
  set last {}
  set end {}
  set broken {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set broken "[llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set end [$object getName]; break }
    if {$kind eq "ungated"} { set broken "an output not gated by scan_en at [$object getName]"; break }
    if {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    }
    set clock [clock_port [[$object findITerm CLK] getNet]]
    if {$domain ne "" && $clock ne $domain} { incr crossings }
    set domain $clock
    set last $object
    dict set chained [$object getName] 1
    incr length
    set net [[$object findITerm Q] getNet]
    if {$length > 1000000} { set broken "loop"; break }
  }
  lappend lengths $length
  incr on_chains $length
  check [expr {$broken eq "" && $end eq "scan_out\[$chain\]"}] "chain $chain from scan_in\[$chain\] to [expr {$end eq {} ? $broken : "$end, gated by scan_en"}], $length flops"
  check [expr {$crossings <= 1 && $latches == $crossings}] "chain $chain crosses clocks $crossings times through $latches lockup latches"
  if {$last ne ""} {
    check [expr {![first_stage $last]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 100.0}]
check [expr {$spread <= 2.0}] [format "chains balanced within 2%% (lengths %s, spread %.2f%%)" $lengths $spread]

# Every flop on a chain, with the spare flops that a metal fix put there
set spare_on 0
foreach inst $spare_flops {
  if {[dict exists $chained [$inst getName]]} { incr spare_on }
}
set off [lmap inst $flops { expr {[dict exists $chained [$inst getName]] ? [continue] : [$inst getName]} }]
check [expr {![llength $off] && $on_chains == [llength $flops] + $spare_on}] \
  "all [llength $flops] flops and $spare_on spare flops on the chains ($on_chains found), [llength $off] flops and [expr {[llength $spare_flops] - $spare_on}] spare flops off them"
foreach name [lrange $off 0 4] { puts "check_floorplan: flop off the chains: $name" }

# Routed layout only: the final target names the flow's spare report
if {[info exists ::env(SPARE_REPORT)]} {

  # Cut the core into 7 by 7 segments at the memories' columns and rows, as the flow's regions are
  proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    return $merged
  }
  set columns [merge_spans [lmap m $macros { list [[$m getBBox] xMin] [[$m getBBox] xMax] }]]
  set rows [merge_spans [lmap m $macros { list [[$m getBBox] yMin] [[$m getBBox] yMax] }]]
  set core [$block getCoreArea]
  set x_edges [list [$core xMin] {*}[concat {*}$columns] [$core xMax]]
  set y_edges [list [$core yMin] {*}[concat {*}$rows] [$core yMax]]
  set boxes {}

  # Find the register file's segments in UNIT_REGIONS
  set segments {}
  set bands {}
  if {![dict exists $settings REGISTER_FILE_ROW_KEEP]} {
    error "check_floorplan: flow/config.mk gives no REGISTER_FILE_ROW_KEEP"
  }
  if {[dict exists $settings UNIT_REGIONS]} {
    foreach entry [split [dict get $settings UNIT_REGIONS] ";"] {
      lassign [split [string trim $entry] :] name list
      if {$name eq "u_register_file"} { set segments [lmap segment [split $list ,] { string trim $segment }] }
    }
  }
  if {[llength $columns] != 3 || [llength $rows] != 3} {
    check 0 "routing room: [llength $columns] columns and [llength $rows] rows of memories, three of each expected"
  } elseif {![llength $segments]} {
    check 0 "routing room: flow/config.mk's UNIT_REGIONS gives u_register_file no region"
  } else {
    foreach segment $segments {
      lassign [split $segment ""] column row
      if {![regexp {^[0-6][0-6]$} $segment]} {
        check 0 "routing room: u_register_file segment $segment names no segment"
        continue
      }
      set yl [lindex $y_edges $row]
      set yh [lindex $y_edges [expr {$row + 1}]]

      # Pull the box back from the row channels as the region is
      set keep [expr {round([dict get $settings REGISTER_FILE_ROW_KEEP] * $dbu)}]
      foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
        if {$yl == [lindex $high 0]} {
          lappend bands [list $segment $yl [expr {$yl + $keep}]]
          set yl [expr {$yl + $keep}]
        }
        if {$yh == [lindex $low 1]} {
          lappend bands [list $segment [expr {$yh - $keep}] $yh]
          set yh [expr {$yh - $keep}]
        }
      }
      lappend boxes [list u_register_file:$segment \
        [expr {[lindex $x_edges $column] / $dbu}] [expr {$yl / $dbu}] \
        [expr {[lindex $x_edges [expr {$column + 1}]] / $dbu}] [expr {$yh / $dbu}]]
    }
  }

  # Add the box of each read data spare group, from its cells in this layout
  set group_boxes {}
  if {![file exists $::env(SPARE_REPORT)]} {
    check 0 "routing room: no spare report $::env(SPARE_REPORT)"
  } else {
    set report [open $::env(SPARE_REPORT)]
    set header [split [gets $report] "\t"]
    set fields [lmap name {instance group kind} { lsearch -exact $header $name }]
    if {-1 in $fields} { error "check_floorplan: $::env(SPARE_REPORT) has no instance, group and kind columns" }
    while {[gets $report line] >= 0} {
      if {[string trim $line] eq ""} continue
      lassign [lmap field $fields { lindex [split $line "\t"] $field }] name group kind
      if {$kind ne "read data"} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "check_floorplan: spare $name of the report is not in the layout" }
      set box [$inst getBBox]
      if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] xl yl xh yh
        dict set group_boxes $group [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
          [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
      } else {
        dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    close $report
    check [expr {[dict size $group_boxes] > 0}] "routing room: [dict size $group_boxes] read data spare groups in [file tail $::env(SPARE_REPORT)]"
    dict for {group box} $group_boxes {
      lappend boxes [list $group {*}[lmap value $box { expr {$value / $dbu} }]]
    }
  }

  # Measure met1 and met3 in every 20 um bin over those boxes, from the DEF's wires
  if {[llength $boxes]} {
    set command [list python3 [file join [file dirname [file normalize [info script]]] check_routing_room.py] $::env(DEF) \
      --limit met1=40 --limit met3=50 --bin 20]
    foreach box $boxes { lappend command --box {*}$box }
    set status [catch {exec {*}$command 2>@1} output]
    puts [regsub {\n?child process exited abnormally$} $output ""]
    check [expr {$status == 0}] "routing room: at most 40% of met1 and 50% of met3 track length in use in every bin over the register file"
  }

  # Show the bands between the region and the row channels, which the crossings' traffic uses and the
  # limits do not cover
  if {[llength $bands]} {
    set command [list python3 [file join [file dirname [file normalize [info script]]] check_routing_room.py] $::env(DEF) \
      --limit met1=100 --limit met3=100 --bin 20 --list 2]
    foreach band $bands {
      lassign $band segment yl yh
      lassign [split $segment ""] column
      lappend command --box band:$segment [expr {[lindex $x_edges $column] / $dbu}] [expr {$yl / $dbu}] \
        [expr {[lindex $x_edges [expr {$column + 1}]] / $dbu}] [expr {$yh / $dbu}]
    }
    set status [catch {exec {*}$command 2>@1} output]
    puts "check_floorplan: bands beside the row channels, shown only:"
    puts [regsub {\n?child process exited abnormally$} $output ""]
    check [expr {$status == 0}] "routing room: the bands beside the row channels measured"
  }

  # Revision tie cells: the output that REVISION_MINOR selects drives one input pin within 20 um, and
  # the other stays open
  set revision_rtl [expr {[info exists ::env(REVISION_RTL)] ? $::env(REVISION_RTL) : "rtl/register_file.sv"}]
  set file [open $revision_rtl]
  set text [read $file]
  close $file
  if {![regexp {REVISION_MINOR\s*=\s*8'd(\d+)} $text -> minor]} { error "check_floorplan: no REVISION_MINOR in $revision_rtl" }
  puts "check_floorplan: REVISION_MINOR is $minor in $revision_rtl"
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_register_file\.g_revision_minor\\?\[(\d+)\\?\]\.u_tie$} [$inst getName] -> index]} {
      dict set ties $index $inst
    }
  }
  if {![dict size $ties]} {
    puts "check_floorplan: skipped  revision tie cells, none in this layout"
  } else {
    foreach index [dict keys $ties] {
      if {$index > 7} { check 0 "revision tie cell [[dict get $ties $index] getName] beyond the eight minor bits" }
    }
    for {set index 0} {$index < 8} {incr index} {
      set text "revision tie cell u_register_file.g_revision_minor\[$index\].u_tie"
      if {![dict exists $ties $index]} {
        check 0 "$text is missing"
        continue
      }
      set inst [dict get $ties $index]
      set lo [$inst findITerm LO]
      set hi [$inst findITerm HI]
      if {![string match *__conb_1 [[$inst getMaster] getName]] || $lo eq "NULL" || $hi eq "NULL"} {
        check 0 "$text is a [[$inst getMaster] getName], no conb_1"
        continue
      }
      if {($minor >> $index) & 1} {
        set used_name HI
        set used $hi
        set open $lo
      } else {
        set used_name LO
        set used $lo
        set open $hi
      }
      check [expr {[$open getNet] eq "NULL"}] "$text [[$open getMTerm] getName] unconnected"
      set lo $used
      set loads {}
      set ports 0
      if {[$lo getNet] ne "NULL"} {
        set loads [lmap iterm [[$lo getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set ports [llength [[$lo getNet] getBTerms]]
      }
      if {[llength $loads] != 1 || $ports} {
        check 0 "$text $used_name drives exactly one input pin ([llength $loads] pins, $ports ports)"
        continue
      }
      set load [lindex $loads 0]
      set cell [$inst getBBox]
      set pin [$load getBBox]
      set distance [expr {(abs([$cell xCenter] - [$pin xCenter]) + abs([$cell yCenter] - [$pin yCenter])) / $dbu}]
      check [expr {$distance <= 20.0}] [format "%s %s drives %s/%s alone, %.1f um away (Manhattan, at most 20 um)" \
        $text $used_name [[$load getInst] getName] [[$load getMTerm] getName] $distance]
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
