# Clipped-pixel count into the kit-update database

source [file join $::env(PROJECT_DIR) eco common.tcl]
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_route_settings
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]
global_route -start_incremental

# List the start's cells, which later stages hold
set file [open $::env(START_LIST) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { puts $file [$inst getName] }
}
close $file

# Take the filler and decap cells out, and keep a list of them so that those clear of the new cells
# stand again after routing under their own names
set spacers [open $::env(SPACER_LIST) w]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  puts $spacers [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  odb::dbInst_destroy $inst
  incr removed
}
close $spacers
puts "eco_clip_insert: $removed filler and decap cells taken out"

# Instance by its name in the synthesis, which the database may hold with escaped brackets
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Net of a patch reference: a new net, a pin of the start, a port or a constant
set created_nets {}
proc patch_net {ref} {
  global block created_nets
  lassign [split $ref :] kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        if {[$block findInst $name] ne "NULL"} { error "eco_clip_insert: net $name would share a cell's name" }
        set net [odb::dbNet_create $block $name]
        dict set created_nets $name $net
      } elseif {![dict exists $created_nets $name]} {
        error "eco_clip_insert: net $name is already in the start"
      }
      return $net
    }
    pin {
      set pin [lindex [split $ref :] end]
      set inst_name [join [lrange [split $ref :] 1 end-1] :]
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} { error "eco_clip_insert: no instance $inst_name" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco_clip_insert: $inst_name/$pin has no net" }
      return $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { error "eco_clip_insert: no port $name" }
      return [port_net $port]
    }
    default {
      error "eco_clip_insert: unread reference $ref"
    }
  }
}

# Take an input from its port buffer where the port has one, to leave the port's load as it was
proc port_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Create the cells and connect them as the patch lists
set file [open $::env(PATCH)]
set added {}
set registers {}
set likes {}
set repins {}
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell - register {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco_clip_insert: no cell $master_name" }
      if {[find_inst $name] ne "NULL"} { error "eco_clip_insert: $name is already in the start" }
      if {[$block findNet $name] ne "NULL"} { error "eco_clip_insert: cell $name would share a net's name" }
      set inst [odb::dbInst_create $block $master $name]
      dict set added $name $inst
      if {$kind eq "register"} { dict set registers $name $inst }
    }
    connect {
      lassign $fields kind name pin ref
      [[dict get $added $name] findITerm $pin] connect [patch_net $ref]
    }
    like {
      lassign $fields kind name pin peers
      dict set likes $name $pin [split $peers " "]
    }
    repin {
      lappend repins [lrange $fields 1 end]
    }
    default {
      error "eco_clip_insert: unread patch line: $line"
    }
  }
}
close $file

# Move the start's pins onto the patch only once every reference to them is made
foreach repin $repins {
  lassign $repin name pin ref
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco_clip_insert: no instance $name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $ref]
}
puts "eco_clip_insert: [dict size $added] cells, [dict size $registers] of them registers,\
  [dict size $created_nets] nets, [llength $repins] start pins moved onto the patch"

# Distance between two points, in um
proc distance {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Mean of a list of points
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place each new register with the rest of its word, and the counter's with the output registers
# that it counts
set words {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^\[]+)\[\d+\]\$} $name -> word]} { dict lappend words $word [centre $inst] }
  if {[string match {u_reconstruction.out_*} $name]} { dict lappend words u_clip_counter [centre $inst] }
}
set places {}
dict for {name inst} $registers {
  set plain [string map {\\ {}} $name]
  if {[regexp {^([^\[]+)\[\d+\]\$} $plain -> word] && [dict exists $words $word]} {
    dict set places $name [mean [dict get $words $word]]
  } elseif {[string match u_clip_counter.* $name]} {
    dict set places $name [mean [dict get $words u_clip_counter]]
  } else {
    error "eco_clip_insert: no place for $name"
  }
}

# Place each gate with what it feeds: the new registers and start pins after it, through new gates
dict for {name inst} $added {
  if {[dict exists $registers $name]} continue
  set points {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[dict exists $registers $other_name]} {
        lappend points [dict get $places $other_name]
      } elseif {[dict exists $added $other_name]} {
        foreach output [$other_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend points [centre $other_inst]
      }
    }
  }
  if {![llength $points]} { error "eco_clip_insert: $name feeds nothing" }
  dict set places $name [mean $points]
}

# Keep first places off the macros, which the legalizer would otherwise leave by hundreds of um
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc off_macros {x y} {
  global macros dbu
  set margin [expr {10 * $dbu}]
  foreach box $macros {
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] span x y
  }
  return [list $x $y]
}

