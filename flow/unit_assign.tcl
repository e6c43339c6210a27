# Unit of every cell: SRAMs, clock cells, the scan enable, test mode and reset trees, and the logic
# of each unit, found from the registers that kept their names and a vote of neighbours on nets.
# Sourced with the design loaded and $units listing the units; leaves dicts kind, unit and round.

set block [ord::get_db_block]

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

