# Metal-only ECO routing of the touched nets

set script [file normalize [info script]]
set script_dir [file dirname $script]
source [file join $script_dir common.tcl]
set started [clock milliseconds]
proc progress {text} {
  puts "eco_metal_route: $text ([format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s)"
}
set out_root [file rootname $::env(DEF_OUT)]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "${out_root}_drc.rpt"}]
set antenna_report [expr {[info exists ::env(ANTENNA_REPORT)] ? $::env(ANTENNA_REPORT) : "${out_root}_antenna.rpt"}]
set routed_def ${out_root}_routed.def

# Read the technology, cells and SRAM abstracts. The SRAM abstracts are the copies with gate areas
# beside their Liberty views, unless SRAM_LEFS names them.
set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $tech_lef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
if {[info exists ::env(SRAM_LEFS)]} {
  set sram_lefs $::env(SRAM_LEFS)
} else {
  set sram_lefs [lmap lib $::env(SRAM_LIBS) { regsub {_TT_1p8V_25C\.lib$} $lib .lef }]
}
foreach lef $sram_lefs {
  if {![file exists $lef]} { error "eco_metal_route: no SRAM abstract $lef" }
  read_lef $lef
}

# Check a written result in a session of its own, where every net is a plain net again, as sign-off
# reads it
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
  detailed_route -check_only -output_drc ${out_root}_check_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set file [open ${out_root}_check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antennas [check_antennas -report_file ${out_root}_check_antenna.rpt]
  set faults [check_wiring]
  puts "eco_metal_route: [file tail $::env(CHECK_DEF)] has $markers router violations, $antennas antenna violations\
    and $faults wiring faults"
  if {$markers || $antennas || $faults} { exit 1 }
  exit 0
}

# Read the rewired layout and the touched nets
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set file [open $::env(TOUCHED)]
set names [lsearch -all -inline -not -exact [lmap line [split [read $file] \n] { string trim $line }] {}]
close $file
if {![llength $names]} { error "eco_metal_route: $::env(TOUCHED) names no net" }
if {[llength [lsort -unique $names]] != [llength $names]} { error "eco_metal_route: $::env(TOUCHED) names a net twice" }
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_metal_route: touched net $name is not in $::env(DEF_IN)" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "eco_metal_route: touched net $name is a supply net" }
  dict set touched $name $net
}
progress "[dict size $touched] touched nets of [llength [$block getNets]] read"

# Note every cell
proc cell_list {block} {
  lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] }
}
set cells_before [cell_list $block]

# Apply the flow's routing settings
eco_route_settings

# Hold every other net as a special net, its wires as special wires, which the router routes around and
# never moves. Wires under a non-default rule are noted for the spacing check after routing.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set grid [expr {10 * [[$block getTech] getDbUnitsPerMicron]}]
set ruled {}
set held {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set spacing {}
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      if {[$layer_rule getSpacing] > [$layer getSpacing]} { dict set spacing [$layer getName] [$layer_rule getSpacing] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
        odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
        if {[dict exists $spacing $layer]} {
          for {set x [expr {[$shape xMin] / $grid}]} {$x <= [$shape xMax] / $grid} {incr x} {
            for {set y [expr {[$shape yMin] / $grid}]} {$y <= [$shape yMax] / $grid} {incr y} {
              dict lappend ruled "$layer $x $y" [list [$net getName] [dict get $spacing $layer] {*}$box]
            }
          }
        }
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
progress "[llength $held] other nets held as special nets, $boxes shapes; [dict size $ruled] places under a wider spacing"

# Drop the blockage over an open spare output where a wire of the start already lies within the
# layer's spacing of it. Against a held wire the router would report a violation that it can never
# mend; against a touched net's wire, often the group's own tie net, it would push that net off the
# way that reached its pins. The blockage is no layout shape, and the access probe checks those
# outputs on the result.
set near {}
foreach net $held {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2}} continue
      for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
        for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
          dict lappend near "$layer $x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {met1 met2}} continue
    for {set x [expr {[$shape xMin] / $grid}]} {$x <= [$shape xMax] / $grid} {incr x} {
      for {set y [expr {[$shape yMin] / $grid}]} {$y <= [$shape yMax] / $grid} {incr y} {
        dict lappend near "$layer $x $y" [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set dropped {}
foreach obstruction [$block getObstructions] {
  set inst [$obstruction getInstance]
  if {$inst eq "NULL" || ![string match spare_g* [$inst getName]]} continue
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set spacing [$layer getSpacing]
  set clash 0
  for {set x [expr {[$box xMin] / $grid - 1}]} {!$clash && $x <= [$box xMax] / $grid + 1} {incr x} {
    for {set y [expr {[$box yMin] / $grid - 1}]} {!$clash && $y <= [$box yMax] / $grid + 1} {incr y} {
      if {![dict exists $near "[$layer getName] $x $y"]} continue
      foreach near_box [dict get $near "[$layer getName] $x $y"] {
        lassign $near_box x1 y1 x2 y2
        set gap_x [expr {max($x1 - [$box xMax], [$box xMin] - $x2, 0)}]
        set gap_y [expr {max($y1 - [$box yMax], [$box yMin] - $y2, 0)}]
        if {hypot($gap_x, $gap_y) < $spacing} { set clash 1; break }
      }
    }
  }
  if {$clash} {
    dict set dropped [$inst getName] 1
    odb::dbObstruction_destroy $obstruction
  }
}
progress "blockages dropped where a wire of the start lies within spacing, over [dict size $dropped] spare cells"

# A spare group's tie net is routed afresh: what is left of its old wires runs round the inputs that
# it lost, and kept there it shuts those pins in for their new nets.
set parked {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [regexp {^spare_g\d+_lo$} $name]} {
    odb::dbWire_destroy $wire
    continue
  }
  $wire detach
  lappend parked $wire $net
}
progress "[expr {[llength $parked] / 2}] touched nets keep their wiring from the rewired DEF"

# Let global routing end over capacity. With every other net held, it can count a gcell edge short of
# free tracks where the detailed router still finds room, and the checks below stop on any violation
# that remains.
global_route -allow_congestion
foreach {wire net} $parked {
  $wire attach $net
}
progress "global route done"

# Write the routed nets for a look at what failed, and stop
proc give_up {message} {
  foreach net $::held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  write_def ${::out_root}_failed.def
  error "eco_metal_route: $message; the routed layout is in [file tail ${::out_root}_failed.def]"
}

# Route the touched nets. Antennas are cured by metal bridges (layer jumps) alone, and the route is
# untimed, so that no repeater or diode is added. The time limit lets the router spend what is left on
# new starts where the first does not close.
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -no_timing -bridge_antennas -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options
progress "detailed route done"

# Check antennas, and try up to two more rounds of bridges
proc touched_antennas {touched} {
  set names {}
  dict for {name net} $touched {
    if {[check_antennas -net $name]} {
      puts "eco_metal_route: antenna violation on $name"
      lappend names $name
    }
  }
  return $names
}
for {set round 1} {$round <= 3} {incr round} {
  set antennas [llength [touched_antennas $touched]]
  progress "antenna check $round: $antennas violations on the touched nets"
  if {$antennas == 0 || $round == 3} break
  repair_antennas -jumper_only
  detailed_route {*}$route_options
}
if {$antennas} {
  check_antennas -report_file $antenna_report
}

# Stop on router violations that involve a touched net. Pairs of held wires, or of a held wire and a
# blockage, were in the start and are left to the check of the whole layout below, which reads no
# blockage.
set file [open $drc_report]
set report [read $file]
close $file
set plain_touched {}
foreach name [dict keys $touched] {
  dict set plain_touched [regsub -all {\\} $name {}] 1
}
set own 0
set held_only 0
foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $report] {
  set names [lmap word [lrange $sources 1 end] { regsub -all {\\} [regsub {^net:} $word {}] {} }]
  if {[llength [lmap name $names { if {[dict exists $plain_touched $name]} { set name } else continue }]]} {
    incr own
  } else {
    incr held_only
  }
}
progress "$own router violations on touched nets, $held_only between held wires or blockages alone"
if {$own || $antennas} {
  give_up "$own router violations on touched nets and $antennas antenna violations left, see $drc_report and $antenna_report"
}

# Stop on open touched nets
set faults [check_wiring -verbose]
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "eco_metal_route: $name has no wire"
    incr faults
  }
}
if {$faults} { error "eco_metal_route: $faults wiring faults on the touched nets" }
progress "touched nets connected"

