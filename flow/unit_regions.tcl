# Planned place of the demosaic

# The demosaic holds about half the logic and has no memory of its own. Left to the placer, it spread
# along both row channels and the pockets, and its long nets carried much of the wire. Its place is
# the middle of the grid, between the line window beside the Bayer memories to the west and its sinks,
# the colour conversion and the moire detector, which stand round the same crossings: the middle row
# and the two inner channels on each side of it, from the top of the south row to the bottom of the
# north row. The region guides: its cells must stay inside, and other cells may stand there too.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_line_window u_demosaic u_moire_detector u_color_convert u_luma_pyramid u_channel_delay
           u_reconstruction u_register_file u_frame_control top}
source [file join [file dirname [info script]] unit_assign.tcl]

# SRAM rows and columns, from their placed outlines
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}

# The region: from the east edge of the west column to the west edge of the east column, and from the
# top of the south row to the bottom of the north row
set west_edges [lsort -integer -unique [lmap box $boxes { $box xMin }]]
set east_edges [lsort -integer -unique [lmap box $boxes { $box xMax }]]
set south_edges [lsort -integer -unique [lmap box $boxes { $box yMin }]]
set north_edges [lsort -integer -unique [lmap box $boxes { $box yMax }]]
set halo_x [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set halo_y [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set xl [expr {[lindex $east_edges 0] + $halo_x}]
set xh [expr {[lindex $west_edges end] - $halo_x}]
set yl [expr {[lindex $north_edges 0] + $halo_y}]
set yh [expr {[lindex $south_edges end] - $halo_y}]
if {$xh <= $xl || $yh <= $yl} { error "unit_regions: no middle of the grid between the SRAMs" }

# Room in the region: its area less the SRAMs and their halos inside it
set room [expr {double($xh - $xl) * ($yh - $yl)}]
foreach box $boxes {
  set bxl [expr {max($xl, [$box xMin] - $halo_x)}]
  set bxh [expr {min($xh, [$box xMax] + $halo_x)}]
  set byl [expr {max($yl, [$box yMin] - $halo_y)}]
  set byh [expr {min($yh, [$box yMax] + $halo_y)}]
  if {$bxh > $bxl && $byh > $byl} { set room [expr {$room - double($bxh - $bxl) * ($byh - $byl)}] }
}
set room [expr {$room / $dbu / $dbu}]

# The demosaic's cells, and their area against the room at the placement density
set members {}
set area 0.0
dict for {name owner} $unit {
  if {$owner ne "u_demosaic"} continue
  set inst [$block findInst $name]
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {[llength $members] == 0} { error "unit_regions: no demosaic cells found" }
set needed [expr {$area / $::env(PLACE_DENSITY)}]
puts [format "unit_regions: demosaic %d cells, %.0f um2, needs %.0f um2 at density %s; region %.1f %.1f %.1f %.1f um holds %.0f um2" \
  [llength $members] $area $needed $::env(PLACE_DENSITY) [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] \
  [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}] $room]
if {$room < $needed} { error "unit_regions: the region is too small for the demosaic" }

set region [odb::dbRegion_create $block demosaic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $xl $yl $xh $yh
set group [odb::dbGroup_create $region demosaic]
foreach inst $members { $group addInst $inst }
