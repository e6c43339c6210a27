# Metal fix from the spare cells

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the start from its DEF, which the start stage checked
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_metal_rewire: no instance $name" }
  return $inst
}

proc is_spare {inst} {
  return [regexp {^spare_g\d+_} [$inst getName]]
}

# Clock root behind a clock pin: the gate or port that the tree's buffers and inverters lead to,
# with the number of inversions on the way. The copies of a clock gate that the clock trunk makes
# (u_cell_tap_N beside u_cell) share its clock and enable, so they count as one root.
set root_of {}
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[dict exists $root_of $start]} { return [dict get $root_of $start] }
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        dict set root_of $start [list port:[$port getName] [expr {$inversions % 2}]]
        return [dict get $root_of $start]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      dict set root_of $start [list gate:[regsub {_tap_\d+$} [$driver getName] {}] [expr {$inversions % 2}]]
      return [dict get $root_of $start]
    }
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkinvlp)_\d+$} $master]} { break }
    if {[string match *inv* $master]} { incr inversions }
    set net [[$driver findITerm A] getNet]
  }
  dict set root_of $start ""
  return ""
}

# Leaf nets of the clock tree: each net on a register's clock pin, keyed by its root
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL" || [is_spare $inst]} continue
  set root [clock_root $net]
  if {$root eq ""} continue
  dict set leaves $root [$net getName] 1
}

# Leaf of a register's tree with a register nearest a point. Leaves driven by a cell of drive 6
# or more are taken, since a spare flop's clock wire can run a few hundred um and one weak leaf
# of the pixel clock drives a single register.
proc leaf_drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive
      return $drive
    }
  }
  return 0
}

proc nearest_leaf {reference point} {
  global block leaves
  set net [[[find_inst $reference] findITerm CLK] getNet]
  set root [clock_root $net]
  if {$root eq "" || ![dict exists $leaves $root]} { error "eco_metal_rewire: no clock tree behind $reference" }
  set best ""
  foreach name [dict keys [dict get $leaves $root]] {
    set leaf [$block findNet $name]
    if {[leaf_drive $leaf] < 6} continue
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [is_spare [$iterm getInst]]} continue
      set span [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $leaf] }
    }
  }
  return $best
}

# Read the spare map
set rows {}
set file [open $::env(SPARE_MAP)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} { error "eco_metal_rewire: spare map line not of four fields: $line" }
  if {[info exists listed([lindex $fields 0]/[lindex $fields 1])]} { error "eco_metal_rewire: [lindex $fields 0]/[lindex $fields 1] is in the map twice" }
  set listed([lindex $fields 0]/[lindex $fields 1]) 1
  lappend rows $fields
}
close $file
puts "eco_metal_rewire: [llength $rows] connections in [file tail $::env(SPARE_MAP)]"

# Check each connection before any is made: a spare's input is still tied, its output open, and each
# named net of the start exists
set created {}
set cut {}
foreach row $rows {
  lassign $row name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_metal_rewire: $name has no pin $pin" }
  set current [$iterm getNet]
  if {[is_spare $inst]} {
    set group [lindex [regexp -inline {^spare_g\d+} $name] 0]
    if {[$iterm isInputSignal]} {
      if {$current eq "NULL" || [$current getName] ne "${group}_lo"} {
        error "eco_metal_rewire: $name/$pin is not on its group's tie net"
      }
    } elseif {$current ne "NULL"} {
      error "eco_metal_rewire: $name/$pin already drives [$current getName]"
    }
  }
  if {$net_name eq "open"} {
    if {$current eq "NULL"} { error "eco_metal_rewire: $name/$pin is open already" }
    continue
  }
  if {[regexp {^(clock_of|scan_enable_of):} $net_name] || [string match metal_* $net_name]} continue
  if {[$block findNet $net_name] eq "NULL"} { error "eco_metal_rewire: no net $net_name in the start" }
}

