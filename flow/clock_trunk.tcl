# Pixel clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Channels between the SRAM columns and rows, and along the south and north edges
set core [$block getCoreArea]
set columns {}
set rows {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
  lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
}
proc gaps {spans low high} {
  set spans [lsort -real -index 0 $spans]
  set result {}
  set edge $low
  foreach span $spans {
    lassign $span start end
    if {$start > $edge} { lappend result [list $edge $start] }
    set edge [expr {max($edge, $end)}]
  }
  if {$high > $edge} { lappend result [list $edge $high] }
  return $result
}
set column_gaps [gaps $columns [microns [$core xMin]] [microns [$core xMax]]]
set row_gaps [gaps $rows [microns [$core yMin]] [microns [$core yMax]]]

# The spines climb the inner column channels; the west and east edge gaps carry no spine
set spine_x {}
foreach gap [lrange $column_gaps 1 end-1] {
  lappend spine_x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
}

# Taps: each row channel, the south and north edges, and the middle of each inner SRAM row
set tap_y {}
foreach gap $row_gaps {
  lappend tap_y [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
}
for {set index 1} {$index < [llength $row_gaps] - 2} {incr index} {
  set below [lindex $row_gaps $index 1]
  set above [lindex $row_gaps [expr {$index + 1}] 0]
  lappend tap_y [expr {($below + $above) / 2.0}]
}
set tap_y [lsort -real $tap_y]
set south_y [lindex $tap_y 0]
puts "clock_trunk: spines at x [join [lmap x $spine_x {format %.1f $x}] {, }] um, taps at y [join [lmap y $tap_y {format %.1f $y}] {, }] um"

# Place a new cell at a point and keep it there. The cell takes the name of the net that it drives
# with _driver added, since a netlist may not give a cell and a net one name.
proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Sinks of the pixel clock, each with the gate that clocks it, or none
set clock_net [[$block findBTerm pix_clk] getNet]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend sinks [list $load $inst] }
    }
  } elseif {[$iterm isInputSignal]} {
    lappend sinks [list $iterm {}]
  }
}

# Every gate takes the free-running clock; one behind another would put its registers a tree deeper
foreach sink $sinks {
  set inst [[lindex $sink 0] getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    error "clock_trunk: [$inst getName] hangs behind [[lindex $sink 1] getName]"
  }
}