dict for {name inst} $added {
  lassign [off_macros {*}[dict get $places $name]] x y
  dict set places $name [list $x $y]
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every start cell locked, and check that none of those moved
set held [eco_legalize $added]
dict for {name inst} $added {
  set span [distance [centre $inst] [dict get $places $name]]
  if {$span > 40} {
    puts "eco_clip_insert: $name moved [format %.0f $span] um from [lmap value [dict get $places $name] {expr {$value / $dbu}}]"
  }
}
set moved 0
dict for {name before} [lindex $snapshot 0] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} { incr moved }
}
if {$moved} { error "eco_clip_insert: $moved start cells moved in legalization" }
puts "eco_clip_insert: new cells legalized, $held start cells held in place"

# Find each new register's nearest peer in the synthesis, that is, a start register with the same
# clock or reset. The register takes its reset from the peer's net, at most 16 new loads to a net, and
# its clock from a new leaf beside the peer's (below).
set added_loads {}
set limits [dict create RESET_B 16 SCE 16]
proc nearest_net {inst pin peers} {
  global block added_loads limits
  set best {}
  foreach peer $peers {
    set peer_inst [find_inst $peer]
    if {$peer_inst eq "NULL"} continue
    set net [[$peer_inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set count [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
    if {$pin ne "CLK" && $count >= [dict get $limits $pin]} continue
    set span [distance [centre $inst] [centre $peer_inst]]
    if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net $peer] }
  }
  if {$best eq ""} { error "eco_clip_insert: no net for [$inst getName]/$pin" }
  lassign $best span net peer
  dict incr added_loads [$net getName]
  return $best
}
set longest [dict create CLK 0 RESET_B 0 SCE 0]
set clock_groups {}
dict for {name pins} $likes {
  set inst [dict get $registers $name]
  dict for {pin peers} $pins {
    lassign [nearest_net $inst $pin $peers] span net peer
    if {$pin eq "CLK"} {
      dict lappend clock_groups [$net getName] $inst
    } else {
      [$inst findITerm $pin] connect $net
    }
    if {$span > [dict get $longest $pin]} { dict set longest $pin $span }
  }
}

# Give the new registers leaves of their own, each a copy of the nearest peer's leaf driver on the same
# branch, so that the start's leaves keep their loads and the new ones their level in the tree. The
# start's leaves took up to 28 sinks with the new registers and then broke the clock-pin slew limit.
set leaf_limit 16
set leaves {}
dict for {net_name group} $clock_groups {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "eco_clip_insert: leaf $net_name has no buffer to copy" }
  set branch [[$driver findITerm A] getNet]
  set group [lsort -real -index 0 [lmap inst $group { list [lindex [centre $inst] 0] $inst }]]
  set count [expr {int(ceil([llength $group] / double($leaf_limit)))}]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {($part * [llength $group]) / $count}]
    set to [expr {(($part + 1) * [llength $group]) / $count - 1}]
    set members [lmap item [lrange $group $from $to] { lindex $item 1 }]
    set name "eco_clip_clock_leaf[expr {[dict size $leaves] + 1}]"
    set leaf [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $branch
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach inst $members {
      [$inst findITerm CLK] connect $output
    }
    lassign [mean [lmap inst $members { centre $inst }]] x y
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    dict set leaves $name $leaf
    dict set added $name $leaf
  }
}
eco_legalize $leaves
puts "eco_clip_insert: [dict size $leaves] new clock leaves on the branches of [dict size $clock_groups] start leaves"

