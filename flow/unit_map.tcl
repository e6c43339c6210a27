# Cells and nets by unit

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set units {u_line_window u_demosaic u_moire_detector u_color_convert u_luma_pyramid u_channel_delay
           u_reconstruction u_register_file u_frame_control top}
source [file join [file dirname [info script]] unit_assign.tcl]


# Compare the held-out cells with their own names
if {$hold_out > 0} {
  set found 0
  dict for {name owner} $held {
    if {[dict get $unit $name] eq $owner} { incr found }
  }
  puts [format "unit_map: held out %d named cells, %d (%.1f%%) given their own unit" [dict size $held] $found \
    [expr {100.0 * $found / [dict size $held]}]]
}

# Write the cell table
set file [open $::env(CELLS) w]
set die [$block getDieArea]
puts $file [format "#die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
puts $file "#source\t[expr {[info exists ::env(ODB)] ? $::env(ODB) : $::env(DEF)}]"
puts $file "instance\tmaster\tkind\tunit\tring\tx1\ty1\tx2\ty2"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind $name]} continue
  set box [$inst getBBox]
  puts $file [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
    [dict get $kind $name] [dict get $unit $name] [dict get $round $name] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  dict incr counts [dict get $unit $name]
}
close $file
dict for {name count} $counts { puts "unit_map: $name $count cells" }

# Measure a net's routed length along the centre lines of its segments. A segment's shape runs half
# a width past each end, so its length is the long side less the short one.
proc wire_length {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set dx [$shape getDX]
      set dy [$shape getDY]
      incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $length
}

# Write the net table with routed length, half-perimeter and the units on each net
set file [open $::env(NETS) w]
puts $file "net\ttype\tpins\tports\tlength\thpwl\tx1\ty1\tx2\ty2\tunits\tmacros"
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  set owners {}
  set macros {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $unit $name]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
    if {[dict get $kind $name] eq "macro"} {
      lappend macros $name
    } else {
      lappend owners [dict get $unit $name]
    }
  }
  set ports 0
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
    incr ports
  }
  set box {0 0 0 0}
  if {[llength $xs] > 0} {
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  lassign $box x1 y1 x2 y2
  set hpwl [expr {$x2 - $x1 + $y2 - $y1}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [wire_length $wire]}]
  incr total $length
  set owners [lsort -unique $owners]
  puts $file [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s\t%s\t%s" [$net getName] [$net getSigType] [llength [$net getITerms]] $ports \
    [expr {$length / double($micron)}] [expr {$hpwl / double($micron)}] \
    [join [lmap value $box { format %.3f [expr {$value / double($micron)}] }] \t] [join $owners ,] [join [lsort -unique $macros] ,]]
}
close $file
puts [format "unit_map: routed wire %.4f m, tables in %s and %s" [expr {$total / double($micron) / 1e6}] $::env(CELLS) $::env(NETS)]
