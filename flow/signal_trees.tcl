# Scan enable and reset trees

# The flow sources this inside a procedure, so the variables that the procedures below share are
# made global first
global block db dbu buffer_loads wire_cap columns rows macro_boxes core_box site_width site_height \
  tree_nets tree_insts
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Nets by port, net or reset synchronizer instance
if {[info exists ::env(SIGNAL_TREE_NETS)]} {
  set tree_names $::env(SIGNAL_TREE_NETS)
} else {
  set tree_names {scan_en test_mode u_pix_reset_sync u_apb_reset_sync}
}

# Loads each buffer takes in pF at 0.6 ns output slew with 0.6 ns at its input, read from the
# ss_100C_1v60 tables and cut by a fifth for the error of the wire estimate. The 1.5 ns limit
# then leaves room for the wire's own resistance and for detailed placement. Trunks have few pins,
# so their estimate is closer and they take up to 0.35 pF, nine tenths of buf_16's figure.
set buffer_loads {
  sky130_fd_sc_hd__buf_2  0.062
  sky130_fd_sc_hd__buf_4  0.110
  sky130_fd_sc_hd__buf_6  0.155
  sky130_fd_sc_hd__buf_8  0.194
  sky130_fd_sc_hd__buf_12 0.275
  sky130_fd_sc_hd__buf_16 0.311
}
set leaf_load 0.194
set trunk_load 0.35

# Wire of 0.22 fF/um, the mean of met3 (0.19) and met4 (0.25) between neighbours at the routing pitch
# in the kit's slow-corner extraction rules. The reset trees are kept on those layers before global
# routing.
set wire_cap 0.00022
set leaf_span 150.0
set trunk_span 3000.0
set few_sinks 8

# Check the buffers against the libraries
foreach {master load} $buffer_loads {
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {![llength $lib_cell] || [$db findMaster $master] eq "NULL"} {
    error "signal_trees: buffer $master is missing from the libraries"
  }
  if {[get_property $lib_cell dont_use]} { error "signal_trees: buffer $master is marked dont_use" }
}

proc is_repeater {inst} {
  regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Root net of a port, a net or a reset synchronizer
proc find_root {name} {
  global block
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} { return [$port getNet] }
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }

  # Follow the second stage through buffers to the test bypass, whose output is the reset
  set net [$block findNet $name.second_stage]
  if {$net eq "NULL"} { error "signal_trees: no port, net or reset synchronizer named $name" }
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [[output_iterm $inst] getNet]
      } elseif {[string match *__mux2* [[$inst getMaster] getName]]} {
        return [[output_iterm $inst] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "signal_trees: reset synchronizer $name has no test bypass after its second stage"
}

# Place of the driver of a net
proc driver_point {net} {
  global dbu
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
  }
  foreach port [$net getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  error "signal_trees: net [$net getName] has no driver"
}

# Loads of a net through buffers and inverters, with the repeaters passed
proc fanout {net} {
  set sinks {}
  set repeaters {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} { lappend nets $output [expr {$inverted ^ [is_inverter $inst]}] }
      } else {
        lappend sinks $iterm $inverted
      }
    }
  }
  list $sinks $repeaters
}

# Wire in um to reach nodes from their centre: the half perimeter, or the length of a Steiner tree
# through as many points spread evenly over the box
proc wire_length {nodes} {
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {max($width + $height, 0.75 * sqrt([llength $nodes] * $width * $height))}
}

proc load_of {nodes} {
  global wire_cap
  set pins 0.0
  foreach node $nodes { set pins [expr {$pins + [lindex $node 2]}] }
  expr {$pins + $wire_cap * [wire_length $nodes]}
}