# Scan flops of the start, for the scan enable
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  if {[regexp {__sdf[a-z]+_\d+$} [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
}
dict for {name inst} $registers {
  lassign [nearest_net $inst SCE $scan_flops] span net peer
  [$inst findITerm SCE] connect $net
  if {$span > [dict get $longest SCE]} { dict set longest SCE $span }
}
puts "eco_clip_insert: clock, reset and scan enable joined at most [format %.0f [dict get $longest CLK]],\
  [format %.0f [dict get $longest RESET_B]] and [format %.0f [dict get $longest SCE]] um from a peer,\
  on [dict size $added_loads] nets"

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
    } elseif {[$driver findITerm A] ne "NULL" && [llength [lmap iterm [$driver getITerms] {
                 expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 1} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Next scan element after a net: the scan input of a flop, the lockup latch, or nothing at the
# chain's end. Buffers that hold fixes put on the path are passed.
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match *dlxtn* $master]} { return $iterm }
      if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return ""
}

# Walk each chain from its scan input
set chains {}
set chain_of {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set iterm [scan_next $net]] ne ""} {
    set inst [$iterm getInst]
    if {[string match *dlxtn* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend flops [$inst getName]
    dict set chain_of [$inst getName] $chain
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains $flops
}
puts "eco_clip_insert: [llength $chains] chains of [join [lmap flops $chains {llength $flops}] {, }] flops"

# Deal the new registers out so that the chains end up level: those of the APB clock to the chain
# that holds the APB domain, the pixel clock's each to the chain with room that passes nearest
set domain_of {}
dict for {name inst} $registers {
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni {apb_pclk pix_clk}} { error "eco_clip_insert: $name is clocked from '$domain'" }
  dict set domain_of $name $domain
}
set chain_points {}
set apb_chain -1
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach flop [lrange [lindex $chains $chain] 0 end-1] {
    set inst [$block findInst $flop]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend chain_points [list $chain $domain] [list [centre $inst] $inst]
    if {$domain eq "apb_pclk"} { set apb_chain $chain }
  }
}
if {$apb_chain < 0} { error "eco_clip_insert: no chain holds the APB domain" }
proc nearest_flop {chain domain point} {
  global chain_points
  set best {}
  if {![dict exists $chain_points [list $chain $domain]]} { return {} }
  foreach item [dict get $chain_points [list $chain $domain]] {
    set span [distance [lindex $item 0] $point]
    if {$best eq "" || $span < [lindex $best 0]} { set best [list $span [lindex $item 1]] }
  }
  return $best
}
set lengths [lmap flops $chains {llength $flops}]
set total [expr [join $lengths +] + [dict size $registers]]
set room {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend room [expr {($total * ($chain + 1)) / [llength $chains] - ($total * $chain) / [llength $chains]}]
}
set room [lsort -integer -decreasing $room]
set order {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend order [list $chain [lindex $lengths $chain]]
}
set targets [lrepeat [llength $chains] 0]
set index 0
foreach item [lsort -integer -index 1 $order] {
  lset targets [lindex $item 0] [lindex $room $index]
  incr index
}
set assigned [lrepeat [llength $chains] {}]
set apb_flops [lmap {name domain} $domain_of { expr {$domain eq "apb_pclk" ? $name : [continue]} }]
lset assigned $apb_chain $apb_flops
set pixel_flops [lmap {name domain} $domain_of { expr {$domain eq "pix_clk" ? $name : [continue]} }]
set spans {}
foreach name $pixel_flops {
  set point [centre [dict get $registers $name]]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set best [nearest_flop $chain pix_clk $point]
    if {$best ne ""} { lappend spans [list [lindex $best 0] $name $chain] }
  }
}
# Each chain may end two flops past its level, so that a cluster need not spill into a distant chain,
# and chains more than two flops apart are levelled by moving the flop with the cheapest second
# choice. Two apart is allowed because the status word's new bits lie near one pixel-clock chain only.
set placed {}
foreach item [lsort -real -index 0 $spans] {
  lassign $item span name chain
  if {[dict exists $placed $name]} continue
  set length [expr {[lindex $lengths $chain] + [llength [lindex $assigned $chain]]}]
  if {$length > [lindex $targets $chain] + 1} continue
  lset assigned $chain end+1 $name
  dict set placed $name $chain
}
if {[dict size $placed] != [llength $pixel_flops]} { error "eco_clip_insert: [dict size $placed] of [llength $pixel_flops] pixel-clock flops dealt" }
proc chain_length {chain} {
  global lengths assigned
  return [expr {[lindex $lengths $chain] + [llength [lindex $assigned $chain]]}]
}
while {1} {
  set ends [lsort -integer -index 1 [lmap chain [lsearch -all $lengths *] { list $chain [chain_length $chain] }]]
  lassign [lindex $ends 0] shortest low
  lassign [lindex $ends end] longest high
  if {$high - $low <= 2} break
  set best {}
  foreach item $ends {
    lassign $item chain length
    if {$length <= $low + 1} continue
    foreach name [lindex $assigned $chain] {
      if {[dict get $domain_of $name] ne "pix_clk"} continue
      set option [nearest_flop $shortest pix_clk [centre [dict get $registers $name]]]
      if {$option eq ""} continue
      if {$best eq "" || [lindex $option 0] < [lindex $best 0]} { set best [list [lindex $option 0] $name $chain] }
    }
  }
  if {$best eq ""} { error "eco_clip_insert: no flop can move to chain $shortest" }
  lassign $best span name longest
  set index [lsearch -exact [lindex $assigned $longest] $name]
  lset assigned $longest [lreplace [lindex $assigned $longest] $index $index]
  lset assigned $shortest end+1 $name
  dict set placed $name $shortest
  puts "eco_clip_insert: $name moves from chain $longest to chain $shortest, [format %.0f [lindex $best 0]] um from it"
}

