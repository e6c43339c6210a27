# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Columns and rows of memories, merged from their boxes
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
set x_spans {}
set y_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend x_spans [list [$box xMin] [$box xMax]]
  lappend y_spans [list [$box yMin] [$box yMax]]
}
set columns [merge_spans $x_spans]
set rows [merge_spans $y_spans]
if {[llength $columns] != 3 || [llength $rows] != 3} {
  error "regions: [llength $columns] columns and [llength $rows] rows of memories found, three of each expected"
}

# Segment edges: the core's edges and the memories' columns and rows, 7 by 7 segments
# The flow sources hooks inside a procedure, so the edges that the procedures read are global
set ::region_x_edges [list [$core xMin] {*}[concat {*}$columns] [$core xMax]]
set ::region_y_edges [list [$core yMin] {*}[concat {*}$rows] [$core yMax]]
proc segment_box {segment} {
  set x_edges $::region_x_edges
  set y_edges $::region_y_edges
  lassign [split $segment ""] column row
  if {![string is integer -strict $column] || ![string is integer -strict $row] || $column > 6 || $row > 6} {
    error "regions: $segment names no segment"
  }
  return [list [lindex $x_edges $column] [lindex $y_edges $row] \
    [lindex $x_edges [expr {$column + 1}]] [lindex $y_edges [expr {$row + 1}]]]
}

# Room for cells in a box: its area less the memories with their halos, and in the column channels
# only the share that their density limit leaves to global placement
set ::region_halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_x [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
  set halo_y [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
  lappend ::region_halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set ::region_channels [list [list [lindex $columns 0 1] [lindex $columns 1 0]] [list [lindex $columns 1 1] [lindex $columns 2 0]]]
proc box_room {box {density ""}} {
  if {$density eq ""} { set density $::env(CHANNEL_DENSITY) }
  lassign $box xl yl xh yh
  set room [expr {double($xh - $xl) * ($yh - $yl)}]
  foreach halo $::region_halos {
    lassign $halo hxl hyl hxh hyh
    set dx [expr {min($xh, $hxh) - max($xl, $hxl)}]
    set dy [expr {min($yh, $hyh) - max($yl, $hyl)}]
    if {$dx > 0 && $dy > 0} { set room [expr {$room - double($dx) * $dy}] }
  }
  foreach channel $::region_channels {
    lassign $channel low high
    if {$xl >= $low && $xh <= $high} { set room [expr {$room * $density / 100.0}] }
  }
  return $room
}

# Give the boxes inside a column channel their own density limit: the channel's limit is split at
# their edges, and the boxes take the new limit
proc split_channel_limit {boxes density} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set area [$blockage getBBox]
    set limit [$blockage getMaxDensity]
    set cuts {}
    foreach box $boxes {
      lassign $box xl yl xh yh
      set centre [expr {($xl + $xh) / 2}]
      if {$centre < [$area xMin] || $centre > [$area xMax] || $yh <= [$area yMin] || $yl >= [$area yMax]} continue
      lappend cuts [list [expr {max($yl, [$area yMin])}] [expr {min($yh, [$area yMax])}]]
    }
    if {![llength $cuts]} continue
    set xl [$area xMin]
    set xh [$area xMax]
    set bottom [$area yMin]
    set top [$area yMax]
    odb::dbBlockage_destroy $blockage
    set edge $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $edge} { [odb::dbBlockage_create $block $xl $edge $xh $low] setMaxDensity $limit }
      [odb::dbBlockage_create $block $xl $low $xh $high] setMaxDensity $density
      set edge $high
    }
    if {$top > $edge} { [odb::dbBlockage_create $block $xl $edge $xh $top] setMaxDensity $limit }
    puts [format "regions: column channel at %.1f-%.1f um holds cells to %s%% in %d register file boxes" \
      [expr {$xl / double([$block getDbUnitsPerMicron])}] [expr {$xh / double([$block getDbUnitsPerMicron])}] $density [llength $cuts]]
  }
}