proc span_of {nodes} {
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Halve nodes across their longer side until each part meets the load and span. Leaves are cut at
# the middle of the count, which evens their loads, and trunks at the middle of the box, which keeps
# them compact.
proc cluster {nodes load span cut} {
  if {[llength $nodes] == 1 || ([load_of $nodes] <= $load && [span_of $nodes] <= $span)} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set nodes [lsort -real -index $axis $nodes]
  set half [expr {[llength $nodes] / 2}]
  if {$cut eq "box"} {
    set values [lmap node $nodes { lindex $node $axis }]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    set half [llength [lmap value $values { expr {$value < $middle ? 1 : [continue]} }]]
    set half [expr {min(max($half, 1), [llength $nodes] - 1)}]
  }
  concat [cluster [lrange $nodes 0 $half-1] $load $span $cut] [cluster [lrange $nodes $half end] $load $span $cut]
}

# SRAM outlines with their halo, and the channels between them
set macro_boxes {}
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / $dbu - 5}] [expr {[$box yMin] / $dbu - 5}] [expr {[$box xMax] / $dbu + 5}] [expr {[$box yMax] / $dbu + 5}]]
  lappend columns [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  lappend rows [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}
set columns [merge_spans $columns]
set rows [merge_spans $rows]

proc span_index {spans value} {
  set index 0
  foreach span $spans {
    lassign $span low high
    if {$value < $low} { return [list $index 0] }
    if {$value <= $high} { return [list $index 1] }
    incr index
  }
  list $index 0
}

# Channel of a point: a column channel over the full height, else a row channel between two columns
proc channel {x y} {
  global columns rows
  lassign [span_index $columns $x] column inside
  if {!$inside} { return "column $column" }
  lassign [span_index $rows $y] row inside
  return "row $row column $column"
}

# Legal-ish spot: on the site grid, in the core and clear of the SRAMs
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu - 20}] [expr {[$core yMax] / $dbu - $site_height}]]

proc free_spot {x y} {
  global macro_boxes core_box site_width site_height
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  lassign $core_box left bottom right top
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  list [expr {$left + round(($x - $left) / $site_width) * $site_width}] [expr {$bottom + floor(($y - $bottom) / $site_height) * $site_height}]
}

proc pin_cap {master pin} {
  get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance
}

# Size leaves for the slew target and trunks for half of it. A buffer costs 0.41 ns at the slow
# corner before any load, so the trunks take the larger size to shorten the enable and recovery paths.
proc pick_buffer {load margin} {
  global buffer_loads
  foreach {master limit} $buffer_loads {
    if {$load * $margin <= $limit} { return $master }
  }
  return $master
}

# Buffer at a spot driving the given nodes, returned as a node
proc make_buffer {name x y nodes} {
  global block db dbu tree_nets tree_insts
  lassign [free_spot $x $y] x y
  set margin [expr {[string match *_leaf* $name] ? 1.0 : 2.0}]
  set master [pick_buffer [load_of [concat [list [list $x $y 0.0 {}]] $nodes]] $margin]
  # The net takes a name of its own, since a netlist cannot give a cell and a wire one name
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  if {$inst eq "NULL" || $net eq "NULL"} { error "signal_trees: $name is taken" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach node $nodes {
    [lindex $node 3] connect $net
  }
  lappend tree_nets ${name}_out
  lappend tree_insts $name
  list $x $y [pin_cap $master A] [$inst findITerm A]
}

proc centre_of {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]
}

# Find every net before changing any
set roots [lmap name $tree_names { find_root $name }]

