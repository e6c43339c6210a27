# Spare output access

# Open outputs of the spare cells: conb_1 HI and every gate, flop and clock gate output
proc spare_open_outputs {block} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { lappend outputs $iterm }
    }
  }
  return $outputs
}

# Block met1 and met2 over each open spare output, so that the router leaves the pin's access free.
# The blockage covers the pin's shapes inside the cell, kept a spacing clear of the rails so that it
# never touches a rail. Outputs already blocked are left alone, so the proc can run in every routing
# session, an ECO's included, and outputs in use carry a net and are never blocked.
proc spare_block_outputs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layers [lmap name {met1 met2} { $tech findLayer $name }]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    if {$inst eq "NULL"} continue
    set box [$obstruction getBBox]
    dict set existing [list [$inst getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set added 0
  set pins 0
  foreach iterm [spare_open_outputs $block] {
    set inst [$iterm getInst]
    set cell [$inst getBBox]
    set transform [$inst getTransform]

    # Find the rails' reach into the cell from the supply pins on met1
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

    # Project the pin's shapes onto met1 and met2, clipped to the cell between the rails
    set found 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        foreach layer $layers {
          set gap [$layer getSpacing]
          set x1 [expr {max([$rect xMin], [$cell xMin])}]
          set x2 [expr {min([$rect xMax], [$cell xMax])}]
          set y1 [expr {max([$rect yMin], $bottom + $gap)}]
          set y2 [expr {min([$rect yMax], $top - $gap)}]
          if {$x2 <= $x1 || $y2 <= $y1} continue
          set found 1
          set key [list [$inst getName] [$layer getName] $x1 $y1 $x2 $y2]
          if {[dict exists $existing $key]} continue
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 $inst
          dict set existing $key 1
          incr added
        }
      }
    }
    if {!$found} { error "spare_access: [$inst getName]/[[$iterm getMTerm] getName] has no shape between the rails" }
    incr pins
  }
  puts "spare_access: $added blockages on met1 and met2 over $pins open spare outputs"
  return $pins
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

# Remove the blockages over spare outputs, after the last detailed route or before an ECO takes a spare
proc spare_release_outputs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    if {$inst eq "NULL" || ![string match spare_g* [$inst getName]]} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "spare_access: $removed blockages over spare outputs removed"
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
