# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the inner channels from the SRAMs' placed edges
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tops [expr {[$box yMax] / double($dbu)}]
    lappend bottoms [expr {[$box yMin] / double($dbu)}]
  }
}
set bottoms [lsort -real -unique $bottoms]
set tops [lsort -real -unique $tops]

# Southern inner channel, between the south row's top and the middle row's bottom
set south_row_top [lindex $tops 0]
set middle_row_bottom [lindex [lsort -real [lmap y $bottoms { expr {$y > $south_row_top ? $y : [continue]} }]] 0]

# Northern inner channel, between the middle row's top and the north row's bottom
set north_row_bottom [lindex $bottoms end]
set middle_row_top [lindex [lsort -real [lmap y $tops { expr {$y < $north_row_bottom ? $y : [continue]} }]] end]
puts [format "pins: south channel %.1f-%.1f um, north channel %.1f-%.1f um" \
  $south_row_top $middle_row_bottom $middle_row_top $north_row_bottom]

# Spread a group of ports evenly over a stretch of one edge, in port order
proc spread_pins {block ports edge low high} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $ports]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      left  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name [get_full_name $port] -layer met3 -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d ports on the %s edge from %.1f to %.1f um, %.2f um apart" $count $edge $low $high $step]
}

# Pixel input on the west edge, spread over the southern inner channel
set margin 4.0
set pixel_inputs [get_ports {in_valid in_frame_start in_line_end in_frame_end in_pixel[*]}]
spread_pins $block $pixel_inputs left [expr {$south_row_top + $margin}] [expr {$middle_row_bottom - $margin}]

# Pixel output on the east edge, spread over the northern inner channel
set pixel_outputs [get_ports {out_valid out_frame_start out_line_end out_frame_end out_red[*] out_green[*] out_blue[*]}]
spread_pins $block $pixel_outputs right [expr {$middle_row_top + $margin}] [expr {$north_row_bottom - $margin}]

# APB pins under the mouth of the eastern column channel, where the register file stands, so that its
# nets climb the channel and stay off the strip along the south edge
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set channel_middle [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2.0}]
set apb_ports [get_ports {apb_*}]
set_io_pin_constraint -pin_names $apb_ports -region [format "bottom:%.2f-%.2f" [expr {$channel_middle - 100.0}] [expr {$channel_middle + 100.0}]]
puts [format "pins: APB group under the eastern column channel, %.1f-%.1f um" [expr {$channel_middle - 100.0}] [expr {$channel_middle + 100.0}]]

# Clocks, resets, scan and test within 250 um of the middle of the south edge
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_ports [get_ports {pix_clk pix_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" [expr {$middle - 250.0}] [expr {$middle + 250.0}]]

# Place, then fix the pins so that later steps keep them
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Regions of the port registers and the units, which need the pins in place
source [file join [file dirname [info script]] regions.tcl]