set total_buffers 0
foreach name $tree_names root $roots {
  set tree [regsub {^u_} $name {}]
  lassign [fanout $root] sinks repeaters

  # Leave nets of a few loads to the flow
  set sink_count [expr {[llength $sinks] / 2}]
  if {$sink_count <= $few_sinks} {
    puts "signal_trees: $tree, $sink_count sinks, left to the flow"
    continue
  }
  foreach {iterm inverted} $sinks {
    if {$inverted} {
      error "signal_trees: $tree reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] inverted"
    }
  }

  # Free the loads and remove the buffers that placement put in
  set gates {}
  set nodes {}
  set direct 0
  foreach {iterm inverted} $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect

    # Keep data pins on the root net, ahead of the tree's delay: a register that reads the reset as
    # data times it from the reset port through the synchronizer's clear
    if {$pin ni {RESET_B SET_B SCE}} {
      $iterm connect $root
      incr direct
      continue
    }

    # Take each sink where legalization will put it, because global placement leaves some on the SRAMs
    lassign [free_spot {*}[inst_centre $inst]] x y
    set node [list $x $y [pin_cap $master $pin] $iterm]
    if {[string match *__sdlclkp_* $master]} {
      lappend gates $node
    } else {
      lappend nodes $node
    }
  }
  set old_nets {}
  foreach inst $repeaters {
    lappend old_nets [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set tree_nets {}
  set tree_insts {}

  # Build the leaves over clusters of sinks
  set leaves {}
  set longest 0.0
  foreach group [cluster $nodes $leaf_load $leaf_span count] {
    set longest [expr {max($longest, [wire_length $group])}]
    lassign [centre_of $group] x y
    lappend leaves [make_buffer ${tree}_leaf_[llength $leaves] $x $y $group]
  }

  # Group the leaves by channel under trunk buffers
  set channels {}
  foreach leaf $leaves {
    dict lappend channels [channel {*}[lrange $leaf 0 1]] $leaf
  }
  set level 1
  set nodes {}
  dict for {where members} $channels {
    foreach group [cluster $members $trunk_load $trunk_span box] {
      lassign [centre_of $group] x y
      lappend nodes [make_buffer ${tree}_trunk${level}_[llength $nodes] $x $y $group]
    }
  }

  # Add trunk levels until the driver's spot can take the rest
  lassign [driver_point $root] root_x root_y
  set root_node [list $root_x $root_y 0.0 {}]
  while {[load_of [concat [list $root_node] $nodes]] > $trunk_load} {
    incr level
    set groups [cluster $nodes $trunk_load $trunk_span box]

    # Bring every trunk halfway to the driver where no two fit under one buffer
    set toward [expr {[llength $groups] == [llength $nodes]}]
    set upper {}
    foreach group $groups {
      if {[llength $group] == 1 && !$toward} {
        lappend upper [lindex $group 0]
        continue
      }
      lassign [centre_of $group] x y
      if {$toward} {
        set x [expr {($x + $root_x) / 2}]
        set y [expr {($y + $root_y) / 2}]
      }
      lappend upper [make_buffer ${tree}_trunk${level}_[llength $upper] $x $y $group]
    }
    set nodes $upper
  }

  # Drive the tree from a root buffer at the driver
  set root_buffer [make_buffer ${tree}_root $root_x $root_y $nodes]
  [lindex $root_buffer 3] connect $root

  # Feed the clock gates from a buffer of their own beside the root. They sit near the clock root,
  # so their enable checks leave the least time.
  if {[llength $gates]} {
    [lindex [make_buffer ${tree}_gates $root_x $root_y $gates] 3] connect $root
  }

  # Check that every sink is driven and every buffer has loads
  foreach {iterm inverted} $sinks {
    if {[$iterm getNet] eq "NULL"} {
      error "signal_trees: $tree left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
  foreach net_name $tree_nets {
    if {[llength [[$block findNet $net_name] getITerms]] < 2} {
      error "signal_trees: $tree buffer $net_name drives nothing"
    }
  }

  # Keep repair from rebuilding the tree. The clock gates' branch stays open, because post_place
  # moves the gates to a buffer of its own and removes this one, which it cannot do to a dont_touch net.
  set marked [lmap item $tree_nets { expr {$item eq "${tree}_gates_out" ? [continue] : $item} }]
  set_dont_touch [get_nets $marked]
  set_dont_touch [get_cells $marked]

  # Report the tree
  set masters {}
  foreach inst_name $tree_insts {
    dict incr masters [[[$block findInst $inst_name] getMaster] getName]
  }
  set by_master [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { string cat $count " " [regsub {sky130_fd_sc_hd__} $master {}] }] ", "]
  puts [format "signal_trees: %s, %d sinks (%d clock gates, %d data pins on the root), %d clusters, %d levels, %d buffers (%s), %d removed, longest leaf net %.0f um" \
          $tree [expr {[llength $sinks] / 2}] [llength $gates] $direct [llength $leaves] [expr {$level + 2}] [llength $tree_insts] $by_master [llength $repeaters] $longest]
  incr total_buffers [llength $tree_insts]
}
puts "signal_trees: $total_buffers buffers in all"
