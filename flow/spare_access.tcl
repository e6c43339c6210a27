# Spare pin access

# Cells whose pins a metal fix may take: the spare groups and the revision register's tie cells
proc spare_fix_cell {inst} {
  set name [$inst getName]
  return [expr {[string match spare_g* $name] || [string match {u_register_file.g_revision_minor*.u_tie} $name]}]
}

# Open outputs of the spare cells: conb_1 HI and every gate, flop and clock gate output, and the HI
# output of each revision tie cell
proc spare_open_outputs {block} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {![spare_fix_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { lappend outputs $iterm }
    }
  }
  return $outputs
}

# Inputs of the spare cells that still hang on their group's tie net
proc spare_tied_inputs {block} {
  set inputs {}
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[regexp {^spare_g\d+_lo$} [[$iterm getNet] getName]]} { lappend inputs $iterm }
    }
  }
  return $inputs
}

# Shapes of a pin, or of every other signal pin of its cell, placed
proc spare_pin_rects {iterm others} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set rects {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {($mterm eq [$iterm getMTerm]) == $others} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $rects
}

# Band between a cell's rails on met1
proc spare_rail_band {inst} {
  set cell [$inst getBBox]
  set transform [$inst getTransform]
  set bottom [$cell yMin]
  set top [$cell yMax]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met1"} continue
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        if {[$rect yCenter] < [$cell yCenter]} {
          set bottom [expr {max($bottom, [$rect yMax])}]
        } else {
          set top [expr {min($top, [$rect yMin])}]
        }
      }
    }
  }
  return [list [$cell xMin] $bottom [$cell xMax] $top]
}

# Distance from a point to a rectangle
proc spare_distance_to {x y rect} {
  lassign $rect xl yl xh yh
  set dx [expr {max($xl - $x, 0, $x - $xh)}]
  set dy [expr {max($yl - $y, 0, $y - $yh)}]
  return [expr {hypot($dx, $dy)}]
}

# First track and pitch of a layer's routing grid, in database units
proc spare_track {layer axis} {
  if {![info exists ::spare_tracks($layer,$axis)]} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set ::spare_tracks($layer,$axis) [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
  }
  return $::spare_tracks($layer,$axis)
}

