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

# Sort the cells into SRAMs, clock cells and logic
set kind [dict create]
set unit [dict create]
set round [dict create]
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set kind $name macro
    dict set unit $name [lindex [split $name .] 0]
    dict set round $name 0
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} {
    dict set kind $name clock
    dict set unit $name clock
    dict set round $name 0
    continue
  }
  dict set kind $name [expr {[$master isSequential] ? "register" : "logic"}]
  lappend logic $inst
}

# Take the buffer trees of scan enable, test mode and the synchronized resets out with the clock
# cells. Repair built them by location, so any unit they were given would only echo the placement.
set roots {}
foreach port {scan_en test_mode} {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach inst $logic {
  if {![regexp {^u_(pix|apb)_reset_sync\.} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend roots [$iterm getNet] }
  }
}
set trees 0
while {[llength $roots] > 0} {
  set roots [lassign $roots net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict get $kind $name] ne "logic"} continue
    if {![regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} continue
    dict set kind $name tree
    dict set unit $name tree
    dict set round $name 0
    incr trees
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend roots [$output getNet] }
    }
  }
}
set logic [lmap inst $logic { expr {[dict get $kind [$inst getName]] eq "tree" ? [continue] : $inst} }]
puts "unit_map: $trees buffers in the scan enable, test mode and reset trees"

# Seed with the cells that kept their hierarchical name. The reset synchronizers, the scan chain ends
# and the top's own flops count as the top.
# HOLD_OUT=N leaves every Nth named cell unnamed, to measure how often the vote finds its unit.
set hold_out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : 0}]
set held [dict create]
set free {}
foreach inst $logic {
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if {[string first . $name] > 0 && $prefix in $units} {
    if {$hold_out > 0 && [incr named] % $hold_out == 0} {
      dict set held $name $prefix
      lappend free $inst
      continue
    }
    dict set unit $name $prefix
    dict set round $name 0
  } elseif {[regexp {^(u_pix_reset_sync\.|u_apb_reset_sync\.|u_pipe_clock_gate\.|scan_chain|pipe_reset_clock)} $name]} {
    dict set unit $name top
    dict set round $name 0
  } else {
    lappend free $inst
  }
}
puts "unit_map: [llength $logic] logic cells, [expr {[llength $logic] - [llength $free]}] named, [llength $free] to assign"

# List each cell's neighbours on signal nets of up to 32 pins. Wider nets (resets, scan enable,
# mode bits) reach every unit and would only blur the vote. Scan inputs are left out, because the
# chains were stitched by location and would make the vote follow the placement.
set fanout_limit 32
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > $fanout_limit} continue
  set names {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    lappend names [[$iterm getInst] getName]
  }
  set names [lsort -unique $names]
  foreach name $names {
    dict lappend neighbours $name {*}[lsearch -all -inline -exact -not $names $name]
  }
}

# Give every unnamed cell the unit that most of its placed neighbours belong to, a ring at a time
# outwards from the named cells, so that each ring votes only with cells settled before it. Ties go
# to the unit listed first. SRAM pins vote for the SRAM's unit, and clock and tree cells do not vote.
set step 0
while {[llength $free] > 0} {
  incr step
  set settled {}
  set waiting {}
  foreach inst $free {
    set name [$inst getName]
    set votes [dict create]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {![dict exists $unit $other]} continue
        set owner [dict get $unit $other]
        if {$owner in {clock tree}} continue
        dict incr votes $owner
      }
    }
    if {[dict size $votes] == 0} {
      lappend waiting $inst
      continue
    }
    set best ""
    set most 0
    foreach candidate $units {
      if {[dict exists $votes $candidate] && [dict get $votes $candidate] > $most} {
        set best $candidate
        set most [dict get $votes $candidate]
      }
    }
    lappend settled $name $best
  }
  if {[llength $settled] == 0} break
  foreach {name best} $settled {
    dict set unit $name $best
    dict set round $name $step
  }
  set free $waiting
  puts "unit_map: ring $step assigned [expr {[llength $settled] / 2}], [llength $free] left"
}
foreach inst $free {
  dict set unit [$inst getName] none
  dict set round [$inst getName] -1
}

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