# Cut each pin from its tie or old net and join it to its new one, or leave it open. Cells and nets whose
# dont_touch is lifted for this are noted and marked again afterwards.
set used {}
set flops {}
set lifted {}
foreach row $rows {
  lassign $row name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$net_name eq "open"} {
    set current [$iterm getNet]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; dict set lifted inst:$name $inst }
    if {[$current isDoNotTouch]} { $current setDoNotTouch 0; dict set lifted net:[$current getName] $current }
    dict set cut [$current getName] 1
    $iterm disconnect
    puts "eco_metal_rewire: $name/$pin left open"
    continue
  }
  if {[string match clock_of:* $net_name]} {
    lassign [nearest_leaf [string range $net_name 9 end] [centre $inst]] span net
    puts "eco_metal_rewire: $name/$pin on [$net getName], a register [format %.0f $span] um away"
  } elseif {[string match scan_enable_of:* $net_name]} {
    set net [[[find_inst [string range $net_name 15 end]] findITerm SCE] getNet]
    puts "eco_metal_rewire: $name/$pin on [$net getName], the scan enable of [string range $net_name 15 end]"
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match metal_* $net_name]} { error "eco_metal_rewire: no net $net_name" }
      set net [odb::dbNet_create $block $net_name]
      dict set created $net_name 1
    }
  }
  set current [$iterm getNet]
  if {$current ne "NULL" && [$current getName] eq [$net getName]} {
    dict set used $name 1
    continue
  }
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; dict set lifted inst:$name $inst }
  if {$current ne "NULL" && [$current isDoNotTouch]} { $current setDoNotTouch 0; dict set lifted net:[$current getName] $current }
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0; dict set lifted net:[$net getName] $net }
  if {$current ne "NULL"} {
    dict set cut [$current getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  if {[is_spare $inst]} { dict set used $name 1 }
  if {[regexp {__sdfxtp_\d+$} [[$inst getMaster] getName]] && [is_spare $inst]} { dict set flops $name 1 }
}
puts "eco_metal_rewire: [dict size $used] spares used, [dict size $created] nets created, [dict size $cut] nets cut"

# Each created net has one driver and a load, since a misspelt name would leave an input floating
foreach name [dict keys $created] {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "eco_metal_rewire: created net $name has $drivers drivers and $loads loads" }
}

# Every net of the map ends with one driver, since a pin moved onto a driven net, such as a revision
# tie cell's HI onto its LO net, would short two outputs unless the old driver is left open
foreach row $rows {
  set net_name [lindex $row 2]
  if {$net_name eq "open" || [regexp {^(clock_of|scan_enable_of):} $net_name]} continue
  set drivers 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  incr drivers [llength [lmap port [[$block findNet $net_name] getBTerms] { expr {[$port getIoType] eq "INPUT" ? 1 : [continue]} }]]
  if {$drivers != 1} { error "eco_metal_rewire: net $net_name has $drivers drivers after rewiring" }
}

# Every input of a used spare is in the map, since an input left on the tie net by mistake would
# hold the gate at one value
set mapped {}
foreach row $rows {
  dict set mapped "[lindex $row 0]/[lindex $row 1]" 1
}
foreach name [dict keys $used] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {SCD SCE}} continue
    if {![dict exists $mapped $name/$pin]} { error "eco_metal_rewire: $name/$pin is not in the map" }
  }
}

# Next scan element after a net, through buffers on the path
proc scan_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match *dlxtn* $master]} { return $iterm }
      if {![regexp {__(buf|bufinv|bufbuf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return ""
}

# Walk each chain from its scan input
proc walk_chains {} {
  global block
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set iterm [scan_next $net]] ne ""} {
      set inst [$iterm getInst]
      if {![string match *dlxtn* [[$inst getMaster] getName]]} { lappend members [$inst getName] }
      set net [[$inst findITerm Q] getNet]
      if {[llength $members] > 100000} { error "eco_metal_rewire: chain $chain loops" }
    }
    lappend chains $members
  }
  return $chains
}
set chains [walk_chains]
set lengths [lmap members $chains {llength $members}]
puts "eco_metal_rewire: [llength $chains] chains of [join $lengths {, }] flops"

# Clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clkbuf|clkinv|buf|inv|clkinvlp)_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Half-perimeter of a net's pins with one more point
proc net_span {net point} {
  set xs [list [lindex $point 0]]
  set ys [list [lindex $point 1]]
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Best place in each chain for a spare flop: ahead of a flop of its clock port whose scan input net,
# with the spare's pin added, spans least, so that the two scan nets that change stay short. A scan
# input net is often a register's functional output too, and a long one is routed again whole.
proc splice_options {spare} {
  global block chains
  set port [clock_port [[$spare findITerm CLK] getNet]]
  set point [centre $spare]
  set options {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set best ""
    for {set index 1} {$index < [llength $members]} {incr index} {
      set inst [$block findInst [lindex $members $index]]
      set span [expr {[distance [centre $inst] $point] + [net_span [[$inst findITerm SCD] getNet] $point]}]
      if {$best ne "" && $span >= [lindex $best 0]} continue
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} continue
      set before [$block findInst [lindex $members [expr {$index - 1}]]]
      if {[clock_port [[$before findITerm CLK] getNet]] ne $port} continue
      set best [list $span $inst]
    }
    if {$best ne ""} { dict set options $chain $best }
  }
  return $options
}

# Choose a chain for each spare flop so that the chains end within two flops of each other and
# the longest scan hop is the shortest it can be
set names [lsort [dict keys $flops]]
set options [lmap name $names { splice_options [find_inst $name] }]
set best ""
set choices [list {}]
foreach name $names option $options {
  set grown {}
  foreach choice $choices {
    foreach chain [dict keys $option] { lappend grown [concat $choice $chain] }
  }
  set choices $grown
}
foreach choice $choices {
  set final $lengths
  set longest 0
  set total 0
  foreach chain $choice option $options {
    lset final $chain [expr {[lindex $final $chain] + 1}]
    lassign [dict get $option $chain] span inst
    set longest [expr {max($longest, $span)}]
    set total [expr {$total + $span}]
  }
  if {[tcl::mathfunc::max {*}$final] - [tcl::mathfunc::min {*}$final] > 2} continue
  if {$best eq "" || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && $total < [lindex $best 1])} {
    set best [list $longest $total $choice]
  }
}
if {$best eq ""} { error "eco_metal_rewire: no way to splice the spare flops with level chains" }

