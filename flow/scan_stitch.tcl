# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Driver of a net: an instance terminal or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {}
}

# Clock port and polarity behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind eq "port"} { return [list [$term getName] $inverted] }
    if {$kind ne "inst"} break
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master] || [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]} {
      if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Registers a chain may end on: each loads pixel data on every clock of a line, with no enable, reset,
# count or setting in its path. In a simulation of the RTL with the scan check's functional stimulus
# (seeds 1 to 3), every bit of each toggled at least 1,500 times in 8,000 clocks. Counters, line and frame
# state, masks and anything behind a gain, threshold or mode stay off, because they can hold for the
# whole run on another stimulus or another draw.
set chain_end_registers {
  u_line_window {pixel_delay window write_pixel_delay}
  u_demosaic {g_quads.quad center red green blue green_center green_average green_horizontal green_vertical
    green_horizontal_held green_vertical_held horizontal_outer vertical_outer horizontal_outer_held
    vertical_outer_held neighbours outer_neighbours ring horizontal_difference vertical_difference
    diagonal_difference red_difference blue_difference red_difference_held blue_difference_held}
  u_moire_detector {step}
  u_color_convert {red_held blue_held green_product luma red_minus_luma blue_minus_luma red_scaled y cb cr}
  u_luma_pyramid {luma_delay}
  u_channel_delay {bus_word write_data luma_delay chroma_delay}
  u_reconstruction {red_upper red_lower green_red green_blue blue_upper blue_lower red_term green_term
    blue_term expanded_luma}
}
set chain_end_names [dict create]
dict for {unit names} $chain_end_registers {
  foreach name $names { dict set chain_end_names "$unit.$name" 0 }
}

# Register of a flop: its name without bit indices, escapes or the synthesis suffix
proc register_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub -all {\[[^]]*\]} $name "" name
  regsub {\$_.*$} $name "" name
  return $name
}

# Flop whose data comes straight from another clock or a constant: a synchronizer's first stage
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind ne "inst"} { return [expr {$kind eq "port"}] }
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    if {[string match *__conb_* $master]} { return 1 }
    if {[regexp {__s?df} $master]} {
      return [expr {[lindex [clock_source [[$driver findITerm CLK] getNet]] 0] ne $domain}]
    }
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Index on a Hilbert curve of 2^order cells a side
proc hilbert {order x y} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    set index [expr {$index + $side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Net on a pin, made if the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Buffer placed at a point, between two nets
proc add_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect the scan flops by clock domain and edge
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set groups [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__sdf([a-z]+)_\d+$} $master -> kind]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![llength $source]} {
    error "scan_stitch: no clock port behind [$inst getName]"
  }
  lassign $source domain inverted
  set falling [expr {[string index $kind end] eq "n" ^ $inverted}]
  set box [$inst getBBox]
  set x [expr {int(1023.0 * ([$box xCenter] - [$die xMin]) / $span)}]
  set y [expr {int(1023.0 * ([$box yCenter] - [$die yMin]) / $span)}]
  dict lappend groups [list $domain $falling] [list [hilbert 10 $x $y] $inst]
  dict set domain_of $inst $domain
  set register [register_of $inst]
  if {[dict exists $chain_end_names $register]} { dict incr chain_end_names $register }
}

# Stop on a listed register that the netlist lacks, so that a renamed register cannot thin the list unseen
set end_flops 0
dict for {register count} $chain_end_names {
  if {!$count} { error "scan_stitch: chain end register $register has no scan flop" }
  incr end_flops $count
}
puts "scan_stitch: $end_flops flops of [dict size $chain_end_names] listed registers may end a chain"

# Order: the APB domain first, falling edges before rising ones, each along the curve
set order {}
foreach domain {apb_pclk pix_clk} {
  foreach falling {1 0} {
    if {[dict exists $groups [list $domain $falling]]} {
      foreach item [lsort -integer -index 0 [dict get $groups [list $domain $falling]]] {
        lappend order [lindex $item 1]
      }
    }
  }
}
foreach key [dict keys $groups] {
  if {[lindex $key 0] ni {apb_pclk pix_clk}} {
    error "scan_stitch: flops on clock port [lindex $key 0]"
  }
}
set total [llength $order]
puts "scan_stitch: $total scan flops, [dict size $groups] clock groups"

# Cut into equal chains and stitch each
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set start 0
set latches 0
set open_outputs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - $start}]
  set flops [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # End the chain on a listed register, off a synchronizer's first stage. The scan check proves each
  # scan_out gate by the chain end toggling in functional use: the clip counter's bit 16 (record r31) and
  # the frame row count on seed 2 never toggled in its run.
  set last [lindex $flops end]
  set domain [dict get $domain_of $last]
  if {![dict exists $chain_end_names [register_of $last]] || [first_stage $last $domain]} {
    for {set at [expr {$length - 2}]} {$at >= 0} {incr at -1} {
      set other [lindex $flops $at]
      if {[dict get $domain_of $other] eq $domain && [dict exists $chain_end_names [register_of $other]] \
          && ![first_stage $other $domain]} break
    }
    if {$at < 0} { error "scan_stitch: chain $chain has no listed register on $domain to end on" }
    # Move it to the end rather than swap it with the last flop, which would leave two long hops where
    # the last flop lands besides the one to the new end
    set flops [linsert [lreplace $flops $at $at] end $other]
    set last $other
  }

  # Scan input through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  # Keep the port buffers, which repair would otherwise take out
  set previous_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [add_buffer $block $buffer_master "scan_chain${chain}_in_buffer" $port_net $previous_net [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]]
  $buffer setDoNotTouch 1
  set previous {}

  foreach flop $flops {
    # Cross between clocks once, through a latch open while the launching clock is low
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set latch [odb::dbInst_create $block $latch_master "scan_chain${chain}_lockup"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_chain${chain}_lockup_q"]
      [$latch findITerm Q] connect $previous_net
      set box [$previous getBBox]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [pin_net $block [$flop findITerm Q] "scan_chain${chain}_q_[incr open_outputs]"]
    set previous $flop
  }

  # Scan output through a port buffer, in place of the tie that drove it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    lassign [net_driver $old_net] kind term
    set old_loads [expr {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]]}]
    if {$kind eq "inst" && $old_loads == 1} {
      set driver [$term getInst]
      odb::dbNet_destroy $old_net
      if {[regexp {__(conb|buf)_} [[$driver getMaster] getName]]} {
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $driver
        foreach net $inputs {
          if {[llength [$net getITerms]] == 1} {
            set tie [[lindex [$net getITerms] 0] getInst]
            if {[string match *__conb_* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
          }
        }
      }
    }
  }
  # Gate the scan output with scan_en, so that it stays low in functional use as the RTL has it
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $port connect $out_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set gated_net [odb::dbNet_create $block "scan_chain${chain}_gated"]
  set gate [odb::dbInst_create $block $gate_master "scan_chain${chain}_out_gate"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated_net
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 4 * $dbu}]
  $gate setPlacementStatus PLACED
  set buffer [add_buffer $block $buffer_master "scan_chain${chain}_out_buffer" $gated_net $out_net [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]]
  $buffer setDoNotTouch 1
  puts "scan_stitch: chain $chain, $length flops, from [[lindex $flops 0] getName] to [$last getName]"
}

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {[string match *__conb_* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

# Supply the new buffers and latches
global_connect
puts "scan_stitch: $chain_count chains, $latches lockup latches, scan outputs gated by scan_en"
