# Router vias on cell contacts

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_layer mcon
set spacing [expr {round([[[[ord::get_db] getTech] findLayer $cut_layer] getSpacing])}]

# Read the cells' contacts from the GDS table
set table [open $::env(CELL_CONTACTS)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] master xl yl xh yh
  lappend gds_cuts($master) [list $xl $yl $xh $yh]
}
close $table
if {![array size gds_cuts]} { error "pin_cut_vias: no cell contacts in $::env(CELL_CONTACTS)" }

# Contacts of a master, each with the LEF pin or OBS that shows it, or the signal pin whose li1 holds it
# where the LEF leaves it out
proc master_cuts {master} {
  global cut_layer cuts gds_cuts
  set name [$master getName]
  if {[info exists cuts($name)]} { return $cuts($name) }
  if {![info exists gds_cuts($name)]} {
    if {[string match sky130_fd_sc_hd__* $name]} { error "pin_cut_vias: no contacts of $name in the GDS table" }
    set cuts($name) unchecked
    return unchecked
  }
  set shown {}
  set under {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq $cut_layer} {
          dict set shown $rect "LEF [$mterm getName]"
        } elseif {[[$box getTechLayer] getName] eq "li1" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend under [list [$mterm getName] {*}$rect]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $cut_layer} {
      dict set shown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "LEF OBS"
    }
  }
  set found {}
  foreach rect $gds_cuts($name) {
    lassign $rect xl yl xh yh
    if {[dict exists $shown $rect]} {
      set owner [dict get $shown $rect]
    } else {
      set owner "no LEF shape"
      foreach pin $under {
        lassign $pin pin_name pxl pyl pxh pyh
        if {$xl < $pxh && $xh > $pxl && $yl < $pyh && $yh > $pyl} {
          set owner "no LEF shape, under $pin_name li1"
          break
        }
      }
    }
    lappend found [list $owner {*}$rect]
  }
  set cuts($name) $found
  return $found
}

# List the signal pins whose li1 holds a contact that the LEF leaves out
set hidden_pins 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![info exists gds_cuts([$master getName])]} continue
    foreach cut [master_cuts $master] {
      lassign $cut owner xl yl xh yh
      if {![regexp {^no LEF shape, under (\S+) li1$} $owner -> pin]} continue
      puts [format "pin_cut_vias: %s/%s li1 holds a contact at ( %.3f %.3f ) that the LEF leaves out" [$master getName] \
        $pin [expr {($xl + $xh) / 2.0 / $dbu}] [expr {($yl + $yh) / 2.0 / $dbu}]]
      incr hidden_pins
    }
  }
}
puts "pin_cut_vias: $hidden_pins cell contacts under signal pins' li1 without a LEF shape"

# Bin the instances on a 10 um grid
set bin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      lappend bins($x,$y) $inst
    }
  }
}

# Check every routed via's contact cut against the contacts of the cells under and beside it
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set vias 0
set findings 0
set unchecked 0
array set kinds {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set origin [$via getBBox]
    set dx [expr {[$shape xMin] - [$origin xMin]}]
    set dy [expr {[$shape yMin] - [$origin yMin]}]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $cut_layer} continue
      incr vias
      set cxl [expr {[$box xMin] + $dx}]
      set cyl [expr {[$box yMin] + $dy}]
      set cxh [expr {[$box xMax] + $dx}]
      set cyh [expr {[$box yMax] + $dy}]
      set near {}
      for {set x [expr {($cxl - $spacing) / $bin}]} {$x <= ($cxh + $spacing) / $bin} {incr x} {
        for {set y [expr {($cyl - $spacing) / $bin}]} {$y <= ($cyh + $spacing) / $bin} {incr y} {
          if {[info exists bins($x,$y)]} { lappend near {*}$bins($x,$y) }
        }
      }
      foreach inst [lsort -unique $near] {
        set cell [$inst getBBox]
        if {$cxh + $spacing <= [$cell xMin] || $cxl - $spacing >= [$cell xMax] ||
            $cyh + $spacing <= [$cell yMin] || $cyl - $spacing >= [$cell yMax]} continue
        set cell_cuts [master_cuts [$inst getMaster]]
        if {$cell_cuts eq "unchecked"} {
          incr unchecked
          continue
        }
        set transform [$inst getTransform]
        foreach cut $cell_cuts {
          lassign $cut owner xl yl xh yh
          set rect [odb::Rect $xl $yl $xh $yh]
          $transform apply $rect
          set gap_x [expr {max([$rect xMin] - $cxh, $cxl - [$rect xMax])}]
          set gap_y [expr {max([$rect yMin] - $cyh, $cyl - [$rect yMax])}]
          if {hypot(max($gap_x, 0), max($gap_y, 0)) >= $spacing} continue
          set kind [expr {$gap_x < 0 && $gap_y < 0 ? "overlap" : ($gap_x <= 0 && $gap_y <= 0 ? "abut" : "spacing")}]
          set merged_x [expr {max($cxh, [$rect xMax]) - min($cxl, [$rect xMin])}]
          set merged_y [expr {max($cyh, [$rect yMax]) - min($cyl, [$rect yMin])}]
          puts [format "pin_cut_vias: %s %s at ( %.3f %.3f ) on %s, contact of %s (%s) with %s, gap %.3f %.3f um, extent %.3f by %.3f um" \
            $kind [$via getName] [expr {($cxl + $cxh) / 2.0 / $dbu}] [expr {($cyl + $cyh) / 2.0 / $dbu}] [$net getName] \
            [$inst getName] [[$inst getMaster] getName] $owner [expr {double($gap_x) / $dbu}] [expr {double($gap_y) / $dbu}] \
            [expr {double($merged_x) / $dbu}] [expr {double($merged_y) / $dbu}]]
          incr findings
          set key "$kind [$via getName] on [[$inst getMaster] getName] contact with $owner"
          if {![info exists kinds($key)]} { set kinds($key) 0 }
          incr kinds($key)
        }
      }
    }
  }
}

# Summarize by pattern
foreach key [lsort [array names kinds]] {
  puts "pin_cut_vias: $kinds($key) $key"
}
puts "pin_cut_vias: $unchecked contact cuts near macros, whose contacts the table does not hold, left unchecked"
puts "pin_cut_vias: $findings router contact cuts closer than [expr {double($spacing) / $dbu}] um to a cell contact, of $vias routed contact cuts"
if {!$vias} { error "pin_cut_vias: no routed contact cuts in $::env(DEF_IN)" }
if {$findings} { error "pin_cut_vias: $findings router contact cuts on or beside a cell contact" }
