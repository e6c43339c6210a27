# Metal-only ECO routing of the touched nets

set script [file normalize [info script]]
set script_dir [file dirname $script]
source [file join [file dirname $script_dir] common.tcl]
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

# Touched nets that a later pass routes take no part in this one: their old wires are taken off and
# the router leaves them alone, so that they neither block nor short the nets routed now
set waiting {}
if {[info exists ::env(WAITING)]} {
  set file [open $::env(WAITING)]
  foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq "" || [dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_metal_route: waiting net $name is not in $::env(DEF_IN)" }
    dict set waiting $name $net
  }
  close $file
  progress "[dict size $waiting] touched nets wait for a later pass"
}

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
  if {[dict exists $waiting [$net getName]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setSpecial
    lappend held $net
    continue
  }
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

# Keep the touched nets' wiring from the rewired DEF, so that the router adds the new branches and mends
# only what no longer fits. A changed start net routed anew left one of its old pins shut in by the fixed
# neighbours. The global router skips nets that have wire, and the detailed router then strayed far from
# the old wire, so the wires are detached while the guides are made.
set parked {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[info exists ::env(FRESH)] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbWire_destroy $wire
    continue
  }
  $wire detach
  lappend parked $wire $net
}
progress "[expr {[llength $parked] / 2}] touched nets keep their wiring from the rewired DEF"

# Let global routing end over capacity. With every other net held, it counts one free track between
# the SRAM beside spare_g07 and the die's edge, where the detailed router finds room, and the checks
# below stop on any violation that remains.
global_route -allow_congestion
foreach {wire net} $parked {
  $wire attach $net
}
progress "global route done"

# Route the touched nets. Antennas are cured by metal bridges (layer jumps) alone, and the route is
# untimed, so that no repeater or diode is added.
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -no_timing -bridge_antennas -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options
progress "detailed route done"

# Check antennas. With ANTENNA_LIST set, the nets that break the rule are listed for a pass of their own
# on lower layers, since bridges added to a routed layout left spacing violations among the touched nets.
# Without it, up to two more rounds of bridges are tried.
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
set rounds [expr {[info exists ::env(ANTENNA_LIST)] ? 1 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set violators [touched_antennas $touched]
  set antennas [llength $violators]
  progress "antenna check $round: $antennas violations on the touched nets"
  if {$antennas == 0 || $round == $rounds} break
  repair_antennas -jumper_only
  detailed_route {*}$route_options
}
if {[info exists ::env(ANTENNA_LIST)]} {
  set file [open $::env(ANTENNA_LIST) w]
  puts -nonewline $file [join [lmap name $violators { string cat $name \n }] ""]
  close $file
  if {$antennas} { progress "$antennas nets listed in [file tail $::env(ANTENNA_LIST)] for a pass on lower layers" }
} elseif {$antennas} {
  check_antennas -report_file $antenna_report
  error "eco_metal_route: $antennas antenna violations left on the touched nets, see $antenna_report"
}

# Stop on router violations
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} { error "eco_metal_route: $markers router violations left, see $drc_report" }
progress "no router violations left"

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

# Check the whole layout, once no touched net waits and none is listed for another pass
if {[dict size $waiting] || ([info exists ::env(ANTENNA_LIST)] && $antennas)} {
  progress "wrote $::env(DEF_OUT), whose waiting nets the last pass checks"
  exit 0
}
set ::env(CHECK_DEF) $::env(DEF_OUT)
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit $script >@ stdout 2>@ stderr}]} {
  error "eco_metal_route: $::env(DEF_OUT) fails the check of the whole layout; an open net there may be one whose\
    pins changed and that the touched list leaves out"
}
progress "wrote $::env(DEF_OUT)"
