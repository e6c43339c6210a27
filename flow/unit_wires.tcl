# Wire length by unit, memory and spread

lassign $argv cells_table nets_table

proc read_table {path} {
  set file [open $path]
  set rows {}
  set header {}
  set meta [dict create]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[string match #* $line]} {
      dict set meta [string range [lindex $fields 0] 1 end] [lrange $fields 1 end]
    } elseif {$header eq ""} {
      set header $fields
    } else {
      set row [dict create]
      foreach key $header value $fields { dict set row $key $value }
      lappend rows $row
    }
  }
  close $file
  if {[llength $rows] == 0} { error "unit_wires: no rows in $path" }
  list $meta $rows
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc value_or {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Distance from a point to a box, zero inside it
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}

lassign [read_table $cells_table] meta cells
lassign [read_table $nets_table] - nets
lassign [dict get $meta die] die_x1 die_y1 die_x2 die_y2
puts "unit_wires: [llength $cells] cells and [llength $nets] nets from [lindex [dict get $meta source] 0]"
set unit_names {u_line_window u_demosaic u_moire_detector u_color_convert u_luma_pyramid u_channel_delay
                u_reconstruction u_register_file u_frame_control top}

# Collect the SRAMs and each unit's cells
foreach name {sram unit_area xs ys class_length class_hpwl memory_hpwl memory_length within_length long_length span_length} {
  set $name [dict create]
}
set macro_area 0
set cell_area 0
foreach row $cells {
  dict with row {
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$kind eq "macro"} {
      dict set sram $instance [list $unit [list $x1 $y1 $x2 $y2]]
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict lappend xs $unit [expr {($x1 + $x2) / 2}]
    dict lappend ys $unit [expr {($y1 + $y2) / 2}]
    dict set unit_area $unit [expr {[value_or $unit_area $unit 0] + $area}]
  }
}
set free_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1) - $macro_area}]
puts [format "unit_wires: die %.0f x %.0f um, SRAMs %.3f mm2, rest %.3f mm2 holding %.3f mm2 of cells (%.0f%%)" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] [expr {$macro_area / 1e6}] [expr {$free_area / 1e6}] \
  [expr {$cell_area / 1e6}] [expr {100 * $cell_area / $free_area}]]