# Keep a long scan hop off the functional net that it starts from, behind a buffer beside its driver
set scan_reach 100
set scan_limit 400
set scan_buffers {}
proc scan_buffer {input point} {
  global block db added scan_buffers
  set name "eco_clip_scan_buffer[expr {[dict size $scan_buffers] + 1}]"
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[lmap value $point {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  dict set scan_buffers $name $buffer
  dict set added $name $buffer
  return $output
}

# Splice each chain's share in as runs of neighbours, each after the nearest start flop of its clock
# that is not the chain's last, and hand that flop's successor to the run's last flop
set spliced 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set left [lindex $assigned $chain]
  while {[llength $left]} {
    set run [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set point [centre [dict get $registers [lindex $run 0]]]
    while {[llength $left]} {
      set pick 0
      for {set index 1} {$index < [llength $left]} {incr index} {
        if {[distance [centre [dict get $registers [lindex $left $index]]] $point] < \
            [distance [centre [dict get $registers [lindex $left $pick]]] $point]} { set pick $index }
      }
      set name [lindex $left $pick]
      if {[dict get $domain_of $name] ne [dict get $domain_of [lindex $run 0]] || \
          [distance [centre [dict get $registers $name]] $point] > 200} break
      lappend run $name
      set point [centre [dict get $registers $name]]
      set left [lreplace $left $pick $pick]
    }
    set domain [dict get $domain_of [lindex $run 0]]
    lassign [nearest_flop $chain $domain [centre [dict get $registers [lindex $run 0]]]] span after
    if {$after eq ""} { error "eco_clip_insert: chain $chain has no $domain flop to splice after" }
    set successor [scan_next [[$after findITerm Q] getNet]]
    if {$successor eq ""} { error "eco_clip_insert: no scan successor after [$after getName]" }
    set net [$successor getNet]
    if {$span > $scan_reach} {
      set net [scan_buffer $net [centre $after]]
    }
    foreach name $run {
      set inst [dict get $registers $name]
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    set last_span [distance [centre [dict get $registers [lindex $run end]]] [centre [$successor getInst]]]
    if {$last_span > $scan_reach} {
      set net [scan_buffer $net [centre [dict get $registers [lindex $run end]]]]
    }
    $successor disconnect
    $successor connect $net
    puts "eco_clip_insert: chain $chain, [llength $run] $domain flops after [$after getName],\
      [format %.0f $span] um to the first and [format %.0f $last_span] um from the last"
    if {max($span, $last_span) > $scan_limit} {
      error "eco_clip_insert: a scan hop of chain $chain runs [format %.0f [expr {max($span, $last_span)}]] um, over $scan_limit um"
    }
    incr spliced [llength $run]
    lset lengths $chain [expr {[lindex $lengths $chain] + [llength $run]}]
  }
}
if {$spliced != [dict size $registers]} { error "eco_clip_insert: $spliced of [dict size $registers] registers spliced" }
puts "eco_clip_insert: chains end at [join $lengths {, }] flops, [dict size $scan_buffers] scan buffers"
if {[dict size $scan_buffers]} {
  eco_legalize $scan_buffers
}

# Add the spare groups in the channels, in this session so that their ties get global routes
set ::eco_clip_session 1
source [file join $::env(PROJECT_DIR) eco clip spares.tcl]

# Join the supplies, and reroute the nets whose pins changed
global_connect
set touched [eco_touched_nets $snapshot]
set destroyed [eco_destroy_wires [dict values $touched]]
global_route -end_incremental
puts "eco_clip_insert: [dict size $touched] nets touched, $destroyed wires destroyed"

# Check that no start cell moved, spares and splices included
set moved 0
dict for {name before} [lindex $snapshot 0] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} { incr moved }
}
if {$moved} { error "eco_clip_insert: $moved start cells moved" }

# List the added cells
set file [open $::env(CELL_LIST) w]
dict for {name inst} $added {
  puts $file [join [list $name [[$inst getMaster] getName] {*}[$inst getLocation]] \t]
}
close $file
write_db $::env(ODB_OUT)
