# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# Grid of wrapper instances, north row first, each row with three wrappers, each wrapper with its
# orientation as NAME:ORIENT (MACRO_GRID)
set grid {}
set orientations [dict create]
foreach row [split $::env(MACRO_GRID) ";"] {
  set names {}
  foreach entry $row {
    lassign [split $entry :] name orientation
    if {$orientation ni {R0 MX MY R180}} { error "macro_place: $entry needs an orientation R0, MX, MY or R180" }
    lappend names $name
    dict set orientations $name $orientation
  }
  lappend grid $names
}
if {[llength $grid] != 3 || [lsort -unique [lmap row $grid { llength $row }]] ne "3" || [dict size $orientations] != 9} {
  error "macro_place: MACRO_GRID needs three rows of three wrappers, nine in all"
}

# Find a macro by the wrapper instance above it
proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] macros found under $wrapper"
  }
  return [lindex $found 0]
}

# Size each column and row by its largest macro
set column_width {0 0 0}
set row_height {0 0 0}
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set master [[find_macro $block [lindex $grid $row $column]] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lset column_width $column [expr {max([lindex $column_width $column], $width)}]
    lset row_height $row [expr {max([lindex $row_height $row], $height)}]
  }
}

# Give each edge channel its own width, and share the rest between the inner channels by their
# demand: MACRO_COLUMN_SHARE is the western column channel's share, MACRO_ROW_SHARE the southern row
# channel's
set edge_west $::env(MACRO_EDGE_WEST)
set edge_east $::env(MACRO_EDGE_EAST)
set edge_south $::env(MACRO_EDGE_SOUTH)
set edge_north $::env(MACRO_EDGE_NORTH)
set column_share $::env(MACRO_COLUMN_SHARE)
set row_share $::env(MACRO_ROW_SHARE)
set inner_x [expr {$core_xh - $core_xl - [tcl::mathop::+ {*}$column_width] - $edge_west - $edge_east}]
set inner_y [expr {$core_yh - $core_yl - [tcl::mathop::+ {*}$row_height] - $edge_south - $edge_north}]
set column_channels_x [list [expr {$inner_x * $column_share}] [expr {$inner_x * (1.0 - $column_share)}]]
# Row channels, north first as the grid lists its rows
set row_channels_y [list [expr {$inner_y * (1.0 - $row_share)}] [expr {$inner_y * $row_share}]]
puts [format "macro_place: column channels %.1f and %.1f um, row channels %.1f (north) and %.1f (south) um, edges west %.1f east %.1f south %.1f north %.1f um" \
  {*}$column_channels_x {*}$row_channels_y $edge_west $edge_east $edge_south $edge_north]
if {[tcl::mathfunc::min {*}$column_channels_x {*}$row_channels_y] < 40.0} {
  error "macro_place: an inner channel under 40 um leaves no room for the logic"
}

