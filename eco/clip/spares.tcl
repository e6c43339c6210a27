# Spare cells for metal-only fixes

# Run alone on ODB_IN, or inside the insertion's session on its database
source [file join [file dirname [file dirname [info script]]] common.tcl]
if {![info exists ::eco_clip_session]} {
  read_db $::env(ODB_IN)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Refuse a database that still holds fillers, since the spares need the free sites
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
if {$fillers} {
  puts "eco_spares: ERROR [file tail $::env(ODB_IN)] holds $fillers fill or decap cells, remove them first"
  exit 1
}

# Count the placed instances, taps aside
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  incr placed
}

# Size the groups
set group_cells {
  nand2_1 nand2_2 nor2_1 nor2_2 xor2_1 inv_1 inv_2 mux2_1 sdfxtp_1 sdlclkp_1 conb_1
}
foreach cell $group_cells {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} { error "eco_spares: no master sky130_fd_sc_hd__$cell" }
  if {[eco_banned [$master getName]]} { error "eco_spares: [$master getName] is banned by the kit update" }
  dict set masters $cell $master
}
set group_count [expr {max(1, round(0.01 * $placed / [llength $group_cells]))}]
puts [format "eco_spares: %d placed instances besides fill, tap and decap, 1%% is %.0f, so %d groups of %d cells" \
  $placed [expr {0.01 * $placed}] $group_count [llength $group_cells]]

# Merge the SRAM boxes into columns and rows
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  lappend macro_x [list [$box xMin] [$box xMax]]
  lappend macro_y [list [$box yMin] [$box yMax]]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set columns [merge_spans $macro_x]
set rows [merge_spans $macro_y]
set core [$block getCoreArea]

# Find the channels between the columns and rows and the core's edges
proc gaps {spans low high} {
  set result {}
  foreach span $spans {
    lappend result [list $low [lindex $span 0]]
    set low [lindex $span 1]
  }
  lappend result [list $low $high]
  return $result
}
set channels {}
set vertical [gaps $columns [$core xMin] [$core xMax]]
set horizontal [gaps $rows [$core yMin] [$core yMax]]
foreach span $vertical index [lsearch -all $vertical *] {
  set name [expr {$index == 0 ? "west edge" : $index == [llength $columns] ? "east edge" : "column channel $index"}]
  lappend channels [list $name y [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]]
}
foreach span $horizontal index [lsearch -all $horizontal *] {
  set name [expr {$index == 0 ? "south edge" : $index == [llength $rows] ? "north edge" : "row channel $index"}]
  lappend channels [list $name x [$core xMin] [lindex $span 0] [$core xMax] [lindex $span 1]]
}

# Add the logic areas, the free parts of each SRAM's cell of the grid
proc inside {x y xl yl xh yh} {
  expr {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh}
}
foreach column $columns {
  foreach row $rows {
    lassign $column xl xh
    lassign $row yl yh
    set name "logic area"
    foreach macro $macros {
      set box [$macro getBBox]
      if {[inside [$box xCenter] [$box yCenter] $xl $yl $xh $yh]} { set name "logic beside [lindex [split [$macro getName] .] end-1]" }
    }
    lappend channels [list $name area $xl $yl $xh $yh]
  }
}

# Share the logic cells out among the channels
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [$box xCenter] [$box yCenter] $inst]
}
set members {}
foreach channel $channels {
  lassign $channel name axis xl yl xh yh
  set found {}
  foreach cell $logic {
    lassign $cell x y
    if {[inside $x $y $xl $yl $xh $yh]} { lappend found $cell }
  }
  if {[llength $found]} { dict set members $name [list $channel $found] }
}

# Give each channel with logic one group, and the rest by its share of the cells
set total 0
dict for {name entry} $members { incr total [llength [lindex $entry 1]] }
set extra [expr {max(0, $group_count - [dict size $members])}]
set remainders {}
dict for {name entry} $members {
  set share [expr {double($extra) * [llength [lindex $entry 1]] / $total}]
  dict set groups_of $name [expr {1 + int($share)}]
  lappend remainders [list $name [expr {$share - int($share)}]]
}
set left [expr {$group_count - [tcl::mathop::+ {*}[dict values $groups_of]]}]
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} break
  dict incr groups_of [lindex $item 0]
  incr left -1
}