# Measure the channels between neighbouring SRAMs and the strips along the die's edge
set gaps {}
set sides {}
dict for {name value} $sram {
  lassign [lindex $value 1] x1 y1 x2 y2
  set right {}
  set above {}
  dict for {other other_value} $sram {
    lassign [lindex $other_value 1] u1 v1 u2 v2
    if {$u1 >= $x2 && $v1 < $y2 && $v2 > $y1} { lappend right [expr {$u1 - $x2}] }
    if {$v1 >= $y2 && $u1 < $x2 && $u2 > $x1} { lappend above [expr {$v1 - $y2}] }
  }
  foreach side [list $right $above] {
    if {[llength $side]} { lappend gaps [tcl::mathfunc::min {*}$side] }
  }
  foreach side {west south east north} distance [list [expr {$x1 - $die_x1}] [expr {$y1 - $die_y1}] \
                                                     [expr {$die_x2 - $x2}] [expr {$die_y2 - $y2}]] {
    dict set sides $side [expr {min([value_or $sides $side 1e9], $distance)}]
  }
}
set gaps [lmap gap $gaps { expr {$gap < 300 ? $gap : [continue]} }]
set channel [mean $gaps]
puts [format "unit_wires: channels between SRAMs %.0f to %.0f um wide (mean %.0f), SRAMs to die edge %s um" \
  [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $channel \
  [join [lmap {side distance} $sides { format "%s %.0f" $side $distance }] ", "]]

# Sort the nets: clock, SRAM, scan enable and reset trees, ports, between units and within one
set total 0
foreach net $nets {
  foreach key {type pins ports length hpwl units macros} { set $key [dict get $net $key] }
  set owners [lsearch -all -inline -not -exact [split $units ,] ""]
  set logic_units [lsearch -all -inline -not -regexp $owners {^(clock|tree)$}]
  if {$type eq "CLOCK"} {
    set class clock
  } elseif {$macros ne ""} {
    set macro [lindex [split $macros ,] 0]
    set macro_unit [lindex [dict get $sram $macro] 0]
    set class [expr {[llength $logic_units] == 0 ? "sram unused" :
                     $logic_units eq [list $macro_unit] ? "sram own unit" : "sram other unit"}]
    if {$class eq "sram own unit"} {
      dict lappend memory_hpwl $macro $hpwl
      dict lappend memory_length $macro_unit $length
    }
  } elseif {"tree" in $owners} {
    set class "scan and reset"
  } elseif {$ports > 0} {
    set class ports
  } elseif {[llength $logic_units] > 1} {
    set class "between units"
  } else {
    set class "within a unit"
    dict lappend within_length [lindex $logic_units 0] $length
    if {$hpwl >= 300} { dict lappend long_length [lindex $logic_units 0] $length }
  }
  dict lappend class_length $class $length
  dict lappend class_hpwl $class $hpwl
  set total [expr {$total + $length}]
  if {$type eq "SIGNAL" && $pins + $ports > 1} {
    foreach limit {25 100 300 1000 1e9} {
      if {$hpwl < $limit} break
    }
    dict lappend span_length $limit $length
  }
}
puts [format "unit_wires: routed wire %.3f m" [expr {$total / 1e6}]]

# Report the wire of each class
puts [format "unit_wires: %-16s %6s %9s %7s %10s %10s %8s" class nets routed_m share mean_um hpwl_um detour]
foreach class {"within a unit" "between units" "sram own unit" "sram other unit" "sram unused" ports "scan and reset" clock} {
  if {![dict exists $class_length $class]} continue
  set lengths [dict get $class_length $class]
  set sum [tcl::mathop::+ 0.0 {*}$lengths]
  set hpwl [tcl::mathop::+ 0.0 {*}[dict get $class_hpwl $class]]
  puts [format "unit_wires: %-16s %6d %9.3f %6.1f%% %10.1f %10.1f %8.2f" $class [llength $lengths] [expr {$sum / 1e6}] \
    [expr {100 * $sum / $total}] [mean $lengths] [mean [dict get $class_hpwl $class]] [expr {$hpwl > 0 ? $sum / $hpwl : 0}]]
}

# Report the wire by the span of each signal net
puts [format "unit_wires: %-16s %6s %9s %7s" hpwl_um nets routed_m share]
set lower 0
foreach limit {25 100 300 1000 1e9} {
  set lengths [value_or $span_length $limit {}]
  set sum [tcl::mathop::+ 0.0 {*}$lengths]
  puts [format "unit_wires: %-16s %6d %9.3f %6.1f%%" [expr {$limit > 1e8 ? "$lower and more" : "$lower to $limit"}] \
    [llength $lengths] [expr {$sum / 1e6}] [expr {100 * $sum / $total}]]
  set lower [expr {int($limit)}]
}

# Report each unit's extent: full box, the box of its middle 90%, the box of its own SRAMs and its
# r.m.s. radius. The reference radius is that of a strip one channel wide that holds the unit's
# cells at the mean density of the free area, the most compact shape the channels allow.
set density [expr {$cell_area / $free_area}]
puts [format "unit_wires: %-16s %5s %6s %10s %10s %10s %5s %6s %6s %7s %7s %7s %5s" unit cells mm2 box_um box90_um \
  sram_box rms strip spread within_m long_m sram_m near]
foreach unit $unit_names {
  if {![dict exists $xs $unit]} continue
  set unit_xs [dict get $xs $unit]
  set unit_ys [dict get $ys $unit]
  set centre_x [mean $unit_xs]
  set centre_y [mean $unit_ys]
  set squares [lmap x $unit_xs y $unit_ys { expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2} }]
  set rms [expr {sqrt([mean $squares])}]
  set strip_length [expr {[dict get $unit_area $unit] / $density / $channel}]
  set strip [expr {sqrt(($strip_length ** 2 + $channel ** 2) / 12.0)}]
  set box [format "%.0fx%.0f" [expr {[tcl::mathfunc::max {*}$unit_xs] - [tcl::mathfunc::min {*}$unit_xs]}] \
    [expr {[tcl::mathfunc::max {*}$unit_ys] - [tcl::mathfunc::min {*}$unit_ys]}]]
  set box90 [format "%.0fx%.0f" [expr {[percentile $unit_xs 0.95] - [percentile $unit_xs 0.05]}] \
    [expr {[percentile $unit_ys 0.95] - [percentile $unit_ys 0.05]}]]
  set own [dict filter $sram script {name value} { expr {[lindex $value 0] eq $unit} }]
  set near "-"
  set sram_box "-"
  if {[dict size $own] > 0} {
    set close 0
    foreach x $unit_xs y $unit_ys {
      set nearest [tcl::mathfunc::min {*}[lmap {name value} $own { box_distance $x $y [lindex $value 1] }]]
      if {$nearest <= 150} { incr close }
    }
    set near [format "%.0f%%" [expr {100.0 * $close / [llength $unit_xs]}]]
    set boxes [lmap {name value} $own { lindex $value 1 }]
    set sram_box [format "%.0fx%.0f" \
      [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] - [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]]}] \
      [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] - [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]]}]]
  }
  set within [tcl::mathop::+ 0.0 {*}[value_or $within_length $unit {}]]
  set long [tcl::mathop::+ 0.0 {*}[value_or $long_length $unit {}]]
  set memory [tcl::mathop::+ 0.0 {*}[value_or $memory_length $unit {}]]
  puts [format "unit_wires: %-16s %5d %6.3f %10s %10s %10s %5.0f %6.0f %6.2f %7.3f %7.3f %7.3f %5s" $unit [llength $unit_xs] \
    [expr {[dict get $unit_area $unit] / 1e6}] $box $box90 $sram_box $rms $strip [expr {$rms / $strip}] \
    [expr {$within / 1e6}] [expr {$long / 1e6}] [expr {$memory / 1e6}] $near]
}

# Report each SRAM's nets to its own unit
puts [format "unit_wires: %-40s %-16s %11s %5s %10s %10s" sram unit corner_um nets hpwl_mean hpwl_max]
foreach name [lsort [dict keys $sram]] {
  lassign [dict get $sram $name] unit box
  set values [value_or $memory_hpwl $name {}]
  if {[llength $values] == 0} { error "unit_wires: $name has no nets to its own unit" }
  puts [format "unit_wires: %-40s %-16s %11s %5d %10.0f %10.0f" $name $unit [format "%.0f,%.0f" {*}[lrange $box 0 1]] \
    [llength $values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
