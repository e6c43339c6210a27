# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# Grid of wrapper instances, north row first, with each row's orientation
set grid {
  {MX u_luma_ram    u_pyramid_ram u_delay_ram3}
  {R0 u_bayer_ram1  u_detail_ram  u_delay_ram2}
  {R0 u_bayer_ram0  u_delay_ram0  u_delay_ram1}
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
    set master [[find_macro $block [lindex $grid $row [expr {$column + 1}]]] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lset column_width $column [expr {max([lindex $column_width $column], $width)}]
    lset row_height $row [expr {max([lindex $row_height $row], $height)}]
  }
}

# Split the spare width and height between two inner channels each, after the edge channels
set edge_x $::env(MACRO_EDGE_X)
set edge_y $::env(MACRO_EDGE_Y)
set channel_x [expr {($core_xh - $core_xl - [tcl::mathop::+ {*}$column_width] - 2.0 * $edge_x) / 2.0}]
set channel_y [expr {($core_yh - $core_yl - [tcl::mathop::+ {*}$row_height] - 2.0 * $edge_y) / 2.0}]
puts [format "macro_place: column channels %.1f um, row channels %.1f um, edges %.1f um and %.1f um" $channel_x $channel_y $edge_x $edge_y]
if {$channel_x < 60.0 || $channel_y < 60.0} {
  puts "macro_place: warning: channels under 60 um may not route between SRAMs"
}

# Place each macro, left edge on the site grid and top edge 0.8 um above a multiple of 6.9 um
set site_width 0.46
set top_pitch 6.9
set top_offset 0.8
set row_top [expr {$core_yh - $edge_y}]
for {set row 0} {$row < 3} {incr row} {
  set orientation [lindex $grid $row 0]
  set column_left [expr {$core_xl + $edge_x}]
  for {set column 0} {$column < 3} {incr column} {
    set inst [find_macro $block [lindex $grid $row [expr {$column + 1}]]]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # Centre a narrow macro in its column, leaving a pocket on either side
    set x [expr {$column_left + ([lindex $column_width $column] - $width) / 2.0}]
    set x [expr {round($x / $site_width) * $site_width}]
    set top [expr {round(($row_top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
    set y [expr {$top - $height}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-40s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
    set column_left [expr {$column_left + [lindex $column_width $column] + $channel_x}]
  }
  set row_top [expr {$row_top - [lindex $row_height $row] - $channel_y}]
}

# Leave room for routes in the inner column channels, which carry every net between the SRAM rows
set row_bottom [expr {$core_yl + $edge_y}]
set row_top [expr {$core_yh - $edge_y}]
set column_left [expr {$core_xl + $edge_x}]
for {set column 0} {$column < 2} {incr column} {
  set column_left [expr {$column_left + [lindex $column_width $column]}]
  set region [list $column_left $row_bottom [expr {$column_left + $channel_x}] $row_top]
  create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)
  puts [format "macro_place: column channel %d at %.1f-%.1f um holds cells to %s%%" $column [lindex $region 0] [lindex $region 2] $::env(CHANNEL_DENSITY)]
  set column_left [expr {$column_left + $channel_x}]
}