# Spread each channel's groups along it, each at the logic cell nearest its stretch's centre
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
set points {}
dict for {name entry} $members {
  lassign $entry channel found
  set axis [lindex $channel 1]
  set xs [lmap cell $found { lindex $cell 0 }]
  set ys [lmap cell $found { lindex $cell 1 }]
  if {$axis eq "area"} {
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
  }
  set along [expr {$axis eq "x" ? $xs : $ys}]
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  set across [median [expr {$axis eq "x" ? $ys : $xs}]]
  set count [dict get $groups_of $name]
  for {set stretch 0} {$stretch < $count} {incr stretch} {
    set target [expr {$low + ($stretch + 0.5) * ($high - $low) / $count}]
    lassign [expr {$axis eq "x" ? [list $target $across] : [list $across $target]}] target_x target_y
    set best {}
    set best_distance Inf
    foreach cell $found {
      set distance [expr {abs([lindex $cell 0] - $target_x) + abs([lindex $cell 1] - $target_y)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend points [list $name {*}[[lindex $best 2] getLocation]]
  }
}

# Record every existing instance's place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Add the groups at their points, each with its own tie cell. Every input is tied low: the flop's
# and the clock gate's clocks then rest low, and the gate's enables keep its output low.
set spares {}
set spare_nets {}
set group_of {}
foreach point $points index [lsearch -all $points *] {
  lassign $point channel x y
  set group [format spare_g%02d $index]
  set tie [odb::dbInst_create $block [dict get $masters conb_1] ${group}_conb_1]
  set low [odb::dbNet_create $block ${group}_lo]
  [$tie findITerm LO] connect $low
  lappend spare_nets $low
  set offset 0
  foreach cell $group_cells {
    if {$cell eq "conb_1"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [dict get $masters $cell] ${group}_$cell]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} { $term connect $low }
      }
    }
    $inst setOrient R0
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    lappend spares $inst
    dict set group_of [$inst getName] [list $group $channel $x $y]
  }
}
global_connect
puts "eco_spares: [llength $points] groups, [llength $spares] cells over [dict size $members] channels"

# Keep the cells out of the SRAMs' keep-out during legalization
set config [open [file join [file dirname [info script]] .. .. flow config.mk]]
if {![regexp -line {^export MACRO_PLACE_HALO\s*=\s*(\S+)\s+(\S+)} [read $config] -> halo_x halo_y]} {
  error "eco_spares: flow/config.mk sets no MACRO_PLACE_HALO"
}
close $config
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Legalize the spares with every existing instance locked
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 2] }
}
foreach keep_out $keep_outs {
  odb::dbBlockage_destroy $keep_out
}

# Check that no existing instance moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $before $name]} {
    if {[incr moved] <= 10} { puts "eco_spares: $name moved from [dict get $before $name]" }
  }
}
if {$moved || [dict size $before] + [llength $spares] != [llength [$block getInsts]]} {
  puts "eco_spares: ERROR $moved existing instances moved or changed status, [llength [$block getInsts]] instances now"
  exit 1
}
puts "eco_spares: all [dict size $before] existing instances unmoved"

# Check that the spares stay near their points and out of the keep-out
set farthest 0.0
set intruders 0
foreach inst $spares {
  lassign [dict get $group_of [$inst getName]] group channel x y
  lassign [$inst getLocation] spare_x spare_y
  set farthest [expr {max($farthest, (abs($spare_x - $x) + abs($spare_y - $y)) / $dbu)}]
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      puts "eco_spares: [$inst getName] lies within the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
if {$intruders} {
  puts "eco_spares: ERROR $intruders spares within an SRAM's keep-out"
  exit 1
}
puts [format "eco_spares: farthest spare %.1f um from its group's point" $farthest]

# Keep repair off the spares and their ties
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
set untouched [llength [lmap inst $spares { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]]
incr untouched [llength [lmap net $spare_nets { expr {[$net isDoNotTouch] ? [continue] : $net} }]]
if {$untouched} { error "eco_spares: $untouched spare cells or nets not marked dont_touch" }

# Write the report, one line per spare
set report [open $::env(SPARE_REPORT) w]
puts $report "instance\tmaster\tx\ty\tgroup"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [lindex [dict get $group_of [$inst getName]] 0]]
}
close $report
foreach point $points index [lsearch -all $points *] {
  lassign $point channel x y
  puts [format "eco_spares: spare_g%02d at %.1f %.1f um in the %s" $index [expr {$x / $dbu}] [expr {$y / $dbu}] $channel]
}

# Measure utilization as the floorplan check does: cells and taps, fill and decap aside, over the
# core less the SRAMs
set free_area [expr {[$core getDX] * [$core getDY] / $dbu / $dbu - $macro_area}]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap)_} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $before [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "eco_spares: utilization %.2f%% without the spares, %.2f%% with them (%.0f um2 of spares, %.0f um2 free)" \
  [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area + $spare_area) / $free_area}] $spare_area $free_area]

# Check the placement with the padding on the new ties only. The SRAMs' own ties stand as released
# without it and would fail the padding check.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set_placement_padding -instances [get_cells spare_*_conb_1] -left 1 -right 1
check_placement -verbose
if {![info exists ::eco_clip_session]} {
  write_db $::env(ODB_OUT)
  puts "eco_spares: wrote [file tail $::env(ODB_OUT)]"
}