# Via landing on a pin: a box of 0.56 by 0.40 um, which holds a via pad on met1 or met2 with room
# round it, centred where a met2 track crosses a met1 track over the pin, so that a via there lies
# wholly inside it, at the crossing farthest from the cell's other pins. A pin that no crossing
# reaches takes its farthest point on a grid of 0.05 um. The box is shifted to lie
# between the rails and, where the layer's shapes must keep off the other pins, cut back to keep a
# spacing from them; the next point is taken when less than 0.36 by 0.34 um is left. The rest of the
# pin stays free for the tie net.
proc spare_landing {iterm gap keep_off} {
  set inst [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [spare_rail_band $inst] band_xl band_yl band_xh band_yh
  set band_yl [expr {$band_yl + $gap}]
  set band_yh [expr {$band_yh - $gap}]
  set half_x [expr {round(0.28 * $dbu)}]
  set half_y [expr {round(0.20 * $dbu)}]
  set others [spare_pin_rects $iterm 1]
  set clip_others [expr {$keep_off ? $others : {}}]
  lassign [spare_track met2 x] x_first x_pitch
  lassign [spare_track met1 y] y_first y_pitch
  set points {}
  foreach rect [spare_pin_rects $iterm 0] {
    lassign $rect xl yl xh yh
    set yl [expr {max($yl, $band_yl)}]
    set yh [expr {min($yh, $band_yh)}]
    for {set x [expr {$x_first + int(ceil(double($xl - $x_first) / $x_pitch)) * $x_pitch}]} {$x <= $xh} {incr x $x_pitch} {
      for {set y [expr {$y_first + int(ceil(double($yl - $y_first) / $y_pitch)) * $y_pitch}]} {$y <= $yh} {incr y $y_pitch} {
        set score 1e9
        foreach other $others { set score [expr {min($score, [spare_distance_to $x $y $other])}] }
        lappend points [list [expr {$score + 1e6}] $x $y]
      }
    }
  }
  set step [expr {round(0.05 * $dbu)}]
  foreach rect [spare_pin_rects $iterm 0] {
    lassign $rect xl yl xh yh
    for {set x $xl} {$x <= $xh} {incr x $step} {
      for {set y [expr {max($yl, $band_yl)}]} {$y <= min($yh, $band_yh)} {incr y $step} {
        set score 1e9
        foreach other $others { set score [expr {min($score, [spare_distance_to $x $y $other])}] }
        lappend points [list $score $x $y]
      }
    }
  }
  foreach point [lsort -real -decreasing -index 0 $points] {
    lassign $point score x y
    set xl [expr {max($band_xl, min($x - $half_x, $band_xh - 2 * $half_x))}]
    set yl [expr {max($band_yl, min($y - $half_y, $band_yh - 2 * $half_y))}]
    set xh [expr {min($band_xh, $xl + 2 * $half_x)}]
    set yh [expr {min($band_yh, $yl + 2 * $half_y)}]
    foreach other $clip_others {
      lassign $other oxl oyl oxh oyh
      set oxl [expr {$oxl - $gap}]
      set oyl [expr {$oyl - $gap}]
      set oxh [expr {$oxh + $gap}]
      set oyh [expr {$oyh + $gap}]
      if {$oxl >= $xh || $oxh <= $xl || $oyl >= $yh || $oyh <= $yl} continue
      set room_x [expr {$x < $oxl ? $oxl - $x : ($x > $oxh ? $x - $oxh : 0)}]
      set room_y [expr {$y < $oyl ? $oyl - $y : ($y > $oyh ? $y - $oyh : 0)}]
      if {$room_x >= $room_y} {
        if {$x < $oxl} { set xh [expr {min($xh, $oxl)}] } else { set xl [expr {max($xl, $oxh)}] }
      } else {
        if {$y < $oyl} { set yh [expr {min($yh, $oyl)}] } else { set yl [expr {max($yl, $oyh)}] }
      }
    }
    if {$xh - $xl >= round(0.36 * $dbu) && $yh - $yl >= round(0.34 * $dbu)} {
      return [list $xl $yl $xh $yh]
    }
  }
  return {}
}

# Block a via landing over each open spare output on met1 and met2, and over each tied spare input on
# met2, so that the router leaves every spare pin an access point: the tie net reaches an input on
# met1, and a fix that cuts it rises to met2 at the landing. An output's landing keeps off the cell's
# other pins, which the tie net reaches on met1; an input's met2 landing may lie over them. Pins already blocked are left alone, so
# the proc can run in every routing session, an ECO's included, and pins in use are never blocked.
proc spare_block_outputs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    if {$inst eq "NULL"} continue
    set box [$obstruction getBBox]
    dict set existing [list [$inst getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set added 0
  set counts [dict create output 0 input 0]
  foreach {kind pins layers} [list output [spare_open_outputs $block] {met1 met2} input [spare_tied_inputs $block] {met2}] {
    foreach iterm $pins {
      set inst [$iterm getInst]
      foreach name $layers {
        set layer [$tech findLayer $name]
        set landing [spare_landing $iterm [$layer getSpacing] [expr {$kind eq "output"}]]
        if {![llength $landing]} {
          error "spare_access: [$inst getName]/[[$iterm getMTerm] getName] has no room for a via landing"
        }
        set key [list [$inst getName] $name {*}$landing]
        if {[dict exists $existing $key]} continue
        odb::dbObstruction_create $block $layer {*}$landing $inst
        dict set existing $key 1
        incr added
      }
      dict incr counts $kind

      # Lock the cell on its landings. A blockage stays where it was cut, and the legalization after
      # repair had moved spare_g01_inv_1 2.3 um off its own, which left its output without access.
      $inst setPlacementStatus LOCKED
    }
  }
  puts "spare_access: $added blockages over [dict get $counts output] open outputs (met1, met2) and\
    [dict get $counts input] tied inputs (met2) of spare and revision tie cells"
  return [expr {[dict get $counts output] + [dict get $counts input]}]
}

# Keep SPARE_PAD_SITES sites free on each side of every spare cell in each legalization, so that the
# router has room round the blocked outputs: with the cells abutting their neighbours, wires that had to
# pass a read data group's blocked outputs left a short between two register file nets (record r27,
# trial 10). Zero pads nothing.
proc spare_pad_cells {} {
  set sites $::env(SPARE_PAD_SITES)
  if {![string is integer -strict $sites] || $sites < 0} { error "spare_access: SPARE_PAD_SITES is $sites" }
  if {$sites == 0} return
  set cells [get_cells spare_g*]
  if {![llength $cells]} { error "spare_access: no spare cells to pad" }
  set_placement_padding -instances $cells -left $sites -right $sites
  puts "spare_access: [llength $cells] spare cells padded by $sites sites on each side"
}

# Remove the blockages over spare pins, after the last detailed route or before an ECO takes a spare
proc spare_release_outputs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    if {$inst eq "NULL" || ![spare_fix_cell $inst]} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "spare_access: $removed blockages over spare pins removed"
  return $removed
}

# Check the spares' places once the clock tree is built: each cell's distance from its group's point,
# each flop's distance from the nearest leaf of its domain's tree, and the reach of the read data groups
proc spare_check_places {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set errors 0

  # Read the groups from the properties that the placement stage left
  set groups {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    if {![dict exists $groups $group]} {
      set property [odb::dbStringProperty_find $block $group]
      if {$property eq "NULL"} { error "spare_access: no record of group $group in the database" }
      dict set groups $group [$property getValue]
    }
    dict lappend spares $group $inst
  }
  if {![dict size $groups]} { error "spare_access: no spare cells in the database" }

  # Find the leaves: clock buffers and inverters that drive flop clocks, each with its flops' domain
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set leaf [$iterm getInst]
      if {![regexp {__(clkbuf|buf|clkinv|inv)_} [[$leaf getMaster] getName]]} continue
      set box [$leaf getBBox]
      dict set leaves [$leaf getName] [list [$box xCenter] [$box yCenter] [spare_leaf_domain $leaf]]
    }
  }
  if {![dict size $leaves]} { error "spare_access: no clock leaves, so the tree is not built yet" }

  # Measure each group
  set farthest 0
  dict for {group record} $groups {
    lassign $record kind domain x y
    foreach inst [dict get $spares $group] {
      set box [$inst getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {![string match *__sdf* [[$inst getMaster] getName]]} {
        set farthest [expr {max($farthest, $distance)}]
        continue
      }
      set nearest Inf
      set nearest_leaf ""
      dict for {name leaf} $leaves {
        lassign $leaf lx ly leaf_domain
        if {$leaf_domain ne $domain} continue
        set leaf_distance [expr {hypot([$box xCenter] - $lx, [$box yCenter] - $ly)}]
        if {$leaf_distance < $nearest} {
          set nearest $leaf_distance
          set nearest_leaf $name
        }
      }
      puts [format "spare_access: %s %.0f um from %s leaf %s" [$inst getName] [expr {$nearest / $dbu}] $domain $nearest_leaf]
      if {$nearest > 150 * $dbu} {
        puts "spare_access: ERROR [$inst getName] stands farther than 150 um from every $domain leaf"
        incr errors
      }
    }
  }
  puts [format "spare_access: farthest gate %.1f um from its group's point" [expr {$farthest / $dbu}]]

  # Check every read data and status copy register against the read data groups' flops and gates of
  # drive 2 or more
  foreach inst [$block getInsts] {
    if {![regexp {^u_register_file\.(apb_prdata|status_copy)\y} [$inst getName]] || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop Inf
    set gate Inf
    dict for {group record} $groups {
      if {[lindex $record 0] ne "read data"} continue
      foreach spare [dict get $spares $group] {
        set cell [[$spare getMaster] getName]
        set spare_box [$spare getBBox]
        set distance [expr {abs([$box xCenter] - [$spare_box xCenter]) + abs([$box yCenter] - [$spare_box yCenter])}]
        if {[string match *__sdf* $cell]} {
          set flop [expr {min($flop, $distance)}]
        } elseif {[regexp {_([2-9]|\d\d)$} $cell] && ![string match *conb* $cell]} {
          set gate [expr {min($gate, $distance)}]
        }
      }
    }
    if {$flop > 100 * $dbu || $gate > 100 * $dbu} {
      puts [format "spare_access: ERROR %s has its nearest read data spare flop %.0f um and gate %.0f um away" \
        [$inst getName] [expr {$flop / $dbu}] [expr {$gate / $dbu}]]
      incr errors
    }
  }
  if {$errors} { error "spare_access: $errors spare places out of reach" }
  puts "spare_access: every spare flop within 150 um of a leaf of its domain, every read data register within 100 um of a read data group's flop and strong gate"
}

# Clock port of a leaf, through buffers, inverters and clock gates
proc spare_leaf_domain {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return ""
}