# Note touched wires closer to a held net than its non-default rule's spacing. The router keeps only the
# layer's own spacing to held nets, and the rule is an aim of the flow, not a design rule.
set close {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    for {set x [expr {[$shape xMin] / $grid - 1}]} {$x <= [$shape xMax] / $grid + 1} {incr x} {
      for {set y [expr {[$shape yMin] / $grid - 1}]} {$y <= [$shape yMax] / $grid + 1} {incr y} {
        set key "$layer $x $y"
        if {![dict exists $ruled $key]} continue
        foreach held_box [dict get $ruled $key] {
          lassign $held_box held_name spacing x1 y1 x2 y2
          set gap_x [expr {max($x1 - [$shape xMax], [$shape xMin] - $x2, 0)}]
          set gap_y [expr {max($y1 - [$shape yMax], [$shape yMin] - $y2, 0)}]
          if {hypot($gap_x, $gap_y) < $spacing} { dict set close [list $name $held_name] 1 }
        }
      }
    }
  }
}
foreach pair [dict keys $close] {
  puts "eco_metal_route: note: [lindex $pair 0] runs closer to [lindex $pair 1] than its rule's spacing"
}
progress "[dict size $close] touched wires closer to a held net than its non-default rule's spacing"

# Stop on any changed cell
if {[cell_list $block] ne $cells_before} { error "eco_metal_route: cells were added, removed, moved or resized" }
progress "[llength $cells_before] cells unchanged"

# Splice the touched nets into the rewired DEF. The held copies are dropped first, since some of their
# shapes are odd in both directions and can't be written as special wires.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $routed_def
exec python3 $script_dir/splice.py --base $::env(DEF_IN) --routed $routed_def --touched $::env(TOUCHED) \
  --out $::env(DEF_OUT) >@ stdout 2>@ stderr

# Compare with the rewired DEF
if {[catch {exec python3 $script_dir/net_diff.py $::env(DEF_IN) $::env(DEF_OUT) --lef $tech_lef --allowed $::env(TOUCHED) \
      --report ${out_root}_changes.tsv >@ stdout 2>@ stderr}]} {
  error "eco_metal_route: nets other than the touched ones differ in $::env(DEF_OUT)"
}

# Check the whole layout, in a session in which every net is a plain net again, unless a later pass
# routes more nets
if {[info exists ::env(LATER_PASSES)] && $::env(LATER_PASSES)} {
  progress "wrote $::env(DEF_OUT), which a later pass checks"
  exit 0
}
set ::env(CHECK_DEF) $::env(DEF_OUT)
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit $script >@ stdout 2>@ stderr}]} {
  error "eco_metal_route: $::env(DEF_OUT) fails the check of the whole layout; an open net there may be one whose\
    pins changed and that the touched list leaves out"
}
progress "wrote $::env(DEF_OUT)"