# Splice each flop in ahead of its partner, with the partner's scan enable. Two flops that share a
# partner go in one after the other, since each takes the partner's scan input as it then stands.
foreach name $names chain [lindex $best 2] option $options {
  set spare [find_inst $name]
  lassign [dict get $option $chain] span successor
  set scan_in [$successor findITerm SCD]
  set scan_net [$scan_in getNet]
  foreach pin {SCD SCE} net [list $scan_net [[$successor findITerm SCE] getNet]] {
    set iterm [$spare findITerm $pin]
    if {[[$iterm getNet] isDoNotTouch]} { [$iterm getNet] setDoNotTouch 0 }
    dict set cut [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  $scan_in disconnect
  $scan_in connect [[$spare findITerm Q] getNet]
  puts "eco_metal_rewire: $name into chain $chain ahead of [$successor getName], scan nets spanning [format %.0f $span] um"
}
set chains [walk_chains]
set lengths [lmap members $chains {llength $members}]
puts "eco_metal_rewire: chains end at [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "eco_metal_rewire: chains differ by more than two flops"
}
foreach name [dict keys $flops] {
  set found 0
  foreach members $chains {
    if {$name in $members} { set found 1 }
  }
  if {!$found} { error "eco_metal_rewire: $name is on no chain" }
}

# No cell may be added, removed, moved or changed
lassign $snapshot start_insts
if {[llength [$block getInsts]] != [dict size $start_insts]} { error "eco_metal_rewire: the cell count changed" }
set changed [eco_changed_insts $snapshot]
if {[dict size $changed]} { error "eco_metal_rewire: [dict size $changed] cells changed" }

# Mark the spares and the tie nets dont_touch again, so that repair neither uses nor removes them, and
# every other cell or net whose dont_touch was lifted, such as a revision tie cell
foreach inst [$block getInsts] {
  if {[is_spare $inst]} { $inst setDoNotTouch 1 }
}
dict for {key object} $lifted {
  if {[string match inst:* $key] || [llength [$object getITerms]] + [llength [$object getBTerms]]} { $object setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_g*_lo [$net getName]]} { $net setDoNotTouch 1 }
}

# List the touched nets: created, joined (a pin gained, and maybe one lost) or cut (pins lost alone).
# Nets that only lost pins keep their wires less the stubs to those pins, and are not routed again.
set touched [eco_touched_nets $snapshot]
set file [open $::env(TOUCHED_LIST) w]
foreach name [lsort [dict keys $touched]] {
  set now [lsort [lmap term [[$block findNet $name] getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
  if {[dict exists $created $name]} {
    set kind created
  } elseif {[llength [lmap pin $now { if {$pin ni [dict get [lindex $snapshot 1] $name]} { set pin } else continue }]]} {
    set kind joined
  } else {
    set kind cut
  }
  puts $file [join [list $name $kind] \t]
}
close $file
puts "eco_metal_rewire: [dict size $touched] nets touched"

# List the spares used, and those left in each group
set file [open $::env(SPARE_REPORT) w]
puts $file [join {group used left} \t]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group cell]} continue
  dict lappend groups $group [list $cell [dict exists $used [$inst getName]]]
}
foreach group [lsort [dict keys $groups]] {
  set taken {}
  set left {}
  foreach item [lsort -index 0 [dict get $groups $group]] {
    lassign $item cell in_use
    if {$in_use} { lappend taken $cell } else { lappend left $cell }
  }
  puts $file [join [list $group [join $taken ,] [join $left ,]] \t]
}
close $file

# List each net that lost a pin, with the shapes of the pins that it keeps, so that the stubs to the
# pins that it lost can be taken off its wires
set start_nets [lindex $snapshot 1]
set file [open $::env(PIN_SHAPES) w]
set trimmed 0
foreach name [lsort [dict keys $touched]] {
  if {![dict exists $start_nets $name]} continue
  set net [$block findNet $name]
  set now [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
  set lost [lmap pin [dict get $start_nets $name] { if {$pin ni $now} { set pin } else continue }]
  if {![llength $lost]} continue
  incr trimmed
  puts $file [join [list net $name [llength $lost]] \t]
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni [dict get $start_nets $name]} continue
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        puts $file [join [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$shape getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
      }
    }
  }
  foreach pin $lost {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} continue
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        puts $file [join [list lost "$inst_name/$pin_name" [[$shape getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [join [list pin "PIN/[$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
}
close $file
puts "eco_metal_rewire: $trimmed nets lost a pin"

# Write the rewired netlist for the logic checks, without fill, tap and antenna cells, as the flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