# Share the sinks out to the nearest tap, by the way a wire can take round the SRAMs: straight
# along the sink's own row where no SRAM stands between it and the spine, else through a channel
proc clear_row {y x1 x2 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y > $bottom && $y < $top && max($x1, $x2) > $left && min($x1, $x2) < $right} { return 0 }
  }
  return 1
}
proc nearest_tap {x y spine_x tap_y channel_y boxes} {
  set best {}
  set best_distance 1e12
  foreach sx $spine_x {
    set crossings $channel_y
    if {[clear_row $y $x $sx $boxes]} { lappend crossings $y }
    foreach ty $tap_y {
      set distance [tcl::mathfunc::min {*}[lmap cy $crossings {
        expr {abs($y - $cy) + abs($x - $sx) + abs($cy - $ty)}
      }]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $sx $ty]
      }
    }
  }
  return $best
}
set channel_y [lmap gap $row_gaps { expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0} }]
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Registers that capture an SRAM's read data take the tap of its read clock (clk1), so that the
# half-period read path is timed between two branches of one segment
set capture_taps [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set read_clock [$inst findITerm clk1]
  set tap [nearest_tap {*}[pin_location $read_clock] $spine_x $tap_y $channel_y $macro_boxes]
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[$load_inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] in {D DE SCD}} {
            dict set capture_taps [$load_inst getName] $tap
          } elseif {[regexp {__(buf|clkbuf)_\d+$} [[$load_inst getMaster] getName]]} {
            lappend next [[$load_inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
}
puts "clock_trunk: [dict size $capture_taps] SRAM read capture registers on their SRAM's tap"

set groups [dict create]
foreach sink $sinks {
  lassign $sink iterm gate
  lassign [pin_location $iterm] x y
  set name [[$iterm getInst] getName]
  if {[dict exists $capture_taps $name]} {
    set tap [dict get $capture_taps $name]
  } else {
    set tap [nearest_tap $x $y $spine_x $tap_y $channel_y $macro_boxes]
  }
  set key [list $tap [expr {$gate eq "" ? "" : [$gate getName]}]]
  dict lappend groups $key [list $iterm $x]
}

# Split a group of more than 300 sinks by position, so that no branch below a tap needs more than
# three levels of the tree
set branch_limit 300
set branches [dict create]
dict for {key members} $groups {
  set members [lsort -real -index 1 $members]
  set parts [expr {int(ceil([llength $members] / double($branch_limit)))}]
  set size [expr {int(ceil([llength $members] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set chunk [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    dict set branches [concat $key $part] [lmap member $chunk { lindex $member 0 }]
  }
}
set groups $branches

# One root for each spine beside the port, each feeding two segment drivers on its spine: one at the
# foot for the south edge and the southern row channel, and one at the middle of the die for the
# taps above. A whole spine on one driver gave 0.5 ns of slew at its taps, and a shared root in
# front of the spines cost a stage of 0.45 ns.
set port_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set lower_taps [lrange $tap_y 0 1]
set trunk_cells {}
set tap_nets [dict create]
set spine 0
foreach sx $spine_x {
  set root [place_cell sky130_fd_sc_hd__clkbuf_16 pix_clk_spine_$spine $port_x $south_y]
  set root_net [new_net pix_clk_spine_$spine]
  [input_pin $root] connect $clock_net
  [output_pin $root] connect $root_net
  lappend trunk_cells $root
  foreach part {lower upper} {
    set part_taps [lmap ty $tap_y {
      expr {($part eq "lower") == ($ty in $lower_taps) ? $ty : [continue]}
    }]
    set name pix_clk_spine_${spine}_$part
    set driver [place_cell sky130_fd_sc_hd__clkbuf_16 $name $sx [lindex $part_taps 0]]
    set segment_net [new_net $name]
    [input_pin $driver] connect $root_net
    [output_pin $driver] connect $segment_net
    lappend trunk_cells $driver
    foreach ty $part_taps {
      dict set tap_nets [list $sx $ty] $segment_net
    }
    puts [format "clock_trunk: segment %s at %.1f um, taps at %s um" $name [lindex $part_taps 0] [join [lmap ty $part_taps {format %.1f $ty}] {, }]]
  }
  incr spine
}

# At each tap, a copy of each gate whose registers lie near it, and a buffer for the ungated ones.
# Gates are raised to the strongest size, since each drives a whole branch.
set leaf_nets {}
set copies 0
set used_gates {}
dict for {key iterms} $groups {
  lassign $key tap gate_name part
  lassign $tap tx ty
  set tap_net [dict get $tap_nets $tap]
  if {$gate_name eq ""} {
    set name "pix_clk_leaf_[llength $leaf_nets]"
    set driver [place_cell sky130_fd_sc_hd__clkbuf_8 $name $tx $ty]
    [input_pin $driver] connect $tap_net
    set leaf_net [new_net $name]
    [output_pin $driver] connect $leaf_net
  } else {
    set gate [$block findInst $gate_name]
    set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    if {[$gate getMaster] ne $gate_master} { $gate swapMaster $gate_master }
    if {$gate_name ni $used_gates} {
      lappend used_gates $gate_name
      set driver $gate
      set leaf_net [[$gate findITerm GCLK] getNet]
      $gate setLocation [dbu $tx] [dbu $ty]
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "${gate_name}_tap_[incr copies]"]
      foreach pin {GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set leaf_net [new_net "[[[$gate findITerm GCLK] getNet] getName]_tap_$copies"]
      [$driver findITerm GCLK] connect $leaf_net
      $driver setLocation [dbu $tx] [dbu $ty]
      $driver setPlacementStatus PLACED
    }
    [$driver findITerm CLK] disconnect
    [$driver findITerm CLK] connect $tap_net
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne $leaf_net} {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  lappend leaf_nets [$leaf_net getName]
}
puts "clock_trunk: [llength $trunk_cells] trunk cells, $copies gate copies, [llength $leaf_nets] leaf nets"

# The APB clock has one tap, at the middle of its registers: a root beside the port drives the APB
# gates and a buffer for the ungated registers there. Left behind the tree's leaves, a gate drove
# its registers unbuffered with 0.33 ns of slew.
set apb_net [[$block findBTerm apb_pclk] getNet]
set apb_gates {}
set apb_sinks {}
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach iterm [$apb_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend apb_gates $inst
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  } else {
    lappend apb_sinks $iterm
    set loads [list $iterm]
  }
  foreach load $loads {
    lassign [pin_location $load] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set apb_port_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set apb_root [place_cell sky130_fd_sc_hd__clkbuf_16 apb_clk_root \
  [microns [expr {([$apb_port_box xMin] + [$apb_port_box xMax]) / 2}]] $south_y]
set apb_root_net [new_net apb_clk_root]
[input_pin $apb_root] connect $apb_net
[output_pin $apb_root] connect $apb_root_net
lappend trunk_cells $apb_root
set apb_leaf [place_cell sky130_fd_sc_hd__clkbuf_8 apb_clk_leaf $apb_x $apb_y]
set apb_leaf_net [new_net apb_clk_leaf]
[input_pin $apb_leaf] connect $apb_root_net
[output_pin $apb_leaf] connect $apb_leaf_net
foreach iterm $apb_sinks {
  $iterm disconnect
  $iterm connect $apb_leaf_net
}
lappend leaf_nets apb_clk_leaf
foreach gate $apb_gates {
  $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  $gate setLocation [dbu $apb_x] [dbu $apb_y]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $apb_root_net
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts [format "clock_trunk: APB tap at %.1f, %.1f um with %d gates and %d ungated sinks" \
  $apb_x $apb_y [llength $apb_gates] [llength $apb_sinks]]

# Legalize, then hold the trunk in place and keep later steps from rebuilding it
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[output_pin $inst] getNet] getName]]
}

# The tree builder builds only below the leaves of both clocks
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
puts "clock_trunk: the tree builder takes [llength $leaf_nets] nets"