# Create one region with its boxes and group, and stop if its own cells overfill it at the
# placement density
proc make_region {name boxes members {density ""} {type INCLUSIVE}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    set room [expr {$room + [box_room $box $density] / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set density [expr {$area / $room}]
  puts [format "regions: %-18s %5d cells, %8.0f um2 in %d boxes of %8.0f um2 free, %4.1f%%" $name [llength $members] \
    $area [llength $boxes] $room [expr {100.0 * $density}]]
  if {$density > $::env(PLACE_DENSITY)} {
    error [format "regions: %s fills %.1f%% of its room, over the placement density of %s" $name [expr {100.0 * $density}] \
      $::env(PLACE_DENSITY)]
  }
}

# Registers behind a port, through buffers and inverters
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[$bterm getIoType] eq "INPUT" && [$other isOutputSignal]} { lappend nets [$other getNet] }
          if {[$bterm getIoType] eq "OUTPUT" && [$other isInputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Boundary registers, unless BOUNDARY_DEPTH is 0: a box BOUNDARY_DEPTH um deep from the core's edge,
# over the stretch of the edge that holds the ports' pins and 10 um beyond it, inside the row channel
set depth [expr {round($::env(BOUNDARY_DEPTH) * $dbu)}]
set beyond [expr {round(10.0 * $dbu)}]
set boundary {}
set sides {in_registers in_* west out_registers out_* east}
if {$depth == 0} { set sides {} }
foreach {name pattern side} $sides {
  set members {}
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set registers [port_registers $bterm]
    if {![llength $registers]} { error "regions: no register behind port [$bterm getName]" }
    lappend members {*}$registers
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set members [lsort -unique $members]
  set yl [expr {[tcl::mathfunc::min {*}$low] - $beyond}]
  set yh [expr {[tcl::mathfunc::max {*}$high] + $beyond}]
  foreach row $rows {
    lassign $row row_low row_high
    if {$yl < $row_high && $yh > $row_low} {
      if {($yl + $yh) / 2 > ($row_low + $row_high) / 2} { set yl $row_high } else { set yh $row_low }
    }
  }
  if {$side eq "west"} {
    set box [list [$core xMin] $yl [expr {[$core xMin] + $depth}] $yh]
  } else {
    set box [list [expr {[$core xMax] - $depth}] $yl [$core xMax] $yh]
  }
  make_region $name [list $box] $members
  foreach inst $members { dict set boundary [$inst getName] 1 }
}

# The reset synchronizers beside their pins on the south edge, unless BOUNDARY_DEPTH is 0. Left to the
# placer, the pixel reset's synchronizer stood 550 um east of pix_rst_n, beyond the register file, and
# its recovery check from the port missed by 0.52 ns through 17 buffers (record r27, trial 16).
if {$depth > 0} {
  foreach port {pix_rst_n apb_presetn} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "regions: no port $port" }
    set registers [port_registers $bterm]
    if {[llength $registers] != 2} { error "regions: [llength $registers] registers behind $port, two expected" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set reach [expr {round(30.0 * $dbu)}]
    make_region [string map {_ {}} $port]_sync [list [list [expr {[$box xMin] - $reach}] [$core yMin] \
      [expr {[$box xMax] + $reach}] [expr {[$core yMin] + $depth}]]] $registers
    foreach inst $registers { dict set boundary [$inst getName] 1 }
  }
}

# Pull a box's edges back from the row channels that they meet. With the register file's cells at the
# crossing's edge, their wires and the row channel's overflow shared the bins at the foot of segment 43,
# and seeds 2 and 3 used 52.9% and 60.6% of met3 there (record r31).
proc clear_row_channels {box rows keep} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keep [expr {round($keep * $dbu)}]
  lassign $box xl yl xh yh
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    set channel_low [lindex $low 1]
    set channel_high [lindex $high 0]
    if {$yl == $channel_high} { set yl [expr {$yl + $keep}] }
    if {$yh == $channel_low} { set yh [expr {$yh - $keep}] }
  }
  if {$yh <= $yl} { error "regions: box $box leaves no room $keep units from the row channels" }
  if {[list $xl $yl $xh $yh] ne $box} {
    puts [format "regions: register file box %s kept %d units from the row channels: %s" $box $keep [list $xl $yl $xh $yh]]
  }
  return [list $xl $yl $xh $yh]
}

# Unit regions from UNIT_REGIONS: UNIT:SEGMENT,SEGMENT,... entries separated by semicolons, or none
if {[string trim $::env(UNIT_REGIONS)] ne "none"} {
  set units {u_line_window u_demosaic u_moire_detector u_color_convert u_luma_pyramid u_channel_delay
             u_reconstruction u_register_file u_frame_control top}
  source [file join [file dirname [info script]] unit_assign.tcl]
  foreach entry [split $::env(UNIT_REGIONS) ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} continue
    lassign [split $entry :] name segments
    if {$name ni $units} { error "regions: $name is no unit" }
    set boxes [lmap segment [split $segments ,] { segment_box [string trim $segment] }]
    set members {}
    dict for {cell owner} $unit {
      if {$owner ne $name || [dict exists $boundary $cell]} continue
      if {[dict get $kind $cell] ni {logic register}} continue
      lappend members [$block findInst $cell]
    }
    if {![llength $members]} { error "regions: no cells found for $name" }

    # The register file's segments of a column channel take its own density limit
    set density $::env(CHANNEL_DENSITY)
    set type INCLUSIVE
    if {$name eq "u_register_file"} {
      set boxes [lmap box $boxes { clear_row_channels $box $rows $::env(REGISTER_FILE_ROW_KEEP) }]
      set density $::env(REGION_CHANNEL_DENSITY)
      set type $::env(REGISTER_FILE_REGION_TYPE)
      split_channel_limit $boxes $density
    }
    make_region $name $boxes $members $density $type
  }
}