# Place each macro, left edge on the site grid and top edge 0.8 um above a multiple of 6.9 um
set site_width 0.46
set top_pitch 6.9
set top_offset 0.8
set row_top [expr {$core_yh - $edge_north}]
set placed {}
for {set row 0} {$row < 3} {incr row} {
  set column_left [expr {$core_xl + $edge_west}]
  for {set column 0} {$column < 3} {incr column} {
    set wrapper [lindex $grid $row $column]
    set orientation [dict get $orientations $wrapper]
    set inst [find_macro $block $wrapper]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # Centre a narrow macro in its column, leaving a pocket on either side
    set x [expr {$column_left + ([lindex $column_width $column] - $width) / 2.0}]
    set x [expr {round($x / $site_width) * $site_width}]
    set top [expr {floor(($row_top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
    set y [expr {$top - $height}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "macro_place: %-40s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
    if {$column < 2} {
      set column_left [expr {$column_left + [lindex $column_width $column] + [lindex $column_channels_x $column]}]
    }
  }
  if {$row < 2} {
    set row_top [expr {$row_top - [lindex $row_height $row] - [lindex $row_channels_y $row]}]
  }
}

# Channels as placed, after the tops are put on the pin grid
set placed_x [lsort -real -unique [concat {*}[lmap inst $placed { set box [$inst getBBox]; list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] }]]]
set placed_y [lsort -real -unique [concat {*}[lmap inst $placed { set box [$inst getBBox]; list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] }]]]
puts [format "macro_place: placed column channels %.2f and %.2f um, row channels %.2f (south) and %.2f (north) um" \
  [expr {[lindex $placed_x 2] - [lindex $placed_x 1]}] [expr {[lindex $placed_x end-1] - [lindex $placed_x end-2]}] \
  [expr {[lindex $placed_y 2] - [lindex $placed_y 1]}] [expr {[lindex $placed_y end-1] - [lindex $placed_y end-2]}]]

set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

# Leave room for routes in the inner column channels, which carry every net between the SRAM rows
set row_bottom [expr {$core_yl + $edge_south}]
set row_top [expr {$core_yh - $edge_north}]
set column_left [expr {$core_xl + $edge_west}]
set column_channels {}
for {set column 0} {$column < 2} {incr column} {
  set column_left [expr {$column_left + [lindex $column_width $column]}]
  set region [list $column_left $row_bottom [expr {$column_left + [lindex $column_channels_x $column]}] $row_top]
  lappend column_channels $region
  create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)
  puts [format "macro_place: column channel %d at %.1f-%.1f um holds cells to %s%%" $column [lindex $region 0] [lindex $region 2] $::env(CHANNEL_DENSITY)]
  set column_left [expr {$column_left + [lindex $column_channels_x $column]}]
}

# Keep global placement off the pin fields and the channel mouths, so that the pins and the crossing
# routes find free tracks. The blockages are soft, so legalization and repair may still use them.
set depth $::env(PIN_FIELD_DEPTH)
set soft 0
foreach inst $placed {
  set box [$inst getBBox]
  set xl [expr {[$box xMin] / double($dbu)}]
  set yl [expr {[$box yMin] / double($dbu)}]
  set xh [expr {[$box xMax] / double($dbu)}]
  set yh [expr {[$box yMax] / double($dbu)}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^dout0} [$mterm getName]]} continue
    set iterm [$inst findITerm [$mterm getName]]
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set px [expr {$px / double($dbu)}]
    set py [expr {$py / double($dbu)}]
    set distances [list [expr {$px - $xl}] west [expr {$xh - $px}] east [expr {$py - $yl}] south [expr {$yh - $py}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    dict lappend pin_fields [list $inst $side] [expr {$side in {west east} ? $py : $px}]
  }
}
dict for {key positions} $pin_fields {
  lassign $key inst side
  set box [$inst getBBox]
  set xl [expr {[$box xMin] / double($dbu)}]
  set yl [expr {[$box yMin] / double($dbu)}]
  set xh [expr {[$box xMax] / double($dbu)}]
  set yh [expr {[$box yMax] / double($dbu)}]
  set low [expr {[tcl::mathfunc::min {*}$positions] - 2.0}]
  set high [expr {[tcl::mathfunc::max {*}$positions] + 2.0}]
  switch $side {
    west  { set region [list [expr {$xl - $halo_x - $depth}] $low [expr {$xl - $halo_x}] $high] }
    east  { set region [list [expr {$xh + $halo_x}] $low [expr {$xh + $halo_x + $depth}] $high] }
    south { set region [list $low [expr {$yl - $halo_y - $depth}] $high [expr {$yl - $halo_y}]] }
    north { set region [list $low [expr {$yh + $halo_y}] $high [expr {$yh + $halo_y + $depth}]] }
  }
  lassign $region rxl ryl rxh ryh
  set region [list [expr {max($rxl, $core_xl)}] [expr {max($ryl, $core_yl)}] [expr {min($rxh, $core_xh)}] [expr {min($ryh, $core_yh)}]]
  if {[lindex $region 2] > [lindex $region 0] && [lindex $region 3] > [lindex $region 1]} {
    create_blockage -region $region -soft
    incr soft
  }
}

# Channel mouths: where a column channel meets a row channel
set row_top [expr {$core_yh - $edge_north}]
for {set row 0} {$row < 2} {incr row} {
  set row_top [expr {$row_top - [lindex $row_height $row]}]
  set channel_y [lindex $row_channels_y $row]
  foreach channel $column_channels {
    lassign $channel cxl - cxh -
    create_blockage -region [list $cxl [expr {$row_top - $channel_y}] $cxh $row_top] -soft
    incr soft
  }
  set row_top [expr {$row_top - $channel_y}]
}
puts "macro_place: $soft soft blockages over pin fields and channel mouths"

